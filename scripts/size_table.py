#!/usr/bin/env python3
"""Sum the hierarchical synthesis of scripts/size_table.tcl into the rows of the plan's size table."""

import re
import sys

# Rows in the order of the plan, each a test on the instance path below isc_unit
ROWS = [
    ("Multiply lanes", lambda path: ".u_lane" in path),
    ("Product engine around the lanes", lambda path: path == "u_product_engine"),
    ("Round engine", lambda path: path.startswith("u_round_engine")),
    ("Scatter-accumulate", lambda path: path.startswith("u_scatter_accumulate")),
    ("SRAM wrappers, without the nine macros", lambda path: path.startswith("u_sram_")),
    ("Chain ports and FIFOs", lambda path: path.startswith(("u_bcast_port", "u_rsum_port", "u_link_"))),
    ("Nonzero input", lambda path: path.startswith("u_nz_input")),
    ("Weight loader and scaler", lambda path: path.startswith(("u_weight_loader", "u_weight_scaler"))),
    ("Sequencer and AXI4-Lite registers", lambda path: path.startswith(("u_sequencer", "u_axi_regs"))),
    ("Clock gates, divider and synchronizers", lambda path: path == "clock"),
    ("Grants of the SRAM banks and the product engine", lambda path: path == ""),
]


def read_modules(text):
    """{instance path: (cells, flops)} from the local counts of stat."""
    modules = {}
    for section in re.split(r"^=== ", text, flags=re.M)[1:]:
        name = section.split(" ===", 1)[0]
        if name == "design hierarchy":
            continue
        counts = re.search(r"^\s+(\d+)\s+\S+\s+cells$", section, re.M)
        if not counts:
            sys.exit(f"size_table: no cell count for {name}")
        flops = sum(int(number) for number in re.findall(r"^\s+(\d+)\s+\S+\s+DFF\S*$", section, re.M))
        module, _, path = name.partition("$")
        path = path.removeprefix("isc_unit").removeprefix(".")
        if module in ("isc_clock_gate", "isc_clock_divider", "isc_reset_sync", "isc_sync"):
            path = "clock"
        modules[name] = (path, int(counts[1]), flops)
    return modules


def main():
    modules = read_modules(open(sys.argv[1]).read())
    totals = {label: [0, 0] for label, _ in ROWS}
    for name, (path, cells, flops) in modules.items():
        label = next((label for label, test in ROWS if test(path)), None)
        if label is None:
            sys.exit(f"size_table: {name} fits no row")
        totals[label][0] += cells
        totals[label][1] += flops
    all_cells = sum(cells for cells, _ in totals.values())
    all_flops = sum(flops for _, flops in totals.values())
    for label, (cells, flops) in totals.items():
        print(f"{label:50s} {cells:8,d} {flops:7,d} {100 * cells / all_cells:5.1f} %")
    print(f"{'Total with the hierarchy kept':50s} {all_cells:8,d} {all_flops:7,d}")


if __name__ == "__main__":
    main()

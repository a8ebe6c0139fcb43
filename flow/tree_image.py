"""Clock tree picture of isc_unit."""

import json
import sys

# Drawing order and colours, last on top
CLASSES = [
    ("registers", "#d8d8d8"),
    ("srams", "#8a1c1c"),
    ("leaf wires", "#9ab8e6"),
    ("leaf buffers", "#2c6fe0"),
    ("gates", "#2ca02c"),
    ("delay buffers", "#9467bd"),
    ("tap wires", "#e08a2c"),
    ("taps", "#e08a2c"),
    ("spine wires", "#d62728"),
    ("spine", "#d62728"),
    ("outline", "#000000"),
]


def role(name, master):
    if master.startswith("fakeram"):
        return "srams"
    if master.startswith("ICG"):
        return "gates"
    if name.startswith(("clock_spine_", "clock_branch_")):
        return "spine"
    if name.startswith(("clock_tap_", "clock_gates_", "clock_sram_")):
        return "taps"
    if name.startswith("clock_delay_"):
        return "delay buffers"
    return None


def dump(database, out):
    import odb

    # Collect the clock cells, the registers and the nets the tree drives
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    def centre(inst):
        box = inst.getBBox()
        return [(box.xMin() + box.xMax()) / 2 / micron, (box.yMin() + box.yMax()) / 2 / micron]

    cells = []
    wires = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        kind = role(name, master.getName())
        clock_pin = inst.findITerm("CLK")
        if kind is None and master.getName().startswith("BUF") and inst.findITerm("Y").getNet() is not None:
            net = inst.findITerm("Y").getNet()
            if net.getSigType() == "CLOCK" or any(
                    iterm.getMTerm().getName() == "CLK" for iterm in net.getITerms()):
                kind = "leaf buffers"
        if kind is None and clock_pin is not None and master.isSequential():
            kind = "registers"
        if kind is None:
            continue
        box = inst.getBBox()
        cells.append([kind, box.xMin() / micron, box.yMin() / micron, box.xMax() / micron, box.yMax() / micron])

        # Draw a buffer's output net as lines from the buffer to each load
        if kind in ("spine", "taps", "leaf buffers", "delay buffers", "gates"):
            output = inst.findITerm("GCLK" if kind == "gates" else "Y")
            net = output.getNet() if output else None
            if net is None:
                continue
            wire = {"spine": "spine wires", "taps": "tap wires"}.get(kind, "leaf wires")
            start = centre(inst)
            for iterm in net.getITerms():
                if iterm.getInst() == inst or not iterm.isInputSignal():
                    continue
                wires.append([wire, start, centre(iterm.getInst())])
    die = block.getDieArea()
    outline = [die.xMin() / micron, die.yMin() / micron, die.xMax() / micron, die.yMax() / micron]
    with open(out, "w") as stream:
        json.dump({"outline": outline, "cells": cells, "wires": wires}, stream)
    print(f"TREE {len(cells)} cells, {len(wires)} wires")


def draw(source, picture):
    import klayout.db as kdb
    from image import save_picture

    # Redraw the cells as boxes and the nets as lines of their class
    with open(source) as stream:
        data = json.load(stream)
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("isc_unit")
    layers = {name: layout.layer(index + 1, 0) for index, (name, _) in enumerate(CLASSES)}
    scale = 1000
    widths = {"spine wires": 1.2, "tap wires": 0.6, "leaf wires": 0.15}
    for kind, x0, y0, x1, y1 in data["cells"]:
        grow = {"spine": 1.5, "taps": 1.2, "gates": 1.0, "delay buffers": 0.6}.get(kind, 0.0)
        box = kdb.Box(int((x0 - grow) * scale), int((y0 - grow) * scale), int((x1 + grow) * scale),
                      int((y1 + grow) * scale))
        cell.shapes(layers[kind]).insert(box)
    for kind, start, end in data["wires"]:
        points = [kdb.Point(int(start[0] * scale), int(start[1] * scale)),
                  kdb.Point(int(end[0] * scale), int(start[1] * scale)),
                  kdb.Point(int(end[0] * scale), int(end[1] * scale))]
        cell.shapes(layers[kind]).insert(kdb.Path(points, int(widths[kind] * scale)))
    x0, y0, x1, y1 = data["outline"]
    cell.shapes(layers["outline"]).insert(kdb.Box(int(x0 * scale), int(y0 * scale), int(x1 * scale),
                                                  int(y1 * scale)))

    save_picture(layout, CLASSES, picture)


if __name__ == "__main__":
    if sys.argv[1] == "dump":
        dump(sys.argv[2], sys.argv[3])
    else:
        draw(sys.argv[2], sys.argv[3])

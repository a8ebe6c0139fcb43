#!/usr/bin/env python3
# Spine wire and repeater estimate

import argparse
import gzip
import math
import os
import re
import sys

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
buffers = ["BUFx4", "BUFx8", "BUFx10", "BUFx12", "BUFx12f", "BUFx16f", "BUFx24"]
flavors = {"SLVT": "SL", "LVT": "L"}
input_slew = 30.0
spacings = [44, 60, 90, 180]

# Spine from the pin to its far node (um)
# The tree stage prints the bands that it reads from the SRAMs, and its nodes stand 2 um under the pin, 2.5 um
# above the weight shelf, in the middle of the datapath and 3 um above the accumulator shelf. Repeaters can stand
# in the north band and the datapath, but not over the weight shelf.
parser = argparse.ArgumentParser()
parser.add_argument("cts_log", help="log of the clock tree stage (build/isc_unit/logs/8_cts.log)")
arguments = parser.parse_args()
match = re.search(r"CTS spine at x ([\d.]+) um, bands: accumulator below ([\d.]+), datapath to ([\d.]+), "
                  r"weight shelf to ([\d.]+), north to ([\d.]+)", open(arguments.cts_log).read())
if not match:
    sys.exit(f"{arguments.cts_log}: no line of the spine's bands")
spine_x, accumulator_y1, weight_y0, weight_y1, core_y1 = (float(value) for value in match.groups())
die_height = float(re.search(r"set die_height ([\d.]+)", open("flow/settings.tcl").read()).group(1))
node_y = [die_height - 2.0, weight_y1 + 2.5, (accumulator_y1 + weight_y0) / 2, accumulator_y1 + 3.0]
north_span = node_y[0] - node_y[1]
shelf_span = node_y[1] - weight_y0
datapath_span = weight_y0 - node_y[3]
built_spans = [high - low for high, low in zip(node_y, node_y[1:])]
print(f"SPINE at x {spine_x:.1f} um, nodes at y " + ", ".join(f"{y:.1f}" for y in node_y) + " um")


# Read the timing of the SS buffers
def table(block, name):
    match = re.search(name + r"\s*\(\w+\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*index_2\s*\(\"([^\"]+)\"\);"
                      r"\s*values\s*\((.*?)\);", block, re.S)
    axes = [[float(value) for value in match.group(index).split(",")] for index in (1, 2)]
    return axes + [[[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]]


def lookup(grid, slew, load):
    slews, loads, rows = grid
    i = max(0, min(len(slews) - 2, sum(point <= slew for point in slews) - 1))
    j = max(0, min(len(loads) - 2, sum(point <= load for point in loads) - 1))
    u = (slew - slews[i]) / (slews[i + 1] - slews[i])
    v = (load - loads[j]) / (loads[j + 1] - loads[j])
    return (1 - u) * ((1 - v) * rows[i][j] + v * rows[i][j + 1]) + u * ((1 - v) * rows[i + 1][j] + v * rows[i + 1][j + 1])


def both(cell, arcs, slew, load):
    return sum(lookup(cell[arc], slew, load) for arc in arcs) / 2


def read_buffers(flavor):
    path = os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_INVBUF_{flavor}_SS_nldm_220122.lib.gz")
    text = gzip.open(path, "rt").read()
    cells = {}
    for name in buffers:
        start = text.index(f"cell ({name}_ASAP7_75t_{flavors[flavor]})")
        block = text[start:text.find("\n  cell (", start + 1)]
        pin = block[block.index("pin (A)"):]
        cell = {"cin": float(re.search(r"\bcapacitance\s*:\s*([\d.]+)", pin).group(1))}
        for arc in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            cell[arc] = table(block, arc)

        # Fit delay against load over the lowest four loads
        loads = cell["cell_rise"][1][:4]
        delays = [both(cell, ("cell_rise", "cell_fall"), input_slew, load) for load in loads]
        load_mean, delay_mean = sum(loads) / 4, sum(delays) / 4
        cell["rd"] = (sum((load - load_mean) * (delay - delay_mean) for load, delay in zip(loads, delays)) /
                      sum((load - load_mean) ** 2 for load in loads))
        cell["tint"] = delay_mean - cell["rd"] * load_mean
        cells[name] = cell
    return cells


# Read direction, width, spacing and legal widths of the upper layers
def read_lef():
    text = open(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")).read()
    found = {}
    for layer in ("M5", "M6", "M7"):
        block = text[text.index(f"LAYER {layer}\n"):text.index(f"END {layer}\n")]
        found[layer] = {
            "direction": re.search(r"DIRECTION (\w+)", block).group(1),
            "width": float(re.search(r"\bWIDTH ([\d.]+) ;", block).group(1)),
            "spacing": float(re.search(r"\bSPACING ([\d.]+) ;", block).group(1)),
            "widths": [float(value) for value in re.search(r"WIDTHTABLE ([\d. ]+) ;", block).group(1).split()]}
    return found


# Read the extraction rules of sign-off over the layer below and under the layer above
# DIST rows give spacing, coupling to one neighbour, ground capacitance (pF/um) and resistance.
def read_rules(level):
    text = open(os.path.join(platform, "rcx_patterns.rules")).read()
    start = text.index(f"Metal {level} RESOVER 0")
    resistance = float(text[start:text.index("END DIST", start)].split("\n")[-2].split()[3])
    start = text.index(f"Metal {level} OVER {level - 1} UNDER {level + 1}\n")
    rows = [[float(value) for value in line.split()]
            for line in text[start:text.index("END DIST", start)].split("\n")[2:] if line.strip()]
    return resistance, rows


def rule_capacitance(rows, spacing):
    for low, high in zip(rows, rows[1:]):
        if low[0] <= spacing <= high[0]:
            share = (spacing - low[0]) / (high[0] - low[0])
            coupling = low[1] + share * (high[1] - low[1])
            return 1000.0 * (low[2] + share * (high[2] - low[2]) + 2 * coupling)
    return 1000.0 * rows[-1][2]


# Repeated-line figures of one buffer on one wire
def optimum(cell, r, c):
    fixed = cell["tint"] + cell["rd"] * cell["cin"]
    length = math.sqrt(2 * fixed / (r * c))
    return length, fixed / length + cell["rd"] * c + r * cell["cin"] + 0.5 * r * c * length


# Delay of a chain of buffered spans, with the slew carried from span to span
# The slew at the far end of a span adds the wire's own ramp, ln 9 times its Elmore delay, to the driver's.
def chain(cell, r, c, spans, side=0.0):
    slew = input_slew
    stages = []
    for length in spans:
        far = cell["cin"] + side
        delay = both(cell, ("cell_rise", "cell_fall"), slew, c * length + far)
        driven = both(cell, ("rise_transition", "fall_transition"), slew, c * length + far)
        wire = r * length * (0.5 * c * length + far)
        slew = math.sqrt(driven ** 2 + (math.log(9) * wire) ** 2)
        stages.append((delay, wire, slew))
    return stages


def total(stages):
    return sum(delay + wire for delay, wire, slew in stages)


def spine_spans(spacing):
    north, datapath = (max(1, math.ceil(length / spacing - 1e-6)) for length in (north_span, datapath_span))
    return [north_span / north] * north + [shelf_span] + [datapath_span / datapath] * datapath


# Build the wire cases: the platform's RC, the rules' dense neighbours, and a doubled rule
# The doubled wire adds the area part of the ground capacitance once more, taken as half of a lone
# wire's, and sees its neighbours at twice the spacing.
lef = read_lef()
set_rc = {match.group(1): (float(match.group(2)), float(match.group(3))) for match in re.finditer(
    r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", open(os.path.join(platform, "setRC.tcl")).read())}
print(f"SPINE SS, input slew {input_slew:.0f} ps, Elmore wire delay, spine {north_span:.1f} + {shelf_span:.1f} (shelf) "
      f"+ {datapath_span:.1f} um")
wires = []
for layer, data in lef.items():
    resistance, rows = read_rules(int(layer[1:]))
    r, c = set_rc[layer]
    dense = rule_capacitance(rows, data["spacing"])
    doubled = rule_capacitance(rows, 2 * data["spacing"]) + 500.0 * rows[-1][2]
    print(f"SPINE {layer} {data['direction'].lower()}, width {data['width'] * 1000:.0f} nm: setRC {r * 1000:.1f} ohm/um "
          f"{c:.3f} fF/um, rules {resistance * 1000:.1f} ohm/um {dense:.3f} fF/um dense, {1000 * rows[-1][2]:.3f} alone, "
          f"{doubled:.3f} doubled; {2 * data['width'] * 1000:.0f} nm in the width table: "
          f"{'yes' if round(2 * data['width'], 3) in data['widths'] else 'no'}")
    wires.append((layer, "default", r, c))
    wires.append((layer, "dense", resistance, dense))
    wires.append((layer, "double", r / 2, c * doubled / dense))

# Print the buffers
cells = {flavor: read_buffers(flavor) for flavor in flavors}
print(f"{'buffer':9} {'Vt':5} {'Cin fF':>7} {'Rd kohm':>8} {'tint ps':>8}")
for flavor in flavors:
    for name, cell in cells[flavor].items():
        print(f"{name:9} {flavor:5} {cell['cin']:7.2f} {cell['rd']:8.3f} {cell['tint']:8.1f}")

# Print the repeated lines and the spine at each spacing
print(f"{'layer':5} {'rule':7} {'buffer':8} {'r':>5} {'c':>6} {'l_opt':>6} {'ps/um':>6} {'built':>6} " +
      " ".join(f"{spacing:>6}" for spacing in spacings))
results = {}
for layer, rule, r, c in wires:
    for name, cell in cells["SLVT"].items():
        length, per_um = optimum(cell, r, c)
        delays = [total(chain(cell, r, c, spine_spans(spacing))) for spacing in spacings]
        print(f"{layer:5} {rule:7} {name:8} {r * 1000:5.1f} {c:6.3f} {length:6.0f} {per_um:6.3f} "
              f"{total(chain(cell, r, c, built_spans)):6.0f} " + " ".join(f"{delay:6.0f}" for delay in delays))
        results.update({(layer, rule, name, spacing): delay for spacing, delay in zip(spacings, delays)})

# Choose a vertical layer at default width on its dense-neighbour delay
# The detailed route takes the doubled rule off, so the spine is signed off at default width.
layer, name, spacing = min(((layer, name, spacing) for layer, rule, name, spacing in results
                            if rule == "dense" and lef[layer]["direction"] == "VERTICAL"),
                           key=lambda key: results[key[0], "dense", key[1], key[2]] - 0.01 * key[2])
print(f"SPINE best: {layer} default width, {name} at up to {spacing} um: {results[layer, 'default', name, spacing]:.0f} "
      f"ps on the platform's RC, {results[layer, 'dense', name, spacing]:.0f} ps with dense neighbours")
stages = chain(cells["SLVT"][name], *set_rc[layer], spine_spans(spacing))
print(f"SPINE {layer} {name} spans " + ", ".join(f"{length:.0f}" for length in spine_spans(spacing)) + " um: " +
      ", ".join(f"{delay + wire:.0f}" for delay, wire, slew in stages) + f" ps, far slew {stages[-1][2]:.0f} ps")

# Time the spine as the tree stage builds it
# Each node drives the next one and a branch buffer (BUFx24), and the tree is estimated on M7.
cell = cells["SLVT"]["BUFx16f"]
r, c = set_rc["M7"]
stages = chain(cell, r, c, built_spans, side=cells["SLVT"]["BUFx24"]["cin"])
arrivals = [total(stages[:count]) for count in (1, 2, 3)]
print("SPINE built, M7 BUFx16f, spans " + ", ".join(f"{length:.1f}" for length in built_spans) + " um: nodes 1 to 3 " +
      ", ".join(f"{arrival:.0f}" for arrival in arrivals) + " ps after node 0's input")

# Split the spine's delay into buffers and wire
for spans in (built_spans, spine_spans(44)):
    wire = sum(stage[1] for stage in chain(cell, r, c, spans))
    delay = total(chain(cell, r, c, spans))
    print(f"SPINE M7 BUFx16f, {len(spans)} spans: {delay - wire:.0f} ps in buffers driving their wire, {wire:.0f} ps "
          f"in its resistance, {delay:.0f} ps in all")

#!/usr/bin/env python3
"""Pin order against the abstract."""

import argparse
import csv
import re
import sys

NAME = "pin_order"
EDGES = ("west", "east", "north", "south")
# Coordinates in the LEF are printed to the nanometre
TOLERANCE_UM = 0.0005


def verdict(failures):
    if failures:
        for failure in failures[:40]:
            print(f"PINCHECK {failure}")
        if len(failures) > 40:
            print(f"PINCHECK ... and {len(failures) - 40} more")
        print(f"CHECK {NAME} FAIL: {len(failures)} mismatches")
        sys.exit(1)
    print(f"CHECK {NAME} PASS")
    sys.exit(0)


def stop(reason):
    print(f"CHECK {NAME} FAIL: {reason}")
    sys.exit(1)


def read_table(path):
    try:
        source = open(path, newline="")
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    rows = {}
    with source:
        lines = [line for line in source if not line.startswith("#")]
    reader = csv.reader(lines)
    header = next(reader, None)
    if header != ["edge", "layer", "order", "name"]:
        stop(f"{path} has no header edge,layer,order,name")
    for number, row in enumerate(reader, start=2):
        if len(row) != 4 or row[0] not in EDGES or not row[2].isdigit():
            stop(f"{path}: cannot parse row {number}: {','.join(row)}")
        edge, layer, order, name = row
        if name in rows:
            stop(f"{path}: {name} is listed twice")
        rows[name] = (edge, layer, int(order))
    if not rows:
        stop(f"{path} lists no pins")
    return rows


def read_abstract(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE)
    if not size:
        stop(f"{path} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    # Collect each pin's shapes by layer
    pins = {}
    pattern = re.compile(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.MULTILINE | re.DOTALL)
    for match in pattern.finditer(text):
        name, body = match.group(1), match.group(2)
        use = re.search(r"^\s*USE\s+(\w+)", body, re.MULTILINE)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 5:
                    stop(f"{path}: cannot parse the shape of {name}: {line.strip()}")
                shapes.append((layer, *map(float, words[1:5])))
        if not shapes:
            stop(f"{path}: pin {name} has no shape")
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    if not pins:
        stop(f"{path} has no pins")
    return width, height, pins


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    touched = []
    if abs(x0) <= TOLERANCE_UM:
        touched.append("west")
    if abs(x1 - width) <= TOLERANCE_UM:
        touched.append("east")
    if abs(y1 - height) <= TOLERANCE_UM:
        touched.append("north")
    if abs(y0) <= TOLERANCE_UM:
        touched.append("south")
    return touched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", default="build/isc_unit/views/isc_unit.lef")
    parser.add_argument("--pins", default="flow/pin_order.csv")
    arguments = parser.parse_args()

    table = read_table(arguments.pins)
    width, height, pins = read_abstract(arguments.lef)
    signals = {name: shapes for name, (use, shapes) in pins.items() if use not in ("POWER", "GROUND")}
    print(f"PINCHECK {len(table)} pins in {arguments.pins}, {len(signals)} signal pins in {arguments.lef} "
          f"({width} x {height} um)")
    failures = []

    # Match names both ways
    for name in sorted(set(table) - set(signals)):
        failures.append(f"{name} is in the table but not in the abstract")
    for name in sorted(set(signals) - set(table)):
        failures.append(f"{name} is in the abstract but not in the table")

    # Check the edge and layer of every pin
    places = {edge: [] for edge in EDGES}
    for name in sorted(set(table) & set(signals)):
        edge, layer, order = table[name]
        shapes = signals[name]
        if len(shapes) != 1:
            failures.append(f"{name} has {len(shapes)} shapes, expected one")
        shape = shapes[0]
        if shape[0] != layer:
            failures.append(f"{name} is on {shape[0]} in the abstract, {layer} in the table")
        touched = edge_of(shape, width, height)
        if touched != [edge]:
            found = " and ".join(touched) if touched else "no"
            failures.append(f"{name} touches {found} edge in the abstract, {edge} in the table")
        along = (shape[2] + shape[4]) / 2 if edge in ("west", "east") else (shape[1] + shape[3]) / 2
        places[edge].append((along, order, name, shape))

    # Check that the order along each edge is the table's
    # West and east count south to north, north and south west to east.
    for edge in EDGES:
        placed = sorted(places[edge])
        orders = sorted(order for _, order, _, _ in placed)
        if orders != list(range(len(orders))):
            failures.append(f"{edge} orders in the table are not 0 to {len(orders) - 1}")
        for rank, (along, order, name, _) in enumerate(placed):
            if rank != order:
                failures.append(f"{name} is pin {rank} along the {edge} edge at {along:.3f} um, order {order} "
                                f"in the table")
        if placed:
            print(f"PINCHECK {edge} edge: {len(placed)} pins from {placed[0][0]:.3f} to {placed[-1][0]:.3f} um")
    if places["south"]:
        failures.append(f"{len(places['south'])} pins on the south edge, which stays empty")

    # Check that west and east partners share height and layer
    west = {order: (along, shape[0], name) for along, order, name, shape in places["west"]}
    east = {order: (along, shape[0], name) for along, order, name, shape in places["east"]}
    if len(west) != len(east):
        failures.append(f"{len(west)} west pins against {len(east)} east pins")
    for order in sorted(set(west) & set(east)):
        west_y, west_layer, west_name = west[order]
        east_y, east_layer, east_name = east[order]
        if abs(west_y - east_y) > TOLERANCE_UM or west_layer != east_layer:
            failures.append(f"partners {west_name} ({west_layer}, {west_y:.3f} um) and {east_name} "
                            f"({east_layer}, {east_y:.3f} um) differ")
    print(f"PINCHECK {min(len(west), len(east))} west and east partners compared")

    verdict(failures)


if __name__ == "__main__":
    main()

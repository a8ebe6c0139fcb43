#!/usr/bin/env python3
# Miter of two flattened units

import argparse
import fnmatch
import json
import sys

FLOP_TYPES = {"$dff"}
OTHER_STATE = {"$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
               "$dffsr", "$dffsre", "$ff", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$mem", "$mem_v2"}


def fail(message):
    print(f"miter: {message}", file=sys.stderr)
    sys.exit(1)


def read_top(path, top):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    if top not in modules:
        fail(f"{path} has no module {top}")
    return modules[top]


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name", 0):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index))
    for bit in names:
        names[bit].sort()
    return names


def flops(module):
    found = []
    for name, cell in module["cells"].items():
        if cell["type"] in OTHER_STATE:
            fail(f"state cell {name} of type {cell['type']} is not a plain flip-flop")
        if cell["type"] in FLOP_TYPES:
            found.append((name, cell))
    return found


class Netlist:
    """Writes the miter module one cell at a time."""

    def __init__(self):
        self.cells = {}
        self.netnames = {}
        self.next_bit = 2

    def fresh(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def cell(self, name, kind, parameters, directions, connections):
        if name in self.cells:
            fail(f"duplicate cell {name}")
        self.cells[name] = {
            "hide_name": 0,
            "type": kind,
            "parameters": parameters,
            "attributes": {},
            "port_directions": directions,
            "connections": connections,
        }

    def equal(self, name, left, right):
        result = self.fresh(1)
        width = format(len(left), "032b")
        self.cell(f"{name}.compare", "$eq",
                  {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": width, "B_WIDTH": width,
                   "Y_WIDTH": format(1, "032b")},
                  {"A": "input", "B": "input", "Y": "output"},
                  {"A": left, "B": right, "Y": result})
        return result

    def check(self, kind, name, condition, enable=None):
        self.cell(name, kind, {}, {"A": "input", "EN": "input"},
                  {"A": condition, "EN": enable if enable else ["1"]})


def main():
    parser = argparse.ArgumentParser(description="Build a miter of an unmutated and a mutated unit.")
    parser.add_argument("--gold", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--top", default="isc_unit")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--macro", default="fakeram_256x128")
    parser.add_argument("--free", action="append", default=[],
                        help="registers kept apart in the two copies (glob on any name of a bit)")
    parser.add_argument("--mutate-next", action="append", default=[],
                        help="NAME:invert, NAME:0 or NAME:1 changes the whole next value of a gate register bit")
    parser.add_argument("--checker", action="append", default=[],
                        help="yosys JSON of a checker module whose ports carry probe attributes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    gold = read_top(args.gold, args.top)
    gate = read_top(args.gate, args.top)
    miter = Netlist()

    # Number the gold bits first, then the gate bits above them
    gold_bits = set()
    for net in gold["netnames"].values():
        gold_bits.update(bit for bit in net["bits"] if isinstance(bit, int))
    for cell in gold["cells"].values():
        for bits in cell["connections"].values():
            gold_bits.update(bit for bit in bits if isinstance(bit, int))
    offset = max(gold_bits) + 1
    gate_top = offset
    for net in gate["netnames"].values():
        gate_top = max([gate_top] + [bit + offset + 1 for bit in net["bits"] if isinstance(bit, int)])
    for cell in gate["cells"].values():
        for bits in cell["connections"].values():
            gate_top = max([gate_top] + [bit + offset + 1 for bit in bits if isinstance(bit, int)])
    miter.next_bit = gate_top + 1
    substitute = {}

    def gate_bit(bit):
        if not isinstance(bit, int):
            return bit
        return substitute.get(bit, bit + offset)

    def gate_bits(bits):
        return [gate_bit(bit) for bit in bits]

    # Share the inputs
    ports = {}
    for name, port in gold["ports"].items():
        other = gate["ports"].get(name)
        if other is None or other["direction"] != port["direction"] or len(other["bits"]) != len(port["bits"]):
            fail(f"port {name} differs between the copies")
        if port["direction"] == "input":
            for mine, theirs in zip(port["bits"], other["bits"]):
                substitute[theirs] = mine
            ports[name] = {"direction": "input", "bits": port["bits"]}
    for name in gate["ports"]:
        if name not in gold["ports"]:
            fail(f"port {name} is only in the gate copy")
    clock = gold["ports"][args.clock]["bits"]

    # Change the next value of the chosen gate registers
    gate_names = bit_names(gate)
    for request in args.mutate_next:
        target, _, change = request.rpartition(":")
        if change not in ("invert", "0", "1"):
            fail(f"--mutate-next {request}: the change must be invert, 0 or 1")
        hits = 0
        for name, cell in flops(gate):
            q_bits = cell["connections"]["Q"]
            for index, bit in enumerate(q_bits):
                if not any(alias == target for alias, _ in gate_names.get(bit, [])):
                    continue
                cell["connections"]["D"] = list(cell["connections"]["D"])
                if change == "invert":
                    inverted = miter.next_bit
                    miter.next_bit += 1
                    gate["cells"][f"mutant.{target}"] = {
                        "hide_name": 0, "type": "$not", "attributes": {},
                        "parameters": {"A_SIGNED": "0", "A_WIDTH": format(1, "032b"), "Y_WIDTH": format(1, "032b")},
                        "port_directions": {"A": "input", "Y": "output"},
                        "connections": {"A": [cell["connections"]["D"][index]], "Y": [inverted - offset]},
                    }
                    cell["connections"]["D"][index] = inverted - offset
                else:
                    cell["connections"]["D"][index] = change
                hits += 1
        if hits != 1:
            fail(f"--mutate-next {request} matched {hits} flip-flop bits, not one")
        print(f"miter: gate copy has the next value of {target} changed to {change}")

    # Check that every flip-flop runs on the core clock
    for netlist, label in ((gold, "gold"), (gate, "gate")):
        for name, cell in flops(netlist):
            clk = cell["connections"]["CLK"]
            if label == "gate":
                clk = gate_bits(clk)
            if clk != clock or cell["parameters"].get("CLK_POLARITY", "1").lstrip("0") != "1":
                fail(f"{label} flip-flop {name} is not on the rising edge of {args.clock}")

    # Pair the registers of the two copies by name
    gold_names = bit_names(gold)
    gold_flop_of = {}
    for name, cell in flops(gold):
        for index, bit in enumerate(cell["connections"]["Q"]):
            names = gold_names.get(bit)
            if names:
                gold_flop_of[names[0]] = (cell, index)

    def is_free(names):
        return any(fnmatch.fnmatchcase(alias, pattern) for alias, _ in names for pattern in args.free)

    merged = 0
    kept = []
    unpaired = []
    obligations = []
    for name, cell in flops(gate):
        gold_next = []
        gate_next = []
        for index, bit in enumerate(cell["connections"]["Q"]):
            names = gate_names.get(bit)
            pair = gold_flop_of.get(names[0]) if names else None
            if pair is None:
                unpaired.append(names[0] if names else (name, index))
                continue
            gold_cell, gold_index = pair
            if is_free(names):
                kept.append((names[0], bit, gold_cell["connections"]["Q"][gold_index]))
                continue
            substitute[bit] = gold_cell["connections"]["Q"][gold_index]
            gold_next.append(gold_cell["connections"]["D"][gold_index])
            gate_next.append((cell, index))
            merged += 1
        if gold_next:
            obligations.append((cell, gold_next, gate_next))
    if unpaired:
        fail("gate registers without a gold partner: " + ", ".join(f"{n}[{i}]" for n, i in unpaired[:20]))

    # Copy both netlists into the miter
    macros = {}
    for name, cell in gold["cells"].items():
        if cell["type"] == args.macro:
            macros.setdefault(name, {})["gold"] = cell["connections"]
            continue
        miter.cells[f"gold.{name}"] = cell
    for name, cell in gate["cells"].items():
        if cell["type"] == args.macro:
            macros.setdefault(name, {})["gate"] = {port: gate_bits(bits) for port, bits in cell["connections"].items()}
            continue
        if cell["type"] in FLOP_TYPES:
            q_bits = cell["connections"]["Q"]
            if all(bit in substitute for bit in q_bits):
                continue
            copy = dict(cell)
            copy["connections"] = {port: gate_bits(bits) for port, bits in cell["connections"].items()}
            copy["connections"]["Q"] = [bit + offset for bit in q_bits]
            miter.cells[f"gate.{name}"] = copy
            continue
        copy = dict(cell)
        copy["connections"] = {port: gate_bits(bits) for port, bits in cell["connections"].items()}
        miter.cells[f"gate.{name}"] = copy
    for name, net in gold["netnames"].items():
        miter.netnames[f"gold.{name}"] = {"hide_name": net.get("hide_name", 0), "bits": net["bits"], "attributes": {}}
    for name, net in gate["netnames"].items():
        miter.netnames[f"gate.{name}"] = {"hide_name": net.get("hide_name", 0), "bits": gate_bits(net["bits"]),
                                          "attributes": {}}
    for name, port in ports.items():
        miter.netnames[name] = {"hide_name": 0, "bits": port["bits"], "attributes": {}}

    # Prove that merged registers take the same next value
    labels = {}
    for cell, gold_next, gate_next in obligations:
        label = gate_names[cell["connections"]["Q"][gate_next[0][1]]][0][0]
        labels[label] = labels.get(label, 0) + 1
        if labels[label] > 1:
            label = f"{label}#{labels[label]}"
        gate_d = [gate_bit(cell["connections"]["D"][index]) for _, index in gate_next]
        same = miter.equal(f"merge.{label}", gold_next, gate_d)
        miter.check("$assert", f"merge.{label}", same)

    # Replace each macro pair by the memory model
    for name, pair in sorted(macros.items()):
        if set(pair) != {"gold", "gate"}:
            fail(f"macro {name} is not in both copies")
        watched = miter.fresh(8)
        equal = miter.fresh(1)
        zero_gold = miter.fresh(1)
        zero_gate = miter.fresh(1)
        connections = {"clk": clock}
        for side, key in (("gold", "a"), ("gate", "b")):
            ports_of = pair[side]
            connections.update({
                f"ce_{key}": ports_of["ce_in"], f"we_{key}": ports_of["we_in"],
                f"addr_{key}": ports_of["addr_in"], f"wd_{key}": ports_of["wd_in"],
                f"rd_{key}": ports_of["rd_out"],
            })
        connections.update({"watched": watched, "equal": equal, "zero_a": zero_gold, "zero_b": zero_gate})
        directions = {port: "input" for port in connections}
        for port in ("rd_a", "rd_b", "watched", "equal", "zero_a", "zero_b"):
            directions[port] = "output"
        miter.cell(f"memory.{name}", "sram_pair", {}, directions, connections)
        for port, bits in (("watched", watched), ("equal", equal), ("zero_gold", zero_gold), ("zero_gate", zero_gate)):
            miter.netnames[f"memory.{name}.{port}"] = {"hide_name": 0, "bits": bits, "attributes": {}}

    # Compare every output
    for name, port in gold["ports"].items():
        if port["direction"] != "output":
            continue
        same = miter.equal(f"output.{name}", port["bits"], gate_bits(gate["ports"][name]["bits"]))
        miter.check("$assert", f"output.{name}", same)

    # Connect the checkers to the probed signals
    lookup = {"gold": gold["netnames"], "gate": gate["netnames"]}
    for index, path in enumerate(args.checker):
        with open(path) as handle:
            checker_modules = json.load(handle)["modules"]
        for module_name, module in checker_modules.items():
            probes = {}
            for port_name, port in module["ports"].items():
                net = module["netnames"].get(port_name, {})
                probe = net.get("attributes", {}).get("probe")
                if probe is not None:
                    probe = probe.strip()
                if probe is None:
                    fail(f"checker port {module_name}.{port_name} has no probe attribute")
                copy, _, signal = probe.partition(" ")
                if copy == "miter":
                    net_bits = miter.netnames.get(signal, {}).get("bits")
                elif copy in lookup:
                    found = lookup[copy].get(signal)
                    net_bits = None
                    if found is not None:
                        net_bits = found["bits"] if copy == "gold" else gate_bits(found["bits"])
                else:
                    fail(f"probe '{probe}' names no copy")
                absent = net.get("attributes", {}).get("probe_absent")
                if absent is not None:
                    absent = absent.strip()
                if net_bits is None and absent is not None:
                    net_bits = [absent] * len(port["bits"])
                    print(f"miter: probe '{probe}' finds no signal, so {module_name}.{port_name} is tied to {absent}")
                if net_bits is None:
                    fail(f"probe '{probe}' of {module_name}.{port_name} finds no signal")
                if len(net_bits) != len(port["bits"]):
                    fail(f"probe '{probe}' has {len(net_bits)} bits, port {port_name} has {len(port['bits'])}")
                probes[port_name] = net_bits
            miter.cell(f"checker{index}.{module_name}", module_name, module.get("parameter_default_values", {}),
                       {port: "input" for port in probes}, probes)

    with open(args.out, "w") as handle:
        json.dump({"creator": "miter.py", "modules": {"miter": {
            "attributes": {"top": "00000000000000000000000000000001"},
            "ports": ports, "cells": miter.cells, "netnames": miter.netnames}}}, handle)

    print(f"miter: {merged} register bits merged, {len(kept)} kept apart, "
          f"{len(obligations)} merge obligations, {len(macros)} memory pairs")
    widths = {}
    for (name, _), _, _ in kept:
        widths[name] = widths.get(name, 0) + 1
    for name, width in sorted(widths.items()):
        print(f"miter: kept apart {name} ({width} bits)")


if __name__ == "__main__":
    main()

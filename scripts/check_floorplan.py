"""Floorplan and scan check of isc_unit."""

import csv
import re
import sys

import odb

DIE_HEIGHT_UM = 439.020
ABUTMENT_PITCH_UM = 1.728
CORE_MARGIN_UM = 1.08
ASPECT_RANGE = (3.5, 4.5)
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 3.0
SCAN_CHAINS = 8
TOP_LAYER = 7
CHAIN_LAYERS = {"M4", "M6"}
NORTH_LAYER = "M5"
SUPPLY_PIN_LAYER = "M7"
SRAM_MASTER = "fakeram_256x128"
FLUSH_UM = 0.05
BACK_TO_BACK_UM = 0.1

# Orientation of each SRAM and the core edge or middle line that it sits against
SRAMS = {
    "w": ("MY", "west"),
    "e0": ("MY", "west"),
    "e1": ("R0", "middle"),
    "e2": ("MY", "middle"),
    "e3": ("R0", "east"),
    "a0": ("MY", "west"),
    "a1": ("R0", "middle"),
    "a2": ("MY", "middle"),
    "a3": ("R0", "east"),
}

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"FAIL {message}")
    return condition


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def layer_number(name):
    return int(name.lstrip("M"))


def main():
    arguments = [argument for argument in sys.argv[1:] if not argument.startswith("--")]
    before_scan = "--before-scan" in sys.argv
    path = arguments[0] if arguments else "build/isc_unit/7_repair.odb"
    settings = read_settings("flow/settings.tcl")

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    print(f"CHECK {path}")

    def um(value):
        return value / micron

    # Flow settings against the targets
    target = float(settings["target_utilization"]) * 100
    check(UTILIZATION_PCT - 1 <= target <= UTILIZATION_PCT,
          f"flow utilization target {settings['target_utilization']} is outside {UTILIZATION_PCT - 1:g} to "
          f"{UTILIZATION_PCT:g} %")
    check(int(settings["scan_chains"]) == SCAN_CHAINS, f"flow builds {settings['scan_chains']} chains, not {SCAN_CHAINS}")
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        check(layer_number(high) <= TOP_LAYER and layer_number(low) >= 1,
              f"flow {key} {settings[key]} leave M1 to M{TOP_LAYER}")
    halo = float(settings["macro_halo"])

    # Outline
    steps = int(settings["die_steps"])
    check(float(settings["die_height"]) == DIE_HEIGHT_UM,
          f"flow die height {settings['die_height']} um is not {DIE_HEIGHT_UM:.3f} um")
    check(die.xMin() == 0 and die.yMin() == 0, "the die does not start at the origin")
    check(die.dy() == round(DIE_HEIGHT_UM * micron), f"die height {um(die.dy()):.3f} um is not {DIE_HEIGHT_UM:.3f} um")
    check(die.dx() == steps * round(ABUTMENT_PITCH_UM * micron),
          f"die width {um(die.dx()):.3f} um is not {steps} steps of {ABUTMENT_PITCH_UM} um")
    margin = round(CORE_MARGIN_UM * micron)
    check((core.xMin() - die.xMin(), core.yMin() - die.yMin(), die.xMax() - core.xMax(), die.yMax() - core.yMax())
          == (margin,) * 4, f"the core is not {CORE_MARGIN_UM} um inside the die on every side")
    aspect = die.dy() / die.dx()
    check(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], f"height/width {aspect:.2f} is outside {ASPECT_RANGE}")
    print(f"CHECK outline {um(die.dx()):.3f} x {um(die.dy()):.3f} um, {steps} steps of {ABUTMENT_PITCH_UM} um, "
          f"height/width {aspect:.2f}")

    # Utilization
    area = 0
    macros = {}
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area += master.getWidth() * master.getHeight()
        if master.isBlock():
            macros[inst.getName()] = inst
        else:
            cells.append(inst)
    core_area = core.dx() * core.dy()
    utilization = 100.0 * area / core_area
    print(f"CHECK utilization {utilization:.1f}% of a {um(core.dx()):.3f} x {um(core.dy()):.3f} um core")
    if before_scan:
        check(UTILIZATION_PCT - 12 <= utilization <= UTILIZATION_PCT,
              f"utilization {utilization:.1f}% before scan leaves no room for the scan flops and repair, or is far below")
    else:
        check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
              f"utilization {utilization:.1f}% is not within {UTILIZATION_TOLERANCE_PCT} points of {UTILIZATION_PCT}%")

    # SRAMs: count, orientation, edges and channels
    placed = {}
    for name, inst in macros.items():
        match = re.match(r"u_sram_(w|e[0-3]|a[0-3])\.", name)
        if check(inst.getMaster().getName() == SRAM_MASTER and match, f"macro {name} is not a known SRAM"):
            placed[match.group(1)] = inst
    check(sorted(placed) == sorted(SRAMS), f"SRAMs found: {sorted(placed)}")
    m4_grid = block.findTrackGrid(database.getTech().findLayer("M4")).getGridY()
    m4_pitch = m4_grid[1] - m4_grid[0]
    boxes = {}
    for role, inst in placed.items():
        box = inst.getBBox()
        boxes[role] = box
        orient, side = SRAMS[role]
        check(inst.getOrient() == orient, f"SRAM {role} is {inst.getOrient()}, not {orient}")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"SRAM {role} is not fixed")
        check((box.yMin() + 60 - m4_grid[0]) % m4_pitch == 0, f"SRAM {role} pins are off the M4 tracks")
        if side == "west":
            check(um(box.xMin() - core.xMin()) <= FLUSH_UM, f"SRAM {role} is not flush with the west edge")
        if side == "east":
            check(um(core.xMax() - box.xMax()) <= FLUSH_UM, f"SRAM {role} is not flush with the east edge")
    if len(placed) == len(SRAMS):
        check(um(core.yMax() - boxes["w"].yMax()) <= FLUSH_UM, "SRAM w is not flush with the north edge")
        for shelf in "ea":
            check(len({boxes[f"{shelf}{bank}"].yMin() for bank in range(4)}) == 1, f"shelf {shelf} is not in one row")
            check(um(boxes[f"{shelf}2"].xMin() - boxes[f"{shelf}1"].xMax()) <= BACK_TO_BACK_UM,
                  f"SRAMs {shelf}1 and {shelf}2 are not back to back")
            middle = (core.xMin() + core.xMax()) / 2
            check(boxes[f"{shelf}1"].xMax() <= middle + micron and boxes[f"{shelf}2"].xMin() >= middle - micron,
                  f"SRAMs {shelf}1 and {shelf}2 do not meet at the middle")
            for west, east in ((0, 1), (2, 3)):
                channel = um(boxes[f"{shelf}{east}"].xMin() - boxes[f"{shelf}{west}"].xMax())
                check(channel >= float(settings["sram_channel_min"]),
                      f"channel {shelf}{west}-{shelf}{east} of {channel:.2f} um is too narrow")
        for bank in range(4):
            check(boxes[f"a{bank}"].xMin() == boxes[f"e{bank}"].xMin(), f"SRAMs a{bank} and e{bank} are not aligned")
        check(um(boxes["a0"].yMin() - core.yMin()) <= FLUSH_UM, "the accumulator shelf is not flush with the south edge")
        check(boxes["w"].yMin() > boxes["e0"].yMax() > boxes["e0"].yMin() > boxes["a0"].yMax(),
              "the bands are not W, weight shelf, datapath, accumulator shelf from north to south")
        print(f"CHECK SRAMs placed, channels {um(boxes['e1'].xMin() - boxes['e0'].xMax()):.3f} and "
              f"{um(boxes['e3'].xMin() - boxes['e2'].xMax()):.3f} um")

    # Keep-outs around the SRAMs
    keep_outs = []
    for box in boxes.values():
        keep_outs.append((box.xMin() - halo * micron, box.yMin() - halo * micron,
                          box.xMax() + halo * micron, box.yMax() + halo * micron))
    intruders = 0
    for inst in cells:
        if not inst.isPlaced():
            continue
        box = inst.getBBox()
        for x0, y0, x1, y1 in keep_outs:
            if box.xMin() < x1 - 1 and box.xMax() > x0 + 1 and box.yMin() < y1 - 1 and box.yMax() > y0 + 1:
                intruders += 1
                break
    check(intruders == 0, f"{intruders} cells inside the SRAM keep-outs")
    print(f"CHECK keep-outs of {halo} um around {len(boxes)} SRAMs")

    # Pins: table, sides, layers, partners
    rows = {}
    with open("flow/pin_order.csv") as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            rows[row["name"]] = row
    ports = {bterm.getName(): bterm for bterm in block.getBTerms()}
    signal_ports = {name for name, bterm in ports.items() if bterm.getSigType() not in ("POWER", "GROUND")}
    check(set(rows) == signal_ports, f"pin table and ports differ: {sorted(set(rows) ^ signal_ports)[:5]}")
    shapes = {}
    for name in signal_ports & set(rows):
        pins = list(ports[name].getBPins())
        if not check(len(pins) == 1 and len(list(pins[0].getBoxes())) == 1, f"pin {name} is not one shape"):
            continue
        box = list(pins[0].getBoxes())[0]
        shapes[name] = box
        row = rows[name]
        layer = box.getTechLayer().getName()
        check(layer == row["layer"], f"pin {name} is on {layer}, not {row['layer']}")
        side = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                "north": box.yMax() == die.yMax()}
        check(side.get(row["edge"], False), f"pin {name} is not on the {row['edge']} edge")
        if row["edge"] in ("west", "east"):
            check(layer in CHAIN_LAYERS, f"chain pin {name} is on {layer}")
            if len(boxes) == len(SRAMS):
                check(boxes["a0"].yMax() < box.yMin() and box.yMax() < boxes["e0"].yMin(),
                      f"chain pin {name} lies outside the datapath band")
        else:
            check(layer == NORTH_LAYER, f"north pin {name} is on {layer}")
    for edge, axis in (("west", "y"), ("east", "y"), ("north", "x")):
        placed_rows = sorted((int(row["order"]), name) for name, row in rows.items()
                             if row["edge"] == edge and name in shapes)
        positions = [shapes[name].yMin() if axis == "y" else shapes[name].xMin() for _, name in placed_rows]
        check(all(first < second for first, second in zip(positions, positions[1:])),
              f"pins on the {edge} edge are out of the table's order")
    partners = 0
    west = {int(row["order"]): name for name, row in rows.items() if row["edge"] == "west"}
    east = {int(row["order"]): name for name, row in rows.items() if row["edge"] == "east"}
    check(sorted(west) == sorted(east), "the west and east edges hold different numbers of pins")
    for order in sorted(set(west) & set(east)):
        first, second = west[order], east[order]
        if first in shapes and second in shapes:
            same = (shapes[first].yMin() == shapes[second].yMin() and shapes[first].yMax() == shapes[second].yMax()
                    and shapes[first].getTechLayer().getName() == shapes[second].getTechLayer().getName())
            partners += check(same, f"partners {first} and {second} differ in height or layer")
    if "core_clk" in shapes:
        middle = (die.xMin() + die.xMax()) / 2
        centre = (shapes["core_clk"].xMin() + shapes["core_clk"].xMax()) / 2
        check(abs(centre - middle) <= 0.048 * micron, "core_clk is not at the middle of the north edge")
    print(f"CHECK {len(shapes)} pins, {partners} partner pairs at equal height and layer")

    # Supply pins and layers
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer() if not wire.isVia() else None
                if layer is not None:
                    check(layer_number(layer.getName()) <= TOP_LAYER, f"{net.getName()} has a wire on {layer.getName()}")
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    check(box.getTechLayer().getName() == SUPPLY_PIN_LAYER,
                          f"supply pin {bterm.getName()} on {box.getTechLayer().getName()}")
    print("CHECK supply wires within M1 to M7, supply pins on M7")

    # Scan chains
    if before_scan:
        print("CHECK chains are stitched only at the scan stage")
    else:
        check_chains(block)

    if failures:
        print(f"CHECK FAILED: {len(failures)} problems")
        sys.exit(1)
    print("CHECK PASSED")


def is_flop(inst):
    return inst.getMaster().getName().startswith(("DFF", "SDF", "DHL", "DLL"))


def is_repeater(inst):
    return re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) is not None


def loads(net, depth=0):
    """Pins and ports that a net drives, seen through repeaters."""
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if depth < 8 and is_repeater(inst):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found += loads(output.getNet(), depth + 1)
        else:
            found.append(iterm)
    found += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return found


def driver_through_repeaters(net):
    """The port or pin that drives a net, seen back through repeaters, and the number of inversions."""
    inversions = 0
    for _ in range(10000):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            return (ports[0] if ports else None), inversions
        inst = drivers[0].getInst()
        if not is_repeater(inst):
            return drivers[0], inversions
        inversions += inst.getMaster().getName().startswith("INV")
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        net = inputs[0].getNet()
    return None, inversions


CLOCK_NETS = {}


def reaches_clock(net, depth=0):
    """Whether a clock net comes from core_clk through buffers, gates and the divider's mux, without inversion."""
    known = CLOCK_NETS
    if net.getName() in known:
        return known[net.getName()]
    known[net.getName()] = False
    if depth > 32:
        return False
    for bterm in net.getBTerms():
        if bterm.getName() == "core_clk":
            known[net.getName()] = True
            return True
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        if is_flop(inst) or name.startswith("INV"):
            return False
        for source in inst.getITerms():
            if source.isInputSignal() and source.getNet() is not None and reaches_clock(source.getNet(), depth + 1):
                known[net.getName()] = True
                return True
    return False


def check_chains(block):
    flops = [inst for inst in block.getInsts() if is_flop(inst)]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
    check(not plain, f"{len(plain)} flops are not scan flops, such as {plain[:3]}")
    seen = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        length = 0
        last = None
        while net is not None:
            sinks = [iterm for iterm in loads(net) if isinstance(iterm, odb.dbITerm)
                     and iterm.getMTerm().getName() == "SI"]
            ports = [bterm.getName() for bterm in loads(net) if isinstance(bterm, odb.dbBTerm)
                     and bterm.getName().startswith("scan_out")]
            if not sinks:
                check(ports == [f"scan_out[{chain}]"], f"chain {chain} ends on {ports or 'nothing'} after {length} flops")
                break
            if not check(len(sinks) == 1 and not ports, f"chain {chain} forks after {length} flops"):
                break
            inst = sinks[0].getInst()
            if not check(inst.getName() not in seen, f"chain {chain} passes {inst.getName()} twice"):
                break
            seen.add(inst.getName())
            length += 1
            last = inst
            enable, _ = driver_through_repeaters(inst.findITerm("SE").getNet())
            check(isinstance(enable, odb.dbBTerm) and enable.getName() == "scan_en",
                  f"{inst.getName()} has its scan enable off scan_en")
            check(reaches_clock(inst.findITerm("CLK").getNet()), f"{inst.getName()} is not clocked by core_clk")
            net = inst.findITerm("QN").getNet()
        lengths.append(length)
        if last is not None:
            functional = [iterm for iterm in loads(last.findITerm("QN").getNet())
                          if isinstance(iterm, odb.dbITerm) and iterm.getMTerm().getName() != "SI"]
            check(not (len(functional) == 1 and functional[0].getMTerm().getName() == "D"),
                  f"chain {chain} ends on {last.getName()}, which feeds a single flop like a synchronizer's first stage")
    check(len(seen) == len(flops), f"{len(flops) - len(seen)} scan flops are on no chain")
    check(max(lengths) - min(lengths) <= 1, f"chain lengths {lengths} are unbalanced")
    print(f"CHECK {SCAN_CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {len(seen)} flops in all")


if __name__ == "__main__":
    main()

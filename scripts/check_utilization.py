"""Core utilization of isc_unit."""

import math
import os
import sys

NAME = "utilization"
UTILIZATION_LIMIT_PCT = 52.0
UTILIZATION_FLOOR_PCT = 51.0
ABUTMENT_PITCH_UM = 1.728
FILL_TYPES = {"CORE_SPACER"}


def verdict(reason=None):
    if reason:
        print(f"CHECK {NAME} FAIL: {reason}")
        sys.exit(1)
    print(f"CHECK {NAME} PASS")
    sys.exit(0)


def arguments():
    path = "build/isc_unit/6_final.odb"
    limit = UTILIZATION_LIMIT_PCT
    floor = UTILIZATION_FLOOR_PCT
    words = sys.argv[1:]
    while words:
        word = words.pop(0)
        if word in ("--limit", "--floor"):
            if not words:
                verdict(f"{word} needs a percentage")
            try:
                value = float(words.pop(0))
            except ValueError:
                verdict(f"{word} needs a percentage")
            if word == "--limit":
                limit = value
            else:
                floor = value
        elif word.startswith("-"):
            verdict(f"unknown option {word}")
        else:
            path = word
    return path, limit, floor


def overlap(box, x0, y0, x1, y1):
    width = min(box.xMax(), x1) - max(box.xMin(), x0)
    height = min(box.yMax(), y1) - max(box.yMin(), y0)
    return max(width, 0) * max(height, 0)


def measure(path, limit, floor):
    try:
        import odb
    except ImportError:
        verdict("a database needs openroad -python")

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        verdict(f"{path} holds no design")
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    if core.dx() <= 0 or core.dy() <= 0:
        verdict(f"{path} has no core area")

    def um(value):
        return value / micron

    # Sum the area in the core by kind
    # Taps count because the floorplan sizes the core with them. Fill and decaps (CORE SPACER in this
    # kit) are left out, since they only take up what placement left empty.
    areas = {"standard cells": 0, "taps": 0, "macros": 0}
    counts = {"standard cells": 0, "taps": 0, "macros": 0, "fill": 0}
    unplaced = []
    outside = 0
    x0, y0, x1, y1 = core.xMin(), core.yMin(), core.xMax(), core.yMax()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in FILL_TYPES:
            counts["fill"] += 1
            continue
        if master.isBlock():
            kind = "macros"
        elif master.getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"):
            kind = "taps"
        else:
            kind = "standard cells"
        if not inst.isPlaced():
            unplaced.append(inst.getName())
            continue
        box = inst.getBBox()
        inside = overlap(box, x0, y0, x1, y1)
        outside += box.getDX() * box.getDY() - inside
        areas[kind] += inside
        counts[kind] += 1
    if unplaced:
        verdict(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")
    used = sum(areas.values())
    if not used:
        verdict(f"{path} holds no placed cells")

    # Report the outline
    core_area = core.dx() * core.dy()
    for label, box in (("core", core), ("die", die)):
        print(f"{NAME}: {label} {um(box.dx()):.3f} x {um(box.dy()):.3f} um, "
              f"{um(um(box.dx() * box.dy())):,.1f} um2, height/width {box.dy() / box.dx():.3f}")
    for kind, area in areas.items():
        print(f"{NAME}: {kind:14s} {counts[kind]:7d} {um(um(area)):12,.1f} um2 {100.0 * area / core_area:6.2f}%")
    print(f"{NAME}: fill, not counted {counts['fill']:7d}")
    if outside:
        print(f"{NAME}: {um(um(outside)):,.1f} um2 of cells lie outside the core and are not counted")
    utilization = 100.0 * used / core_area
    print(f"{NAME}: {um(um(used)):,.1f} um2 in a {um(um(core_area)):,.1f} um2 core, {utilization:.2f}%")

    # Size the outline that gives the target at the same aspect ratio
    # Round the die width to the nearest abutment pitch, which keeps the aspect ratio closest, and the
    # core height up to whole rows, so that the outline given never exceeds the target.
    rows = list(block.getRows())
    if not rows:
        verdict(f"{path} has no rows")
    site = rows[0].getSite()
    site_width = um(site.getWidth())
    row_height = um(site.getHeight())
    margin_x = um(core.xMin() - die.xMin())
    margin_y = um(core.yMin() - die.yMin())
    aspect = core.dy() / core.dx()
    target_area = um(um(used)) / (UTILIZATION_LIMIT_PCT / 100.0)
    core_width = math.sqrt(target_area / aspect)
    die_width = max(round((core_width + 2 * margin_x) / ABUTMENT_PITCH_UM), 1) * ABUTMENT_PITCH_UM
    core_width = round((die_width - 2 * margin_x) / site_width) * site_width
    core_height = math.ceil(target_area / core_width / row_height - 1e-9) * row_height
    die_height = core_height + 2 * margin_y
    print(f"{NAME}: at {UTILIZATION_LIMIT_PCT:.0f}% the die would be {die_width:.3f} x {die_height:.3f} um "
          f"(core {core_width:.3f} x {core_height:.3f} um, height/width {core_height / core_width:.3f}, "
          f"{100.0 * um(um(used)) / (core_width * core_height):.2f}%)")

    # Hold the core between the floor and the limit
    # A core filled below the floor is larger than the cells need, and the outline should shrink.
    if utilization > limit:
        verdict(f"utilization is {utilization:.2f}% of the core, above {limit:.1f}%")
    if utilization < floor:
        verdict(f"utilization is {utilization:.2f}% of the core, below {floor:.1f}%")
    print(f"{NAME}: {utilization:.2f}% of the core, between {floor:.1f}% and {limit:.1f}%")
    verdict()


# Read the database in a child process
# OpenDB aborts the whole process on a file that is not a database, so the parent is left to report it.
def main():
    path, limit, floor = arguments()
    print(f"{NAME}: reading {path}")
    if not os.path.isfile(path):
        verdict(f"no {path}")
    sys.stdout.flush()
    child = os.fork()
    if child == 0:
        code = 1
        try:
            measure(path, limit, floor)
        except SystemExit as stop:
            code = stop.code
        except Exception as error:
            print(f"CHECK {NAME} FAIL: {type(error).__name__}: {error}")
        sys.stdout.flush()
        os._exit(code)
    _, status = os.waitpid(child, 0)
    if os.WIFSIGNALED(status):
        verdict(f"{path} cannot be read, the reader stopped on signal {os.WTERMSIG(status)}")
    sys.exit(os.WEXITSTATUS(status))


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        verdict(f"{type(error).__name__}: {error}")

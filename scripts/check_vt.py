"""SLVT share of isc_unit."""

import os
import re
import sys

NAME = "vt"
SLVT_LIMIT_PCT = 32.0
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVORS = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"))


def verdict(reason=None):
    if reason:
        print(f"CHECK {NAME} FAIL: {reason}")
        sys.exit(1)
    print(f"CHECK {NAME} PASS")
    sys.exit(0)


def flavor(master):
    for suffix, label in FLAVORS:
        if master.endswith(suffix):
            return label
    return "other"


# Masters of the standard cells in a database, without macros, taps and fill
def database_masters(path):
    try:
        import odb
    except ImportError:
        verdict("a database needs openroad -python")

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        verdict(f"{path} holds no design")
    masters = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_TYPES or PHYSICAL_NAMES.match(master.getName()):
            continue
        masters.append(master.getName())
    return masters


# Masters of the standard cells in a netlist, by their instance lines
def netlist_masters(path):
    instance = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    masters = []
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and not PHYSICAL_NAMES.match(match.group(1)):
                masters.append(match.group(1))
    return masters


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/isc_unit/6_final.odb"
    print(f"vt: reading {path}")
    if not os.path.isfile(path):
        verdict(f"no {path}")
    if path.endswith(".odb"):
        masters = database_masters(path)
    elif path.endswith(".v"):
        masters = netlist_masters(path)
    else:
        verdict(f"{path} is neither a database (.odb) nor a netlist (.v)")
    if not masters:
        verdict(f"{path} holds no standard cells")

    # Count by threshold voltage
    counts = {"LVT": 0, "RVT": 0, "SLVT": 0, "other": 0}
    for master in masters:
        counts[flavor(master)] += 1
    total = len(masters)
    print(f"vt: {total} standard cells, taps, fill and macros aside")
    for label, count in counts.items():
        print(f"vt: {label:5s} {count:7d} {100.0 * count / total:6.2f}%")
    if counts["other"]:
        others = sorted({master for master in masters if flavor(master) == "other"})
        verdict(f"{counts['other']} cells of no known flavor, such as {others[0]}")

    # Hold SLVT to the specification's share
    share = 100.0 * counts["SLVT"] / total
    if share > SLVT_LIMIT_PCT:
        verdict(f"SLVT is {share:.2f}% of cells, above {SLVT_LIMIT_PCT:.0f}%")
    print(f"vt: SLVT {share:.2f}% of cells, limit {SLVT_LIMIT_PCT:.0f}%")
    verdict()


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        verdict(f"{type(error).__name__}: {error}")

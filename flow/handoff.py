#!/usr/bin/env python3
"""Hand-off views of isc_unit."""

import argparse
import csv
import hashlib
import os
import re
import shutil
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
STAGES = ("synth", "floorplan", "pins", "pdn", "place", "scan", "repair", "cts", "cts_repair", "groute", "route", "final",
          "gds", "views")


def stop(reason):
    print(f"HANDOFF FAIL: {reason}")
    sys.exit(1)


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True)
    if result.returncode != 0:
        return None
    return result.stdout


def views(build, checkout):
    """Each hand-off file with its source and the comment style of its format."""
    table = [
        ("isc_unit.gds", f"{build}/6_final.gds", None),
        ("isc_unit.lef", f"{build}/views/isc_unit.lef", "#"),
        ("isc_unit.v", f"{build}/6_final.v", "//"),
    ]
    for corner in CORNERS:
        table.append((f"isc_unit_{corner}.lib", f"{build}/views/isc_unit_{corner}.lib", "/*"))
    for corner in CORNERS:
        table.append((f"isc_unit_{corner}.clock", f"{build}/views/isc_unit_{corner}.clock", "#"))
    for corner in CORNERS:
        table.append((f"isc_unit_{corner}.spef", f"{build}/views/isc_unit_{corner}.spef", "//"))
    for mode in MODES:
        table.append((f"isc_unit.{mode}.sdc", f"{build}/views/isc_unit.{mode}.sdc", "#"))
    table.append(("isc_unit.pins.csv", f"{checkout}/flow/pin_order.csv", "#"))
    table.append(("isc_unit.chip.sdc", f"{checkout}/constraints/isc_unit.chip.sdc", "#"))
    return table


def stamped_commit(build, commit):
    """Hold every checked-in input recorded in the stage stamps to the commit's copy."""
    stamps = [f"{stage}.stamp" for stage in STAGES]
    missing = [stamp for stamp in stamps if not os.path.isfile(os.path.join(build, stamp))]
    if missing:
        stop(f"no {' '.join(missing)} in {build}, so the views cannot be tied to a commit")
    checked = 0
    differ = []
    for stamp in stamps:
        with open(os.path.join(build, stamp)) as source:
            for line in source:
                words = line.split()
                if len(words) != 2:
                    stop(f"cannot parse {build}/{stamp}: {line.strip()}")
                digest, path = words
                if path.startswith("build/"):
                    continue
                content = git("show", f"{commit}:{path}")
                if content is None:
                    differ.append(f"{path} ({stamp}) is not in commit {commit}")
                elif hashlib.md5(content).hexdigest() != digest:
                    differ.append(f"{path} ({stamp}) differs from commit {commit}")
                checked += 1
    if differ:
        for line in differ:
            print(f"HANDOFF {line}")
        stop(f"the views were not made from commit {commit}; give the commit that made them as HANDOFF_COMMIT")
    print(f"HANDOFF {checked} stamped inputs of {len(stamps)} stages match commit {commit}")


def local_commit(path, checkout, commit):
    """The commit for a file taken from the checkout, marked when the file differs from it."""
    relative = os.path.relpath(path, checkout)
    content = git("show", f"{commit}:{relative}")
    with open(path, "rb") as source:
        if content is not None and content == source.read():
            return commit
    return f"{commit}+local"


def copy(source, target, comment, header):
    if comment is None:
        shutil.copyfile(source, target)
        return
    with open(source, "rb") as reader, open(target, "wb") as writer:
        first = b""

        # Keep the SPEF header line first, since readers look for it there
        if target.endswith(".spef"):
            first = reader.readline()
        writer.write(first)
        if comment == "/*":
            writer.write(f"/* {header} */\n".encode())
        else:
            writer.write(f"{comment} {header}\n".encode())
        shutil.copyfileobj(reader, writer, 1 << 20)


def clock_periods(text):
    periods = {}
    sources = {}
    for name, period, port in re.findall(r"^create_clock -name (\S+) -period ([\d.]+) \[get_ports \{(\S+)\}\]", text,
                                         re.MULTILINE):
        periods[name] = float(period)
        sources[port] = float(period)
    for line in re.findall(r"^create_generated_clock .*$", text, re.MULTILINE):
        name = re.search(r"-name (\S+)", line)
        port = re.search(r"-source \[get_ports \{(\S+)\}\]", line)
        divide = re.search(r"-divide_by ([\d.]+)", line)
        edges = re.search(r"-edges \{([\d.]+) [\d.]+ ([\d.]+)\}", line)
        if not name or not port or port.group(1) not in sources:
            stop(f"cannot find the source of the generated clock in: {line}")
        if divide:
            periods[name.group(1)] = sources[port.group(1)] * float(divide.group(1))
        elif edges:
            periods[name.group(1)] = sources[port.group(1)] * (float(edges.group(2)) - float(edges.group(1))) / 2
        else:
            stop(f"cannot read the period of the generated clock in: {line}")
    return periods


def budgets(out, header):
    """Port budgets of each mode, read from the mode's own constraints."""
    rows = []
    skipped = set()
    for mode in MODES:
        with open(f"{out}/isc_unit.{mode}.sdc") as source:
            text = source.read()
        periods = clock_periods(text)
        delays = {}
        pattern = re.compile(r"^set_(input|output)_delay ([\d.-]+) -clock \[get_clocks \{(\S+)\}\](.*?)"
                             r"\[get_ports \{(\S+)\}\]\s*$", re.MULTILINE)
        found = pattern.findall(text)
        lines = re.findall(r"^set_(?:input|output)_delay ", text, re.MULTILINE)
        if len(found) != len(lines):
            stop(f"read {len(found)} of {len(lines)} port delays in {out}/isc_unit.{mode}.sdc")
        for direction, value, clock, options, port in found:
            bound = "max" if "-max" in options else "min" if "-min" in options else None
            if bound is None:
                skipped.add(port)
                continue
            delays.setdefault((port, direction, clock), {})[bound] = float(value)
        if not delays:
            stop(f"no port delays in {out}/isc_unit.{mode}.sdc")
        for (port, direction, clock), bound in sorted(delays.items()):
            if "max" not in bound or clock not in periods:
                stop(f"{mode}: {port} has no maximum delay or an unknown clock {clock}")
            period = periods[clock]
            rows.append([mode, port, direction, clock, f"{period:.0f}", f"{bound['max']:.0f}",
                         f"{bound.get('min', 0.0):.0f}", f"{period - bound['max']:.0f}"])
    with open(f"{out}/isc_unit.budgets.csv", "w", newline="") as target:
        target.write(f"# {header}\n")
        target.write("# Delays are in ps from the mean clock arrival at the port registers. Outside is the share of the "
                     "chip or the neighbor, inside the macro's.\n")
        if skipped:
            target.write(f"# Asynchronous, so without a budget: {' '.join(sorted(skipped))}\n")
        writer = csv.writer(target, lineterminator="\n")
        writer.writerow(["mode", "port", "direction", "clock", "period", "outside_max", "outside_min", "inside"])
        writer.writerows(rows)
    print(f"HANDOFF isc_unit.budgets.csv: {len(rows)} port budgets")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/isc_unit")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", default="HEAD")
    arguments = parser.parse_args()
    checkout = os.getcwd()

    # Clear the last hand-off, and write the next one aside until it is complete
    # A failed run therefore leaves no hand-off folder behind.
    partial = f"{arguments.out}.partial"
    for folder in (arguments.out, partial):
        if os.path.isdir(folder):
            shutil.rmtree(folder)

    # Fail on every missing view at once
    table = views(arguments.build, checkout)
    missing = [source for _, source, _ in table if not os.path.isfile(source)]
    if missing:
        for source in missing:
            print(f"HANDOFF missing {os.path.relpath(source, checkout)}")
        stop(f"{len(missing)} views missing, which make isc_unit-gds isc_unit-views builds")
    if not arguments.run.strip():
        stop("no run named; set HANDOFF_RUN to the run that built the views")

    # Tie the views to a commit
    commit = git("rev-parse", "--verify", f"{arguments.commit}^{{commit}}")
    if commit is None:
        stop(f"{arguments.commit} is no commit of this checkout")
    commit = commit.decode().strip()
    stamped_commit(arguments.build, commit)

    # Copy each view with its header
    os.makedirs(partial)
    files = []
    for name, source, comment in table:
        origin = commit if source.startswith(arguments.build) else local_commit(source, checkout, commit)
        header = f"isc_unit hand-off view {name}, run {arguments.run}, commit {origin}, written by make handoff"
        copy(source, f"{partial}/{name}", comment, header)
        files.append((name, origin))
        print(f"HANDOFF {name} from {os.path.relpath(source, checkout)}")

    # Derive the port budgets from the mode constraints
    header = f"isc_unit port budgets, run {arguments.run}, commit {commit}, written by make handoff"
    budgets(partial, header)
    files.append(("isc_unit.budgets.csv", commit))

    # Write the manifest
    with open(f"{partial}/MANIFEST.csv", "w", newline="") as target:
        target.write(f"# isc_unit hand-off, run {arguments.run}, commit {commit}, written by make handoff\n")
        writer = csv.writer(target, lineterminator="\n")
        writer.writerow(["file", "bytes", "md5", "run", "commit"])
        for name, origin in files:
            path = f"{partial}/{name}"
            writer.writerow([name, os.path.getsize(path), md5(path), arguments.run, origin])
    os.rename(partial, arguments.out)
    print(f"HANDOFF wrote {len(files)} files and MANIFEST.csv to {arguments.out}")


if __name__ == "__main__":
    main()

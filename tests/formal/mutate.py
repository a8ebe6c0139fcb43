#!/usr/bin/env python3
# Copy the RTL with one text change

import argparse
import pathlib
import shutil
import sys

parser = argparse.ArgumentParser(description="Copy an RTL folder and change one piece of text in one file.")
parser.add_argument("--rtl", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--file", required=True)
parser.add_argument("--find", required=True)
parser.add_argument("--replace", required=True)
args = parser.parse_args()

source = pathlib.Path(args.rtl)
target = pathlib.Path(args.out)
if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)

# Change exactly one occurrence, so a moved or edited line stops the run
path = target / args.file
text = path.read_text()
count = text.count(args.find)
if count != 1:
    print(f"mutate: '{args.find}' occurs {count} times in {args.file}, not once", file=sys.stderr)
    sys.exit(1)
path.write_text(text.replace(args.find, args.replace))
print(f"mutate: {args.file}: '{args.find}' -> '{args.replace}'")

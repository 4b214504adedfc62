#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_sums(path):
    sums = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            sys.exit(f"{path}:{number}: not a sum and a path: {line!r}")
        sums[fields[1]] = fields[0]
    return sums


parser = argparse.ArgumentParser()
parser.add_argument("mode", choices=["write", "check"])
parser.add_argument("sums")
parser.add_argument("files", nargs="+")
args = parser.parse_args()

if args.mode == "write":
    missing = [name for name in args.files if not Path(name).is_file()]
    if missing:
        sys.exit("missing: " + " ".join(missing))
    lines = [f"{digest(name)}  {name}\n" for name in args.files]
    Path(args.sums).write_text("".join(lines))
    print(f"{args.sums}: {len(lines)} files")
    sys.exit(0)

# the committed list must name exactly the files that make lists, so that no file drops out unseen
reference = read_sums(args.sums)
failures = []
for name in sorted(set(reference) - set(args.files)):
    failures.append(f"not built by this make: {name}")
for name in args.files:
    if name not in reference:
        failures.append(f"no committed sum: {name}")
    elif not Path(name).is_file():
        failures.append(f"missing: {name}")
    elif digest(name) != reference[name]:
        failures.append(f"differs: {name}")

for line in failures:
    print(line)
checked = len(args.files)
if failures:
    print(f"released layout and views: {len(failures)} of {checked} files fail against {args.sums}")
    sys.exit(1)
print(f"released layout and views: {checked} files equal to {args.sums}")

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stage_digests.py
# Records and compares the digests of flow stage outputs
# ----------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import sys

STAGES = ["synth", "floorplan", "place", "cts", "route", "balance", "eco", "vt", "final", "gds", "views"]
LINE = re.compile(r"^(\S+) +(\S+) +([0-9a-f]{64})$")


def fail(text):
    print(f"FAIL  {text}", file=sys.stderr)
    sys.exit(2)


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------

def record(flow_dir):
    stamps_dir = os.path.join(flow_dir, "stamps")
    present = [stage for stage in STAGES
               if os.path.isfile(os.path.join(stamps_dir, stage + ".json"))]
    if not present:
        fail(f"no stage stamp in {stamps_dir}")

    # A gap means the later stage ran on outputs that no stamp vouches for
    last = STAGES.index(present[-1])
    missing = [stage for stage in STAGES[:last] if stage not in present]
    if missing:
        fail(f"no stamp for {', '.join(missing)} although {present[-1]} has one")

    lines = []
    for stage in present:
        with open(os.path.join(stamps_dir, stage + ".json")) as file:
            outputs = json.load(file).get("outputs")
        if not outputs:
            fail(f"{stage}: stamp lists no outputs")
        for path in sorted(outputs):
            location = path
            if not os.path.isfile(location):
                fail(f"{stage}: {location} is missing")
            digest = file_digest(location)
            if digest != outputs[path]:
                fail(f"{stage}: {location} differs from its stamp")
            name = os.path.relpath(location, flow_dir)
            lines.append(f"{stage:<10} {name:<32} {digest}")
    print("\n".join(lines))


# ----------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------

def read_record(path):
    """Digests of a recorded file by stage, in flow order."""
    stages = {}
    with open(path) as file:
        text = file.read().splitlines()
    if not text:
        fail(f"{path}: empty record")
    order = -1
    for number, line in enumerate(text, 1):
        match = LINE.match(line)
        if not match or match.group(1) not in STAGES:
            fail(f"{path}:{number}: unparsed line: {line!r}")
        stage, name, digest = match.groups()
        if STAGES.index(stage) < order:
            fail(f"{path}:{number}: {stage} out of flow order")
        order = STAGES.index(stage)
        outputs = stages.setdefault(stage, {})
        if name in outputs:
            fail(f"{path}:{number}: {name} listed twice")
        outputs[name] = digest
    return stages


def compare(path_a, path_b):
    record_a = read_record(path_a)
    record_b = read_record(path_b)
    for stage in STAGES:
        outputs_a = record_a.get(stage)
        outputs_b = record_b.get(stage)
        if outputs_a == outputs_b:
            continue
        if outputs_a is None or outputs_b is None:
            absent = path_a if outputs_a is None else path_b
            print(f"DIFFER  {stage}: no digests in {absent}")
        else:
            names = sorted(set(outputs_a) | set(outputs_b))
            differing = [name for name in names if outputs_a.get(name) != outputs_b.get(name)]
            print(f"DIFFER  {stage}: {' '.join(differing)}")
        sys.exit(1)
    print(f"EQUAL   {' '.join(stage for stage in STAGES if stage in record_a)}")


def main():
    parser = argparse.ArgumentParser(description="Record or compare flow stage digests.")
    commands = parser.add_subparsers(dest="command", required=True)
    record_parser = commands.add_parser("record", help="print the digests of FLOWDIR's stages")
    record_parser.add_argument("flow_dir", metavar="FLOWDIR",
                               help="build folder, from the checkout that ran the flow")
    compare_parser = commands.add_parser("compare", help="name the first stage that differs")
    compare_parser.add_argument("record_a", metavar="A")
    compare_parser.add_argument("record_b", metavar="B")
    arguments = parser.parse_args()

    if arguments.command == "record":
        record(arguments.flow_dir)
    else:
        compare(arguments.record_a, arguments.record_b)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_wires.py
# Clock nets' wires and clock cells of two databases compared, from two
# outputs of scripts/clock_wires.tcl
# ----------------------------------------------------------------------
#
# Prints each clock net whose wire differs, and each cell on a clock net
# whose master, place, orientation or placement status differs, or that
# is in one file only. Exits 1 (FAIL) when any differs or a file can't be
# read in full, 0 (PASS) when the two trees are the same.

import argparse
import sys


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def read_tree(path):
    """Nets (name to wire text), cells (name to state) and missing nets of one file."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    nets, cells, missing = {}, {}, []
    header = False
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "#":
            header = header or line.startswith("# clock_wires.tcl of ")
            continue
        if fields[0] == "net" and len(fields) >= 4:
            name, count = fields[1], fields[2]
            if not count.isdigit() or (count == "0") != (fields[3:] == ["none"]):
                fail(f"{path}:{number}: unparsed net line")
            if count != "0" and len(fields) - 4 != int(count):
                fail(f"{path}:{number}: net {name} lists {len(fields) - 4} shapes for {count}")
            if name in nets:
                fail(f"{path}:{number}: net {name} listed twice")
            nets[name] = " ".join(fields[3:])
        elif fields[0] == "cell" and len(fields) == 7:
            if fields[1] in cells:
                fail(f"{path}:{number}: cell {fields[1]} listed twice")
            cells[fields[1]] = tuple(fields[2:])
        elif fields[0] == "missing" and len(fields) == 2:
            missing.append(fields[1])
        else:
            fail(f"{path}:{number}: unparsed line: {line[:80]}")
    if not header:
        fail(f"{path}: no clock_wires.tcl header line")
    if not nets and not missing:
        fail(f"{path}: no clock nets")
    return nets, cells, missing


def main():
    parser = argparse.ArgumentParser(description="Compare the clock trees of two clock_wires.tcl outputs")
    parser.add_argument("before", help="clock_wires.tcl output of the input database")
    parser.add_argument("after", help="clock_wires.tcl output of the output database, read with the same nets")
    parser.add_argument("--list", type=int, default=20, help="differences printed of each kind (default 20)")
    arguments = parser.parse_args()

    nets_a, cells_a, missing_a = read_tree(arguments.before)
    nets_b, cells_b, missing_b = read_tree(arguments.after)
    if missing_a:
        fail(f"{arguments.before}: {len(missing_a)} nets missing, such as {missing_a[0]}")

    changed_nets = sorted(n for n in nets_a if n in nets_b and nets_a[n] != nets_b[n])
    lost_nets = sorted(set(nets_a) - set(nets_b))
    extra_nets = sorted(set(nets_b) - set(nets_a))
    changed_cells = sorted(c for c in cells_a if c in cells_b and cells_a[c] != cells_b[c])
    lost_cells = sorted(set(cells_a) - set(cells_b))
    new_cells = sorted(set(cells_b) - set(cells_a))

    print(f"A  {arguments.before}: {len(nets_a)} clock nets, {len(cells_a)} cells")
    print(f"B  {arguments.after}: {len(nets_b)} clock nets, {len(cells_b)} cells")
    show = arguments.list
    for net in changed_nets[:show]:
        print(f"  wire differs  {net}")
    for net in lost_nets[:show]:
        print(f"  net missing in B  {net}")
    for net in extra_nets[:show]:
        print(f"  net in B only  {net}")
    for cell in changed_cells[:show]:
        print(f"  cell differs  {cell}  {' '.join(cells_a[cell])}  ->  {' '.join(cells_b[cell])}")
    for cell in lost_cells[:show]:
        print(f"  cell gone from the clock nets  {cell}  {' '.join(cells_a[cell])}")
    for cell in new_cells[:show]:
        print(f"  cell new on the clock nets  {cell}  {' '.join(cells_b[cell])}")
    counts = (f"{len(changed_nets)} wires differ, {len(lost_nets)} nets missing, {len(extra_nets)} extra; "
              f"{len(changed_cells)} cells differ, {len(lost_cells)} gone, {len(new_cells)} new")
    if changed_nets or lost_nets or extra_nets or changed_cells or lost_cells or new_cells:
        fail(f"clock tree changed: {counts}")
    print(f"PASS  clock tree unchanged: {len(nets_a)} wires and {len(cells_a)} cells equal")


if __name__ == "__main__":
    main()

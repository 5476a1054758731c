#!/usr/bin/env python3
# Frozen exceptions from the ECO log
#
# Usage: eco_except.py ECO_CELLS.txt
#
# Prints the except list of the ECO sign-off configuration's [frozen] table:
# the added registers, removed cells and moved cells of the log, under the
# name that the sign-off command prints (hierarchy by '.', no escapes).

import sys

REASONS = {
    "added": "Added: the new registers, sinks of the clock tree",
    "removed": "Removed: cells of the 1.0 cones that drove nothing once the changed registers took their new cones, and buffers that the repair of the new paths took out",
    "resized": "Resized by the setup and hold repair of the new paths",
    "moved": "Moved: cells that the repair resized, and neighbours that their legalization shifted in the row",
}


def printed(name):
    return name.replace("\\", "").replace("/", ".")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: eco_except.py ECO_CELLS.txt")
    groups = {kind: [] for kind in REASONS}
    counts = {}
    with open(sys.argv[1]) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[0] in REASONS and fields[1].isdigit():
                counts[fields[0]] = int(fields[1])
            elif len(fields) >= 3 and fields[0] in REASONS:
                groups[fields[0]].append(fields[1])
    for kind in REASONS:
        if counts.get(kind) != len(groups[kind]):
            sys.exit(f"eco: the log counts {counts.get(kind)} {kind} cells and lists {len(groups[kind])}")
    others = groups["removed"] + groups["resized"] + groups["moved"]
    if any(name.startswith("eco_") for name in others):
        sys.exit("eco: a cell of the 1.0 layout is named eco_*, so the pattern would hide it")
    # The kept items report removed and moved cells (placement) and added
    # flops (clock_tree), and the check fails on a name that matches no
    # change, so added logic and cells resized in place are only counted
    moved = set(groups["moved"])
    added_logic = [name for name in groups["added"] if name.startswith("eco_")]
    resized_only = [name for name in groups["resized"] if name not in moved]
    print("except = [")
    print(f"    # Not listed, because no kept item reports them: {len(added_logic)} added cells named eco_*,")
    print(f"    # {len(resized_only)} cells resized in place")
    for kind, reason in REASONS.items():
        names = sorted(set(groups[kind]))
        if kind == "added":
            names = [name for name in names if not name.startswith("eco_")]
        elif kind == "resized":
            continue
        print(f"    # {reason}")
        for name in names:
            print(f'    "{printed(name)}",')
    print("]")


if __name__ == "__main__":
    main()

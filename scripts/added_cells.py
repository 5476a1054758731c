#!/usr/bin/env python3
"""Reports of the cells that the layouts add"""

import argparse
import collections
import csv
import os
import re
import statistics
import sys

LEVELS = ["gcu_chan", "gcu"]
MODES = ["func", "shift"]
CORNERS = ["FF", "SS"]
HOLD_CORNER = "FF"
COPIES = ["u_chan0", "u_chan1", "u_chan2", "u_chan3"]
CLASSES = {
    "1": "hold on a port that faces the outside",
    "2": "hold across the partition boundary",
    "3": "hold inside the level",
    "4": "hold on scan paths",
    "5": "repair",
    "6": "port buffers",
    "7": "clock tree",
    "8": "ties",
    "9": "cells of the 1.1 ECO",
}
HOLD_CLASSES = ["1", "2", "3", "4"]
INPUT_GROUPS = ["arr_valid*", "arr_addr*", "arr_slot*", "arr_end*", "ret_grant*", "ret_pri*", "cfg_*", "core_rst_n"]
OUTPUT_GROUPS = ["ret_valid*", "ret_slot*", "ret_data*", "arr_credit*", "evt_*"]
LARGEST_TREES = 30
METHOD = """\
A placed cell is added when its name is in neither the level's synthesized
netlist nor, after the ECO, the netlist that the ECO started from. Taps and
fill are left out. Its kind comes from its name, and ties from their cell.
Added buffers and delay cells form trees from the first driver that is no
such cell (a synthesized cell or a port) to the sinks that are none. A hold
cell takes the highest class of the endpoints behind it, ranked 1, 2, 4, 3:
an outside port at the start or the end of any path through it, the
partition boundary, a scan input SI at the end, else register to register.
The starts and ends are followed through combinational logic to registers,
macros, ports and, at the top, partition pins. Hold figures come from the
timer at FF in each mode with the final parasitics of the corner, the
partition alone and the top flat with every partition copy.
"""


def fail(message):
    print(f"added: FAILED: {message}")
    sys.exit(1)


def read_csv(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path, newline="") as channel:
        return list(csv.DictReader(channel))


def read_pairs(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    pairs = {}
    with open(path) as channel:
        for line in channel:
            key, _, value = line.strip().partition(" ")
            pairs[key] = value
    return pairs


def routed_lengths(path, wanted):
    """Centreline length in um of the routed segments of the nets wanted in a DEF, patches and vias aside"""
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    lengths = {}
    units = None
    net = None
    inside = False
    with open(path) as channel:
        for line in channel:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            words = line.split()
            if words and words[0] == "-":
                net = words[1] if words[1] in wanted else None
                if net is not None:
                    lengths[net] = 0
                continue
            if net is None or not words or words[0] not in ("+", "NEW"):
                continue
            if words[0] == "+":
                if len(words) < 2 or words[1] != "ROUTED":
                    continue
                words = words[1:]
            if len(words) < 3 or words[2] != "(":
                continue
            points = []
            index = 2
            while index < len(words) and words[index] == "(":
                close = words.index(")", index)
                points.append(words[index + 1:index + 3])
                index = close + 1
            if index < len(words) and words[index] == "RECT":
                continue
            previous = None
            for x, y in points:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None:
                    lengths[net] += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
    if units is None:
        fail(f"{path} gives no distance unit")
    return {name: value / units for name, value in lengths.items()}


def spread(values):
    """min / median / max of a list, or dashes"""
    if not values:
        return ["-", "-", "-"]
    return [f"{min(values):.1f}", f"{statistics.median(values):.1f}", f"{max(values):.1f}"]


def table(header, rows, channel, text=(0,)):
    """Columns padded to their widest field, text columns to the left"""
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    for number, row in enumerate([header] + rows):
        cells = [str(value).ljust(width) if index in text else str(value).rjust(width)
                 for index, (value, width) in enumerate(zip(row, widths))]
        print("  ".join(cells).rstrip(), file=channel)
        if number == 0:
            print("  ".join("-" * width for width in widths), file=channel)
    print("", file=channel)


def class_section(level, cells, counts, channel):
    by_class = collections.Counter(row["class"] for row in cells)
    by_subclass = collections.Counter((row["class"], row["subclass"]) for row in cells)
    added = int(counts["added"])
    if sum(by_class.values()) != added:
        fail(f"{level}: {sum(by_class.values())} cells in classes, but {added} added")
    print(f"Placed cells {counts['placed']} (taps {counts['taps']} and fill {counts['fill']} aside), "
          f"{counts['synthesized_placed']} of them synthesized, {added} added", file=channel)
    if int(counts["kept"]):
        print(f"{counts['kept']} synthesized cells carry the names of release 1.0's netlist, which the ECO kept, "
              f"and count as synthesized", file=channel)
    print("", file=channel)
    rows = [[number, CLASSES[number], by_class.get(number, 0)] for number in sorted(CLASSES)]
    rows.append(["", "total", added])
    table(["class", "cells", "count"], rows, channel, text=(0, 1))
    print("By subclass (class 5 by the driver's unit and the sinks' units of its net)", file=channel)
    rows = [[number, subclass, count] for (number, subclass), count in sorted(by_subclass.items())]
    table(["class", "subclass", "count"], rows, channel, text=(0, 1))
    return by_class


def hold_section(level, work, cells, channel):
    cell_counts = collections.Counter(row["class"] for row in cells)
    eco_holds = sum(1 for row in cells if row["class"] == "9" and row["subclass"].startswith("hold"))
    classes = HOLD_CLASSES + (["9"] if eco_holds else [])
    print(f"Hold classes at {HOLD_CORNER}: the earliest arrival at the chain's start, the delay from the start to "
          f"the endpoint, the endpoint's worst hold slack and the delay that it needs at 0 slack "
          f"(chain delay minus slack), in ps as min / median / max over the endpoints", file=channel)
    print("", file=channel)
    summary = {}
    for mode in MODES:
        rows_in = read_csv(os.path.join(work, f"{level}_{mode}_{HOLD_CORNER}.hold.csv"))
        rows = []
        for number in classes:
            endpoints = [row for row in rows_in if row["class"] == number]
            timed = [row for row in endpoints if row["status"] == "timed"]
            values = {key: [float(row[key]) for row in timed]
                      for key in ("root_arrival_ps", "chain_delay_ps", "slack_ps", "needed_delay_ps")}
            agree = sum(1 for row in timed if row["worst_path_class"] == row["path_class"])
            count = eco_holds if number == "9" else cell_counts.get(number, 0)
            name = "9 (ECO hold)" if number == "9" else number
            rows.append([name, count, len(endpoints), len(endpoints) - len(timed)]
                        + [" / ".join(spread(values[key])) for key in values] + [f"{agree}/{len(timed)}"])
            summary[(mode, number)] = values
        print(f"{level}, mode {mode}, {HOLD_CORNER}", file=channel)
        table(["class", "cells", "endpoints", "untimed", "start arrival", "chain delay", "slack", "needed delay",
               "worst path in class"], rows, channel)
        untimed = sorted((row["root"], row["endpoint"]) for row in rows_in if row["status"] != "timed")
        for root, endpoint in untimed:
            print(f"  no hold path in mode {mode}: {root} -> {endpoint}", file=channel)
        if untimed:
            print("", file=channel)
    return summary


def repair_section(level, cells, trees, tree_nets, def_path, channel):
    lengths = routed_lengths(def_path, {row["net"] for row in tree_nets})
    tree_length = collections.Counter()
    for row in tree_nets:
        if row["net"] not in lengths:
            fail(f"{level}: net {row['net']} is not in {def_path}")
        tree_length[row["root"]] += lengths[row["net"]]
    unrouted = sorted(row["net"] for row in tree_nets if lengths[row["net"]] == 0)
    for tree in trees:
        tree["length_um"] = tree_length[tree["root"]]
    repairs = [row for row in cells if row["class"] == "5"]
    buffers = sum(int(row["repair_buffers"]) for row in trees)
    remapped = sum(1 for row in repairs if row["subclass"] == "logic remapped by repair")
    print(f"Repair (class 5): {len(repairs)} cells, {buffers} buffers in "
          f"{sum(1 for tree in trees if int(tree['repair_buffers']))} trees and {remapped} cells of "
          f"remapped logic. Lengths are the routed centrelines of all the tree's nets in {def_path}, "
          f"patches and vias aside; {len(unrouted)} of its {len(tree_nets)} nets have no routed segment.",
          file=channel)
    if buffers + remapped != len(repairs):
        fail(f"{level}: the trees hold {buffers} repair buffers and {remapped} remapped cells, not {len(repairs)}")
    print("", file=channel)

    by_name = collections.Counter(row["unit"] for row in repairs)
    by_source = collections.defaultdict(lambda: [0, 0, 0, 0.0])
    trees = [tree for tree in trees if int(tree["repair_buffers"])]
    for tree in trees:
        entry = by_source[tree["root_unit"]]
        entry[0] += 1
        entry[1] += int(tree["repair_buffers"])
        entry[2] += int(tree["sinks"])
        entry[3] += tree["length_um"]
    rows = [[unit, entry[0], entry[1], by_name.get(unit, 0), entry[2], f"{entry[3]:.1f}"]
            for unit, entry in sorted(by_source.items(), key=lambda item: (-item[1][1], item[0]))]
    print("Totals by source unit (the unit of the tree's driver; 'named' counts the buffers by the unit in their "
          "own name)", file=channel)
    table(["source unit", "trees", "buffers", "named", "sinks", "length um"], rows, channel)

    by_sink = collections.Counter(row["sink_unit"] for row in repairs if row["subclass"] != "logic remapped by repair")
    reach = collections.defaultdict(lambda: [0, 0])
    for tree in trees:
        for item in tree["sink_units"].split():
            unit, _, count = item.rpartition(":")
            reach[unit][0] += 1
            reach[unit][1] += int(count)
    units = sorted(set(by_sink) | set(reach), key=lambda unit: (-by_sink.get(unit, 0), unit))
    rows = [[unit, by_sink.get(unit, 0), reach[unit][0], reach[unit][1]] for unit in units]
    print("Totals by sink unit (a buffer counts under the unit of all its own sinks, or under 'several')",
          file=channel)
    table(["sink unit", "buffers", "trees reaching", "sinks"], rows, channel)

    largest = sorted(trees, key=lambda tree: (-int(tree["repair_buffers"]), tree["root"]))[:LARGEST_TREES]
    rows = [[tree["root"], tree["root_unit"], tree["repair_buffers"], tree["sinks"], f"{tree['length_um']:.1f}",
             tree["sink_units"]] for tree in largest]
    print(f"The {len(largest)} largest trees by repair buffers", file=channel)
    table(["source pin", "unit", "buffers", "fanout", "length um", "sink units"], rows, channel, text=(0, 1, 5))


def read_budgets(path):
    """The partition's minimum delay of each boundary pin group, {group: (direction, ps)}"""
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    line_pattern = re.compile(r"set_(input|output)_delay \{\*\}\$outside -min (\d+(?:\.\d+)?) \[get_ports (\S+)\]")
    budgets = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = line_pattern.fullmatch(text)
            if not match:
                fail(f"{path}:{number}: cannot read {text}")
            direction, value, group = match.groups()
            if group in budgets:
                fail(f"{path}:{number}: a second minimum for {group}")
            budgets[group] = (direction, float(value))
    expected = {group: "input" for group in INPUT_GROUPS} | {group: "output" for group in OUTPUT_GROUPS}
    if {group: budget[0] for group, budget in budgets.items()} != expected:
        fail(f"{path} gives minimums for {sorted(budgets)}, not for the {len(expected)} boundary pin groups")
    return budgets


def boundary_section(work, channel, budgets=None):
    rows_out = []
    groups = [("input", group) for group in INPUT_GROUPS] + [("output", group) for group in OUTPUT_GROUPS]
    for mode in MODES:
        for corner in CORNERS:
            pins = read_csv(os.path.join(work, f"gcu_{mode}_{corner}.boundary.csv"))
            reference = read_pairs(os.path.join(work, f"gcu_chan_{mode}_{corner}.reference"))
            rows = []
            for direction, group in groups:
                for copy in COPIES:
                    members = [row for row in pins if row["copy"] == copy and row["group"] == group]
                    if not members:
                        fail(f"gcu_{mode}_{corner}: no pin of {copy} in {group}")
                    timed = [row for row in members if row["status"] == "timed"]
                    values = [float(row["min_delay_ps"]) for row in timed]
                    lowest = min(timed, key=lambda row: (float(row["min_delay_ps"]), row["pin"]))["pin"] if timed else "-"
                    first = members[0]
                    budget = [f"{budgets[group][1]:.1f}"] if budgets else []
                    rows.append([group, copy, len(members), len(members) - len(timed)] + budget + spread(values)
                                + [first["clock_pin_early_ps"], first["reference_early_ps"], first["reference_late_ps"],
                                   lowest.split("/", 1)[-1]])
                    rows_out.append([mode, corner, direction, group, copy, len(members), len(timed)] + spread(values)
                                    + [first["clock_pin_early_ps"], first["reference_early_ps"],
                                       first["reference_late_ps"], lowest])
            print(f"mode {mode}, {corner}: the partition's budgets count from {reference['reference_pin']}, "
                  f"alone at {reference['reference_early_ps']} to {reference['reference_late_ps']} ps "
                  f"(mean of its registers {reference['mean_arrival_ps']} ps)", file=channel)
            header = ["group", "copy", "pins", "no path"] + (["budget"] if budgets else []) + [
                "min", "median", "max", "clock pin", "ref early", "ref late", "lowest pin"]
            table(header, rows, channel, text=(0, 1, len(header) - 1))
            missing = sorted(row["pin"] for row in pins if row["status"] != "timed")
            if missing:
                print(f"  no path in mode {mode} at {corner}: {' '.join(missing)}", file=channel)
                print("", file=channel)
    return rows_out


def pin_group_section(work, budgets, budget_path, channel):
    """Hold cells of both levels on the paths through each boundary pin group"""
    cells = {level: read_csv(os.path.join(work, f"{level}.pin_groups.csv")) for level in LEVELS}
    lowest = {}
    for mode in MODES:
        for row in read_csv(os.path.join(work, f"gcu_{mode}_{HOLD_CORNER}.boundary.csv")):
            if row["status"] == "timed":
                value = float(row["min_delay_ps"])
                lowest[row["group"]] = min(value, lowest.get(row["group"], value))
    print(f"Hold cells on the paths through each boundary pin group, in the partition (its layout serves every copy) "
          f"and at the top for each copy, against the group's minimum delay in {budget_path} (budget) and the "
          f"lowest measured as above at {HOLD_CORNER} over the four copies and both modes (margin is lowest less "
          f"budget). A hold cell counts in each group where a path through it starts or ends, through "
          f"combinational logic, so that a cell can count in several groups. The class columns split the cells by "
          f"hold class.", file=channel)
    print("", file=channel)
    rows = []
    rows_out = []
    groups = [("input", group) for group in INPUT_GROUPS] + [("output", group) for group in OUTPUT_GROUPS]
    for direction, group in groups:
        inside = [row for row in cells["gcu_chan"] if row["group"] == group]
        top = [row for row in cells["gcu"] if row["group"] == group]
        by_copy = [len({row["cell"] for row in top if row["copy"] == copy}) for copy in COPIES]
        top_cells = {row["cell"]: row["class"] for row in top}
        inside_classes = collections.Counter(row["class"] for row in inside)
        top_classes = collections.Counter(top_cells.values())
        budget = budgets[group][1]
        measured = lowest.get(group)
        margin = "-" if measured is None else f"{measured - budget:.1f}"
        measured = "-" if measured is None else f"{measured:.1f}"
        rows.append([group, direction, f"{budget:.1f}", measured, margin, len(inside)] + by_copy
                    + [len(top_cells), " ".join(f"{number}:{count}" for number, count in sorted(inside_classes.items())),
                       " ".join(f"{number}:{count}" for number, count in sorted(top_classes.items()))])
        rows_out.append([group, direction, budget, measured, margin, len(inside)] + by_copy
                        + [len(top_cells)])
    table(["group", "direction", "budget", "lowest", "margin", "partition"] + COPIES
          + ["top", "partition classes", "top classes"], rows, channel, text=(0, 1, 11, 12))
    return rows_out


def write_csv(path, header, rows):
    with open(path, "w", newline="") as channel:
        writer = csv.writer(channel, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description="Reports of the cells that the layouts add")
    parser.add_argument("--work", required=True, help="folder of the layout scripts' tables")
    parser.add_argument("--out", required=True)
    parser.add_argument("--inputs", required=True, help="file that names the inputs of the run")
    parser.add_argument("--gcu-chan-def", required=True)
    parser.add_argument("--gcu-def", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--budgets", help="constraints of the partition's boundary minimums")
    options = parser.parse_args()
    budgets = read_budgets(options.budgets) if options.budgets else None
    if options.release != "1.1":
        CLASSES["9"] = "cells of an ECO"
    if not os.path.isfile(options.inputs):
        fail(f"{options.inputs} does not exist")
    with open(options.inputs) as channel:
        sums = channel.read().split("\n")
    inputs = "Inputs, with their SHA-256 sums:\n\n" + "\n".join(f"  {line}" for line in sums if line) + "\n"

    for level in LEVELS:
        counts = read_pairs(os.path.join(options.work, f"{level}.counts"))
        cells = read_csv(os.path.join(options.work, f"{level}.cells.csv"))
        trees = read_csv(os.path.join(options.work, f"{level}.trees.csv"))
        tree_nets = read_csv(os.path.join(options.work, f"{level}.tree_nets.csv"))
        report = os.path.join(options.out, f"{level}.rpt")
        with open(report, "w") as channel:
            title = f"Cells that the release {options.release} layout adds to {level}"
            print(title, file=channel)
            print("=" * len(title), file=channel)
            print("", file=channel)
            target = "make added-cells" + ("" if options.release == "1.1" else f" ANALYSIS_RELEASE={options.release}")
            print(f"Made by {target}: the layout scripts scripts/added_cells*.tcl, then "
                  "scripts/added_cells.py on their tables in " + options.work + ".", file=channel)
            print("", file=channel)
            print(inputs, file=channel)
            print(METHOD, file=channel)
            by_class = class_section(level, cells, counts, channel)
            hold_section(level, options.work, cells, channel)
            repair_section(level, cells, trees, tree_nets, getattr(options, f"{level}_def"), channel)
            if level == "gcu":
                print("Partition boundary, flat, every copy: the minimum input delay (earliest data at the pin "
                      "after the reference register's early clock) and the minimum output delay (the reference "
                      "register's late clock plus 8 ps, less the earliest data that the top's registers take), "
                      "in ps over the group's pins. The partition's own check also credits clock reconvergence "
                      "between its launching register and the reference register, and adds its driving cell at "
                      "the inputs, and neither is in these figures. A pin with no path drives nothing at the top.",
                      file=channel)
                print("", file=channel)
                rows = boundary_section(options.work, channel, budgets)
                write_csv(os.path.join(options.out, "boundary_groups.csv"),
                          ["mode", "corner", "direction", "group", "copy", "pins", "timed", "min_delay_min_ps",
                           "min_delay_median_ps", "min_delay_max_ps", "clock_pin_early_ps", "reference_early_ps",
                           "reference_late_ps", "lowest_pin"], rows)
                if budgets:
                    rows = pin_group_section(options.work, budgets, options.budgets, channel)
                    write_csv(os.path.join(options.out, "pin_group_holds.csv"),
                              ["group", "direction", "budget_ps", f"lowest_{HOLD_CORNER}_ps", "margin_ps",
                               "partition_hold_cells"] + [f"{copy}_hold_cells" for copy in COPIES]
                              + ["top_hold_cells"], rows)
        print(f"added: {level}: " + ", ".join(f"class {number} {by_class.get(number, 0)}" for number in sorted(CLASSES))
              + f", report {report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

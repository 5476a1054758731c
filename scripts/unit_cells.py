#!/usr/bin/env python3
"""Cells per unit, synthesized and placed"""

import argparse
import collections
import os
import re
import sys

# Units of each level by instance name, with the plan's cell estimate of the level
UNITS = {
    "gcu_chan": {
        "u_eq": "element queue (chan_eq)",
        "u_window": "merge window (chan_window)",
        "u_req": "request stage (chan_req)",
        "u_rsp": "response buffer and splitter (chan_rsp)",
        "u_table0": "outstanding table wrapper",
        "u_table1": "outstanding table wrapper",
    },
    "gcu": {
        "u_ingress": "ingress queues (gcu_ingress)",
        "u_agen": "address generator (gcu_agen)",
        "u_steer": "steering and its buffers (gcu_steer)",
        "u_rob": "reorder buffer control (gcu_rob)",
        "u_wb": "writeback (gcu_wb)",
        "u_ring": "ring node (gcu_ring)",
        "u_ring_core": "ring registers and counters (gcu_ring_core)",
        "u_reset": "reset distribution (gcu_reset)",
        **{f"u_bank{bank}": "ROB bank wrapper" for bank in range(8)},
    },
}
OWN = "level"
ADDED_ROW = "added"
ESTIMATE = {"gcu_chan": 20000, "gcu": 17000}
COPIES = {"gcu_chan": 4, "gcu": 1}
TOTAL_ESTIMATE = 97000
PARTITIONS = {"gcu": "gcu_chan"}
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}

# Cells that the layout flow adds, by the last part of their name
ADDED = [
    ("clock tree", re.compile(r"^(clkbuf_|clkload|clock_|macro_clock_buffer_)")),
    ("hold", re.compile(r"^hold\d+$")),
    ("repair", re.compile(r"^(rebuffer\d+|load_slew\d+|wire\d+|remap\d+|split\d+|max_length\d+)$")),
    ("ports", re.compile(r"^(port_)?(input|output)\d+$")),
]
PLACED_CLASSES = ["synthesized", "clock tree", "hold", "repair", "ports", "ties"]
ECO_CLASS = "ECO"


def fail(message):
    print(f"size: FAILED: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


def is_flop(cell):
    return re.match(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)", cell) is not None


def read_netlist(path):
    """Modules of a structural netlist: {module: (ports, [(cell, name, {pin: net})])}"""
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    modules = {}
    text = open(path).read()
    for chunk in re.split(r"^module\s+", text, flags=re.M)[1:]:
        header, _, body = chunk.partition(";")
        name = header.split("(")[0].strip()
        ports = set(re.findall(r"[A-Za-z_][\w$]*", header.partition("(")[2]))
        body = body.split("endmodule")[0]
        instances = []
        for match in re.finditer(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.M | re.S):
            cell, instance, connections = match.groups()
            if cell in ("wire", "input", "output", "inout", "assign", "reg"):
                continue
            pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections))
            instances.append((cell, plain(instance), pins))
        modules[name] = (ports, instances, body)
    return modules


def read_eco_plan(path):
    """Cells that a functional ECO added, each with the cell of the new netlist that it stands for"""
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    sources = {}
    with open(path) as channel:
        for line in channel:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "CELL":
                continue
            if len(fields) != 4:
                fail(f"{path}: cannot read the line {line.strip()}")
            sources[plain(fields[1])] = plain(fields[3])
    if not sources:
        fail(f"{path} names no added cell")
    return sources


def module_key(name, modules):
    return name if name in modules else None


def flatten(modules, top, stop):
    """Leaf cells of the top with their full names: [(path, cell, module, dangling)]"""
    if top not in modules:
        fail(f"no module {top} in the netlist")
    leaves = []

    def dangling_nets(module):
        ports, instances, body = modules[module]
        uses = collections.Counter()
        for token in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", body):
            token = plain(token)
            uses[token] += 1
            uses[re.sub(r"\[\d+\]$", "", token)] += 0 if "[" not in token else 1
        return uses, ports

    def walk(module, prefix):
        ports, instances, _ = modules[module]
        uses, _ = dangling_nets(module)
        for cell, instance, pins in instances:
            path = prefix + instance
            if cell in stop:
                continue
            if cell in modules:
                walk(cell, path + "/")
                continue
            dangling = False
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    name = plain(net)
                    base = re.sub(r"\[\d+\]$", "", name)
                    if uses[name] <= 1 and uses[base] <= 1 and name not in ports and base not in ports:
                        dangling = True
            leaves.append((path, cell, module, dangling))

    walk(top, "")
    return leaves


def unit_of(level, path):
    first = path.split("/")[0] if "/" in path else path.split(".")[0]
    if first in UNITS[level]:
        return first
    if "/" not in path and "." not in path:
        return OWN
    fail(f"{level}: {path} belongs to no unit of the level (prefix {first})")


def register_of(path):
    inner = path.split("/", 1)[-1]
    inner = re.sub(r"\$[^/]*$", "", inner)
    return re.sub(r"\[\d+\]", "[]", inner)


def read_def(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    components = []
    inside = False
    declared = None
    with open(path) as channel:
        for line in channel:
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                components.append((plain(fields[1]), fields[2]))
    if declared is None or declared != len(components):
        fail(f"{path}: read {len(components)} components against {declared} declared")
    return components


def count_level(level, netlist, def_path, base_netlist=None, eco_plan=None):
    print(f"size: {level}: reading {netlist}")
    modules = read_netlist(netlist)
    stop = {PARTITIONS[level]} if level in PARTITIONS else set()
    leaves = flatten(modules, level, stop)
    synthesized = collections.Counter()
    flops = collections.Counter()
    dangling = collections.Counter()
    registers = collections.defaultdict(collections.Counter)
    macros = collections.Counter()
    names = {}
    for path, cell, module, loose in leaves:
        unit = unit_of(level, path)
        names[path] = unit
        if cell.startswith("fakeregfile"):
            macros[unit] += 1
            continue
        synthesized[unit] += 1
        if is_flop(cell):
            flops[unit] += 1
            registers[unit][register_of(path)] += 1
        if loose:
            dangling[unit] += 1
    print(f"size: {level}: {sum(synthesized.values())} synthesized cells, {sum(flops.values())} flops, "
          f"{sum(macros.values())} macros, {sum(dangling.values())} cells drive nothing")

    # After a functional ECO the layout keeps the cells of the earlier netlist
    # under their old names, and names its own cells after the new netlist's
    kept = {}
    added = {}
    if base_netlist:
        print(f"size: {level}: reading {base_netlist}, the netlist that the ECO started from")
        for path, cell, module, loose in flatten(read_netlist(base_netlist), level, stop):
            if path not in names:
                kept[path] = unit_of(level, path)
    if eco_plan:
        print(f"size: {level}: reading {eco_plan}")
        added = read_eco_plan(eco_plan)

    print(f"size: {level}: reading {def_path}")
    placed = collections.defaultdict(collections.Counter)
    physical = collections.Counter()
    seen = set()
    for name, master in read_def(def_path):
        if re.match(r"^(FILLER|DECAP)", master):
            physical["fill"] += 1
            continue
        if re.match(r"^TAPCELL", master):
            physical["taps"] += 1
            continue
        if master.startswith("fakeregfile") or master in stop:
            physical["macros and partitions"] += 1
            seen.add(name)
            continue
        leaf = name.split("/")[-1]
        if name in names:
            placed[names[name]]["synthesized"] += 1
            seen.add(name)
            continue
        if name in kept:
            placed[kept[name]]["synthesized"] += 1
            physical["kept"] += 1
            continue
        if name in added:
            placed[unit_of(level, added[name])][ECO_CLASS] += 1
            continue
        if added and name.startswith("eco_"):
            name = name[len("eco_"):]
            leaf = name.split("/")[-1]
        kind = None
        if master.startswith("TIE"):
            kind = "ties"
        for label, pattern in ADDED:
            if pattern.match(leaf):
                kind = label
        if kind is None:
            fail(f"{level}: placed cell {name} ({master}) is neither synthesized nor of a kind the flow adds")
        unit = ADDED_ROW
        if "/" in name:
            unit = unit_of(level, name)
        placed[unit][kind] += 1
    removed = collections.Counter(names[path] for path in names if path not in seen)
    print(f"size: {level}: {sum(sum(kinds.values()) for kinds in placed.values())} placed cells, "
          f"{physical['taps']} taps, {physical['fill']} fill")
    return {
        "synthesized": synthesized, "flops": flops, "dangling": dangling, "registers": registers,
        "placed": placed, "physical": physical, "removed": removed,
    }


def write_table(level, counts, channel):
    units = [unit for unit in list(UNITS[level]) + [OWN, ADDED_ROW]
             if counts["synthesized"][unit] or sum(counts["placed"][unit].values())]
    classes = PLACED_CLASSES
    if any(kinds[ECO_CLASS] for kinds in counts["placed"].values()):
        classes = PLACED_CLASSES + [ECO_CLASS]
    header = f"{'unit':<12} {'synth':>7} {'flops':>6} " + " ".join(f"{label:>11}" for label in classes) + f" {'placed':>7} {'removed':>7}"
    print(f"{level}: cells of one copy, estimate {ESTIMATE[level]} for the level", file=channel)
    print(header, file=channel)
    totals = collections.Counter()
    for unit in units:
        kinds = counts["placed"][unit]
        placed = sum(kinds.values())
        row = [counts["synthesized"][unit], counts["flops"][unit]] + [kinds[label] for label in classes] + [placed, counts["removed"][unit]]
        for key, value in zip(["synth", "flops"] + classes + ["placed", "removed"], row):
            totals[key] += value
        print(f"{unit:<12} {row[0]:>7} {row[1]:>6} " + " ".join(f"{value:>11}" for value in row[2:-2]) + f" {row[-2]:>7} {row[-1]:>7}", file=channel)
    row = [totals[key] for key in ["synth", "flops"] + classes + ["placed", "removed"]]
    print(f"{'total':<12} {row[0]:>7} {row[1]:>6} " + " ".join(f"{value:>11}" for value in row[2:-2]) + f" {row[-2]:>7} {row[-1]:>7}", file=channel)
    print(f"taps {counts['physical']['taps']}, fill {counts['physical']['fill']}, "
          f"cells that drive nothing {sum(counts['dangling'].values())}", file=channel)
    if counts["physical"]["kept"]:
        print(f"{counts['physical']['kept']} synthesized cells are placed under the names of the netlist that the ECO "
              f"started from, and count as removed from the new one", file=channel)
    print("", file=channel)
    print(f"{level}: largest registers of each unit, bits", file=channel)
    for unit in units:
        largest = counts["registers"][unit].most_common(3)
        if largest:
            print(f"  {unit:<12} " + ", ".join(f"{name} {bits}" for name, bits in largest), file=channel)
    print("", file=channel)
    return totals


def main():
    parser = argparse.ArgumentParser(description="Cells per unit of the partition and the top")
    parser.add_argument("--chan-netlist", required=True)
    parser.add_argument("--chan-def", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chan-base-netlist", help="after an ECO, the partition's netlist that it started from")
    parser.add_argument("--chan-eco-plan", help="after an ECO, its plan, which names the cells that it added")
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    levels = {
        "gcu_chan": count_level("gcu_chan", options.chan_netlist, options.chan_def,
                                options.chan_base_netlist, options.chan_eco_plan),
        "gcu": count_level("gcu", options.top_netlist, options.top_def),
    }

    # Write the table and the totals against the plan
    report = os.path.join(options.out, "unit_cells.rpt")
    summary = os.path.join(options.out, "unit_cells.summary")
    grand = collections.Counter()
    with open(report, "w") as channel:
        for level, counts in levels.items():
            totals = write_table(level, counts, channel)
            for key in ("synth", "placed"):
                grand[key] += COPIES[level] * totals[key]
                grand[f"{level}_{key}"] = totals[key]
        print(f"all levels: {grand['synth']} synthesized and {grand['placed']} placed cells, "
              f"estimate {TOTAL_ESTIMATE}", file=channel)
    with open(summary, "w") as channel:
        for key in sorted(grand):
            print(f"{key} {grand[key]}", file=channel)

    for level in levels:
        print(f"size: {level}: {grand[level + '_synth']} synthesized, {grand[level + '_placed']} placed, "
              f"estimate {ESTIMATE[level]}")
    print(f"size: all levels: {grand['synth']} synthesized, {grand['placed']} placed, estimate {TOTAL_ESTIMATE}")
    print(f"size: cells by unit written to {report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

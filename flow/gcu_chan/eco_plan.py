#!/usr/bin/env python3
# Functional ECO plan of the channel partition
#
# Usage: eco_plan.py OLD.net NEW.net BASE.net FOLDER
#
# OLD and NEW are the flat connectivity of the 1.0 and the patched
# synthesized netlists, BASE that of the signed-off database. Registers are
# matched by name. Every net of both netlists gets an equivalence class:
# gates of the same function on the same input classes share one, and a gate
# whose random-simulation signature equals that of a class of the 1.0
# netlist joins it once the solver proves them equal. A register, clock gate,
# macro pin or output whose input class differs between the netlists has
# changed. Its cone is taken from the new netlist down to the classes that
# the database already holds, and written to FOLDER/plan.txt for the patch
# script.

import gzip
import os
import random
import re
import subprocess
import sys

sys.setrecursionlimit(200000)

SIGNATURE_BITS = 1024
SUPPORT_BITS = 1024
CANDIDATES = 4
PROOF_DEPTH = 12
PROOF_TIMEOUT_MS = 5000
KIT = "build/lib/kit.tcl"
SYNC_FIRST = "meta"


def fail(message):
    print(f"eco: ERROR: {message}")
    sys.exit(1)


# Liberty functions of the kit

def kit_liberty_files():
    text = open(KIT).read()
    match = re.search(r"set kit_liberty\(SS\) \{([^}]*)\}", text)
    if not match:
        fail(f"{KIT} names no slow-corner Liberty")
    return match.group(1).split()


def read_liberty(paths):
    """Return cell -> {kind, outputs: {pin: function}, inputs: [pins]}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            pin_depth = 0
            depth = 0
            for line in handle:
                stripped = line.strip()
                if depth == 1:
                    match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                    if match:
                        cell = {"kind": "logic", "outputs": {}, "inputs": [], "direction": {}}
                        cells[match.group(1)] = cell
                if cell is not None:
                    if re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", stripped) \
                            or stripped.startswith("clock_gating_integrated_cell"):
                        cell["kind"] = "state"
                    match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", stripped)
                    if match and pin is None:
                        pin = match.group(1)
                        pin_depth = depth + 1
                    elif pin is not None:
                        match = re.match(r"direction\s*:\s*(\w+)", stripped)
                        if match:
                            cell["direction"][pin] = match.group(1)
                        match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                        if match:
                            cell["outputs"][pin] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth < pin_depth:
                    pin = None
                if depth <= 1:
                    pin = None
    for cell in cells.values():
        cell["inputs"] = sorted(name for name, way in cell["direction"].items() if way == "input")
        if cell["kind"] == "logic":
            for pin, way in cell["direction"].items():
                if way == "output" and pin not in cell["outputs"]:
                    cell["kind"] = "state"
    return cells


# Liberty expressions: ! and ' negate, * & and juxtaposition are AND,
# + and | are OR, ^ is XOR

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                node = ("and", node, primary())
            elif token is not None and token not in ("+", "|", "^", ")"):
                node = ("and", node, primary())
            else:
                return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    node = expression()
    if peek() is not None:
        raise ValueError(text)
    return node


def python_of(node):
    kind = node[0]
    if kind == "pin":
        return f"v[{node[1]!r}]"
    if kind == "const":
        return "M" if node[1] else "0"
    if kind == "not":
        return f"(M ^ {python_of(node[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_of(node[1])} {operator} {python_of(node[2])})"


def smt_of(node, names):
    kind = node[0]
    if kind == "pin":
        return names[node[1]]
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "not":
        return f"(not {smt_of(node[1], names)})"
    operator = {"and": "and", "or": "or", "xor": "xor"}[kind]
    return f"({operator} {smt_of(node[1], names)} {smt_of(node[2], names)})"


class Function:
    """One output of a logic cell: its canonical key, evaluator and terms."""

    def __init__(self, text, inputs):
        self.tree = parse_function(text)
        self.inputs = inputs
        used = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text))
        if not used <= set(inputs):
            raise ValueError(f"{text} reads {sorted(used - set(inputs))}")
        self.evaluate = eval(f"lambda v, M: {python_of(self.tree)}")
        table = 0
        for row in range(1 << len(inputs)):
            values = {pin: (1 if row >> index & 1 else 0) for index, pin in enumerate(inputs)}
            if self.evaluate(values, 1):
                table |= 1 << row
        self.key = (tuple(inputs), table)


# Flat connectivity from eco_dump.tcl

class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.master = {}
        self.pins = {}
        self.ports = {}
        self.driver = {}
        self.loads = {}
        current = None
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "I":
                    current = fields[1]
                    self.master[current] = fields[2]
                    self.pins[current] = {}
                elif fields[0] == "P":
                    pin, way, net = fields[1], fields[2], fields[3]
                    self.pins[current][pin] = net
                    if way == "OUTPUT":
                        if net in self.driver:
                            fail(f"{path}: net {net} has two drivers")
                        self.driver[net] = (current, pin)
                    else:
                        self.loads.setdefault(net, []).append((current, pin))
                elif fields[0] == "T":
                    name, way, net = fields[1], fields[2], fields[3]
                    self.ports[name] = (way, net)
                    if way == "INPUT":
                        self.driver[net] = (None, name)
                    else:
                        self.loads.setdefault(net, []).append((None, name))
        self.library = library

    def cell(self, inst):
        return self.library.get(self.master[inst])

    def registers(self):
        """Flip-flops by register name, without the synthesis suffix."""
        found = {}
        for inst, master in self.master.items():
            if re.match(r"(DFF|SDF)", master):
                base = register_name(inst)
                if base in found:
                    fail(f"{self.path}: two flops share the register name {base}")
                found[base] = inst
        return found


def register_name(inst):
    return re.sub(r"\$[^/]*$", "", inst)


def is_buffer(library, master):
    cell = library.get(master)
    return cell is not None and cell["kind"] == "logic" and len(cell["inputs"]) == 1 \
        and list(cell["outputs"].values()) == [cell["inputs"][0]]


# Equivalence classes

class Classes:
    def __init__(self, library):
        self.library = library
        self.functions = {}
        self.table = {}
        self.signature = []
        self.definition = []
        self.by_signature = {}
        self.mask = (1 << 3 * SIGNATURE_BITS) - 1
        self.support = []
        self.random = random.Random(1)
        self.reference_count = 0
        self.constant = {0: self.make(("const", 0), 0, None), 1: self.make(("const", 1), self.mask, None)}

    def make(self, key, signature, definition, support=0):
        number = len(self.signature)
        self.table[key] = number
        self.signature.append(signature)
        self.definition.append(definition)
        self.support.append(support)
        return number

    def leaf(self, key):
        """A register output, port or cell output: random words with a
        one-probability of 1/2, 7/8 and 1/8, so that wide AND and OR gates
        still toggle, and three bits of the support filter"""
        if key not in self.table:
            words = [self.random.getrandbits(SIGNATURE_BITS) for _ in range(3)]
            high = self.random.getrandbits(SIGNATURE_BITS) | words[1] | words[2]
            low = self.random.getrandbits(SIGNATURE_BITS) & words[1] & words[2]
            signature = words[0] | high << SIGNATURE_BITS | low << 2 * SIGNATURE_BITS
            support = 0
            for _ in range(3):
                support |= 1 << self.random.randrange(SUPPORT_BITS)
            self.make(key, signature, None, support)
        return self.table[key]

    def function(self, master, pin):
        cell = self.library[master]
        if (master, pin) not in self.functions:
            self.functions[(master, pin)] = Function(cell["outputs"][pin], cell["inputs"])
        return self.functions[(master, pin)]


def leaf_key(netlist, inst, pin, registers_by_inst):
    """The leaf class of a net that no logic gate drives."""
    if inst is None:
        return ("port", pin)
    if inst in registers_by_inst:
        return ("register", registers_by_inst[inst], pin)
    return ("cell", inst, pin)


class Solver:
    """An SMT solver on a pipe, one query at a time."""

    def __init__(self):
        self.process = subprocess.Popen(["z3", "-in", f"-t:{PROOF_TIMEOUT_MS}"], stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE, text=True, bufsize=1)
        self.declared = set()
        self.proved = 0
        self.refuted = 0
        self.undecided = 0

    def ask(self, lines):
        self.process.stdin.write("\n".join(lines) + "\n(check-sat)\n(pop)\n")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat", "unknown"):
            fail(f"the solver answered '{answer}'")
        return answer

    def close(self):
        self.process.stdin.close()
        self.process.wait()


def classify(netlist, classes, registers_by_inst, solver=None, reference=None):
    """Give every net of the netlist a class. With a solver, a gate whose
    signature matches a class of the reference netlist joins it once proved."""
    net_class = {}
    library = classes.library

    def gate_of(net):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] is None:
            return None
        inst, pin = driver
        cell = netlist.cell(inst)
        if cell is None or cell["kind"] != "logic" or inst in registers_by_inst:
            return None
        return driver

    order = []
    state = {}
    for start in list(netlist.driver) + list(netlist.loads):
        if start in state:
            continue
        stack = [(start, False)]
        while stack:
            net, done = stack.pop()
            if done:
                state[net] = 2
                order.append(net)
                continue
            if net in state:
                if state[net] == 1:
                    fail(f"{netlist.path}: combinational loop through {net}")
                continue
            state[net] = 1
            stack.append((net, True))
            gate = gate_of(net)
            if gate is not None:
                for pin in library[netlist.master[gate[0]]]["inputs"]:
                    input_net = netlist.pins[gate[0]].get(pin)
                    if input_net is not None and input_net not in state:
                        stack.append((input_net, False))
                    elif input_net is not None and state.get(input_net) == 1:
                        fail(f"{netlist.path}: combinational loop through {input_net}")

    shared = set()
    for net in order:
        if net in net_class:
            continue
        gate = gate_of(net)
        if gate is None:
            driver = netlist.driver.get(net)
            if driver is None:
                net_class[net] = classes.leaf(("undriven", netlist.path, net))
                if net_class[net] < classes.reference_count:
                    shared.add(net_class[net])
            else:
                net_class[net] = classes.leaf(leaf_key(netlist, driver[0], driver[1], registers_by_inst))
                if net_class[net] < classes.reference_count:
                    shared.add(net_class[net])
            continue
        inst, pin = gate
        master = netlist.master[inst]
        function = classes.function(master, pin)
        inputs = []
        values = {}
        for name in function.inputs:
            input_net = netlist.pins[inst].get(name)
            number = net_class[input_net] if input_net is not None else classes.constant[0]
            inputs.append(number)
            values[name] = classes.signature[number]
        # Buffers and delay cells pass their input's class on, and so does
        # an inverter on an inverter
        if len(inputs) == 1 and function.key[1] in (0b10, 0b01):
            body = classes.definition[inputs[0]]
            through = None
            if function.key[1] == 0b10:
                through = inputs[0]
            elif body is not None and len(body[1]) == 1 and body[0].key[1] == 0b01:
                through = body[1][0]
            if through is not None:
                net_class[net] = through
                if through < classes.reference_count:
                    shared.add(through)
                continue
        key = ("gate", function.key, tuple(inputs))
        if key in classes.table:
            net_class[net] = classes.table[key]
            if net_class[net] < classes.reference_count:
                shared.add(net_class[net])
            continue
        signature = function.evaluate(values, classes.mask) & classes.mask
        support = 0
        for number in inputs:
            support |= classes.support[number]
        proved = None
        if solver is not None:
            for candidate in classes.by_signature.get((signature, support), [])[:CANDIDATES]:
                if prove(classes, solver, (function, inputs), candidate, shared):
                    proved = candidate
                    break
        if proved is not None:
            classes.table[key] = proved
            net_class[net] = proved
            shared.add(proved)
            continue
        number = classes.make(key, signature, (function, inputs), support)
        if reference is None:
            classes.by_signature.setdefault((signature, support), []).append(number)
        net_class[net] = number
        if net_class[net] < classes.reference_count:
            shared.add(net_class[net])
    return net_class


def prove(classes, solver, definition, candidate, shared):
    """Prove a new gate equal to a class. The first query leaves free every
    class that both netlists hold, the second every class beyond
    PROOF_DEPTH levels. A free class can only make a proof harder."""
    for frontier in (True, False):
        answer = query(classes, solver, definition, candidate, shared if frontier else set())
        if answer == "unsat":
            solver.proved += 1
            return True
    if answer == "sat":
        solver.refuted += 1
    else:
        solver.undecided += 1
    return False


def query(classes, solver, definition, candidate, free):
    lines = ["(push)"]
    declared = set()
    defined = set()

    def declare(number):
        if number not in declared:
            declared.add(number)
            lines.append(f"(declare-const c{number} Bool)")

    def define(number, depth):
        declare(number)
        if number in defined or depth >= PROOF_DEPTH or (depth > 0 and number in free):
            return
        defined.add(number)
        body = classes.definition[number]
        if body is None:
            for value, constant in classes.constant.items():
                if number == constant:
                    lines.append(f"(assert (= c{number} {'true' if value else 'false'}))")
            return
        function, inputs = body
        names = {}
        for pin, input_class in zip(function.inputs, inputs):
            define(input_class, depth + 1)
            names[pin] = f"c{input_class}"
        lines.append(f"(assert (= c{number} {smt_of(function.tree, names)}))")

    function, inputs = definition
    names = {}
    for pin, input_class in zip(function.inputs, inputs):
        define(input_class, 1)
        names[pin] = f"c{input_class}"
    define(candidate, 0)
    lines.append(f"(assert (not (= c{candidate} {smt_of(function.tree, names)})))")
    return solver.ask(lines)


# Plan

def main():
    if len(sys.argv) != 5:
        print(__doc__ if __doc__ else "usage: eco_plan.py OLD.net NEW.net BASE.net FOLDER")
        sys.exit(2)
    old_path, new_path, base_path, folder = sys.argv[1:]
    os.makedirs(folder, exist_ok=True)

    # Read the kit and the three netlists
    library = read_liberty(kit_liberty_files())
    print(f"eco: read {len(library)} cells of the kit")
    old = Netlist(old_path, library)
    new = Netlist(new_path, library)
    base = Netlist(base_path, library)
    print(f"eco: {len(old.master)} cells in the 1.0 netlist, {len(new.master)} in the new one, "
          f"{len(base.master)} in the database")

    # Match registers by name
    old_registers = old.registers()
    new_registers = new.registers()
    base_registers = base.registers()
    errors = []
    added = []
    for name in sorted(new_registers):
        if name not in base_registers:
            if name in old_registers:
                errors.append(f"register {name} of the new netlist has no match by name in the database")
            else:
                added.append(name)
    for name in sorted(base_registers):
        if name not in new_registers:
            errors.append(f"register {name} of the database is not in the new netlist")
    for name in sorted(old_registers):
        if name not in base_registers and name in new_registers:
            errors.append(f"register {name} of the 1.0 netlist has no match by name in the database")
    for message in errors:
        print(f"eco: ERROR: {message}")
    if errors:
        fail(f"{len(errors)} registers do not match by name, so no cone can be placed")
    print(f"eco: {len(new_registers)} registers in the new netlist, {len(added)} of them new")

    # Clock gates and macros must match by instance name as well
    def state_cells(netlist, registers):
        inverse = set(registers.values())
        return {inst for inst in netlist.master
                if inst not in inverse and (netlist.cell(inst) is None or netlist.cell(inst)["kind"] == "state")
                and any(True for _ in netlist.pins[inst])}

    old_state = state_cells(old, old_registers)
    new_state = state_cells(new, new_registers)
    base_state = state_cells(base, base_registers)
    for inst in sorted(new_state - old_state):
        errors.append(f"clock gate or macro {inst} is new, and the ECO stage adds none")
    for inst in sorted(old_state - new_state):
        errors.append(f"clock gate or macro {inst} is gone from the new netlist")
    for inst in sorted(new_state - base_state):
        errors.append(f"clock gate or macro {inst} has no match by name in the database")
    for message in errors:
        print(f"eco: ERROR: {message}")
    if errors:
        fail(f"{len(errors)} clock gates or macros do not match")

    # Classes of the 1.0 netlist, then of the new one against them
    classes = Classes(library)
    old_by_inst = {inst: name for name, inst in old_registers.items()}
    new_by_inst = {inst: name for name, inst in new_registers.items()}
    old_class = classify(old, classes, old_by_inst)
    classes.reference_count = len(classes.signature)
    solver = Solver()
    new_class = classify(new, classes, new_by_inst, solver=solver, reference=old)
    solver.close()
    print(f"eco: {len(classes.signature)} classes; the solver proved {solver.proved} gates equal to a 1.0 class, "
          f"refuted {solver.refuted} and left {solver.undecided} undecided")

    # Compare every endpoint: register inputs, clock gate and macro inputs,
    # output ports, and the clock pins
    def endpoints(netlist, registers, state):
        found = {}
        for name, inst in registers.items():
            for pin, net in netlist.pins[inst].items():
                if pin in netlist.library[netlist.master[inst]]["inputs"]:
                    found[("register", name, pin)] = net
        for inst in state:
            cell = netlist.cell(inst)
            for pin, net in netlist.pins[inst].items():
                if cell is None or pin in cell["inputs"]:
                    found[("cell", inst, pin)] = net
        for port, (way, net) in netlist.ports.items():
            if way != "INPUT":
                found[("port", port, "")] = net
        return found

    old_ends = endpoints(old, old_registers, old_state)
    new_ends = endpoints(new, new_registers, new_state)
    changed = []
    for end, net in sorted(new_ends.items()):
        if end[0] == "register" and end[1] in added:
            changed.append(end)
            continue
        if end not in old_ends:
            fail(f"pin {end[1]}/{end[2]} is new on a matched cell")
        if new_class[net] != old_class[old_ends[end]]:
            changed.append(end)
    clock_pins = {"CLK", "rclk", "wclk"}
    for end in changed:
        if end[2] in clock_pins and not (end[0] == "register" and end[1] in added):
            fail(f"the clock of {end[1]} changed, and the ECO stage leaves the clock tree as it is")
    changed_registers = sorted({end[1] for end in changed if end[0] == "register" and end[1] not in added})
    print(f"eco: {len(changed)} endpoints changed: {len(changed_registers)} registers with a new next state, "
          f"{len(added)} new registers, {len([e for e in changed if e[0] != 'register'])} other pins")

    # Nets of the database for the classes, from its own structure, so
    # that repair buffers, resized gates and rebuilt cones of the 1.0 layout
    # are read as they are. Of the nets of a class, the one that a gate or
    # register drives is taken first, then one behind a buffer, such as a
    # port buffer's output, so that the buffer stays the port's only load.
    base_by_inst = {inst: name for name, inst in base_registers.items()}
    solver = Solver()
    base_class = classify(base, classes, base_by_inst, solver=solver, reference=old)
    solver.close()
    print(f"eco: the solver proved {solver.proved} gates of the database equal to a 1.0 class, "
          f"refuted {solver.refuted} and left {solver.undecided} undecided")
    base_net = {}
    rank = {}
    for net, number in base_class.items():
        driver = base.driver.get(net)
        if driver is None:
            continue
        inst, pin = driver
        if inst is None:
            order = 2
        elif is_buffer(library, base.master[inst]):
            order = 1
        else:
            order = 0
        if number not in rank or order < rank[number]:
            rank[number] = order
            base_net[number] = net
    unmatched = [end for end, net in old_ends.items() if end[0] != "port" and end[2] not in clock_pins
                 and old_class[net] not in base_net]
    print(f"eco: {len(base_net)} classes have a net in the database; "
          f"{len(unmatched)} endpoints of the 1.0 netlist have none")

    # Realize the changed endpoints' cones from the new netlist
    plan = []
    new_cells = {}
    new_nets = {}
    counter = {"cell": 0, "net": 0}

    def fresh_net():
        counter["net"] += 1
        name = f"eco_net_{counter['net']}"
        plan.append(f"NET\t{name}")
        return name

    for name in added:
        inst = new_registers[name]
        master = new.master[inst]
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(R|L)$", master)
        if not match:
            fail(f"new register {name} is a {master}, which has no scan twin")
        clock_net = new.pins[inst].get("CLK")
        source = clock_source(new, clock_net)
        output = fresh_net()
        plan.append(f"FLOP\t{inst}\tSDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}\t{source[0]}\t{source[1]}\t{output}")
        new_nets[new_class[new.pins[inst]["QN"]]] = output

    # Realize nets one by one, not by class, so that the buffers of the new
    # netlist come along with the loads that they serve. A buffered net is
    # never cut at the database's net of its class, whose driver was sized
    # for the 1.0 loads alone.
    realized = {}

    def realize(net):
        number = new_class[net]
        driver = new.driver.get(net)
        buffered = driver is not None and driver[0] is not None and is_buffer(library, new.master[driver[0]])
        if number in base_net and not buffered:
            return base_net[number]
        if number in new_nets:
            return new_nets[number]
        if net in realized:
            return realized[net]
        driver = new.driver.get(net)
        if driver is None or driver[0] is None:
            fail(f"net {net} of the new netlist has no driver in the database")
        inst, pin = driver
        cell = new.cell(inst)
        if cell is None or cell["kind"] != "logic":
            fail(f"net {net} of the new netlist comes from {inst}, which the database lacks")
        if inst not in new_cells:
            counter["cell"] += 1
            new_cells[inst] = f"eco_{counter['cell']}"
            plan.append(f"CELL\t{new_cells[inst]}\t{new.master[inst]}\t{inst}")
            for input_pin in cell["inputs"]:
                input_net = new.pins[inst].get(input_pin)
                if input_net is None:
                    fail(f"{inst}/{input_pin} of the new netlist is open")
                plan.append(f"CONN\t{new_cells[inst]}\t{input_pin}\t{realize(input_net)}")
        output = fresh_net()
        plan.append(f"CONN\t{new_cells[inst]}\t{pin}\t{output}")
        realized[net] = output
        return output

    for end in changed:
        kind, name, pin = end
        target_net = realize(new_ends[end])
        if kind == "register" and name in added:
            plan.append(f"CONN\t{new_registers[name]}\t{pin}\t{target_net}")
        elif kind == "register":
            plan.append(f"REWIRE\t{base_registers[name]}\t{pin}\t{target_net}")
        elif kind == "cell":
            plan.append(f"REWIRE\t{name}\t{pin}\t{target_net}")
        else:
            plan.append(f"PORT\t{name}\t{target_net}")

    # Clock sources of the database's flops, for the new flops' leaf nets
    for name, inst in sorted(base_registers.items()):
        source = clock_source(base, base.pins[inst].get("CLK"))
        plan.append(f"SOURCE\t{inst}\t{source[0]}\t{source[1]}")

    with open(os.path.join(folder, "plan.txt"), "w") as handle:
        handle.write("\n".join(plan) + "\n")
    with open(os.path.join(folder, "changes.txt"), "w") as handle:
        handle.write(f"# Registers and pins whose input class differs between {old_path} and {new_path}\n")
        for kind, name, pin in changed:
            reason = "new register" if kind == "register" and name in added else "changed next state"
            handle.write(f"{kind}\t{name}\t{pin}\t{reason}\n")
    print(f"eco: the cones take {counter['cell']} new cells and {counter['net']} new nets")
    print(f"eco: wrote {os.path.join(folder, 'plan.txt')} and changes.txt")


def clock_source(netlist, net):
    """The port or clock gate behind a clock pin, through buffers and inverters."""
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            return ("none", net)
        inst, pin = driver
        if inst is None:
            return ("port", pin)
        master = netlist.master[inst]
        cell = netlist.library.get(master)
        if cell is not None and cell["kind"] == "logic" and len(cell["inputs"]) == 1:
            net = netlist.pins[inst].get(cell["inputs"][0])
            continue
        return ("cell", inst)
    return ("none", str(net))


if __name__ == "__main__":
    main()

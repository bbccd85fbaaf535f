#!/usr/bin/env python3
# =============================================================================
# eco_cones.py : functional patch from a new netlist onto a placed database
# =============================================================================

import argparse
import glob
import gzip
import itertools
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)


# =============================================================================
# Liberty
# =============================================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.functions = {}
        self.sequential = False
        self.area = 0.0
        self.output_buses = set()

    def drives(self, pin):
        return pin in self.functions or pin.split("[")[0] in self.output_buses


def block_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return position
    raise ValueError("unbalanced braces")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
            end = block_end(text, match.end() - 1)
            body = text[match.end():end]
            cell = Cell(match.group(1))
            area = re.search(r"\barea\s*:\s*([\d.]+)", body)
            cell.area = float(area.group(1)) if area else 0.0
            if re.search(r"\b(ff|latch|statetable|ff_bank)\s*\(", body) or "clock_gating_integrated_cell" in body:
                cell.sequential = True
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_end = block_end(body, pin.end() - 1)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                direction = direction.group(1) if direction else ""
                if direction == "input":
                    cell.inputs.append(pin.group(1))
                elif direction == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    cell.functions[pin.group(1)] = function.group(1) if function else None
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_end = block_end(body, bus.end() - 1)
                direction = re.search(r"direction\s*:\s*(\w+)", body[bus.end():bus_end])
                if direction and direction.group(1) == "output":
                    cell.output_buses.add(bus.group(1))
            if any(function is None for function in cell.functions.values()) or not cell.functions:
                cell.sequential = True
            cells[cell.name] = cell
    return cells


# Boolean expressions of Liberty: ! and ' for not, * & or blank for and,
# + | for or, ^ for xor.
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            right = parse_xor()
            left = ("or", left, right)
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            right = parse_and()
            left = ("xor", left, right)
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            right = parse_unary()
            left = ("and", left, right)
        return left

    def parse_unary():
        if peek() == "!":
            take()
            node = ("not", parse_unary())
        elif peek() == "(":
            take()
            node = parse_or()
            if take() != ")":
                raise ValueError("bad function " + text)
        else:
            token = take()
            node = ("const", int(token)) if token in ("0", "1") else ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError("bad function " + text)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def truth_table(function, inputs):
    tree = parse_function(function)
    table = 0
    for row in range(1 << len(inputs)):
        values = {name: (row >> index) & 1 for index, name in enumerate(inputs)}
        if evaluate(tree, values):
            table |= 1 << row
    return table


# =============================================================================
# Netlists
# =============================================================================

class Netlist:
    def __init__(self):
        self.masters = {}
        self.pins = defaultdict(dict)
        self.locations = {}
        self.inputs = set()
        self.outputs = set()


def plain(name):
    return name.replace("\\", "")


def read_dump(path):
    netlist = Netlist()
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "inst":
                netlist.masters[fields[1]] = fields[2]
                netlist.locations[fields[1]] = (int(fields[3]), int(fields[4]), int(fields[5]), int(fields[6]))
            elif fields[0] == "pin":
                netlist.pins[fields[1]][fields[2]] = fields[3]
            elif fields[0] == "port":
                (netlist.inputs if fields[2] == "INPUT" else netlist.outputs).add(fields[3])
    return netlist


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[\d+:\d+\]|[(),;.{}]|'[bh]\w+|\d+", text)
    netlist = Netlist()
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output"):
            position += 1
            width = None
            if tokens[position].startswith("["):
                width = tokens[position]
                position += 1
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = plain(tokens[position])
                    names = [name]
                    if width:
                        high, low = (int(value) for value in width[1:-1].split(":"))
                        names = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    (netlist.inputs if token == "input" else netlist.outputs).update(names)
                position += 1
        elif token in ("module", "wire", "endmodule", "assign"):
            while position < len(tokens) and tokens[position] != ";" and token != "endmodule":
                position += 1
        elif position + 2 < len(tokens) and tokens[position + 2] == "(" and re.match(r"[A-Za-z]", token):
            master = token
            instance = plain(tokens[position + 1])
            netlist.masters[instance] = master
            position += 3
            while tokens[position] != ";":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    if tokens[position + 3] == "{":
                        end = tokens.index("}", position + 3)
                        bits = [plain(token) for token in tokens[position + 4:end] if token != ","]
                        for index, net in enumerate(reversed(bits)):
                            netlist.pins[instance][f"{pin}[{index}]"] = net
                        position = end + 2
                    elif tokens[position + 3] != ")":
                        netlist.pins[instance][pin] = plain(tokens[position + 3])
                        position += 5
                    else:
                        position += 4
                else:
                    position += 1
        position += 1
    return netlist


# =============================================================================
# Functional signatures
# =============================================================================

class Signatures:
    """Hash-consed gate functions. A signal is (node, inverted); a node is a
    leaf or a normalized function of other nodes, so that sizes, buffers,
    inverters and swapped pins give the same signal."""

    def __init__(self):
        self.nodes = {("const",): 0}
        self.keys = [("const",)]

    def node(self, key):
        if key not in self.nodes:
            self.nodes[key] = len(self.keys)
            self.keys.append(key)
        return self.nodes[key]

    def leaf(self, name):
        return (self.node(("leaf", name)), 0)

    def gate(self, table, signals):
        count = len(signals)
        # constants and inversions into the table
        for index, (node, inverted) in enumerate(signals):
            if inverted:
                table = flip(table, count, index)
        variables = [node for node, _ in signals]
        index = 0
        while index < len(variables):
            if variables[index] == 0:
                table = cofactor(table, len(variables), index, 0)
                variables.pop(index)
                continue
            if variables[index] in variables[:index]:
                first = variables.index(variables[index])
                table = merge(table, len(variables), first, index)
                variables.pop(index)
                continue
            index += 1
        index = 0
        while index < len(variables):
            if cofactor(table, len(variables), index, 0) == cofactor(table, len(variables), index, 1):
                table = cofactor(table, len(variables), index, 0)
                variables.pop(index)
                continue
            index += 1
        order = sorted(range(len(variables)), key=lambda position: variables[position])
        table = permute(table, len(variables), order)
        variables = [variables[position] for position in order]
        inverted = table & 1
        if inverted:
            table ^= (1 << (1 << len(variables))) - 1
        if not variables:
            return (0, inverted)
        if len(variables) == 1 and table == 0b10:
            return (variables[0], inverted)
        return (self.node(("gate", table, tuple(variables))), inverted)


def flip(table, count, index):
    result = 0
    for row in range(1 << count):
        if (table >> (row ^ (1 << index))) & 1:
            result |= 1 << row
    return result


def cofactor(table, count, index, value):
    result = 0
    out = 0
    for row in range(1 << count):
        if ((row >> index) & 1) != value:
            continue
        low = row & ((1 << index) - 1)
        high = row >> (index + 1)
        out = low | (high << index)
        if (table >> row) & 1:
            result |= 1 << out
    return result


def merge(table, count, keep, drop):
    result = 0
    for row in range(1 << (count - 1)):
        low = row & ((1 << drop) - 1)
        high = row >> drop
        value = (row >> keep) & 1 if keep < drop else (row >> (keep - 1)) & 1
        full = low | (value << drop) | (high << (drop + 1))
        if (table >> full) & 1:
            result |= 1 << row
    return result


def permute(table, count, order):
    result = 0
    for row in range(1 << count):
        source = 0
        for new_index, old_index in enumerate(order):
            if (row >> new_index) & 1:
                source |= 1 << old_index
        if (table >> source) & 1:
            result |= 1 << row
    return result


class Evaluator:
    """Signals of every net of one netlist, from its leaves."""

    def __init__(self, netlist, cells, signatures, leaf_name):
        self.netlist = netlist
        self.cells = cells
        self.signatures = signatures
        self.leaf_name = leaf_name
        self.driver = {}
        self.loads = defaultdict(list)
        self.tables = {}
        for instance, pins in netlist.pins.items():
            cell = cells.get(netlist.masters[instance])
            for pin, net in pins.items():
                if cell is not None and cell.drives(pin):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        self.values = {}

    def signal(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                name = ("port", current) if current in self.netlist.inputs else ("net", current)
                self.values[current] = self.signatures.leaf(name)
                stack.pop()
                continue
            instance, pin = driver
            master = self.netlist.masters[instance]
            cell = self.cells[master]
            if cell.sequential:
                self.values[current] = self.signatures.leaf(self.leaf_name(instance, pin))
                stack.pop()
                continue
            pins = self.netlist.pins[instance]
            missing = [pins[name] for name in cell.inputs if name in pins and pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.tables:
                self.tables[key] = truth_table(cell.functions[pin], cell.inputs)
            inputs = []
            for name in cell.inputs:
                if name in pins:
                    inputs.append(self.values[pins[name]])
                else:
                    inputs.append((0, 0))
            self.values[current] = self.signatures.gate(self.tables[key], inputs)
            stack.pop()
        return self.values[net]


class Simulator:
    """Values of nets under many input patterns at once, one bit a pattern,
    from the leaves' patterns. A leaf is named as in Evaluator."""

    def __init__(self, evaluator, width, leaf_value):
        self.evaluator = evaluator
        self.width = width
        self.mask = (1 << width) - 1
        self.leaf_value = leaf_value
        self.trees = {}

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            self.trees[key] = parse_function(self.evaluator.cells[master].functions[pin])
        return self.trees[key]

    def leaf_of(self, net):
        """The leaf that a net is, or None for a gate output."""
        evaluator = self.evaluator
        driver = evaluator.driver.get(net)
        if driver is None:
            return ("port", net) if net in evaluator.netlist.inputs else ("net", net)
        instance, pin = driver
        if evaluator.cells[evaluator.netlist.masters[instance]].sequential:
            return evaluator.leaf_name(instance, pin)
        return None

    def support(self, net, limit):
        """Leaves of a net's cone, or None past the limit."""
        evaluator = self.evaluator
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf_of(current)
            if leaf is not None:
                leaves.add(leaf)
                if len(leaves) > limit:
                    return None
                continue
            instance, _ = evaluator.driver[current]
            stack.extend(evaluator.netlist.pins[instance][name]
                         for name in evaluator.cells[evaluator.netlist.masters[instance]].inputs
                         if name in evaluator.netlist.pins[instance])
        return leaves

    def value(self, net, memo, leaf_value=None):
        leaf_value = leaf_value or self.leaf_value
        evaluator = self.evaluator
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf_of(current)
            if leaf is not None:
                memo[current] = leaf_value(leaf)
                stack.pop()
                continue
            instance, pin = evaluator.driver[current]
            master = evaluator.netlist.masters[instance]
            cell = evaluator.cells[master]
            pins = evaluator.netlist.pins[instance]
            missing = [pins[name] for name in cell.inputs if name in pins and pins[name] not in memo]
            if missing:
                stack.extend(missing)
                continue
            values = {name: memo[pins[name]] if name in pins else 0 for name in cell.inputs}
            memo[current] = evaluate_wide(self.tree(master, pin), values, self.mask)
            stack.pop()
        return memo[net]


def evaluate_wide(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return evaluate_wide(tree[1], values, mask) ^ mask
    left = evaluate_wide(tree[1], values, mask)
    right = evaluate_wide(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def same_function(first, first_net, second, second_net, limit):
    """Both nets over every value of their leaves, where they have few."""
    first_leaves = first.support(first_net, limit)
    second_leaves = second.support(second_net, limit)
    if first_leaves is None or second_leaves is None:
        return False
    leaves = sorted(first_leaves | second_leaves, key=repr)
    if len(leaves) > limit:
        return False
    width = 1 << len(leaves)
    mask = (1 << width) - 1
    patterns = {}
    for index, leaf in enumerate(leaves):
        block = ((1 << (1 << index)) - 1) << (1 << index)
        period = 1 << (index + 1)
        value = 0
        for start in range(0, width, period):
            value |= block << start
        patterns[leaf] = value & mask

    def leaf_value(leaf):
        return patterns[leaf]

    saved = (first.mask, second.mask)
    first.mask = second.mask = mask
    try:
        return first.value(first_net, {}, leaf_value) == second.value(second_net, {}, leaf_value)
    finally:
        first.mask, second.mask = saved


# =============================================================================
# Patch
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="netlist dump of the placed database")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--flop", default="SDFHx1_ASAP7_75t_L", help="scan flop for new registers")
    parser.add_argument("--prefix", default="eco12")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    libraries = []
    for pattern in arguments.liberty:
        libraries.extend(sorted(glob.glob(pattern)))
    cells = read_liberty(libraries)
    database = read_dump(arguments.database)
    netlist = read_verilog(arguments.netlist)
    for name, master in list(database.masters.items()) + list(netlist.masters.items()):
        if master not in cells:
            cells[master] = Cell(master)
            cells[master].sequential = True

    # registers by plain name
    def registers(source):
        return {plain(name): name for name, master in source.masters.items()
                if cells[master].sequential and "D" in source.pins[name]}

    database_registers = registers(database)
    netlist_registers = registers(netlist)

    def leaf_name(instance, pin):
        return ("pin", plain(instance), pin)

    signatures = Signatures()
    old = Evaluator(database, cells, signatures, leaf_name)
    new = Evaluator(netlist, cells, signatures, leaf_name)

    # random patterns on the leaves, the same for both netlists
    width = 1024
    seeds = {}

    def random_leaf(leaf):
        if leaf not in seeds:
            seeds[leaf] = random.Random(repr(leaf)).getrandbits(width)
        return seeds[leaf]

    old_sim = Simulator(old, width, random_leaf)
    new_sim = Simulator(new, width, random_leaf)
    old_values = {}
    new_values = {}

    report = []
    added_registers = sorted(set(netlist_registers) - set(database_registers))
    lost_registers = sorted(set(database_registers) - set(netlist_registers))
    changed = []
    unproved = []
    for name in sorted(set(netlist_registers) & set(database_registers)):
        new_d = netlist.pins[netlist_registers[name]]["D"]
        old_d = database.pins[database_registers[name]]["D"]
        if new.signal(new_d) == old.signal(old_d):
            continue
        if new_sim.value(new_d, new_values) != old_sim.value(old_d, old_values):
            changed.append(name)
        else:
            unproved.append(name)
    report.append(f"registers: {len(netlist_registers)} in the netlist, {len(database_registers)} in the database")
    report.append(f"new registers: {' '.join(added_registers) or 'none'}")
    report.append(f"changed next state: {' '.join(changed) or 'none'}")
    report.append(f"of other structure but equal under {width} random patterns, left to the equivalence check: {len(unproved)} registers")
    if lost_registers:
        report.append(f"registers of the database missing from the netlist: {' '.join(lost_registers[:20])}")

    # nets of the database by signal, nearest first where several carry it
    carriers = defaultdict(list)
    simulated = defaultdict(list)
    for net in list(old.driver) + sorted(database.inputs):
        carriers[old.signal(net)].append(net)
        simulated[old_sim.value(net, old_values)].append(net)

    # --------------------------------------------------------------------
    # cones
    # --------------------------------------------------------------------
    lines = []
    new_cells = []
    new_nets = {}
    taken = {}
    counter = itertools.count(1)

    def centre(instance):
        x_low, y_low, x_high, y_high = database.locations[instance]
        return ((x_low + x_high) / 2, (y_low + y_high) / 2)

    def distance(net, near):
        driver = old.driver.get(net)
        if driver is None or near is None:
            return 0
        x, y = centre(driver[0])
        return abs(x - near[0]) + abs(y - near[1])

    # A net of the same structure is taken at once. One that only simulates
    # alike is taken once every value of their leaves agrees.
    def database_net(net, near):
        nets = carriers.get(new.signal(net))
        if nets:
            return min(nets, key=lambda candidate: (distance(candidate, near), candidate))
        nets = simulated.get(new_sim.value(net, new_values), [])
        for candidate in sorted(nets, key=lambda candidate: (distance(candidate, near), candidate))[:20]:
            if same_function(new_sim, net, old_sim, candidate, 20):
                return candidate
        return None

    def build(net, near=None):
        """Database net carrying the new netlist's net, building what is missing."""
        if net in taken:
            return taken[net]
        found = database_net(net, near)
        if found is not None:
            taken[net] = found
            return found
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco_cones: net {net} of the new netlist has no driver and no match")
        instance, pin = driver
        master = netlist.masters[instance]
        if cells[master].sequential:
            register = plain(instance)
            if register not in added_registers:
                raise SystemExit(f"eco_cones: output {register}/{pin} has no match in the database")
        name = f"{arguments.prefix}_net_{next(counter)}"
        new_nets[net] = name
        taken[net] = name
        if not cells[master].sequential:
            cell_name = f"{arguments.prefix}_cell_{len(new_cells) + 1}"
            connections = {pin: name}
            new_cells.append((cell_name, master, connections))
            for input_pin in cells[master].inputs:
                source = netlist.pins[instance].get(input_pin)
                if source is not None:
                    connections[input_pin] = build(source, near)
        return name

    flops = []
    for register in added_registers:
        instance = netlist_registers[register]
        pins = netlist.pins[instance]
        if "QN" not in pins:
            raise SystemExit(f"eco_cones: new register {register} has no QN output")
        # the register of the same clock with the nearest name stands beside it
        sibling = None
        for other, other_instance in netlist_registers.items():
            if other in database_registers and netlist.pins[other_instance].get("CLK") == pins.get("CLK"):
                if sibling is None or (common_prefix(other, register), other) > (common_prefix(sibling, register), sibling):
                    sibling = other
        if sibling is None:
            raise SystemExit(f"eco_cones: no register of the database shares the clock of {register}")
        flops.append([register, instance, sibling])
    for flop in flops:
        register, instance, sibling = flop
        near = centre(database_registers[sibling])
        pins = netlist.pins[instance]
        output = build(pins["QN"], near) if pins["QN"] in new.loads else None
        flop[1:] = [output, None, sibling]
    for flop in flops:
        register, output, _, sibling = flop
        near = centre(database_registers[sibling])
        flop[2] = build(netlist.pins[netlist_registers[register]]["D"], near)
    reconnect = []
    for register in changed:
        near = centre(database_registers[register])
        source = build(netlist.pins[netlist_registers[register]]["D"], near)
        reconnect.append((database_registers[register], source))

    # --------------------------------------------------------------------
    # dead gates of the old cones
    # --------------------------------------------------------------------
    load_count = defaultdict(int)
    for instance, pins in database.pins.items():
        cell = cells[database.masters[instance]]
        for pin, net in pins.items():
            if not cell.drives(pin):
                load_count[net] += 1
    for net in database.outputs:
        load_count[net] += 1
    for name, master, connections in new_cells:
        cell = cells[master]
        for pin, net in connections.items():
            if pin in cell.inputs:
                load_count[net] += 1
    for register, output, d_net, sibling in flops:
        load_count[d_net] += 1
    removed = []
    removed_nets = []
    pending = []
    for instance, source in reconnect:
        old_net = database.pins[instance]["D"]
        load_count[old_net] -= 1
        load_count[source] += 1
        pending.append(old_net)
    while pending:
        net = pending.pop()
        if load_count[net] > 0 or net in database.outputs:
            continue
        driver = old.driver.get(net)
        if driver is None:
            continue
        instance, _ = driver
        cell = cells[database.masters[instance]]
        if cell.sequential or instance in removed:
            continue
        outputs = [database.pins[instance][pin] for pin in cell.functions if pin in database.pins[instance]]
        if any(load_count[output] > 0 for output in outputs):
            continue
        removed.append(instance)
        removed_nets.extend(outputs)
        for pin in cell.inputs:
            source = database.pins[instance].get(pin)
            if source is not None:
                load_count[source] -= 1
                pending.append(source)

    # --------------------------------------------------------------------
    # Tcl
    # --------------------------------------------------------------------
    def tcl_name(name):
        return "{" + name + "}"

    lines.append("# generated by scripts/eco_cones.py, do not edit")
    lines.append("set eco_new_cells {}")
    lines.append("set eco_new_flops {}")
    lines.append("set eco_removed_cells {}")
    for net in sorted(set(new_nets.values()), key=lambda name: int(name.rsplit("_", 1)[1])):
        lines.append(f"eco_make_net {tcl_name(net)}")
    for name, master, connections in new_cells:
        pins = " ".join(f"{pin} {tcl_name(net)}" for pin, net in sorted(connections.items()))
        lines.append(f"eco_make_cell {tcl_name(name)} {master} {{{pins}}}")
    for register, output, d_net, sibling in flops:
        database_name = escape_brackets(register)
        pins = f"D {tcl_name(d_net)}"
        if output is not None:
            pins += f" QN {tcl_name(output)}"
        lines.append(f"eco_make_flop {tcl_name(database_name)} {arguments.flop} {{{pins}}} "
                     f"{tcl_name(database_registers[sibling])}")
    for instance, source in reconnect:
        lines.append(f"eco_reconnect {tcl_name(instance)} D {tcl_name(source)}")
    for instance in removed:
        lines.append(f"eco_remove_cell {tcl_name(instance)}")

    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    area = sum(cells[master].area for _, master, _ in new_cells)
    report.append(f"cells added: {len(new_cells)} gates ({area:.4f} um2) and {len(flops)} flops")
    for name, master, connections in new_cells:
        report.append(f"  {name} {master} " + " ".join(f"{pin}={net}" for pin, net in sorted(connections.items())))
    report.append(f"cells removed: {len(removed)}")
    for instance in removed:
        report.append(f"  {instance} {database.masters[instance]}")
    report.append(f"nets reused from the database: {sum(1 for net in taken if net not in new_nets)}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return length


def escape_brackets(name):
    return name.replace("[", "\\[").replace("]", "\\]")


if __name__ == "__main__":
    main()

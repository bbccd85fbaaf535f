#!/usr/bin/env python3
# =============================================================================
# cell_models.py : simulation models of netlist cells from Liberty
# =============================================================================

import argparse
import re
import sys

IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.MULTILINE)
CELL = re.compile(r"^[ \t]*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", re.MULTILINE)
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;")
BRACE = re.compile(r"[{}]")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "tri"}

# Cells with no signal pins, which have a LEF view but no Liberty view
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class ModelError(Exception):
    pass


# =============================================================================
# Netlist cells
# =============================================================================

def netlist_cells(paths):
    cells = set()
    defined = set()
    for path in paths:
        with open(path) as netlist:
            for line in netlist:
                found = INSTANCE.match(line)
                if found and found.group(1) not in KEYWORDS:
                    cells.add(found.group(1))
                for name in MODULE.findall(line):
                    defined.add(name)
    return cells - defined


def modules_in(paths):
    names = set()
    for path in paths:
        with open(path) as source:
            names.update(MODULE.findall(source.read()))
    return names


# =============================================================================
# Liberty
# =============================================================================

def cell_body(text, start):
    depth = 0
    for brace in BRACE.finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[start:brace.end()]
    raise ModelError("unbalanced braces in cell group")


def read_cell(body):
    cell = {"pins": [], "states": [], "attributes": {}}
    stack = []
    for line in body.splitlines()[1:]:
        group = GROUP.match(line)
        attribute = ATTRIBUTE.match(line)
        if group:
            kind, arguments = group.group(1), group.group(2).replace('"', "").strip()
            if not stack and kind == "pin":
                cell["pins"].append({"name": arguments})
            elif not stack and kind in ("ff", "latch"):
                names = [name.strip() for name in arguments.split(",")]
                cell["states"].append({"kind": kind, "names": names})
            elif not stack and kind in ("statetable", "bus", "bundle", "test_cell"):
                cell["attributes"][kind] = arguments
            stack.append(kind)
            depth = line.count("{") - line.count("}") - 1
        elif attribute and not stack:
            cell["attributes"][attribute.group(1)] = attribute.group(2).strip('"')
            continue
        elif attribute and stack == ["pin"]:
            cell["pins"][-1][attribute.group(1)] = attribute.group(2).strip('"')
            continue
        elif attribute and len(stack) == 1 and stack[0] in ("ff", "latch"):
            cell["states"][-1][attribute.group(1)] = attribute.group(2).strip('"')
            continue
        else:
            depth = line.count("{") - line.count("}")
        stack.extend("{" for _ in range(max(depth, 0)))
        del stack[len(stack) + min(depth, 0):]
    return cell


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        with open(path) as liberty:
            text = liberty.read()
        for header in CELL.finditer(text):
            name = header.group(1)
            if name in wanted and name not in cells:
                cells[name] = read_cell(cell_body(text, header.start()))
    return cells


# =============================================================================
# Boolean functions
# =============================================================================

# Liberty binds ' and ! tightest, then ^, then & * and a space, then + and |.
# Every term of more than one operand is bracketed, so Verilog's own order
# never applies.
def tokens_of(expression):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]|\S", expression)
    for token in tokens:
        if not (IDENTIFIER.fullmatch(token) or token in "01!'*&+|^()"):
            raise ModelError(f"unknown symbol {token!r} in {expression!r}")
    return tokens


def translate(expression):
    tokens = tokens_of(expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = peek()
        if token is None:
            raise ModelError(f"function {expression!r} ends early")
        if token == "!":
            take()
            return f"~{primary()}"
        if token == "(":
            take()
            term = disjunction()
            if take() != ")":
                raise ModelError(f"unbalanced brackets in {expression!r}")
        elif token in ("0", "1"):
            term = "1'b" + take()
        elif IDENTIFIER.fullmatch(token):
            term = take()
        else:
            raise ModelError(f"unexpected {token!r} in {expression!r}")
        while peek() == "'":
            take()
            term = f"~{term}"
        return term

    def exclusive():
        terms = [primary()]
        while peek() == "^":
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def conjunction():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    result = disjunction()
    if position != len(tokens):
        raise ModelError(f"text left over in {expression!r}")
    return result


def edge_of(expression):
    text = expression.replace(" ", "")
    if IDENTIFIER.fullmatch(text):
        return f"posedge {text}"
    if text.startswith("!") and IDENTIFIER.fullmatch(text[1:]):
        return f"negedge {text[1:]}"
    raise ModelError(f"clock {expression!r} is not a single pin")


# =============================================================================
# Models
# =============================================================================

def state_block(state):
    names = state["names"]
    lines = [f"  reg {names[0]};"]
    if len(names) > 1:
        lines.append(f"  wire {names[1]} = ~{names[0]};")

    clear = translate(state["clear"]) if "clear" in state else "1'b0"
    preset = translate(state["preset"]) if "preset" in state else "1'b0"
    overrides = "clear" in state or "preset" in state
    both = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}.get(state.get("clear_preset_var1", "X"))
    if both is None:
        raise ModelError(f"clear_preset_var1 {state['clear_preset_var1']} is not modelled")
    if overrides:
        lines += [f"  wire clear_active = {clear};",
                  f"  wire preset_active = {preset};"]

    # The overrides are a level-sensitive block of their own, so that the
    # state follows the one still active when the other is released.
    if state["kind"] == "ff":
        guard = "if (!clear_active && !preset_active) " if overrides else ""
        lines += [f"  always @({edge_of(state['clocked_on'])})",
                  f"    {guard}{names[0]} <= {translate(state['next_state'])};"]
    else:
        guard = "!clear_active && !preset_active && " if overrides else ""
        lines += ["  always @*",
                  f"    if ({guard}{translate(state['enable'])}) {names[0]} = {translate(state['data_in'])};"]

    if overrides:
        lines += ["  always @*",
                  f"    if (clear_active && preset_active) {names[0]} = {both};",
                  f"    else if (clear_active) {names[0]} = 1'b0;",
                  f"    else if (preset_active) {names[0]} = 1'b1;"]
    return lines


def gate_block(name, cell):
    style = cell["attributes"]["clock_gating_integrated_cell"]
    roles = {}
    for pin in cell["pins"]:
        for role in ("clock", "enable", "test", "out"):
            if pin.get(f"clock_gate_{role}_pin") == "true":
                roles[role] = pin["name"]
    if not style.startswith("latch_posedge") or not {"clock", "enable", "out"} <= roles.keys():
        raise ModelError(f"{name}: clock gate {style} is not modelled")

    clock, enable, out = roles["clock"], roles["enable"], roles["out"]
    test = roles.get("test")
    latched = f"{enable} | {test}" if test and style.endswith("precontrol") else enable
    gate = f"{clock} & (enable_latched | {test})" if test and style.endswith("postcontrol") \
        else f"{clock} & enable_latched"
    return ["  reg enable_latched;",
            "  always @*",
            f"    if (!{clock}) enable_latched = {latched};",
            f"  assign {out} = {gate};"]


def model(name, cell):
    if "statetable" in cell["attributes"] and "clock_gating_integrated_cell" not in cell["attributes"]:
        raise ModelError(f"{name}: statetable cells are not modelled")
    for kind in ("bus", "bundle", "test_cell"):
        if kind in cell["attributes"]:
            raise ModelError(f"{name}: {kind} groups are not modelled")

    pins = [pin for pin in cell["pins"] if pin.get("direction") in ("input", "output", "inout")]
    if not pins:
        raise ModelError(f"{name}: no signal pins read from Liberty")
    lines = [f"module {name} ({', '.join(pin['name'] for pin in pins)});"]
    for pin in pins:
        lines.append(f"  {pin['direction']} {pin['name']};")

    if "clock_gating_integrated_cell" in cell["attributes"]:
        lines += gate_block(name, cell)
    elif len(cell["states"]) > 1:
        raise ModelError(f"{name}: cells of more than one state are not modelled")
    else:
        for state in cell["states"]:
            lines += state_block(state)
        for pin in pins:
            if pin["direction"] != "output":
                continue
            if "function" not in pin:
                raise ModelError(f"{name}: output {pin['name']} has no function")
            lines.append(f"  assign {pin['name']} = {translate(pin['function'])};")

    lines.append("endmodule")
    return "\n".join(lines)


# =============================================================================
# Comparison with the kit's RVT models
# =============================================================================

def clock_pins(cell):
    pins = set()
    for state in cell["states"]:
        pins.update(IDENTIFIER.findall(state.get("clocked_on", "") + " " + state.get("enable", "")))
    pins.update(pin["name"] for pin in cell["pins"] if pin.get("clock_gate_clock_pin") == "true")
    return pins


# Combinational cells step through every input value. Clocked cells take
# random data, and their clocks change a time step later, so neither model
# sees data and clock change together. Their first two steps are not
# compared, since both models start unknown.
def compare_bench(cells, twins, steps):
    lines = ["`timescale 1ns/1ps", "", "module cell_compare_tb;", f"  localparam int STEPS = {steps};",
             f"  int mismatches [{len(twins)}];", ""]
    stimulus, clocks, checks, reports = [], [], [], []
    for index, (name, twin) in enumerate(twins):
        cell = cells[name]
        pins = [pin for pin in cell["pins"] if pin.get("direction") in ("input", "output")]
        clocked = clock_pins(cell)
        data = [pin["name"] for pin in pins if pin["direction"] == "input" and pin["name"] not in clocked]
        clock = [pin["name"] for pin in pins if pin["name"] in clocked]
        outputs = [pin["name"] for pin in pins if pin["direction"] == "output"]

        connections = [f".{pin}(data_{index}[{bit}])" for bit, pin in enumerate(data)]
        connections += [f".{pin}(clock_{index}[{bit}])" for bit, pin in enumerate(clock)]
        lines.append(f"  logic [{max(len(data), 1) - 1}:0] data_{index} = '0;")
        lines.append(f"  logic [{max(len(clock), 1) - 1}:0] clock_{index} = '0;")
        for instance in ("model", "kit"):
            lines.append(f"  wire [{len(outputs) - 1}:0] {instance}_{index};")
        for instance, module in (("model", name), ("kit", twin)):
            ports = connections + [f".{pin}({instance}_{index}[{bit}])" for bit, pin in enumerate(outputs)]
            lines.append(f"  {module} {instance}_{name} ({', '.join(ports)});")
        lines.append("")

        width = max(len(data), 1)
        source = f"{width}'(step)" if not clock else f"{width}'($urandom)"
        stimulus.append(f"      data_{index} = {source};")
        if clock:
            clocks.append(f"      clock_{index} = {len(clock)}'($urandom);")
        warm = "step >= 2 && " if clock else ""
        checks.append(f"      if ({warm}model_{index} !== kit_{index}) mismatches[{index}]++;")
        reports.append(f"    if (mismatches[{index}] != 0) begin\n"
                       f"      failed++;\n"
                       f"      $error(\"{name} differs from {twin} in %0d steps\", mismatches[{index}]);\n"
                       f"    end")

    lines += ["  initial begin : run", "    int failed;", "", "    failed = 0;",
              "    for (int step = 0; step < STEPS; step++) begin"]
    lines += stimulus + ["      #1;"] + clocks + ["      #1;"] + checks + ["    end", ""]
    lines += reports
    lines += ["", f"    $display(\"%0d of {len(twins)} cells match the kit's RVT models over %0d steps\",",
              f"             {len(twins)} - failed, STEPS);",
              "    if (failed == 0)", "      $display(\"BENCH PASS\");", "    else",
              "      $display(\"BENCH FAIL\");", "    $finish;", "  end", "", "endmodule"]
    return "\n".join(lines) + "\n"


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write simulation models of the cells a netlist uses.")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[],
                        help="sources whose modules are used as they stand")
    parser.add_argument("--output", required=True)
    parser.add_argument("--kit", nargs="*", default=[],
                        help="the kit's RVT models, for --compare")
    parser.add_argument("--compare", help="testbench of each model against its RVT twin in --kit")
    parser.add_argument("--steps", type=int, default=2048)
    arguments = parser.parse_args()

    try:
        wanted = netlist_cells(arguments.netlist) - modules_in(arguments.models)
        if not wanted:
            raise ModelError("the netlist instantiates no cells")
        physical = {name for name in wanted if PHYSICAL.match(name)}
        cells = read_liberty(arguments.liberty, wanted - physical)
        missing = sorted(wanted - physical - cells.keys())
        if missing:
            raise ModelError(f"no Liberty view of {len(missing)} cells: {' '.join(missing[:8])}")
        text = [f"// Written by scripts/cell_models.py from {len(arguments.liberty)} Liberty files"]
        text += [f"module {name};\nendmodule" for name in sorted(physical)]
        text += [model(name, cells[name]) for name in sorted(cells)]
        if arguments.compare:
            kit = modules_in(arguments.kit)
            twins = [(name, re.sub(r"_(L|SL)$", "_R", name)) for name in sorted(cells)]
            twins = [(name, twin) for name, twin in twins if twin in kit and twin != name]
            if not twins:
                raise ModelError("no cell has a twin among the kit's models")
            with open(arguments.compare, "w") as bench:
                bench.write(compare_bench(cells, twins, arguments.steps))
    except (ModelError, OSError) as error:
        print(f"cell_models: {error}", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as output:
        output.write("\n\n".join(text) + "\n")
    print(f"cell_models: {len(cells)} cells from Liberty, {len(physical)} physical, "
          f"written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py : sign-off power of the block by group, class and unit
# =============================================================================
#
# Reads the per-instance power table that the sign-off power check writes
# (power/instances.tsv in its out folder: instance, cell, internal, switching
# and leakage power in watts) and the final netlist of the same layout, and
# sorts every instance's power:
#
#   group  clock network, registers, combinational, macros (as the timer's
#          power groups: cells of the clock network are those that the clock
#          passes through from a clock port to the register clock pins)
#   class  within each group: clock tree buffers by level, clock gates,
#          flops by size, hold delay cells, flop output inverters, port
#          buffers, other buffers and inverters, logic, ties
#   unit   the module that the instance belongs to: registers and macros by
#          their hierarchical names, other cells by the nearest registers,
#          macros or ports that their outputs reach
#
# The sum of the table is the sign-off figure without the macros' share that
# the check adds outside the table; both are printed.

import argparse
import collections
import re
import sys

STATEMENT = re.compile(r"[^;]*;")
CELL = re.compile(r"^([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$.\[\]]+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
REGISTER = re.compile(r"^(SDF|DFF)")
MACRO = re.compile(r"^fake")
PORT_DIRECTION = re.compile(r"^(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z0-9_,\s]+)$")

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUTS = re.compile(r"^(rd_out|rd\d?_out|dout|Q)")


class Netlist:
    """Cells, pins and nets of a flat netlist written by the layout flow."""

    def __init__(self, path):
        self.master = {}
        self.pins = collections.defaultdict(dict)
        self.loads = collections.defaultdict(list)
        self.driver = {}
        self.ports = {}
        with open(path) as source:
            text = source.read()
        for statement in STATEMENT.findall(text):
            statement = statement.strip().rstrip(";").strip()
            port = PORT_DIRECTION.match(statement)
            if port:
                for name in port.group(3).split(","):
                    self.ports[name.strip()] = port.group(1)
                continue
            cell = CELL.match(statement)
            if not cell or cell.group(1) in ("module", "wire", "assign", "input", "output"):
                continue
            inst = cell.group(2).lstrip("\\").strip()
            self.master[inst] = cell.group(1)
            for name, nets in PIN.findall(cell.group(3)):
                nets = nets.strip()
                if nets.startswith("{"):
                    nets = nets[1:-1].split(",")
                else:
                    nets = [nets]
                for index, net in enumerate(nets):
                    net = net.strip().lstrip("\\").strip()
                    if net and not re.match(r"^\d+'[bh]", net):
                        key = name if len(nets) == 1 else "%s[%d]" % (name, len(nets) - 1 - index)
                        self.pins[inst][key] = net
        for inst, pins in self.pins.items():
            master = self.master[inst]
            for name, net in pins.items():
                if self.is_output(master, name.split("[")[0]):
                    self.driver[net] = (inst, name)
                else:
                    self.loads[net].append((inst, name))

    @staticmethod
    def is_output(master, pin):
        if MACRO.match(master):
            return bool(MACRO_OUTPUTS.match(pin))
        return pin in OUTPUTS


def strip_vt(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


def clock_network(netlist, clock_ports):
    """Cells that a clock passes through, with their depth below the port."""
    depth = {}
    frontier = [(net, 0) for net in clock_ports]
    seen = set()
    while frontier:
        net, level = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in netlist.loads.get(net, []):
            master = strip_vt(netlist.master[inst])
            if re.match(r"^(BUF|INV|CKINV|HB)", master):
                out = "Y"
            elif master.startswith("ICG") and pin == "CLK":
                out = "GCLK"
            else:
                continue
            depth[inst] = level + 1
            net_out = netlist.pins[inst].get(out)
            if net_out:
                frontier.append((net_out, level + 1))
    return depth


def unit_of_name(name):
    parts = name.split(".")
    if len(parts) >= 2 and re.match(r"^(u_|g_)", parts[1]):
        head = parts[0] + "." + re.sub(r"\[\d+\]$", "[*]", parts[1])
        return head
    if parts and re.match(r"^(u_|g_)", parts[0]) and len(parts) > 1:
        return parts[0]
    return None


def units_by_fanout(netlist, start_units):
    """Each cell takes the unit of the nearest register, macro or port ahead."""
    unit = dict(start_units)
    reverse = collections.defaultdict(list)
    for net, (inst, _) in netlist.driver.items():
        for load, _ in netlist.loads.get(net, []):
            reverse[load].append(inst)
    queue = collections.deque(unit.keys())
    while queue:
        inst = queue.popleft()
        for upstream in reverse.get(inst, []):
            if upstream not in unit:
                unit[upstream] = unit[inst]
                queue.append(upstream)
    return unit


def flop_activity(path, netlist, power, units):
    """Flops by unit: how often their clock pins and outputs switch."""
    rate = {}
    entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as source:
        for line in source:
            match = entry.match(line.strip())
            if match:
                rate[match.group(1).replace("\\", "")] = float(match.group(2))
    clock = max(rate.get("core_clk", 0.0), 1.0)
    table = collections.defaultdict(lambda: [0, 0, 0, 0.0, 0.0])
    for inst, master in netlist.master.items():
        if not REGISTER.match(master):
            continue
        if inst + ".CLK" not in rate:
            sys.exit(f"FAIL  no activity for {inst}.CLK")
        clock_rate = rate[inst + ".CLK"] / clock
        output_rate = rate.get(inst + ".QN", 0.0) / clock
        row = table[units.get(inst, "unreached")]
        row[0] += 1
        row[1] += clock_rate > 0.95
        row[2] += clock_rate > 0.95 and output_rate < 0.01
        row[3] += power[inst][1][0] if inst in power else 0.0
        row[4] += output_rate
    print()
    print("{:<28s} {:>6s} {:>12s} {:>12s} {:>13s} {:>10s}".format(
        "flops by unit", "flops", "every cycle", "idle output", "internal mW", "output"))
    for unit, row in sorted(table.items(), key=lambda item: -item[1][3]):
        print("{:<28s} {:>6d} {:>12d} {:>12d} {:>13.3f} {:>10.3f}".format(
            unit, row[0], row[1], row[2], row[3], row[4] / row[0]))
    print("every cycle: clock pin switches at the clock's rate (no gate shuts it); idle output: such a flop"
          " whose output switches in under 1 % of clock edges; output: mean output edges per clock edge")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="sign-off power/instances.tsv")
    parser.add_argument("netlist", help="final netlist of the same layout")
    parser.add_argument("--report", help="sign-off report.json, for its power figures")
    parser.add_argument("--units", type=int, default=12, help="units to list")
    parser.add_argument("--activity", help="sign-off activity/activity.tcl, for the flops' clock and output rates")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    power = {}
    with open(args.table) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"FAIL  {args.table}: header not understood: {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"FAIL  {args.table}:{number}: line not understood")
            name, cell = fields[0].replace("\\", ""), fields[1]
            if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            power[name] = (cell, [float(value) * 1e3 for value in fields[2:5]])

    missing = [name for name in power if name not in netlist.master]
    if missing:
        sys.exit(f"FAIL  {len(missing)} instances of the table are not in the netlist, such as {missing[0]}")

    clock_ports = [port for port in ("core_clk", "cfg_clk") if port in netlist.ports]
    if not clock_ports:
        sys.exit("FAIL  no clock port found in the netlist")
    tree = clock_network(netlist, clock_ports)

    flop_outputs = set()
    for inst, master in netlist.master.items():
        if REGISTER.match(master):
            net = netlist.pins[inst].get("QN") or netlist.pins[inst].get("Q")
            if net:
                flop_outputs.add(net)

    def classify(inst, master):
        base = strip_vt(master)
        if MACRO.match(master):
            return "macros", "macros"
        if inst in tree:
            if base.startswith("ICG"):
                return "clock network", "clock gates"
            return "clock network", "tree cells, level %d" % tree[inst]
        if REGISTER.match(base):
            return "registers", "flops " + re.sub(r"^.*(x\d+)$", r"\1", base)
        if base.startswith("HB"):
            return "combinational", "hold delay cells"
        if base.startswith("INV") and netlist.pins[inst].get("A") in flop_outputs:
            return "combinational", "flop output inverters"
        if base.startswith("BUF") and re.match(r"^(input|output)\d+$", inst):
            return "combinational", "port buffers"
        if re.match(r"^(BUF|INV)", base):
            return "combinational", "other buffers and inverters"
        if base.startswith("TIE"):
            return "combinational", "ties"
        if base.startswith("ICG"):
            return "combinational", "clock gates off the tree"
        return "combinational", "logic"

    start_units = {}
    for inst, master in netlist.master.items():
        if REGISTER.match(master) or MACRO.match(master):
            name = unit_of_name(inst)
            if name:
                start_units[inst] = name
    for port, direction in netlist.ports.items():
        if direction == "output":
            prefix = port.split("_")[0]
            for net in (port,):
                for driver in [netlist.driver.get(net)]:
                    if driver:
                        start_units.setdefault(driver[0], "ports " + prefix)
    units = units_by_fanout(netlist, start_units)

    groups = collections.OrderedDict()
    classes = collections.OrderedDict()
    unit_power = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    total = [0.0, 0.0, 0.0]
    for inst, (cell, values) in power.items():
        group, kind = classify(inst, netlist.master[inst])
        for table, key in ((groups, group), (classes, (group, kind))):
            entry = table.setdefault(key, [0.0, 0.0, 0.0, 0])
            for index in range(3):
                entry[index] += values[index]
            entry[3] += 1
        unit = "clock network" if group == "clock network" else units.get(inst, "unreached")
        for index in range(3):
            unit_power[unit][index] += values[index]
            total[index] += values[index]
        unit_power[unit][3] += 1

    grand = sum(total)
    row = "{:<40s} {:>7s} {:>9s} {:>9s} {:>9s} {:>9s} {:>6s}"
    print(row.format("group / class", "cells", "internal", "switching", "leakage", "total", "share"))
    for group, entry in groups.items():
        print(row.format(group, str(entry[3]), *("%.3f" % value for value in entry[:3]),
                         "%.3f" % sum(entry[:3]), "%.1f%%" % (100 * sum(entry[:3]) / grand)))
        for (owner, kind), sub in sorted(classes.items(), key=lambda item: -sum(item[1][:3])):
            if owner == group:
                print(row.format("  " + kind, str(sub[3]), *("%.3f" % value for value in sub[:3]),
                                 "%.3f" % sum(sub[:3]), "%.1f%%" % (100 * sum(sub[:3]) / grand)))
    print(row.format("table total (mW)", str(len(power)), *("%.3f" % value for value in total),
                     "%.3f" % grand, "100%"))
    print()
    print(row.format("unit (cells by the registers they reach)", "cells", "internal", "switching",
                     "leakage", "total", "share"))
    ranked = sorted(unit_power.items(), key=lambda item: -sum(item[1][:3]))
    for unit, entry in ranked[:args.units]:
        print(row.format(unit, str(entry[3]), *("%.3f" % value for value in entry[:3]),
                         "%.3f" % sum(entry[:3]), "%.1f%%" % (100 * sum(entry[:3]) / grand)))
    rest = ranked[args.units:]
    if rest:
        entry = [sum(item[1][index] for item in rest) for index in range(4)]
        print(row.format("%d more units" % len(rest), str(int(entry[3])), *("%.3f" % value for value in entry[:3]),
                         "%.3f" % sum(entry[:3]), "%.1f%%" % (100 * sum(entry[:3]) / grand)))

    if args.activity:
        flop_activity(args.activity, netlist, power, units)

    if args.report:
        import json
        with open(args.report) as report:
            figures = json.load(report)["figures"]
        print()
        for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                    "combinational_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
            if key not in figures:
                sys.exit(f"FAIL  {args.report} has no figure {key}")
            print("sign-off %-24s %9.3f" % (key, figures[key]))
        outside = figures["power_mw"] - grand
        print("sign-off power outside the table (macros): %.3f mW" % outside)


if __name__ == "__main__":
    main()

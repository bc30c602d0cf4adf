#!/usr/bin/env python3
"""Power of one window broken down by group and by unit, from a power run's instance report.

Reads the instance report (instance, cell, internal, switching and leakage power in W) and the pin
activity (toggles per second and the share of time high) of one power run, and the routed netlist for
the clock network: which buffers carry a clock, which registers sit behind which clock gate.

Groups: the clock tree's buffers with the nets that they drive (the registers' clock pin capacitance
included), the clock gates with their gated nets, the registers' clock pins (their internal power per
clock edge), the registers' other internal power and their outputs' nets, combinational logic with its
nets (repair, hold and port buffers included), the SRAM macros and leakage. A register's clock pin
power is its clock frequency times the energy per clock cycle of its cell, which is measured in the same
run on the registers of that cell whose D and Q do not change in the window; that split is an estimate.

Exit code 2 when an input is missing or can't be read, or when a register's clock can't be traced."""
import argparse
import collections
import json
import re
import statistics
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
CLOCK_PORTS = ("clk", "apb_pclk")
GROUPS = ("clock tree buffers and nets", "clock gates and gated nets", "register clock pins",
          "register internal and data", "combinational logic", "SRAM macros", "leakage")
UNITS = (
    ("input stage", r"u_pixel_in\."),
    ("grid builder", r"u_grid_builder\."),
    ("filter engine lane 0", r"u_filter_engine\.u_lane\[0\]\."),
    ("filter engine lane 1", r"u_filter_engine\.u_lane\[1\]\."),
    ("filter engine lane 2", r"u_filter_engine\.u_lane\[2\]\."),
    ("filter engine lane 3", r"u_filter_engine\.u_lane\[3\]\."),
    ("filter engine, ports and control", r"u_filter_engine\."),
    ("bank crossbar", r"u_bank_xbar\."),
    ("pixel path: interpolation", r"u_pixel_path\.u_interp\."),
    ("pixel path: divider", r"u_pixel_path\.u_divider\."),
    ("gamma gain unit", r"u_pixel_path\.u_gamma\."),
    ("detail gain unit", r"u_pixel_path\.u_detail\."),
    ("scale", r"u_pixel_path\.u_scale\."),
    ("pixel path: stages and control", r"u_pixel_path\."),
    ("output stage", r"u_pixel_out\."),
    ("register bus", r"u_apb_if\."),
    ("registers and tables", r"u_regs\."),
    ("BIST collars", r"u_(grid_bank|line_sram)\[\d+\]\.u_collar\."),
    ("BIST controller", r"u_bist\."),
    ("SRAM wrappers", r"u_(grid_bank|line_sram)\[\d+\]\.(?!u_macro$)"),
    ("SRAM macros", r"u_(grid_bank|line_sram)\[\d+\]\.u_macro$"),
    ("core reset synchronizer", r"u_core_reset_sync\."),
)
UNIT_RULES = [(name, re.compile(pattern)) for name, pattern in UNITS]
CLOCK_GATE_UNIT = "clock gates"
TREE_UNIT = "clock tree, shared levels"
TOP_UNIT = "top level: port buffers and ties"


class InputError(Exception):
    pass


def read_instances(path):
    rows = {}
    try:
        with open(path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                raise InputError(f"{path}: unexpected header {header}")
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    raise InputError(f"{path}:{number}: {len(fields)} fields, not 6")
                rows[fields[0]] = (fields[1], *map(float, fields[2:]))
    except OSError as error:
        raise InputError(str(error))
    if not rows:
        raise InputError(f"{path} lists no instance")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    try:
        with open(path) as stream:
            for line in stream:
                found = ACTIVITY.match(line.rstrip("\n"))
                if found:
                    activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    except OSError as error:
        raise InputError(str(error))
    if not activity:
        raise InputError(f"{path} sets no activity")
    return activity


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise InputError(str(error))
    instances = {}
    for found in re.finditer(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = found.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)}
        instances[clean(name)] = (cell, pins)
    if not instances:
        raise InputError(f"{path} holds no instance")
    return instances


def is_register(cell):
    return cell.startswith("sg13g2_sdf") or cell.startswith("sg13g2_df")


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|inv|dlygate|clkbuf|clkinv)", cell) is not None


def unit_of(name):
    for unit, rule in UNIT_RULES:
        if rule.match(name):
            return unit
    return None


class Clocks:
    """The clock network: buffers, gates and the gate (or none) ahead of each register and macro."""

    def __init__(self, instances):
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    self.loads[net].append((name, pin))
        self.buffers = {}      # buffer -> gate ahead of it, or None
        self.gates = {}        # gate -> gate ahead of it, or None
        self.registers = {}    # register -> gate ahead of it, or None
        self.macro_pins = {}   # (macro, pin) -> gate ahead of it, or None
        self.other = []
        stack = [(net, None) for net in CLOCK_PORTS]
        seen = set()
        while stack:
            net, gate = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, ()):
                cell, pins = instances[name]
                if is_buffer(cell):
                    self.buffers[name] = gate
                    stack += [(pins[out], gate) for out in ("X", "Y") if out in pins]
                elif "slgcp" in cell or "lgcp" in cell:
                    if pin == "CLK":
                        self.gates[name] = gate
                        stack.append((pins["GCLK"], name))
                elif is_register(cell) and pin == "CLK":
                    self.registers[name] = gate
                elif cell.startswith("RM_"):
                    self.macro_pins[name, pin] = gate
                else:
                    self.other.append((name, cell, pin))


def attribute_top(instances, clocks):
    """A top-level data buffer or tie belongs to the unit of what it drives."""
    owner = {}

    def owner_of(name, depth=0):
        if name in owner:
            return owner[name]
        unit = unit_of(name)
        if unit is None and depth < 20:
            cell, pins = instances[name]
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    for load, _ in clocks.loads.get(net, ()):
                        unit = owner_of(load, depth + 1)
                        if unit:
                            break
                if unit:
                    break
        owner[name] = unit
        return unit
    return owner_of


def tree_unit(clocks, instances, buffer, memo):
    """The unit of every register behind a clock buffer, if they share one."""
    if buffer in memo:
        return memo[buffer]
    units = set()
    cell, pins = instances[buffer]
    for out in ("X", "Y"):
        for load, pin in clocks.loads.get(pins.get(out, ""), ()):
            if load in clocks.buffers:
                units.add(tree_unit(clocks, instances, load, memo))
            elif load in clocks.gates:
                units.add(unit_of(load) or TOP_UNIT)
            else:
                units.add(unit_of(load) or TOP_UNIT)
    memo[buffer] = units.pop() if len(units) == 1 else TREE_UNIT
    return memo[buffer]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--instances", required=True, help="the power run's power/instances.tsv")
    parser.add_argument("--activity", required=True, help="the power run's activity/activity.tcl")
    parser.add_argument("--netlist", required=True, help="the routed netlist of the same layout")
    parser.add_argument("--window", required=True, help="name of the window, for the report")
    parser.add_argument("--macro-counted", metavar="MACRO_POWER_TXT",
                        help="output of macro_power.py --seen for this window: the macros are then counted "
                             "at their access counts, as the configuration's additions count them")
    parser.add_argument("--idle", action="store_true",
                        help="fail unless the window is idle: no pixel enters or leaves, no refresh runs and "
                             "the register bus handshake rests")
    parser.add_argument("--json", help="write the figures here as JSON, for a before-and-after table")
    arguments = parser.parse_args(argv)

    try:
        rows = read_instances(arguments.instances)
        activity = read_activity(arguments.activity)
        instances = read_netlist(arguments.netlist)
        counted = {}
        if arguments.macro_counted:
            with open(arguments.macro_counted) as stream:
                for line in stream:
                    found = re.match(r"\s+(\S+) counted ([\d.]+) mW, seen ([\d.]+) mW", line)
                    if found:
                        counted[found.group(1)] = float(found.group(2)) * 1e-3 - float(found.group(3)) * 1e-3
            if len(counted) != 10:
                raise InputError(f"{arguments.macro_counted} counts {len(counted)} macros, not 10")
    except (InputError, ValueError) as error:
        print(f"power_breakdown: {error}")
        return 2

    missing = [name for name in rows if rows[name][0].startswith("sg13g2_") and name not in instances
               and not re.match(r"sg13g2_(fill|decap|antenna)", rows[name][0])]
    if missing:
        print(f"power_breakdown: {len(missing)} instances of the power report are not in the netlist, "
              f"such as {missing[0]}")
        return 2

    clocks = Clocks(instances)
    if clocks.other:
        print(f"power_breakdown: the clock reaches {len(clocks.other)} pins that are not a buffer, gate, "
              f"register or macro, such as {clocks.other[0]}")
        return 2
    registers = [name for name, (cell, _) in instances.items() if is_register(cell)]
    untraced = [name for name in registers if name not in clocks.registers]
    if untraced:
        print(f"power_breakdown: {len(untraced)} registers have no traced clock, such as {untraced[0]}")
        return 2

    def rate(pin):
        if pin not in activity:
            raise InputError(f"no activity for {pin}")
        return activity[pin]

    try:
        if arguments.idle:
            # each rests low: no pixel in or out, no refresh, no register access
            quiet = ["px_in_valid", "px_out_valid", "u_filter_engine.busy", "u_regs.hs_ack", "apb_psel"]
            busy = []
            for name in quiet:
                # a port, or a register's output pin
                nets = [key for key in activity if key == name or re.fullmatch(re.escape(name) + r"\$\w+\.Q", key)]
                if not nets:
                    raise InputError(f"no activity for {name}, which an idle window must show at rest")
                busy += [f"{net} toggles {activity[net][0]:.4g}/s and is high {activity[net][1]:.1%} of the time"
                         for net in nets if activity[net][0] > 0 or activity[net][1] > 0]
            if busy:
                print(f"power_breakdown: the {arguments.window} window is not idle: " + "; ".join(busy))
                return 2

        # each register cell's energy a clock cycle, from its registers whose D and Q rest
        energy = collections.defaultdict(list)
        for name in registers:
            cell = rows[name][0]
            clock_rate = rate(name + ".CLK")[0]
            if clock_rate > 0 and rate(name + ".Q")[0] == 0 and rate(name + ".D")[0] == 0:
                energy[cell].append(rows[name][1] / (clock_rate / 2))
        cycle_energy = {cell: statistics.median(values) for cell, values in energy.items()}
        for name in registers:
            if rows[name][0] not in cycle_energy and rate(name + ".CLK")[0] > 0:
                raise InputError(f"no register of cell {rows[name][0]} rests while clocked, so its clock pin "
                                 f"energy can't be measured")
    except InputError as error:
        print(f"power_breakdown: {error}")
        return 2

    owner_of = attribute_top(instances, clocks)
    memo = {}
    groups = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    for name, (cell, internal, switching, leakage, total) in rows.items():
        if re.match(r"sg13g2_(fill|decap|antenna)", cell) or cell.startswith("sg13g2_tie"):
            unit = TOP_UNIT if not cell.startswith("sg13g2_tie") else (owner_of(name) or TOP_UNIT)
        elif name in clocks.buffers and clocks.buffers[name] is not None:
            # a buffer behind a gate belongs to the gate's unit
            unit = unit_of(clocks.buffers[name]) or TOP_UNIT
        elif name in clocks.buffers:
            unit = tree_unit(clocks, instances, name, memo)
        elif name in clocks.gates:
            unit = CLOCK_GATE_UNIT
        else:
            unit = unit_of(name) or owner_of(name) or TOP_UNIT
        dynamic = internal + switching
        if cell.startswith("RM_"):
            split = {"SRAM macros": dynamic + counted.get(name, 0.0)}
        elif name in clocks.buffers:
            split = {"clock tree buffers and nets": dynamic}
        elif name in clocks.gates:
            split = {"clock gates and gated nets": dynamic}
        elif is_register(cell):
            pins = min(internal, cycle_energy.get(cell, 0.0) * rate(name + ".CLK")[0] / 2)
            split = {"register clock pins": pins, "register internal and data": dynamic - pins}
        else:
            split = {"combinational logic": dynamic}
        split["leakage"] = leakage
        for group, value in split.items():
            groups[group] += value
            units[unit][group] += value

    total = sum(groups.values())
    seen_total = sum(row[4] for row in rows.values())
    print(f"window {arguments.window}: {total * 1e3:.2f} mW"
          + (f" ({seen_total * 1e3:.2f} mW as the power step sees it, the macros counted at their accesses)"
             if counted else " as the power step sees it"))
    print()
    print(f"{'group':32} {'mW':>8} {'share':>7}")
    for group in GROUPS:
        print(f"{group:32} {groups[group] * 1e3:8.3f} {groups[group] / total:7.1%}")
    for cell, value in sorted(cycle_energy.items()):
        print(f"  clock pin energy of {cell}: {value * 1e15:.1f} fJ a cycle, the median of "
              f"{len(energy[cell])} resting registers")

    # registers behind a gate, by unit, and each gate's enable duty
    gated = collections.defaultdict(lambda: [0, 0, 0])
    for name in registers:
        unit = unit_of(name) or owner_of(name) or TOP_UNIT
        gated[unit][0] += 1
        gated[unit][1] += clocks.registers[name] is not None
        gated[unit][2] += rate(name + ".CLK")[0] > 0
    unit_names = [name for name, _ in UNITS] + [CLOCK_GATE_UNIT, TREE_UNIT, TOP_UNIT]
    print()
    print(f"{'unit':34} {'mW':>8} {'share':>7} {'clock':>7} {'regs':>6} {'gated':>7} {'clocked':>8}")
    for unit in unit_names:
        if unit not in units and unit not in gated:
            continue
        value = sum(units[unit].values())
        clock_part = units[unit]["clock tree buffers and nets"] + units[unit]["register clock pins"]
        count, behind, clocked = gated.get(unit, (0, 0, 0))
        share = f"{behind / count:7.1%}" if count else f"{'':7}"
        print(f"{unit:34} {value * 1e3:8.3f} {value / total:7.1%} {clock_part * 1e3:7.3f} {count:6d} {share} "
              f"{clocked:8d}")
    leftover = set(units) - set(unit_names)
    if leftover:
        print(f"power_breakdown: units without a row: {sorted(leftover)}")
        return 2

    behind = collections.Counter(gate for gate in clocks.registers.values() if gate)
    nested = collections.Counter(gate for gate in clocks.gates.values() if gate)
    print()
    print(f"{'clock gate':58} {'unit':28} {'regs':>5} {'enable':>7} {'passed':>7}")
    for gate in sorted(clocks.gates):
        cell, pins = instances[gate]
        enable = rate(gate + ".GATE")[1]
        clock_rate = rate(gate + ".CLK")[0]
        passed = rate(gate + ".GCLK")[0] / clock_rate if clock_rate else 0.0
        unit = unit_of(gate) or TOP_UNIT
        print(f"{gate:58} {unit:28} {behind[gate] + nested[gate]:5d} {enable:7.1%} {passed:7.1%}")

    if arguments.json:
        with open(arguments.json, "w") as stream:
            json.dump({"window": arguments.window, "total_mw": total * 1e3,
                       "groups": {group: groups[group] * 1e3 for group in GROUPS},
                       "units": {unit: {group: value * 1e3 for group, value in units[unit].items()}
                                 for unit in units},
                       "registers": {unit: list(values) for unit, values in gated.items()},
                       "gates": {gate: {"unit": unit_of(gate) or TOP_UNIT,
                                        "registers": behind[gate] + nested[gate],
                                        "enable": rate(gate + ".GATE")[1],
                                        "passed": (rate(gate + ".GCLK")[0] / rate(gate + ".CLK")[0]
                                                   if rate(gate + ".CLK")[0] else 0.0)}
                                 for gate in clocks.gates}}, stream, indent=1, sort_keys=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())

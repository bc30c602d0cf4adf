#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import def_statements
from current_limits import DERATING, TECH_LEF, read_def_vias, read_technology

RULE = "clock_trunk"
POWER_FACTOR = 1.25
LIBERTY = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lib")
MACROS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")
UNITS_PF = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}
WORDS = ("TAPER", "RECT", "MASK", "STYLE", "VIRTUAL")


def plain(name):
    return name.replace("\\", "")


def read_layout(path):
    dbu = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
                break
    widths = {}
    for text in def_statements(path, "NONDEFAULTRULES"):
        if text.split()[1] == RULE:
            widths = {layer: float(width) / dbu for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", text)}
    masters = {}
    for text in def_statements(path, "COMPONENTS"):
        words = text.split()
        masters[plain(words[1])] = words[2]
    nets = {}
    for text in def_statements(path, "NETS"):
        head, _, routing = text.partition("+ ROUTED")
        pins = [(plain(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head.split("+")[0])]
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
        nets[plain(text.split()[1])] = {"pins": pins, "rule": rule.group(1) if rule else None, "routing": routing}
    return dbu, widths, nets, masters


def read_cell_pins(path):
    """Input pins, and output pins with their functions, of each cell of a Liberty file."""
    cells = {}
    cell = pin = None
    with open(path) as liberty:
        for line in liberty:
            group = re.match(r"\s*(cell|pin)\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
            direction = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            function = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if group and group.group(1) == "cell":
                cell, pin = group.group(2), None
                cells[cell] = {"inputs": set(), "outputs": {}}
            elif group:
                pin = group.group(2)
            elif direction and cell and pin:
                if direction.group(1) == "input":
                    cells[cell]["inputs"].add(pin)
                elif direction.group(1) == "output":
                    cells[cell]["outputs"].setdefault(pin, None)
            elif function and cell and pin in cells[cell]["outputs"]:
                cells[cell]["outputs"][pin] = function.group(1).replace(" ", "")
    return cells


def trace_trunk(port, nets, masters, cells):
    """Nets from a clock port down the single-load buffers and inverters to the first net that fans out."""
    by_pin = {pin: name for name, net in nets.items() for pin in net["pins"]}
    name = by_pin.get(("PIN", port))
    if name is None:
        raise ValueError(f"no net on port {port}")
    trunk = []
    while True:
        trunk.append(name)
        loads = [(instance, pin) for instance, pin in nets[name]["pins"]
                 if instance != "PIN" and pin in cells.get(masters[instance], {}).get("inputs", ())]
        if len(loads) != 1:
            return trunk
        instance, pin = loads[0]
        outputs = cells[masters[instance]]["outputs"]
        if len(outputs) != 1 or list(outputs.values())[0] not in (pin, f"!{pin}", f"({pin})", f"(!{pin})"):
            return trunk
        name = by_pin.get((instance, list(outputs)[0]))
        if name is None or name in trunk:
            return trunk


def routed_sizes(segments, widths, dbu, layers, vias):
    sizes = {}
    for words in segments:
        layer = words[0]
        text = " ".join(words)
        if "TAPERRULE" in words:
            raise ValueError(f"a TAPERRULE wire is not read: {text}")
        if "RECT" in words:
            # pin access patch
            numbers = [float(n) for n in re.findall(r"-?\d+", text.partition("RECT")[2])]
            sizes.setdefault(layer, set()).add(min(abs(numbers[2] - numbers[0]), abs(numbers[3] - numbers[1])) / dbu)
            continue
        via = [word for word in words[1:] if re.match(r"[A-Za-z]", word) and word not in WORDS]
        if via:
            cut, cuts = vias[via[0]]
            sizes.setdefault(cut, set()).add(cuts)
        if len(re.findall(r"\(", text)) >= 2:
            # a TAPER wire has the layer's own width, not the rule's
            sizes.setdefault(layer, set()).add(layers[layer]["width"] if "TAPER" in words else widths[layer])
    return sizes


def read_spef(path, nets, instances):
    unit = None
    names = {}
    totals = {}
    connections = {}
    net = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                unit = float(words[1]) * UNITS_PF[words[2].upper()]
            elif words[0] == "*D_NET":
                net = plain(names.get(words[1], words[1]))
                net = net if net in nets else None
                if net:
                    totals[net] = float(words[2]) * unit
                    connections[net] = set()
            elif net and words[0] in ("*P", "*I"):
                instance, _, pin = words[1].rpartition(":")
                connections[net].add(("PIN", words[1]) if words[0] == "*P"
                                     else (plain(names.get(instance, instance)), pin))
            elif words[0] in ("*CAP", "*END"):
                net = None
            elif len(words) == 2 and re.fullmatch(r"\*\d+", words[0]) and plain(words[1]) in nets | instances:
                names[words[0]] = words[1]
    if unit is None:
        raise ValueError(f"{path} has no *C_UNIT")
    return totals, connections


def corner_liberty(corner):
    # the kit's fast SRAM views are characterized at -55 C, so the macros match on process and supply alone
    process, supply = corner.split("_")[:2]
    paths = [os.path.join(LIBERTY, f"sg13g2_stdcell_{corner}.lib")]
    for macro in MACROS:
        found = glob.glob(os.path.join(LIBERTY, f"{macro}_{process}_{supply}_*.lib"))
        if len(found) != 1:
            raise ValueError(f"{len(found)} Liberty files of {macro} at {process} {supply} in {LIBERTY}")
        paths += found
    return paths


def nominal_voltage(path):
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*nom_voltage\s*:\s*([\d.]+)", line)
            if match:
                return float(match.group(1))
    raise ValueError(f"no nom_voltage in {path}")


def read_liberty(paths, wanted):
    found = {}
    for path in paths:
        unit = 1.0
        cell = pin = None
        with open(path) as liberty:
            for line in liberty:
                load_unit = re.match(r"\s*capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", line)
                group = re.match(r"\s*(cell|pin)\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                figure = re.match(r"\s*(?:rise_|fall_)?capacitance\s*:\s*([\d.eE+-]+)", line)
                if load_unit:
                    unit = float(load_unit.group(1)) * UNITS_PF[load_unit.group(2).upper()]
                elif group and group.group(1) == "cell":
                    cell, pin = group.group(2), None
                elif group:
                    pin = group.group(2)
                elif (cell, pin) not in wanted:
                    continue
                elif re.match(r"\s*direction\s*:\s*\"?output", line):
                    found[(cell, pin)] = None
                elif figure and found.get((cell, pin), 0.0) is not None:
                    found[(cell, pin)] = max(found.get((cell, pin), 0.0), float(figure.group(1)) * unit)
    return {key: value or 0.0 for key, value in found.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--supply", type=float, required=True, help="the corner's supply in volts")
    parser.add_argument("--corner", required=True, help="the corner's name, such as typ_1p20V_25C")
    parser.add_argument("--clock", action="append", required=True, metavar="PORT=PERIOD",
                        help="a clock's port and its period in ns, once for each clock")
    parser.add_argument("--lef", default=TECH_LEF)
    parser.add_argument("--liberty", action="append", default=[])
    arguments = parser.parse_args()

    # inputs
    try:
        liberty_files = arguments.liberty or corner_liberty(arguments.corner)
        nominal = nominal_voltage(liberty_files[0])
        if abs(nominal - arguments.supply) > 1e-3:
            raise ValueError(f"the supply is {arguments.supply} V, but {liberty_files[0]}"
                             f" is characterized at {nominal} V")
        clocks = {}
        for text in arguments.clock:
            port, _, period = text.partition("=")
            if not port or not period:
                raise ValueError(f"--clock {text} is not PORT=PERIOD")
            clocks[port] = float(period)
        layers, vias = read_technology(arguments.lef)
        dbu, widths, layout_nets, masters = read_layout(arguments.def_file)
        vias.update(read_def_vias(arguments.def_file, layers))
        cells = read_cell_pins(liberty_files[0])
        trunks = {port: trace_trunk(port, layout_nets, masters, cells) for port in clocks}
        periods = {name: clocks[port] for port, trunk in trunks.items() for name in trunk}
        nets = {}
        for name in periods:
            head = layout_nets[name]
            segments = [segment.split() for segment in head["routing"].rstrip(" ;").split(" NEW ") if segment.split()]
            nets[name] = {"pins": head["pins"], "segments": segments, "rule": head["rule"]}
        instances = {instance for net in nets.values() for instance, _ in net["pins"]} - {"PIN"}
        totals, connections = read_spef(arguments.spef_file, set(nets), instances)
        for name, net in nets.items():
            if name not in totals:
                raise ValueError(f"no *D_NET {name} in {arguments.spef_file}")
            # the SPEF must come from this layout
            if connections[name] != set(net["pins"]):
                raise ValueError(f"{name} connects {sorted(connections[name])} in the SPEF"
                                 f" and {sorted(net['pins'])} in the DEF")
        wanted = {(masters[instance], pin) for instance, pin in set().union(*connections.values())
                  if instance != "PIN"}
        loads = read_liberty(liberty_files, wanted)
        if wanted - set(loads):
            raise ValueError(f"no Liberty capacitance for {sorted(wanted - set(loads))}")
        if any(net["rule"] == RULE for net in nets.values()) and not widths:
            raise ValueError(f"trunk nets carry the rule {RULE}, but {arguments.def_file} does not define it")
        sizes = {name: routed_sizes(net["segments"], widths, dbu, layers, vias)
                 for name, net in nets.items() if net["rule"] == RULE}
        unrouted = [name for name, size in sizes.items() if not size]
        if unrouted:
            raise ValueError(f"no routing read for {', '.join(unrouted)}")
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"FAIL: can't read the inputs: {error}")
        return 2

    # each trunk net carries the rule, and its current stays under the weakest element's limit
    over = 0
    bare = 0
    for port, trunk in trunks.items():
        print(f"clock {port}, {clocks[port]:g} ns: {len(trunk)} trunk nets, {' -> '.join(trunk)}")
    for name, net in nets.items():
        if net["rule"] != RULE:
            bare += 1
            print(f"{name}: trunk net without the rule {RULE} (rule {net['rule']})  NO RULE")
            continue
        wire = totals[name]
        pins = sum(loads[(masters[instance], pin)] for instance, pin in net["pins"] if instance != "PIN")
        current = POWER_FACTOR * (wire + pins) * arguments.supply / periods[name]
        limits = {layer: layers[layer]["limit"] * min(size) for layer, size in sizes[name].items()}
        limit = min(limits.values())
        weakest = sorted(layer for layer, value in limits.items() if value == limit)
        margin = 1 - current / limit
        over += margin < 0
        print(f"{name}: C {wire + pins:.4f} pF (wire {wire:.4f}, pins {pins:.4f}), {current:.4f} mA,"
              f" limit {limit:.3f} mA on {', '.join(weakest)}, margin {100 * margin:.1f}%"
              f"{'  OVER' if margin < 0 else ''}")
        metals = [f"{layer} {'/'.join(f'{w:g}' for w in sorted(size, reverse=True))} um"
                  for layer, size in sorted(sizes[name].items()) if layers[layer]["type"] == "ROUTING"]
        cuts = [f"{layer} {min(size)}" for layer, size in sorted(sizes[name].items()) if layers[layer]["type"] == "CUT"]
        print(f"    widths {', '.join(metals)}; fewest cuts {', '.join(cuts)}")

    print(f"{len(nets)} trunk nets of {len(clocks)} clocks, {POWER_FACTOR} x C x {arguments.supply:g} V / period"
          f" at {arguments.corner}, limits {100 * DERATING:.0f}% of the LEF's DC figures, each element taken to carry"
          f" the whole net current")
    print(f"read {arguments.spef_file} and the pin capacitances of {', '.join(map(os.path.basename, liberty_files))}")
    if bare or over:
        print(f"FAIL: {bare} of {len(nets)} trunk nets without the rule {RULE}, {over} over the limit")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL: the check stopped: {type(error).__name__}: {error}")
        sys.exit(2)

#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

KINDS = ("logic", "antenna diode", "decap", "fill", "macro")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
DEVICE = re.compile(r"^[CDLMQRX]", re.I)


class ParseError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_cdl(paths):
    subcircuits = {}
    for path in paths:
        lines = []
        for line in Path(path).read_text(errors="replace").splitlines():
            if line.startswith("+") and lines:
                lines[-1] += " " + line[1:]
            else:
                lines.append(line)
        current = None
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("*"):
                continue
            if words[0].upper() == ".SUBCKT":
                current = {"ports": words[2:], "devices": Counter(), "calls": [], "file": path}
                subcircuits[words[1]] = current
            elif words[0].upper() == ".ENDS":
                current = None
            elif current is not None and DEVICE.match(words[0]):
                if words[0][0] in "Xx":
                    callee = next((word for word in reversed(words[1:]) if "=" not in word), None)
                    current["calls"].append(callee)
                else:
                    current["devices"][words[0][0].upper()] += 1
    return subcircuits


def holds_devices(name, subcircuits, seen=None):
    seen = seen or set()
    if name not in subcircuits or name in seen:
        raise ParseError(f"subcircuit {name} is not defined, or calls itself, in the CDL")
    circuit = subcircuits[name]
    if circuit["devices"]:
        return True
    return any(holds_devices(callee, subcircuits, seen | {name}) for callee in circuit["calls"])


def read_def(path):
    components = {}
    supply_pins = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                components[unescape(words[1])] = words[2]
            elif section == "SPECIALNETS":
                # only the connections, which come before the first '+'
                if words[0] == "-":
                    net = unescape(words[1])
                    statement = line
                elif "+" not in statement:
                    statement += line
                if "+" in statement or line.rstrip().endswith(";"):
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
                        if instance == "*":
                            supply_pins[unescape(pin)] = net
    if not components:
        raise ParseError(f"{path} has no COMPONENTS section")
    if not supply_pins:
        raise ParseError(f"{path} connects no cell pin to a special net")
    return components, supply_pins


def read_netlist(path, bus_pins):
    # master and the net of each pin bit of every instance
    text = Path(path).read_text()
    if "//" in text or "/*" in text:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = []
    for escaped, word, constant, number, symbol in TOKEN.findall(text):
        tokens.append(("name", escaped) if escaped else ("name", word) if word else
                      ("constant", constant) if constant else ("number", number) if number else ("symbol", symbol))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ParseError(f"{path} ends early")
        token = tokens[position]
        if expected is not None and token[1] != expected:
            raise ParseError(f"{path}: '{expected}' expected, '{token[1]}' found at token {position}")
        position += 1
        return token

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    buses = {}
    instances = {}
    if take()[1] != "module":
        raise ParseError(f"{path} does not start with a module")
    while peek() != ";":
        take()
    take(";")
    while True:
        kind, word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            width = None
            if peek() == "[":
                take("[")
                high = int(take()[1])
                take(":")
                low = int(take()[1])
                take("]")
                width = (high, low)
            while True:
                name = take()[1]
                if width:
                    buses[name] = width
                if peek() == ",":
                    take(",")
                    continue
                take(";")
                break
            continue
        if word == "assign" or kind != "name":
            raise ParseError(f"{path}: the check does not follow '{word}' statements (token {position})")
        master = word
        instance = take()[1]
        take("(")
        pins = {}
        while peek() != ")":
            take(".")
            pin = take()[1]
            take("(")
            pins[pin] = expression(take, peek, buses, path)
            take(")")
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        for pin, bits in list(pins.items()):
            indices = bus_pins.get((master, pin))
            if indices:
                if len(indices) != len(bits):
                    raise ParseError(f"{path}: {instance} gives {len(bits)} bits to {master} pin {pin}, "
                                     f"which has {len(indices)}")
                del pins[pin]
                for index, net in zip(sorted(indices, reverse=True), bits):
                    pins[f"{pin}[{index}]"] = [net]
            elif len(bits) > 1:
                raise ParseError(f"{path}: {instance} gives {len(bits)} bits to the scalar pin {master} {pin}")
        if instance in instances:
            raise ParseError(f"{path}: instance {instance} appears twice")
        instances[instance] = (master, {pin: bits[0] if bits else None for pin, bits in pins.items()})
    return instances


def expression(take, peek, buses, path):
    # most significant bit first, None for a constant bit
    if peek() == ")":
        return []
    if peek() == "{":
        take("{")
        bits = []
        while True:
            bits += expression(take, peek, buses, path)
            if peek() == ",":
                take(",")
                continue
            take("}")
            return bits
    kind, word = take()
    if kind == "constant":
        return [None] * int(word.split("'")[0])
    if kind != "name":
        raise ParseError(f"{path}: a net or a constant expected, '{word}' found")
    if peek() == "[":
        take("[")
        high = int(take()[1])
        low = high
        if peek() == ":":
            take(":")
            low = int(take()[1])
        take("]")
        step = -1 if high >= low else 1
        return [f"{word}[{index}]" for index in range(high, low + step, step)]
    if word in buses:
        high, low = buses[word]
        step = -1 if high >= low else 1
        return [f"{word}[{index}]" for index in range(high, low + step, step)]
    return [word]


def read_spef(path):
    names = {}
    pins = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if section == "names":
                words = line.split()
                if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                    names[words[0]] = unescape(words[1])
                    continue
                if not words:
                    continue
                section = None
            if line.startswith("*D_NET") or line.startswith("*R_NET"):
                net = names.get(line.split()[1], unescape(line.split()[1]))
                section = None
            elif line.startswith("*CONN"):
                section = "connections"
            elif line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*END"):
                section = None
            elif section == "connections" and line.startswith("*I"):
                reference = line.split()[1]
                instance, _, pin = reference.rpartition(":")
                instance = names.get(instance, unescape(instance))
                key = (instance, unescape(pin))
                if key in pins and pins[key] != net:
                    raise ParseError(f"{path}: pin {instance}:{pin} is on two nets")
                pins[key] = net
    if not pins:
        raise ParseError(f"{path} names no instance pin")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="routed_def", required=True)
    parser.add_argument("--cell-cdl", required=True)
    parser.add_argument("--macro-cdl", action="append", default=[])
    parser.add_argument("--lvs", required=True, help="netlist with supplies")
    parser.add_argument("--timing", required=True, help="netlist without supplies")
    parser.add_argument("spefs", nargs="+")
    arguments = parser.parse_args()
    failures = 0

    def fail(message, examples=()):
        nonlocal failures
        failures += 1
        print(f"FAIL: {message}")
        for example in sorted(examples)[:10]:
            print(f"  {example}")

    try:
        subcircuits = read_cdl([arguments.cell_cdl] + arguments.macro_cdl)
        components, supply_pins = read_def(arguments.routed_def)

        # kind of each master of the DEF, from its subcircuit
        kinds = {}
        for master in sorted(set(components.values())):
            if master not in subcircuits:
                raise ParseError(f"master {master} of the DEF has no subcircuit in the CDL")
            circuit = subcircuits[master]
            signal_ports = [port for port in circuit["ports"] if port not in supply_pins]
            if circuit["file"] in arguments.macro_cdl:
                kinds[master] = "macro"
            elif not holds_devices(master, subcircuits):
                kinds[master] = "fill"
            elif not signal_ports:
                kinds[master] = "decap"
            elif set(circuit["devices"]) == {"D"} and not circuit["calls"]:
                kinds[master] = "antenna diode"
            else:
                kinds[master] = "logic"
        bus_pins = defaultdict(list)
        for master in kinds:
            for port in subcircuits[master]["ports"]:
                found = re.fullmatch(r"(.+)<(\d+)>", port)
                if found:
                    bus_pins[(master, found.group(1))].append(int(found.group(2)))

        lvs = read_netlist(arguments.lvs, bus_pins)
        timing = read_netlist(arguments.timing, bus_pins)
        spefs = [(spef, read_spef(spef)) for spef in arguments.spefs]
    except (OSError, ParseError, ValueError) as error:
        print(f"FAIL: {error}")
        return 2

    print(f"{'kind':14} {'DEF':>8} {'LVS':>8} {'timing':>8}")
    for kind in KINDS:
        counts = [sum(1 for instance, master in components.items() if kinds.get(master) == kind)]
        for netlist in (lvs, timing):
            counts.append(sum(1 for master, pins in netlist.values() if kinds.get(master) == kind))
        print(f"{kind:14} {counts[0]:8d} {counts[1]:8d} {counts[2]:8d}")
    print(f"{'all':14} {len(components):8d} {len(lvs):8d} {len(timing):8d}")

    # the LVS netlist: every instance that holds devices, with its supplies
    missing = [f"{name} ({master})" for name, master in components.items()
               if kinds[master] != "fill" and name not in lvs]
    if missing:
        fail(f"instances of the DEF that hold devices and are not in {arguments.lvs}: {len(missing)}", missing)
    foreign = [name for name, (master, pins) in lvs.items() if components.get(name) != master]
    if foreign:
        fail(f"instances of {arguments.lvs} that are not in the DEF with that master: {len(foreign)}", foreign)
    unsupplied = []
    for name, (master, pins) in lvs.items():
        for port in subcircuits.get(master, {"ports": []})["ports"]:
            if port in supply_pins and pins.get(port) != supply_pins[port]:
                unsupplied.append(f"{name} {port}: {pins.get(port) or 'open'}, not {supply_pins[port]}")
    if unsupplied:
        fail(f"supply pins of {arguments.lvs} that are not on the DEF's supply net: {len(unsupplied)}", unsupplied)

    # the timing netlist: exactly the SPEF's instance pins, each on the SPEF's net
    netlist_pins = {}
    for name, (master, pins) in timing.items():
        for pin, net in pins.items():
            if pin in supply_pins:
                fail(f"{arguments.timing} connects the supply pin {name} {pin}")
            elif net is not None:
                netlist_pins[(name, pin)] = net
    for spef, spef_pins in spefs:
        only_spef = [f"{name}:{pin} on {net}" for (name, pin), net in spef_pins.items()
                     if (name, pin) not in netlist_pins]
        only_netlist = [f"{name}:{pin} on {net}" for (name, pin), net in netlist_pins.items()
                        if (name, pin) not in spef_pins]
        moved = [f"{name}:{pin} on {net} in the SPEF, on {netlist_pins[(name, pin)]} in the netlist"
                 for (name, pin), net in spef_pins.items()
                 if (name, pin) in netlist_pins and netlist_pins[(name, pin)] != net]
        if only_spef:
            fail(f"pins of {spef} that are not in {arguments.timing}: {len(only_spef)}", only_spef)
        if only_netlist:
            fail(f"pins on signal nets of {arguments.timing} that are not in {spef}: {len(only_netlist)}",
                 only_netlist)
        if moved:
            fail(f"pins on another net in {spef} than in {arguments.timing}: {len(moved)}", moved)
        if not (only_spef or only_netlist or moved):
            print(f"PASS: {len(spef_pins)} instance pins of {spef} are those of {arguments.timing}")

    if failures:
        return 1
    print(f"PASS: {arguments.lvs} holds every instance of the DEF that holds devices, with its supplies")
    return 0


if __name__ == "__main__":
    sys.exit(main())

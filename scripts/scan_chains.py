#!/usr/bin/env python3
"""Trace the scan chains of a flat placed netlist, or write a copy with one chain spoiled.

usage: scan_chains.py lengths NETLIST.v
       scan_chains.py spoil NETLIST.v OUT.v swap|break CHAIN
       scan_chains.py unbuffer NETLIST.v OUT.v
"""
import re
import sys

CHAINS = 8
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)


def parse(text):
    instances = []
    for match in INSTANCE.finditer(text):
        cell = match.group(1)
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances.append((cell, match.group(2).strip(), pins, match.start(3), match.end(3)))
    return instances


def driver_map(instances):
    drivers = {}
    for instance in instances:
        cell, _, pins, _, _ = instance
        for pin in ("Q", "X", "Y") if cell.startswith("sg13g2_") else ():
            if pin in pins:
                drivers[pins[pin]] = instance
    return drivers


# walk back from scan_out through buffers and hold gates to scan_in
def trace(drivers, chain):
    net = f"scan_out[{chain}]"
    flops = []
    inverted = False
    seen = set()
    while net != f"scan_in[{chain}]":
        instance = drivers.get(net)
        if instance is None:
            sys.exit(f"chain {chain}: net {net} has no scan flop, buffer or scan_in[{chain}] behind it")
        cell, name, pins, _, _ = instance
        if name in seen:
            sys.exit(f"chain {chain}: {name} is reached twice")
        seen.add(name)
        if cell.startswith("sg13g2_sdf"):
            flops.append(instance)
            net = pins["SCD"]
        elif set(pins) == {"A", "X"}:
            net = pins["A"]
        elif set(pins) == {"A", "Y"} and cell.startswith("sg13g2_inv_"):
            net = pins["A"]
            inverted = not inverted
        else:
            sys.exit(f"chain {chain}: {cell} {name} lies in the chain")
    flops.reverse()
    return flops, inverted


def replace_pin(text, instance, pin, net):
    _, name, _, start, end = instance
    # an escaped name ends at white space
    if net.startswith("\\"):
        net += " "
    body, count = re.subn(rf"\.{pin}\([^)]*\)", lambda _: f".{pin}({net})", text[start:end], count=1)
    if count != 1:
        sys.exit(f"{name}: no pin {pin}")
    return text[:start] + body + text[end:]


# The simulator's cell models have no delay, so a register whose clock passes more tree buffers
# than its neighbour's would take the neighbour's new value. The copy for simulation drives every
# clock pin from the net at the root of its tree: the clock port or a clock gate's output.
def unbuffer(text, instances):
    loads = {}
    for instance in instances:
        for pin, net in instance[2].items():
            loads.setdefault(net, []).append((instance, pin))
    gates = [i for i in instances if i[0].startswith(("sg13g2_slgcp", "sg13g2_lgcp"))]
    roots = ["clk", "apb_pclk"] + [i[2]["GCLK"] for i in gates]
    # each tree net maps to its root and to the number of inversions from it, modulo 2
    root_of = {}
    removed = set()
    for root in roots:
        queue = [(root, 0)]
        while queue:
            net, parity = queue.pop()
            for instance, pin in loads.get(net, []):
                cell, name, pins, _, _ = instance
                if pin != "A" or name in removed:
                    continue
                if set(pins) == {"A", "X"} and cell.startswith("sg13g2_buf_"):
                    output, flip = pins["X"], 0
                elif set(pins) == {"A", "Y"} and cell.startswith("sg13g2_inv_"):
                    output, flip = pins["Y"], 1
                else:
                    continue
                removed.add(name)
                root_of[output] = (root, parity ^ flip)
                queue.append((output, parity ^ flip))
    if not removed:
        sys.exit("no clock buffer found")
    inverted = {}
    pieces = []
    position = 0
    moved = 0
    for instance in instances:
        cell, name, pins, start, end = instance
        if name in removed:
            # drop the whole statement, from the cell name to the semicolon
            statement = text.rfind("\n", 0, start) + 1
            pieces.append(text[position:statement])
            position = text.index(";", end) + 1
            continue
        body = text[start:end]
        for pin, net in pins.items():
            if net in root_of:
                root, parity = root_of[net]
                if parity:
                    root = inverted.setdefault(root, f"\\{root.lstrip(chr(92))}_inverted")
                root += " " if root.startswith("\\") else ""
                body, count = re.subn(rf"\.{pin}\({re.escape(net)}\s*\)", lambda _: f".{pin}({root})", body, count=1)
                if count != 1:
                    sys.exit(f"{name}: pin {pin} not rewritten")
                moved += 1
        pieces.append(text[position:start] + body)
        position = end
    rest = text[position:]
    # one inverter for each root whose sinks sit an odd number of inversions below it
    added = "".join(f" sg13g2_inv_1 \\unbuffer_{index} (.A({root}{' ' if root.startswith(chr(92)) else ''}), .Y({net} ));\n"
                    for index, (root, net) in enumerate(sorted(inverted.items())))
    end_module = rest.rindex("endmodule")
    pieces.append(rest[:end_module] + added + rest[end_module:])
    print(f"{len(removed)} clock buffers and inverters dropped, {moved} clock pins moved to {len(roots)} roots,"
          f" {len(inverted)} of them also inverted")
    return "".join(pieces)


def main():
    mode, source = sys.argv[1], sys.argv[2]
    text = open(source).read()
    instances = parse(text)
    drivers = driver_map(instances)
    if mode == "unbuffer":
        open(sys.argv[3], "w").write(unbuffer(text, instances))
        return
    if mode == "lengths":
        stitched = 0
        for chain in range(CHAINS):
            flops, inverted = trace(drivers, chain)
            stitched += len(flops)
            print(chain, len(flops), int(inverted))
        scan_flops = sum(cell.startswith("sg13g2_sdf") for cell, *_ in instances)
        if stitched != scan_flops:
            sys.exit(f"{scan_flops - stitched} of {scan_flops} scan flops are in no chain")
        return
    target, spoil, chain = sys.argv[3], sys.argv[4], int(sys.argv[5])
    flops, _ = trace(drivers, chain)
    first, second = flops[len(flops) // 3], flops[len(flops) // 3 + 7]

    if spoil == "swap":
        edits = [(first, second[2]["SCD"]), (second, first[2]["SCD"])]
    elif spoil == "break":
        edits = [(first, "1'b0")]
    else:
        sys.exit(f"unknown spoil {spoil}")

    # edit from the end of the file, so that the offsets of the other instance still hold
    for instance, net in sorted(edits, key=lambda edit: -edit[0][3]):
        text = replace_pin(text, instance, "SCD", net)
        print(f"chain {chain}: {instance[1]} takes SCD from {net}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()

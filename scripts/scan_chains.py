#!/usr/bin/env python3
"""Trace the scan chains of a flat placed netlist, or write a copy with one chain spoiled.

usage: scan_chains.py lengths NETLIST.v
       scan_chains.py spoil NETLIST.v OUT.v swap|break CHAIN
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


def main():
    mode, source = sys.argv[1], sys.argv[2]
    text = open(source).read()
    instances = parse(text)
    drivers = driver_map(instances)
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

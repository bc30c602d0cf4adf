#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import def_statements
from current_limits import DERATING, TECH_LEF, read_technology

POWER_FACTOR = 1.25
NETS = ("VDD", "VSS")
TAP_LAYER = "TopMetal1"
CHIP_CUT = "TopVia2"
# the tap currents must add up to the rail's current from the power figure within this share
BALANCE_SHARE = 0.02
NODE_REACH_UM = 2.0


def read_taps(path):
    dbu = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
                break
    if not dbu:
        raise ValueError(f"{path} has no UNITS line")
    taps = {net: [] for net in NETS}
    for statement in def_statements(path, "PINS"):
        words = statement.split()
        if len(words) < 2 or words[1] not in NETS:
            continue
        for port in statement.split("+ PORT")[1:]:
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not layer or not place:
                raise ValueError(f"pin {words[1]}: unreadable port: {port.strip()[:100]}")
            if place.group(3) != "N":
                raise ValueError(f"pin {words[1]}: orientation {place.group(3)} is not handled")
            x, y = int(place.group(1)), int(place.group(2))
            box = [int(value) for value in layer.groups()[1:]]
            taps[words[1]].append((layer.group(1), ((x + box[0]) / dbu, (y + box[1]) / dbu,
                                                    (x + box[2]) / dbu, (y + box[3]) / dbu)))
    return taps


def read_cut_rule(path, cut):
    rule = {}
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[:2] == ["LAYER", cut]:
                inside = True
            elif inside and words[0] == "END":
                break
            elif inside and words[0] in ("WIDTH", "SPACING") and len(words) == 2:
                rule[words[0].lower()] = float(words[1])
            elif inside and words[:2] == ["ENCLOSURE", "BELOW"]:
                rule["enclosure"] = max(float(words[2]), float(words[3]))
    if set(rule) != {"width", "spacing", "enclosure"}:
        raise ValueError(f"{path}: {cut} lacks a width, spacing or enclosure below")
    return rule


def cuts_across(size, rule):
    return max(0, math.floor((size - 2 * rule["enclosure"] + rule["spacing"]) / (rule["width"] + rule["spacing"])))


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))


def tap_currents(path, boxes):
    # The solver feeds each tap at one node of the strap's end, which may lie just outside the pin shape.
    # The tap's current is the sum over the elements at the node that lies nearest the pin's centre.
    near = [dict() for _ in boxes]
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader)
        if len(header) != 7 or header[-1].strip() != "Current":
            raise ValueError(f"{path}: unexpected header {header}")
        for row in reader:
            amperes = float(row[6])
            for layer, x, y in ((row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5]))):
                if layer != TAP_LAYER:
                    continue
                for index, box in enumerate(boxes):
                    if distance(box, x, y) <= NODE_REACH_UM:
                        near[index].setdefault((x, y), []).append(abs(amperes) * 1e3)
    currents = []
    for box, nodes in zip(boxes, near):
        if not nodes:
            raise ValueError(f"no {TAP_LAYER} node of {path} lies within {NODE_REACH_UM} um of the tap at {box}")
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        node = min(nodes, key=lambda point: math.hypot(point[0] - centre[0], point[1] - centre[1]))
        currents.append(sum(nodes[node]))
    return currents


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run_dir", help="a sign-off run's folder, with report.json and ir/NET.current.csv")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--supply", type=float, required=True, help="the power corner's supply in volts")
    parser.add_argument("--lef", default=TECH_LEF)
    arguments = parser.parse_args()

    try:
        layers, _ = read_technology(arguments.lef)
        if CHIP_CUT not in layers or "limit" not in layers[CHIP_CUT]:
            raise ValueError(f"{arguments.lef} gives no current limit for {CHIP_CUT}")
        limit = layers[CHIP_CUT]["limit"]
        rule = read_cut_rule(arguments.lef, CHIP_CUT)
        with open(os.path.join(arguments.run_dir, "report.json")) as stream:
            figures = json.load(stream)["figures"]
        milliwatts = figures["power_mw"]
        rail_ma = milliwatts / arguments.supply
        taps = read_taps(arguments.def_file)
        rows = []
        for net in NETS:
            if len(taps[net]) == 0:
                raise ValueError(f"{arguments.def_file} has no {net} pin")
            for layer, _ in taps[net]:
                if layer != TAP_LAYER:
                    raise ValueError(f"a {net} pin is on {layer}, not {TAP_LAYER}")
            boxes = [box for _, box in taps[net]]
            currents = tap_currents(os.path.join(arguments.run_dir, "ir", f"{net}.current.csv"), boxes)
            total = sum(currents)
            if abs(total - rail_ma) > BALANCE_SHARE * rail_ma:
                raise ValueError(f"{net} taps carry {total:.2f} mA, the power figure gives {rail_ma:.2f} mA:"
                                 f" the feed points are not the pins")
            for box, milliamperes in zip(boxes, currents):
                rows.append((net, box, milliamperes))
    except (OSError, ValueError, KeyError, IndexError, json.JSONDecodeError) as error:
        print(f"FAIL: can't read the inputs: {error}")
        return 2

    print(f"read {arguments.run_dir}: {milliwatts:.2f} mW at {arguments.supply} V, {rail_ma:.2f} mA a rail;"
          f" currents {POWER_FACTOR} times; {CHIP_CUT} limit {limit:.2f} mA a cut ({100 * DERATING:.0f}% of the"
          f" technology LEF's), cuts {rule['width']:g} um at {rule['spacing']:g} um with {rule['enclosure']:g} um"
          f" of {TAP_LAYER} round them")
    print(f"{'net':<4} {'tap (um)':<38} {'mA':>7} {'cuts needed':>11} {'array':>6} {'share':>6}")
    short = 0
    for net, box, milliamperes in rows:
        current = POWER_FACTOR * milliamperes
        needed = max(1, math.ceil(current / limit))
        columns = cuts_across(box[2] - box[0], rule)
        array = columns * cuts_across(box[3] - box[1], rule)
        share = current / (array * limit) if array else float("inf")
        where = "({:.2f}, {:.2f})-({:.2f}, {:.2f})".format(*box)
        print(f"{net:<4} {where:<38} {current:7.3f} {needed:11d} {columns}x{array // columns if columns else 0:<4}"
              f" {100 * share:5.1f}%")
        if needed > array:
            short += 1
    if short:
        print(f"FAIL: {short} tap{'s' if short > 1 else ''} too small for the {CHIP_CUT} array that the current needs")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL: the check stopped: {type(error).__name__}: {error}")
        sys.exit(2)

#!/usr/bin/env python3
import argparse
import bisect
import csv
import glob
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import def_statements
from current_limits import DERATING, TECH_LEF, pdngen_cuts, read_def_vias, read_technology, read_via_pads

POWER_FACTOR = 1.25
NETS = ("VDD", "VSS")
WIRE_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
CUT_LAYERS = ("Via1", "Via2", "Via3", "Via4", "TopVia1")
MACRO_LEF_DIR = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef")
CELL_LEF = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
MACRO_PIN_LAYER = "Metal4"
MACRO_CUT_LAYER = "Via4"
CELL_PIN_LAYER = "Metal1"
COLUMNS = ("Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current")
TILE_UM = 50.0
TOLERANCE_UM = 1e-3
# the IR solver may move a via's node onto a node of its wire, by 2 um at most in this grid
MATCH_UM = 3.0


def tiles(left, bottom, right, top):
    return [(i, j) for i in range(math.floor(left / TILE_UM), math.floor(right / TILE_UM) + 1)
            for j in range(math.floor(bottom / TILE_UM), math.floor(top / TILE_UM) + 1)]


def add_box(index, box, owner):
    for tile in tiles(*box):
        index.setdefault(tile, []).append((box, owner))


def holds(box, points):
    left, bottom, right, top = box
    return all(left - TOLERANCE_UM <= x <= right + TOLERANCE_UM and bottom - TOLERANCE_UM <= y <= top + TOLERANCE_UM
               for x, y in points)


def boxes_at(index, points):
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    return [(box, owner) for box, owner in index.get((math.floor(x / TILE_UM), math.floor(y / TILE_UM)), [])
            if holds(box, points)]


def across(box, points):
    # a slanted segment or a lone node takes the shape's narrow side
    width, height = box[2] - box[0], box[3] - box[1]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        if abs(y1 - y0) <= TOLERANCE_UM and abs(x1 - x0) > TOLERANCE_UM:
            return height
        if abs(x1 - x0) <= TOLERANCE_UM and abs(y1 - y0) > TOLERANCE_UM:
            return width
    return min(width, height)


def place(box, master, location, orientation):
    width, height = master["size"]
    origin = master["origin"]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (width - x, height - y),
            "FN": lambda x, y: (width - x, y), "FS": lambda x, y: (x, height - y),
            "W": lambda x, y: (height - y, x), "E": lambda x, y: (y, width - x),
            "FW": lambda x, y: (height - y, width - x), "FE": lambda x, y: (y, x)}[orientation]
    corners = [turn(x + origin[0], y + origin[1]) for x in (box[0], box[2]) for y in (box[1], box[3])]
    return (location[0] + min(x for x, _ in corners), location[1] + min(y for _, y in corners),
            location[0] + max(x for x, _ in corners), location[1] + max(y for _, y in corners))


def dbu_of(path):
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                return float(line.split()[3])
            if line.startswith("COMPONENTS "):
                break
    raise ValueError(f"no UNITS DISTANCE MICRONS in {path}")


def read_grid(path, dbu, vias):
    shapes = {net: {layer: {} for layer in WIRE_LAYERS} for net in NETS}
    cuts = {net: {layer: {} for layer in CUT_LAYERS} for net in NETS}
    pins = {net: {"*": set(), "instances": set()} for net in NETS}
    found = set()
    for text in def_statements(path, "SPECIALNETS"):
        net = text.split()[1].replace("\\", "")
        if net not in NETS:
            continue
        found.add(net)
        head = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD|USE)", text)[0]
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            if instance == "*":
                pins[net]["*"].add(pin)
            elif instance != "PIN":
                pins[net]["instances"].add((instance.replace("\\", ""), pin))
        for segment in re.split(r"\+ (?:ROUTED|FIXED|COVER) | NEW ", text)[1:]:
            words = segment.split()
            points = [(float(x) if x != "*" else None, float(y) if y != "*" else None)
                      for x, y in re.findall(r"\( (\S+) (\S+)(?: \d+)? \)", segment)]
            for index in range(1, len(points)):
                points[index] = (points[index][0] if points[index][0] is not None else points[index - 1][0],
                                 points[index][1] if points[index][1] is not None else points[index - 1][1])
            via = [word for word in words if word in vias]
            if via:
                cut, count = vias[via[0]]
                if pdngen_cuts(via[0]) not in (None, count):
                    raise ValueError(f"via {via[0]} has {count} cuts in the DEF, unlike its name")
                if cut not in CUT_LAYERS:
                    raise ValueError(f"{net}: via {via[0]} on {cut}, a cut layer that the check does not judge")
                x, y = points[-1][0] / dbu, points[-1][1] / dbu
                add_box(cuts[net][cut], (x - MATCH_UM, y - MATCH_UM, x + MATCH_UM, y + MATCH_UM),
                        (x, y, via[0], count))
            if len(points) < 2:
                if not via:
                    raise ValueError(f"{net}: can't read the shape '{segment.strip()[:80]}'")
                continue
            if words[0] not in WIRE_LAYERS:
                raise ValueError(f"{net}: wire on {words[0]}, a layer that the check does not judge")
            half = float(words[1]) / dbu / 2
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                box = (min(x0, x1) / dbu - half, min(y0, y1) / dbu - half,
                       max(x0, x1) / dbu + half, max(y0, y1) / dbu + half)
                add_box(shapes[net][words[0]], box, words[0])
    missing = [net for net in NETS if net not in found]
    if missing:
        raise ValueError(f"no special net {', '.join(missing)} in {path}")
    return shapes, cuts, pins


def read_masters(paths, layer):
    masters = {}
    for path in paths:
        name = pin = current = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "origin": (0.0, 0.0), "pins": {}}
                elif name and not pin and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and not pin and words[0] == "ORIGIN":
                    masters[name]["origin"] = (float(words[1]), float(words[2]))
                elif name and words[0] == "PIN":
                    pin, current = words[1], None
                elif pin and words[0] == "LAYER":
                    current = words[1]
                elif pin and current == layer and words[0] == "RECT":
                    masters[name]["pins"].setdefault(pin, []).append(tuple(float(n) for n in words[1:5]))
                elif pin and current == layer and words[0] == "POLYGON":
                    raise ValueError(f"{path}: {name} pin {pin} has a {layer} polygon, which is not read")
                elif pin and words[0] == "END" and words[1:2] == [pin]:
                    pin = current = None
    if not masters:
        raise ValueError(f"no macro in {', '.join(paths) or 'no LEF'}")
    return masters


def supply_pins(master, instance, net, pins):
    return [(pin, rects) for pin, rects in master["pins"].items()
            if pin in pins[net]["*"] or (instance, pin) in pins[net]["instances"]]


def read_components(path, dbu, macros, cells, pins):
    macro_shapes = {net: {} for net in NETS}
    macro_pins = {net: set() for net in NETS}
    rows = {}
    for text in def_statements(path, "COMPONENTS"):
        words = text.split()
        if words[2] not in macros and words[2] not in cells:
            continue
        placement = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not placement:
            raise ValueError(f"{words[1]} is not placed in {path}")
        instance = words[1].replace("\\", "")
        location = (float(placement.group(1)) / dbu, float(placement.group(2)) / dbu)
        if words[2] in cells:
            rows.setdefault(round(location[1], 3), []).append((location[0], instance, words[2], placement.group(3)))
            continue
        master = macros[words[2]]
        for net in NETS:
            for pin, rects in supply_pins(master, instance, net, pins):
                macro_pins[net].add((instance, pin))
                for rect in rects:
                    add_box(macro_shapes[net], place(rect, master, location, placement.group(3)), (instance, pin))
    missing = [net for net in NETS if not macro_pins[net]]
    if missing:
        raise ValueError(f"no macro supply pin on {MACRO_PIN_LAYER} of {', '.join(missing)} in {path}")
    for row in rows.values():
        row.sort()
    return macro_shapes, macro_pins, rows


class CellPins:
    def __init__(self, rows, cells, pins):
        self.rows = rows
        self.keys = sorted(rows)
        self.cells = cells
        self.pins = pins
        self.reach = max(max(master["size"][1] for master in cells.values()), 1.0) + 1.0
        self.widest = max(master["size"][0] for master in cells.values()) + 1.0
        self.placed = {}

    def at(self, net, point):
        x, y = point
        found = []
        for key in self.keys[bisect.bisect_left(self.keys, y - self.reach):bisect.bisect_right(self.keys, y + 1.0)]:
            row = self.rows[key]
            end = bisect.bisect_right(row, (x + TOLERANCE_UM, chr(0x10FFFF)))
            for left, instance, name, orientation in row[max(0, end - 3):end]:
                if left < x - self.widest:
                    continue
                if (instance, net) not in self.placed:
                    master = self.cells[name]
                    self.placed[(instance, net)] = [(place(rect, master, (left, key), orientation), (instance, pin))
                                                    for pin, rects in supply_pins(master, instance, net, self.pins)
                                                    for rect in rects]
                found += [(box, owner) for box, owner in self.placed[(instance, net)] if holds(box, (point,))]
        return found


def macro_pin_arrays(macro_shapes, cuts):
    # every supply pin shape of a macro must hold a Via4 array of its net
    found = {}
    for net in NETS:
        boxes = {(box, owner) for entries in macro_shapes[net].values() for box, owner in entries}
        arrays = set()
        bare = []
        for box, owner in sorted(boxes):
            held = {(x, y) for tile in tiles(*box) for _, (x, y, _, _) in cuts[net][MACRO_CUT_LAYER].get(tile, [])
                    if holds(box, ((x, y),))}
            arrays |= held
            if not held:
                bare.append((owner, box))
        found[net] = (len(boxes), len(arrays), bare)
    return found


def read_currents(path):
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [name.strip() for name in next(reader, [])]
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise ValueError(f"{path} has no column {', '.join(missing)}: header {header}")
        index = [header.index(name) for name in COLUMNS]
        for number, row in enumerate(reader, 2):
            try:
                fields = [row[i] for i in index]
                yield (number, fields[0], float(fields[1]), float(fields[2]),
                       fields[3], float(fields[4]), float(fields[5]), float(fields[6]))
            except (IndexError, ValueError):
                raise ValueError(f"{path} line {number} can't be parsed: {','.join(row)}")


def nearest_via(cuts, points):
    best = None
    for x, y in points:
        for _, via in boxes_at(cuts, ((x, y),)):
            distance = math.hypot(via[0] - x, via[1] - y)
            if distance <= MATCH_UM and (best is None or distance < best[0]):
                best = (distance, via)
    return best[1] if best else None


def read_run(run_dir):
    with open(os.path.join(run_dir, "report.json")) as stream:
        report = json.load(stream)
    power = report.get("checks", {}).get("power", {})
    total = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    corner = re.search(r"corner ([\w.]+)", total[0]) if total else None
    milliwatts = power.get("figures", {}).get("power_mw", {}).get("value")
    if not corner or milliwatts is None:
        raise ValueError(f"{run_dir}/report.json has no power total with its corner")
    return corner.group(1), milliwatts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run_dir", help="a sign-off run's folder, with report.json and ir/NET.current.csv")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--corner", help="the power corner that the run must have used")
    parser.add_argument("--lef", default=TECH_LEF)
    parser.add_argument("--cell-lef", default=CELL_LEF)
    parser.add_argument("--macro-lef-dir", default=MACRO_LEF_DIR)
    arguments = parser.parse_args()
    groups = WIRE_LAYERS + CUT_LAYERS + ("macro pins", "macro vias")
    elements = {}
    worst = {}
    over = {}

    def record(group, net, where, milliamperes, size, density, limit):
        elements[(group, net)] = elements.get((group, net), 0) + 1
        share = density / limit
        over[group] = over.get(group, 0) + (share > 1)
        if group not in worst or share > worst[group][-1]:
            worst[group] = (net, where, milliamperes, size, density, limit, share)

    try:
        corner, milliwatts = read_run(arguments.run_dir)
        if arguments.corner and corner != arguments.corner:
            raise ValueError(f"{arguments.run_dir} was run at the power corner {corner}, not {arguments.corner}")
        layers, vias = read_technology(arguments.lef)
        vias.update(read_def_vias(arguments.def_file, layers))
        pads = read_via_pads(arguments.lef, arguments.def_file, layers)
        order = list(layers)
        missing = [layer for layer in WIRE_LAYERS + CUT_LAYERS if "limit" not in layers.get(layer, {})]
        if missing:
            raise ValueError(f"no DCCURRENTDENSITY for {', '.join(missing)} in {arguments.lef}")
        dbu = dbu_of(arguments.def_file)
        shapes, cuts, pins = read_grid(arguments.def_file, dbu, vias)
        macros = read_masters(sorted(glob.glob(os.path.join(arguments.macro_lef_dir, "*.lef"))), MACRO_PIN_LAYER)
        cells = read_masters([arguments.cell_lef], CELL_PIN_LAYER)
        macro_shapes, macro_pins, rows = read_components(arguments.def_file, dbu, macros, cells, pins)
        cell_pins = CellPins(rows, cells, pins)
        pin_arrays = macro_pin_arrays(macro_shapes, cuts)

        for net in NETS:
            path = os.path.join(arguments.run_dir, "ir", f"{net}.current.csv")
            wire_nodes = set()
            through = {}
            landings = {}
            fed_pins = set()

            # wires, and vias summed over the rows of each array
            for number, layer0, x0, y0, layer1, x1, y1, amperes in read_currents(path):
                for layer in (layer0, layer1):
                    if layer not in WIRE_LAYERS:
                        raise ValueError(f"{path} line {number}: a node on {layer}, which the check does not judge")
                milliamperes = POWER_FACTOR * abs(amperes) * 1e3
                points = ((x0, y0), (x1, y1))
                if layer0 == layer1:
                    wire_nodes.update(((layer0, x0, y0), (layer0, x1, y1)))
                    limit = layers[layer0]["limit"]
                    where = f"({x0:.2f}, {y0:.2f})-({x1:.2f}, {y1:.2f})"
                    widths = [(across(box, points), "") for box, _ in boxes_at(shapes[net][layer0], points)]
                    if layer0 == MACRO_PIN_LAYER:
                        owners = [(across(box, points), f" {instance} {pin}")
                                  for box, (instance, pin) in boxes_at(macro_shapes[net], points)]
                        if owners:
                            width, owner = max(owners)
                            record("macro pins", net, owner[1:] + " " + where, milliamperes, f"{width:g} um",
                                   milliamperes / width, limit)
                            widths += owners
                    if not widths and layer0 == CELL_PIN_LAYER:
                        # the solver meshes the rails together with the cells' own supply pins, so a segment
                        # that leaves the rail is given the narrowest shape that holds either of its ends
                        ends = [(box, "") for point in points for box, _ in boxes_at(shapes[net][layer0], (point,))]
                        ends += [(box, f" {instance} {pin}") for point in points
                                 for box, (instance, pin) in cell_pins.at(net, point)]
                        if all(any(holds(box, (point,)) for box, _ in ends) for point in points):
                            widths = [min((min(box[2] - box[0], box[3] - box[1]), owner) for box, owner in ends)]
                    if not widths:
                        raise ValueError(f"{path} line {number}: no {net} shape on {layer0} holds {where}")
                    width, owner = max(widths)
                    record(layer0, net, where + owner, milliamperes, f"{width:g} um", milliamperes / width, limit)
                    continue
                low, high = sorted((order.index(layer0), order.index(layer1)))
                if high - low != 2:
                    raise ValueError(f"{path} line {number}: {layer0} to {layer1} is neither a wire nor one via")
                cut = order[low + 1]
                via = nearest_via(cuts[net][cut], points)
                if via is None:
                    raise ValueError(f"{path} line {number}: no {net} {cut} via within {MATCH_UM} um of ({x0}, {y0})")
                through[(cut, via)] = through.get((cut, via), 0.0) + milliamperes
                for layer, x, y in ((layer0, x0, y0), (layer1, x1, y1)):
                    side = "below" if order.index(layer) == high else "above"
                    landing = landings.setdefault((layer, x, y), {"below": 0.0, "above": 0.0, "vias": set()})
                    landing[side] += milliamperes
                    landing["vias"].add(via[2])

            for (cut, (x, y, name, count)), milliamperes in through.items():
                where = f"({x:.2f}, {y:.2f}) {name}"
                limit = layers[cut]["limit"]
                record(cut, net, where, milliamperes, f"{count} cuts", milliamperes / count, limit)
                owners = [owner for _, owner in boxes_at(macro_shapes[net], ((x, y),))
                          ] if cut == MACRO_CUT_LAYER else []
                if owners:
                    fed_pins.update(owners)
                    record("macro vias", net, f"{owners[0][0]} {owners[0][1]} {where}", milliamperes, f"{count} cuts",
                           milliamperes / count, limit)

            # via stack landings, and macro pins fed at one node
            for (layer, x, y), landing in landings.items():
                if (layer, x, y) in wire_nodes:
                    continue
                milliamperes = max(landing["below"], landing["above"])
                limit = layers[layer]["limit"]
                node = ((x, y),)
                widths = [(across(pads[via][layer], node), "") for via in landing["vias"]
                          if layer in pads.get(via, {})]
                widths += [(across(box, node), "") for box, _ in boxes_at(shapes[net][layer], node)]
                where = f"({x:.2f}, {y:.2f}) landing"
                if layer == MACRO_PIN_LAYER:
                    owners = [(across(box, node), f"{instance} {pin}")
                              for box, (instance, pin) in boxes_at(macro_shapes[net], node)]
                    if owners:
                        width, owner = max(owners)
                        where = f"{owner} ({x:.2f}, {y:.2f}) node"
                        record("macro pins", net, where, milliamperes, f"{width:g} um", milliamperes / width, limit)
                        widths.append((width, ""))
                if not widths:
                    raise ValueError(f"{path}: no via pad or {net} shape on {layer} holds ({x}, {y})")
                width = max(widths)[0]
                record(layer, net, where, milliamperes, f"{width:g} um", milliamperes / width, limit)

            unfed = sorted(macro_pins[net] - fed_pins)
            if unfed:
                raise ValueError(f"{path}: no {MACRO_CUT_LAYER} current into "
                                 f"{', '.join(f'{instance} {pin}' for instance, pin in unfed[:6])}"
                                 f"{' and more' if len(unfed) > 6 else ''}")
        missing = [f"{net} {group}" for net in NETS for group in groups if (group, net) not in elements]
        if missing:
            raise ValueError(f"no element on {', '.join(missing)} in the current files of {arguments.run_dir}")
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL: can't read the inputs: {error}")
        return 2

    # worst element of each layer, and of the macros' supply pins
    for group in groups:
        net, where, milliamperes, size, density, limit, share = worst[group]
        unit = "mA/cut" if size.endswith("cuts") else "mA/um"
        counts = " + ".join(f"{elements[(group, n)]} {n}" for n in NETS)
        print(f"{group:<10} {counts} elements, worst {net} {where}: {milliamperes:.4f} mA on {size},"
              f" {density:.4f} {unit} against {limit:.3g}, share {100 * share:.1f}%, {over[group]} over")
    print(f"read {arguments.run_dir}: power corner {corner}, {milliwatts:.2f} mW; currents {POWER_FACTOR} times"
          f" its own, limits {100 * DERATING:.0f}% of the technology LEF's DCCURRENTDENSITY (share of that limit)")
    print("a via array's current is shared by the cuts that the DEF's VIAS section counts; a landing that joins"
          " vias and no wire carries the larger of its via currents across its widest pad or wire; a Metal1 segment"
          " that leaves its rail is taken at the narrowest rail or cell pin shape at its ends")
    for net in NETS:
        count, arrays, bare = pin_arrays[net]
        print(f"macro supply pins of {net}: {count} shapes, {arrays} {MACRO_CUT_LAYER} arrays on them,"
              f" {len(bare)} shapes without one")
        for (instance, pin), box in bare[:4]:
            print(f"  {instance} {pin} ({box[0]:.2f}, {box[1]:.2f})-({box[2]:.2f}, {box[3]:.2f}) has no {MACRO_CUT_LAYER} array")
    bare_total = sum(len(pin_arrays[net][2]) for net in NETS)
    if bare_total:
        print(f"FAIL: {bare_total} macro supply pin shapes without a {MACRO_CUT_LAYER} array")
        return 1
    total = sum(over[group] for group in WIRE_LAYERS + CUT_LAYERS)
    if total:
        print(f"FAIL: {total} element{'s' if total > 1 else ''} over the limit")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL: the check stopped: {type(error).__name__}: {error}")
        sys.exit(2)

#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import def_statements
from current_limits import DERATING, TECH_LEF, pdngen_cuts, read_def_vias, read_technology

POWER_FACTOR = 1.25
WIRE_LAYERS = ("Metal5", "TopMetal1")
CUT_LAYERS = ("Via4", "TopVia1")
COLUMNS = ("Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current")
TILE_UM = 50.0
# the IR solver may move a via's node onto a node of its wire, by 2 um at most in this grid
MATCH_UM = 3.0


def tiles(left, bottom, right, top):
    return [(i, j) for i in range(math.floor(left / TILE_UM), math.floor(right / TILE_UM) + 1)
            for j in range(math.floor(bottom / TILE_UM), math.floor(top / TILE_UM) + 1)]


def read_grid(path, net, layers, vias):
    dbu = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
                break
    shapes = {layer: {} for layer in WIRE_LAYERS}
    cuts = {layer: {} for layer in CUT_LAYERS}
    found = False
    for text in def_statements(path, "SPECIALNETS"):
        if text.split()[1].replace("\\", "") != net:
            continue
        found = True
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
                if cut in cuts:
                    x, y = points[-1][0] / dbu, points[-1][1] / dbu
                    for tile in tiles(x, y, x, y):
                        cuts[cut].setdefault(tile, []).append((x, y, via[0], count))
            if words[0] not in shapes or len(points) < 2:
                if words[0] in shapes and not via:
                    raise ValueError(f"{net}: can't read the {words[0]} shape '{segment.strip()[:80]}'")
                continue
            half = float(words[1]) / dbu / 2
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                box = (min(x0, x1) / dbu - half, min(y0, y1) / dbu - half,
                       max(x0, x1) / dbu + half, max(y0, y1) / dbu + half)
                for tile in tiles(*box):
                    shapes[words[0]].setdefault(tile, []).append(box)
    if not found:
        raise ValueError(f"no special net {net} in {path}")
    return shapes, cuts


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
                yield (fields[0], float(fields[1]), float(fields[2]),
                       fields[3], float(fields[4]), float(fields[5]), float(fields[6]))
            except (IndexError, ValueError):
                raise ValueError(f"{path} line {number} can't be parsed: {','.join(row)}")


def wire_width(shapes, x0, y0, x1, y1):
    tolerance = 1e-3
    widths = []
    for left, bottom, right, top in shapes.get((math.floor((x0 + x1) / 2 / TILE_UM),
                                                math.floor((y0 + y1) / 2 / TILE_UM)), []):
        if all(left - tolerance <= x <= right + tolerance and bottom - tolerance <= y <= top + tolerance
               for x, y in ((x0, y0), (x1, y1))):
            widths.append(top - bottom if abs(x1 - x0) >= abs(y1 - y0) else right - left)
    return max(widths) if widths else None


def nearest_via(cuts, points):
    best = None
    for x, y in points:
        for via in [v for tile in tiles(x - MATCH_UM, y - MATCH_UM, x + MATCH_UM, y + MATCH_UM)
                    for v in cuts.get(tile, [])]:
            distance = math.hypot(via[0] - x, via[1] - y)
            if distance <= MATCH_UM and (best is None or distance < best[0]):
                best = (distance, via)
    return best[1] if best else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("current_files", nargs="+", help="NET.current.csv of the sign-off's IR run")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", default=TECH_LEF)
    arguments = parser.parse_args()
    nets = [os.path.basename(path).split(".")[0] for path in arguments.current_files]
    worst = {}
    counts = {}
    over = {}

    def record(layer, net, where, milliamperes, size, density):
        counts[(layer, net)] = counts.get((layer, net), 0) + 1
        over[layer] = over.get(layer, 0) + (density > layers[layer]["limit"])
        if layer not in worst or density > worst[layer][4]:
            worst[layer] = (net, where, milliamperes, size, density)

    try:
        layers, vias = read_technology(arguments.lef)
        vias.update(read_def_vias(arguments.def_file, layers))
        order = list(layers)
        missing = [layer for layer in WIRE_LAYERS + CUT_LAYERS if "limit" not in layers.get(layer, {})]
        if missing:
            raise ValueError(f"no DCCURRENTDENSITY for {', '.join(missing)} in {arguments.lef}")
        for path, net in zip(arguments.current_files, nets):
            shapes, cuts = read_grid(arguments.def_file, net, layers, vias)

            # wires, and vias summed over the rows of each array
            through = {}
            for layer0, x0, y0, layer1, x1, y1, amperes in read_currents(path):
                if layer0 not in layers or layer1 not in layers:
                    raise ValueError(f"{path}: layer {layer0} or {layer1} is not in {arguments.lef}")
                milliamperes = POWER_FACTOR * abs(amperes) * 1e3
                if layer0 == layer1 and layer0 in WIRE_LAYERS:
                    width = wire_width(shapes[layer0], x0, y0, x1, y1)
                    if width is None:
                        raise ValueError(f"{path}: no {net} shape on {layer0} holds ({x0}, {y0})-({x1}, {y1})")
                    record(layer0, net, f"({x0:.2f}, {y0:.2f})-({x1:.2f}, {y1:.2f})", milliamperes,
                           f"{width:g} um", milliamperes / width)
                elif abs(order.index(layer0) - order.index(layer1)) == 2:
                    cut = order[(order.index(layer0) + order.index(layer1)) // 2]
                    if cut not in CUT_LAYERS:
                        continue
                    via = nearest_via(cuts[cut], ((x0, y0), (x1, y1)))
                    if via is None:
                        raise ValueError(f"{path}: no {net} {cut} via within {MATCH_UM} um of ({x0}, {y0})")
                    through[(cut, via)] = through.get((cut, via), 0.0) + milliamperes
            for (cut, (x, y, name, count)), milliamperes in through.items():
                record(cut, net, f"({x:.2f}, {y:.2f}) {name}", milliamperes, f"{count} cuts", milliamperes / count)
        missing = [f"{net} {layer}" for net in nets for layer in WIRE_LAYERS + CUT_LAYERS if (layer, net) not in counts]
        if missing:
            raise ValueError(f"no element on {', '.join(missing)}")
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL: can't read the inputs: {error}")
        return 2

    # worst element of each layer
    for layer in WIRE_LAYERS + CUT_LAYERS:
        net, where, milliamperes, size, density = worst[layer]
        unit = "mA/um" if layer in WIRE_LAYERS else "mA/cut"
        limit = layers[layer]["limit"]
        elements = " + ".join(f"{counts[(layer, n)]} {n}" for n in nets)
        print(f"{layer:<10} {elements} elements, worst {net} {where}: {milliamperes:.3f} mA on {size},"
              f" {density:.3f} {unit} against {limit:.3g}, margin {100 * (1 - density / limit):.1f}%,"
              f" {over[layer]} over")
    print(f"currents {POWER_FACTOR} times the sign-off's, limits {100 * DERATING:.0f}% of the technology LEF's"
          f" DCCURRENTDENSITY, each via array's current shared by its cuts as the DEF's VIAS section counts them")
    total = sum(over.values())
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

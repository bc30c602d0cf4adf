#!/usr/bin/env python3
"""Distance of each BIST collar's placed cells (its region's group: compare cone, stage registers and
fail bit) from the centre of its 64 read data registers, in a routed or placed DEF."""
import argparse
import re
import statistics
import sys


def read_def(path):
    text = open(path).read()
    try:
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        groups = text[text.index("\nGROUPS"):text.index("END GROUPS")]
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    except (ValueError, AttributeError):
        raise ValueError(f"{path}: no COMPONENTS, GROUPS or UNITS section")
    places = {}
    for match in re.finditer(r"- (\S+) (\S+)\s+(?:\+ SOURCE \S+\s+)?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        places[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
    members = {}
    for entry in groups.split("\n    - ")[1:]:
        fields = entry.replace(";", " ").split()
        name = fields[0]
        cells = []
        for field in fields[1:]:
            if field == "+":
                break
            cells.append(field)
        members[name] = cells
    return places, members


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=300.0)
    arguments = parser.parse_args()
    try:
        places, groups = read_def(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 2
    collars = {name: cells for name, cells in groups.items() if name.startswith("collar_")}
    if len(collars) != 10:
        print(f"FAIL: {len(collars)} collar groups in {arguments.def_file}, 10 expected")
        return 1
    all_distances = []
    far = []
    print(f"{'collar':22s} {'cells':>5s} {'median um':>10s} {'farthest um':>12s}")
    for name in sorted(collars):
        kind, index = re.match(r"collar_(grid_bank|line_sram)_(\d+)$", name).groups()
        prefix = f"u_{kind}\\[{index}\\]"
        readers = [place for cell, place in places.items() if re.match(re.escape(prefix) + r"\.rdata\\\[\d+\\\]", cell)]
        if len(readers) != 64:
            print(f"FAIL: {name}: {len(readers)} read data registers, 64 expected")
            return 1
        centre = (sum(x for x, _ in readers) / 64, sum(y for _, y in readers) / 64)
        distances = []
        for cell in collars[name]:
            if cell not in places:
                print(f"FAIL: {name}: member {cell} is not placed")
                return 1
            x, y = places[cell]
            distance = abs(x - centre[0]) + abs(y - centre[1])
            distances.append(distance)
            if distance > arguments.limit:
                far.append((name, cell, distance))
        all_distances += distances
        print(f"{name:22s} {len(distances):5d} {statistics.median(distances):10.1f} {max(distances):12.1f}")
    print(f"{'all':22s} {len(all_distances):5d} {statistics.median(all_distances):10.1f} {max(all_distances):12.1f}")
    for name, cell, distance in far:
        print(f"over {arguments.limit:g} um: {name} {cell} {distance:.1f} um")
    print(f"{len(far)} cells over {arguments.limit:g} um from their read data registers' centre")
    return 1 if far else 0


if __name__ == "__main__":
    sys.exit(main())

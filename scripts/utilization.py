#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import GRID, LINE, def_statements, read_lef

TARGET = 0.54
TOLERANCE = 0.01
FILL = re.compile(r"sg13g2_(fill|decap)_")


def read_sites(paths):
    sites = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["SITE"] and len(words) == 2:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sites[name] = (float(words[1]), float(words[3]))
                    name = None
    return sites


def read_rows(path):
    dbu = None
    rows = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = float(words[3])
            elif words[:1] == ["ROW"]:
                # ROW name site x y orient DO columns BY lines STEP dx dy
                rows.append((words[2], float(words[3]), float(words[4]), int(words[7]), int(words[9]),
                             float(words[11]), float(words[12])))
            elif words[:1] == ["COMPONENTS"]:
                break
    return dbu, rows


def core_area(rows, sites, dbu):
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, columns, lines, step_x, step_y in rows:
        width, height = sites[site]
        left = min(left, x / dbu)
        bottom = min(bottom, y / dbu)
        right = max(right, (x + (columns - 1) * step_x) / dbu + width)
        top = max(top, (y + (lines - 1) * step_y) / dbu + height)
    return right - left, top - bottom


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()
    lefs = arguments.lef or [
        os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"),
        os.path.expandvars(f"$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{GRID}.lef"),
        os.path.expandvars(f"$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{LINE}.lef"),
    ]

    try:
        masters = read_lef(lefs)
        sites = read_sites(lefs)
        dbu, rows = read_rows(arguments.def_file)
        components = [text.split()[2] for text in def_statements(arguments.def_file, "COMPONENTS")]
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL: can't read the inputs: {error}")
        return 2
    if not dbu or not rows or not components:
        print("FAIL: the DEF has no UNITS, ROW or COMPONENTS")
        return 2
    unknown = sorted({site for site, *_ in rows} - set(sites)) + sorted(set(components) - set(masters))
    if unknown:
        print(f"FAIL: no LEF for {', '.join(unknown[:5])}")
        return 2

    # areas
    macro_area = cell_area = 0.0
    macros = cells = fill = 0
    for master in components:
        width, height = masters[master]["size"]
        if FILL.match(master):
            fill += 1
        elif master in (GRID, LINE):
            macro_area += width * height
            macros += 1
        else:
            cell_area += width * height
            cells += 1
    width, height = core_area(rows, sites, dbu)
    share = (macro_area + cell_area) / (width * height)

    print(f"core      {width:.2f} x {height:.2f} um = {width * height:,.0f} um2 ({len(rows)} rows)")
    print(f"macros    {macros}, {macro_area:,.0f} um2")
    print(f"cells     {cells}, {cell_area:,.0f} um2 ({fill} fill and decap cells left out)")
    print(f"utilization {100 * share:.2f}%, target {100 * TARGET:.0f}% +- {100 * TOLERANCE:.0f} point")
    if abs(share - TARGET) > TOLERANCE:
        print(f"FAIL: utilization {100 * share:.2f}% is outside {100 * TARGET:.0f}% +- {100 * TOLERANCE:.0f}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL: the check stopped: {type(error).__name__}: {error}")
        sys.exit(2)

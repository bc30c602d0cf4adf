#!/usr/bin/env python3
"""reStructuredText tables of the power breakdown (power_breakdown.py --json) of the refresh, streaming and
idle windows: by group, by unit, and the clock gates' enable duty, for one layout or before and after.

    power_tables.py BEFORE_DIR [AFTER_DIR] [--labels "release 2.0" "release 2.1"]

Each folder holds refresh.json, stream.json and idle.json. Exit code 2 when one is missing or unreadable."""
import argparse
import json
import os
import sys

WINDOWS = ("refresh", "stream", "idle")
TITLES = {"refresh": "refresh", "stream": "streaming", "idle": "idle"}
GROUPS = ("clock tree buffers and nets", "clock gates and gated nets", "register clock pins",
          "register internal and data", "combinational logic", "SRAM macros", "leakage")


def load(folder):
    data = {}
    for window in WINDOWS:
        path = os.path.join(folder, f"{window}.json")
        with open(path) as stream:
            data[window] = json.load(stream)
        if data[window].get("window") != window:
            raise ValueError(f"{path} is the breakdown of window {data[window].get('window')}")
    return data


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def unit_total(data, window, unit):
    return sum(data[window]["units"].get(unit, {}).values())


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folders", nargs="+", help="one or two folders of breakdown JSON files")
    parser.add_argument("--labels", nargs="+", help="a label for each folder")
    parser.add_argument("--gates", action="store_true",
                        help="print each clock gate's enable duty in each window instead, as plain text")
    arguments = parser.parse_args(argv)
    if len(arguments.folders) > 2:
        parser.error("one or two folders")
    labels = arguments.labels or [os.path.basename(os.path.dirname(os.path.abspath(f))) for f in arguments.folders]
    if len(labels) != len(arguments.folders):
        parser.error("one label for each folder")
    try:
        sets = [load(folder) for folder in arguments.folders]
    except (OSError, ValueError) as error:
        print(f"power_tables: {error}")
        return 2

    if arguments.gates:
        for label, data in zip(labels, sets):
            print(f"# {label}: each clock gate, its unit, the registers and gates behind it, and the share of the")
            print("# window's cycles with its enable high (GATE pin) / with a clock edge passed (GCLK pin)")
            print(f"{'gate':58} {'unit':34} {'behind':>6} " + " ".join(f"{TITLES[w]:>17}" for w in WINDOWS))
            for gate in sorted(data["stream"]["gates"]):
                values = data["stream"]["gates"][gate]
                duty = " ".join(f"{data[w]['gates'][gate]['enable']:8.2%}/{data[w]['gates'][gate]['passed']:8.2%}"
                                for w in WINDOWS)
                print(f"{gate:58} {values['unit']:34} {values['registers']:6d} {duty}")
            print()
        return 0

    def cells(value_of):
        row = []
        for window in WINDOWS:
            values = [value_of(data, window) for data in sets]
            row += [f"{value:.3f}" for value in values]
            if len(values) == 2:
                row.append(f"{values[1] - values[0]:+.3f}")
        return row

    header = ["mW"]
    for window in WINDOWS:
        header += [f"{TITLES[window]}, {label}" for label in labels]
        if len(sets) == 2:
            header.append(f"{TITLES[window]}, change")

    print(table("Power by group (mW)", ["group"] + header[1:],
                [[group] + cells(lambda data, window, g=group: data[window]["groups"][g]) for group in GROUPS]
                + [["total"] + cells(lambda data, window: data[window]["total_mw"])]))
    print()
    units = []
    for data in sets:
        for window in WINDOWS:
            for unit in data[window]["units"]:
                if unit not in units:
                    units.append(unit)
    order = list(sets[0]["stream"]["units"])
    units.sort(key=lambda unit: -max(unit_total(data, window, unit) for data in sets for window in WINDOWS))
    print(table("Power by unit (mW), each unit's clock tree, gates' own power in the row of the gates",
                ["unit"] + header[1:],
                [[unit] + cells(lambda data, window, u=unit: unit_total(data, window, u)) for unit in units]))
    print()
    rows = []
    for unit in units:
        counts = [data["stream"]["registers"].get(unit) for data in sets]
        if not any(counts):
            continue
        row = [unit]
        for count in counts:
            row.append(f"{count[1]} of {count[0]}" if count else "")
        rows.append(row)
    print(table("Registers behind a clock gate, by unit", ["unit"] + labels, rows))
    print()
    rows = []
    for index, data in enumerate(sets):
        groups = {}
        for gate, values in data["stream"]["gates"].items():
            groups.setdefault(values["unit"], []).append(gate)
        for unit in sorted(groups):
            gates = groups[unit]
            duty = [sum(data[window]["gates"][gate]["passed"] for gate in gates) / len(gates) for window in WINDOWS]
            registers = sum(data["stream"]["gates"][gate]["registers"] for gate in gates)
            rows.append([labels[index], unit, str(len(gates)), str(registers)] + [f"{value:.1%}" for value in duty])
    print(table("Clock gates by unit: number, registers and nested gates behind them, and the mean share of clock "
                "edges that they pass in each window",
                ["layout", "unit", "gates", "behind them"] + [TITLES[window] for window in WINDOWS], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Scan capture timing report from the timer's outputs at each corner."""

import argparse
import hashlib
import pathlib
import re
import sys

FIGURES = ("setup_worst_slack", "setup_tns", "hold_worst_slack", "hold_tns")
PATH_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
END_LINE = re.compile(r"^(\S+)\s.*\s(-?\d+\.\d+) \((MET|VIOLATED)\)\s*$")


class Refused(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


def read(path):
    if not path.is_file():
        raise Refused(f"{path} is missing")
    return path.read_text()


def figures(folder):
    found = {}
    for line in read(folder / "figures.txt").splitlines():
        words = line.split()
        if len(words) != 2 or words[0] not in FIGURES:
            raise Refused(f"{folder / 'figures.txt'}: unparsed line '{line}'")
        try:
            found[words[0]] = float(words[1])
        except ValueError:
            raise Refused(f"{folder / 'figures.txt'}: {words[0]} is '{words[1]}', not a number")
    missing = [name for name in FIGURES if name not in found]
    if missing:
        raise Refused(f"{folder / 'figures.txt'} lacks {', '.join(missing)}")
    return found


def gaps(folder):
    """check_setup's warnings, less the inputs that reach no cell."""
    unloaded = set(read(folder / "unloaded_inputs.txt").split())
    problems = []
    accepted = []
    warning = None
    items = []
    for line in read(folder / "check_setup.rpt").splitlines() + ["Warning: end"]:
        if not line.strip():
            continue
        if line[0].isspace():
            if warning is None:
                raise Refused(f"{folder / 'check_setup.rpt'}: unparsed line '{line}'")
            items.append(line.strip())
            continue
        if not line.startswith("Warning:"):
            raise Refused(f"{folder / 'check_setup.rpt'}: unparsed line '{line}'")
        if warning is not None:
            if "unconstrained endpoints" in warning:
                accepted += [item for item in items if item in unloaded]
                items = [item for item in items if item not in unloaded]
                if items:
                    problems.append(f"{len(items)} unconstrained endpoints, such as {', '.join(items[:4])}")
            else:
                problems.append(f"check_setup: {warning[len('Warning:'):].strip()} {', '.join(items[:4])}")
        warning, items = line, []
    return problems, sorted(accepted)


def paths(report):
    """Each path of a full report: ends, kind, slack, clock arrivals and the slowest cells of its data path."""
    found = []
    for block in re.split(r"\n(?=Startpoint: )", read(report)):
        if not block.startswith("Startpoint: "):
            continue
        lines = block.splitlines()
        path = {"start": lines[0].split()[1], "kind": "", "group": "", "cells": [], "bound": None}
        for number, line in enumerate(lines):
            if line.startswith("Endpoint: "):
                path["end"] = line.split()[1]
                kind = line.split(None, 2)[2] if len(line.split()) > 2 else lines[number + 1]
                path["kind"] = kind.strip().strip("()")
            elif re.match(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(max|min)_delay\s*$", line):
                path["bound"] = float(line.split()[0])
            elif line.startswith("Path Group: "):
                path["group"] = line.split(": ", 1)[1]
            elif SLACK_LINE.match(line):
                path["slack"] = float(SLACK_LINE.match(line).group(1))
        arrival = block.find("data arrival time")
        launch = [PATH_LINE.match(line) for line in block[:arrival].splitlines()]
        launch = [match.groups() for match in launch if match]
        capture = [PATH_LINE.match(line) for line in block[arrival:].split("data required time")[0].splitlines()]
        capture = [match.groups() for match in capture if match]
        if "end" not in path or "slack" not in path or arrival < 0 or not launch:
            raise Refused(f"{report}: a path of {path['start']} could not be read")
        start_pins = [index for index, row in enumerate(launch) if row[3].startswith(path["start"] + "/")]
        first = start_pins[0] + 1 if len(start_pins) > 1 else 0
        path["launch_clock"] = float(launch[start_pins[0]][1]) if len(start_pins) > 1 else None
        path["capture_clock"] = float(capture[-1][1]) if capture else None
        path["data"] = float(launch[-1][1]) - float(launch[first][1]) + float(launch[first][0])
        cells = []
        for index in range(first, len(launch) - 1):
            delay, _, _, pin, cell = launch[index]
            instance = pin.rsplit("/", 1)[0]
            if launch[index + 1][3].rsplit("/", 1)[0] != instance and "/" in pin:
                cells.append((float(delay), instance, cell))
        path["cells"] = sorted(cells, reverse=True)[:3]
        path["end_pin"] = launch[-1][3]
        found.append(path)
    return sorted(found, key=lambda path: path["slack"])


def violators(report):
    ends = set()
    for line in read(report).splitlines():
        match = END_LINE.match(line)
        if match and float(match.group(2)) < 0:
            ends.add(match.group(1))
    return len(ends)


def describe(path):
    clocks = []
    if path["bound"] is not None:
        clocks.append(f"bound {path['bound']:.1f} ns without clock latency")
    else:
        if path["launch_clock"] is not None:
            clocks.append(f"launch clock {path['launch_clock']:.3f}")
        if path["capture_clock"] is not None:
            clocks.append(f"capture clock {path['capture_clock']:.3f}")
    clocks.append(f"data path {path['data']:.3f} ns")
    cells = ", ".join(f"{instance} ({cell}) {delay:.3f}" for delay, instance, cell in path["cells"])
    return (f"  {path['slack']:8.4f}  {path['start']} -> {path['end_pin']}\n"
            f"            {path['kind']}; group {path['group']}; {'; '.join(clocks)}\n"
            f"            slowest cells: {cells or 'none'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "FOLDER", "SPEF"))
    parser.add_argument("--layout", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    failures = []
    lines = ["Scan capture timing",
             f"layout       {arguments.layout} (sha256 {digest(arguments.layout)})",
             f"constraints  {arguments.sdc} (sha256 {digest(arguments.sdc)})", ""]
    table = [f"{'corner':18} {'setup WNS':>10} {'setup TNS':>10} {'violating':>10} "
             f"{'hold WNS':>10} {'hold TNS':>10} {'violating':>10}"]
    details = []
    misses = []
    for name, folder, spef in arguments.corner:
        folder = pathlib.Path(folder)
        try:
            messages = read(folder / "sdc_messages.txt").strip()
            if messages:
                unique = list(dict.fromkeys(messages.splitlines()))
                failures.append(f"{name}: reading the constraints gave: " + " | ".join(unique[:4]))
            problems, accepted = gaps(folder)
            failures += [f"{name}: {problem}" for problem in problems]
            values = figures(folder)
            setup = paths(folder / "setup_paths.rpt")
            hold = paths(folder / "hold_paths.rpt")
            setup_count = violators(folder / "setup_violators.rpt")
            hold_count = violators(folder / "hold_violators.rpt")
        except Refused as error:
            failures.append(f"{name}: {error}")
            continue
        if not setup or not hold:
            failures.append(f"{name}: no timed path in {'setup' if not setup else 'hold'}")
            continue
        lines.append(f"parasitics   {spef} (sha256 {digest(spef)})")
        table.append(f"{name:18} {values['setup_worst_slack']:10.4f} {values['setup_tns']:10.4f} {setup_count:10d} "
                     f"{values['hold_worst_slack']:10.4f} {values['hold_tns']:10.4f} {hold_count:10d}")
        for side, found, count in (("setup", setup, setup_count), ("hold", hold, hold_count)):
            worst = values[f"{side}_worst_slack"]
            if (worst < 0) != (count > 0) or abs(found[0]["slack"] - worst) > 0.0002:
                failures.append(f"{name}: {side} worst slack {worst} disagrees with its paths "
                                f"({found[0]['slack']}) or its {count} violating endpoints")
            misses += [f"{name} {side}"] if worst < 0 else []
            verdict = f"MISS: {side} fails at {count} endpoints" if worst < 0 else f"{side} met"
            details.append(f"{name} {side}: worst slack {worst:.4f} ns, {verdict}")
            groups = {}
            for path in found:
                groups.setdefault(path["group"], path["slack"])
            details.append("  worst by path group: " + ", ".join(f"{group} {slack:.4f}" for group, slack in groups.items()))
            details += [describe(path) for path in found[:5]]
            details.append("")
        if accepted:
            details.append(f"{name}: inputs that reach no cell, counted by check_setup as endpoints and left out: "
                           + ", ".join(accepted))
            details.append("")

    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1
    summary = f"MISS: {', '.join(misses)}" if misses else "met at every corner"
    text = "\n".join(lines + [""] + table + [""] + details + [f"capture timing {summary}", ""])
    pathlib.Path(arguments.out).write_text(text)
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

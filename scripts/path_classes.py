#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

FIELDS = {"mode": {3}, "class": {4, 8}, "endpoints": {6}, "period": {4}, "net": {9}, "largest": {9},
          "data_nets": {3}}


class Refused(Exception):
    pass


def read_mode(path):
    if not os.path.isfile(path):
        raise Refused(f"{path} is missing")
    found = {"classes": {}, "endpoints": {}, "nets": []}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind not in FIELDS or len(fields) not in FIELDS[kind]:
            raise Refused(f"{path}:{number}: cannot parse '{line}'")
        line_mode = fields[2] if kind in ("class", "endpoints") else fields[1]
        if kind != "mode" and line_mode != found.get("mode"):
            raise Refused(f"{path}:{number}: a line of mode {line_mode} in the session of {found.get('mode')}")
        try:
            if kind == "mode":
                found["mode"] = fields[1]
                found["worst"] = float(fields[2])
            elif kind == "class":
                name = fields[1]
                if len(fields) == 8:
                    found["classes"][name] = {"slack": float(fields[3]), "start": fields[4], "end": fields[5],
                                              "slew": float(fields[6]), "slew_pin": fields[7]}
                elif fields[3] in ("no path", "not timed in this mode"):
                    found["classes"][name] = fields[3]
                else:
                    raise Refused(f"{path}:{number}: cannot parse '{line}'")
            elif kind == "endpoints":
                found["endpoints"][fields[1]] = {"failing": int(fields[3]), "marginal": int(fields[4]),
                                                 "tns": float(fields[5])}
            elif kind == "period":
                found["clock"] = fields[2]
                found["period"] = float(fields[3])
            elif kind == "data_nets":
                found["data_nets"] = int(fields[2])
            else:
                net = {"slew": float(fields[2]), "net": fields[3], "driver": fields[4], "cell": fields[5],
                       "pin": fields[6], "load_ff": float(fields[7]), "fanout": int(fields[8])}
                if kind == "largest":
                    found["largest"] = net
                else:
                    found["nets"].append(net)
        except ValueError:
            raise Refused(f"{path}:{number}: cannot parse '{line}'")
    for key in ("mode", "period", "largest", "data_nets"):
        if key not in found:
            raise Refused(f"{path} has no {key} line, so the session did not finish")
    for name, path in found["classes"].items():
        if isinstance(path, dict) and name not in found["endpoints"]:
            raise Refused(f"{path} has no endpoint count for class {name}")
    return found


def read_sessions(paths, modes):
    runs = {}
    for path in paths:
        run = read_mode(path)
        if run["mode"] in runs:
            raise Refused(f"mode {run['mode']} is given twice")
        runs[run["mode"]] = run
    if sorted(runs) != sorted(modes):
        raise Refused(f"the sessions give modes {sorted(runs)}, and {sorted(modes)} are wanted")
    return runs


def signoff_period(signoff_dir, clock):
    data = json.load(open(os.path.join(signoff_dir, "report.json")))
    key = f"period_{clock}_ns"
    if key not in data.get("figures", {}):
        raise Refused(f"{signoff_dir}/report.json has no figure {key}")
    return float(data["figures"][key])


def signoff_slacks(signoff_dir, layout, corner, modes):
    report = os.path.join(signoff_dir, "report.json")
    if not os.path.isfile(report):
        raise Refused(f"{report} is missing")
    data = json.load(open(report))
    digest = hashlib.sha256(open(layout, "rb").read()).hexdigest()
    if digest not in data.get("inputs", {}).values():
        raise Refused(f"the sign-off run in {signoff_dir} did not read {layout}")
    slacks = {}
    for mode in modes:
        key = f"setup_slack_{mode}_{corner}_ns"
        if key not in data.get("figures", {}):
            raise Refused(f"{report} has no figure {key}")
        slacks[mode] = float(data["figures"][key])
    return slacks


def check_copy(original, copy, clock, period):
    pattern = re.compile(rf"^create_clock -name {re.escape(clock)} -period (\S+) (.*)$")
    old = open(original).read().splitlines()
    new = open(copy).read().splitlines()
    if len(old) != len(new):
        raise Refused(f"{copy} has {len(new)} lines and {original} {len(old)}")
    defined = [line for line in new if pattern.match(line)]
    if len(defined) != 1:
        raise Refused(f"{copy} defines clock {clock} {len(defined)} times")
    if float(pattern.match(defined[0]).group(1)) != period:
        raise Refused(f"{copy} gives clock {clock} the period {pattern.match(defined[0]).group(1)}, not {period:g}")
    for number, (before, after) in enumerate(zip(old, new), 1):
        if before == after:
            continue
        changed = pattern.match(before), pattern.match(after)
        if not all(changed) or changed[0].group(2) != changed[1].group(2):
            raise Refused(f"{copy}:{number} differs from {original} in more than the period of {clock}: '{after}'")
    print(f"{copy}: {original} with {clock} at {period:g} ns")


def main():
    if sys.argv[1:2] == ["--check-copy"]:
        parser = argparse.ArgumentParser()
        parser.add_argument("--check-copy", nargs=2, metavar=("ORIGINAL", "COPY"), required=True)
        parser.add_argument("--clock", required=True)
        parser.add_argument("--period", type=float, required=True)
        arguments = parser.parse_args()
        try:
            check_copy(*arguments.check_copy, arguments.clock, arguments.period)
        except (OSError, ValueError, Refused) as error:
            print(f"FAIL: {error}")
            return 2
        return 0
    parser = argparse.ArgumentParser()
    parser.add_argument("mode_files", nargs="+")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--slew-limits", nargs="+", type=float, required=True)
    parser.add_argument("--signoff", default="")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--margin", type=float, default=0.15)
    parser.add_argument("--beside", nargs="+", default=[])
    parser.add_argument("--generator", default="make path-classes")
    arguments = parser.parse_args()
    try:
        return write(arguments)
    except (OSError, Refused) as error:
        print(f"FAIL: {error}")
        return 2


def write(arguments):
    runs = read_sessions(arguments.mode_files, arguments.modes)
    modes = arguments.modes
    clock = runs[modes[0]]["clock"]
    period = runs[modes[0]]["period"]
    beside = read_sessions(arguments.beside, modes) if arguments.beside else {}
    names = list(runs[modes[0]]["classes"])
    for mode in modes:
        if list(runs[mode]["classes"]) != names:
            raise Refused(f"mode {mode} has the classes {list(runs[mode]['classes'])}, and {modes[0]} has {names}")

    # worst of each class over the modes; a class must have a path in at least one of them
    rows = []
    failures = []
    for name in names:
        timed = {mode: runs[mode]["classes"][name] for mode in modes}
        found = {mode: path for mode, path in timed.items() if isinstance(path, dict)}
        if not found:
            failures.append(f"class {name} matches no path in any mode")
            continue
        worst_mode = min(found, key=lambda mode: found[mode]["slack"])
        worst = found[worst_mode]
        tied = [mode for mode in modes if mode in found and abs(found[mode]["slack"] - worst["slack"]) < 5e-5]
        rows.append((name, worst, tied, timed))
    if failures:
        raise Refused("; ".join(failures))

    # data nets over the modes, each at its largest slew
    nets = {}
    for mode in modes:
        for net in runs[mode]["nets"] + [runs[mode]["largest"]]:
            kept = nets.get(net["net"])
            if kept is None or net["slew"] > kept["slew"]:
                nets[net["net"]] = dict(net, modes=[mode])
            elif net["slew"] == kept["slew"] and mode not in kept["modes"]:
                kept["modes"].append(mode)
    largest = max(nets.values(), key=lambda net: net["slew"])
    limits = sorted(arguments.slew_limits)
    low = limits[0]
    over = sorted((net for net in nets.values() if net["slew"] > low), key=lambda net: (-net["slew"], net["net"]))

    # A run at another period than sign-off's has nothing to agree with. The sessions beside it, at sign-off's
    # period, must agree instead.
    comparison = []
    compared = runs
    if arguments.signoff:
        reference = signoff_slacks(arguments.signoff, arguments.layout, arguments.corner, modes)
        reference_period = signoff_period(arguments.signoff, clock)
        if abs(period - reference_period) > 1e-6:
            if not beside:
                raise Refused(f"{clock} is at {period:g} ns here and at {reference_period:g} ns at sign-off, "
                              "and no sessions at sign-off's period are given beside")
            compared = beside
        if abs(compared[modes[0]]["period"] - reference_period) > 1e-6:
            raise Refused(f"the sessions beside have {clock} at {compared[modes[0]]['period']:g} ns, "
                          f"and sign-off has {reference_period:g} ns")
        for mode in modes:
            difference = (compared[mode]["worst"] - reference[mode]) * 1000
            comparison.append((mode, compared[mode]["worst"], reference[mode], difference))
            if abs(difference) > arguments.tolerance_ps:
                failures.append(f"mode {mode}: worst setup slack {compared[mode]['worst']:.4f} ns, sign-off "
                                f"{reference[mode]:.4f} ns, {difference:+.1f} ps apart"
                                + (f" (in the sessions at {reference_period:g} ns beside)" if compared is beside else ""))

    lines = [f"Generated by {arguments.generator}; do not edit.", "",
             f"Worst setup slack of each path class at {arguments.corner}, over the modes {', '.join(modes)}, "
             f"with {clock} at {period:g} ns.",
             f"Layout {arguments.layout}", f"Parasitics {arguments.spef}", ""]
    width = max(len(name) for name, *rest in rows)
    lines.append(f"{'class':<{width}}  {'slack (ns)':>10}  {'mode':<11}  start  ->  end  (worst slew in ns at pin)")
    for name, worst, tied, timed in rows:
        lines.append(f"{name:<{width}}  {worst['slack']:>10.4f}  {', '.join(tied):<11}  {worst['start']}  ->  "
                     f"{worst['end']}  ({worst['slew']:.4f} at {worst['slew_pin']})")
    lines += ["", "Worst setup slack of each class in each mode (ns)", ""]
    lines.append(f"{'class':<{width}}" + "".join(f"  {mode:>10}" for mode in modes))
    for name, worst, tied, timed in rows:
        cells = []
        for mode in modes:
            path = timed[mode]
            cells.append(f"{path['slack']:>10.4f}" if isinstance(path, dict)
                         else f"{'no path' if path == 'no path' else 'not timed':>10}")
        lines.append(f"{name:<{width}}" + "".join(f"  {cell}" for cell in cells))
    elsewhere = f"{beside[modes[0]]['period']:g} ns" if beside else ""
    lines += ["", f"Endpoints of each class below 0 ns and below {arguments.margin:g} ns, each at its worst path in "
              "the class, and the total negative slack (TNS), in the class's worst mode", ""]
    lines.append(f"{'class':<{width}}  {'slack (ns)':>10}" + (f"  {'at ' + elsewhere:>12}" if beside else "")
                 + f"  {'below 0':>7}  {'below ' + format(arguments.margin, 'g'):>10}  {'TNS (ns)':>9}  mode")
    for name, worst, tied, timed in rows:
        counts = runs[tied[0]]["endpoints"][name]
        other = ""
        if beside:
            found = [beside[mode]["classes"][name] for mode in modes if isinstance(beside[mode]["classes"].get(name), dict)]
            other = f"  {min(path['slack'] for path in found):>12.4f}" if found else f"  {'no path':>12}"
        lines.append(f"{name:<{width}}  {worst['slack']:>10.4f}{other}  {counts['failing']:>7}  {counts['marginal']:>10}  "
                     f"{counts['tns']:>9.3f}  {tied[0]}")
    lines += ["", "Worst setup slack of each mode", ""]
    if comparison and compared is beside:
        lines.append(f"{'mode':<6}  {'this run (ns)':>13}  {'at ' + elsewhere + ' (ns)':>16}  {'sign-off (ns)':>13}  "
                     f"{'difference (ps)':>15}")
        for mode, own, reference, difference in comparison:
            lines.append(f"{mode:<6}  {runs[mode]['worst']:>13.4f}  {own:>16.4f}  {reference:>13.4f}  {difference:>+15.2f}")
        lines.append(f"No sign-off run timed this layout with {clock} at {period:g} ns, so this run is compared with "
                     f"none. The sessions at {elsewhere} beside it ({os.path.dirname(arguments.beside[0])}) are "
                     f"compared with sign-off's figures from {arguments.signoff}/report.json, which read this layout.")
    elif comparison:
        lines.append(f"{'mode':<6}  {'this run (ns)':>13}  {'sign-off (ns)':>13}  {'difference (ps)':>15}")
        for mode, own, reference, difference in comparison:
            lines.append(f"{mode:<6}  {own:>13.4f}  {reference:>13.4f}  {difference:>+15.2f}")
        lines.append(f"Sign-off figures from {arguments.signoff}/report.json, which read this layout.")
    else:
        for mode in modes:
            lines.append(f"{mode:<6}  {runs[mode]['worst']:.4f} ns")
        lines.append("Not compared with a sign-off run.")
    counts = sorted({runs[mode]["data_nets"] for mode in modes})
    counted = (f"{counts[0]} in every mode" if len(counts) == 1
               else ", ".join(f"{runs[mode]['data_nets']} in {mode}" for mode in modes))
    lines += ["", f"Data nets (driver outside every clock network), {counted}, each at its largest slew over the modes",
              "",
              f"largest slew {largest['slew']:.4f} ns on net {largest['net']}, driven by {largest['driver']} "
              f"({largest['cell']}), at pin {largest['pin']}, {largest['load_ff']:.1f} fF, "
              f"fanout {largest['fanout']}",
              *(f"nets over {limit:g} ns: {sum(net['slew'] > limit for net in over)}" for limit in limits),
              f"list in {arguments.nets}", "",
              f"{'slew (ns)':>9}  {'load (fF)':>9}  {'fanout':>6}  {'driver cell':<16}  net (driver)"]
    for net in over[:20]:
        lines.append(f"{net['slew']:>9.4f}  {net['load_ff']:>9.1f}  {net['fanout']:>6}  {net['cell']:<16}  "
                     f"{net['net']} ({net['driver']})")
    if failures:
        lines += [""] + [f"FAIL: {failure}" for failure in failures]

    with open(arguments.nets, "w") as out:
        out.write(f"# data nets over {low:g} ns at {arguments.corner}, generated by make path-classes; do not edit\n")
        out.write("# slew_ns\tnet\tdriver\tdriver_cell\tworst_pin\tload_ff\tfanout\tmodes\n")
        for net in over:
            out.write(f"{net['slew']:.4f}\t{net['net']}\t{net['driver']}\t{net['cell']}\t{net['pin']}\t"
                      f"{net['load_ff']:.3f}\t{net['fanout']}\t{','.join(net['modes'])}\n")
    with open(arguments.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[2:]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

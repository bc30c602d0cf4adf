#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys

FIELDS = {"mode": {3}, "class": {4, 8}, "net": {9}, "largest": {9}, "data_nets": {3}}


class Refused(Exception):
    pass


def read_mode(path):
    if not os.path.isfile(path):
        raise Refused(f"{path} is missing")
    found = {"classes": {}, "nets": []}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind not in FIELDS or len(fields) not in FIELDS[kind]:
            raise Refused(f"{path}:{number}: cannot parse '{line}'")
        line_mode = fields[2] if kind == "class" else fields[1]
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
    for key in ("mode", "largest", "data_nets"):
        if key not in found:
            raise Refused(f"{path} has no {key} line, so the session did not finish")
    return found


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


def main():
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
    arguments = parser.parse_args()
    try:
        return write(arguments)
    except (OSError, Refused) as error:
        print(f"FAIL: {error}")
        return 2


def write(arguments):
    runs = {}
    for path in arguments.mode_files:
        run = read_mode(path)
        if run["mode"] in runs:
            raise Refused(f"mode {run['mode']} is given twice")
        runs[run["mode"]] = run
    if sorted(runs) != sorted(arguments.modes):
        raise Refused(f"the sessions give modes {sorted(runs)}, and {sorted(arguments.modes)} are wanted")
    modes = arguments.modes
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

    comparison = []
    if arguments.signoff:
        reference = signoff_slacks(arguments.signoff, arguments.layout, arguments.corner, modes)
        for mode in modes:
            difference = (runs[mode]["worst"] - reference[mode]) * 1000
            comparison.append((mode, runs[mode]["worst"], reference[mode], difference))
            if abs(difference) > arguments.tolerance_ps:
                failures.append(f"mode {mode}: worst setup slack {runs[mode]['worst']:.4f} ns, sign-off "
                                f"{reference[mode]:.4f} ns, {difference:+.1f} ps apart")

    lines = ["Generated by make path-classes; do not edit.", "",
             f"Worst setup slack of each path class at {arguments.corner}, over the modes {', '.join(modes)}.",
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
    lines += ["", "Worst setup slack of each mode", ""]
    if comparison:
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

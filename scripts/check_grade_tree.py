#!/usr/bin/env python3
"""Checks the grade's clock tree reports: each macro's lead over its read data registers, each capture
offset against the slack of its register's paths out, and each gated branch's mean arrival."""
import argparse
import sys

MACROS = [f"u_grid_bank[{index}].u_macro" for index in range(8)] + [f"u_line_sram[{index}].u_macro" for index in range(2)]
COLUMNS = ["# macro", "paths", "least_lead_ns", "macro_latency_ns", "register_delay_ns", "worst_slack_ns"]


def read(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ValueError(f"{path}: the header is not {COLUMNS}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ValueError(f"{path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected: {line!r}")
        name = fields[0]
        if name in rows:
            raise ValueError(f"{path}:{number}: {name} twice")
        paths = int(fields[1])
        lead, latency, delay, slack = (float(value) for value in fields[2:])
        rows[name] = (paths, lead, latency, delay, slack)
    return rows


OFFSET_COLUMNS = ["# register", "slack_ns", "outgoing_slack_ns", "offset_aim_ns", "offset_built_ns", "buffers",
                  "arrival_ns"]
BRANCH_COLUMNS = ["# branch", "registers", "mean_ns", "min_ns", "max_ns"]


def read_table(path, columns):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise ValueError(f"{path}: the header is not {columns}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise ValueError(f"{path}:{number}: {len(fields)} fields, {len(columns)} expected: {line!r}")
        rows.append((number, fields))
    return rows


def check_offsets(path, keep, faults):
    """Each offset built must leave its register's paths out at least keep ns, and every aim must be built."""
    rows = read_table(path, OFFSET_COLUMNS)
    built = 0
    for number, fields in rows:
        name = fields[0]
        try:
            slack, outgoing, aim, offset = (float(value) for value in fields[1:5])
            buffers = int(fields[5])
        except ValueError:
            raise ValueError(f"{path}:{number}: cannot read {fields!r}")
        if buffers:
            built += 1
            verdict = "ok" if offset <= outgoing - keep and offset > 0 else "FAIL"
            print(f"{name:60s} slack {slack:+.3f}  offset {offset:.3f} ns by {buffers} buffers (aim {aim:.3f}),"
                  f" paths out {outgoing:+.3f} ns  {verdict}")
            if offset > outgoing - keep:
                faults.append(f"{name}: offset {offset:.3f} ns leaves its paths out under {keep} ns ({outgoing:.3f} ns)")
            if offset <= 0:
                faults.append(f"{name}: {buffers} buffers built no offset ({offset:.3f} ns)")
        elif aim >= 0.02:
            faults.append(f"{name}: an offset of {aim:.3f} ns was aimed at and none built")
    print(f"{built} capture offsets of {len(rows)} registers under the aim")


def check_branches(path, spread, faults):
    """Each gated branch's mean arrival lies within spread ns of the mean over all registers."""
    rows = read_table(path, BRANCH_COLUMNS)
    total = 0
    weighted = 0.0
    branches = []
    for number, fields in rows:
        try:
            count = int(fields[1])
            mean, low, high = (float(value) for value in fields[2:])
        except ValueError:
            raise ValueError(f"{path}:{number}: cannot read {fields!r}")
        total += count
        weighted += count * mean
        branches.append((fields[0], count, mean, low, high))
    if not total:
        raise ValueError(f"{path}: no registers")
    register_mean = weighted / total
    worst = max(branches, key=lambda branch: abs(branch[2] - register_mean))
    print(f"{len(branches)} branches, {total} registers, mean arrival {register_mean:.3f} ns; farthest branch"
          f" {worst[0]} at {worst[2] - register_mean:+.3f} ns")
    for name, count, mean, low, high in branches:
        if abs(mean - register_mean) > spread:
            faults.append(f"{name}: mean arrival {mean:.3f} ns, {mean - register_mean:+.3f} ns from the registers' mean")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--least-lead", type=float, required=True)
    parser.add_argument("--offsets")
    parser.add_argument("--keep", type=float, default=0.15)
    parser.add_argument("--branches")
    parser.add_argument("--branch-spread", type=float, default=0.15)
    arguments = parser.parse_args()
    faults = []
    try:
        rows = read(arguments.report)
        if arguments.offsets:
            check_offsets(arguments.offsets, arguments.keep, faults)
        if arguments.branches:
            check_branches(arguments.branches, arguments.branch_spread, faults)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 2
    missing = [name for name in MACROS if name not in rows]
    extra = [name for name in rows if name not in MACROS]
    if missing or extra:
        faults.append(f"macros missing {missing}, unknown {extra}")
    for name in MACROS:
        if name not in rows:
            continue
        paths, lead, latency, delay, slack = rows[name]
        verdict = "ok" if lead >= arguments.least_lead and paths >= 64 else "FAIL"
        print(f"{name:24s} {paths:4d} read paths  lead {lead:+.3f} ns  (macro {latency:.3f}, register {delay:.3f})"
              f"  worst read slack {slack:+.3f} ns  {verdict}")
        if paths < 64:
            faults.append(f"{name}: {paths} read paths, 64 or more expected")
        if lead < arguments.least_lead:
            faults.append(f"{name}: lead {lead:.3f} ns under {arguments.least_lead} ns")
    if faults:
        for fault in faults:
            print(f"FAIL: {fault}")
        return 1
    print(f"PASS: every macro leads its read data registers by at least {arguments.least_lead} ns"
          + (f", every capture offset leaves its paths out {arguments.keep} ns" if arguments.offsets else "")
          + (f", every gated branch within {arguments.branch_spread} ns of the mean" if arguments.branches else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

# clocks, resets, scan ports and the ports that the register map leaves without a function
UNTIMED = ("clk", "apb_pclk", "rst_n", "apb_presetn", "scan_mode", "scan_en", "scan_in*", "scan_out*",
           "apb_penable", "apb_pwdata[30]", "apb_pwdata[31]", "apb_prdata[31]")
CLOCKS = ("clk", "apb_pclk")


def read_arcs(path):
    """Direction, and the (related pin, timing type) pairs, of each pin of a Liberty model."""
    pins = {}
    pin = None
    related = None
    depth = 0
    pin_depth = None
    for line in Path(path).read_text().splitlines():
        group = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', line)
        if group:
            pin = group.group(1)
            pin_depth = depth
            pins[pin] = {"direction": None, "arcs": set()}
        elif pin:
            direction = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
            related_pin = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
            timing_type = re.match(r'\s*timing_type\s*:\s*"?(\w+)', line)
            if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
                related = None
            elif direction and pins[pin]["direction"] is None:
                pins[pin]["direction"] = direction.group(1)
            elif related_pin:
                related = related_pin.group(1)
            elif timing_type:
                pins[pin]["arcs"].add((related, timing_type.group(1)))
        depth += line.count("{") - line.count("}")
        if pin and depth <= pin_depth:
            pin = None
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models", nargs="+", help="hand-off Liberty models of the modes that time the ports")
    arguments = parser.parse_args()

    failures = 0
    for model in arguments.models:
        try:
            pins = read_arcs(model)
        except OSError as error:
            print(f"FAIL: can't read {model}: {error}")
            return 2
        if not pins:
            print(f"FAIL: no pin read in {model}")
            return 2
        checked = 0
        for name, pin in sorted(pins.items()):
            if any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in UNTIMED):
                continue
            types = {kind for related, kind in pin["arcs"] if related in CLOCKS}
            if pin["direction"] == "input":
                wanted = [kind for kind in ("setup_rising", "hold_rising") if kind not in types]
            elif pin["direction"] == "output":
                wanted = [] if "rising_edge" in types else ["rising_edge"]
            else:
                print(f"FAIL: {Path(model).name}: pin {name} has direction {pin['direction']}")
                failures += 1
                continue
            checked += 1
            if wanted:
                print(f"FAIL: {Path(model).name}: {pin['direction']} {name} has no {' or '.join(wanted)} arc to a clock")
                failures += 1
        print(f"{Path(model).name}: {checked} data ports read")
    if failures:
        print(f"FAIL: {failures} ports without their arcs")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

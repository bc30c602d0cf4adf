#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets.

usage: check_floorplan.py PLACED.def [--flow-dir flow] [--lef FILE ...]
Prints one line per check and exits 1 if any fails, 2 if the input can't be read.
"""
import argparse
import os
import re
import sys

GRID = "RM_IHPSG13_1P_512x64_c2_bm_bist"
LINE = "RM_IHPSG13_1P_256x64_c2_bm_bist"
UTILIZATION = (0.54, 0.06)
CHANNEL_UM = (150.0, 200.0)
HALO_UM = 4.0
GAP_UM = (4.8, 3.78)
TAP_SHARES = (1 / 6, 1 / 2, 5 / 6)
TAP_REACH_UM = 65.0
CHAINS = 8
BUS_CHAIN = 7
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
TABLES = {
    "weight": r"u_regs\.weight_entry\[\d+\]\.active_",
    "gamma": r"u_regs\.gamma_entry\[\d+\]\.active_",
    "detail": r"u_regs\.detail_entry\[\d+\]\.active_",
}
TABLE_REACH_UM = (100.0, 300.0)
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)")
BUS_CHANNEL = [r"u_apb_if\.", r"sync_stage"]
PASS_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate|tie|antenna|fill|decap)")


class Failure(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def def_statements(path, section):
    """Yield the statements (text between '-' and ';') of one DEF section."""
    inside = False
    buffer = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(section + " ") or stripped == section:
                    inside = True
                continue
            if stripped.startswith("END " + section):
                return
            buffer.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(buffer)
                buffer = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "regions": {}, "groups": {},
              "blockages": [], "rows": []}
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif line.startswith("ROW "):
                words = line.split()
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif line.startswith("COMPONENTS"):
                break
    for text in def_statements(path, "COMPONENTS"):
        words = text.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        location = (float(placed.group(2)), float(placed.group(3)), placed.group(4)) if placed else None
        design["components"][unescape(words[1])] = {"master": words[2], "at": location}
    for text in def_statements(path, "PINS"):
        words = text.split()
        net = re.search(r"\+ NET (\S+)", text)
        ports = re.findall(r"\+ LAYER (\S+) \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)\s+\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
        special = "+ SPECIAL" in text or "USE POWER" in text or "USE GROUND" in text
        for number, (layer, x, y) in enumerate(ports or [(None, None, None)]):
            design["pins"][unescape(words[1]) + (f"#{number}" if special else "")] = {
                "net": unescape(net.group(1)) if net else None,
                "layer": layer,
                "at": (float(x), float(y)) if x is not None else None,
                "special": special,
            }
    for text in def_statements(path, "NETS"):
        name = unescape(text.split()[1])
        connections = [(unescape(i), p) for i, p in re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])]
        design["nets"][name] = connections
        routed = re.findall(r"(?:ROUTED|NEW) (\S+)", text)
        if routed:
            design.setdefault("routed_layers", set()).update(routed)
    for text in def_statements(path, "REGIONS"):
        words = text.split()
        numbers = [float(n) for n in re.findall(r"\( (-?\d+) (-?\d+) \)", text) for n in n]
        design["regions"][words[1]] = numbers[:4]
    for text in def_statements(path, "GROUPS"):
        words = text.split()
        region = re.search(r"\+ REGION (\S+)", text)
        members = [unescape(w) for w in words[2:] if not w.startswith("+") and w != ";"]
        members = members[:members.index(region.group(1))] if region and region.group(1) in members else members
        design["groups"][words[1]] = (region.group(1) if region else None, members)
    for text in def_statements(path, "BLOCKAGES"):
        if not text.startswith("- PLACEMENT"):
            continue
        numbers = [float(n) for n in re.findall(r"-?\d+", text.split("RECT")[1])]
        design["blockages"].append((numbers[:4], "SOFT" in text))
    return design


class Checker:
    def __init__(self, design, masters, flow_dir):
        self.design = design
        self.masters = masters
        self.flow_dir = flow_dir
        self.dbu = design["dbu"]
        self.failed = 0

    def um(self, value):
        return value / self.dbu

    def report(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<12} {text}")
        if not ok:
            self.failed += 1

    def run(self, name, check):
        try:
            check()
        except Failure as error:
            self.report(name, False, str(error))

    def core(self):
        rows = self.design["rows"]
        if not rows:
            raise Failure("the DEF has no rows")
        x0 = min(r[0] for r in rows)
        y0 = min(r[1] for r in rows)
        x1 = max(r[0] + r[2] * r[3] for r in rows)
        y1 = max(r[1] for r in rows) + self.row_height()
        return [x0, y0, x1, y1]

    def row_height(self):
        site = self.masters.get("sg13g2_inv_1", {"size": (0.48, 3.78)})["size"][1]
        return site * self.dbu

    def macros(self):
        found = {}
        for name, component in self.design["components"].items():
            if component["master"] in (GRID, LINE):
                index = re.search(r"\[(\d+)\]", name)
                if not index or component["at"] is None:
                    raise Failure(f"{name} is not placed or has no index")
                kind = "GRID" if component["master"] == GRID else "LINE"
                width, height = self.masters[component["master"]]["size"]
                x, y, orient = component["at"]
                found[f"{kind}{index.group(1)}"] = (x, y, x + width * self.dbu, y + height * self.dbu, orient)
        return found

    def check_outline(self):
        x0, y0, x1, y1 = self.core()
        width, height = self.um(x1 - x0), self.um(y1 - y0)
        ratio = width / height
        ok = 3.5 <= ratio <= 4.5 and width > height
        self.report("outline", ok, f"core {width:.2f} x {height:.2f} um, {ratio:.2f}:1, long axis east-west")

    def check_utilization(self):
        x0, y0, x1, y1 = self.core()
        core_area = self.um(x1 - x0) * self.um(y1 - y0)
        macro_area = cell_area = 0.0
        for component in self.design["components"].values():
            master = self.masters.get(component["master"])
            if master is None:
                raise Failure(f"no LEF for {component['master']}")
            if re.match(r"sg13g2_(fill|decap)", component["master"]):
                continue
            area = master["size"][0] * master["size"][1]
            if component["master"] in (GRID, LINE):
                macro_area += area
            else:
                cell_area += area
        share = (macro_area + cell_area) / core_area
        target, tolerance = UTILIZATION
        self.report("utilization", abs(share - target) <= tolerance,
                    f"{100 * share:.1f}% = (macros {macro_area:.0f} + cells {cell_area:.0f}) / core {core_area:.0f} um2,"
                    f" target {100 * target:.0f}% +- {100 * tolerance:.0f}")

    def check_macros(self):
        x0, y0, x1, y1 = self.core()
        found = self.macros()
        expected = [f"GRID{i}" for i in range(8)] + ["LINE0", "LINE1"]
        missing = [name for name in expected if name not in found]
        if missing or len(found) != 10:
            raise Failure(f"macros missing or extra: {missing or sorted(found)}")
        problems = []
        width = found["GRID0"][2] - found["GRID0"][0]

        def want(name, left, bottom, orient):
            mx0, my0, _, _, morient = found[name]
            if abs(mx0 - left) > 1 or abs(my0 - bottom) > 1 or morient != orient:
                problems.append(f"{name} at ({self.um(mx0):.2f}, {self.um(my0):.2f}) {morient}")

        north = y1 - (found["GRID0"][3] - found["GRID0"][1])
        gap_x, gap_y = (value * self.dbu for value in GAP_UM)
        for index, left in enumerate([x0, x0 + width + gap_x, x1 - 2 * width - gap_x, x1 - width]):
            want(f"GRID{index}", left, north, "N")
            want(f"GRID{index + 4}", left, y0, "FS")
        band_bottom = found["GRID4"][3]
        band_middle = (band_bottom + north) / 2
        want("LINE0", x0, band_middle + gap_y / 2, "FS")
        want("LINE1", x0, band_middle - gap_y / 2 - (found["LINE1"][3] - found["LINE1"][1]), "N")
        channels = [self.um(north - found["LINE0"][3]), self.um(found["LINE1"][1] - band_bottom)]
        if not all(CHANNEL_UM[0] <= c <= CHANNEL_UM[1] for c in channels):
            problems.append(f"line SRAM channels {channels[0]:.1f} and {channels[1]:.1f} um")
        text = "; ".join(problems) if problems else (
            f"8 grid banks flush north (N) and south (FS), line SRAMs back to back at the west end,"
            f" gaps of {GAP_UM[0]} and {GAP_UM[1]} um between neighbours,"
            f" channels {channels[0]:.1f} and {channels[1]:.1f} um")
        self.report("macros", not problems, text)

    def check_keepouts(self):
        x0, y0, x1, y1 = self.core()
        found = self.macros()
        hard = [box for box, soft in self.design["blockages"] if not soft]
        soft = [box for box, soft in self.design["blockages"] if soft]
        halo = HALO_UM * self.dbu
        problems = []
        for name, (mx0, my0, mx1, my1, _) in sorted(found.items()):
            edges = []
            if my1 < y1:
                edges.append((mx0, my1, mx1, my1 + halo))
            if my0 > y0:
                edges.append((mx0, my0 - halo, mx1, my0))
            for edge in edges:
                if not any(abs(b[0] - edge[0]) < 1 and abs(b[1] - edge[1]) < 1 and abs(b[2] - edge[2]) < 1
                           and abs(b[3] - edge[3]) < 1 for b in hard):
                    problems.append(f"{name} has no {HALO_UM} um halo at y = {self.um(edge[1]):.2f}")
        north = found["GRID0"][1]
        mouths = [
            ("north channel", found["GRID1"][2], found["GRID2"][0], north),
            ("west channels", found["LINE0"][2], found["LINE0"][2], None),
        ]
        if not any(abs(b[0] - found["GRID1"][2]) < 1 and abs(b[2] - found["GRID2"][0]) < 1 and abs(b[3] - north) < 1
                   for b in soft):
            problems.append("no soft keep-out at the mouth of the north channel")
        west_mouths = [b for b in soft if abs(b[0] - found["LINE0"][2]) < 1]
        if len(west_mouths) < 2:
            problems.append("no soft keep-outs at the mouths of the line SRAM channels")
        del mouths
        inside = []
        for name, component in self.design["components"].items():
            if component["master"] in (GRID, LINE) or component["at"] is None:
                continue
            cx, cy, _ = component["at"]
            for box in hard:
                if box[0] <= cx < box[2] and box[1] <= cy < box[3]:
                    inside.append(name)
                    break
        if inside:
            problems.append(f"{len(inside)} cells inside halos, such as {inside[0]}")
        self.report("keep-outs", not problems, "; ".join(problems) if problems else
                    f"{len(hard)} halos of {HALO_UM} um, {len(soft)} soft keep-outs at the channel mouths, no cell in a halo")

    def check_pins(self):
        die = self.design["die"]
        found = self.macros()
        north = found["GRID0"][1]
        band_middle = (found["GRID4"][3] + north) / 2
        problems = []
        count = 0
        for name, pin in sorted(self.design["pins"].items()):
            if pin["special"]:
                continue
            count += 1
            if pin["at"] is None:
                problems.append(f"{name} is not placed")
                continue
            x, y = pin["at"]
            edge = 1.5 * self.dbu
            if name.startswith("px_in_"):
                ok = abs(x - die[0]) <= edge and pin["layer"] == "Metal3" and found["LINE0"][3] <= y <= north
                where = "west edge on Metal3 between LINE0 and GRID0"
            elif name.startswith("px_out_"):
                ok = abs(x - die[2]) <= edge and pin["layer"] == "Metal3" and abs(y - band_middle) <= 100 * self.dbu
                where = "east edge on Metal3 within 100 um of mid-height"
            else:
                ok = abs(y - die[3]) <= edge and pin["layer"] == "Metal4" and found["GRID1"][2] <= x <= found["GRID2"][0]
                where = "north edge on Metal4 between GRID1 and GRID2"
            if not ok:
                problems.append(f"{name} at ({self.um(x):.2f}, {self.um(y):.2f}) on {pin['layer']}, wanted on the {where}")
        width = die[2] - die[0]
        for net in ("VDD", "VSS"):
            taps = [p for n, p in self.design["pins"].items() if p["special"] and p["net"] == net]
            spots = sorted((self.um(p["at"][0]), self.um(p["at"][1])) for p in taps if p["at"])
            for share in TAP_SHARES:
                target = die[0] + share * width
                for edge in (die[1], die[3]):
                    near = [p for p in taps if p["at"] and p["layer"] == "TopMetal1"
                            and abs(p["at"][0] - target) <= TAP_REACH_UM * self.dbu and abs(p["at"][1] - edge) <= 5 * self.dbu]
                    if not near:
                        problems.append(f"{net} has no TopMetal1 tap near x = {self.um(target):.0f} on the edge at y = {self.um(edge):.0f}")
            if len(taps) != 6:
                problems.append(f"{net} has {len(taps)} taps, wanted 6: {spots}")
        self.report("pins", not problems, "; ".join(problems[:6]) if problems else
                    f"{count} signal pins on their edges and layers, six TopMetal1 taps a rail")

    def clock_of(self, instance, pin, drivers):
        """Follow a clock pin back through buffers, inverters and clock gates to a port."""
        net = self.pin_net.get((instance, pin))
        for _ in range(64):
            if net is None:
                return None
            source = drivers.get(net)
            if source is None:
                return None
            cell, out = source
            if cell == "PIN":
                return out
            master = self.design["components"][cell]["master"]
            through = "CLK" if "gcp" in master else "A"
            net = self.pin_net.get((cell, through))
        return None

    def buffered(self, net, readers):
        """The nets behind buffers, delay cells and pairs of inverters on this one, which carry its value."""
        found = {net: 0}
        queue = [net]
        for current in queue:
            for instance, pin in readers.get(current, []):
                master = self.design["components"].get(instance, {}).get("master", "")
                if pin != "A":
                    continue
                if re.match(r"sg13g2_(buf|dlygate)", master):
                    out, flip = self.pin_net.get((instance, "X")), 0
                elif re.match(r"sg13g2_inv", master):
                    out, flip = self.pin_net.get((instance, "Y")), 1
                else:
                    continue
                if out is not None and out not in found:
                    found[out] = found[current] ^ flip
                    queue.append(out)
        return [n for n, inverted in found.items() if not inverted]

    def scan_readers(self, net, readers, flops):
        return sorted({i for n in self.buffered(net, readers) for i, p in readers.get(n, []) if p == "SCD" and i in flops})

    def check_scan(self):
        components = self.design["components"]
        self.pin_net = {}
        drivers = {}
        for net, connections in self.design["nets"].items():
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net
                if instance == "PIN":
                    if self.design["pins"].get(pin, {}).get("special") is False and not pin.startswith("scan_out"):
                        if pin in ("clk", "apb_pclk") or not pin.startswith(("px_out", "apb_prdata")):
                            drivers.setdefault(net, ("PIN", pin))
                    continue
                master = self.masters.get(components.get(instance, {}).get("master"), {"pins": {}})
                if master["pins"].get(pin) == "OUTPUT":
                    drivers[net] = (instance, pin)
        flops = {name for name, c in components.items() if c["master"].startswith("sg13g2_sdf")}
        if not flops:
            raise Failure("no scan flops")
        readers = {}
        for (instance, pin), net in self.pin_net.items():
            readers.setdefault(net, []).append((instance, pin))
        problems = []
        lengths = []
        seen = set()
        for index in range(CHAINS):
            net = self.design["pins"].get(f"scan_in[{index}]", {}).get("net")
            chain = []
            while net is not None:
                nexts = self.scan_readers(net, readers, flops)
                if len(nexts) != 1:
                    break
                flop = nexts[0]
                if flop in seen:
                    problems.append(f"chain {index} loops at {flop}")
                    break
                seen.add(flop)
                chain.append(flop)
                net = self.pin_net.get((flop, "Q"))
            out_net = self.design["pins"].get(f"scan_out[{index}]", {}).get("net")
            if not chain or out_net not in self.buffered(net, readers):
                problems.append(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
                lengths.append(len(chain))
                continue
            clocks = {self.clock_of(flop, "CLK", drivers) for flop in chain}
            wanted = "apb_pclk" if index == BUS_CHAIN else "clk"
            if clocks != {wanted}:
                problems.append(f"chain {index} is clocked by {sorted(c or 'unknown' for c in clocks)}, wanted {wanted}")
            if "sync_stage1" in chain[-1]:
                problems.append(f"chain {index} ends on a synchronizer's first stage, {chain[-1]}")
            for position, flop in enumerate(chain):
                if "sync_stage1" not in flop:
                    continue
                loads = readers.get(self.pin_net.get((flop, "Q")), [])
                follower = {i for i, p in loads if i != flop}
                if len(follower) != 1 or position + 1 >= len(chain) or chain[position + 1] not in follower:
                    problems.append(f"{flop} feeds more than its second stage")
            lengths.append(len(chain))
        if len(seen) != len(flops):
            problems.append(f"{len(flops) - len(seen)} of {len(flops)} scan flops are in no chain")
        core = lengths[:BUS_CHAIN]
        if core and max(core) - min(core) > max(2, 0.01 * max(core)):
            problems.append(f"chains 0 to {BUS_CHAIN - 1} are unbalanced: {core}")
        self.report("scan", not problems, "; ".join(problems[:6]) if problems else
                    f"{CHAINS} chains, lengths {lengths}, 0 to {BUS_CHAIN - 1} on clk and {BUS_CHAIN} on apb_pclk")

    def check_layers(self):
        problems = []
        config = open(os.path.join(self.flow_dir, "config.mk")).read()
        low = re.search(r"MIN_ROUTING_LAYER\s*=\s*(\S+)", config)
        high = re.search(r"MAX_ROUTING_LAYER\s*=\s*(\S+)", config)
        if not low or not high or (low.group(1), high.group(1)) != ("Metal2", "Metal5"):
            problems.append("config.mk does not route signals on Metal2 to Metal5")
        route = open(os.path.join(self.flow_dir, "fastroute.tcl")).read()
        if not re.search(r"set_routing_layers -signal Metal2-Metal5", route):
            problems.append("fastroute.tcl does not route signals on Metal2 to Metal5")
        pins = {p["layer"] for p in self.design["pins"].values() if not p["special"]}
        if not pins <= set(SIGNAL_LAYERS):
            problems.append(f"signal pins on {sorted(pins - set(SIGNAL_LAYERS))}")
        routed = self.design.get("routed_layers", set())
        if not routed <= set(SIGNAL_LAYERS):
            problems.append(f"signal wires on {sorted(routed - set(SIGNAL_LAYERS))}")
        self.report("layers", not problems, "; ".join(problems) if problems else
                    "signals on Metal2 to Metal5 in the settings, pins on Metal3 and Metal4")

    def readers(self, net, depth=0):
        """Cells that a net drives, looking through buffers."""
        found = []
        for instance, pin in self.design["nets"].get(net, []):
            if instance == "PIN" or pin in ("Q", "X", "Y"):
                continue
            if PASS_THROUGH.match(self.design["components"][instance]["master"]) and depth < 8:
                for next_net in self.outputs.get(instance, []):
                    found += self.readers(next_net, depth + 1)
            else:
                found.append(instance)
        return found

    def check_regions(self):
        problems = []
        components = self.design["components"]
        self.outputs = {}
        for net, connections in self.design["nets"].items():
            for instance, pin in connections:
                if pin in ("Q", "X", "Y"):
                    self.outputs.setdefault(instance, []).append(net)
        lines = []
        median_bound, spread_bound = TABLE_REACH_UM
        for table, pattern in TABLES.items():
            distances = []
            for name, component in components.items():
                if not re.match(pattern, name) or not component["master"].startswith("sg13g2_sdf"):
                    continue
                readers = [r for net in self.outputs.get(name, []) for r in self.readers(net)
                           if components[r]["at"] is not None and not re.match(pattern, r)]
                if not readers or component["at"] is None:
                    problems.append(f"{name} drives no placed cell")
                    continue
                x = sum(components[r]["at"][0] for r in readers) / len(readers)
                y = sum(components[r]["at"][1] for r in readers) / len(readers)
                distances.append(self.um(abs(component["at"][0] - x) + abs(component["at"][1] - y)))
            if not distances:
                problems.append(f"no register of the {table} table")
                continue
            distances.sort()
            median = distances[len(distances) // 2]
            spread = distances[int(0.9 * (len(distances) - 1))]
            if median > median_bound or spread > spread_bound:
                problems.append(f"{table} table registers lie {median:.0f} um (median) and {spread:.0f} um (90%)"
                                f" from their readers")
            lines.append(f"{len(distances)} {table} registers {median:.0f} um (median) and {spread:.0f} um (90%)"
                         f" from their readers")
        found = self.macros()
        channel = (found["GRID1"][2], found["GRID1"][1], found["GRID2"][0], found["GRID1"][3])
        strangers = []
        for name, component in components.items():
            if component["at"] is None or component["master"] in (GRID, LINE):
                continue
            x, y, _ = component["at"]
            if channel[0] <= x < channel[2] and channel[1] <= y < channel[3]:
                if not any(re.search(p, name) for p in BUS_CHANNEL) and not PASS_CELLS.match(component["master"]):
                    strangers.append(name)
        if strangers:
            problems.append(f"{len(strangers)} cells of other units in the north channel, such as {strangers[0]}")
        self.report("regions", not problems, "; ".join(problems[:6]) if problems else
                    "; ".join(lines) + "; the north channel holds only the register bus and synchronizers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--flow-dir", default=os.path.join(os.path.dirname(__file__), "..", "flow"))
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()
    lefs = arguments.lef or [
        os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"),
        os.path.expandvars(f"$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{GRID}.lef"),
        os.path.expandvars(f"$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{LINE}.lef"),
    ]
    try:
        masters = read_lef(lefs)
        design = read_def(arguments.def_file)
    except (OSError, ValueError, IndexError, AttributeError) as error:
        print(f"FAIL  input        {error}")
        return 2
    if "dbu" not in design or "die" not in design:
        print("FAIL  input        no UNITS or DIEAREA in the DEF")
        return 2
    checker = Checker(design, masters, arguments.flow_dir)
    for name in ("outline", "utilization", "macros", "keepouts", "pins", "scan", "layers", "regions"):
        checker.run(name, getattr(checker, "check_" + name))
    print(f"{8 - checker.failed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())

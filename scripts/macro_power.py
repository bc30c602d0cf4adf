#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import def_statements

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ("typ_1p20V_25C", "slow_1p08V_125C", "fast_1p32V_m55C")
GRID_CELL = "RM_IHPSG13_1P_512x64_c2_bm_bist"
LINE_CELL = "RM_IHPSG13_1P_256x64_c2_bm_bist"
MACROS = {f"GRID{bank}": (f"u_grid_bank[{bank}].u_macro", GRID_CELL) for bank in range(8)}
MACROS.update({f"LINE{index}": (f"u_line_sram[{index}].u_macro", LINE_CELL) for index in range(2)})
FIGURES = ("stream_start_ns", "stream_end_ns", "refresh_start_ns", "refresh_end_ns")
WINDOWS = ("stream", "refresh")

# the workload runs at the reset frame size unless its case writes FRAME_SIZE
RESET_WIDTH = 1920
RESET_HEIGHT = 1080
FRAME_SIZE_ADDRESS = 0x014
OP_WRITE = 0x01
OP_SEND = 0x05
OP_SEND_GAPS = 0x06

READ_STATE = {"A_MEN": True, "A_WEN": False, "A_REN": True}
WRITE_STATE = {"A_MEN": True, "A_WEN": True, "A_REN": False}


class InputError(Exception):
    pass


# workload and design inputs

def read_figures(path):
    if not os.path.isfile(path):
        raise InputError(f"no bench log {path}")
    figures = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 3 and words[0] == "FIGURE":
                figures[words[1]] = float(words[2])
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise InputError(f"{path} has no FIGURE line for {', '.join(missing)}")
    return figures


def read_case(ops_path, in_path):
    for path in (ops_path, in_path):
        if not os.path.isfile(path):
            raise InputError(f"no case file {path}")
    with open(ops_path) as stream:
        ops = [line.strip() for line in stream if line.strip() and not line.startswith("//")]
    pixels = None
    for text in ops:
        op, address = int(text[0:2], 16), int(text[2:10], 16)
        if op == OP_WRITE and address == FRAME_SIZE_ADDRESS:
            raise InputError(f"{ops_path} writes FRAME_SIZE, and the count assumes the reset size")
        if op == OP_SEND_GAPS:
            raise InputError(f"{ops_path} sends with gaps, and the count assumes full rate")
        if op == OP_SEND:
            pixels = address
            break
    if pixels is None:
        raise InputError(f"{ops_path} sends no pixels")
    lines, rest = divmod(pixels, RESET_WIDTH)
    if rest or lines >= RESET_HEIGHT:
        raise InputError(f"{ops_path} sends {pixels} pixels first, not whole lines of a frame ended early")

    # the pixel after the first frame carries px_in_sof, so the frame ends early
    with open(in_path) as stream:
        words = [line.strip() for line in stream if line.strip() and not line.startswith("//")]
    if len(words) <= pixels or not int(words[pixels], 16) >> 36 & 1:
        raise InputError(f"{in_path}: pixel {pixels} does not carry px_in_sof")
    return lines, ops


def read_gained(ops, ops_path):
    # after the first frame: a new FRAME_SIZE, then two complete frames of that size at full rate
    sends = [index for index, text in enumerate(ops) if int(text[0:2], 16) in (OP_SEND, OP_SEND_GAPS)]
    size = None
    for text in ops[sends[0] + 1:sends[1] if len(sends) > 1 else len(ops)]:
        if int(text[0:2], 16) == OP_WRITE and int(text[2:10], 16) == FRAME_SIZE_ADDRESS:
            value = int(text[10:18], 16)
            size = (value & 0x7FF, value >> 16 & 0x7FF)
    if size is None or len(sends) != 3:
        raise InputError(f"{ops_path} has no FRAME_SIZE write after the first frame and two frames at that size")
    for index in sends[1:]:
        if int(ops[index][0:2], 16) != OP_SEND or int(ops[index][2:10], 16) != size[0] * size[1]:
            raise InputError(f"{ops_path}: operation {index} does not send one {size[0]} x {size[1]} frame "
                             f"at full rate")
    return size


def read_bench_period(path):
    with open(path) as stream:
        for line in stream:
            found = re.match(r"run workload, clk period ([\d.]+) ns", line)
            if found:
                return float(found.group(1))
    raise InputError(f"{path} does not give the workload run's clk period")


def read_refreshes(path):
    refreshes = {}
    with open(path) as stream:
        for line in stream:
            found = re.match(r"refresh after frame (\d+) \((\w+), (\d+) x (\d+)\): (\d+) cycles", line)
            if found:
                refreshes[int(found.group(1))] = (found.group(2), int(found.group(3)), int(found.group(4)),
                                                  int(found.group(5)))
    return refreshes


def gained_window(figures, refreshes, size, period, path):
    # The frame that completes first enters with its second pixel at the end of the first refresh and
    # the gained frame with its first pixel at the end of the second one, all at full rate.
    pixels = size[0] * size[1]
    if refreshes.get(2, ())[:3] != ("complete",) + size:
        raise InputError(f"{path} has no refresh after a complete {size[0]} x {size[1]} frame 2")
    start = figures["refresh_end_ns"] + (pixels - 2 + refreshes[2][3]) * period
    return start, start + (pixels - 1) * period


# The idle window: the workload's last cycles, after its last register access, with clk running and neither
# pixels nor a refresh. The case ends by waiting for the outputs, then IDLE_WAIT or more cycles, then END's
# 100 cycles; the window ends IDLE_MARGIN cycles before the run's end and spans IDLE_CYCLES.
OP_WAIT_OUTPUTS = 0x08
OP_WAIT = 0x0B
OP_END = 0x00
IDLE_WAIT = 64
IDLE_CYCLES = 128
IDLE_MARGIN = 20


def read_end(path):
    with open(path) as stream:
        for line in stream:
            found = re.search(r"run workload ended at ([\d.]+) ns", line)
            if found:
                return float(found.group(1))
    raise InputError(f"{path} does not give the end of the workload run")


def idle_window(ops, ops_path, end, period):
    tail = [int(text[0:2], 16) for text in ops[-3:]]
    if tail != [OP_WAIT_OUTPUTS, OP_WAIT, OP_END] or int(ops[-2][2:10], 16) < IDLE_WAIT:
        raise InputError(f"{ops_path} does not end with a wait for the outputs, {IDLE_WAIT} or more idle "
                         f"cycles and END")
    stop = end - IDLE_MARGIN * period
    return stop - IDLE_CYCLES * period, stop


def read_seen(path):
    if not os.path.isfile(path):
        raise InputError(f"no power report {path}")
    seen = {}
    with open(path) as stream:
        header = stream.readline().split()
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise InputError(f"{path} has no instance, cell and total_w columns")
        for line in stream:
            words = line.split()
            if len(words) == len(header) and words[1] in (GRID_CELL, LINE_CELL):
                seen[words[0]] = float(words[header.index("total_w")]) * 1e3
    wanted = {instance for instance, _ in MACROS.values()}
    if set(seen) != wanted:
        raise InputError(f"{path}: SRAM macros {sorted(set(seen))} differ from {sorted(wanted)}")
    return seen


def read_lanes(path):
    if not os.path.isfile(path):
        raise InputError(f"no top level {path}")
    with open(path) as stream:
        found = re.search(r"^\s*parameter\s+int\s+LANES\s*=\s*(\d+)", stream.read(), re.M)
    if not found:
        raise InputError(f"{path} has no LANES parameter")
    return int(found.group(1))


def read_period(path):
    if not os.path.isfile(path):
        raise InputError(f"no design description {path}")
    with open(path) as stream:
        clocks = {clock["port"]: clock["period_ns"] for clock in json.load(stream).get("clocks", [])}
    if "clk" not in clocks:
        raise InputError(f"{path} gives no period for clk")
    return clocks["clk"]


def read_macros(path):
    if not os.path.isfile(path):
        raise InputError(f"no DEF {path}")
    found = {}
    for text in def_statements(path, "COMPONENTS"):
        words = text.split()
        if len(words) > 2 and words[2] in (GRID_CELL, LINE_CELL):
            found[words[1].replace("\\", "")] = words[2]
    wanted = {instance: cell for instance, cell in MACROS.values()}
    if found != wanted:
        missing = sorted(set(wanted.items()) - set(found.items()))
        extra = sorted(set(found.items()) - set(wanted.items()))
        raise InputError(f"{path}: SRAM macros differ from the grid and line memories, missing {missing}, "
                         f"unexpected {extra}")
    return found


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.arguments[:1] == [name])]


def unquote(text):
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


def parse_liberty(path):
    if not os.path.isfile(path):
        raise InputError(f"no Liberty file {path}")
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if token == ";":
            position += 1
        elif token == "}":
            if len(stack) == 1:
                raise InputError(f"{path}: unbalanced braces")
            stack.pop()
            position += 1
        elif following == ":" and position + 2 < len(tokens):
            stack[-1].attributes[token] = unquote(tokens[position + 2])
            position += 3
        elif following == "(":
            close = position + 2
            while close < len(tokens) and tokens[close] != ")":
                close += 1
            if close == len(tokens):
                raise InputError(f"{path}: unclosed parenthesis after {token}")
            arguments = [unquote(part.strip()) for part in
                         "".join(tokens[position + 2:close]).split(",") if part.strip()]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes[token] = arguments
                position = close + 1
        else:
            raise InputError(f"{path}: can't read the Liberty text at '{token}'")
    if len(stack) != 1:
        raise InputError(f"{path}: unbalanced braces")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise InputError(f"{path}: wanted one library group, found {len(libraries)}")
    return libraries[0]


def evaluate_when(text, state):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!&|*+()']|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take() if peek() is not None else None
        if token == "!":
            value = not factor()
        elif token == "(":
            value = either()
            if take() != ")":
                raise InputError(f"when condition '{text}': missing ')'")
        elif token in state:
            value = state[token]
        else:
            raise InputError(f"when condition '{text}': can't evaluate '{token}'")
        while peek() == "'":
            take()
            value = not value
        return value

    def both():
        value = factor()
        while peek() in ("&", "*"):
            take()
            value = factor() and value
        return value

    def either():
        value = both()
        while peek() in ("|", "+"):
            take()
            value = both() or value
        return value

    value = either()
    if peek() is not None:
        raise InputError(f"when condition '{text}': can't read '{peek()}'")
    return value


def scalar(group, path):
    values = group.attributes.get("values")
    if not values:
        raise InputError(f"{path}: {group.kind} has no values")
    numbers = [float(number) for value in values for number in value.replace(",", " ").split()]
    if len(numbers) != 1:
        raise InputError(f"{path}: {group.kind} is a table of {len(numbers)} values, not a scalar")
    return numbers[0]


def access_energy_pj(pin, state, path, energy_pj):
    matches = [group for group in pin.children("internal_power")
               if "when" not in group.attributes or evaluate_when(group.attributes["when"], state)]
    if len(matches) != 1:
        wanted = " & ".join(name if value else "!" + name for name, value in state.items())
        raise InputError(f"{path}: {len(matches)} internal_power tables of A_CLK hold for {wanted}, wanted one")
    rise = matches[0].children("rise_power")
    if len(rise) != 1:
        raise InputError(f"{path}: the A_CLK internal_power table for {matches[0].attributes.get('when')} "
                         f"has no rise_power")
    fall = matches[0].children("fall_power")
    return (scalar(rise[0], path) + sum(scalar(group, path) for group in fall)) * energy_pj


def read_view(path, cell_name):
    library = parse_liberty(path)
    capacitance = library.attributes.get("capacitive_load_unit")
    voltage = re.fullmatch(r"1(m?)V", library.attributes.get("voltage_unit", ""))
    leakage_unit = re.fullmatch(r"1(p|n|u|m)W", library.attributes.get("leakage_power_unit", ""))
    farads = {"ff": 1e-3, "pf": 1.0}
    if not capacitance or len(capacitance) != 2 or capacitance[1].lower() not in farads or not voltage \
            or not leakage_unit:
        raise InputError(f"{path}: capacitive_load_unit, voltage_unit or leakage_power_unit is missing or unknown")
    volts = 1e-3 if voltage.group(1) else 1.0
    energy_pj = float(capacitance[0]) * farads[capacitance[1].lower()] * volts * volts
    leakage_mw = {"p": 1e-9, "n": 1e-6, "u": 1e-3, "m": 1.0}[leakage_unit.group(1)]

    cells = library.children("cell", cell_name)
    if len(cells) != 1:
        raise InputError(f"{path}: no cell {cell_name}")
    clocks = cells[0].children("pin", "A_CLK")
    if len(clocks) != 1:
        raise InputError(f"{path}: {cell_name} has no pin A_CLK")
    if "cell_leakage_power" not in cells[0].attributes:
        raise InputError(f"{path}: {cell_name} has no cell_leakage_power")
    return {
        "read_pj": access_energy_pj(clocks[0], READ_STATE, path, energy_pj),
        "write_pj": access_energy_pj(clocks[0], WRITE_STATE, path, energy_pj),
        "leakage_mw": float(cells[0].attributes["cell_leakage_power"]) * leakage_mw,
    }


# access counts

def bank(row, word_column):
    return row % 4 + 4 * (word_column % 2)


def window_rows(line, grid_height):
    offset = line - 8
    first = 0 if offset < 0 else min(offset >> 4, grid_height - 1)
    return first, min(first + 1, grid_height - 1)


class Tally:
    def __init__(self):
        self.counts = collections.Counter()

    def add(self, window, source, macro, kind, number=1):
        self.counts[window, source, macro, kind] += number

    def total(self, window, macro, kind):
        return sum(number for (w, _, m, k), number in self.counts.items() if (w, m, k) == (window, macro, kind))

    def sources(self, window):
        return sorted({s for (w, s, _, _) in self.counts if w == window})

    def by_source(self, window, source, kind):
        return sum(number for (w, s, _, k), number in self.counts.items() if (w, s, k) == (window, source, kind))


def row_write(tally, window, row, word_columns):
    tally.add(window, "row write", "LINE1", "read", word_columns)
    for column in range(word_columns):
        tally.add(window, "row write", f"GRID{bank(row, column)}", "write")


def count_accesses(width, height, lines, lanes):
    grid_width = math.ceil(width / 16)
    grid_height = math.ceil(height / 16)
    word_columns = math.ceil(grid_width / 2)
    tally = Tally()

    # pixel path: both window rows of every word column, once a line; a single row is read once
    for line in range(lines):
        for row in set(window_rows(line, grid_height)):
            for column in range(word_columns):
                tally.add("stream", "pixel path", f"GRID{bank(row, column)}", "read")

    # the first word of line 0 is read before the frame, and each line but a complete frame's last reads
    # the next line's first word
    for row in set(window_rows(0, grid_height)):
        tally.add("stream", "pixel path", f"GRID{bank(row, 0)}", "read", -1)
    for row in set(window_rows(lines, grid_height)) if lines < height else ():
        tally.add("stream", "pixel path", f"GRID{bank(row, 0)}", "read")

    # LINE0 running sums: a cell row's first line writes only, its last line reads only
    for line in range(lines):
        if line % 16 != 0:
            tally.add("stream", "line sums", "LINE0", "read", grid_width)
        if line % 16 != 15 and line != height - 1:
            tally.add("stream", "line sums", "LINE0", "write", grid_width)

    # LINE1: each finished cell once, and the row above for wv
    finished = [row for row in range(grid_height) if min(16 * row + 15, height - 1) < lines]
    for row in finished:
        tally.add("stream", "finished cells", "LINE1", "write", grid_width)
        if row > 0:
            tally.add("stream", "finished cells", "LINE1", "read", word_columns)

    # a finished row goes to the banks once the window stage reaches line 16 j + 24, the rest at the frame end
    for row in finished:
        window = "stream" if 16 * row + 24 < lines else "refresh"
        row_write(tally, window, row, word_columns)

    # the next frame's first word, read before px_in_ready rises
    for row in set(window_rows(0, grid_height)):
        tally.add("refresh", "pixel path", f"GRID{bank(row, 0)}", "read")

    # row passes: every word of every row read and written back, twice
    for _ in range(2):
        for row in range(grid_height):
            for column in range(word_columns):
                tally.add("refresh", "row passes", f"GRID{bank(row, column)}", "read")
                tally.add("refresh", "row passes", f"GRID{bank(row, column)}", "write")

    # column passes: pairs take word columns, the unpaired lane single cell columns
    pairs = lanes // 2
    sweeps = math.ceil(grid_width / lanes)
    walks = []
    for sweep in range(sweeps):
        walks += [sweep * pairs + pair for pair in range(pairs) if sweep * pairs + pair < word_columns]
        if lanes % 2 and 2 * pairs * sweeps + sweep < grid_width:
            walks.append((2 * pairs * sweeps + sweep) // 2)
    for _ in range(2):
        for column in walks:
            for row in range(grid_height):
                tally.add("refresh", "column passes", f"GRID{bank(row, column)}", "read")
                tally.add("refresh", "column passes", f"GRID{bank(row, column)}", "write")
    return tally


# report

def main(argv=None):
    parser = argparse.ArgumentParser(description="SRAM macro power of the workload's streaming and refresh "
                                                 "windows from the specification's access counts")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF, for the macro instances")
    parser.add_argument("--bench-log", required=True, help="log of the workload run with its FIGURE lines")
    parser.add_argument("--lib-dir", default=None,
                        help="SRAM Liberty folder (default $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib)")
    parser.add_argument("--case", default=os.path.join(ROOT, "tests", "cases", "workload"),
                        help="workload case, without its .ops.hex and .in.hex endings")
    parser.add_argument("--top", default=os.path.join(ROOT, "rtl", "bauxite_ltm.sv"),
                        help="top level that the bench log was run with, for LANES")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"),
                        help="design description whose clk period the bench log was run at (default design.json)")
    parser.add_argument("--stream", choices=("first", "gained", "idle"), default="first",
                        help="streaming window: the first frame, as the bench's FIGURE lines give it (default), "
                             "or the frame scaled with a valid grid at the end of the workload; idle puts the "
                             "workload's last idle cycles in its place")
    parser.add_argument("--print-window", action="store_true",
                        help="print only the streaming window's start and end in ns")
    parser.add_argument("--seen", metavar="INSTANCES_TSV",
                        help="power step's instance report of the refresh window, to print the [power] "
                             "additions that bring each macro to its count at the fast view")
    parser.add_argument("--details", action="store_true", help="also print the counts by source")
    arguments = parser.parse_args(argv)

    try:
        lib_dir = arguments.lib_dir
        if lib_dir is None:
            if not os.environ.get("PDK_ROOT"):
                raise InputError("PDK_ROOT is not set and no --lib-dir was given")
            lib_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
        views = {(cell, corner): read_view(os.path.join(lib_dir, f"{cell}_{corner}.lib"), cell)
                 for cell in (GRID_CELL, LINE_CELL) for corner in CORNERS}
        instances = read_macros(arguments.def_path)
        figures = read_figures(arguments.bench_log)
        lines, ops = read_case(arguments.case + ".ops.hex", arguments.case + ".in.hex")
        lanes = read_lanes(arguments.top)
        period = read_period(arguments.design)
        bench_period = read_bench_period(arguments.bench_log)
        if abs(bench_period - period) > 0.0005:
            raise InputError(f"{arguments.bench_log} ran clk at {bench_period} ns, {arguments.design} gives {period} ns")
        windows = {"stream": (figures["stream_start_ns"], figures["stream_end_ns"]),
                   "refresh": (figures["refresh_start_ns"], figures["refresh_end_ns"])}
        stream_size = (RESET_WIDTH, RESET_HEIGHT)
        stream_lines = lines
        if arguments.stream == "gained":
            stream_size = read_gained(ops, arguments.case + ".ops.hex")
            stream_lines = stream_size[1]
            windows["stream"] = gained_window(figures, read_refreshes(arguments.bench_log), stream_size, period,
                                              arguments.bench_log)
        if arguments.stream == "idle":
            windows["stream"] = idle_window(ops, arguments.case + ".ops.hex", read_end(arguments.bench_log), period)
        seen = read_seen(arguments.seen) if arguments.seen else None
    except (InputError, OSError, ValueError) as error:
        print(f"macro_power: {error}")
        return 2

    if any(end <= start for start, end in windows.values()):
        print(f"macro_power: {arguments.bench_log} gives an empty window")
        return 2

    # the window runs from the first pixel's edge to the last one's, floored to whole ns
    stream_cycles = (windows["stream"][1] - windows["stream"][0]) / period
    stream_pixels = stream_lines * stream_size[0]
    if arguments.stream != "idle" and abs(stream_cycles - (stream_pixels - 1)) > 1:
        print(f"macro_power: the streaming window is {stream_cycles:.1f} cycles, not the "
              f"{stream_pixels - 1} of {stream_lines} lines at full rate")
        return 2
    if arguments.print_window:
        print(f"{windows['stream'][0]:.0f} {windows['stream'][1]:.0f}")
        return 0

    tally = count_accesses(RESET_WIDTH, RESET_HEIGHT, lines, lanes)
    if arguments.stream == "idle":
        tally.counts = collections.Counter({key: number for key, number in tally.counts.items() if key[0] != "stream"})
    if arguments.stream == "gained":
        gained = count_accesses(stream_size[0], stream_size[1], stream_lines, lanes)
        tally.counts = collections.Counter({key: number for key, number in tally.counts.items() if key[0] != "stream"})
        tally.counts.update({key: number for key, number in gained.counts.items() if key[0] == "stream"})
    print(f"workload: {lines} lines of {RESET_WIDTH} at full rate, ended early, then the refresh of the "
          f"{math.ceil(RESET_WIDTH / 16)} x {math.ceil(RESET_HEIGHT / 16)} grid with {lanes} lanes, at {period} ns")
    if arguments.stream == "idle":
        print(f"streaming window replaced by the idle window: the workload's last {IDLE_CYCLES} cycles but "
              f"{IDLE_MARGIN}, after its last register access, with no pixel and no refresh")
    if arguments.stream == "gained":
        print(f"streaming window: the last frame, {stream_size[0]} x {stream_size[1]} at full rate and scaled "
              f"with a valid grid")
    for corner in CORNERS:
        text = ", ".join(f"{cell} read {views[cell, corner]['read_pj']:.4f} pJ write "
                         f"{views[cell, corner]['write_pj']:.4f} pJ leakage "
                         f"{views[cell, corner]['leakage_mw'] * 1e3:.4f} uW" for cell in (GRID_CELL, LINE_CELL))
        print(f"view {corner}: {text}")

    counted = {}
    for window in WINDOWS:
        start, end = windows[window]
        length = end - start
        print()
        print(f"window {window}: {start:.0f} to {end:.0f} ns ({length:.0f} ns, {length / period:.0f} cycles)")
        print(f"{'macro':6} {'instance':22} {'reads':>6} {'writes':>6} "
              + " ".join(f"{corner + ' mW':>20}" for corner in CORNERS))
        totals = collections.Counter()
        for macro, (instance, cell) in MACROS.items():
            reads = tally.total(window, macro, "read")
            writes = tally.total(window, macro, "write")
            powers = []
            for corner in CORNERS:
                view = views[cell, corner]
                power = (reads * view["read_pj"] + writes * view["write_pj"]) / length + view["leakage_mw"]
                totals[corner] += power
                totals[cell, corner] += power
                powers.append(power)
            counted[window, instance] = powers[-1]
            totals["reads"] += reads
            totals["writes"] += writes
            print(f"{macro:6} {instance:22} {reads:6d} {writes:6d} "
                  + " ".join(f"{power:20.3f}" for power in powers))
        for cell, kind, label in ((GRID_CELL, "grid", "eight 512x64"), (LINE_CELL, "line", "two 256x64")):
            print(f"{kind:6} {label:22} {'':6} {'':6} "
                  + " ".join(f"{totals[cell, corner]:20.3f}" for corner in CORNERS))
        print(f"{'total':6} {'':22} {totals['reads']:6d} {totals['writes']:6d} "
              + " ".join(f"{totals[corner]:20.3f}" for corner in CORNERS))
        if arguments.details:
            for source in tally.sources(window):
                print(f"  {source}: {tally.by_source(window, source, 'read')} reads, "
                      f"{tally.by_source(window, source, 'write')} writes")

    # the additions are the mean of counted less seen over each cell's instances, as [power] takes one a cell
    if seen:
        print()
        print(f"refresh window at {CORNERS[-1]}, counted less seen by the power step ({arguments.seen}):")
        for cell in (GRID_CELL, LINE_CELL):
            names = [instance for instance, master in MACROS.values() if master == cell]
            for instance in names:
                print(f"  {instance:22} counted {counted['refresh', instance]:.3f} mW, seen {seen[instance]:.3f} mW")
            addition = sum(counted["refresh", name] - seen[name] for name in names) / len(names)
            print(f"macro_mw.{cell} = {addition:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

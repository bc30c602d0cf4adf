#!/usr/bin/env python3
import argparse
import copy
import functools
import os
import sys

GRID_ROWS = 68
GRID_COLUMNS = 120
MAX_WIDTH = 1920
MAX_HEIGHT = 1080
VALUE_MAX = 16383
COMPONENT_MAX = 4095
UNITY = 64

DATA_MASK = (1 << 36) - 1
SOF_BIT = 36
EOL_BIT = 37

# register map
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_IRQ_STATUS = 0x00C
REG_IRQ_ENABLE = 0x010
REG_FRAME_SIZE = 0x014
REG_ACTIVE_SIZE = 0x018
REG_FRAME_TIMEOUT = 0x01C
REG_BIST_RESULT = 0x020
REG_WEIGHT = 0x100
REG_GAMMA = 0x200
REG_DETAIL = 0x300

ID_VALUE = 0x4C544D01
WEIGHT_COUNT = 24
GAMMA_COUNT = 16
DETAIL_COUNT = 8
DEFAULT_TIMEOUT = 2048

# STATUS bits
COMMIT_PENDING = 1 << 0
GRID_VALID = 1 << 1
REFRESH_BUSY = 1 << 2
FRAME_ACTIVE = 1 << 3
CLEAR_BUSY = 1 << 4
BIST_DONE = 1 << 5
BIST_FAIL = 1 << 6
CORE_IN_RESET = 1 << 8
STATUS_BITS = (COMMIT_PENDING | GRID_VALID | REFRESH_BUSY | FRAME_ACTIVE | CLEAR_BUSY
               | BIST_DONE | BIST_FAIL | CORE_IN_RESET)

# IRQ_STATUS bits
EARLY_END = 1 << 0
FRAME_TIMEOUT = 1 << 1
SHORT_LINE = 1 << 2
LONG_LINE = 1 << 3
NO_SOF = 1 << 4
REFRESH_DONE = 1 << 8
IRQ_BITS = EARLY_END | FRAME_TIMEOUT | SHORT_LINE | LONG_LINE | NO_SOF | REFRESH_DONE


# arithmetic

def luma(red, green, blue):
    return (77 * red + 150 * green + 29 * blue + 32) >> 6


def split_rgb(data):
    return (data >> 24) & 0xFFF, (data >> 12) & 0xFFF, data & 0xFFF


def join_rgb(red, green, blue):
    return (red << 24) | (green << 12) | blue


def log_code(value):
    value = max(value, 1)
    position = value.bit_length() - 1
    fraction = ((value << 4) >> position) - 16
    return 16 * position + fraction


LOG_TABLE = [log_code(v) for v in range(VALUE_MAX + 1)]


def log_ratio(a, b):
    return abs(LOG_TABLE[a] - LOG_TABLE[b]) >> 2


def edge_weight(d, weights):
    for edge, weight in reversed(weights):
        if edge <= d:
            return weight
    return weights[0][1]


def recurrence(weight, previous, x):
    return (weight * previous + (64 - weight) * x + 32) >> 6


def grid_size(width, height):
    return (width + 15) // 16, (height + 15) // 16


def cell_extent(index, pixels):
    if pixels % 16 == 8 and index == pixels // 16:
        return 8
    return 16


def cell_mean(total, count):
    return (total + count // 2) >> (count.bit_length() - 1)


def axis_position(coordinate, cells):
    u = coordinate - 8
    if u < 0:
        low, fraction = 0, 0
    else:
        low, fraction = u >> 4, u & 15
    if low >= cells - 1:
        low, fraction = cells - 1, 0
    return low, min(low + 1, cells - 1), fraction


def illumination(values, x, y, columns, rows):
    i0, i1, a = axis_position(x, columns)
    j0, j1, b = axis_position(y, rows)
    top = values[j0]
    bottom = values[j1]
    total = ((16 - a) * (16 - b) * top[i0] + a * (16 - b) * top[i1]
             + (16 - a) * b * bottom[i0] + a * b * bottom[i1] + 128)
    return total >> 8


def reflectance(luma_value, light):
    return min(VALUE_MAX, (64 * luma_value) // max(light, 1))


def piecewise_gain(value, segments):
    chosen = 0
    for k in range(len(segments) - 1, -1, -1):
        if segments[k][0] <= value:
            chosen = k
            break
    edge, offset, slope = segments[chosen]
    step = max(value - edge, 0)
    # python's >> floors, which is what a negative slope needs
    return min(VALUE_MAX, max(0, offset + ((slope * step) >> 10)))


@functools.lru_cache(maxsize=64)
def gain_table(segments):
    return tuple(piecewise_gain(v, segments) for v in range(VALUE_MAX + 1))


def total_gain(gamma_gain, detail_gain, valid):
    if not valid:
        return UNITY
    return min(VALUE_MAX, (gamma_gain * detail_gain + 32) >> 6)


def scale_component(component, gain):
    return min(COMPONENT_MAX, (component * gain + 32) >> 6)


def signed14(field):
    return field - 0x4000 if field & 0x2000 else field


def cell_field(value, horizontal, vertical):
    return value | (horizontal << 14) | (vertical << 20)


def bank_address(row, word_column):
    return (row % 4) + 4 * (word_column % 2), 30 * (row // 4) + word_column // 2


# tables and registers

class Tables:
    def __init__(self):
        self.width = MAX_WIDTH
        self.height = MAX_HEIGHT
        self.timeout = DEFAULT_TIMEOUT
        self.weight = [k | (max(0, 60 - 3 * k) << 8) for k in range(WEIGHT_COUNT)]
        self.gamma_a = [(1024 * k) | (64 << 16) for k in range(GAMMA_COUNT)]
        self.gamma_b = [0] * GAMMA_COUNT
        self.detail_a = [(2048 * k) | (64 << 16) for k in range(DETAIL_COUNT)]
        self.detail_b = [0] * DETAIL_COUNT

    def size_word(self):
        return self.width | (self.height << 16)

    def weights(self):
        return tuple((r & 0xFF, (r >> 8) & 0x3F) for r in self.weight)

    @staticmethod
    def segments(a_regs, b_regs):
        return tuple((a & 0x3FFF, (a >> 16) & 0x3FFF, signed14(b & 0x3FFF))
                     for a, b in zip(a_regs, b_regs))

    def gamma(self):
        return self.segments(self.gamma_a, self.gamma_b)

    def detail(self):
        return self.segments(self.detail_a, self.detail_b)


def size_is_legal(width, height):
    return (0 < width <= MAX_WIDTH and width % 8 == 0
            and 0 < height <= MAX_HEIGHT and height % 8 == 0)


# grid memory

class Grid:
    def __init__(self):
        self.clear()

    def clear(self):
        self.value = [[0] * GRID_COLUMNS for _ in range(GRID_ROWS)]
        self.wh = [[0] * GRID_COLUMNS for _ in range(GRID_ROWS)]
        self.wv = [[0] * GRID_COLUMNS for _ in range(GRID_ROWS)]

    def snapshot(self):
        return copy.deepcopy(self)

    def cell(self, column, row):
        return cell_field(self.value[row][column], self.wh[row][column], self.wv[row][column])

    def word(self, row, word_column):
        return self.cell(2 * word_column, row) | (self.cell(2 * word_column + 1, row) << 32)

    def write_row(self, row, cells):
        for column, (value, horizontal, vertical) in enumerate(cells):
            self.value[row][column] = value
            self.wh[row][column] = horizontal
            self.wv[row][column] = vertical
        if len(cells) % 2:
            padding = len(cells)
            self.value[row][padding] = 0
            self.wh[row][padding] = 0
            self.wv[row][padding] = 0

    def refresh(self, columns, rows):
        values = self.value

        # rows left to right, then right to left
        for j in range(rows):
            line = values[j]
            weights = self.wh[j]
            for i in range(1, columns):
                line[i] = recurrence(weights[i], line[i - 1], line[i])
            for i in range(columns - 2, -1, -1):
                line[i] = recurrence(weights[i + 1], line[i + 1], line[i])

        # columns top to bottom, then bottom to top
        for i in range(columns):
            for j in range(1, rows):
                values[j][i] = recurrence(self.wv[j][i], values[j - 1][i], values[j][i])
            for j in range(rows - 2, -1, -1):
                values[j][i] = recurrence(self.wv[j + 1][i], values[j + 1][i], values[j][i])


class GridBuilder:
    def __init__(self, width, height, weights):
        self.width = width
        self.height = height
        self.columns, self.rows = grid_size(width, height)
        self.weights = weights
        self.sums = [0] * self.columns
        self.previous = None
        self.finished = []

    def add(self, x, y, luma_value):
        self.sums[x >> 4] += luma_value
        if x == self.width - 1 and (y % 16 == 15 or y == self.height - 1):
            self.finish(y >> 4)

    def finish(self, row):
        height = cell_extent(row, self.height)
        means = [cell_mean(total, cell_extent(i, self.width) * height)
                 for i, total in enumerate(self.sums)]
        cells = []
        for i, mean in enumerate(means):
            horizontal = edge_weight(log_ratio(mean, means[i - 1]), self.weights) if i else 0
            vertical = edge_weight(log_ratio(mean, self.previous[i]), self.weights) if row else 0
            cells.append((mean, horizontal, vertical))
        self.finished.append((row, cells))
        self.previous = means
        self.sums = [0] * self.columns


# frames

class Frame:
    def __init__(self, index, tables, grid, valid):
        self.index = index
        self.width = tables.width
        self.height = tables.height
        self.columns, self.rows = grid_size(self.width, self.height)
        self.valid = valid
        self.weights = tables.weights()
        self.gamma = tables.gamma()
        self.detail = tables.detail()
        self.gamma_table = gain_table(self.gamma)
        self.detail_table = gain_table(self.detail)
        self.timeout = tables.timeout
        self.values = [row[:] for row in grid.value]
        self.builder = GridBuilder(self.width, self.height, self.weights)
        self.x = 0
        self.y = 0
        self.inputs = []
        self.end = None
        self.grid_after = None
        self.valid_after = None

    def trace(self, data, x, y):
        red, green, blue = split_rgb(data)
        luma_value = luma(red, green, blue)
        light = illumination(self.values, x, y, self.columns, self.rows)
        reflect = reflectance(luma_value, light)
        gamma_gain = self.gamma_table[light]
        detail_gain = self.detail_table[reflect]
        gain = total_gain(gamma_gain, detail_gain, self.valid)
        out = join_rgb(*(scale_component(c, gain) for c in (red, green, blue)))
        return dict(rgb=(red, green, blue), luma=luma_value, illumination=light,
                    reflectance=reflect, gamma_gain=gamma_gain, detail_gain=detail_gain,
                    gain=gain, out=out)

    def pixel(self, data, eol):
        x, y = self.x, self.y
        errors = 0
        if eol and x < self.width - 1:
            errors |= SHORT_LINE
        if not eol and x == self.width - 1:
            errors |= LONG_LINE

        trace = self.trace(data, x, y)
        out = trace["out"] | (int(x == 0 and y == 0) << SOF_BIT)
        out |= int(x == self.width - 1) << EOL_BIT
        self.inputs.append(data)
        self.builder.add(x, y, trace["luma"])

        x += 1
        if x == self.width:
            x = 0
            y += 1
        self.x, self.y = x, y
        return out, errors, y == self.height


class Block:
    def __init__(self):
        self.grid = Grid()
        self.output = []
        self.frames = []
        self.reset_bus()
        self.reset_core()

    def reset_bus(self):
        self.irq_status = 0
        self.irq_enable = 0

    def reset_core(self):
        self.shadow = Tables()
        self.active = Tables()
        self.grid.clear()
        self.grid_valid = False
        self.commit_pending = False
        self.frame = None

    def bist(self):
        self.grid.clear()
        self.grid_valid = False

    # register bus

    def apb_read(self, address):
        if address & 3:
            return 0, True
        if address == REG_ID:
            return ID_VALUE, False
        if address == REG_CTRL:
            return 0, False
        if address == REG_STATUS:
            return self.status(), False
        if address == REG_IRQ_STATUS:
            return self.irq_status, False
        if address == REG_IRQ_ENABLE:
            return self.irq_enable, False
        if address == REG_FRAME_SIZE:
            return self.shadow.size_word(), False
        if address == REG_ACTIVE_SIZE:
            return self.active.size_word(), False
        if address == REG_FRAME_TIMEOUT:
            return self.shadow.timeout, False
        if address == REG_BIST_RESULT:
            return 0, False
        table = self.table_register(address)
        if table is None:
            return 0, True
        registers, k = table
        return registers[k], False

    def apb_write(self, address, data):
        data &= 0xFFFFFFFF
        if address & 3 or address in (REG_ID, REG_STATUS, REG_ACTIVE_SIZE, REG_BIST_RESULT):
            return True
        if address == REG_CTRL:
            if data & 1:
                self.commit()
            return False
        if address == REG_IRQ_STATUS:
            self.irq_status &= ~(data & IRQ_BITS)
            return False
        if address == REG_IRQ_ENABLE:
            self.irq_enable = data & IRQ_BITS
            return False
        if address == REG_FRAME_SIZE:
            width, height = data & 0x7FF, (data >> 16) & 0x7FF
            if not size_is_legal(width, height):
                return True
            self.shadow.width, self.shadow.height = width, height
            return False
        if address == REG_FRAME_TIMEOUT:
            self.shadow.timeout = data & 0xFFFF
            return False
        table = self.table_register(address)
        if table is None:
            return True
        registers, k = table
        if registers is self.shadow.weight or address & 4:
            registers[k] = data & 0x3FFF
        else:
            registers[k] = data & 0x3FFF3FFF
        return False

    def table_register(self, address):
        if REG_WEIGHT <= address < REG_WEIGHT + 4 * WEIGHT_COUNT:
            return self.shadow.weight, (address - REG_WEIGHT) // 4
        if REG_GAMMA <= address < REG_GAMMA + 8 * GAMMA_COUNT:
            offset = address - REG_GAMMA
            return (self.shadow.gamma_b if offset & 4 else self.shadow.gamma_a), offset // 8
        if REG_DETAIL <= address < REG_DETAIL + 8 * DETAIL_COUNT:
            offset = address - REG_DETAIL
            return (self.shadow.detail_b if offset & 4 else self.shadow.detail_a), offset // 8
        return None

    def status(self):
        return ((COMMIT_PENDING if self.commit_pending else 0)
                | (GRID_VALID if self.grid_valid else 0)
                | (FRAME_ACTIVE if self.frame is not None else 0))

    def irq(self):
        return bool(self.irq_status & self.irq_enable)

    def commit(self):
        if self.frame is not None:
            self.commit_pending = True
        else:
            self.copy_tables()

    def copy_tables(self):
        if (self.shadow.width, self.shadow.height) != (self.active.width, self.active.height):
            self.grid_valid = False
        self.active = copy.deepcopy(self.shadow)
        self.commit_pending = False

    # pixel stream

    def accept(self, word):
        data = word & DATA_MASK
        sof = (word >> SOF_BIT) & 1
        eol = (word >> EOL_BIT) & 1
        events = 0

        if self.frame is None:
            if not sof:
                self.irq_status |= NO_SOF
                return NO_SOF
            self.start_frame()
        elif sof:
            # the closing pixel waits in the input register and opens the next frame
            self.irq_status |= EARLY_END
            events |= EARLY_END | self.end_frame("early")
            self.start_frame()

        out, errors, complete = self.frame.pixel(data, eol)
        self.output.append(out)
        self.irq_status |= errors
        events |= errors
        if complete:
            events |= self.end_frame("complete")
        return events

    def time_out(self):
        if self.frame is None:
            raise ValueError("time-out outside a frame")
        self.irq_status |= FRAME_TIMEOUT
        return FRAME_TIMEOUT | self.end_frame("timeout")

    def start_frame(self):
        self.frame = Frame(len(self.frames), self.active, self.grid, self.grid_valid)
        self.frames.append(self.frame)

    def end_frame(self, kind):
        frame = self.frame
        frame.end = kind
        for row, cells in frame.builder.finished:
            self.grid.write_row(row, cells)
        self.grid.refresh(frame.columns, frame.rows)
        if kind == "complete":
            self.grid_valid = True
        self.irq_status |= REFRESH_DONE
        frame.grid_after = self.grid.snapshot()
        frame.valid_after = self.grid_valid
        if self.commit_pending:
            self.copy_tables()
        self.frame = None
        return REFRESH_DONE


# case files and their replay

OP_END = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_WRITE_ERR = 0x03
OP_READ_ERR = 0x04
OP_SEND = 0x05
OP_SEND_GAPS = 0x06
OP_IDLE = 0x07
OP_WAIT_OUT = 0x08
OP_WAIT_READY = 0x09
OP_STALL = 0x0A
OP_WAIT = 0x0B
OP_MARK = 0x0C
OP_SAME = 0x0D
OP_WAIT_IDLE = 0x0E

OP_NAMES = {OP_END: "END", OP_WRITE: "WRITE", OP_READ: "READ", OP_WRITE_ERR: "WRITE_ERR",
            OP_READ_ERR: "READ_ERR", OP_SEND: "SEND", OP_SEND_GAPS: "SEND_GAPS",
            OP_IDLE: "IDLE", OP_WAIT_OUT: "WAIT_OUT", OP_WAIT_READY: "WAIT_READY",
            OP_STALL: "STALL", OP_WAIT: "WAIT", OP_MARK: "MARK", OP_SAME: "SAME",
            OP_WAIT_IDLE: "WAIT_IDLE"}

SHADOW_REGISTERS = ({REG_FRAME_SIZE, REG_FRAME_TIMEOUT}
                    | {REG_WEIGHT + 4 * k for k in range(WEIGHT_COUNT)}
                    | {REG_GAMMA + 4 * k for k in range(2 * GAMMA_COUNT)}
                    | {REG_DETAIL + 4 * k for k in range(2 * DETAIL_COUNT)})

# core clock cycles that one register access may take, and a wait long enough for
# every status bit and interrupt event to cross into the register bus domain
ACCESS_CYCLES = 64
SETTLE_CYCLES = 64
OUTPUT_LATENCY = 512
REFRESH_CYCLES = 16000


class CaseError(Exception):
    pass


# the model has no cycle timing, so the bench tracks what a testbench can rely on:
# whether a time-out fires, whether a COMMIT copy or a refresh has surely happened,
# and whether status and interrupt bits have crossed into apb_pclk. An operation
# whose outcome depends on timing raises CaseError instead of guessing.
class Bench:

    def __init__(self, inputs=None):
        self.block = Block()
        self.inputs = inputs if inputs is not None else []
        self.position = 0
        self.index = 0
        self.idle_low = 0
        self.idle_high = 0
        self.stall = 0
        self.refresh_open = True
        self.commit_open = False
        self.status_open = True
        self.irq_open = 0
        self.marks = set()
        self.ended = False

    def fail(self, message):
        raise CaseError("op %d: %s" % (self.index, message))

    # timing knowledge

    def idle(self, low, high):
        frame = self.block.frame
        if frame is None or frame.timeout == 0:
            return None
        self.idle_low += low
        self.idle_high += high
        if self.idle_low >= frame.timeout:
            self.record(self.block.time_out())
            return self.idle_low - frame.timeout
        if self.idle_high >= frame.timeout:
            self.fail("idle input of %d to %d cycles straddles FRAME_TIMEOUT %d"
                      % (self.idle_low, self.idle_high, frame.timeout))
        return None

    def record(self, events):
        self.irq_open |= events
        if events & REFRESH_DONE:
            self.refresh_open = True
            self.status_open = True

    def settle(self, cycles):
        if cycles < SETTLE_CYCLES:
            return
        keep = REFRESH_DONE if self.refresh_open else 0
        self.irq_open &= keep
        if not self.refresh_open and not (self.commit_open and self.block.frame is None):
            self.status_open = False

    def pixel(self, word):
        frame_before = self.block.frame
        events = self.block.accept(word)
        self.record(events)
        if self.block.frame is not frame_before:
            self.status_open = True
        if not events & REFRESH_DONE:
            # px_in_ready has risen since any earlier frame end and COMMIT copy
            if self.refresh_open:
                self.refresh_open = False
            if not self.block.commit_pending:
                self.commit_open = False
        self.idle_low = 0
        self.idle_high = 0
        if events & EARLY_END:
            self.idle_low = -REFRESH_CYCLES

    def next_pixels(self, count):
        if self.position + count > len(self.inputs):
            self.fail("SEND of %d pixels runs past the input file" % count)
        words = self.inputs[self.position:self.position + count]
        self.position += count
        return words

    # operations

    def run(self, ops):
        for op in ops:
            self.step(op)
            if self.ended:
                break
        if not self.ended:
            raise CaseError("the operations have no END")
        return self.block.output

    def step(self, op):
        code, a, b, c = op
        handler = {OP_END: self.op_end, OP_WRITE: self.op_write, OP_WRITE_ERR: self.op_write,
                   OP_READ: self.op_read, OP_READ_ERR: self.op_read, OP_SEND: self.op_send,
                   OP_SEND_GAPS: self.op_send, OP_IDLE: self.op_idle,
                   OP_WAIT_OUT: self.op_wait_out, OP_WAIT_READY: self.op_wait_ready,
                   OP_STALL: self.op_stall, OP_WAIT: self.op_wait, OP_MARK: self.op_mark,
                   OP_SAME: self.op_same, OP_WAIT_IDLE: self.op_wait_idle}.get(code)
        if handler is None:
            self.fail("unknown operation %02x" % code)
        handler(code, a, b, c)
        self.index += 1

    def op_end(self, code, a, b, c):
        if self.position != len(self.inputs):
            self.fail("%d input pixels are never sent" % (len(self.inputs) - self.position))
        self.ended = True

    def op_write(self, code, a, b, c):
        if a in SHADOW_REGISTERS and self.commit_open and self.block.frame is None:
            self.fail("table write while a COMMIT copy may still be pending")
        if a == REG_IRQ_STATUS and b & self.irq_open:
            self.fail("W1C of IRQ_STATUS bits %03x before their events have settled"
                      % (b & self.irq_open))
        error = self.block.apb_write(a, b)
        if error != (code == OP_WRITE_ERR):
            self.fail("write of %08x to %03x: pslverr is %d in the model" % (b, a, error))
        if a == REG_CTRL and b & 1:
            self.commit_open = True
            self.status_open = True
        self.idle(0, ACCESS_CYCLES)

    def expected_read(self, address):
        value, error = self.block.apb_read(address)
        known = 0xFFFFFFFF
        if address == REG_IRQ_STATUS:
            known &= ~self.irq_open
        elif address == REG_STATUS:
            known = 0 if self.status_open else 0xFFFFFFFF
        elif address == REG_ACTIVE_SIZE and self.commit_open and self.block.frame is None:
            known = 0
        return value, known, error

    def op_read(self, code, a, b, c):
        value, known, error = self.expected_read(a)
        if error != (code == OP_READ_ERR):
            self.fail("read of %03x: pslverr is %d in the model" % (a, error))
        if code == OP_READ:
            if c & ~known:
                self.fail("read of %03x checks bits %08x that timing leaves open" % (a, c & ~known))
            if (value ^ b) & c:
                self.fail("read of %03x expects %08x under mask %08x, model has %08x"
                          % (a, b, c, value))
        self.idle(0, ACCESS_CYCLES)

    def op_send(self, code, a, b, c):
        gap = c if code == OP_SEND_GAPS else 0
        for word in self.next_pixels(a):
            if gap:
                self.idle(0, gap)
            self.pixel(word)

    def op_idle(self, code, a, b, c):
        after_time_out = self.idle(max(0, a - self.stall), a + 16)
        self.stall = max(0, self.stall - a)
        self.settle(a if after_time_out is None else after_time_out)

    def op_wait(self, code, a, b, c):
        self.op_idle(code, a, b, c)

    def op_wait_out(self, code, a, b, c):
        if a > len(self.block.output):
            self.fail("WAIT_OUT for %d pixels, the model has %d" % (a, len(self.block.output)))
        self.idle(0, OUTPUT_LATENCY + self.stall)
        self.stall = 0

    def op_wait_ready(self, code, a, b, c):
        # px_in_ready is low for the whole refresh, so once it is high the refresh has ended
        self.idle(0, a)
        self.refresh_open = False

    def op_stall(self, code, a, b, c):
        # cycles with px_in_ready low do not count towards the time-out
        self.stall = a

    def op_mark(self, code, a, b, c):
        if self.refresh_open:
            self.fail("MARK before the refresh has surely ended")
        self.marks.add(a)

    def op_same(self, code, a, b, c):
        if a not in self.marks or b not in self.marks:
            self.fail("SAME of unmarked indexes %d and %d" % (a, b))

    def op_wait_idle(self, code, a, b, c):
        if self.block.frame is not None:
            self.fail("WAIT_IDLE while a frame runs never ends")
        self.refresh_open = False
        self.commit_open = False


# files

def read_hex(path):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            try:
                words.append(int(text, 16))
            except ValueError:
                raise CaseError("%s:%d: not a hex word: %r" % (path, number, text))
    return words


def decode_op(word):
    return ((word >> 96) & 0xFF, (word >> 64) & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF,
            word & 0xFFFFFFFF)


def encode_op(code, a=0, b=0, c=0):
    return "%02x%08x%08x%08x" % (code, a & 0xFFFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF)


def encode_pixel(word):
    return "%010x" % word


def case_paths(name):
    if os.sep in name or os.path.exists(name + ".ops.hex"):
        base = name
    else:
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        base = os.path.join(root, "tests", "cases", name)
    return base + ".ops.hex", base + ".in.hex", base + ".out.hex"


def load_case(name):
    ops_path, in_path, out_path = case_paths(name)
    ops = [decode_op(w) for w in read_hex(ops_path)]
    return ops, read_hex(in_path), read_hex(out_path)


def replay(name):
    ops, inputs, expected = load_case(name)
    bench = Bench(inputs)
    bench.run(ops)
    return bench, ops, inputs, expected


# command line

def command_check(arguments):
    failed = 0
    for name in arguments.cases:
        try:
            bench, ops, inputs, expected = replay(name)
        except CaseError as error:
            print("%s: FAIL %s" % (name, error))
            failed += 1
            continue
        output = bench.block.output
        mismatch = next((n for n, (m, e) in enumerate(zip(output, expected)) if m != e), None)
        if mismatch is None and len(output) == len(expected):
            print("%s: %d ops, %d in, %d out, match" % (name, len(ops), len(inputs), len(output)))
            continue
        failed += 1
        if mismatch is None:
            print("%s: FAIL model gives %d output pixels, file has %d"
                  % (name, len(output), len(expected)))
        else:
            print("%s: FAIL output pixel %d: model %010x, file %010x"
                  % (name, mismatch, output[mismatch], expected[mismatch]))
    return 1 if failed else 0


def command_frames(arguments):
    bench = replay(arguments.case)[0]
    print("frame  size        grid  cells    pixels  end       grid after")
    for frame in bench.block.frames:
        print("%5d  %4d x %-4d  %-5s %3d x %-3d %7d  %-8s  %s"
              % (frame.index, frame.width, frame.height, "valid" if frame.valid else "unity",
                 frame.columns, frame.rows, len(frame.inputs), frame.end or "open",
                 "" if frame.end is None else ("valid" if frame.valid_after else "invalid")))
    return 0


def command_grid(arguments):
    bench = replay(arguments.case)[0]
    frames = bench.block.frames
    if not 0 <= arguments.frame < len(frames) or frames[arguments.frame].grid_after is None:
        print("frame %d has no refresh in this case" % arguments.frame)
        return 1
    frame = frames[arguments.frame]
    grid = frame.grid_after
    print("grid after frame %d (%d x %d cells)" % (frame.index, frame.columns, frame.rows))
    if arguments.words:
        for row in range(frame.rows):
            for word_column in range((frame.columns + 1) // 2):
                bank, address = bank_address(row, word_column)
                print("row %2d word %2d  GRID%d[%3d]  %016x"
                      % (row, word_column, bank, address, grid.word(row, word_column)))
        return 0
    for label, table in (("value", grid.value), ("wh", grid.wh), ("wv", grid.wv)):
        print(label)
        for row in range(frame.rows):
            print(" ".join("%5d" % table[row][i] for i in range(frame.columns)))
    return 0


def command_pixel(arguments):
    frames = replay(arguments.case)[0].block.frames
    if not 0 <= arguments.frame < len(frames):
        print("the case has no frame %d" % arguments.frame)
        return 1
    frame = frames[arguments.frame]
    index = arguments.y * frame.width + arguments.x
    if not 0 <= arguments.x < frame.width or index >= len(frame.inputs):
        print("frame %d has no pixel at (%d, %d)" % (frame.index, arguments.x, arguments.y))
        return 1
    trace = frame.trace(frame.inputs[index], arguments.x, arguments.y)
    for key in ("rgb", "luma", "illumination", "reflectance", "gamma_gain", "detail_gain",
                "gain"):
        print("%-13s %s" % (key, trace[key]))
    print("%-13s %s  (%09x)" % ("out", split_rgb(trace["out"]), trace["out"]))
    print("%-13s %s" % ("grid", "valid" if frame.valid else "invalid, unity gain"))
    return 0


def segment_index(value, segments):
    for k in range(len(segments) - 1, -1, -1):
        if segments[k][0] <= value:
            return k
    return None


def command_corners(arguments):
    labels = ("scaled pixels", "illumination 0", "reflectance at 16383", "gamma gain at 0",
              "detail gain at 0", "detail gain at 16383", "total gain at 16383",
              "output component clamped", "illumination below gamma edge 0",
              "reflectance below detail edge 0")
    columns = []
    for name in arguments.cases:
        counts = dict.fromkeys(labels, 0)
        gamma_used, detail_used = set(), set()
        for frame in replay(name)[0].block.frames:
            if not frame.valid:
                continue
            for n, data in enumerate(frame.inputs):
                trace = frame.trace(data, n % frame.width, n // frame.width)
                light, reflect = trace["illumination"], trace["reflectance"]
                gamma_k = segment_index(light, frame.gamma)
                detail_k = segment_index(reflect, frame.detail)
                gamma_used.add(gamma_k or 0)
                detail_used.add(detail_k or 0)
                reached = (True, light == 0, reflect == VALUE_MAX, trace["gamma_gain"] == 0,
                           trace["detail_gain"] == 0, trace["detail_gain"] == VALUE_MAX,
                           trace["gain"] == VALUE_MAX,
                           any((c * trace["gain"] + 32) >> 6 > COMPONENT_MAX for c in trace["rgb"]),
                           gamma_k is None, detail_k is None)
                for label, hit in zip(labels, reached):
                    counts[label] += hit
        counts["gamma segments used"] = "%d of 16" % len(gamma_used)
        counts["detail segments used"] = "%d of 8" % len(detail_used)
        columns.append(counts)

    print("%-34s" % "pixels reaching" + "".join("%10s" % name for name in arguments.cases))
    for label in labels + ("gamma segments used", "detail segments used"):
        print("%-34s" % label + "".join("%10s" % counts[label] for counts in columns))
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Bauxite-LTM reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="replay cases and compare with their .out.hex")
    check.add_argument("cases", nargs="+", help="case name in tests/cases, or a path without suffix")
    check.set_defaults(handler=command_check)

    frames = commands.add_parser("frames", help="list the frames of a case")
    frames.add_argument("case")
    frames.set_defaults(handler=command_frames)

    grid = commands.add_parser("grid", help="print the grid after a frame's refresh")
    grid.add_argument("case")
    grid.add_argument("frame", type=int)
    grid.add_argument("--words", action="store_true", help="print 64-bit words with bank and address")
    grid.set_defaults(handler=command_grid)

    pixel = commands.add_parser("pixel", help="print the arithmetic of one output pixel")
    pixel.add_argument("case")
    pixel.add_argument("frame", type=int)
    pixel.add_argument("x", type=int)
    pixel.add_argument("y", type=int)
    pixel.set_defaults(handler=command_pixel)

    corners = commands.add_parser("corners", help="count arithmetic corners that scaled pixels reach")
    corners.add_argument("cases", nargs="+")
    corners.set_defaults(handler=command_corners)

    arguments = parser.parse_args(argv)
    try:
        return arguments.handler(arguments)
    except CaseError as error:
        print("error: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())

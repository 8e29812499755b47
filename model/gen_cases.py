import argparse
import filecmp
import math
import os
import random
import shutil
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import horsham_sue_model as model  # noqa: E402

# TIMING OF THE STIMULUS
ACCESS_IDLE = 80           # clk cycles kept free for one register access while idle
ACCESS_BUSY = 160          # the same during traffic, which adds the wait for a free table cycle
FIRST_ACCESS = 16
SETTLE = 400               # idle cycles left between the last pixel work and a checked read
DRAIN = 3000               # cycles from the last beat until every result and report has left
MICROSECOND = 133          # clk cycles


# SPECTRA
DYE_CENTERS = (1.0, 3.0, 5.0, 7.0, 9.0, 11.0, 13.0)


def bump(center, width, tail):
    values = []
    for c in range(model.CHANNELS):
        spread = width if c <= center else width * tail
        values.append(math.exp(-0.5 * ((c - center) / spread) ** 2))
    return values


def unit_columns(vectors):
    columns = []
    for vector in vectors:
        norm = math.sqrt(sum(v * v for v in vector))
        columns.append([v / norm for v in vector])
    return columns


def quantize(columns):
    return [[max(-32767, min(32767, round(v * 32768))) for v in column] for column in columns]


def gram_matrix(quantized):
    size = len(quantized)
    gram = [[0] * size for _ in range(size)]
    for k in range(size):
        for j in range(size):
            if k == j:
                gram[k][j] = 0x7FFF
                continue
            dot = sum(quantized[k][c] * quantized[j][c] for c in range(model.CHANNELS))
            gram[k][j] = max(-32767, min(32767, round(dot / 32768)))
    return gram


class Panel:
    def __init__(self, vectors):
        self.columns = unit_columns(vectors)
        self.quantized = quantize(self.columns)
        self.gram = gram_matrix(self.quantized)

    def table_writes(self, panel):
        writes = []
        for c in range(model.CHANNELS):
            for h in range(2):
                word = 32 * panel + 2 * c + h
                entries = [self.quantized[4 * h + i][c] & 0xFFFF for i in range(4)]
                writes.append((model.ADDR_SPECTRA + 2 * word, entries[0] | (entries[1] << 16)))
                writes.append((model.ADDR_SPECTRA + 2 * word + 1, entries[2] | (entries[3] << 16)))
        for j in range(model.COMPONENTS):
            for h in range(2):
                word = 16 * panel + 2 * j + h
                entries = [self.gram[4 * h + i][j] & 0xFFFF for i in range(4)]
                writes.append((model.ADDR_GRAM + 2 * word, entries[0] | (entries[1] << 16)))
                writes.append((model.ADDR_GRAM + 2 * word + 1, entries[2] | (entries[3] << 16)))
        return writes


def standard_panel():
    vectors = [bump(center, 0.6, 1.4) for center in DYE_CENTERS]
    return Panel(vectors + [bump(5.0, 2.5, 1.6)])


def shifted_panel():
    vectors = [bump(center + 1.0, 0.65, 1.3) for center in DYE_CENTERS[:6]]
    vectors.append(bump(14.2, 0.7, 1.0))
    return Panel(vectors + [bump(6.0, 3.0, 1.4)])


def signed_panel():
    # Cosine columns are orthogonal. Components 6 and 7 are opposed (G = -0.7) across the two
    # lowest, so a bright flat pixel drives both to XMAX within three sweeps.
    def cosine(order):
        return [math.cos(math.pi * order * (c + 0.5) / model.CHANNELS) for c in range(model.CHANNELS)]
    flat, ramp = unit_columns([cosine(0), cosine(1)])
    common = math.sqrt(0.15)
    split = math.sqrt(0.85)
    pair = [[common * f + split * r for f, r in zip(flat, ramp)],
            [common * f - split * r for f, r in zip(flat, ramp)]]
    return Panel([cosine(order) for order in range(2, 8)] + pair)


def scrambled_panel(rng):
    # The standard spectra with random off-diagonal Gram entries of either sign, which give the
    # residual trees far more varied digits than a real table. Pixels need not converge on it.
    panel = standard_panel()
    for k in range(model.COMPONENTS):
        for j in range(model.COMPONENTS):
            if k != j:
                panel.gram[k][j] = rng.randint(-32767, 32767)
    return panel


PANEL_STANDARD = 0
PANEL_SHIFTED = 2
PANEL_SCRAMBLED = 3
PANEL_SIGNED = 5
PANEL_SPARE = 6


# SCENES
class Blob:
    def __init__(self, label, cx, cy, rx, ry, alpha):
        self.label = label
        self.cx = cx
        self.cy = cy
        self.rx = rx
        self.ry = ry
        self.alpha = alpha

    def weight(self, x, y):
        distance = ((x - self.cx) / self.rx) ** 2 + ((y - self.cy) / self.ry) ** 2
        if distance > 1.0:
            return None
        return 1.0 - 0.5 * distance


def random_composition(rng, dyes=(1, 3), amplitude=(300, 2500)):
    alpha = [0.0] * model.COMPONENTS
    for k in rng.sample(range(7), rng.randint(*dyes)):
        alpha[k] = rng.uniform(*amplitude)
    alpha[7] = rng.uniform(50, 400)
    return alpha


def pixel_channels(rng, panel, alpha, dark=20.0, noise=3.0):
    channels = []
    for c in range(model.CHANNELS):
        value = dark + rng.gauss(0.0, noise)
        for k in range(model.COMPONENTS):
            value += alpha[k] * panel.columns[k][c]
        channels.append(max(0, min(4095, int(round(value)))))
    return channels


def scene_pixel(rng, panel, blobs, x, y):
    for blob in blobs:
        weight = blob.weight(x, y)
        if weight is not None:
            return blob.label, pixel_channels(rng, panel, [a * weight for a in blob.alpha])
    background = [0.0] * 7 + [rng.uniform(10, 80)]
    return 0, pixel_channels(rng, panel, background)


def random_blobs(rng, width, height, labels, size=(2.0, 6.0)):
    blobs = []
    for label in labels:
        rx = rng.uniform(*size)
        ry = rng.uniform(0.8, min(size[1], height / 2.0 + 0.5))
        cx = rng.uniform(rx, width - rx)
        cy = rng.uniform(0, height - 1)
        blobs.append(Blob(label, cx, cy, rx, ry, random_composition(rng)))
    return blobs


# CASE BUILDER
class Case:
    def __init__(self, name, lanes=1, seed=1, rules=model.RULES):
        self.name = name
        self.lanes = lanes
        self.rules = rules
        self.rng = random.Random(seed)
        self.events = []
        self.access_cycle = FIRST_ACCESS
        self.pixel_cycle = 0
        self.pixels = 0
        self.notes = []
        self.checks = []

    def add(self, cycle, *event):
        self.events.append((cycle, len(self.events)) + event)

    # REGISTER PORT
    # A cut access is one that the case ends with a port reset. The bench drops it instead of
    # starting it again, so its read data is never checked.
    def access(self, kind, address, data=None, at=None, spacing=ACCESS_IDLE, cut=False):
        cycle = max(self.access_cycle, at or 0)
        self.add(cycle, kind, address, data if kind == "WR" else None, cut)
        self.access_cycle = cycle + spacing
        return cycle

    def write(self, address, data, at=None, spacing=ACCESS_IDLE):
        return self.access("WR", address, data, at, spacing)

    def read(self, address, at=None, spacing=ACCESS_IDLE, cut=False):
        return self.access("RD", address, None, at, spacing, cut)

    def load_panel(self, panel, number, at=None):
        for address, data in panel.table_writes(number):
            self.write(address, data, at)
            at = None

    def configure(self, threshold=48, cap=8, offsets=0, weights=None, panel=0, at=None):
        self.write(model.ADDR_SOLVER, threshold | (cap << 16), at)
        self.write(model.ADDR_OFFSETS, offsets)
        weights = weights or [(0, 0)] * model.CHANNELS
        for c, (wx, wy) in enumerate(weights):
            self.write(model.ADDR_WEIGHT + c, wx | (wy << 8))
        self.write(model.ADDR_CONTROL, panel)

    def random_weights(self):
        return [(self.rng.randint(0, 63), self.rng.randint(0, 63)) for _ in range(model.CHANNELS)]

    # PIXEL INPUT
    def beat(self, cycle, sof, sol, label, channels):
        self.add(cycle, "PIX", int(sof), int(sol), label, list(channels))
        self.pixel_cycle = max(self.pixel_cycle, cycle + model.BEAT_SPACING)

    def frame(self, panel, width, height, blobs, start=None, spacing=model.BEAT_SPACING, line_gap=0):
        cycle = max(start or 0, self.pixel_cycle, self.access_cycle)
        for y in range(height):
            for x in range(width):
                label, channels = scene_pixel(self.rng, panel, blobs, x, y)
                self.beat(cycle, x == 0 and y == 0, x == 0 and y > 0, label, channels)
                self.pixels += 1
                cycle += spacing
            cycle += line_gap
        self.pixel_cycle = cycle
        return cycle

    def ready(self, cycle, value):
        self.add(cycle, "READY", int(value))

    def idle_after_pixels(self, extra=DRAIN):
        self.access_cycle = max(self.access_cycle, self.pixel_cycle + extra)
        return self.access_cycle

    def finish_segment(self, flush_panel=None, flush=True):
        self.idle_after_pixels()
        if flush:
            panel = 0 if flush_panel is None else flush_panel
            self.write(model.ADDR_CONTROL, 0x100 | panel)
            self.access_cycle += 2 * model.LABELS * model.OPERATION_CYCLES
        self.access_cycle += SETTLE
        self.read(model.ADDR_DROPS)
        self.read(model.ADDR_STATUS)

    def finish(self, flush_panel=None, flush=True):
        self.finish_segment(flush_panel, flush)
        self.add(self.access_cycle + SETTLE, "END")

    # OUTPUT
    def model_events(self):
        ordered = sorted(self.events, key=lambda event: (event[0], event[1]))
        return [(event[0],) + event[2:] for event in ordered]

    def run(self):
        self.result = model.simulate(self.lanes, self.model_events(), self.rules)
        # No pixel result may leave after a result of a later line or frame, under the rules of
        # the present block. Release 1.4's derivative is built only for its locked cases.
        if self.rules == model.RULES:
            assert self.result.statistics["order_faults"] == 0, \
                "%s: a pixel result leaves after one of a later line or frame" % self.name
        for check in self.checks:
            check(self.result)
        return self.result

    def stim_text(self):
        reads = iter(self.result.reads)
        lines = ["LANES %d" % self.lanes, "CLEAR %d" % model.CLEAR_CYCLES]
        lines += ["# " + note for note in self.notes]
        for event in self.model_events():
            cycle, kind = event[0], event[1]
            if kind == "WR":
                lines.append("WR %d %03x %08x%s" % (cycle, event[2], event[3], " cut" if event[4] else ""))
            elif kind == "RD":
                read_cycle, address, value = next(reads)
                assert (read_cycle, address) == (cycle, event[2])
                data = "X" if value is None or event[4] else "%08x" % value
                lines.append("RD %d %03x %s%s" % (cycle, address, data, " cut" if event[4] else ""))
            elif kind == "PIX":
                value = 0
                for c, sample in enumerate(event[5]):
                    value |= sample << (12 * c)
                lines.append("PIX %d %d %d %d %048x" % (cycle, event[2], event[3], event[4], value))
            elif kind == "READY":
                lines.append("READY %d %d" % (cycle, event[2]))
            elif kind in ("RST", "CFGRST", "RAWRST"):
                lines.append("%s %d %d" % (kind, cycle, event[2]))
            elif kind == "END":
                lines.append("END %d" % cycle)
        return "\n".join(lines) + "\n"

    def exp_text(self):
        lines = []
        for beat in self.result.beats:
            if beat[0] == "PIX":
                _, x, y, label, abundance, flags = beat
                value = 0
                for k, a in enumerate(abundance):
                    value |= a << (16 * k)
                lines.append("PIX %d %d %d %032x %d" % (x, y, label, value, flags))
            else:
                _, label, total, count, flags = beat
                lines.append("OBJ %d %d %d %d" % (label, total, count, flags))
        lines.append("DROPS %d" % self.result.drops)
        lines.append("QMAX %d" % self.result.queue_max)
        return "\n".join(lines) + "\n"


# CASES
COMPOSITIONS = {
    "fast": [1500, 0, 0, 0, 0, 0, 0, 100],
    "three": [0, 0, 0, 600, 0, 0, 0, 100],
    "four": [0, 0, 0, 1200, 0, 0, 0, 100],
    "five": [0, 0, 0, 0, 0, 0, 0, 300],
    "seven": [0, 0, 0, 1500, 1500, 1500, 0, 400],
    "slow": [0, 0, 0, 0, 0, 0, 0, 600],
    "slowest": [0, 0, 0, 0, 0, 0, 0, 2400],
}


def setup(case, panels, threshold=48, cap=8, offsets=None, weights=None, panel=PANEL_STANDARD):
    for table, number in panels:
        case.load_panel(table, number)
    if offsets is None:
        offsets = case.rng.getrandbits(16)
    case.configure(threshold, cap, offsets, weights or case.random_weights(), panel)


def sharp_weights():
    # Weights of 63 keep each aligned sample within 3% of the pixel itself.
    return [(63, 63)] * model.CHANNELS


def case_smoke(lanes=1):
    case = Case("smoke", lanes=lanes, seed=11)
    panel = standard_panel()
    setup(case, [(panel, PANEL_STANDARD)], offsets=0x00F0)
    blobs = [Blob(3, 4.0, 1.0, 3.0, 1.5, random_composition(case.rng)),
             Blob(9, 11.0, 1.5, 2.5, 1.2, random_composition(case.rng))]
    case.frame(panel, 16, 3, blobs)
    case.finish()
    return case


def case_workload(lanes=1):
    case = Case("workload", lanes=lanes, seed=21)
    panel = standard_panel()
    setup(case, [(panel, PANEL_STANDARD)])
    width, height = 128, 4
    for first_label in (1, 12):
        blobs = random_blobs(case.rng, width, height, range(first_label, first_label + 22), size=(1.5, 5.0))
        case.frame(panel, width, height, blobs)
    case.finish()
    return case


def case_backpressure(lanes=1):
    case = Case("backpressure", lanes=lanes, seed=31)
    panel = standard_panel()
    setup(case, [(panel, PANEL_STANDARD)])
    width = 32
    line = width * model.BEAT_SPACING
    blobs = [Blob(40, 10.0, 1.5, 4.0, 1.0, COMPOSITIONS["four"]),
             Blob(41, 22.0, 3.0, 5.0, 0.6, COMPOSITIONS["three"]),
             Blob(7, 5.0, 5.0, 4.0, 1.2, COMPOSITIONS["seven"]),
             Blob(90, 25.0, 6.0, 4.0, 1.5, random_composition(case.rng)),
             Blob(41, 8.0, 8.5, 4.0, 0.7, COMPOSITIONS["four"]),
             Blob(40, 20.0, 10.0, 5.0, 1.2, COMPOSITIONS["three"]),
             Blob(12, 14.0, 11.0, 4.0, 0.6, COMPOSITIONS["slow"])]
    start = max(case.access_cycle, case.pixel_cycle)
    case.frame(panel, width, 12, blobs, start=start)

    # short stalls, a toggling stretch, a stall that freezes the lane, then three lines
    case.ready(start + line // 2, 0)
    case.ready(start + line // 2 + 150, 1)
    for i in range(60):
        case.ready(start + line + 200 + 3 * i, i % 2)
    case.ready(start + 2 * line + 300, 0)
    case.ready(start + 2 * line + 1200, 1)
    case.ready(start + 4 * line, 0)
    case.ready(start + 7 * line, 1)
    case.ready(start + 7 * line + 700, 0)
    case.ready(start + 7 * line + 760, 1)

    blobs = random_blobs(case.rng, width, 4, range(40, 48))
    case.frame(panel, width, 4, blobs)

    # Label 200 ends on line 1 and returns on line 5, right after a stall of lines 2 to 4 that
    # holds the scan which closes it. Both objects must be reported whole, and apart.
    def reuse(x, y):
        if y in (1, 5) and x < 6:
            return 200, "five"
        return 0, None
    start = case.idle_after_pixels()
    pattern_frame(case, panel, width, 7, reuse)
    case.ready(start + 2 * line, 0)
    case.ready(start + 5 * line, 1)
    case.notes.append("res_ready stalled for lines 4 to 6 of the first frame; labels 40 and 41 return after it")
    case.notes.append("res_ready stalled for lines 2 to 4 of the third frame; label 200 returns right after it")
    case.finish()
    return case


def case_panel(lanes=1):
    case = Case("panel", lanes=lanes, seed=41)
    standard = standard_panel()
    shifted = shifted_panel()
    setup(case, [(standard, PANEL_STANDARD), (shifted, PANEL_SHIFTED)])
    width = 32
    line = width * model.BEAT_SPACING

    # frame 1 ends with slow pixels, so the lane is busy when frame 2 starts
    blobs = random_blobs(case.rng, width, 4, range(1, 8))
    blobs.append(Blob(60, 27.0, 3.0, 5.0, 0.5, COMPOSITIONS["slow"]))
    start = case.frame(standard, width, 4, blobs)
    case.write(model.ADDR_CONTROL, PANEL_SHIFTED, at=start - 2 * line, spacing=ACCESS_BUSY)

    blobs = random_blobs(case.rng, width, 4, range(5, 12))
    blobs.append(Blob(61, 28.0, 3.0, 4.0, 0.5, COMPOSITIONS["seven"]))
    start = case.frame(shifted, width, 4, blobs)
    case.write(model.ADDR_CONTROL, PANEL_STANDARD, at=start - 2 * line, spacing=ACCESS_BUSY)

    blobs = random_blobs(case.rng, width, 3, range(1, 6))
    case.frame(standard, width, 3, blobs)
    case.finish()
    return case


def case_registers(lanes=1):
    case = Case("registers", lanes=lanes, seed=51)
    panel = standard_panel()
    spare = shifted_panel()
    setup(case, [(panel, PANEL_STANDARD)], threshold=40, cap=10)
    width = 64
    start = max(case.access_cycle, case.pixel_cycle)
    blobs = random_blobs(case.rng, width, 6, range(1, 14))
    case.frame(panel, width, 6, blobs, start=start)

    # accesses while pixels flow
    case.access_cycle = start + 100
    busy = ACCESS_BUSY
    plain = [model.ADDR_ID, model.ADDR_CONTROL, model.ADDR_SOLVER, model.ADDR_STATUS, model.ADDR_DROPS,
             model.ADDR_CLEAR, model.ADDR_OFFSETS, 0x007, 0x00F, 0x020, 0x3FF, 0x800, 0xFFF]
    for address in plain + [model.ADDR_WEIGHT + c for c in range(model.CHANNELS)]:
        case.read(address, spacing=busy)
    case.write(model.ADDR_SOLVER, 0x07000000 | 40 | (10 << 16), spacing=busy)
    case.read(model.ADDR_SOLVER, spacing=busy)
    case.write(0x007, 0x12345678, spacing=busy)
    case.read(0x007, spacing=busy)
    spectra = [item for item in spare.table_writes(PANEL_SPARE) if item[0] < model.ADDR_GRAM]
    for i, (address, data) in enumerate(spectra):
        case.write(address, data, spacing=busy)
        if i % 4 == 3:
            case.read(model.ADDR_STATUS, spacing=busy)
    for address, _ in spectra[::5]:
        case.read(address, spacing=busy)
    assert case.access_cycle < case.pixel_cycle, "register traffic outlasts the pixels"

    # idle: Gram of the spare set, every register, the clear bits
    case.idle_after_pixels()
    gram = [item for item in spare.table_writes(PANEL_SPARE) if item[0] >= model.ADDR_GRAM]
    for address, data in gram:
        case.write(address, data)
    for address, _ in gram[::3] + spectra[1::7]:
        case.read(address)
    for address in plain + [model.ADDR_WEIGHT + c for c in range(model.CHANNELS)]:
        case.read(address)
    case.read(model.ADDR_SPECTRA + 5)
    case.read(model.ADDR_GRAM + 7)
    case.write(model.ADDR_CLEAR, 7)
    case.read(model.ADDR_STATUS)
    case.read(model.ADDR_DROPS)

    blobs = random_blobs(case.rng, width, 2, range(20, 26))
    case.frame(panel, width, 2, blobs)
    case.finish()
    return case


def case_core_reset(lanes=1):
    case = Case("core_reset", lanes=lanes, seed=61)
    panel = standard_panel()
    setup(case, [(panel, PANEL_STANDARD)])
    width = 32
    line = width * model.BEAT_SPACING
    start = max(case.access_cycle, case.pixel_cycle)
    blobs = random_blobs(case.rng, width, 6, range(1, 12))
    blobs.append(Blob(30, 12.0, 3.5, 6.0, 1.0, COMPOSITIONS["seven"]))
    case.ready(start + 3 * line + 500, 0)
    case.ready(start + 3 * line + 1400, 1)
    reset_cycle = start + 3 * line + 1000 + 23
    frame_end = case.frame(panel, width, 6, blobs, start=start)

    # the sensor keeps streaming through the reset and the clear, and the port ignores it until a frame start
    reset_length = 9
    reset_end = reset_cycle + reset_length
    case.add(reset_cycle, "RST", reset_length)
    case.read(model.ADDR_ID, at=reset_cycle - 12, spacing=12)
    case.read(model.ADDR_SOLVER, at=reset_end)
    case.beat(reset_end + 1, 1, 0, 5, [100] * model.CHANNELS)
    case.beat(reset_end + 3 + 40, 1, 0, 5, [200] * model.CHANNELS)
    case.pixel_cycle = frame_end
    case.configure(offsets=0x3C3C, weights=case.random_weights(), panel=PANEL_STANDARD)
    case.read(model.ADDR_STATUS)
    blobs = random_blobs(case.rng, width, 5, range(3, 10))
    case.frame(panel, width, 5, blobs)
    case.notes.append("rst_n low at %d for %d cycles, with pixels, results and reports in flight"
                      % (reset_cycle, reset_length))
    case.finish()
    return case


def cfg_cycles_to_clk(cfg_cycles):
    return int(math.ceil(cfg_cycles * 20.0 / 7.512))


def case_port_resets(lanes=1):
    case = Case("port_resets", lanes=lanes, seed=71)
    panel = standard_panel()
    setup(case, [(panel, PANEL_STANDARD)])
    width = 32
    line = width * model.BEAT_SPACING
    start = max(case.access_cycle, case.pixel_cycle)
    blobs = random_blobs(case.rng, width, 6, range(1, 12))
    case.frame(panel, width, 6, blobs, start=start)

    cfg_reset = start + line + 777
    case.add(cfg_reset, "CFGRST", 3)
    case.read(model.ADDR_ID, at=cfg_reset + cfg_cycles_to_clk(3 + 1) + 1, spacing=ACCESS_BUSY)
    case.read(model.ADDR_SOLVER, spacing=ACCESS_BUSY)
    raw_reset = start + 3 * line + 333
    case.add(raw_reset, "RAWRST", 3)
    case.read(model.ADDR_OFFSETS, at=raw_reset + int(math.ceil(4 * 6.024 / 7.512)) + 1, spacing=ACCESS_BUSY)
    case.read(model.ADDR_ID, spacing=ACCESS_BUSY)

    # A Gram read waits in the core behind busy lanes when the port is reset for one cycle. The
    # write started right after the reset must land, and not take the read's acknowledge. A
    # threshold of 0 keeps every pixel in the lane for three sweeps or more. Two lanes are both
    # empty at the end of every line, because the next line's pixels wait for them, so with two
    # lanes the read is started in mid-line.
    case.idle_after_pixels()
    case.write(model.ADDR_SOLVER, 8 << 16)
    start = max(case.access_cycle, case.pixel_cycle)
    blobs = random_blobs(case.rng, width, 4, range(20, 30))
    case.frame(panel, width, 4, blobs, start=start)
    read_start = start + line if lanes == 1 else start + line + line // 2
    gram_read = case.read(model.ADDR_GRAM + 9, at=read_start, cut=True)
    port_reset = gram_read + 120
    case.add(port_reset, "CFGRST", 1)
    case.write(model.ADDR_CONTROL, 5, at=port_reset)
    case.read(model.ADDR_CONTROL)

    def read_waits(result):
        assert any(first <= gram_read and port_reset + 200 <= last
                   for first, last in result.statistics["lanes_occupied"]), "the Gram read does not wait"
    case.checks.append(read_waits)
    case.notes.append("port reset at %d under a Gram read that waits for the lanes" % port_reset)
    case.finish()
    return case


def case_objects(lanes=1):
    case = Case("objects", lanes=lanes, seed=81)
    panel = standard_panel()
    setup(case, [(panel, PANEL_STANDARD)])
    width = 32
    rng = case.rng

    # frame of 4 lines: many small objects close in one burst at the next frame start
    blobs = [Blob(250, 28.0, 3.0, 3.0, 0.6, COMPOSITIONS["four"]),
             Blob(2, 4.0, 3.0, 3.0, 0.6, COMPOSITIONS["three"]),
             Blob(17, 16.0, 1.0, 6.0, 1.0, random_composition(rng))]
    labels = iter(range(100, 160))
    for y in (2, 3):
        for x in range(8, 26, 2):
            blobs.append(Blob(next(labels), float(x), float(y), 0.9, 0.4, random_composition(rng)))
    case.frame(panel, width, 4, blobs)

    # frame of 5 lines: 250 and 2 return at line 0, 201 and 3 return two lines later
    blobs = [Blob(250, 1.0, 0.0, 2.0, 0.6, COMPOSITIONS["fast"]),
             Blob(2, 12.0, 0.0, 3.0, 0.6, COMPOSITIONS["three"]),
             Blob(201, 2.0, 0.0, 3.0, 0.6, COMPOSITIONS["three"]),
             Blob(3, 26.0, 0.0, 3.0, 0.6, COMPOSITIONS["four"]),
             Blob(201, 1.0, 2.0, 2.0, 0.6, COMPOSITIONS["fast"]),
             Blob(3, 20.0, 2.0, 3.0, 0.6, COMPOSITIONS["three"]),
             Blob(120, 10.0, 3.5, 4.0, 1.0, random_composition(rng))]
    case.frame(panel, width, 5, blobs)

    # Frame of 4 lines left open, ending inside label 250. A threshold of 0 and a cap of 32 keep its
    # last three pixels in the lane and the queue for about 1,500 cycles, and the flush is written
    # 1 us after the last beat, so it has to wait for them.
    case.idle_after_pixels()
    case.write(model.ADDR_SOLVER, 32 << 16)
    blobs = [Blob(250, 30.5, 3.0, 1.6, 0.5, COMPOSITIONS["three"])]
    blobs += random_blobs(rng, width, 4, range(100, 112))
    last_beat = case.frame(panel, width, 4, blobs) - model.BEAT_SPACING
    case.write(model.ADDR_CONTROL, 0x100, at=last_beat + MICROSECOND, spacing=ACCESS_BUSY)
    waiting_read = case.read(model.ADDR_STATUS)

    def flush_waits(result):
        status = {cycle: value for cycle, address, value in result.reads if address == model.ADDR_STATUS}
        assert status[waiting_read] is not None and status[waiting_read] & 2, "FLUSH_BUSY low while waiting"
        assert status[max(status)] & 2 == 0, "FLUSH_BUSY high after the flush"
        last = [i for i, beat in enumerate(result.beats) if beat[0] == "PIX" and beat[3] == 250][-1]
        reports = [beat for beat in result.beats[last:] if beat[0] == "OBJ" and beat[1] == 250]
        assert len(reports) == 1 and reports[0][3] == 3 and reports[0][4] == 4, "label 250 not closed once by the flush"
    case.checks.append(flush_waits)
    case.notes.append("flush written at %d with three pixels in flight" % (last_beat + MICROSECOND))
    case.finish(flush=False)
    return case


def case_edges(lanes=1):
    case = Case("edges", lanes=lanes, seed=91)
    standard = standard_panel()
    signed = signed_panel()
    weights = [(0, 0), (63, 63), (0, 63), (63, 0), (32, 32), (1, 62), (62, 1), (0, 0),
               (63, 63), (17, 45), (45, 17), (0, 63), (63, 0), (5, 5), (58, 58), (31, 33)]
    setup(case, [(standard, PANEL_STANDARD), (signed, PANEL_SIGNED)],
          offsets=0xA5C3, weights=weights, panel=PANEL_SIGNED)

    # a line start before any frame start is ignored quietly
    case.beat(max(case.access_cycle, case.pixel_cycle), 0, 1, 9, [4000] * model.CHANNELS)

    # flat bright pixels saturate components 6 and 7, and label 77's sum saturates
    width, height = model.LINE_WIDTH, 5
    start = max(case.access_cycle, case.pixel_cycle) + 500
    cycle = start
    rng = case.rng
    for y in range(height):
        for x in range(width):
            label = 77 if 8 <= x < 248 and y < 5 else (0 if x < 4 else 78)
            level = 3900 if label == 77 else 800 + 40 * (x % 5)
            channels = [max(0, min(4095, level + rng.randint(-6, 6))) for _ in range(model.CHANNELS)]
            case.beat(cycle, x == 0 and y == 0, x == 0 and y > 0, label, channels)
            case.pixels += 1
            if y == 1 and x == 100:
                case.beat(cycle + 32, 0, 0, 77, [4095] * model.CHANNELS)
            cycle += model.BEAT_SPACING
        if y == 2:
            case.beat(cycle, 0, 0, 78, [1234] * model.CHANNELS)
            cycle += model.BEAT_SPACING
    case.pixel_cycle = cycle
    case.notes.append("beat too soon on line 1 and a 257th beat on line 2 are ignored and set FRAMING")

    # rough data, cap 0 and threshold 0: every pixel leaves after one sweep, capped
    case.idle_after_pixels()
    case.configure(threshold=0, cap=0, offsets=0x5A3C, weights=list(reversed(weights)), panel=PANEL_STANDARD)
    cycle = case.access_cycle
    for y in range(5):
        for x in range(20):
            channels = [rng.randint(0, 4095) for _ in range(model.CHANNELS)]
            case.beat(cycle, x == 0 and y == 0, x == 0 and y > 0, (x // 5) * 3, channels)
            case.pixels += 1
            cycle += model.BEAT_SPACING
    case.pixel_cycle = cycle
    case.finish()
    return case


def pattern_frame(case, panel, width, height, pattern, spacing=model.BEAT_SPACING):
    cycle = max(case.access_cycle, case.pixel_cycle)
    for y in range(height):
        for x in range(width):
            label, name = pattern(x, y)
            alpha = COMPOSITIONS[name] if name else [0.0] * 7 + [case.rng.uniform(10, 80)]
            channels = pixel_channels(case.rng, panel, alpha)
            case.beat(cycle, x == 0 and y == 0, x == 0 and y > 0, label, channels)
            case.pixels += 1
            cycle += spacing
    case.pixel_cycle = cycle
    return cycle


def case_scrambled(lanes=1):
    case = Case("scrambled", lanes=lanes, seed=121)
    rng = case.rng
    panel = scrambled_panel(rng)
    setup(case, [(panel, PANEL_SCRAMBLED)], threshold=8, cap=12, offsets=0, weights=sharp_weights(),
          panel=PANEL_SCRAMBLED)

    # bright mixtures of most components, for large b and steps
    cycle = max(case.access_cycle, case.pixel_cycle)
    for y in range(4):
        for x in range(32):
            alpha = [rng.uniform(0, 4000) if rng.random() < 0.6 else 0.0 for _ in range(model.COMPONENTS)]
            channels = pixel_channels(rng, panel, alpha, noise=40.0)
            case.beat(cycle, x == 0 and y == 0, x == 0 and y > 0, 1 + x // 8, channels)
            case.pixels += 1
            cycle += model.BEAT_SPACING
    case.pixel_cycle = cycle
    case.finish()
    return case


def case_stalls(lanes=1):
    case = Case("stalls", lanes=lanes, seed=131)
    rng = case.rng
    panel = standard_panel()
    setup(case, [(panel, PANEL_STANDARD)], offsets=0, weights=sharp_weights())
    width = 32
    line = width * model.BEAT_SPACING

    # stalls that fill the queue with its head in varying entries
    start = max(case.access_cycle, case.pixel_cycle)
    blobs = random_blobs(rng, width, 10, range(1, 30))
    case.frame(panel, width, 10, blobs, start=start)
    cycle = start + 300
    for _ in range(6):
        case.ready(cycle, 0)
        case.ready(cycle + 1000, 1)
        cycle += 1000 + rng.randint(300, 2000)

    # The objects of line 0 close in the scan after line 1, while the output stalls from the
    # start of line 2 and its background pixels are dropped. The stall ends two cycles before
    # the one labelled pixel of line 2 is dropped, at the edge that loads the scan's waiting
    # report, which must leave without the partial flag. The frames start at each cycle modulo
    # four, so the stall ends at every phase of the object unit's four-cycle operations. With two
    # lanes a second pixel result leaves ahead of the waiting report, so the stall ends a cycle
    # earlier.
    def pattern(x, y):
        if y == 0 and x % 4 == 1:
            return 1 + x // 4, "three"
        if y == 2 and x == 20:
            return 50, "four"
        return 0, None
    for shift in range(4):
        start = case.pixel_cycle + DRAIN
        start += (shift - start) % 4
        case.pixel_cycle = start
        pattern_frame(case, panel, width, 4, pattern)
        case.ready(start + 2 * line, 0)
        case.ready(start + 2 * line + 20 * model.BEAT_SPACING + model.PIPE_LATENCY - 1 - lanes, 1)
    case.notes.append("queue-filling stalls in the first frame; in each later frame one labelled pixel "
                      "is dropped as its stall ends")
    case.finish()
    return case


def case_dual_retire(lanes=2, rules=model.RULES):
    case = Case("dual_retire", lanes=lanes, seed=101, rules=rules)
    panel = standard_panel()
    setup(case, [(panel, PANEL_STANDARD)], offsets=0, weights=sharp_weights())
    cycle_of_names = ["seven", "fast", "fast", "three", "seven", "fast", "four", "slow", "three", "five"]

    def pattern(x, y):
        if 4 <= x < 28:
            return 10 + y % 3, cycle_of_names[(x + 3 * y) % len(cycle_of_names)]
        if x == 30 and y % 2 == 0:
            return 0, "slow"
        return 0, None
    start = pattern_frame(case, panel, 32, 6, pattern)
    line = 32 * model.BEAT_SPACING
    case.ready(start - 3 * line + 400, 0)
    case.ready(start - 3 * line + 1300, 1)
    case.finish()
    return case


def case_dual_reuse(lanes=2, rules=model.RULES):
    case = Case("dual_reuse", lanes=lanes, seed=111, rules=rules)
    panel = standard_panel()
    setup(case, [(panel, PANEL_STANDARD)], cap=8, offsets=0, weights=sharp_weights())
    width = 24

    # The last line of the first frame holds label 33 with slow pixels ahead of fast ones and as
    # its last beat. The next frame starts with fast pixels of label 33, which the free lane must
    # not retire before the slow one.
    def first(x, y):
        if y == 3 and (10 <= x < 16 or x == 23):
            return 33, ("slow" if x in (11, 23) else "fast")
        if y == 3 and 18 <= x < 23:
            return 34, ("seven" if x == 19 else ("slow" if x == 22 else "three"))
        if y < 3 and 4 <= x < 10:
            return 5, "four"
        return 0, None

    def second(x, y):
        if y == 0 and x < 3:
            return 33, "fast"
        if y == 0 and 6 <= x < 9:
            return 34, "four"
        if y == 2 and 10 <= x < 14:
            return 33, ("seven" if x == 10 else "fast")
        return 0, None
    pattern_frame(case, panel, width, 4, first)
    pattern_frame(case, panel, width, 4, second)
    pattern_frame(case, panel, width, 3, first)
    case.finish()
    return case


def case_order(lanes=2):
    # Line 1 of a 16 x 2 frame ends with label 7 pixels that need many, few and many sweeps, and
    # the next frame starts with label 7 while the output stalls. The old frame's last pixel
    # retires into one lane's result register and the new frame's first pixel must not leave
    # ahead of it.
    case = Case("order", lanes=lanes, seed=141)
    panel = standard_panel()
    setup(case, [(panel, PANEL_STANDARD)], cap=ORDER_CAP, offsets=0, weights=sharp_weights())

    def first(x, y):
        if y == 1 and x >= 13:
            return 7, ORDER_TAIL[x - 13]
        return 0, None

    def second(x, y):
        if y == 0 and x < 4:
            return 7, "fast"
        return 0, None
    pattern_frame(case, panel, 16, 2, first)
    start = max(case.access_cycle, case.pixel_cycle) + model.BEAT_SPACING
    case.pixel_cycle = start
    case.ready(start, 0)
    case.ready(start + 300, 1)
    pattern_frame(case, panel, 16, 2, second)

    def holds_order(result):
        assert result.statistics["order_faults"] == 0, "a result left after one of the next frame"
        old = model.simulate(case.lanes, case.model_events(), rules=frozenset())
        assert old.statistics["order_faults"] > 0, "release 1.4's rules keep the order here"
    case.checks.append(holds_order)
    case.notes.append("the next frame's first pixel of label 7 retires while the old frame's last "
                      "waits in a result register behind an output stall")
    case.finish()
    return case


def case_stranded(lanes=2):
    # One pixel that needs most of CAP 63 sweeps among pixels that need about two. The pixel
    # after it must go to the staging register of the idle lane, not wait behind the slow one.
    case = Case("stranded", lanes=lanes, seed=151)
    panel = standard_panel()
    setup(case, [(panel, PANEL_STANDARD)], threshold=48, cap=63, offsets=0, weights=sharp_weights())

    def pattern(x, y):
        if y == 0 and x == 10:
            return 0, STRANDED_SLOW
        return 0, "fast"
    pattern_frame(case, panel, 32, 2, pattern)

    def never_stranded(result):
        assert result.statistics["stranded"] == 0, "a pixel waited behind a busy lane while the other was idle"
        old = model.simulate(case.lanes, case.model_events(), rules=frozenset())
        assert old.statistics["stranded"] > 0, "release 1.4's rules strand no pixel here"
    case.checks.append(never_stranded)
    case.notes.append("one slow pixel at x 10; the pixels after it go to the idle lane")
    case.finish()
    return case


def case_frame_drop(lanes=2):
    # A frame of short lines lets the close scans fall behind, so the line records stop advancing.
    # The next frame meets an output stall, the queue fills, and the one-pixel frame after it is
    # dropped whole. The frame after that has the stalled frame's line number and frame parity,
    # and its pixels must not leave ahead of the stalled frame's slow first pixel.
    case = Case("frame_drop", lanes=lanes, seed=161)
    panel = standard_panel()
    setup(case, [(panel, PANEL_STANDARD)], threshold=48, cap=16, offsets=0, weights=sharp_weights())
    names = ["slowest", "fast", "seven", "slow", "fast", "three"]

    def frame(lengths, pattern):
        cycle = max(case.pixel_cycle, case.access_cycle)
        for y, width in enumerate(lengths):
            for x in range(width):
                label, name = pattern(x, y)
                case.beat(cycle, x == 0 and y == 0, x == 0 and y > 0, label,
                          pixel_channels(case.rng, panel, COMPOSITIONS[name]))
                case.pixels += 1
                cycle += model.BEAT_SPACING
        case.pixel_cycle = cycle
    frame([2, 2, 2], lambda x, y: (0, "fast"))
    start = case.pixel_cycle
    frame([8], lambda x, y: (7, names[x % len(names)]))
    frame([1], lambda x, y: (7, "fast"))
    frame([4], lambda x, y: (7, "fast"))
    case.ready(start + 2 * model.BEAT_SPACING, 0)
    case.ready(start + 2 * model.BEAT_SPACING + 570, 1)

    def holds_order(result):
        assert result.drops > 0, "no pixel is dropped"
        old = model.simulate(case.lanes, case.model_events(), rules=frozenset())
        assert old.statistics["order_faults"] > 0, "release 1.4's rules keep the order here"
    case.checks.append(holds_order)
    case.notes.append("a frame dropped whole leaves the next with the stalled frame's line number and parity")
    case.finish()
    return case


def case_close_in_flight(lanes=2):
    # Every line after the first ends with the one pixel that an object has in it, a slow one that is
    # still in a lane when the next line starts. The object's other four pixels are on the line before, so its entry
    # still carries that line's record, and the close scan of the line must wait for the slow pixel
    # or it reports the object without it. The seven line changes meet every record number.
    case = Case("close_in_flight", lanes=lanes, seed=171)
    panel = standard_panel()
    setup(case, [(panel, PANEL_STANDARD)], threshold=48, cap=CLOSE_CAP, offsets=0, weights=sharp_weights())
    width, height = 24, 9

    def pattern(x, y):
        if x == width - 1 and y > 0:
            return y, "slow"
        if 2 <= x < 6 and y < height - 1:
            return y + 1, "fast"
        return 0, None
    start = max(case.access_cycle, case.pixel_cycle)
    pattern_frame(case, panel, width, height, pattern)
    line = width * model.BEAT_SPACING

    def closes_after_last_pixel(result):
        beats = result.beats
        for y in range(1, height):
            pixel = [i for i, beat in enumerate(beats) if beat[0] == "PIX" and beat[1:4] == (width - 1, y, y)]
            reports = [i for i, beat in enumerate(beats) if beat[0] == "OBJ" and beat[1] == y]
            assert len(pixel) == 1 and len(reports) == 1, "label %d not reported once" % y
            assert beats[reports[0]][3] == 5 and reports[0] > pixel[0], "label %d reported without its last pixel" % y
            if y < height - 1:
                next_line = start + (y + 1) * line
                assert result.cycles[pixel[0]] > next_line + model.PIPE_LATENCY, \
                    "the last pixel of line %d leaves before the next line reaches the queue" % y
    case.checks.append(closes_after_last_pixel)
    case.notes.append("each line ends with a slow pixel of an object whose other pixels are on the line before")
    case.finish()
    return case


def overlap_panel():
    # Eight unit-norm bands 1.9 channels apart on a flat floor. Unlike the other panels, A is
    # scaled by 32767 and G is floored.
    vectors = [[math.exp(-(c - 1 - 1.9 * k) ** 2 / 2.88) + 0.02 for c in range(model.CHANNELS)]
               for k in range(model.COMPONENTS)]
    panel = Panel(vectors)
    panel.quantized = [[round(32767 * v) for v in column] for column in panel.columns]
    size = model.COMPONENTS
    for k in range(size):
        for j in range(size):
            dot = sum(panel.quantized[k][c] * panel.quantized[j][c] for c in range(model.CHANNELS))
            panel.gram[k][j] = min(32767, dot >> 15)
    return panel


def random_channels(rng):
    return [rng.getrandbits(12) for _ in range(model.CHANNELS)]


def one_line_frames(case, start, frames, width, label):
    cycle = start
    for _ in range(frames):
        for x in range(width):
            case.beat(cycle, x == 0, 0, label(x), random_channels(case.rng))
            case.pixels += 1
            cycle += model.BEAT_SPACING
    case.pixel_cycle = cycle


def reset_between(case, length=9):
    # Flush, drain, then a core reset. Accesses resume once the memory clear is over.
    case.finish_segment()
    reset_cycle = case.access_cycle
    case.add(reset_cycle, "RST", length)
    case.access_cycle = reset_cycle + length + 2 * model.CLEAR_CYCLES
    case.pixel_cycle = case.access_cycle


def case_converged_steps(lanes=1):
    # Equal beats on every one-line frame, so every pixel of a frame has one b. The first four
    # beats come at the full rate and the rest 1,100 cycles apart, where the lane is free for all
    # 63 sweeps of the cap. The seed gives six of the twelve frames pixels that converge, against
    # two to six for other seeds, which keeps the run short.
    case = Case("converged_steps", lanes=lanes, seed=185)
    rng = case.rng
    panel = overlap_panel()
    case.load_panel(panel, PANEL_STANDARD)
    case.configure(threshold=2, cap=63, offsets=0, weights=[(0, 0)] * model.CHANNELS, panel=PANEL_STANDARD)

    cycle = max(case.access_cycle, case.pixel_cycle)
    for _ in range(CONVERGED_FRAMES):
        abundance = [0 if rng.random() < 1.0 / 3 else rng.randint(0, 6000) for _ in range(model.COMPONENTS)]
        channels = []
        for c in range(model.CHANNELS):
            value = sum(panel.columns[k][c] * abundance[k] for k in range(model.COMPONENTS)) / 4
            channels.append(max(0, min(4095, round(value))))
        for x in range(16):
            case.beat(cycle, x == 0, 0, 0, channels)
            case.pixels += 1
            cycle += model.BEAT_SPACING if x < 3 else CONVERGED_SPACING
    case.pixel_cycle = cycle
    case.notes.append("THRESHOLD 2, CAP 63; %d one-line frames of 16 equal beats, the last 12 of each "
                      "%d cycles apart" % (CONVERGED_FRAMES, CONVERGED_SPACING))
    case.finish()
    return case


def case_grown_records(lanes=1):
    case = Case("grown_records", lanes=lanes, seed=191)
    case.load_panel(standard_panel(), PANEL_STANDARD)

    # Fourteen one-line frames under a stall of 8,644 cycles from beat 20, so that one record
    # spans frames and label 3 returns two frames later in it.
    start = max(case.access_cycle, case.pixel_cycle)
    one_line_frames(case, start, 14, 16, lambda x: 1 + x % 3 if x < 12 else 0)
    case.ready(start + 1280, 0)
    case.ready(start + 9924, 1)
    reset_between(case)

    # One frame of forty lines with label 50 on even lines only, under a stall of 4,500 cycles
    # from beat 40.
    start = max(case.access_cycle, case.pixel_cycle)
    cycle = start
    for y in range(40):
        for x in range(16):
            label = 1 + x % 3 if x < 12 else (50 if y % 2 == 0 else 0)
            case.beat(cycle, x == 0 and y == 0, x == 0 and y > 0, label, random_channels(case.rng))
            case.pixels += 1
            cycle += model.BEAT_SPACING
    case.pixel_cycle = cycle
    case.ready(start + 2560, 0)
    case.ready(start + 2560 + 4500, 1)
    case.notes.append("records grown by output stalls: label 3 two frames later, label 50 two lines later")
    case.finish()
    return case


def case_partial_frames(lanes=1):
    case = Case("partial_frames", lanes=lanes, seed=201)
    case.load_panel(standard_panel(), PANEL_STANDARD)

    def label(x):
        return 0 if x % 4 == 0 else 1 + x % 3

    # Sixty one-line frames of 16 beats: the close scans fall two frames behind, and labelled
    # pixels are dropped with res_ready high.
    start = max(case.access_cycle, case.pixel_cycle)
    one_line_frames(case, start, 60, 16, label)
    reset_between(case)

    # One-line frames of 64 beats with the output stalled across frames 2 to 4.
    start = max(case.access_cycle, case.pixel_cycle)
    frame = 64 * model.BEAT_SPACING
    one_line_frames(case, start, PARTIAL_FRAMES, 64, label)
    case.ready(start + 2 * frame, 0)
    case.ready(start + 5 * frame, 1)
    reset_between(case)

    # One-line frames of 16 beats labelled at x 0 to 3 only, under a stall of 1,500 cycles. A
    # frame that loses only unlabelled pixels grows its record into the next frame, whose
    # excluded labelled pixels must not mark the first frame's reports.
    start = max(case.access_cycle, case.pixel_cycle)
    one_line_frames(case, start, 12, 16, lambda x: 1 + x % 3 if x < 4 else 0)
    case.ready(start + 512, 0)
    case.ready(start + 2012, 1)
    case.notes.append("drops while the close scans lag two frames; then a stall across three 64-beat frames; "
                      "then a record grown from a frame without labelled drops")
    case.finish()
    return case


def case_flush_partial(lanes=1):
    case = Case("flush_partial", lanes=lanes, seed=211)
    case.load_panel(standard_panel(), PANEL_STANDARD)

    # Line 1 holds labels 9 and 10 and loses pixels to a stall from its fifth beat. No later line
    # closes them, so the flush does.
    start = max(case.access_cycle, case.pixel_cycle)
    cycle = start
    for y in range(2):
        for x in range(64):
            label = 0 if y == 0 else (9 if x < 32 else 10)
            case.beat(cycle, x == 0 and y == 0, x == 0 and y > 0, label, random_channels(case.rng))
            case.pixels += 1
            cycle += model.BEAT_SPACING
    case.pixel_cycle = cycle
    stall = start + (64 + 4) * model.BEAT_SPACING
    case.ready(stall, 0)
    case.ready(stall + 1024, 1)
    case.notes.append("labels 9 and 10 lose pixels to a stall and are closed by the flush")
    case.finish()
    return case


ORDER_CAP = 12
ORDER_TAIL = ("slow", "fast", "slow")
STRANDED_SLOW = "slowest"
CLOSE_CAP = 16
CONVERGED_FRAMES = 12
CONVERGED_SPACING = 1100
PARTIAL_FRAMES = 8

CASES = [case_smoke, case_workload, case_backpressure, case_panel, case_registers, case_core_reset,
         case_port_resets, case_objects, case_edges, case_scrambled, case_stalls,
         lambda: case_dual_retire(rules=model.RELEASE_14_RULES),
         lambda: case_dual_reuse(rules=model.RELEASE_14_RULES)]


# MAIN
def write_cases(folder, names=None):
    os.makedirs(folder, exist_ok=True)
    summary = []
    for builder in CASES:
        case = builder()
        if names and case.name not in names:
            continue
        result = case.run()
        with open(os.path.join(folder, case.name + ".stim"), "w") as stim:
            stim.write(case.stim_text())
        with open(os.path.join(folder, case.name + ".exp"), "w") as expected:
            expected.write(case.exp_text())
        summary.append((case, result))
    return summary


def print_summary(summary):
    for case, result in summary:
        statistics = result.statistics
        sweeps = statistics["sweeps"]
        mean = sum(sweeps) / len(sweeps) if sweeps else 0.0
        pixel_beats = sum(1 for beat in result.beats if beat[0] == "PIX")
        object_beats = len(result.beats) - pixel_beats
        print("%-12s lanes %d cycles %7d pixels %5d results %5d reports %4d drops %4d "
              "queue_max %d mean_sweeps %.2f kinds %s"
              % (case.name, case.lanes, result.end, case.pixels, pixel_beats, object_beats,
                 result.drops, result.queue_max, mean, dict(sorted(statistics["retire_kinds"].items()))))


def check(folder):
    scratch = tempfile.mkdtemp()
    try:
        write_cases(scratch)
        committed = [name for name in os.listdir(folder) if name.endswith(".stim") or name.endswith(".exp")]
        return compare(scratch, folder, committed)
    finally:
        shutil.rmtree(scratch)


def compare(scratch, folder, committed):
    produced = os.listdir(scratch)
    failed = False
    for name in sorted(set(produced) | set(committed)):
        if name not in produced or name not in committed:
            print("differs: %s" % os.path.join(folder, name))
            failed = True
        elif not filecmp.cmp(os.path.join(scratch, name), os.path.join(folder, name), shallow=False):
            print("differs: %s" % os.path.join(folder, name))
            failed = True
    return 1 if failed else 0


# RESULT RULES
# Cases whose traces scripts/check_result_rules.py also holds to the interface, at both lane
# counts. They are added here, apart from the list above, so that the late change's model patch
# still applies.
RULE_CASES = [case_converged_steps, case_grown_records, case_partial_frames, case_flush_partial]
CASES += RULE_CASES


# TWO LANES
# The LANES = 2 derivative runs the shipped block's bench cases, each built again for two lanes
# in a folder of their own. Nothing else is kept there, so a check compares every file.
TWO_LANE_CASES = [case_workload, case_smoke, case_backpressure, case_core_reset, case_edges, case_objects,
                  case_panel, case_port_resets, case_registers, case_scrambled, case_stalls,
                  case_dual_retire, case_dual_reuse, case_order, case_stranded, case_frame_drop,
                  case_close_in_flight] + RULE_CASES
TWO_LANE_NOTE = "generated for LANES = 2 by model/gen_cases.py --lanes 2, not to be edited by hand"


def write_two_lane_cases(folder, names=None):
    os.makedirs(folder, exist_ok=True)
    summary = []
    for builder in TWO_LANE_CASES:
        case = builder(lanes=2)
        if names and case.name not in names:
            continue
        case.notes.insert(0, TWO_LANE_NOTE)
        result = case.run()
        with open(os.path.join(folder, case.name + ".stim"), "w") as stim:
            stim.write(case.stim_text())
        with open(os.path.join(folder, case.name + ".exp"), "w") as expected:
            expected.write(case.exp_text())
        summary.append((case, result))
    return summary


def check_two_lanes(folder):
    scratch = tempfile.mkdtemp()
    try:
        write_two_lane_cases(scratch)
        committed = os.listdir(folder) if os.path.isdir(folder) else []
        return compare(scratch, folder, committed)
    finally:
        shutil.rmtree(scratch)


def main():
    parser = argparse.ArgumentParser(description="Build the test cases from the reference model.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with --out")
    parser.add_argument("--case", action="append", help="build only this case")
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=1,
                        help="2 builds the bench cases for two lanes, in the l2 folder of --out")
    arguments = parser.parse_args()
    if arguments.lanes == 2:
        folder = os.path.join(arguments.out, "l2")
        if arguments.check:
            return check_two_lanes(folder)
        print_summary(write_two_lane_cases(folder, arguments.case))
        return 0
    if arguments.check:
        return check(arguments.out)
    print_summary(write_cases(arguments.out, arguments.case))
    return 0


if __name__ == "__main__":
    sys.exit(main())

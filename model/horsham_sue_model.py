import argparse
import sys

# CONSTANTS
CHANNELS = 16
COMPONENTS = 8
LINE_SLOTS = 3
LINE_WIDTH = 256
XMAX = 0xFFFF
QUEUE_DEPTH = 6
FIFO_DEPTH = 2
BEAT_SPACING = 64
PIPE_LATENCY = 48
RESET_LATENCY = 3          # first cycle out of reset after rst_n is sampled high
RESET_CUT = 2              # last edge that still updates the core after rst_n is sampled low
ACCESS_EARLIEST = 8        # clk edges from a WR or RD cycle to the core acting on it
ACCESS_LATEST = 20
CLEAR_CYCLES = 256
OPERATION_CYCLES = 4
LABELS = 256
SUM_MAX = (1 << 26) - 1
COUNT_MAX = 0xFFFF
DROPS_MAX = 0xFFFF
RESIDUAL_BITS = 24
RESIDUAL_FRACTION = 2       # kept residual bits below the abundance LSB

ID_VALUE = 0x53550100
SOLVER_RESET = 0x00080010

ADDR_ID = 0x000
ADDR_CONTROL = 0x001
ADDR_SOLVER = 0x002
ADDR_STATUS = 0x003
ADDR_DROPS = 0x004
ADDR_CLEAR = 0x005
ADDR_OFFSETS = 0x006
ADDR_WEIGHT = 0x010
ADDR_SPECTRA = 0x400
ADDR_GRAM = 0x600
TABLE_WORDS = 256


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# ARITHMETIC
def aligned_sample(p00, p01, p10, p11, wx, wy):
    top = p00 * (64 - wx) + p01 * wx
    bottom = p10 * (64 - wx) + p11 * wx
    return (top * (64 - wy) + bottom * wy) >> 10


def project(samples, spectra):
    b = []
    for k in range(COMPONENTS):
        total = 0
        for c in range(CHANNELS):
            total += samples[c] * spectra[c][k]
        b.append(signed(total >> 15, RESIDUAL_BITS))
    return b


def solver_sweep(residual, abundance, gram):
    # gram[j][k] is G[k][j]; the diagonal is never read. Residuals are kept in
    # units of 2^-RESIDUAL_FRACTION, the step is their integer part, and every
    # product is rounded to nearest at that precision.
    kept_bits = RESIDUAL_BITS + RESIDUAL_FRACTION
    shift = 15 - RESIDUAL_FRACTION
    half = 1 << (shift - 1)
    sweep_max = 0
    for j in range(COMPONENTS):
        d = residual[j] >> RESIDUAL_FRACTION
        if d < -abundance[j]:
            d = -abundance[j]
        if d > XMAX - abundance[j]:
            d = XMAX - abundance[j]
        sweep_max = max(sweep_max, abs(d))
        abundance[j] += d
        column = gram[j]
        for k in range(COMPONENTS):
            if k == j:
                residual[k] = signed(residual[k] - (d << RESIDUAL_FRACTION), kept_bits)
            else:
                residual[k] = signed(residual[k] - ((d * column[k] + half) >> shift), kept_bits)
    return sweep_max


# TABLES
class Tables:
    def __init__(self):
        self.spectra = [None] * TABLE_WORDS
        self.gram = [None] * TABLE_WORDS
        self.decoded = {}

    @staticmethod
    def write_half(table, word, half, data):
        old = table[word]
        if old is None:
            old = [None, None]
        else:
            old = list(old)
        old[half] = data & 0xFFFFFFFF
        table[word] = old

    @staticmethod
    def read_half(table, word, half):
        if table[word] is None:
            return None
        return table[word][half]

    @staticmethod
    def entries(table, word):
        halves = table[word]
        if halves is None or None in halves:
            raise ValueError("table word %d read before it was written" % word)
        value = halves[0] | (halves[1] << 32)
        return [signed(value >> (16 * i), 16) for i in range(4)]

    def spectra_matrix(self, panel):
        if ("spectra", panel) in self.decoded:
            return self.decoded["spectra", panel]
        matrix = []
        for c in range(CHANNELS):
            row = []
            for h in range(2):
                row += self.entries(self.spectra, 32 * panel + 2 * c + h)
            matrix.append(row)
        self.decoded["spectra", panel] = matrix
        return matrix

    def gram_columns(self, panel):
        if ("gram", panel) in self.decoded:
            return self.decoded["gram", panel]
        columns = []
        for j in range(COMPONENTS):
            column = []
            for h in range(2):
                column += self.entries(self.gram, 16 * panel + 2 * j + h)
            columns.append(column)
        self.decoded["gram", panel] = columns
        return columns


# REGISTERS
class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.panel = 0
        self.threshold = SOLVER_RESET & 0xFFFF
        self.cap = (SOLVER_RESET >> 16) & 0x3F
        self.offsets = 0
        self.weights = [(0, 0)] * CHANNELS

    def effective_cap(self):
        return max(self.cap, 1)


# PIXELS
class Pixel:
    __slots__ = ("index", "edge", "x", "y", "label", "frame", "parity", "record", "excluded", "panel",
                 "new_line", "new_frame", "line", "line_start", "b", "residual", "abundance", "sweeps", "sweep_max", "frozen")

    def __init__(self, **fields):
        for name, value in fields.items():
            setattr(self, name, value)
        self.residual = None
        self.abundance = None
        self.sweeps = 0
        self.sweep_max = 0
        self.frozen = False

    def start(self):
        self.residual = [value << RESIDUAL_FRACTION for value in self.b]
        self.abundance = [0] * COMPONENTS
        self.sweeps = 0
        self.sweep_max = 0
        self.frozen = False


class Operation:
    __slots__ = ("start", "kind", "report", "report_record", "last_step")

    def __init__(self, start, kind):
        self.start = start
        self.kind = kind
        self.report = None
        self.report_record = 0
        self.last_step = False


class Scan:
    __slots__ = ("record", "ends_frame", "next_label")

    def __init__(self, record, ends_frame):
        self.record = record
        self.ends_frame = ends_frame
        self.next_label = 1


# CORE
# Rules of the two-lane dispatcher and merge that release 1.5 added. LINE_HOLD marks a pixel that
# starts a line as it is pushed, or the first one pushed after a dropped line start, and releases
# it only when every lane, staging register and result register is empty; the merge sends the
# older of two results first.
# IDLE_FIRST releases a queued pixel to the staging register of an idle lane first. Release 1.4's
# derivative had neither, and held a pixel only while a lane or staging register held one of
# another line number or frame bit. The one-lane block is the same under both.
LINE_HOLD = "line_hold"
IDLE_FIRST = "idle_first"
RULES = frozenset((LINE_HOLD, IDLE_FIRST))
RELEASE_14_RULES = frozenset()


class Core:
    def __init__(self, lanes, tables, rules=RULES):
        self.lane_count = lanes
        self.rules = frozenset(rules)
        self.tables = tables
        self.registers = Registers()
        self.statistics = {"accepted": 0, "drops": 0, "sweeps": [], "retire_kinds": {},
                           "frozen_edges": 0, "double_retire": 0, "double_retire_same_label": 0,
                           "reports": 0, "framing_errors": 0, "reused": 0,
                           "out_of_order": 0, "last_retired": -1, "held_panel": 0, "held_record": 0,
                           "held_line": 0, "panel_switches": 0, "lanes_occupied": [],
                           "order_faults": 0, "idle_first": 0, "stranded": 0, "excluded": []}
        self.occupied_from = None
        self.reset_state(active_from=RESET_LATENCY)

    def reset_state(self, active_from):
        lanes = self.lane_count
        self.registers.reset()
        self.active_from = active_from
        self.clear_end = active_from + CLEAR_CYCLES

        # pixel input and line buffer
        self.line_buffer = [[[0] * CHANNELS for _ in range(LINE_WIDTH)] for _ in range(LINE_SLOTS)]
        self.pin_beat = None
        self.sof_seen = False
        self.last_accept = None
        self.x = 0
        self.y = 0
        self.line_beats = 0
        self.frame = 0             # frame bit of the current record
        self.parity = 0            # frame parity
        self.record_grown = False  # the current record has grown past its first line
        self.frame_panel = 0
        self.record_updates = {}
        self.pushes = {}
        self.framing = False

        # line records
        self.record_current = 0
        self.record_grew = False
        self.gap_frame = False
        self.pending = []
        self.last_scanned = 3
        self.in_flight = [0] * 4

        # dispatcher and lanes
        self.queue = []
        self.pushed_line = (0, 0)
        self.line_dropped = False
        self.staging = [None] * lanes
        self.lanes = [None] * lanes
        self.lanes_panel = 0
        self.queue_max = 0
        self.drop_count = 0

        # results, with the edge each was retired at and its pixel's line
        self.result_registers = [None] * lanes
        self.result_tags = [None] * lanes
        self.line_sequence = 0
        self.last_line_out = -1
        self.output = None
        self.gap = False

        # object unit
        self.objects = {}
        self.fifo = []
        self.operation = None
        self.report = None
        self.drop_flags = [False] * 4     # by record
        self.frame_records = {0}
        self.gap_drop = False
        self.flush_drop = False
        self.scan = None
        self.flush = None
        self.flush_pending = False
        self.flush_draining = False

    def step_count(self, n):
        return (n - self.active_from) % 16

    def active(self, n):
        return n >= self.active_from

    def idle(self):
        return (self.pin_beat is None and not self.record_updates and not self.pushes
                and sum(self.in_flight) == 0 and not self.queue
                and all(s is None for s in self.staging) and all(l is None for l in self.lanes)
                and all(r is None for r in self.result_registers) and self.output is None
                and not self.fifo and self.operation is None and self.report is None
                and self.scan is None and self.flush is None and not self.flush_pending
                and not self.pending)

    def flush_busy(self):
        report_out = self.output is not None and self.output[0] == "OBJ"
        return (self.flush_pending or self.flush is not None
                or (self.flush_draining and (self.report is not None or report_out)))

    # REGISTER ACCESS
    def register_write(self, address, data):
        registers = self.registers
        if address == ADDR_CONTROL:
            registers.panel = data & 7
            if data & 0x100:
                self.flush_pending = True
        elif address == ADDR_SOLVER:
            registers.threshold = data & 0xFFFF
            registers.cap = (data >> 16) & 0x3F
        elif address == ADDR_CLEAR:
            if data & 1:
                self.drop_count = 0
            if data & 2:
                self.queue_max = 0
            if data & 4:
                self.framing = False
        elif address == ADDR_OFFSETS:
            registers.offsets = data & 0xFFFF
        elif ADDR_WEIGHT <= address < ADDR_WEIGHT + CHANNELS:
            registers.weights[address - ADDR_WEIGHT] = (data & 0x3F, (data >> 8) & 0x3F)
        elif ADDR_SPECTRA <= address < ADDR_SPECTRA + 2 * TABLE_WORDS:
            offset = address - ADDR_SPECTRA
            Tables.write_half(self.tables.spectra, offset >> 1, offset & 1, data)
            self.tables.decoded.clear()
        elif ADDR_GRAM <= address < ADDR_GRAM + 2 * TABLE_WORDS:
            offset = address - ADDR_GRAM
            Tables.write_half(self.tables.gram, offset >> 1, offset & 1, data)
            self.tables.decoded.clear()

    def register_read(self, address, n):
        registers = self.registers
        if address == ADDR_ID:
            return (ID_VALUE & ~0xFF00) | (self.lane_count << 8)
        if address == ADDR_CONTROL:
            return registers.panel
        if address == ADDR_SOLVER:
            return registers.threshold | (registers.cap << 16)
        if address == ADDR_STATUS:
            ready = 1 if n >= self.clear_end else 0
            return (ready | (int(self.flush_busy()) << 1) | (int(self.framing) << 2)
                    | (min(self.queue_max, 15) << 4))
        if address == ADDR_DROPS:
            return self.drop_count
        if address == ADDR_OFFSETS:
            return registers.offsets
        if ADDR_WEIGHT <= address < ADDR_WEIGHT + CHANNELS:
            wx, wy = registers.weights[address - ADDR_WEIGHT]
            return wx | (wy << 8)
        if ADDR_SPECTRA <= address < ADDR_SPECTRA + 2 * TABLE_WORDS:
            offset = address - ADDR_SPECTRA
            return Tables.read_half(self.tables.spectra, offset >> 1, offset & 1)
        if ADDR_GRAM <= address < ADDR_GRAM + 2 * TABLE_WORDS:
            offset = address - ADDR_GRAM
            return Tables.read_half(self.tables.gram, offset >> 1, offset & 1)
        return 0

    # PIXEL PIPELINE
    def accept_beat(self, beat):
        edge, sof, sol, label, channels = beat
        if not self.sof_seen and not sof:
            return
        if self.last_accept is not None and edge - self.last_accept < BEAT_SPACING:
            self.framing = True
            self.statistics["framing_errors"] += 1
            return
        if not sof and not sol and self.line_beats >= LINE_WIDTH:
            self.framing = True
            self.statistics["framing_errors"] += 1
            return

        if sof:
            self.y = 0
            self.x = 0
            self.line_beats = 1
            self.frame_panel = self.registers.panel
        elif sol:
            self.y += 1
            self.x = 0
            self.line_beats = 1
        else:
            self.x += 1
            self.line_beats += 1
        self.sof_seen = True
        self.last_accept = edge

        # Record as it stands in the decision cycle. A line start with two records pending grows the
        # current record, and that beat and every later one of the record are excluded from the
        # objects. The record after a grown one takes the other frame bit.
        new_line = bool(sof or sol)
        full = len(self.pending) == 2
        record = self.record_current
        if sof:
            self.parity ^= 1
        if new_line and not full:
            record = (self.record_current + 1) % 4
            if sof or self.record_grown:
                self.frame ^= 1
        if new_line:
            self.record_grown = full

        if new_line:
            self.line_sequence += 1
        pixel = Pixel(index=self.statistics["accepted"], edge=edge, x=self.x, y=self.y,
                      label=label, frame=self.frame, parity=self.parity, record=record,
                      excluded=self.record_grown, panel=self.frame_panel,
                      new_line=new_line, new_frame=bool(sof), line=self.line_sequence, b=None)
        pixel.b = self.register_pixel(pixel, channels)
        self.statistics["accepted"] += 1
        if self.record_grown:
            self.statistics["excluded"].append(edge)
        self.record_updates[edge + 2] = pixel
        self.pushes[edge + PIPE_LATENCY] = pixel

    def register_pixel(self, pixel, channels):
        x, y = pixel.x, pixel.y
        slots = self.line_buffer
        slots[y % LINE_SLOTS][x] = list(channels)
        registers = self.registers
        samples = []
        for c in range(CHANNELS):
            offset = (registers.offsets >> c) & 1
            wx, wy = registers.weights[c]
            top_line = max(y - offset - 1, 0)
            bottom_line = max(y - offset, 0)
            left = max(x - 1, 0)
            top = slots[top_line % LINE_SLOTS]
            bottom = slots[bottom_line % LINE_SLOTS]
            samples.append(aligned_sample(top[left][c], top[x][c], bottom[left][c], bottom[x][c], wx, wy))
        return project(samples, self.tables.spectra_matrix(pixel.panel))

    # CYCLE
    def edge(self, n, res_ready):
        lanes = self.lane_count
        count = self.step_count(n)

        # SNAPSHOT OF CYCLE n
        queue_length = len(self.queue)
        head = self.queue[0] if self.queue else None
        staging_now = list(self.staging)
        lanes_now = list(self.lanes)
        result_full = [r is not None for r in self.result_registers]
        result_tags_now = list(self.result_tags)
        report_full = self.report is not None
        fifo_length = len(self.fifo)
        waiting = queue_length + sum(s is not None for s in staging_now)
        self.queue_max = max(self.queue_max, waiting)
        in_flight_now = list(self.in_flight)
        pending_now = list(self.pending)
        last_scanned_now = self.last_scanned
        drop_flags_now = list(self.drop_flags)
        scan_now = self.scan
        flush_now = self.flush
        report_out_now = self.output is not None and self.output[0] == "OBJ"
        lanes_panel_now = self.lanes_panel
        in_flight_changes = []
        fifo_pushes = []

        # a staged pixel behind a busy lane while another lane and its staging register are empty
        if lanes == 2:
            for l in range(lanes):
                if staging_now[l] is not None and lanes_now[l] is not None and any(
                        lanes_now[k] is None and staging_now[k] is None for k in range(lanes) if k != l):
                    self.statistics["stranded"] += 1
                    break

        # spans in which a table access to the Gram SRAM has to wait
        occupied = any(p is not None for p in lanes_now + staging_now)
        if occupied and self.occupied_from is None:
            self.occupied_from = n
        elif not occupied and self.occupied_from is not None:
            self.statistics["lanes_occupied"].append((self.occupied_from, n - 1))
            self.occupied_from = None

        # PIXEL INPUT
        if self.pin_beat is not None:
            beat = self.pin_beat
            self.pin_beat = None
            if n >= self.clear_end:
                self.accept_beat(beat)
        accepted = self.record_updates.pop(n, None)

        # PUSH OR DROP
        arriving = self.pushes.pop(n, None)
        dropped = arriving is not None and queue_length >= QUEUE_DEPTH

        # OUTPUT REGISTER
        transferred = None
        if self.output is not None and res_ready:
            transferred = self.output
        if self.output is None or res_ready:
            source = None
            full = [l for l in range(lanes) if result_full[l]]
            if full:
                if LINE_HOLD in self.rules:
                    # the older result first, lane 0 on a tie
                    full.sort(key=lambda l: (result_tags_now[l][0], l))
                taken = full[0]
                source = self.result_registers[taken]
                self.result_registers[taken] = None
                self.result_tags[taken] = None
                # No pixel result may leave after a result of a later line or frame.
                line = result_tags_now[taken][1]
                if line < self.last_line_out:
                    self.statistics["order_faults"] += 1
                self.last_line_out = max(self.last_line_out, line)
            if source is None and report_full:
                source = self.report
                self.report = None
            if source is not None and source[0] == "PIX":
                flags = source[5] | (4 if self.gap else 0)
                source = source[:5] + (flags,)
                self.gap = False
            self.output = source
        if dropped:
            self.gap = True

        # STAGING RELEASE
        release = None
        if head is not None and None in staging_now:
            statistics = self.statistics
            allowed = True
            if head.panel != lanes_panel_now:
                allowed = False
                statistics["held_panel"] += 1
            if (head.record - last_scanned_now) % 4 not in (1, 2):
                allowed = False
                statistics["held_record"] += 1
            if lanes == 2:
                if LINE_HOLD in self.rules:
                    held = [p for p in lanes_now + staging_now if p is not None] + [
                        tags for tags in result_tags_now if tags is not None]
                    if head.line_start and held:
                        allowed = False
                else:
                    for held in lanes_now + staging_now:
                        if held is not None and (held.parity, held.y) != (head.parity, head.y):
                            allowed = False
                if not allowed:
                    statistics["held_line"] += 1
            if allowed:
                release = staging_now.index(None)
                if IDLE_FIRST in self.rules:
                    idle = [l for l in range(lanes) if staging_now[l] is None and lanes_now[l] is None]
                    if idle:
                        if idle[0] != release:
                            statistics["idle_first"] += 1
                        release = idle[0]

        # PANEL SWITCH
        if (count == 13 and head is not None and head.panel != lanes_panel_now
                and all(l is None for l in lanes_now) and all(s is None for s in staging_now)):
            self.lanes_panel = head.panel
            self.statistics["panel_switches"] += 1

        # RETIRE AND REFILL
        if count == 15:
            registers = self.registers
            threshold = registers.threshold
            cap = registers.effective_cap()
            room = FIFO_DEPTH - fifo_length >= lanes
            retired = []
            for l in range(lanes):
                pixel = lanes_now[l]
                if pixel is not None:
                    if not pixel.frozen:
                        assert pixel.panel == lanes_panel_now
                        gram = self.tables.gram_columns(lanes_panel_now)
                        pixel.sweep_max = solver_sweep(pixel.residual, pixel.abundance, gram)
                        pixel.sweeps += 1
                    converged = pixel.sweep_max < threshold
                    condition = (converged or pixel.sweeps >= cap
                                 or (pixel.sweeps >= 3 and waiting >= 3))
                    # A held lane does not step. It retests with its held s and m and resumes
                    # sweeping if the test no longer passes.
                    if condition and not result_full[l] and room:
                        early = not converged and pixel.sweeps < cap
                        flags = int(converged) | (0 if converged else 2) | (8 if early else 0)
                        self.result_registers[l] = ("PIX", pixel.x, pixel.y, pixel.label,
                                                    tuple(pixel.abundance), flags)
                        self.result_tags[l] = (n, pixel.line, (pixel.parity, pixel.y))
                        in_flight_changes.append((pixel.record, -1))
                        if pixel.label and not pixel.excluded:
                            fifo_pushes.append((pixel.label, pixel.abundance[7], pixel.frame, pixel.record))
                        kind = "converged" if converged else ("early" if early else "capped")
                        statistics = self.statistics
                        statistics["retire_kinds"][kind] = statistics["retire_kinds"].get(kind, 0) + 1
                        statistics["sweeps"].append(pixel.sweeps)
                        if pixel.index < statistics["last_retired"]:
                            statistics["out_of_order"] += 1
                        statistics["last_retired"] = max(statistics["last_retired"], pixel.index)
                        retired.append(pixel)
                        self.lanes[l] = None
                    elif condition:
                        pixel.frozen = True
                        self.statistics["frozen_edges"] += 1
                    else:
                        pixel.frozen = False
                if self.lanes[l] is None and staging_now[l] is not None:
                    staged = staging_now[l]
                    staged.start()
                    self.lanes[l] = staged
                    self.staging[l] = None
            if len(retired) == 2:
                self.statistics["double_retire"] += 1
                if retired[0].label and retired[0].label == retired[1].label:
                    self.statistics["double_retire_same_label"] += 1

        # QUEUE UPDATE
        if release is not None:
            self.staging[release] = self.queue.pop(0)
        if arriving is not None:
            if dropped:
                self.drop_count = min(self.drop_count + 1, DROPS_MAX)
                self.statistics["drops"] += 1
                in_flight_changes.append((arriving.record, -1))
                if (arriving.parity, arriving.y) != self.pushed_line:
                    self.line_dropped = True
            else:
                arriving.line_start = (arriving.parity, arriving.y) != self.pushed_line or self.line_dropped
                self.pushed_line = (arriving.parity, arriving.y)
                self.line_dropped = False
                self.queue.append(arriving)

        # OBJECT UNIT
        flush_start, flush_complete = self.object_unit_edge(
            n, report_full, fifo_length, in_flight_now, pending_now, drop_flags_now, scan_now, flush_now)
        if flush_now is not None and self.flush is None:
            self.flush_draining = True
        elif not report_full and not report_out_now:
            self.flush_draining = False
        self.fifo.extend(fifo_pushes)
        assert len(self.fifo) <= FIFO_DEPTH

        # LINE RECORDS AND DROP FLAGS
        self.records_edge(accepted, dropped and arriving.label != 0, flush_start, flush_complete)
        if accepted is not None:
            in_flight_changes.append((accepted.record, 1))
        for record, change in in_flight_changes:
            self.in_flight[record] += change
            assert self.in_flight[record] >= 0

        return transferred

    def records_edge(self, accepted, labelled_drop, flush_start, flush_complete):
        # Every drop belongs to the current frame, because a pixel is dropped before the next beat is
        # accepted. Each record keeps the drop flag of the frame of its first line, and a separate
        # flag serves a frame that started inside a grown record until its own first record starts.
        advance = excluded = False
        pixel = accepted
        if pixel is not None:
            advance = pixel.record != self.record_current
            excluded = pixel.excluded
        gap_start = excluded and pixel.new_frame
        labelled = labelled_drop or (excluded and pixel.label != 0)

        flush_drop = self.flush_drop
        if flush_start:
            self.flush_drop = False
        elif labelled:
            self.flush_drop = True

        if flush_complete and not flush_drop and not labelled:
            self.drop_flags = [False] * 4
        elif labelled:
            if not (self.gap_frame or gap_start):
                for record in self.frame_records:
                    self.drop_flags[record] = True
        elif advance:
            if pixel.new_frame:
                self.drop_flags[pixel.record] = False
            elif self.gap_frame:
                self.drop_flags[pixel.record] = self.gap_drop
            else:
                self.drop_flags[pixel.record] = self.drop_flags[self.record_current]

        if flush_complete and not flush_drop and not labelled:
            self.gap_drop = False
        elif gap_start:
            self.gap_drop = labelled
        elif labelled and self.gap_frame:
            self.gap_drop = True
        elif advance:
            self.gap_drop = False

        if advance:
            if pixel.new_frame or self.gap_frame:
                self.frame_records = {pixel.record}
            else:
                self.frame_records.add(pixel.record)

        # A grown record is scanned as ending its frame, because the next record takes the other
        # frame bit.
        if advance:
            self.pending.append((self.record_current, pixel.new_frame or self.record_grew))
            self.record_current = pixel.record
            self.record_grew = False
            self.gap_frame = False
        elif excluded:
            self.record_grew = True
            if pixel.new_frame:
                self.gap_frame = True

    def object_unit_edge(self, n, report_full, fifo_length, in_flight_now, pending_now,
                         drop_flags_now, scan_now, flush_now):
        # An operation taken at edge s occupies cycles s+1 to s+4 and completes at edge s+4, or at
        # the first later edge whose cycle finds the report register empty. The next one is taken
        # at the completion edge. The partial flag is read as the report is loaded.
        flush_start = flush_complete = False
        operation = self.operation
        free = operation is None
        if operation is not None and n >= operation.start + OPERATION_CYCLES:
            if operation.report is None or not report_full:
                if operation.report is not None:
                    label, total, count, flags = operation.report
                    if drop_flags_now[operation.report_record]:
                        flags |= 1
                    self.report = ("OBJ", label, total, count, flags)
                    self.statistics["reports"] += 1
                if operation.last_step and operation.kind == "scan":
                    self.last_scanned = self.scan.record
                    self.pending.pop(0)
                    self.scan = None
                elif operation.last_step and operation.kind == "flush":
                    self.flush = None
                    flush_complete = True
                self.operation = None
                free = True
        if not free:
            return flush_start, flush_complete

        # updates first, then the running scan or flush, then a new scan, and a flush only with
        # no record pending
        if fifo_length:
            self.operation = self.update(n, self.fifo.pop(0))
        elif scan_now is not None:
            if scan_now.next_label < LABELS:
                self.operation = self.scan_step(n, scan_now, "scan")
        elif flush_now is not None:
            if flush_now.next_label < LABELS:
                self.operation = self.scan_step(n, flush_now, "flush")
        elif pending_now:
            if in_flight_now[pending_now[0][0]] == 0:
                record, ends_frame = pending_now[0]
                self.scan = Scan(record, ends_frame)
                self.operation = self.scan_step(n, self.scan, "scan")
        elif self.flush_pending and sum(in_flight_now) == 0:
            self.flush_pending = False
            self.flush = Scan(None, True)
            self.operation = self.scan_step(n, self.flush, "flush")
            flush_start = True
        return flush_start, flush_complete

    def update(self, n, item):
        label, value, frame, record = item
        operation = Operation(n, "update")
        entry = self.objects.get(label)
        if entry is not None:
            current = entry["frame"] == frame and entry["tag"] in (record, (record - 1) % 4)
            if current:
                total = entry["sum"] + value
                count = entry["count"] + 1
                if total > SUM_MAX:
                    total = SUM_MAX
                    entry["saturated"] = True
                if count > COUNT_MAX:
                    count = COUNT_MAX
                    entry["saturated"] = True
                entry["sum"] = total
                entry["count"] = count
                entry["tag"] = record
                return operation
            operation.report = self.report_of(label, entry, 8)
            operation.report_record = entry["tag"]
            self.statistics["reused"] += 1
        self.objects[label] = {"sum": value, "count": 1, "saturated": False,
                               "frame": frame, "tag": record}
        return operation

    @staticmethod
    def report_of(label, entry, flags):
        if entry["saturated"]:
            flags |= 2
        return (label, entry["sum"], entry["count"], flags)

    def scan_step(self, n, scan, kind):
        label = scan.next_label
        scan.next_label += 1
        operation = Operation(n, kind)
        operation.last_step = label == LABELS - 1
        entry = self.objects.get(label)
        if entry is None:
            return operation
        if kind == "scan":
            if entry["tag"] == (scan.record + 1) % 4:
                return operation
            if entry["tag"] == scan.record and not scan.ends_frame:
                return operation
            operation.report = self.report_of(label, entry, 0)
        else:
            operation.report = self.report_of(label, entry, 4)
        operation.report_record = entry["tag"]
        del self.objects[label]
        return operation


# SIMULATION
class Result:
    def __init__(self):
        self.beats = []
        self.cycles = []
        self.reads = []
        self.drops = 0
        self.queue_max = 0
        self.statistics = None
        self.end = 0


def simulate(lanes, events, rules=RULES):
    # The crossing delay of a register access is known only within bounds, so a case is run at
    # both and must not depend on it. A read that differs between the two is left unchecked.
    early = run(lanes, events, ACCESS_EARLIEST, rules)
    late = run(lanes, events, ACCESS_LATEST, rules)
    for name in ("beats", "drops", "queue_max"):
        assert getattr(early, name) == getattr(late, name), \
            "%s depend on when register accesses reach the core" % name
    late.reads = [first if first == second else first[:2] + (None,)
                  for first, second in zip(early.reads, late.reads)]
    return late


def run(lanes, events, access_latency, rules=RULES):
    tables = Tables()
    core = Core(lanes, tables, rules)
    result = Result()
    res_ready = True
    end = max(event[0] for event in events if event[1] == "END")
    reset_until = None
    pending_access = []
    by_cycle = {}
    for event in events:
        by_cycle.setdefault(event[0], []).append(event)

    n = 0
    while n <= end:
        beat = None
        for event in by_cycle.get(n, ()):
            kind = event[1]
            if kind == "READY":
                res_ready = bool(event[2])
            elif kind == "PIX":
                beat = (n, event[2], event[3], event[4], event[5])
            elif kind == "RST":
                reset_until = n + event[2]
                core_cut = n + RESET_CUT
            elif kind in ("WR", "RD"):
                pending_access.append(event)

        if core.active(n) and (reset_until is None or n <= core_cut):
            while pending_access and pending_access[0][0] + access_latency <= n:
                event = pending_access.pop(0)
                if event[1] == "WR":
                    core.register_write(event[2], event[3])
                else:
                    result.reads.append((event[0], event[2], core.register_read(event[2], n)))
            transferred = core.edge(n, res_ready)
            if transferred is not None:
                result.beats.append(transferred)
                result.cycles.append(n)
            if reset_until is not None and n == core_cut:
                core.reset_state(active_from=reset_until + RESET_LATENCY)
                reset_until = None

        # the beat sampled at this edge is decided at the next one
        if beat is not None and core.active(n + 1) and (reset_until is None or n + 1 <= core_cut):
            core.pin_beat = beat
        n += 1

    result.drops = core.drop_count
    result.queue_max = core.queue_max
    result.statistics = core.statistics
    result.end = end
    result.idle_at_end = core.idle()
    result.core = core
    return result


# CASE FILES
def read_stim(path):
    events = []
    lanes = 1
    with open(path) as stim:
        for line in stim:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "LANES":
                lanes = int(words[1])
            elif key == "CLEAR":
                continue
            elif key == "WR":
                events.append((int(words[1]), "WR", int(words[2], 16), int(words[3], 16)))
            elif key == "RD":
                events.append((int(words[1]), "RD", int(words[2], 16), None))
            elif key == "PIX":
                value = int(words[5], 16)
                channels = [(value >> (12 * c)) & 0xFFF for c in range(CHANNELS)]
                events.append((int(words[1]), "PIX", int(words[2]), int(words[3]), int(words[4]), channels))
            elif key == "READY":
                events.append((int(words[1]), "READY", int(words[2])))
            elif key in ("RST", "CFGRST", "RAWRST"):
                events.append((int(words[1]), key, int(words[2])))
            elif key == "END":
                events.append((int(words[1]), "END"))
    return lanes, events


def main():
    parser = argparse.ArgumentParser(description="Run one case through the reference model.")
    parser.add_argument("stim")
    arguments = parser.parse_args()
    lanes, events = read_stim(arguments.stim)
    result = simulate(lanes, events)
    for beat in result.beats:
        print(beat)
    print("drops", result.drops, "queue_max", result.queue_max)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import math
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import horsham_sue_model as model  # noqa: E402

RULES = ("converged", "objects", "partial", "flush")
DISPATCH_DELAY = 48        # beat sample to the dispatcher's push or drop
ACCEPT_DELAY = 1           # beat sample to its acceptance, the earliest edge for a drop
SWEEP_CYCLES = 16
DROP_GUARD = 4             # cycles either side of a drop that may fall on either side of a load
STEADY_WINDOW = 16         # res_ready high this long before a transfer bounds the report's load
STEADY_LOAD = 8
AMBIGUITY = 4.0            # the chosen beat must fit this many times better than the next one
OPTIMUM_NORM = 1000.0      # distances from the optimum are given only for pixels this bright


# STIMULUS
class Beat:
    def __init__(self, cycle, sof, sol, label, channels):
        self.cycle = cycle
        self.sof = sof
        self.sol = sol
        self.label = label
        self.channels = channels
        self.segment = 0
        self.frame = 0
        self.x = 0
        self.y = 0
        self.b = None
        self.gram = None
        self.threshold = 0
        self.cap = 1
        self.index = 0
        self.result = None
        self.cut = False
        self.excluded = False


class Segment:
    # The stretch of a case between two core resets. Tables survive a reset, registers do not.
    def __init__(self, number, start):
        self.number = number
        self.start = start
        self.beats = []
        self.results = []
        self.ready = []


def read_stimulus(path):
    lanes = 1
    events = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "LANES":
                lanes = int(words[1])
            elif words[0] == "WR":
                events.append((int(words[1]), "WR", int(words[2], 16), int(words[3], 16)))
            elif words[0] == "PIX":
                value = int(words[5], 16)
                channels = [(value >> (12 * c)) & 0xFFF for c in range(model.CHANNELS)]
                events.append((int(words[1]), "PIX", Beat(int(words[1]), int(words[2]), int(words[3]),
                                                          int(words[4]), channels)))
            elif words[0] == "READY":
                events.append((int(words[1]), "READY", int(words[2])))
            elif words[0] == "RST":
                events.append((int(words[1]), "RST", int(words[2])))
    return lanes, events


def replay_front_end(events):
    # Acceptance, frame geometry and projection as the pixel input and projection specify
    # them. Register writes are taken at their own cycle, so a case must not change weights,
    # offsets or tables while beats flow.
    tables = model.Tables()
    segments = [Segment(0, 0)]
    registers = model.Registers()
    clear_end = model.RESET_LATENCY + model.CLEAR_CYCLES
    ready = 1
    segments[0].ready.append((0, ready))
    line_buffer = None
    state = {}

    def reset_front_end():
        nonlocal line_buffer
        line_buffer = [[[0] * model.CHANNELS for _ in range(model.LINE_WIDTH)] for _ in range(model.LINE_SLOTS)]
        state.update(sof_seen=False, last=None, x=0, y=0, beats=0, frame=-1, panel=0)

    reset_front_end()
    for cycle, kind, *fields in events:
        segment = segments[-1]
        if kind == "RST":
            segment = Segment(len(segments), cycle)
            segments.append(segment)
            segment.ready.append((cycle, ready))
            registers.reset()
            clear_end = cycle + fields[0] + model.RESET_LATENCY + model.CLEAR_CYCLES
            reset_front_end()
        elif kind == "READY":
            ready = fields[0]
            segment.ready.append((cycle, ready))
        elif kind == "WR":
            address, data = fields
            if model.ADDR_SPECTRA <= address < model.ADDR_SPECTRA + 2 * model.TABLE_WORDS:
                offset = address - model.ADDR_SPECTRA
                model.Tables.write_half(tables.spectra, offset >> 1, offset & 1, data)
                tables.decoded.clear()
            elif model.ADDR_GRAM <= address < model.ADDR_GRAM + 2 * model.TABLE_WORDS:
                offset = address - model.ADDR_GRAM
                model.Tables.write_half(tables.gram, offset >> 1, offset & 1, data)
                tables.decoded.clear()
            elif address == model.ADDR_SOLVER:
                registers.threshold = data & 0xFFFF
                registers.cap = (data >> 16) & 0x3F
            elif address == model.ADDR_OFFSETS:
                registers.offsets = data & 0xFFFF
            elif model.ADDR_WEIGHT <= address < model.ADDR_WEIGHT + model.CHANNELS:
                registers.weights[address - model.ADDR_WEIGHT] = (data & 0x3F, (data >> 8) & 0x3F)
            elif address == model.ADDR_CONTROL:
                registers.panel = data & 7
        elif kind == "PIX":
            beat = fields[0]
            if cycle < clear_end or (not state["sof_seen"] and not beat.sof):
                continue
            if state["last"] is not None and cycle - state["last"] < model.BEAT_SPACING:
                continue
            if not beat.sof and not beat.sol and state["beats"] >= model.LINE_WIDTH:
                continue
            if beat.sof:
                state.update(frame=state["frame"] + 1, x=0, y=0, beats=1, panel=registers.panel)
            elif beat.sol:
                state.update(x=0, y=state["y"] + 1, beats=1)
            else:
                state.update(x=state["x"] + 1, beats=state["beats"] + 1)
            state.update(sof_seen=True, last=cycle)
            beat.segment = segment.number
            beat.index = len(segment.beats)
            beat.frame = state["frame"]
            beat.x = state["x"]
            beat.y = state["y"]
            beat.b = project(line_buffer, registers, tables, state["panel"], beat)
            columns = tables.gram_columns(state["panel"])
            beat.gram = [[1.0 if k == j else columns[j][k] / 32768.0 for j in range(model.COMPONENTS)]
                         for k in range(model.COMPONENTS)]
            beat.threshold = registers.threshold
            beat.cap = registers.effective_cap()
            segment.beats.append(beat)
    return segments


def project(line_buffer, registers, tables, panel, beat):
    x, y = beat.x, beat.y
    line_buffer[y % model.LINE_SLOTS][x] = list(beat.channels)
    samples = []
    for c in range(model.CHANNELS):
        offset = (registers.offsets >> c) & 1
        wx, wy = registers.weights[c]
        top = line_buffer[max(y - offset - 1, 0) % model.LINE_SLOTS]
        bottom = line_buffer[max(y - offset, 0) % model.LINE_SLOTS]
        left = max(x - 1, 0)
        samples.append(model.aligned_sample(top[left][c], top[x][c], bottom[left][c], bottom[x][c], wx, wy))
    return model.project(samples, tables.spectra_matrix(panel))


# TRACE
class Result:
    def __init__(self, edge, kind, x, y, label, abund, flags):
        self.edge = edge
        self.kind = kind
        self.x = x
        self.y = y
        self.label = label
        self.abundance = [(abund >> (16 * k)) & 0xFFFF for k in range(model.COMPONENTS)]
        self.sum = abund & ((1 << 26) - 1)
        self.count = (abund >> 32) & 0xFFFF
        self.flags = flags
        self.beat = None
        self.fit = None


def read_trace(path, segments):
    # A beat that transfers in the first edges of a core reset still belongs to the stretch before it.
    starts = [segment.start + model.RESET_CUT + 1 for segment in segments]
    with open(path) as handle:
        for line in handle:
            if not line.startswith("TRACE "):
                continue
            words = line.split()
            edge = int(words[1])
            result = Result(edge, int(words[2]), int(words[3]), int(words[4]), int(words[5]), int(words[6], 16),
                            int(words[7], 16))
            number = max(i for i, start in enumerate(starts) if start <= edge or i == 0)
            segments[number].results.append(result)


# DESCENT
def remaining_steps(beat, abundance):
    # The steps of one more exact pass of coordinate descent from these abundances, each taken
    # alone: the clamped residual (b - G x)_j.
    steps = []
    for j in range(model.COMPONENTS):
        residual = beat.b[j] - sum(beat.gram[j][k] * abundance[k] for k in range(model.COMPONENTS))
        steps.append(min(max(residual, -abundance[j]), model.XMAX - abundance[j]))
    return steps


def optimum(beat, sweeps=4000):
    x = [0.0] * model.COMPONENTS
    for _ in range(sweeps):
        largest = 0.0
        for j in range(model.COMPONENTS):
            residual = beat.b[j] - sum(beat.gram[j][k] * x[k] for k in range(model.COMPONENTS))
            step = min(max(residual, -x[j]), model.XMAX - x[j])
            x[j] += step
            largest = max(largest, abs(step))
        if largest < 1e-9:
            break
    return x


def exact_descent(beat):
    # Integer abundances against residuals kept exactly (scaled by 2^15), the step being the
    # residual's integer part.
    scale = 1 << 15
    columns = [[round(beat.gram[k][j] * scale) for k in range(model.COMPONENTS)] for j in range(model.COMPONENTS)]
    residual = [value * scale for value in beat.b]
    abundance = [0] * model.COMPONENTS
    sweeps = 0
    while True:
        largest = 0
        for j in range(model.COMPONENTS):
            step = min(max(residual[j] // scale, -abundance[j]), model.XMAX - abundance[j])
            abundance[j] += step
            largest = max(largest, abs(step))
            for k in range(model.COMPONENTS):
                residual[k] -= step * (scale if k == j else columns[j][k])
        sweeps += 1
        if largest < beat.threshold or sweeps >= beat.cap:
            return abundance, largest < beat.threshold


def floor_descent(beat):
    # Products floored into residuals that keep no bits below the abundance LSB, the step that
    # lets the kept residual drift from b - G x. It is written out here, not taken from the
    # model, so that it stays a bad input whatever the model's step becomes.
    columns = [[round(beat.gram[k][j] * 32768) for k in range(model.COMPONENTS)] for j in range(model.COMPONENTS)]
    residual = list(beat.b)
    abundance = [0] * model.COMPONENTS
    sweeps = 0
    while True:
        largest = 0
        for j in range(model.COMPONENTS):
            step = min(max(residual[j], -abundance[j]), model.XMAX - abundance[j])
            abundance[j] += step
            largest = max(largest, abs(step))
            for k in range(model.COMPONENTS):
                residual[k] -= step if k == j else (step * columns[j][k]) >> 15
        sweeps += 1
        if largest < beat.threshold or sweeps >= beat.cap:
            return abundance, largest < beat.threshold


def synthetic_results(segment, descent):
    results = []
    for beat in segment.beats:
        abundance, converged = descent(beat)
        value = 0
        for k, a in enumerate(abundance):
            value |= a << (16 * k)
        edge = beat.cycle + DISPATCH_DELAY + SWEEP_CYCLES
        results.append(Result(edge, 0, beat.x, beat.y, beat.label, value, 1 if converged else 2))
    return results


# BEAT MATCHING
def match_results(segment, lanes, reset, problems):
    # Every pixel result is given the beat of its column, line and label whose projection its
    # abundances fit best. The fit is the sum of squared remaining steps, which is small for
    # the pixel's own b and large for any other beat of random data. Results leave in line and
    # frame order, and with one lane in input order, so only beats that keep that order compete.
    free = {}
    for beat in segment.beats:
        free.setdefault((beat.x, beat.y, beat.label), []).append(beat)
    ambiguous = 0
    last_place = (-1, -1)
    last_index = -1
    for result in segment.results:
        if result.kind != 0:
            continue
        timely = [beat for beat in free.get((result.x, result.y, result.label), [])
                  if beat.result is None and beat.cycle + DISPATCH_DELAY < result.edge]
        candidates = [beat for beat in timely if (beat.frame, beat.y) >= last_place
                      and (lanes > 1 or beat.index > last_index)] or timely
        if not candidates:
            problems.append("pixel result at edge %d (x %d y %d label %d) has no beat to come from"
                            % (result.edge, result.x, result.y, result.label))
            continue
        fits = sorted((sum(step * step for step in remaining_steps(beat, result.abundance)), index)
                      for index, beat in enumerate(candidates))
        best = candidates[fits[0][1]]
        if len(fits) > 1 and fits[1][0] < AMBIGUITY * fits[0][0] + 1.0:
            ambiguous += 1
        best.result = result
        result.beat = best
        result.fit = fits[0][0]
        last_place = max(last_place, (best.frame, best.y))
        last_index = max(last_index, best.index)
    if ambiguous:
        problems.append("%d pixel results fit two beats about equally well" % ambiguous)

    # A core reset loses the pixels in flight, so a beat after the last one delivered is neither a
    # drop nor a result if it can still have been in flight at the reset: the output stalled
    # after it, or eight pixels of CAP sweeps each could not have left before the reset.
    if reset is not None:
        for beat in segment.beats[last_index + 1:]:
            latest = beat.cycle + DISPATCH_DELAY + 8 * beat.cap * SWEEP_CYCLES + model.BEAT_SPACING
            beat.cut = latest >= reset or not ready_high(segment, beat.cycle, reset)

    # results in line and frame order
    last = None
    for result in segment.results:
        if result.beat is None:
            continue
        place = (result.beat.frame, result.beat.y)
        if last is not None and place < last:
            problems.append("pixel result at edge %d is of frame %d line %d, after one of frame %d line %d"
                            % (result.edge, place[0], place[1], last[0], last[1]))
        last = max(place, last) if last else place


# RULES
class Tally:
    def __init__(self, name):
        self.name = name
        self.checked = 0
        self.failures = []
        self.unchecked = 0
        self.kinds = {}

    def fail(self, text, kind=None):
        self.failures.append(text)
        if kind:
            self.kinds[kind] = self.kinds.get(kind, 0) + 1


def check_converged(segment, tally, allowance, worst):
    for result in segment.results:
        if result.kind != 0 or not result.flags & 1 or result.beat is None:
            continue
        beat = result.beat
        steps = remaining_steps(beat, result.abundance)
        largest = max(abs(step) for step in steps)
        tally.checked += 1
        best = optimum(beat)
        norm = math.sqrt(sum(value * value for value in best))
        deviation = math.sqrt(sum((a - o) ** 2 for a, o in zip(result.abundance, best))) / max(norm, 1.0)
        worst["step"] = max(worst.get("step", 0.0), largest)
        if norm >= OPTIMUM_NORM:
            worst["deviation"] = max(worst.get("deviation", 0.0), deviation)
        if largest >= beat.threshold + allowance:
            j = max(range(model.COMPONENTS), key=lambda k: abs(steps[k]))
            tally.fail("segment %d frame %d x %d y %d: converged, but component %d still steps by %.1f "
                       "(THRESHOLD %d); %.2f%% from the optimum"
                       % (segment.number, beat.frame, beat.x, beat.y, j, steps[j], beat.threshold, 100 * deviation))


def report_objects(segment, problems):
    # A report takes the oldest COUNT pixel results of its label not yet reported, and its SUM
    # must be theirs. Pixels of a grown record's later lines join no object.
    waiting = {}
    objects = []
    for result in segment.results:
        if result.kind == 0:
            if result.label and not (result.beat is not None and result.beat.excluded):
                waiting.setdefault(result.label, []).append(result)
            continue
        pixels = waiting.get(result.label, [])
        members, waiting[result.label] = pixels[:result.count], pixels[result.count:]
        total = min(sum(pixel.abundance[7] for pixel in members), model.SUM_MAX)
        if len(members) < result.count or total != result.sum:
            problems.append("report of label %d at edge %d (SUM %d COUNT %d) is not its next %d pixel results"
                            % (result.label, result.edge, result.sum, result.count, result.count))
            continue
        objects.append((result, members))
    return objects


def check_objects(segment, objects, tally):
    lines_of_label = set((beat.frame, beat.y, beat.label) for beat in segment.beats)
    for report, members in objects:
        if any(pixel.beat is None for pixel in members):
            tally.unchecked += 1
            continue
        tally.checked += 1
        frames = sorted(set(pixel.beat.frame for pixel in members))
        if len(frames) > 1:
            tally.fail("segment %d: report of label %d at edge %d (COUNT %d, flags %x) holds frames %s"
                       % (segment.number, report.label, report.edge, report.count, report.flags,
                          ", ".join(str(frame) for frame in frames)))
            continue
        lines = sorted(set(pixel.beat.y for pixel in members))
        for upper, lower in zip(lines, lines[1:]):
            gap = [y for y in range(upper + 1, lower) if (frames[0], y, report.label) not in lines_of_label]
            if gap:
                tally.fail("segment %d frame %d: report of label %d at edge %d (COUNT %d, flags %x) holds lines "
                           "%d and %d, and line %d has no pixel of the label"
                           % (segment.number, frames[0], report.label, report.edge, report.count, report.flags,
                              upper, lower, gap[0]))
                break


def ready_high(segment, first, last):
    level = 1
    for cycle, value in segment.ready:
        if cycle <= first:
            level = value
        elif cycle <= last and not value:
            return False
    return bool(level)


def check_partial(segment, objects, tallies):
    # Drops are the labelled beats that no pixel result came from, dropped at acceptance at the
    # earliest and at the dispatcher at the latest, and the labelled beats left out of the objects. A drop is before the report when it is before
    # the earliest edge that can have loaded the report, and after it when it is past the
    # report's transfer; a drop between the two decides nothing.
    drops = {}
    for beat in segment.beats:
        if (beat.result is None or beat.excluded) and not beat.cut and beat.label:
            drops.setdefault(beat.frame, []).append(beat.cycle)
    results = segment.results
    position = {id(result): i for i, result in enumerate(results)}
    reports = [i for i, result in enumerate(results) if result.kind == 1]
    previous_report = {}
    for earlier, later in zip(reports, reports[1:]):
        previous_report[later] = earlier

    for report, members in objects:
        tally = tallies["flush" if report.flags & 4 else "partial"]
        if any(pixel.beat is None for pixel in members) or len(set(pixel.beat.frame for pixel in members)) > 1:
            tally.unchecked += 1
            continue
        frame = members[0].beat.frame
        index = position[id(report)]
        earliest = max(pixel.beat.cycle for pixel in members) + DISPATCH_DELAY + SWEEP_CYCLES
        if index in previous_report and previous_report[index] > 0:
            earliest = max(earliest, results[previous_report[index] - 1].edge)
        if ready_high(segment, report.edge - STEADY_WINDOW, report.edge):
            earliest = max(earliest, report.edge - STEADY_LOAD)
        before = [cycle for cycle in drops.get(frame, []) if cycle + DISPATCH_DELAY + DROP_GUARD < earliest]
        between = [cycle for cycle in drops.get(frame, []) if earliest <= cycle + DISPATCH_DELAY + DROP_GUARD
                   and cycle + ACCEPT_DELAY <= report.edge + DROP_GUARD]
        if before:
            expected = 1
        elif not between:
            expected = 0
        else:
            tally.unchecked += 1
            continue
        tally.checked += 1
        if report.flags & 1 != expected:
            if expected:
                reason = "frame %d lost %d labelled pixels before it, the first sampled at %d" % (frame, len(before),
                                                                                              before[0])
                kind = "without partial after a drop"
            else:
                reason = "frame %d lost no labelled pixel before it" % frame
                kind = "partial with no drop"
            tally.fail("segment %d: report of label %d at edge %d (SUM %d COUNT %d) has flags %x, but %s"
                       % (segment.number, report.label, report.edge, report.sum, report.count, report.flags, reason),
                       "%s in segment %d" % (kind, segment.number))


def check_gaps(segment, problems):
    # The gap flags must agree with the drops that the matching found.
    gaps = sum(1 for result in segment.results if result.kind == 0 and result.flags & 4)
    lost = sum(1 for beat in segment.beats if beat.result is None and not beat.cut)
    if (gaps > 0) != (lost > 0) or gaps > lost:
        problems.append("segment %d: %d gap flags against %d beats without a pixel result" % (segment.number, gaps, lost))
    return lost


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Checks a bench trace against the interface's rules for converged "
                                     "pixels, object reports and the partial flag.")
    parser.add_argument("--stim", required=True)
    parser.add_argument("--trace", help="bench log or trace with TRACE lines")
    parser.add_argument("--descent", choices=("exact", "floor"),
                        help="check pixel results of this descent instead of a trace")
    parser.add_argument("--allowance", type=float, default=4.0, help="LSB over THRESHOLD for rounding")
    parser.add_argument("--expect", action="append", default=[], choices=RULES,
                        help="a rule that must check at least one item")
    parser.add_argument("--show", type=int, default=4, help="failures printed for each rule")
    parser.add_argument("--no-exclusion", action="store_true",
                        help="the RTL predates grown records' exclusion from the objects")
    arguments = parser.parse_args()
    if bool(arguments.trace) == bool(arguments.descent):
        parser.error("give either --trace or --descent")

    name = os.path.splitext(os.path.basename(arguments.stim))[0]
    lanes, events = read_stimulus(arguments.stim)
    segments = replay_front_end(events)

    # Which beats a grown line record left out of the objects depends on when close scans end,
    # which the trace does not show, so the model names them. RTL from before the exclusion
    # leaves none out.
    excluded = set()
    if not arguments.no_exclusion:
        model_lanes, model_events = model.read_stim(arguments.stim)
        excluded = set(model.run(model_lanes, model_events, model.ACCESS_LATEST).statistics["excluded"])
    for segment in segments:
        for beat in segment.beats:
            beat.excluded = beat.cycle in excluded
    if arguments.trace:
        read_trace(arguments.trace, segments)
    else:
        for segment in segments:
            segment.results = synthetic_results(segment, exact_descent if arguments.descent == "exact" else floor_descent)

    problems = []
    tallies = {rule: Tally(rule) for rule in RULES}
    worst = {}
    lost = 0
    for segment in segments:
        reset = segments[segment.number + 1].start if segment.number + 1 < len(segments) else None
        match_results(segment, lanes, reset, problems)
        lost += check_gaps(segment, problems) if arguments.trace else 0
        check_converged(segment, tallies["converged"], arguments.allowance, worst)
        if arguments.trace:
            objects = report_objects(segment, problems)
            check_objects(segment, objects, tallies["objects"])
            check_partial(segment, objects, tallies)

    # SUMMARY
    pixels = sum(1 for segment in segments for result in segment.results if result.kind == 0)
    reports = sum(1 for segment in segments for result in segment.results if result.kind == 1)
    print("%s: LANES %d, %d segments, %d beats, %d pixel results, %d reports, %d beats dropped (frames and lines "
          "count from 0 in each segment)"
          % (name, lanes, len(segments), sum(len(segment.beats) for segment in segments), pixels, reports, lost))
    if worst:
        print("%s: converged pixels: largest remaining step %.1f, largest distance from the optimum %.2f%%"
              % (name, worst["step"], 100 * worst.get("deviation", 0.0)))
    failed = False
    for text in problems:
        print("%s: ERROR %s" % (name, text))
        failed = True
    for rule in RULES:
        tally = tallies[rule]
        verdict = "FAIL" if tally.failures else "pass"
        if rule in arguments.expect and tally.checked == 0:
            verdict = "FAIL, nothing checked"
        kinds = "".join(", %d %s" % (count, kind) for kind, count in sorted(tally.kinds.items()))
        print("%s: %-9s %s: %d checked, %d fail%s, %d undecided"
              % (name, rule, verdict, tally.checked, len(tally.failures), kinds, tally.unchecked))
        for text in tally.failures[:arguments.show]:
            print("    " + text)
        if len(tally.failures) > arguments.show:
            print("    and %d more" % (len(tally.failures) - arguments.show))
        failed = failed or verdict != "pass"
    print("%s: %s" % (name, "RULES FAIL" if failed else "RULES PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

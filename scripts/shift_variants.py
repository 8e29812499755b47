#!/usr/bin/env python3
import argparse
import os
import sys

sys.dont_write_bytecode = True

SOLVER = 0x002
SHIFT_FIELD = 0x07000000
ACCESS_SPACING = 80      # clk cycles between register accesses of an idle case


def solver_write(words):
    return len(words) >= 4 and words[0] == "WR" and int(words[2], 16) == SOLVER


# A copy also reads the solver register back after its last access, so that
# the bench sees SHIFT in the register even where no result depends on it.
def set_shift(lines, shift):
    rewritten = []
    count = 0
    last_access = 0
    for line in lines:
        words = line.split()
        if shift is None:
            rewritten.append(line)
            continue
        if solver_write(words):
            words[3] = "%08x" % ((int(words[3], 16) & ~SHIFT_FIELD) | (shift << 24))
            line = " ".join(words)
            count += 1
        if words and words[0] in ("WR", "RD"):
            last_access = int(words[1])
        if words and words[0] == "END":
            read_at = last_access + ACCESS_SPACING
            assert read_at + 2 * ACCESS_SPACING <= int(words[1]), "no room for a read before '%s'" % line
            rewritten.append("RD %d %03x X" % (read_at, SOLVER))
        rewritten.append(line)
    return rewritten, count


# The read data and the expected results come from the model, in the form
# that the case generator writes them.
def fill_reads(lines, reads):
    reads = iter(reads)
    filled = []
    for line in lines:
        words = line.split()
        if words and words[0] == "RD":
            cycle, address, value = next(reads)
            assert (cycle, address) == (int(words[1]), int(words[2], 16)), "read out of step at '%s'" % line
            cut = words[-1] == "cut"
            words[3] = "X" if value is None or cut else "%08x" % value
            line = " ".join(words)
        filled.append(line)
    return filled


def expected_lines(result):
    lines = []
    for beat in result.beats:
        if beat[0] == "PIX":
            _, x, y, label, abundance, flags = beat
            value = 0
            for k, a in enumerate(abundance):
                value |= a << (16 * k)
            lines.append("PIX %d %d %d %032x %d" % (x, y, label, value, flags))
        else:
            _, label, total, count, flags = beat
            lines.append("OBJ %d %d %d %d" % (label, total, count, flags))
    lines.append("DROPS %d" % result.drops)
    lines.append("QMAX %d" % result.queue_max)
    return lines


def build(model, lines, shift, stim_path, exp_path):
    lines, count = set_shift(lines, shift)
    with open(stim_path, "w") as stim:
        stim.write("\n".join(lines) + "\n")
    lanes, events = model.read_stim(stim_path)
    result = model.simulate(lanes, events)
    with open(stim_path, "w") as stim:
        stim.write("\n".join(fill_reads(lines, result.reads)) + "\n")
    with open(exp_path, "w") as expected:
        expected.write("\n".join(expected_lines(result)) + "\n")
    return count, result


def same_text(first, second):
    with open(first) as a, open(second) as b:
        return a.read() == b.read()


def main():
    parser = argparse.ArgumentParser(description="Write copies of a case with SHIFT set in every solver write.")
    parser.add_argument("--model", required=True, help="folder of the reference model")
    parser.add_argument("--case-dir", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--shifts", type=int, nargs="+", required=True)
    arguments = parser.parse_args()

    sys.path.insert(0, os.path.abspath(arguments.model))
    import horsham_sue_model as model

    source = os.path.join(arguments.case_dir, arguments.case)
    with open(source + ".stim") as stim:
        lines = stim.read().splitlines()
    os.makedirs(arguments.out, exist_ok=True)

    # The model must give back the committed case from its own stimulus.
    base = os.path.join(arguments.out, arguments.case)
    build(model, lines, None, base + ".stim", base + ".exp")
    for suffix in (".stim", ".exp"):
        if not same_text(base + suffix, source + suffix):
            print("shift_variants: the model does not give back %s%s" % (source, suffix))
            return 1

    for shift in arguments.shifts:
        if not 0 <= shift <= 7:
            print("shift_variants: SHIFT %d does not fit the field" % shift)
            return 1
        name = "%s_shift%d" % (arguments.case, shift)
        stem = os.path.join(arguments.out, name)
        count, result = build(model, lines, shift, stem + ".stim", stem + ".exp")
        if count == 0:
            print("shift_variants: %s has no solver write" % source)
            return 1
        kinds = dict(sorted(result.statistics["retire_kinds"].items()))
        refused = sum(counts.get("refused", 0) for counts in result.statistics["settings"].values())
        read_back = result.reads[-1][2]
        if read_back is None or (read_back >> 24) & 7 != shift:
            print("shift_variants: %s does not read back SHIFT %d" % (name, shift))
            return 1
        print("%s: %d solver writes, reads back %08x, %d results, retired %s, refused %d"
              % (name, count, read_back, len(result.beats), kinds, refused))
    return 0


if __name__ == "__main__":
    sys.exit(main())

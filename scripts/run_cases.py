#!/usr/bin/env python3
import argparse
import importlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

VERDICT = re.compile(r"^BENCH (PASS|FAIL)$")
COMMITTED_CASES = "tests/cases"


class Run:
    def __init__(self, plusargs):
        self.plusargs = plusargs
        self.name = ""
        self.folder = COMMITTED_CASES
        for argument in plusargs:
            if argument.startswith("+case="):
                self.name = argument[len("+case="):]
            elif argument.startswith("+case_dir="):
                self.folder = argument[len("+case_dir="):]
        self.label = self.name
        if os.path.normpath(self.folder) != os.path.normpath(COMMITTED_CASES):
            self.label = os.path.basename(os.path.normpath(self.folder)) + "/" + self.name
        self.problem = None


# CASE GENERATION
def stimulus_differences(committed_path, generated_text, lanes):
    # Read data in RD lines is what the model expects back and may change with the lane
    # count. Every other field of every line must stay as committed.
    with open(committed_path) as handle:
        committed = handle.read().splitlines()
    generated = generated_text.splitlines()
    differences = []
    if len(committed) != len(generated):
        differences.append("%d lines committed, %d generated" % (len(committed), len(generated)))
    for number, (old, new) in enumerate(zip(committed, generated), start=1):
        old_words = old.split()
        new_words = new.split()
        if number == 1:
            same = old_words[:1] == ["LANES"] and new_words == ["LANES", str(lanes)]
        elif old_words[:1] == ["RD"] and new_words[:1] == ["RD"]:
            same = old_words[:3] + old_words[4:] == new_words[:3] + new_words[4:]
        else:
            same = old == new
        if not same:
            differences.append("line %d: committed '%s', generated '%s'" % (number, old, new))
    return differences


def generate(runs, model_folder, lanes, out):
    # The model's own coverage checks are run after its simulation, one by one, so that a check
    # that fails at this lane count is reported while the case is still written and run.
    sys.dont_write_bytecode = True
    sys.path.insert(0, os.path.abspath(model_folder))
    generator = importlib.import_module("gen_cases")
    if os.path.isdir(out):
        shutil.rmtree(out)

    misses = []
    wanted = {run.name: run for run in runs}
    for builder in generator.CASES:
        case = builder()
        run = wanted.get(case.name)
        if run is None:
            continue
        case.lanes = lanes
        checks, case.checks = case.checks, []
        result = case.run()
        failed_checks = []
        for check in checks:
            try:
                check(result)
            except AssertionError as error:
                failed_checks.append(str(error))
        if failed_checks:
            misses.append((run, failed_checks, case, result))

        folder = os.path.join(out, os.path.dirname(run.label))
        os.makedirs(folder, exist_ok=True)
        stimulus = case.stim_text()
        with open(os.path.join(folder, case.name + ".stim"), "w") as handle:
            handle.write(stimulus)
        with open(os.path.join(folder, case.name + ".exp"), "w") as handle:
            handle.write(case.exp_text())
        run.plusargs = [argument for argument in run.plusargs if not argument.startswith("+case_dir=")]
        run.plusargs.append("+case_dir=" + folder)

        differences = stimulus_differences(os.path.join(run.folder, case.name + ".stim"), stimulus, lanes)
        if differences:
            run.problem = "stimulus differs from the committed case"
            for line in differences[:5]:
                print("%s: %s" % (run.label, line))
        del wanted[case.name]

    for run in wanted.values():
        run.problem = "the model has no such case"
    return generator, misses


# BENCH RUNS
def run_bench(run, bench, period_ns, seconds, out):
    log_path = os.path.join(out, run.label.replace("/", ".") + ".log")
    command = [bench] + run.plusargs + ["+period_ns=" + period_ns]
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            status = None
    elapsed = time.monotonic() - start
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()
    verdicts = [line for line in lines if VERDICT.match(line)]

    if status is None:
        verdict = "no verdict, stopped after %d s" % seconds
    elif not verdicts:
        verdict = "no verdict, exit status %d" % status
    elif status != 0:
        verdict = "%s, exit status %d" % (verdicts[-1], status)
    else:
        verdict = verdicts[-1]
    errors = [line for line in lines if line.startswith("ERROR")][:3]
    return verdict, elapsed, errors


def main():
    parser = argparse.ArgumentParser(description="Runs a built testbench on every bench run that a design file names.")
    parser.add_argument("--bench", required=True, help="the built testbench")
    parser.add_argument("--design", required=True, help="design file whose bench plusargs name the runs")
    parser.add_argument("--out", required=True, help="folder for one log per run")
    parser.add_argument("--model", help="model folder that generates the cases again, into OUT/cases")
    parser.add_argument("--lanes", type=int, default=1, help="lane count of the generated cases")
    parser.add_argument("--period-ns", default="7.512")
    parser.add_argument("--seconds", type=int, default=600, help="time limit of one run")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        runs = [Run(entry.split()) for entry in json.load(handle)["bench"]["plusargs"]]
    if not runs:
        print("run_cases: %s names no bench run" % arguments.design)
        return 1
    os.makedirs(arguments.out, exist_ok=True)
    started = time.monotonic()

    # GENERATION
    misses = []
    if arguments.model:
        generator, misses = generate(runs, arguments.model, arguments.lanes, os.path.join(arguments.out, "cases"))

    # RUNS
    failures = 0
    for run in runs:
        if run.problem:
            print("%s: not run, %s" % (run.label, run.problem))
            failures += 1
            continue
        verdict, elapsed, errors = run_bench(run, arguments.bench, arguments.period_ns, arguments.seconds,
                                             arguments.out)
        print("%s: %s (%.1f s)" % (run.label, verdict, elapsed))
        if verdict != "BENCH PASS":
            failures += 1
            for line in errors:
                print("    " + line)

    # SUMMARY
    for run, failed_checks, case, result in misses:
        for message in failed_checks:
            print("%s: model check fails at LANES = %d: %s" % (run.label, arguments.lanes, message))
        generator.print_summary([(case, result)])
    print("run_cases: %d of %d runs pass in %.0f s" % (len(runs) - failures, len(runs), time.monotonic() - started))
    if arguments.model:
        print("run_cases: %d cases with a model check that fails at LANES = %d" % (len(misses), arguments.lanes))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

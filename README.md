# Horsham-SUE

Horsham-SUE is the spectral registration and unmixing engine of an imaging
flow cytometer's acquisition ASIC. It takes one pixel of sixteen 12-bit
spectral channels every 64 cycles, aligns each channel across three buffered
lines, projects the pixel onto eight reference spectra and solves for eight
non-negative abundances by coordinate descent. Results leave on a valid/ready
stream, and an object unit reports the autofluorescence of each segmented
object. It is one flat block in IHP SG13G2 with 15 SRAM macros, clocked at
133.12 MHz. It comes in five configurations: the base `horsham_sue` (RTL
frozen at `f98642f`), the late change to the lane's retire rule in its
functional form `horsham_sue-late_change_cells` (the delivered revision) and
its metal-only form `horsham_sue-late_change` on the base's spare cells, the
two-lane derivative `horsham_sue_l2`, and the 143 MHz speed grade
`horsham_sue_143`. Both late-change forms are built on the routed base from
the patches in `eco/`. The grade is the base's RTL laid out for 143.36 MHz
(6.975 ns) as a drop-in for the base.

![Routed base block: SRAM macros outlined in navy, standard-cell density in sand, spare-cell islands in green, signal routing in slate and violet, clock nets in faint red](doc/layout.png)

The routed base (`make picture`) has its line-buffer SRAMs in the west, the
solver and projection in the east half and the pass-through bus in the south.

## Targets and results

Targets are the base's. The derivative's own are at most 82,000 cells, a die
of at most 4,080,000 um2, at most 425 hold-repair cells and 36.5 mW, and the
grade's are 6.975 ns, 2.24 Mpixel/s and 37.5 mW. The figures come from the
whole sign-off runs of the layouts of the mended RTL: the base, both
late-change forms and the grade built at `d10c836`, the derivative at
`9e5a3be` (run notes, The residual update and the object unit mended).
"not run" marks what was not measured.

| target | base | functional form | metal-only form | derivative | grade |
|---|---|---|---|---|---|
| layout run, `ID` | `route-34`, 0x53550100 | `eco-6`, 0x53550101 | `metal-14`, 0x53550101 | `l2-31`, 0x53550200 | `g143-4`, 0x53550100 |
| whole sign-off run | `SIGNOFF PASS`, 29 passed | `SIGNOFF PASS`, 30 passed | `SIGNOFF OPEN`, 28 passed, open `slack` and `electrical` | `SIGNOFF PASS`, 29 passed | **`SIGNOFF FAIL`**, 28 passed, failed `parasitics` (a `tool:` row) |
| release bars (`--release`) | `SIGNOFF PASS`, 30 passed | `SIGNOFF PASS`, 31 passed | not run (open pending rows) | `SIGNOFF PASS`, 30 passed | **`SIGNOFF FAIL`**, 29 passed, failed `parasitics` |
| core clock 7.512 ns, func, slow corner, no negative setup slack | +0.156 ns | +0.137 ns | **-2.429 ns, missed** | +0.035 ns | +0.108 ns at 6.975 ns |
| hold, every mode, fast corner, no negative slack | +0.028 ns | +0.029 ns | +0.032 ns | +0.027 ns | +0.024 ns |
| pass-through and register-port clocks, 6.024 ns and 20 ns | met | met | met | met | met |
| scan shift at 25 MHz, setup at 40 ns | +0.618 ns | +0.593 ns | **-2.429 ns, missed** | +0.684 ns | +0.848 ns |
| slew, capacitance, fanout, Liberty's and the SDC's limits | met | met | **missed: fanout 9 on one pin** | met | met |
| throughput, at least 2.08 Mpixel/s | 2.08001 Mpixel/s, no drop | 2.08001 Mpixel/s | 2.08001 Mpixel/s | 2.08001 Mpixel/s | 2.2401 Mpixel/s at 6.975 ns (target 2.24) |
| size, about 33,000 cells (synthesis report) | 29,288 | 29,685 | 29,685 | 41,366 | 29,589 |
| SRAM macros, 15 | 15 | 15 | 15 | 15 | 15, in the base's places |
| outline, die at most 3,690,000 um2, about 1.6:1 | 2421.36 x 1523.34 um (3,688,554 um2), 1.59:1 | the base's | the base's | 2545.56 x 1602.72 um (4,079,820 um2), 1.59:1 (limit 4,080,000) | the base's |
| utilization, 48% at the start | 47.6% at the start, 51.2% routed | the base's start | the base's | 48% at the start, 52.4% routed | 47.8% at the start, 51.6% routed |
| static IR drop, 2.5% per rail | VDD 0.117%, VSS 0.134% | VDD 0.117%, VSS 0.135% | VDD 0.117%, VSS 0.134% | VDD 0.176%, VSS 0.148% | VDD 0.109%, VSS 0.114% |
| DRC and LVS, clean with no waiver | clean | clean | clean | clean | clean |
| bench, coverage, mutants: pass, 90%, 85% and 70% | pass; lines 99.4%, branches 97.9%; 29/30 and 17/20 | pass; 98.8%, 96.8%; 29/30 and 16/20 | pass; 98.8%, 96.8%; 29/30 and 16/20 | pass; 99.8%, 98.3%; 29/30 and 18/20 | pass; 99.4%, 97.9%; 29/30 and 17/20 |
| equivalence, proved | final netlist equal to synthesis; to RTL with 354 of 22,830 points by random cycles | pass; to RTL with 354 registers by random cycles | pass; to RTL with 354 of 22,962 points by random cycles | pass; to RTL with 562 of 26,670 points by random cycles | pass; to RTL with 354 of 22,830 points by random cycles |
| lockstep, equal to the frozen RTL (`f98642f`) cycle for cycle | 1,066 beats equal | 1,066 beats equal (SHIFT = 0) | 1,066 beats equal (SHIFT = 0) | workload 1,066, `order` 66 and `stranded` 64 beats equal | 1,066 beats equal at 6.975 ns |
| scan chains, none longer than the base's | 741 | the base's | the base's | **893, missed** (ten ports) | **744, 3 longer** |
| scan shift and four-state reset on the routed netlist | pass | pass | pass | pass | pass |
| ECO bounds: functional at most 300 moved; metal-only 0 added, removed, moved or resized, base layers, pins, outline, ports and clock tree kept | n/a | 326 added, 1 removed, 5 moved | 0, 0, 0; macros and pass-through flops kept | n/a | n/a |
| power on the workload (typical corner), at most 36.5 mW | 34.72 mW | 34.94 mW | 34.92 mW | 36.256 mW (budget 36.5) | 37.31 mW (budget 37.5) |
| hold-repair cells, not above release 1.1's 383 (the project's target: at most 300) | 97 | not run | the base's | 237 (budget 425); one repaired scan step in each of chains 0, 2 and 3 | 176 |
| cell area (release 1.1: 731,270 um2, 41,931 cells without fill) | 749,146 um2, 43,464 cells | 754,787 um2 | the base's cells | 979,912 um2 | 764,898 um2 |

## Status

The RTL carries two mends of the function. The lanes' residuals keep two
fraction bits and subtract rounded products, so that a pixel flagged
converged has no step left above the threshold but rounding. A line record
that grows over lines leaves its later pixels out of the objects, and drop
flags are kept by record and through a flush, so that no report joins two
objects and the partial flag marks exactly the frames that lost a labelled
pixel. The mended RTL is frozen at `f98642f`, and the lockstep, the late
change's forms and the one-lane netlist check refer to it. The comparison
with the first frozen candidate, `d35801a`, differs by these mends: the
workload's abundances are no longer its.

All five configurations were laid out again from the mended RTL, and each
had a whole sign-off run and its own checks. The base (`route-34`), the
functional form (`eco-6`) and the derivative (`l2-31`) give `SIGNOFF PASS`,
and their own checks pass. The derivative meets its budgets: 36.256 mW
against 36.5, one repaired scan step in each chain that holds digit
registers, digit copies at 0.889 and 0.923 ns, pixel-input hold +0.027 ns
and scan wiring 1.226 times placement order. The metal-only form
(`metal-14`) gives `SIGNOFF OPEN`: it misses setup by 2.429 ns and one
fanout limit, as its two rows in `signoff/pending` say. The grade
(`g143-4`) gives `SIGNOFF FAIL` on one check only: sign-off's extraction
leaves one pin of one net out of the net's resistor network, where the
flow's extraction of the same DEF joins it and LVS finds no open. That item
stands in `signoff/pending` as a fault of the tool, and `make
g143-parasitics-net` checks the net in its place; everything else in the
grade's run and its own checks passes. The release bars then passed on
the base, the functional form and the derivative and failed on the grade's
parasitics item alone; the metal-only form's were not run. Release 1.7's own release
bars, run on its builds (`5c3386d` for the base and both forms, `74e9f70` for
the derivative and the grade), passed on the base, the functional form, the
derivative and the grade and failed on the metal-only form. They describe
release 1.7's layouts, not these.

Open, with the review items in [doc/design_review.rst](doc/design_review.rst):

- The metal-only form's release bars were not run, since its two pending rows are open items and the bars fail on any.
- The grade's parasitics check fails on net `_08620_` in sign-off's extraction (a `tool:` row in `signoff/pending`); the grade is not signed off.
- The metal-only form misses setup by 2.429 ns in both modes and the fanout limit on one pin (run notes, The residual update and the object unit mended).
- No fill is drawn and sign-off does not check density, so every layer but GatPoly is below the kit's global minimum until the chip top's fill (integration notes, Density).
- The later pixels of a grown line record join no object, and their frames' reports carry the partial flag. Records grow only when the close scans fall behind an output stall that drops pixels, or on lines shorter than 64 beats. The result-rule check takes from the model which beats were left out.
- An access across a core reset may be performed twice.
- One of 30 and three of 20 mutants survive in the base's and the grade's whole runs (two of 20 in the derivative's), and sign-off's draw differs from run to run. Each survivor is argued in [doc/verification.rst](doc/verification.rst). The runs of both late-change forms and the derivative's release bars left a further control survivor, the gap-frame guard of the line records' drop flags stuck open; `partial_frames` catches it, but the late change's bench already holds its twelve runs and does not run that case, and the derivative's release counts only its own twelve runs, of which `partial_frames` is not one.
- 354 of 22,830 compare points of the base (562 of 26,670 in the derivative), the projection products, are settled by sign-off's RTL check over random cycles, not by proof.
- At `LANES` = 2 two of the late change's cases lose what they exist for, and the derivative ships without the late change. The late change's own case no longer puts the flat block's third sweep maximum on its bound (94 against 96); its refusals at `T << SHIFT` come from two slow pixels.
- No case puts a negative residual exactly at `T << SHIFT`, and only the proof of the loose test covers that compare.
- The derivative's eight `clk` scan chains carry up to 893 flops, since its ten scan ports cannot hold its flops in chains of the base's 741, and the grade's synthesis gives chains of 744.
- Read strictly, chains 0 and 2 of the derivative (`l2-31`, as `l2-25`) each carry two repaired scan inputs against one: the step into the chain's last register and the first register behind its scan input port (review P2).
- The flow's reserve on the digit copies' paths also times two antenna diode inputs (review P1); `l2-31` was laid out without a fix.
- The derivative's core reset reaches the pixel input through a tree whose shape is not designed.
- The pixel-input hold of the grade (+0.024 ns) is set by the choice of the register that the input budgets refer to.
- Every pin and TopMetal1 strap of the base, and with it of the grade and both forms, lies elsewhere than in release 1.7: the die is 0.36 um narrower and the core two rows inside it instead of three, so pins move by up to 3.78 um and the straps 3.84 um west (integration notes, Outline and pins).
- The SRAM report's tables in the run notes of releases 1.1 to 1.5 show the last pin of each group, not its worst or mean, and were not rewritten.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: every step that CI runs |
| `make place` | synthesis, floorplan, power grid, placement and scan stitching of the base |
| `make signoff` | all five layouts to GDS with their views, the five whole sign-off runs and the own checks on each routed design |
| `make signoff-l2`, `make signoff-143`, `make eco-functional`, `make eco-layout` | the derivative or the grade alone with its own checks, and the late change's two forms on the routed base |
| `make views eco-cells-views eco-views l2-views g143-views` | the views alone, into `build/views/`, `build/eco/functional/views/`, `build/eco/views/`, `build/l2/views/` and `build/g143/views/` (`make density eco-cells-density eco-density` adds the density figures for the chip top's fill) |

CI runs `.ci/run`, which runs the 39 steps of `make ci` in two lanes of four
threads, steps that build the same file in one lane (`make ci-lanes`), and
prints each step's log whole when it ends. From a fresh clone it passed all
39 steps in 20.8 minutes on `2a27858`, beside the derivative's whole
sign-off run, and in 17.8 minutes on `14c5bf6`; the commit after it
changes only this sentence. Several steps also run their check on
a bad copy, which must fail:

- `signoff validate` on all five configurations, and the check that the committed cases are the model's
- `signoff run --only lock,design,bench,coverage,mutants` on the base, the late change and the derivative, and `--only lock,design,bench` on the grade
- the late change at two lanes, every two-lane case on the derivative's bench, and the proof of the loose test
- the four result-rule cases of one lane, two lanes and the late change against the interface's rules, and the same cases failing their rules on the RTL before the mends (`5c3386d`)
- the lockstep benches of the base, the late change and its two logic forms, the derivative (also against release 1.4's) and the grade
- the flow through placement and scan stitching of the base, the derivative and the grade, their floorplan checks, the grade's starting utilization and `signoff run --early` on each placed DEF
- equivalence of the base's placed netlist to the RTL, and the one-lane netlist against the frozen RTL's

CI leaves out everything after placement, for time. That is the clock tree,
routing and GDS of every layout and so both late-change forms, the five whole
sign-off runs with DRC and LVS, the gate-level scan-shift and four-state reset
simulations, the routed floorplan checks, the hold-cell, SRAM clock, clock and
power-by-unit reports, the derivative's budget checks (digit slack, scan
wiring, pixel-input hold), the grade's drop-in comparison and its mutants (its
RTL is the base's), and the hand-off views (GDS, LEF, Liberty, netlist, SPEF,
SDC). `make signoff` runs them all.

## Tools and documents

Sign-off is the installed `signoff` command, configured in
`signoff/horsham_sue.toml` and one file for each other configuration, and
only its `SIGNOFF PASS` counts as signed off. The project also needs the IHP
SG13G2 PDK (`$PDK_ROOT`), the OpenROAD flow platform files (`$FLOW_HOME`),
Verilator, Yosys, KLayout, Python 3 with NumPy and GNU Make. The synthesis,
layout, simulation and equivalence tools and every version are listed in
[tools/README.rst](tools/README.rst).

Each configuration's views, pins, timing, power, picture and make targets are
in the [integration notes](doc/integration.rst), and its runs and release bars
in the [run notes](runs/runs.rst). The [plan](doc/plan.rst) is the specification,
with the [interface](doc/interface.rst) and [verification](doc/verification.rst).

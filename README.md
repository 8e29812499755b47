# Horsham-SUE

Horsham-SUE is the spectral registration and unmixing engine of an imaging
flow cytometer's acquisition ASIC. It takes one pixel of sixteen 12-bit
spectral channels every 64 cycles, aligns each channel across three buffered
lines, projects the pixel onto eight reference spectra and solves for eight
non-negative abundances by coordinate descent. Results leave on a valid/ready
stream, and an object unit reports the autofluorescence of each segmented
object. It is one flat block in IHP SG13G2 with 15 SRAM macros, clocked at
133.12 MHz. Release 1.6 delivers it in five configurations: the base
`horsham_sue` (RTL frozen at `d35801a`), the late change to the lane's retire
rule in its functional form `horsham_sue-late_change_cells` (the delivered
revision) and its metal-only form `horsham_sue-late_change` on the base's
spare cells, the two-lane derivative `horsham_sue_l2`, and the 143 MHz speed
grade `horsham_sue_143`. Both late-change forms are built on the routed base
from the patches in `eco/`. The grade is the base's RTL laid out for
143.36 MHz (6.975 ns) as a drop-in for the base.

![Routed base block: SRAM macros outlined in navy, standard-cell density in sand, spare-cell islands in green, signal routing in slate and violet, clock nets in faint red](doc/layout.png)

The routed base (`make picture`) has its line-buffer SRAMs in the west, the
solver and projection in the east half and the pass-through bus in the south.

## Targets and results

Targets are the base's. The derivative's own are at most 82,000 cells, a die
of at most 4,080,000 um2, at most 425 hold-repair cells and 39.0 mW, and the
grade's are 6.975 ns, 2.24 Mpixel/s and 37.5 mW. A dash marks a figure that the
run notes do not give, and "pass" a check passed in the whole run.

| target | base | functional form | metal-only form | derivative | grade |
|---|---|---|---|---|---|
| layout run, `ID` | `route-30`, 0x53550100 | `eco-5`, 0x53550101 | `metal-13`, 0x53550101 | `l2-16`, 0x53550200 | `g143-3`, 0x53550100 |
| sign-off at the release bars | `SIGNOFF PASS` | `SIGNOFF PASS` | **`SIGNOFF FAIL`, not signed off** | `SIGNOFF PASS` | `SIGNOFF PASS` |
| core clock 7.512 ns, func, slow corner, no negative setup slack | +0.075 ns | +0.203 ns | **-1.573 ns, missed** | +0.175 ns | +0.158 ns at 6.975 ns |
| hold, every mode, fast corner, no negative slack | +0.066 ns | +0.077 ns | +0.066 ns | +0.008 ns | +0.018 ns |
| pass-through and register-port clocks, 6.024 ns and 20 ns | met | met | met | met | met |
| scan shift at 25 MHz, setup at 40 ns | +1.225 ns | +0.981 ns | **-1.267 ns, missed** | +1.279 ns | +0.818 ns |
| slew, capacitance, fanout, Liberty's and the SDC's limits | met | met | **missed: slew on 24 pins, capacitance on 1, fanout on 3** | met | met |
| throughput, at least 2.08 Mpixel/s | 2.08001 Mpixel/s, no drop | 2.08001 Mpixel/s | 2.08001 Mpixel/s | 2.08001 Mpixel/s, no drop | 2.2401 Mpixel/s, no drop |
| size, about 33,000 cells (at synthesis) | 29,124 | 29,439 | 29,439 | 41,157 | 29,391 |
| SRAM macros, 15 | 15 | 15 | 15 | 15 | 15, in the base's places |
| outline, die at most 3,690,000 um2, about 1.6:1 | 2421.7 x 1523.3 um (3,689,103 um2), 1.60:1 | the base's | the base's | 2542.7 x 1598.9 um (4,065,593 um2), 1.60:1 | the base's |
| utilization, 48% at the start | 48% at the start, 51.5% routed | - | 51.5% routed | 48% at the start, 52.7% routed | 47.97% at the start, 51.6% routed |
| spare cells, 2 to 3% of the cells without fill | 1,213 (2.9% of 41,931) | none used | 506 used, 530 of 1,008 left in the solver region | 2,130 | - |
| static IR drop, 2.5% per rail | VDD 0.114%, VSS 0.135% | pass | VDD 0.114%, VSS 0.135% | VDD 0.129%, VSS 0.180% | VDD 0.109%, VSS 0.130% |
| DRC and LVS, clean with no waiver | clean | clean | clean | clean | clean |
| bench, coverage, mutants: pass, 90%, 85% and 70% | pass; lines 99.6%, branches 98.1%; 29/30 and 17/20 | pass | pass; 99.6%, 98.1%; 29/30 and 17/20 | pass; 100%, 98.5%; 29/30 and 17/20 | pass; 99.6%, 98.1%; 29/30 and 17/20 |
| equivalence, proved | final netlist equal to synthesis; to RTL with 338 points by random cycles | pass | as the base | to RTL with 530 of 26,517 points by random cycles | to RTL with 338 of 22,734 points by random cycles |
| lockstep, equal to the frozen RTL cycle for cycle | 1,066 beats equal | 1,066 beats equal (SHIFT = 0) | 1,066 beats equal (SHIFT = 0) | 1,066, `order` 66 and `stranded` 64 beats equal to `4ec28b0` | 1,066 beats equal at 6.975 ns |
| scan chains, none longer than the base's 738 | 738 | - | - | **888, missed** (ten ports) | 738 |
| scan shift and four-state reset on the routed netlist | pass | pass | pass | pass | pass |
| ECO bounds: functional at most 300 moved; metal-only 0 added, removed, moved or resized, base layers, pins, outline, ports and clock tree kept | n/a | 685 added with fill, 9 removed, 42 moved, 109 resized | 0, 0, 0, 0; all kept | n/a | n/a |
| power on the workload (typical corner), at most 36.5 mW | 34.26 mW | 34.52 mW | 34.54 mW | 37.52 mW | 36.55 mW |
| hold-repair cells, not above release 1.1's 383 (the project's target: at most 300) | **361, above 300** | - | 361 | 246 | 141 |
| cell area (release 1.1: 731,270 um2, 41,931 cells without fill) | 746,604 um2, 43,334 | 755,431 um2 | the base's cells | 984,477 um2 | 748,150 um2 |

## Status

Release 1.6 adds the grade. The base, the functional form, the derivative and
the grade are signed off, each with `SIGNOFF PASS` in its whole run and at its
release bars. The metal-only form is not, and its two misses stand in
`signoff/pending`. The other four layouts are built from release 1.5's inputs
(`333b277`) and rebuild byte for byte. The derivative's bench gains a case
that kills the last survivor of its mutants that reached the ports.

The figures come from a clean checkout of `5b6ea04` (`make signoff THREADS=12
SIGNOFF_FLAGS=--record`, empty build folder, 167 minutes), whose new record
rows, the grade's, are committed in `d697228`. Brought to `d697228`, the clone
remade every database, netlist and GDS byte for byte, and `signoff run CONFIG
--release` failed only the metal-only form, on its two pending items. Every
figure names its run in [runs/runs.rst](runs/runs.rst).

Open, with the review items in [doc/design_review.rst](doc/design_review.rst):

- The metal-only form misses setup by 1.573 ns (1.267 ns in shift) and the slew, capacitance and fanout limits (run notes, Release 1.3).
- The base keeps 361 hold-repair cells against the target of 300, 203 of them on the pixel inputs (`signoff/pending`, key `hold_cells`).
- No fill is drawn and sign-off does not check density, so every layer but GatPoly is below the kit's global minimum until the chip top's fill.
- Drops are marked by frame, not by object, line records grow when close scans fall behind, and an access across a core reset may be performed twice.
- One of 30 and three of 20 mutants survive in each revision's last run, and sign-off's draw differs from run to run. Each survivor is argued in [doc/verification.rst](doc/verification.rst).
- 338 compare points of the projection products are settled by sign-off's RTL check over random cycles, not by proof.
- At `LANES` = 2 two of the late change's cases lose what they exist for, and the derivative ships without the late change.
- No case puts a negative residual exactly at `T << SHIFT`, and only the proof of the loose test covers that compare.
- The derivative's eight `clk` scan chains carry 888 flops (the last 882), since its ten scan ports cannot hold 7,489 flops in chains of 738.
- The derivative's layout review found nothing serious. F1 (pixel-input hold of +0.008 ns), F2 (four clock buffers without loads) and F4 stay open, and its scan wiring stays 3.5 times the placement order's (F3).
- The derivative's clock tree draws 2.42 mW more than the base's, 0.50 mW of it new in release 1.5.
- The derivative's design review leaves D6 (not measured again) and the known weakness E2, and closes D1 to D5, D7, D8 and E1.
- The derivative's core reset reaches the pixel input through a tree whose shape is not designed (29 buffers over 3,489 um in release 1.4's layout).
- One of 30 and three of 20 mutants survive in the derivative's bench (`close_in_flight` kills release 1.5's survivor in `line_records`), and its RTL check settles compare points by random cycles.
- The grade's review leaves H2 (the drop-in check skips the LEF's obstructions and antenna figures) and H5 (a layout stage run by hand can time the grade at 7.512 ns) open.
- The grade's pixel-input hold of +0.018 ns is set by the choice of the register that the input budgets refer to, like the derivative's F1.
- The grade's RTL check settles 338 of 22,734 compare points by random cycles.
- The SRAM report's tables in the run notes of releases 1.1 to 1.5 show the last pin of each group, not its worst or mean, and were not rewritten.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: every step that CI runs |
| `make place` | synthesis, floorplan, power grid, placement and scan stitching of the base |
| `make signoff` | all five layouts to GDS with their views, the five whole sign-off runs and the own checks on each routed design |
| `make signoff-l2`, `make signoff-143`, `make eco-functional`, `make eco-layout` | the derivative or the grade alone with its own checks, and the late change's two forms on the routed base |
| `make views eco-cells-views eco-views l2-views g143-views` | the views alone, into `build/views/`, `build/eco/functional/views/`, `build/eco/views/`, `build/l2/views/` and `build/g143/views/` (`make density eco-density` adds the density figures for the chip top's fill) |

CI runs `.ci/run`, which calls each of the 34 steps of `make ci` in turn (21
minutes on four threads from a fresh clone of `d697228`). Several steps also
run their check on a bad copy, which must fail:

- `signoff validate` on all five configurations, and the check that the committed cases are the model's
- `signoff run --only lock,design,bench,coverage,mutants` on the base, the late change and the derivative, and `--only lock,design,bench` on the grade
- the late change at two lanes, every two-lane case on the derivative's bench, and the proof of the loose test
- the lockstep benches of the base, the late change and its two logic forms, the derivative (also against release 1.4's) and the grade
- the flow through placement and scan stitching of the base, the derivative and the grade, their floorplan checks, the grade's starting utilization and `signoff run --early` on each placed DEF
- equivalence of the base's placed netlist to the RTL, and the one-lane netlist against release 1.3's

CI leaves out everything after placement, for time. That is the clock tree,
routing and GDS of every layout and so both late-change forms, the five whole
sign-off runs with DRC and LVS, the gate-level scan-shift and four-state reset
simulations, the routed floorplan checks, the hold-cell, SRAM clock, clock and
power-by-unit reports, the grade's drop-in comparison and its mutants (its RTL
is the base's), and the hand-off views (GDS, LEF, Liberty, netlist, SPEF,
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

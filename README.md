# Horsham-SUE

Horsham-SUE is the spectral registration and unmixing engine of an imaging
flow cytometer's acquisition ASIC. It takes one pixel of sixteen 12-bit
spectral channels every 64 cycles, aligns each channel across three buffered
lines, projects the pixel onto eight reference spectra and solves for eight
non-negative abundances by coordinate descent. Results leave on a valid/ready
stream, and an object unit reports the autofluorescence of each segmented
object. It is one flat block in IHP SG13G2 with 15 SRAM macros, clocked at
133.12 MHz. Release 1.7 delivers it in five configurations: the base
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
of at most 4,080,000 um2, at most 425 hold-repair cells and, since release 1.7,
36.5 mW, and the
grade's are 6.975 ns, 2.24 Mpixel/s and 37.5 mW. A dash marks a figure that the
run notes do not give, and "pass" a check passed in the whole run.

| target | base | functional form | metal-only form | derivative | grade |
|---|---|---|---|---|---|
| layout run, `ID` | `route-30`, 0x53550100 | `eco-5`, 0x53550101 | `metal-13`, 0x53550101 | `l2-25`, 0x53550200 | `g143-3`, 0x53550100 |
| whole run, clean checkout of `3993e8c` | `SIGNOFF PASS` | `SIGNOFF PASS` | **`SIGNOFF OPEN`, not signed off** | `SIGNOFF PASS` | `SIGNOFF PASS` |
| release bars (`--release`), release 1.7's build | `SIGNOFF PASS` on `5c3386d` | `SIGNOFF PASS` on `5c3386d` | **`SIGNOFF FAIL` on `5c3386d`, not signed off** | `SIGNOFF PASS` on `74e9f70` | `SIGNOFF PASS` on `74e9f70` |
| core clock 7.512 ns, func, slow corner, no negative setup slack | +0.075 ns | +0.203 ns | **-1.573 ns, missed** | +0.125 ns | +0.158 ns at 6.975 ns |
| hold, every mode, fast corner, no negative slack | +0.066 ns | +0.077 ns | +0.066 ns | +0.031 ns (`pix_*`, at least +0.020) | +0.018 ns |
| pass-through and register-port clocks, 6.024 ns and 20 ns | met | met | met | met | met |
| scan shift at 25 MHz, setup at 40 ns | +1.225 ns | +0.981 ns | **-1.267 ns, missed** | +0.757 ns | +0.818 ns |
| slew, capacitance, fanout, Liberty's and the SDC's limits | met | met | **missed: slew on 24 pins, capacitance on 1, fanout on 3** | met | met |
| throughput, at least 2.08 Mpixel/s | 2.08001 Mpixel/s, no drop | 2.08001 Mpixel/s | 2.08001 Mpixel/s | 2.08001 Mpixel/s, no drop | 2.2401 Mpixel/s, no drop |
| size, about 33,000 cells (at synthesis) | 29,124 | 29,439 | 29,439 | 41,157 | 29,391 |
| SRAM macros, 15 | 15 | 15 | 15 | 15 | 15, in the base's places |
| outline, die at most 3,690,000 um2, about 1.6:1 | 2421.7 x 1523.3 um (3,689,103 um2), 1.60:1 | the base's | the base's | 2542.7 x 1598.9 um (4,065,593 um2), 1.60:1 | the base's |
| utilization, 48% at the start | 48% at the start, 51.5% routed | - | 51.5% routed | 48% at the start, 52.3% routed | 47.97% at the start, 51.6% routed |
| spare cells, 2 to 3% of the cells without fill | 1,213 (2.9% of 41,931) | none used | 506 used, 530 of 1,008 left in the solver region | 2,130 | - |
| static IR drop, 2.5% per rail | VDD 0.114%, VSS 0.135% | pass | VDD 0.114%, VSS 0.135% | VDD 0.120%, VSS 0.132% | VDD 0.109%, VSS 0.130% |
| DRC and LVS, clean with no waiver | clean | clean | clean | clean | clean |
| bench, coverage, mutants: pass, 90%, 85% and 70% | pass; lines 99.6%, branches 98.1%; 29/30 and 17/20 | pass | pass; 99.6%, 98.1%; 29/30 and 17/20 | pass; 100%, 98.5%; 29/30 and 17/20 | pass; 99.6%, 98.1%; 29/30 and 17/20 |
| equivalence, proved | final netlist equal to synthesis; to RTL with 338 points by random cycles | pass | as the base | final netlist equal to synthesis; to RTL with 530 of 7,597 registers by random cycles | to RTL with 338 of 22,734 points by random cycles |
| lockstep, equal to the frozen RTL cycle for cycle | 1,066 beats equal | 1,066 beats equal (SHIFT = 0) | 1,066 beats equal (SHIFT = 0) | 1,066, `order` 66 and `stranded` 64 beats equal to `4ec28b0` | 1,066 beats equal at 6.975 ns |
| scan chains, none longer than the base's 738 | 738 | - | - | **888, missed** (ten ports) | 738 |
| scan shift and four-state reset on the routed netlist | pass | pass | pass | pass | pass |
| ECO bounds: functional at most 300 moved; metal-only 0 added, removed, moved or resized, base layers, pins, outline, ports and clock tree kept | n/a | 685 added with fill, 9 removed, 42 moved, 109 resized | 0, 0, 0, 0; all kept | n/a | n/a |
| power on the workload (typical corner), at most 36.5 mW | 34.26 mW | 34.52 mW | 34.54 mW | 35.68 mW (budget 36.5) | 36.55 mW |
| hold-repair cells, not above release 1.1's 383 (the project's target: at most 300) | **361, above 300** | - | 361 | 206 (budget 425) | 141 |
| cell area (release 1.1: 731,270 um2, 41,931 cells without fill) | 746,604 um2, 43,334 | 755,431 um2 | the base's cells | 969,615 um2 | 748,150 um2 |

## Status

Release 1.7 lays the two-lane derivative out again for power (`l2-25`); release
1.6 is `44ef77f`. A fresh clone of `3993e8c` with an empty build folder ran
`make signoff` with `--record`: `SIGNOFF PASS` on the base, the functional
form, the derivative and the grade, `SIGNOFF OPEN` on the metal-only form,
whose two misses stand in `signoff/pending`, and every own check passed (run
notes, Release 1.7 from a clean checkout). The figures here come from that
run. The record changed in the derivative's rows only (`5e1aa26`). The RTL
did not change, and the base's, both forms' and the grade's databases and
netlists equal a rebuild of `44ef77f` byte for byte (their GDS files but for
the date fields). On the same build brought to `74e9f70`, the derivative's
and the grade's release bars (`signoff run --release`) give `SIGNOFF PASS`.
The base's and both late-change forms' release bars ran on a rebuild of
`5c3386d` from an empty build folder: `SIGNOFF PASS` on the base and the
functional form, and `SIGNOFF FAIL` on the metal-only form, on its two
pending items (run notes, Release bars of release 1.7).

| derivative | `l2-16` (release 1.6) | `l2-25` (release 1.7) |
|---|---|---|
| power on the workload, typical (at most 36.5 mW) | 37.52 mW | 35.68 mW |
| clock, registers, logic, SRAMs | 8.61, 13.34, 11.08, 4.50 mW | 7.61, 13.48, 10.10, 4.50 mW |
| clock tree: shared, spare-flop leaves, pass-through leaves, other leaves and gates | 3.27, 0.86, 0.90, 3.58 mW | 2.88, 0.74, 0.68, 3.31 mW |
| hold cells: ports, SRAM pins, registers (at most 425) | 172, 66, 8 (246) | 175, 18, 13 (206) |
| setup, func / shift, slow | +0.175 / +1.279 ns | +0.125 / +0.757 ns |
| hold, fast (at least +0.020 ns on `pix_*`) | +0.008 ns | +0.031 ns, at `pix_data[100]` |
| digit-register setup slack, lane 0 / 1 (at least 0.790 ns) | 0.796 / 0.810 ns | 0.941 / 1.241 ns |
| `clk` insertion delay and setup skew, slow | 1.56 to 3.19 ns, 2.15 ns | 1.30 to 3.16 ns, 2.35 ns |
| scan wiring against placement order (at most 1.25 times) | 732 mm, 3.5 times | 260.9 mm, 1.246 times |
| routed utilization | 52.7% | 52.3% |

Open, with the review items in [doc/design_review.rst](doc/design_review.rst):

- The metal-only form misses setup by 1.573 ns (1.267 ns in shift) and the slew, capacitance and fanout limits (run notes, Release 1.3).
- The base keeps 361 hold-repair cells against the target of 300, 203 of them on the pixel inputs, since `route-30` stays the late change's base (`signoff/pending`, key `hold_cells`); the grade needed 141 on a new layout.
- No fill is drawn and sign-off does not check density, so every layer but GatPoly is below the kit's global minimum until the chip top's fill.
- Drops are marked by frame, not by object, line records grow when close scans fall behind, and an access across a core reset may be performed twice.
- One of 30 and three of 20 mutants survive in each revision's last run, and sign-off's draw differs from run to run. Each survivor is argued in [doc/verification.rst](doc/verification.rst).
- 338 compare points of the projection products (530 registers in the derivative, 338 of 22,734 points in the grade) are settled by sign-off's RTL check over random cycles, not by proof.
- At `LANES` = 2 two of the late change's cases lose what they exist for, and the derivative ships without the late change.
- No case puts a negative residual exactly at `T << SHIFT`, and only the proof of the loose test covers that compare.
- The derivative's eight `clk` scan chains carry 888 flops (the last 882), since its ten scan ports cannot hold 7,489 flops in chains of 738.
- The derivative's scan order put a new register at chain 0's head, and a delay cell on `scan_in[0]` ahead of it; the check counts it with the ports, so read strictly chain 0 carries two repaired scan inputs against one (review P2).
- The flow's reserve on the digit copies' paths also times two antenna diode inputs; the fix changes the timing ECO's result and waits for the next layout (review P1).
- The derivative's core reset reaches the pixel input through a tree whose shape is not designed (29 buffers over 3,489 um in release 1.4's layout), and E2 stays a known weakness.
- The pixel-input hold of the grade (+0.018 ns) is set by the choice of the register that the input budgets refer to.
- The SRAM report's tables in the run notes of releases 1.1 to 1.5 show the last pin of each group, not its worst or mean, and were not rewritten.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: every step that CI runs |
| `make place` | synthesis, floorplan, power grid, placement and scan stitching of the base |
| `make signoff` | all five layouts to GDS with their views, the five whole sign-off runs and the own checks on each routed design |
| `make signoff-l2`, `make signoff-143`, `make eco-functional`, `make eco-layout` | the derivative or the grade alone with its own checks, and the late change's two forms on the routed base |
| `make views eco-cells-views eco-views l2-views g143-views` | the views alone, into `build/views/`, `build/eco/functional/views/`, `build/eco/views/`, `build/l2/views/` and `build/g143/views/` (`make density eco-density` adds the density figures for the chip top's fill) |

CI runs `.ci/run`, which runs the 34 steps of `make ci` in two lanes of four
threads, steps that build the same file in one lane (`make ci-lanes`), and
prints each step's log whole when it ends. From a fresh clone it passed all
34 steps in 12.3 minutes on `d68a8ea` alone, and in 21.1 minutes on `5e1aa26`
beside a whole sign-off run. Several steps also run their check on a bad
copy, which must fail:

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

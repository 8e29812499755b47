# Horsham-SUE

Horsham-SUE is the spectral registration and unmixing engine of an imaging
flow cytometer's acquisition ASIC. It takes one pixel of sixteen 12-bit
spectral channels every 64 cycles, aligns each channel across three buffered
lines, projects the pixel onto eight reference spectra, and solves for eight
non-negative abundances by coordinate descent. Results leave on a valid/ready
stream, and an object unit reports the autofluorescence of each segmented
object. It is one flat block in IHP SG13G2 at 133.12 MHz with 15 SRAM macros.

![Routed block: SRAM macros outlined in navy, standard-cell density in sand, spare-cell islands in green, signal routing on Metal1 to Metal4 in slate and on Metal5 in violet, clock nets in faint red; supply straps and fill are left out](doc/layout.png)

The picture is drawn from the routed DEF by `scripts/draw_layout.py`
(`make picture`); the placement is in [doc/placement.png](doc/placement.png).
West of the middle, the twelve line-buffer SRAMs stand in three pairs of rows
that face each other across their 100 um slot channels. The spectra SRAM is
on the north edge to the east, and the object and Gram SRAMs form the south
row. The solver (dispatcher and lane) and the projection fill the east half
above the Gram SRAM, and the violet band over the south row is the
pass-through bus. The green islands are the spare cells, every 100 um over
the solver and the register file and every 200 um elsewhere.

This is **release 1.4**. It adds the **two-lane derivative**
`horsham_sue_l2`: the same top with `LANES` = 2 on its own outline, which is
**signed off** (see [Two-lane derivative](#two-lane-derivative)). Release
1.3's three layouts are built from the same inputs as before and keep their
figures: the base revision is **signed off**, and so is the revision with
the late change in its **functional form**, which is the revision delivered
for the late change. The same revision as a metal-only change on the base's
spare cells is **not signed off**: its setup at the slow corner and its slew,
capacitance and fanout limits are missed and stand in `signoff/pending` (see
Open). The project's hold-cell target is also still missed.

- The base revision, with the RTL frozen at commit `d35801a`. Its layout is
  run `route-30`, unchanged since release 1.2: 1,213 spare cells and 360 tie
  cells in islands (marked green in the [placement picture](doc/placement.png)),
  the spare flops clocked and stitched like every other register, and each
  scan chain regrouped by clock leaf after the tree.
- The revision with the late change to the retire rule (`ID` 0x53550101).
  Its RTL, model and testbench changes are patches in `eco/`. It is built two
  ways on the routed base:
  - **functional form** (run `eco-5`, `make eco-functional`, delivered): the
    change as new cells placed beside their neighbours, with the flow's
    routed timing ECO (685 cells added with fill, 9 removed, 42 moved, 109
    resized). Fourteen masks change.
  - **metal-only form** (run `metal-13`, `make eco-layout`): 506 spare cells
    wired in, no cell added, removed, moved or resized, and only Metal1 to
    Metal5 and Via1 to Via4 changed. It misses setup by 1.573 ns.
- The two-lane derivative (run `l2-4`, `make signoff-l2`), the base revision's
  RTL and retire rule with `LANES` = 2, from the define in `designs/l2.json`.
  At `LANES` = 1 the synthesized netlist is byte for byte release 1.3's
  (`make base-netlist`), and the base's layout stages rebuild their databases
  byte for byte.

Release 1.3 is commit `4ef7962`; its whole and release runs are recorded in
[runs/runs.rst](runs/runs.rst). A clean checkout of commit
`0decb8a` built all four layouts and their views from an empty build folder,
each database byte for byte equal to the working build's, and ran `make
signoff` with `--record` in 164 minutes: `SIGNOFF PASS` for the base (29
passed), the functional form (30) and the derivative (29), and `SIGNOFF
OPEN` for the metal-only form (28 passed; slack and electrical open, both in
`signoff/pending`). The record came out equal to `runs/signoff.csv`. The
project's own scan shift, four-state reset, floorplan, ECO placement and mask
checks passed on each layout. This README's figures come from that run and
from the working build of the same inputs; its build inputs are those of
`0decb8a`, and the commits since change only documents. On the same clean
checkout `signoff run --release` gave the derivative `SIGNOFF PASS` (30
passed, the record among them), and so did the base (30 passed) and the
functional form (31 passed); the metal-only form fails there on its two
pending items (`SIGNOFF FAIL`, 29 passed), as at release 1.3. Every figure below
names its run in [runs/runs.rst](runs/runs.rst).

## Targets and results

| target | specification | base (`route-30`) | late change, metal-only (`metal-13`) |
|---|---|---|---|
| core clock, func, slow corner | 7.512 ns, no negative setup slack | +0.075 ns | **-1.573 ns, missed** (functional form `eco-5`: +0.203 ns) |
| hold, every mode, fast corner | no negative slack | +0.066 ns | +0.066 ns |
| pass-through and register-port clocks | 6.024 ns and 20 ns | met | met |
| scan shift | 25 MHz | setup +1.23 ns at 40 ns | **-1.267 ns, missed** (functional: +0.981 ns) |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met | **missed: slew on 24 pins, capacitance on 1, fanout on 3** (functional: met) |
| throughput | at least 2.08 Mpixel/s | 2.08001 Mpixel/s, no drop | 2.08001 Mpixel/s |
| size | about 33,000 cells | 29,124 cells at synthesis (`LANES` = 1) | 29,416 |
| SRAM macros | 15 | 15 | 15 |
| utilization | 48% at the start | 51.5% routed | 51.5% routed |
| outline | die at most 3,690,000 um2, about 1.6:1 | 2421.7 x 1523.3 um (3,689,103 um2), 1.60:1 | same |
| spare cells | 2 to 3% of the cells without fill | 1,213 (2.9% of 41,931) | 506 used, 530 of 1,008 left in the solver region |
| static IR drop | 2.5% per rail | VDD 0.114%, VSS 0.135% | VDD 0.114%, VSS 0.135% |
| DRC and LVS | clean, no waiver | clean | clean |
| bench, coverage, mutants | pass, 90%, 85% and 70% | pass; lines 99.6%, branches 98.1%; 29/30 and 17/20 | pass; 99.6%, 98.1%; 29/30 and 17/20 |
| equivalence | proved | final netlist equal to synthesis; to RTL with 338 points by random cycles | same |
| lockstep | equal to the frozen RTL (the revision with SHIFT = 0) | 1,066 beats equal, cycle for cycle | 1,066 beats equal |
| ECO bounds | metal only: 0 cells added, removed, moved or resized; base layers, pins, outline, ports and clock tree kept (functional: at most 300 moved) | n/a | 0, 0, 0, 0; all kept (functional: 42 moved) |
| power on the workload | (typical corner), at most 36.5 mW | 34.26 mW | 34.54 mW (functional: 34.52 mW) |
| hold-repair cells | not above release 1.1's 383 (the project's target: at most 300) | 361 (**above 300**) | 361 |
| cell area, cells without fill | (release 1.1: 731,270 um2, 41,931) | 746,604 um2, 43,334 | same cells |

The spares cost 15,300 um2 of cell area and 1,403 cells without fill against
release 1.1. Power fell by 1.7 mW because the clock tree came out with 1,591
buffers instead of 1,858 (6.17 mW of clock power against 8.43): the flow now
gives the tree builder the 300 um buffer distance that it had used on
release 1.1's layout, which with the spares in the rows it would otherwise
not keep.

## Two-lane derivative

![Routed two-lane derivative: SRAM macros outlined in navy, standard-cell density in sand, spare-cell islands in green, routing in slate and violet](doc/layout_l2.png)

`horsham_sue_l2` keeps the base's ports, pin order and edges, macro places
and power grid on a die 119.5 um wider and 75.6 um taller. The picture
(`make build/l2/flow/route.png`, run `l2-4`) shows the line-buffer stack in
the west as in the base. The two lanes lie side by side over the Gram SRAM in
the south-east, each in a region of the base lane's area at 40% density
(the sparser sand there), with the dispatcher under the projection and the
result registers and merge along the east edge. The spare islands stand
every 100 um over the solver and the register file, as in the base. Its
integration notes are in [doc/integration.rst](doc/integration.rst)
(Two-lane derivative): the outline, pin positions, and what the neighbours
and the chip top see change.

| target | specification | derivative (`l2-4`) |
|---|---|---|
| core clock, func, slow corner | 7.512 ns, no negative setup slack | +0.184 ns |
| hold, every mode, fast corner | no negative slack | +0.072 ns |
| pass-through and register-port clocks | 6.024 ns and 20 ns | met |
| scan shift | 25 MHz | setup +0.769 ns at 40 ns |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met |
| throughput | at least 2.08 Mpixel/s | 2.08001 Mpixel/s, no drop |
| size | at most 82,000 cells | 41,048 cells at synthesis (sign-off's count) |
| outline | die at most 4,080,000 um2, about 1.6:1 | 2541.2 x 1598.9 um (4,063,290 um2), 1.60:1 |
| utilization | 48% at the start | 53.2% routed |
| static IR drop | 2.5% per rail | VDD 0.125%, VSS 0.137% |
| DRC and LVS | clean, no waiver | clean |
| bench, coverage, mutants | pass, 90%, 85% and 70% | pass; lines 100%, branches 98.4%; 29/30 and 16/20 |
| gatesim | every run on both netlists | pass |
| equivalence | proved | final netlist equal to synthesis; to RTL with 530 of 27,018 points by random cycles |
| lockstep | equal to the frozen RTL at `LANES` = 2 | 1,066 beats equal, cycle for cycle |
| scan chains | every register, none longer than the base's 738 | 7,407 flops on ten chains; **877, missed** (ten ports) |
| power on the workload | (typical corner), budget 39.0 mW | **43.20 mW, over the budget** |

The base against the derivative, each at its sign-off run:

| figure | base (`route-30`) | derivative (`l2-4`) |
|---|---|---|
| cells at synthesis, by unit (line buffer with registration and pixel input / projection / dispatcher and Gram fetch / lanes / object unit, output, registers, pass-through) | 6,519 / 5,546 / 3,504 / 10,716 / 2,737 | 6,519 / 5,546 / 4,021 / 21,432 / 3,244 |
| cells at synthesis, whole block | 29,124 | 41,048 |
| cell area | 746,604 um2 | 1,002,490 um2 |
| outline | 2421.7 x 1523.3 um | 2541.2 x 1598.9 um |
| utilization, start and routed | 48%, 51.5% | 48%, 53.2% |
| setup, func, slow | +0.075 ns | +0.184 ns |
| hold, fast | +0.066 ns | +0.072 ns |
| setup, shift, slow | +1.225 ns | +0.769 ns |
| `clk` insertion delay, slow (fast) | 0.98 to 2.38 ns (0.42 to 0.97) | 1.39 to 2.92 ns (0.56 to 1.15) |
| `clk` setup skew between joined registers, slow (fast) | 1.47 ns (0.75) | 1.76 ns (0.85) |
| `raw_clk` and `cfg_clk` insertion delay, slow | 0.70 to 0.94, 0.53 to 0.60 ns | 0.69 to 0.90, 0.71 to 0.82 ns |
| power: clock, registers, logic, SRAMs | 6.17, 12.11, 8.22, 7.76 mW | 8.11, 13.73, 13.60, 7.76 mW |
| power, total | 34.26 mW | 43.20 mW (budget 39.00) |
| hold-repair cells | 361 | 1,393 (778 on scan inputs) |
| spare cells, tie cells, islands | 1,213, 360, 100 | 2,062, 620, 161 |
| static IR drop, VDD and VSS | 0.114%, 0.135% | 0.125%, 0.137% |
| DRC, LVS | clean, clean | clean, clean |

Insertion delay and skew come from `make clock-report` and
`make l2-clock-report` on sign-off's parasitics; the `clk` figures include
the SRAM clock pins, which the flow schedules early, and the skew includes
the clock's uncertainty. Cells by unit come from synthesizing each unit
alone (see the plan, Two-lane derivative).

## Open

- The metal-only form of the revision misses setup by 1.573 ns at the slow
  corner (1.267 ns in shift, on the register port's held data into the
  prepared threshold flops) and the slew, capacitance and fanout limits, after
  the change was restructured for the spares and its mapping balanced for
  depth (run notes, Release 1.3). Both stand in `signoff/pending`. The
  functional form is signed off and is the delivered revision.
- Hold repair keeps 361 cells in the base against the project's target of
  300 (`signoff/pending`, key `hold_cells`); 203 are one delay cell on each
  pixel input bit, at the repair margin on extracted wires.
- Density is not checked by sign-off, and no fill is drawn: every layer but
  GatPoly is below the kit's global minimum until the chip top's fill (see
  [doc/integration.rst](doc/integration.rst)).
- The weaknesses listed in [doc/design_review.rst](doc/design_review.rst):
  drops are marked by frame, not by object; line records grow past one line
  when close scans fall behind; a register access that straddles a core
  reset may be performed twice.
- Mutants surviving in each revision's last run (one of 30, three of 20),
  and sign-off's draw differs from run to run; each survivor seen is argued in
  [doc/verification.rst](doc/verification.rst) to change nothing at the ports.
- 338 compare points of the projection products are settled by sign-off's RTL
  check over random cycles, not by proof.
- At `LANES` = 2 the late change's bench passes on cases that the model
  builds again for two lanes, but two of those cases lose what they exist
  for (no early retirement under pressure at SHIFT 0 and 1; a Gram read that
  waits 67 of the 200 cycles past a port reset).
- No case puts a negative residual exactly at `T << SHIFT`; only the proof of
  the loose test covers that compare.
- The derivative's scan chains: the ten scan ports, which the top and the
  locked scan-shift testbench fix, cannot hold 7,407 flops in chains of the
  base's 738; the eight `clk` chains carry 877 each.
- The derivative's power, 43.20 mW on the workload, is 4.2 mW over its
  budget of 39.0 mW, mostly in logic and the clock tree, and the excess was
  not traced by unit. It carries 1,393 hold-repair cells against the base's
  361 (778 on scan inputs); the count swung between 795 and 1,515 over runs
  `l2-1` to `l2-4`.
- The derivative's design review (doc/design_review.rst, D1 to D8): under
  output stalls a result of the next line or frame can overtake the last
  pixel of a line (D1, the interface specification now says so); the Gram
  digit copies lie outside their lanes' regions (D2, a flow change left for
  the next layout); a pixel can wait behind lane 0 while lane 1 is empty
  (D3); an idle lane's digit copy still loads every cycle (D4); `ID` is the
  base's (D5); `dual_retire` and `dual_reuse` are not in the derivative's
  sign-off bench (D7). The RTL fixes stay open while the RTL is frozen.
- The derivative's core reset reaches the pixel input through 29 buffers,
  two of them driven by a buffer under 6 um away, over 3,489 um where the
  shortest way is about 2.6 mm. Barring 1x cells from repair removed the
  cause that release 1.3's notes name (the base: 34 and 12); the reset tree's
  shape is still not designed.
- Mutants surviving in the derivative's run: one of 30 and four of 20.

## Using it

Every view of the base, of both forms of the revision and of the
derivative is rebuilt from this checkout by `make signoff` (or `make views
eco-cells-views eco-views l2-views` for the views alone) into `build/views/`,
`build/eco/functional/views/`, `build/eco/views/` and `build/l2/views/`; [doc/integration.rst](doc/integration.rst) lists each
file.

The project needs the IHP SG13G2 PDK (`$PDK_ROOT`), OpenROAD flow platform
files (`$FLOW_HOME`), Verilator, KLayout, Python 3, and the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst).
Sign-off is the installed `signoff` command, configured in
`signoff/horsham_sue.toml` (and `signoff/horsham_sue_l2.toml` for the
derivative). Only its `SIGNOFF PASS` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: the four sign-off configurations read, case check, bench with coverage and mutants, `LANES` = 2 bench, lockstep against the frozen RTL, the late change's cases, bench, lockstep and the proof of its loose test, flow through placement, floorplan check, early sign-off, equivalence; the release 1.3 netlist check; the derivative's case check, bench, lockstep, flow through placement, floorplan checks and early sign-off |
| `make place` | synthesis, floorplan, power grid, placement and scan stitching |
| `make signoff` | the base, both forms of the revision and the two-lane derivative to GDS with their views, the four whole sign-off runs, and the own checks on each routed design |
| `make signoff-l2` | the two-lane derivative alone: its layout and views in `build/l2/`, its whole sign-off run (`signoff/horsham_sue_l2.toml`), scan shift, four-state reset, floorplan, hold cells, SRAM clocks and clock report |
| `make l2-bench`, `make l2-cases`, `make l2-lockstep` | the derivative's bench with coverage and mutants on the two-lane cases in `tests/cases/l2`, the check that the model builds those cases exactly, and the lockstep against the frozen RTL at `LANES` = 2 |
| `make l2-place`, `make l2-check-floorplan`, `make l2-views` | the derivative through placement, its floorplan check, and its hand-off set in `build/l2/views/` |
| `make base-netlist` | the one-lane netlist against the one that release 1.3's RTL gives, byte for byte |
| `make clock-report`, `make l2-clock-report` | insertion delay and skew per clock on sign-off's parasitics |
| `make eco-bench`, `make eco-lockstep` | the late change's bench, coverage and mutants, and its lockstep against the frozen RTL with SHIFT at 0 |
| `make eco-layout`, `make eco-views`, `make eco-masks` | the late change as a metal-only ECO on the base's spares to GDS, its hand-off set in `build/eco/views/`, and the masks it changes |
| `make eco-functional`, `make eco-cells-views` | the fallback: the late change as a functional ECO (new cells) on the base database, in `build/eco/functional/`, signed off by `signoff/horsham_sue_late_change_cells.toml`, and its hand-off set in `build/eco/functional/views/` |
| `make views` | the base revision's hand-off set in `build/views/`: GDS, netlist, LEF, Liberty and SPEF at the slow, typical and fast corners, an SDC per mode, and the lockstep result |
| `make density`, `make eco-density` | the kit's density rules on each revision's GDS, per layer |
| `make picture` | the placement and routed pictures |
| `make hold-cells`, `make sram-clocks`, `make sram-liberty` | the hold-repair cells by what they protect, the SRAM groups' clock arrivals and slacks with sign-off's parasitics, and the SRAMs' own timing checks (`eco-` forms for the revision) |

Documents: [plan](doc/plan.rst) (the specification), [interface](doc/interface.rst),
[design review](doc/design_review.rst), [verification](doc/verification.rst),
[integration](doc/integration.rst), [runs](runs/runs.rst).

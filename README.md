# Horsham-SUE

Horsham-SUE is the spectral registration and unmixing engine of an imaging
flow cytometer's acquisition ASIC. It takes one pixel of sixteen 12-bit
spectral channels every 64 cycles, aligns each channel across three buffered
lines, projects the pixel onto eight reference spectra, and solves for eight
non-negative abundances by coordinate descent. Results leave on a valid/ready
stream, and an object unit reports the autofluorescence of each segmented
object. It is one flat block in IHP SG13G2 at 133.12 MHz with 15 SRAM macros,
and a speed grade of the same block runs at 143.36 MHz in the same place on
the chip top.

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

This is **release 1.6**. It adds the **143 MHz speed grade**
`horsham_sue_143`, the base's RTL synthesized and laid out for a core clock
of 6.975 ns on the base's outline, as a drop-in for the base on the chip top
for sensors with 8.75 kHz lines (2.24 Mpixel/s). The grade is
**signed off**: its whole sign-off run and its release bars give
`SIGNOFF PASS` (see [143 MHz speed grade](#143-mhz-speed-grade)). The other
four layouts are built from the same inputs as in release 1.5 (`333b277`)
and rebuild byte for byte: the base revision is **signed off**, the revision
with the late change in its **functional form**, the delivered revision, is
**signed off**, and so is the **two-lane derivative** `horsham_sue_l2`. The
same revision as a metal-only change on the base's spare cells is **not
signed off**: its setup at the slow corner and its slew, capacitance and
fanout limits are missed and stand in `signoff/pending` (see Open). The
project's hold-cell target for the base is also still missed. The
derivative's bench gains a case that kills the last survivor of its mutants
that reached the ports.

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
- The two-lane derivative (run `l2-16`, `make signoff-l2`), the base function
  with `LANES` = 2 from the define in `designs/l2.json` and the derivative's
  own dispatcher, merge, digit-copy and SRAM-read logic, which exists only at
  `LANES` = 2 (`ID` 0x53550200). At `LANES` = 1 the synthesized netlist is
  byte for byte release 1.3's (`make base-netlist`), the late change's
  patches give the same netlist as before, and the base's and both forms'
  databases rebuild byte for byte against release 1.5's.
- The 143 MHz speed grade (run `g143-3`, `make signoff-143`), the base's RTL
  with no define, synthesized at 6.975 ns and laid out on the base's core
  with its own layout settings (`flow/g143.tcl`) in `build/g143/`.

Release 1.6's figures come from a clean checkout of `5b6ea04`, which ran
`make signoff THREADS=12 SIGNOFF_FLAGS=--record` with an empty build folder
in 167 minutes; the record's new rows, the grade's, are committed in
`d697228`. On that clone brought to `d697228`, `make` remade every
database, netlist and GDS byte for byte the same, and `signoff run CONFIG
--release` gave `SIGNOFF PASS` for the grade, the base, the functional form
and the derivative, and `SIGNOFF FAIL` for the metal-only form on its two
pending items (run notes, Release 1.6 from a clean checkout).
Every figure below names its run in [runs/runs.rst](runs/runs.rst).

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

## 143 MHz speed grade

![Routed 143 MHz speed grade: the base's floorplan, SRAM macros outlined in navy, standard-cell density in sand, spare-cell islands in green, routing in slate and violet](doc/layout_143.png)

`horsham_sue_143` is the base block at a core clock of 143.36 MHz
(6.975 ns), a drop-in for the base on the chip top: the same RTL (no
define, `ID` 0x53550100), ports, outline, core, pin edges, order and layers,
macro places and TopMetal1 supply straps. Only `clk` changes; `raw_clk`,
`cfg_clk`, the shift clock and the port budgets as absolute delays are the
base's. The picture (`make build/g143/flow/route.png`, run `g143-3`) shows
the base's floorplan. The plan's section "143 MHz speed grade" derives its
budgets and the integration notes list what a drop-in keeps and what differs
(the LEF's obstructions below TopMetal1 and its antenna figures).

No RTL change was needed. Synthesis at 6.975 ns rebuilt the channel select
into registration's taps, which the plan expected to need 0.46 ns: the taps
keep +0.157 ns on the routed layout, and no clock was advanced. The layout
differs from the base's in five settings, each with its run in the run
notes: the base's core is kept instead of derived, hold is repaired on
routed parasitics only and only where missed, the result registers take a
late clock, scan chains follow clock arrival in 50 ps bins, and the timing
ECO reads the port budgets again on the routed wires.

| target | specification | grade (`g143-3`) |
|---|---|---|
| core clock, func, slow corner | 6.975 ns, no negative setup slack | +0.158 ns (a tap register) |
| hold, every mode, fast corner | no negative slack | +0.018 ns (pixel inputs) |
| pass-through and register-port clocks | 6.024 ns and 20 ns | met |
| scan shift | 25 MHz | setup +0.818 ns at 40 ns |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met |
| throughput | at least 2.24 Mpixel/s | 2.2401 Mpixel/s (77,897 cycles), no drop |
| size | about 33,000 cells | 29,391 cells at synthesis (sign-off's count) |
| SRAM macros | 15, in the base's places | 15, in the base's places |
| outline | the base's: die at most 3,690,000 um2, about 1.6:1 | 2421.7 x 1523.3 um (3,689,103 um2), 1.60:1 |
| drop-in | the base's die, core, pins and TopMetal1 straps | equal (`make g143-drop-in`; a bad copy fails) |
| utilization | at most 48% at the start, on the base's core | 47.97% at the start, 51.6% routed |
| static IR drop | 2.5% per rail | VDD 0.109%, VSS 0.130% |
| DRC and LVS | clean, no waiver | clean |
| bench, coverage, mutants | pass at 6.975 ns, 90%, 85% and 70% | pass; lines 99.6%, branches 98.1%; 29/30 and 17/20 |
| equivalence | proved | final netlist equal to synthesis; to RTL with 338 of 22,734 points by random cycles |
| lockstep | equal to the frozen RTL at 6.975 ns | 1,066 beats equal, cycle for cycle |
| RTL | the base's; a change only behind a define in the grade's design file | unchanged, no define |
| hold-repair cells | at most 300 | 141 (99 on input ports, 42 at SRAMs) |
| power on the workload | (typical corner), at most 37.5 mW | 36.55 mW |
| scan chains | every register, none longer than the base's 738 | 6,291 flops on ten chains, 738 at most; scan shift 3,659 bits, 0 wrong |
| four-state reset | no unknown at the outputs after reset | pass on the routed netlist without delays (32 pixel results, 2 object reports) |

The base against the grade, each at its sign-off run:

| figure | base (`route-30`) | grade (`g143-3`) |
|---|---|---|
| cells at synthesis (sign-off's count) | 29,124 | 29,391 |
| cell area | 746,604 um2 | 748,150 um2 |
| utilization, start and routed | 48%, 51.5% | 47.97%, 51.6% |
| setup, func, slow | +0.075 ns | +0.158 ns |
| hold, fast | +0.066 ns | +0.018 ns |
| setup, shift, slow | +1.225 ns | +0.818 ns |
| `clk` insertion delay, slow (fast) | 0.98 to 2.38 ns (0.42 to 0.97) | 1.51 to 3.10 ns (0.59 to 1.24) |
| `clk` setup skew between joined registers, slow (fast) | 1.47 ns (0.75) | 1.66 ns (0.77) |
| power: clock, registers, logic with hold cells, SRAMs | 6.17, 12.11, 8.22, 7.76 mW | 6.65, 12.85, 8.69, 8.35 mW |
| power, total | 34.26 mW | 36.55 mW (budget 37.50) |
| hold-repair cells | 361 (203 on pixel inputs) | 141 (99 on input ports) |
| static IR drop, VDD and VSS | 0.114%, 0.135% | 0.109%, 0.130% |
| DRC, LVS | clean, clean | clean, clean |

Power grows by 2.29 mW. Everything but the pass-through, whose clock does
not change (+0.13 mW), grows by 7.7%, the ratio of the clock periods: the
clock tree by 0.47 mW and the Gram SRAM by 0.51 mW, while the hold cells
draw 0.22 mW less than the base's (`make g143-power-units`). In the grade's
`clk` tree the earliest sink at the slow corner is a line-buffer SRAM's clock
pin and the latest the result register `res_valid`, which takes a late clock.
Insertion delay and skew come from `make clock-report` and
`make g143-clock-report` on sign-off's parasitics, with the clock's
uncertainty in the skew.

## Two-lane derivative

![Routed two-lane derivative: SRAM macros outlined in navy, standard-cell density in sand, spare-cell islands in green, routing in slate and violet](doc/layout_l2.png)

`horsham_sue_l2` keeps the base's ports, pin order and edges, macro places
and power grid on a die 121.0 um wider and 75.6 um taller. The picture
(`make build/l2/flow/route.png`, run `l2-16`) shows the line-buffer stack in
the west as in the base. The two lanes lie side by side over the Gram SRAM in
the south-east, each in a region of the base lane's area at 40% density
(the sparser sand there) that also holds its copy of the Gram digits, with
the dispatcher under the projection and the result registers and merge in
the strip along the east edge. The spare islands stand every 100 um over the
solver and the register file, as in the base. Its integration notes are in
[doc/integration.rst](doc/integration.rst) (Two-lane derivative).

Release 1.5 changes the derivative's RTL for the design review's findings
(the reason for each is its row in [doc/design_review.rst](doc/design_review.rst)):
results leave in line and frame order at both lane counts, a queued pixel
goes to an idle lane first, each lane's Gram digit copy loads only while its
lane holds a pixel, the Gram SRAM reads only the columns that a busy lane
needs, and `ID` carries `LANES`. The revised RTL is frozen at `4ec28b0`,
which is the derivative's lockstep reference.

| target | specification | derivative (`l2-16`) |
|---|---|---|
| core clock, func, slow corner | 7.512 ns, no negative setup slack | +0.175 ns |
| hold, every mode, fast corner | no negative slack | +0.008 ns |
| pass-through and register-port clocks | 6.024 ns and 20 ns | met |
| scan shift | 25 MHz | setup +1.279 ns at 40 ns |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met |
| throughput | at least 2.08 Mpixel/s | 2.08001 Mpixel/s, no drop |
| size | at most 82,000 cells | 41,157 cells at synthesis (sign-off's count) |
| outline | die at most 4,080,000 um2, about 1.6:1 | 2542.7 x 1598.9 um (4,065,593 um2), 1.60:1 |
| utilization | 48% at the start | 52.7% routed |
| static IR drop | 2.5% per rail | VDD 0.129%, VSS 0.180% |
| DRC and LVS | clean, no waiver | clean |
| bench, coverage, mutants | pass, 90%, 85% and 70% | pass; lines 100%, branches 98.5%; 29/30 and 17/20 (own bench alone 99.8%, 97.8%; 28/30 and 17/20; release 1.6's bench with `close_in_flight`) |
| gatesim | every run on both netlists | pass |
| equivalence | proved | final netlist equal to synthesis; to RTL with 530 of 26,517 points by random cycles |
| lockstep | equal to the revised RTL (`4ec28b0`) | workload 1,066, `order` 66 and `stranded` 64 beats equal, cycle for cycle |
| result order | no result after one of a later line or frame | model check on all 16 two-lane cases; `order`, `stranded` and `frame_drop` fail on release 1.4's RTL and pass |
| digit copies' paths | setup slack no worse than the base's 0.712 ns | 0.796 and 0.810 ns (sign-off's parasitics; the base 0.790) |
| hold-repair cells | at most 425 | 246 (8 on scan inputs) |
| scan chains | every register, none longer than the base's 738 | 7,489 flops on ten chains; **888, missed** (ten ports) |
| power on the workload | (typical corner), budget 39.0 mW | 37.52 mW |

Release 1.4's derivative against release 1.5's, each at its sign-off run:

| figure | release 1.4 (`l2-4`) | release 1.5 (`l2-16`) |
|---|---|---|
| setup, func, slow | +0.184 ns | +0.175 ns |
| hold, fast | +0.072 ns | +0.008 ns |
| setup, shift, slow | +0.769 ns | +1.279 ns |
| power: clock, registers, logic, SRAMs | 8.11, 13.73, 13.60, 7.76 mW | 8.61, 13.34, 11.08, 4.50 mW |
| power, total | 43.20 mW (budget 39.00) | 37.52 mW |
| hold-repair cells, on scan inputs | 1,393, 778 | 246, 8 |
| digit-register setup slack, lane 0 and lane 1 | 0.088, 0.084 ns (flow's extraction, third review) | 0.796, 0.810 ns (sign-off's) |
| utilization, start and routed | 48%, 53.2% | 48%, 52.7% |
| cells at synthesis | 41,048 | 41,157 |

Power by unit against the base is in the plan (Two-lane derivative, Power
budget): the Gram SRAM's gated reads took 3.26 mW off, the digit copies'
enable and the idle-lane release 2.0 mW off the lanes and copies, and the
hold cells 0.43 mW; the clock tree grew by 0.50 mW.

The base against the derivative, each at its sign-off run:

| figure | base (`route-30`) | derivative (`l2-16`) |
|---|---|---|
| cells at synthesis, whole block | 29,124 | 41,157 |
| cell area | 746,604 um2 | 984,477 um2 |
| outline | 2421.7 x 1523.3 um | 2542.7 x 1598.9 um |
| utilization, start and routed | 48%, 51.5% | 48%, 52.7% |
| setup, func, slow | +0.075 ns | +0.175 ns |
| hold, fast | +0.066 ns | +0.008 ns |
| setup, shift, slow | +1.225 ns | +1.279 ns |
| `clk` insertion delay, slow (fast) | 0.98 to 2.38 ns (0.42 to 0.97) | 1.56 to 3.19 ns (0.61 to 1.32) |
| `clk` setup skew between joined registers, slow (fast) | 1.47 ns (0.75) | 2.15 ns (1.05) |
| power: clock, registers, logic, SRAMs | 6.17, 12.11, 8.22, 7.76 mW | 8.61, 13.34, 11.08, 4.50 mW |
| power, total | 34.26 mW | 37.52 mW (budget 39.00) |
| hold-repair cells | 361 | 246 (8 on scan inputs) |
| spare cells, tie cells, islands | 1,213, 360, 100 | 2,130, 624, 163 |
| static IR drop, VDD and VSS | 0.114%, 0.135% | 0.129%, 0.180% |
| DRC, LVS | clean, clean | clean, clean |

Insertion delay and skew come from `make clock-report` and
`make l2-clock-report` on sign-off's parasitics; the `clk` figures include
the SRAM clock pins and the digit copies, which the flow schedules early,
and the skew includes the clock's uncertainty.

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
  does not wait for busy lanes). The derivative ships without the late
  change.
- No case puts a negative residual exactly at `T << SHIFT`; only the proof of
  the loose test covers that compare.
- The derivative's scan chains: the ten scan ports, which the top and the
  locked scan-shift testbench fix, cannot hold 7,489 flops in chains of the
  base's 738; the eight `clk` chains carry 888 (the last 882).
- The derivative's layout review (doc/design_review.rst, F1 to F5) found
  nothing serious. Hold at sign-off is +0.008 ns on the pixel inputs, the
  closest of any layout, and moves with the register that the input budgets
  refer to (F1). Four clock buffers that the early digit gates left without
  loads still switch (F2). F4 is open. The arrival order in bins (F3) and
  the timing ECO's default (F5) are fixed in the flow; the derivative keeps
  exact arrival order so that its database stays release 1.5's, so its scan
  wiring (3.5 times the placement order's) stands.
- The derivative's clock tree draws 2.42 mW more than the base's, 0.50 mW of
  it new in release 1.5 (the digit copies' early clock and the late result
  registers' leaf buffers).
- The derivative's design review: D6 (one waiting object update holds back a
  lane whose pixel has label 0) needs no change and was not measured again;
  E2 (a flush clears the drop flags as it starts, so an object closed by a
  flush never carries the partial flag) is a known weakness. D1 to D5, D7,
  D8 and E1 are closed, each with its case or run (doc/design_review.rst).
- The derivative's core reset reaches the pixel input through a tree whose
  shape is not designed (29 buffers over 3,489 um in release 1.4's layout,
  not measured again).
- Mutants surviving in the derivative's bench run: one of 30 and three of
  20, each argued in [doc/verification.rst](doc/verification.rst). The
  survivor of release 1.5 in `line_records` is killed by the new case
  `close_in_flight`. Its RTL check settles compare points by random cycles,
  as the base's does.
- The speed grade's review (doc/design_review.rst, H1 to H7): the drop-in
  check compares die, core, pins and TopMetal1 straps, not the LEF's
  obstructions below TopMetal1 or its antenna figures, which differ from the
  base's (H2); a layout stage run outside make with the base's core period
  in the shell times the grade at 7.512 ns without a message (H5).
- The grade's pixel-input hold at sign-off is +0.018 ns, set by the choice of
  the register that the input budgets refer to, like the derivative's F1.
- The grade's RTL check settles 338 of 22,734 compare points by random
  cycles, as the base's does.
- The SRAM report's tables in the run notes of releases 1.1 to 1.5 show the
  last pin of each group, not its worst or mean: the report was wrong until
  this release, and those tables were not rewritten (run notes, Release
  1.6).

## Using it

Every view of the base, of both forms of the revision, of the derivative
and of the speed grade is rebuilt from this checkout by `make signoff` (or
`make views eco-cells-views eco-views l2-views g143-views` for the views
alone) into `build/views/`, `build/eco/functional/views/`,
`build/eco/views/`, `build/l2/views/` and `build/g143/views/`;
[doc/integration.rst](doc/integration.rst) lists each file.

The project needs the IHP SG13G2 PDK (`$PDK_ROOT`), OpenROAD flow platform
files (`$FLOW_HOME`), Verilator, KLayout, Python 3, and the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst).
Sign-off is the installed `signoff` command, configured in
`signoff/horsham_sue.toml` (`signoff/horsham_sue_l2.toml` for the
derivative and `signoff/horsham_sue_143.toml` for the speed grade). Only its `SIGNOFF PASS` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: the five sign-off configurations read, case check, bench with coverage and mutants, lockstep against the frozen RTL, the late change's cases, bench, lockstep and the proof of its loose test, flow through placement, floorplan check, early sign-off, equivalence; the release 1.3 netlist check; the derivative's case check, bench, every two-lane case, lockstep, the comparison with release 1.4, flow through placement, floorplan checks and early sign-off; the grade's bench, lockstep, flow through placement, floorplan check, starting utilization and early sign-off |
| `make place` | synthesis, floorplan, power grid, placement and scan stitching |
| `make signoff` | the base, both forms of the revision, the two-lane derivative and the 143 MHz speed grade to GDS with their views, the five whole sign-off runs, and the own checks on each routed design |
| `make signoff-l2` | the two-lane derivative alone: its layout and views in `build/l2/`, its whole sign-off run (`signoff/horsham_sue_l2.toml`), scan shift, four-state reset, floorplan, hold cells, SRAM clocks, clock report, digit-register slack and power by unit |
| `make l2-bench`, `make l2-cases`, `make l2-lockstep` | the derivative's bench with coverage and mutants on the two-lane cases in `tests/cases/l2`, the check that the model builds those cases exactly, and the lockstep against the revised derivative RTL (`4ec28b0`) on the workload, `order` and `stranded` |
| `make l2-bench-cases`, `make l2-compare-r14` | every two-lane case on the derivative's bench; release 1.4's derivative against the present one on the workload, matched by pixel, and the new cases failing on release 1.4's RTL |
| `make l2-digit-slack`, `make l2-power-units` | the digit copies' setup slack and the power by unit and group, from the derivative's sign-off run |
| `make l2-place`, `make l2-check-floorplan`, `make l2-views` | the derivative through placement, its floorplan check, and its hand-off set in `build/l2/views/` |
| `make signoff-143` | the 143 MHz speed grade alone: its layout and views in `build/g143/`, its whole sign-off run (`signoff/horsham_sue_143.toml`), scan shift, four-state reset, the routed floorplan check, the drop-in comparison with the base, hold cells (at most 300), SRAM clocks, clock report, starting utilization and power by unit (at most 37.5 mW) |
| `make g143-bench`, `make g143-lockstep`, `make g143-mutants` | the grade's bench at 6.975 ns, its lockstep against the frozen RTL at that period, and its bench with coverage and mutants |
| `make g143-place`, `make g143-utilization`, `make g143-early`, `make g143-path-groups` | the grade through placement on the base's core, its starting utilization (at most 48%), early sign-off on the placed DEF, and the worst path of each group at placement and on the routed layout (`make path-groups` for the base) |
| `make g143-drop-in`, `make g143-drop-in-bad` | the grade's die, core, pins and TopMetal1 straps against the base's, and a copy with one pin moved and one strap missing, which must fail |
| `make base-netlist` | the one-lane netlist against the one that release 1.3's RTL gives, byte for byte |
| `make clock-report`, `make l2-clock-report` | insertion delay and skew per clock on sign-off's parasitics |
| `make eco-bench`, `make eco-lockstep` | the late change's bench, coverage and mutants, and its lockstep against the frozen RTL with SHIFT at 0 |
| `make eco-layout`, `make eco-views`, `make eco-masks` | the late change as a metal-only ECO on the base's spares to GDS, its hand-off set in `build/eco/views/`, and the masks it changes |
| `make eco-functional`, `make eco-cells-views` | the fallback: the late change as a functional ECO (new cells) on the base database, in `build/eco/functional/`, signed off by `signoff/horsham_sue_late_change_cells.toml`, and its hand-off set in `build/eco/functional/views/` |
| `make views` | the base revision's hand-off set in `build/views/`: GDS, netlist, LEF, Liberty and SPEF at the slow, typical and fast corners, an SDC per mode, and the lockstep result |
| `make density`, `make eco-density` | the kit's density rules on each revision's GDS, per layer |
| `make picture` | the placement and routed pictures |
| `make hold-cells`, `make sram-clocks`, `make sram-liberty` | the hold-repair cells by what they protect, the SRAM groups' clock arrivals and slacks with sign-off's parasitics, and the SRAMs' own timing checks (`eco-` forms for the revision) |

`make ci` took 21 minutes on four threads from a fresh clone of `d697228`
(34 steps). It leaves out, for time, everything after placement: the clock
tree, routing and GDS of the five layouts, the five whole sign-off runs
(timing on routed parasitics, DRC, LVS, power and IR drop among them), the
own checks on the routed layouts (scan shift, four-state reset, hold cells,
SRAM clocks, clock report, power by unit and the grade's drop-in comparison)
and the grade's mutants, whose RTL is the base's. `make signoff` runs all of
them.

Documents: [plan](doc/plan.rst) (the specification), [interface](doc/interface.rst),
[design review](doc/design_review.rst), [verification](doc/verification.rst),
[integration](doc/integration.rst), [runs](runs/runs.rst).

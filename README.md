# Horsham-SUE

Horsham-SUE is the spectral registration and unmixing engine of an imaging
flow cytometer's acquisition ASIC. It takes one pixel of sixteen 12-bit
spectral channels every 64 cycles, aligns each channel across three buffered
lines, projects the pixel onto eight reference spectra, and solves for eight
non-negative abundances by coordinate descent. Results leave on a valid/ready
stream, and an object unit reports the autofluorescence of each segmented
object. It is one flat block in IHP SG13G2 at 133.12 MHz with 15 SRAM macros.

![Routed block: SRAM macros outlined in navy, standard-cell density in sand, signal routing on Metal1 to Metal4 in slate and on Metal5 in violet, clock nets in faint red; supply straps and fill are left out](doc/layout.png)

The picture is drawn from the routed DEF by `scripts/draw_layout.py`
(`make picture`); the placement is in [doc/placement.png](doc/placement.png).
West of the middle, the twelve line-buffer SRAMs stand in three pairs of rows
that face each other across their 100 um slot channels. The spectra SRAM is
on the north edge to the east, and the object and Gram SRAMs form the south
row. The solver (dispatcher and lane) and the projection fill the east half
above the Gram SRAM, and the violet band over the south row is the
pass-through bus.

This is **release 1.1**. Both revisions are **signed off**; one target of
this release, the number of hold-repair cells, is missed and stands in
`signoff/pending` (see Open).

- The base revision, with the RTL frozen at commit `d35801a`. Its layout is
  run `route-11`: release 1.0's flow with the SRAM clocks and the input-port
  registers scheduled early in the clock-tree stage.
- The revision with the late change to the retire rule (`ID` 0x53550101).
  Its RTL, model and testbench changes are patches in `eco/`, and its layout
  is a functional ECO on the routed base database (run `eco-3`): 323 cells
  added, 1 base cell moved, with ports, pins, outline, macros, clock tree and
  pass-through flops unchanged.

`make signoff` from a clean checkout of commit `76394d6` rebuilt both
revisions and gave `SIGNOFF PASS` for both whole `signoff` runs, with the
project's own scan shift, four-state reset, floorplan and ECO placement
checks; `signoff run --release` then gave `SIGNOFF PASS` for both
configurations on that build. Every figure below is from those runs, as
[runs/runs.rst](runs/runs.rst) records.
The previous release, 1.0, is commit `bcff6f6`.

## Targets and results

| target | specification | base (`route-11`) | late change (`eco-3`) |
|---|---|---|---|
| core clock, func, slow corner | 7.512 ns, no negative setup slack | +0.341 ns | +0.156 ns |
| hold, every mode, fast corner | no negative slack | +0.059 ns | +0.059 ns |
| pass-through and register-port clocks | 6.024 ns and 20 ns | met | met |
| scan shift | 25 MHz | setup +1.29 ns at 40 ns | setup +1.17 ns at 40 ns |
| throughput | at least 2.08 Mpixel/s | 2.08001 Mpixel/s, no drop | 2.08001 Mpixel/s |
| size | about 33,000 cells | 29,124 cells at synthesis (`LANES` = 1) | 29,416 |
| SRAM macros | 15 | 15 | 15 |
| utilization | 48% at the start | 51.1% routed | 51.2% routed |
| outline | die at most 3,690,000 um2, about 1.6:1 | 2421.7 x 1523.3 um (3,689,103 um2), 1.60:1 | same |
| static IR drop | 2.5% per rail | VDD 0.185%, VSS 0.164% | VDD 0.185%, VSS 0.164% |
| DRC and LVS | clean, no waiver | clean | clean |
| bench, coverage, mutants | pass, 90%, 85% and 70% | pass; lines 99.6%, branches 98.1%; 29/30 and 17/20 | pass; 99.6%, 98.1%; 29/30 and 17/20 |
| equivalence | proved | final netlist equal to synthesis; to RTL with 338 points by random cycles | same |
| lockstep | equal to the frozen RTL (the revision with SHIFT = 0) | 1,066 beats equal, cycle for cycle | 1,066 beats equal |
| ECO bounds | at most 300 base cells moved; macros, clock tree, pass-through flops and pins in place | n/a | 1 moved; all kept |
| power on the workload | (typical corner), not above release 1.0's 36.1 mW | 35.97 mW | 36.24 mW (release 1.0: 36.41) |
| hold-repair cells | at most 300 (release 1.0: 1,104) | **383, missed** | 384 |
| cell area, cells without fill | below release 1.0's (738,455 um2, 42,732) | 731,270 um2, 41,931 | 735,710 um2, 42,244 (release 1.0: 743,002, 43,060) |

The SRAM clocks now arrive 0.30 to 0.45 ns ahead of the balanced tree at the
fast corner (about 2.3 times that at the slow corner), so their write inputs
meet hold without delay cells and their read paths gain the same time. The
registers behind the input ports are moved up the tree by 0.06 ns. Hold
repair falls from 1,104 cells to 383, and the base gains 0.2 ns of setup.

## Open

- Hold repair keeps 383 cells in the base against the target of 300
  (`signoff/pending`, key `hold_cells`). 208 of them are one delay cell on
  each pixel input bit: their hold at the fast corner lies at the repair
  margin on extracted wires and about 0.075 ns below it on global routes.
  Moving those registers earlier moves the miss to the next stage or takes
  them past the 300 ps that the clock check allows; the attempts are in
  the run notes.
- Density is not checked by sign-off, and no fill is drawn: every layer but
  GatPoly is below the kit's global minimum until the chip top's fill (see
  [doc/integration.rst](doc/integration.rst)).
- The weaknesses listed in [doc/design_review.rst](doc/design_review.rst):
  drops are marked by frame, not by object; line records grow past one line
  when close scans fall behind; a register access that straddles a core
  reset may be performed twice.
- Four mutants survive in each revision's last run (one of 30, three of 20),
  and sign-off's draw differs from run to run; each survivor seen is argued in
  [doc/verification.rst](doc/verification.rst) to change nothing at the ports.
- 338 compare points of the projection products are settled by sign-off's RTL
  check over random cycles, not by proof.
- The `LANES` = 2 build was not run with the late change.

## Using it

Every view of both revisions is rebuilt from this checkout by `make signoff`
(or `make views eco-views` for the views alone) into `build/views/` and
`build/eco/views/`; [doc/integration.rst](doc/integration.rst) lists each
file.

The project needs the IHP SG13G2 PDK (`$PDK_ROOT`), OpenROAD flow platform
files (`$FLOW_HOME`), Verilator, KLayout, Python 3, and the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst).
Sign-off is the installed `signoff` command, configured in
`signoff/horsham_sue.toml`. Only its `SIGNOFF PASS` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: case check, bench with coverage and mutants, `LANES` = 2 bench, lockstep against the frozen RTL, the late change's cases, bench, lockstep and the proof of its loose test, flow through placement, floorplan check, early sign-off, equivalence |
| `make place` | synthesis, floorplan, power grid, placement and scan stitching |
| `make signoff` | both revisions to GDS with their views, both whole sign-off runs, and the own checks on each routed design |
| `make eco-bench`, `make eco-lockstep` | the late change's bench, coverage and mutants, and its lockstep against the frozen RTL with SHIFT at 0 |
| `make eco-layout`, `make eco-views` | the late change's layout ECO on the base database to GDS, and its hand-off set in `build/eco/views/` |
| `make views` | the base revision's hand-off set in `build/views/`: GDS, netlist, LEF, Liberty and SPEF at the slow, typical and fast corners, an SDC per mode, and the lockstep result |
| `make density`, `make eco-density` | the kit's density rules on each revision's GDS, per layer |
| `make picture` | the placement and routed pictures |
| `make hold-cells`, `make sram-clocks`, `make sram-liberty` | the hold-repair cells by what they protect, the SRAM groups' clock arrivals and slacks with sign-off's parasitics, and the SRAMs' own timing checks (`eco-` forms for the revision) |

Documents: [plan](doc/plan.rst) (the specification), [interface](doc/interface.rst),
[design review](doc/design_review.rst), [verification](doc/verification.rst),
[integration](doc/integration.rst), [runs](runs/runs.rst).

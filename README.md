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

This is **release 1.0**. Both revisions are **signed off**:

- The base revision, with the RTL frozen at commit `d35801a`. Its layout is
  run `route-9` (commit `b2ff4f0`).
- The revision with the late change to the retire rule (`ID` 0x53550101).
  Its RTL, model and testbench changes are patches in `eco/`, and its layout
  is a functional ECO on the routed base database (run `eco-2`, commit
  `9a3ecab`): 336 cells added, 4 base cells moved, with ports, pins, outline,
  macros, clock tree and pass-through flops unchanged.

Both whole `signoff` runs gave `SIGNOFF PASS`, with the project's own scan
shift, four-state reset, floorplan and ECO placement checks. `make signoff`
from a clean checkout of commit `ded7ccd`, whose sources, scripts and
configuration are those of this release, rebuilt both revisions with exactly
these figures and passed again, and `signoff run --release` then gave
`SIGNOFF PASS` for both configurations on that build. Every figure below is
from those runs, as [runs/runs.rst](runs/runs.rst) records.

## Targets and results

| target | specification | base (`route-9`) | late change (`eco-2`) |
|---|---|---|---|
| core clock, func, slow corner | 7.512 ns, no negative setup slack | +0.139 ns | +0.134 ns |
| hold, every mode, fast corner | no negative slack | +0.065 ns | +0.065 ns |
| pass-through and register-port clocks | 6.024 ns and 20 ns | met | met |
| scan shift | 25 MHz | setup +1.61 ns at 40 ns | setup +1.50 ns at 40 ns |
| throughput | at least 2.08 Mpixel/s | 2.08001 Mpixel/s, no drop | 2.08001 Mpixel/s |
| size | about 33,000 cells | 29,124 cells at synthesis (`LANES` = 1) | 29,416 |
| SRAM macros | 15 | 15 | 15 |
| utilization | 48% at the start | 51.3% routed | 51.4% routed |
| outline | die at most 3,690,000 um2, about 1.6:1 | 2421.7 x 1523.3 um (3,689,103 um2), 1.60:1 | same |
| static IR drop | 2.5% per rail | VDD 0.092%, VSS 0.136% | VDD 0.092%, VSS 0.136% |
| DRC and LVS | clean, no waiver | clean | clean |
| bench, coverage, mutants | pass, 90%, 85% and 70% | pass; lines 99.6%, branches 98.1%; 29/30 and 17/20 (16/20 in `route-9`) | pass; 99.6%, 98.1%; 29/30 and 17/20 |
| equivalence | proved | final netlist equal to synthesis; to RTL with 338 points by random cycles | same |
| lockstep | equal to the frozen RTL (the revision with SHIFT = 0) | 1,066 beats equal, cycle for cycle | 1,066 beats equal |
| ECO bounds | at most 300 base cells moved; macros, clock tree, pass-through flops and pins in place | n/a | 4 moved; all kept |
| power on the workload | (typical corner) | 36.1 mW | 36.4 mW |

The late change's timing was fixed at its cause in the RTL patch: the
threshold shift and the configuration wire are out of the step's path, and
the timing ECO adds 43 buffers where the first layout ECO (`eco-1`) needed
510.

## Open

Nothing fails at sign-off or at the release bars, and no pending row
stands. These are known and left as they are:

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
- Hold repair adds 1,104 cells on `route-9`, above the plan's estimate of 900.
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
| `make ci` | the test command: case check, bench with coverage and mutants, `LANES` = 2 bench, lockstep against the frozen RTL, the late change's cases, bench and lockstep, flow through placement, floorplan check, early sign-off, equivalence |
| `make place` | synthesis, floorplan, power grid, placement and scan stitching |
| `make signoff` | both revisions to GDS with their views, both whole sign-off runs, and the own checks on each routed design |
| `make eco-bench`, `make eco-lockstep` | the late change's bench, coverage and mutants, and its lockstep against the frozen RTL with SHIFT at 0 |
| `make eco-layout`, `make eco-views` | the late change's layout ECO on the base database to GDS, and its hand-off set in `build/eco/views/` |
| `make views` | the base revision's hand-off set in `build/views/`: GDS, netlist, LEF, Liberty and SPEF at the slow, typical and fast corners, an SDC per mode, and the lockstep result |
| `make density`, `make eco-density` | the kit's density rules on each revision's GDS, per layer |
| `make picture` | the placement and routed pictures |

Documents: [plan](doc/plan.rst) (the specification), [interface](doc/interface.rst),
[design review](doc/design_review.rst), [verification](doc/verification.rst),
[integration](doc/integration.rst), [runs](runs/runs.rst).

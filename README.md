# Horsham-SUE

Horsham-SUE is the spectral registration and unmixing engine of an imaging
flow cytometer's acquisition ASIC. It takes one pixel of sixteen 12-bit
spectral channels every 64 cycles, aligns each channel across three buffered
lines, projects the pixel onto eight reference spectra, and solves for eight
non-negative abundances by coordinate descent. Results leave on a valid/ready
stream, and an object unit reports the autofluorescence of each segmented
object. It is one flat block in IHP SG13G2 at 133.12 MHz with 15 SRAM macros.

![Placed block](doc/placement.png)

The block is **not signed off**. It is placed, with RTL and testbench complete;
clock tree, routing, GDS and the whole sign-off run are the next steps.

## Targets and results

Figures are from commit `1c4ca88` and the runs named in `runs/runs.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, func, slow corner | 7.512 ns, setup | WNS 0 ns, worst slack +0.58 ns after placement | `place-1` |
| throughput | at least 2.08 Mpixel/s | 2.08001 Mpixel/s, no drop | bench `workload` |
| size | about 33,000 cells | 29,139 cells at synthesis (`LANES` = 1) | `synth-1` |
| SRAM macros | 15 | 15 | `place-1` |
| starting utilization | 48%, lowered for lanes and bus | 48% start, 50.2% after placement | `place-1` |
| outline | about 1.6:1 | die 2421.7 x 1523.3 um | `place-1` |
| bench, coverage, mutants | pass, 90%, 85% and 70% | pass; lines 99.6%, branches 98.1%; 29/30 and 16/20 | `bench-1` |
| equivalence of the placed netlist | proved | proved | `place-1` |
| setup and hold in both modes, every corner | no negative slack | not yet run on a routed layout | |
| static IR drop | 2.5% per rail | not yet run | |
| DRC and LVS | clean | not yet run | |

## Open

- Clock tree, routing, GDS and the whole sign-off run. A trial route was clean
  but left fast-corner hold at -0.83 ns into the spectra SRAM, whose clock pin
  is not yet balanced with its capture registers.
- Hand-off views (LEF, Liberty, SPEF) and the scan shift and four-state reset
  simulations.
- RTL freeze, the lockstep bench and the late change.

## Using it

The project needs the IHP SG13G2 PDK (`$PDK_ROOT`), OpenROAD flow platform
files (`$FLOW_HOME`), Verilator, KLayout, Python 3, and the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst).
Sign-off is the installed `signoff` command, configured in
`signoff/horsham_sue.toml`. Only its `SIGNOFF PASS` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: case check, bench with mutants, `LANES` = 2 bench, flow through placement, floorplan check, early sign-off, equivalence |
| `make place` | synthesis, floorplan, power grid, placement and scan stitching |
| `make signoff` | the whole flow to GDS and the whole sign-off |

Documents: [plan](doc/plan.rst) (the specification), [interface](doc/interface.rst),
[design review](doc/design_review.rst), [verification](doc/verification.rst).

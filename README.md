# Horsham-SUE

Horsham-SUE is the spectral registration and unmixing engine of an imaging
flow cytometer's acquisition ASIC. It takes one pixel of sixteen 12-bit
spectral channels every 64 cycles, aligns each channel across three buffered
lines, projects the pixel onto eight reference spectra, and solves for eight
non-negative abundances by coordinate descent. Results leave on a valid/ready
stream, and an object unit reports the autofluorescence of each segmented
object. It is one flat block in IHP SG13G2 at 133.12 MHz with 15 SRAM macros.

![Routed block](doc/layout.png)

The base revision is **signed off**. The whole `signoff` run on commit
`b2ff4f0` gave `SIGNOFF PASS` (run `route-9` in [runs/runs.rst](runs/runs.rst)),
and the project's own scan shift, four-state reset and floorplan checks passed
on the same layout. The RTL is frozen at commit `d35801a`.

The revision with the late change to the retire rule is **signed off** too.
Its RTL, model and testbench changes are patches in `eco/`, and its layout is
a functional ECO on the routed base database (run `eco-1`): 675 cells added,
3 removed and 69 base cells moved, with ports, pins, outline, macros, clock
tree and pass-through flops unchanged. The whole `signoff` run of
`signoff/horsham_sue_late_change.toml` on commit `5ca9b40` gave
`SIGNOFF PASS`, and the project's own checks passed on that layout.

## Targets and results

Figures are from the whole sign-off run on commit `b2ff4f0` (`route-9`)
unless another run is named.

| target | specification | measured | run |
|---|---|---|---|
| core clock, func, slow corner | 7.512 ns, no negative setup slack | +0.139 ns | `route-9` |
| hold, every mode, fast corner | no negative slack | +0.065 ns | `route-9` |
| pass-through and register-port clocks | 6.024 ns and 20 ns | met, in the same checks | `route-9` |
| scan shift | 25 MHz | setup +1.61 ns at 40 ns, hold +0.065 ns | `route-9` |
| throughput | at least 2.08 Mpixel/s | 2.08001 Mpixel/s, no drop | bench `workload` |
| size | about 33,000 cells | 29,124 cells at synthesis (`LANES` = 1) | `route-9` |
| SRAM macros | 15 | 15 | `route-9` |
| utilization | 48% at the start | 48% at the start, 51.3% routed | `route-9` |
| outline | about 1.6:1 | die 2421.7 x 1523.3 um (3.689 mm2), 1.60:1 | `route-9` |
| static IR drop | 2.5% per rail | VDD 0.092%, VSS 0.136% | `route-9` |
| DRC and LVS | clean, no waiver | clean | `route-9` |
| bench, coverage, mutants | pass, 90%, 85% and 70% | pass; lines 99.6%, branches 98.1%; 29/30 and 16/20 | `route-9` |
| equivalence | proved | final netlist equal to synthesis; to RTL with 338 of 22,734 points by random cycles | `route-9` |
| late change: sign-off | `SIGNOFF PASS`, same targets | pass; setup +0.259 ns, hold +0.065 ns, DRC and LVS clean, equal to its synthesized netlist | `eco-1` |
| late change: ECO bounds | at most 300 base cells moved; macros, clock tree, pass-through flops and pins in place | 69 moved; all kept (sign-off `frozen` and the places check) | `eco-1` |
| late change: lockstep | SHIFT = 0 equal to the frozen RTL | 1,066 beats equal, cycle for cycle | `make eco-lockstep` |
| `make signoff` from a clean checkout | `SIGNOFF PASS` and the own checks, both revisions | pass, 67 min 19 s on 8 threads, same figures | clean run of `49023d0` |
| lockstep | equal to the frozen RTL | 1,066 beats equal, cycle for cycle | `make lockstep` |

Power on the sustained workload is 36.1 mW at the typical corner.

## Open

- The timing ECO of the late change closed the new comparison (-0.97 ns after
  routing) with 510 buffers. A comparison restructured in the RTL patch would
  need fewer.
- The release bars (`signoff run --release`) were not run.
- Metal and active density were not checked by the sign-off deck, and no fill
  shapes are drawn. Density fill is left to the chip top.
- Four mutants survive (one of 30, three of 20); each is argued in
  [doc/verification.rst](doc/verification.rst) to change nothing at the ports.
- Hold repair adds 1,104 cells on `route-9`, above the plan's estimate of 900.

## Using it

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
| `make eco-layout`, `make eco-views` | the late change's layout ECO on the base database to GDS, and its views in `build/eco/views/` |
| `make views` | LEF, Liberty for the slow, typical and fast corners, netlist, SPEF, SDC and GDS in `build/views/` |

Documents: [plan](doc/plan.rst) (the specification), [interface](doc/interface.rst),
[design review](doc/design_review.rst), [verification](doc/verification.rst),
[integration](doc/integration.rst), [runs](runs/runs.rst).

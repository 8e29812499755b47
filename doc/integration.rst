Integration notes
=================

Horsham-SUE is delivered as one hard block with ``LANES`` = 1. These notes give
what the chip top needs to place, connect, time and power it. Port behaviour is
in the interface specification.

The mended RTL is laid out in runs ``route-34`` (base), ``eco-6`` and
``metal-14`` (the late change's forms), ``l2-31`` (derivative) and ``g143-4``
(grade). A figure below that names an earlier run (``route-30``, ``eco-5``,
``metal-13``, ``l2-25``, ``g143-3``) is that run's and was not measured again
on the new layouts, pin positions included. The run notes give what was
measured on the new layouts.

Outline and pins
----------------

The die is 2421.36 x 1523.34 um, long west to east, with neighbours expected
on the north and south edges. No pin lies on the north edge. It is 0.36 um
narrower than the die of release 1.7 (2421.72 um), so the east edge and its
pins lie 0.36 um further west.

==========  ========================================  ===========================
edge        ports                                     layer
==========  ========================================  ===========================
west        ``pix_*`` along the line-buffer stack,    Metal3
            ``raw_in_*`` just above the south row
east        ``res_*``, ``raw_out_*`` just above the   Metal3
            south row
south       ``scan_*``, ``cfg_*``, clocks and resets  Metal2 and Metal4, alternate
            near the middle
==========  ========================================  ===========================

Pins are placed in the order of the data they carry. The pass-through pins
sit at the same height on both edges, so the frame store's bus can continue
straight through at that height.

Layout
------

The base revision is the frozen RTL (``f98642f``) in the layout of run
``route-34``. West of the middle, the twelve
line-buffer SRAMs stand in three pairs of rows that face each other across
their 100 um slot channels. The spectra SRAM is on the north edge to the
east, and the object and Gram SRAMs form the south row. The solver
(dispatcher and lane) and the projection fill the east half above the Gram
SRAM, and the pass-through bus runs over the south row. The spare cells
stand in islands every 100 um over the solver and the register file and
every 200 um elsewhere.

.. figure:: placement.png

   The placed base: SRAM macros outlined in navy, standard-cell density in
   sand, spare-cell islands in green.

``make picture`` draws this picture from the placed DEF and the routed
picture of the README from the routed DEF (``scripts/draw_layout.py``). The
routed picture adds signal routing on Metal1 to Metal4 in slate and on
Metal5 in violet (the violet band over the south row is the pass-through
bus) and clock nets in faint red, and leaves out supply straps and fill.

Routing and power
-----------------

Signals use Metal1 to Metal5. The block's supply pins are its TopMetal1
straps (``VDD`` and ``VSS``). TopMetal2 is left entirely to the chip top, which
joins the block's straps from TopMetal2. The block's own static drop on the
sustained workload, with its TopMetal1 pins held ideal, is 0.114% on VDD and
0.135% on VSS (run ``route-30``), worst at an SRAM's early clock buffer on VDD
and at an output buffer on the east edge on VSS. The chip top's share
must be added to it, and the sum must stay within 2.5% per rail.

Clocks and timing
-----------------

=============  =========  =====================  =======================================
clock          period     port budget            notes
=============  =========  =====================  =======================================
``clk``        7.512 ns   3.0 ns in (pixels),    ``res_ready`` 3.8 ns in
                          3.8 ns out (results)
``raw_clk``    6.024 ns   3.0 ns in and out      two registered stages inside the block
``cfg_clk``    20 ns      8 ns in and out        every ``cfg_*`` port is registered
=============  =========  =====================  =======================================

The three clocks are asynchronous to each other, and the chip top may treat
them as unrelated. Budgets count from the mean clock arrival at the block's
port registers, and every input is assumed driven by ``sg13g2_buf_4`` with
20 fF on every output. The Liberty views give the port timing at each corner.

Inside the block the SRAM clock pins are scheduled ahead of the registers:
0.30 to 0.45 ns at the fast corner and about 2.3 times that at the slow one.
This is part of the layout and shows in the views; the chip top needs no
latency of its own for it.

Resets are active low and asynchronous at the pins. ``rst_n`` must be low for at
least four ``clk`` cycles with the clock running, because its assertion is
synchronized too. The first pixel after a core reset must be a ``pix_sof``
beat at least 300 cycles after ``rst_n`` rises, or ``STATUS.READY`` polled.

Test
----

``scan_mode`` high bypasses the three reset synchronizers, and ``scan_en`` high
shifts the ten chains: eight on ``clk`` (``scan_in[7:0]`` to ``scan_out[7:0]``),
one on ``raw_clk`` (bit 8) and one on ``cfg_clk`` (bit 9). In shift mode every
clock runs at 40 ns, and the scan ports have 10 ns budgets on each side.
``scan_en`` and ``scan_mode`` are held low in function.

Views
-----

``make views`` builds the base revision's hand-off set into ``build/views/``,
``make eco-cells-views`` that of the delivered revision, the functional form
of the late change, into ``build/eco/functional/views/``, and ``make
eco-views`` that of the metal-only form into ``build/eco/views/``, each from
its own layout. The base files come from the layout of run ``route-34``. ``make l2-views`` and ``make g143-views`` write the
derivative's and the grade's sets into ``build/l2/views/`` and
``build/g143/views/``. ``make signoff`` rebuilds all five sets with their
layouts, as the clean-checkout run of release 1.6 did, and ``make views
eco-cells-views eco-views l2-views g143-views`` builds the views alone.

===============================  ===================================================
file                             content
===============================  ===================================================
``horsham_sue.gds``              the layout, with the kit's own layouts of the cells
                                 and SRAMs merged in; no fill
``horsham_sue.v``                the final netlist, with scan, clock tree and fill
``horsham_sue.lef``              abstract: outline, pins, blockages, supply straps
``horsham_sue_slow.lib``         timing model at 1.08 V, 125 C (cells), slow SRAMs
``horsham_sue_typ.lib``          timing model at 1.20 V, 25 C
``horsham_sue_fast.lib``         timing model at 1.32 V, -40 C (cells), -55 C (SRAMs)
``horsham_sue_slow.spef``        parasitics with the slow corner's capacitance
``horsham_sue_typ.spef``         parasitics at nominal capacitance
``horsham_sue_fast.spef``        parasitics with the fast corner's capacitance
``horsham_sue_func.sdc``         function mode constraints, written out flat
``horsham_sue_shift.sdc``        scan shift mode constraints, written out flat
``lockstep.txt``                 the workload's beats against the frozen RTL
===============================  ===================================================

Each Liberty model is written in a session that loads only its own corner,
from the constraints without input driving cells, so that the chip top's
drivers are not counted twice. The mode SDC files leave out the driving cell
for the same reason and need none of the block's other files. ``lockstep.txt``
records the run of the sustained workload on the RTL of that revision against
the frozen RTL (``f98642f``). The base must deliver every one of its
1,066 beats in the same cycle, and so must the revision with SHIFT at 0.

Density
-------

The block draws no fill, and sign-off does not judge density. ``make
density`` and ``make eco-density`` run the kit's density rules (its DRC
script in density-only mode) on each revision's GDS and list each layer's
global density, measured again from the GDS and held to the kit's own
figures. The figures are information for the chip top's fill and not a check
of the block. The die area of 3,689,103 um2 is the reference. The figures
are those of release 1.2 (``route-30`` and ``metal-4``) and were not
measured again on ``route-34``. Activ, GatPoly and
Metal1 are the same in both revisions, because the metal-only change adds
no cell and almost no Metal1.

==========  ==========  ==========  ================  ====================
layer       base %      revision %  kit's global      outside before fill
==========  ==========  ==========  ================  ====================
Activ       31.77       31.77       35 to 55          yes (AFil.g)
GatPoly     24.05       24.05       at least 15       no
Metal1      25.10       25.10       35 to 60          yes (M1.j)
Metal2      15.82       15.90       35 to 60          yes (M2.j)
Metal3      19.09       19.22       35 to 60          yes (M3.j)
Metal4      20.23       20.45       35 to 60          yes (M4.j)
Metal5      18.59       18.74       35 to 60          yes (M5.j)
TopMetal1   5.76        5.76        25 to 70          yes (TM1.c)
TopMetal2   0.00        0.00        25 to 70          yes (TM2.c)
==========  ==========  ==========  ================  ====================

Every layer but GatPoly is below the kit's global minimum, so the chip top's
fill must bring Activ and Metal1 to Metal5 to 35% and the two top metals to
25%. The local rules also flag 800 x 800 um windows below 25% on Metal1 (5
windows in each revision), Metal2 (17), Metal3 (14), Metal4 (12) and Metal5 (11).
Where these windows lie was not examined. No layer is above a maximum.

Revisions
---------

The block ships in two revisions with the same outline, pins, macros, clock
tree and pass-through flops. The base revision reads ``ID`` 0x53550100. The
revision with the late change reads 0x53550101 and adds the SHIFT field of
``SOLVER``. Its RTL, model and testbench changes are patches in ``eco/``,
which make applies to a copy of the frozen sources. It exists in two forms
on the same base layout, with the same RTL:

* The functional form (``make eco-functional``, run ``eco-6``) places the
  change as new cells beside their neighbours on the routed base and repairs
  timing with the flow's routed timing ECO. It adds 326 cells, removes 1 and
  moves 5. It is signed off
  (``signoff/horsham_sue_late_change_cells.toml``) and is the delivered
  revision. It changes every mask, fourteen in all: the new cells and the
  moved ones change Activ, GatPoly, Cont, pSD and NWell with the metals, so
  the mask order of the revision is the full set, the same as the base's.
* The metal-only form (``make eco-layout``, run ``metal-14``) wires 467
  spare cells of the base in and routes only the changed nets. No cell is
  added, removed, moved or resized. Its front-end masks are the base's, and
  only Metal1 to Metal5 and Via1 to Via4 change (``make eco-masks``). It is
  not signed off: it misses setup at the slow corner by 2.429 ns and the
  fanout limit on one pin (the run notes give the figures).

Each form's views are written from its own layout, so the chip top is timed
with the views of the form that it uses.

Spare cells
-----------

The base holds 1,213 spare cells and 360 tie cells in 100 islands, placed by
the placement stage. The plan's section on spare cells gives the mix, the
grid and the table of spares by type and region, with what the late change
uses and leaves. ``make place`` writes the islands, one a line with its
region and place, to ``build/flow/spare_islands.txt``. Every spare is named
``spare_x<column>_y<row>_<cell>_<index>``, its inputs tied high through the
island's ``spare_x<column>_y<row>_high_<n>`` nets, its output open. The spare
flops are on leaves of ``clk`` and in the scan chains, clocked and stitched
like every other register, and each scan chain is regrouped by clock leaf
after the clock tree. The placement picture (Layout) marks the islands in
green.

A later metal-only change follows the late change's flow:

* Compute the change as a patch against the base netlist with the spares left
  out (``scripts/eco_patch.py --spares '^spare_'``).
* Map the patch onto the spare types and assign each gate and flop to a free
  spare (``scripts/spare_eco.py``). A register behind a clock gate takes a
  spare flop on the free-running clock with a spare multiplexer on the gate's
  enable.
* Wire it in on a copy of the base database and route only the changed nets,
  with every other wire held (``flow/metal_eco.tcl``,
  ``scripts/metal_route.py``, ``flow/metal_route.tcl``), then extract and
  time it (``flow/metal_finish.tcl``). ``scripts/metal_rounds.sh`` runs these
  steps in rounds weighted by the last round's slack.
* ``make eco-masks`` compares the two GDS files layer by layer and fails if a
  layer other than Metal1 to Metal5 and Via1 to Via4 changed. The sign-off
  configuration's ``[frozen]`` table holds base layers, pins, outline, ports
  and clock tree to the base.

Two-lane derivative
-------------------

The derivative ``horsham_sue_l2`` is the same top module, ``horsham_sue``,
with ``LANES`` = 2, hardened as a block of its own from the same RTL. The
lane count comes from the define in ``designs/l2.json``. The derivative's
own dispatcher, merge, digit-copy and SRAM-read logic exists only at
``LANES`` = 2, so the one-lane netlist stays byte for byte the one that
the frozen RTL gives (``make base-netlist``). It has the base's port
list, clocks, port budgets, pin layers and supply scheme. Its outline, pin
positions, power and scan chain length differ. ``make signoff-l2`` builds
its layout (run ``l2-31``) in ``build/l2/`` and runs its whole sign-off
(``signoff/horsham_sue_l2.toml``) and its own checks. ``make l2-views``
builds its hand-off set into ``build/l2/views/`` from its own layout, with
the same files as the base's.

.. figure:: layout_l2.png

   The routed derivative (``make build/l2/flow/route.png``, run ``l2-31``):
   SRAM macros outlined in navy, standard-cell density in sand, spare-cell
   islands in green, routing in slate and violet.

The derivative keeps the base's ports, pin order and edges, macro places
and power grid on its larger die. The line-buffer stack lies in the west as
in the base. The two lanes lie side by side over the Gram SRAM in the
south-east, each in a region of the base lane's area at 40% density (the
sparser sand there) that also holds its copy of the Gram digits. The
dispatcher lies under the projection, and the result registers and the
merge lie in the strip along the east edge. The spare islands stand every
100 um over the solver and the register file, as in the base.

The die of release 1.5 is 2542.68 x 1598.94 um (4,065,593 um2), 121.0 um
wider and 75.6 um taller than the base's 2421.72 x 1523.34 um (release 1.4's
was 1.44 um narrower), with neighbours expected on the
north and south edges as before. Pins keep the base's edges, layers and
order, and are fixed by the floorplan. Positions are from the die's lower
left corner, in um.

======  =================================================  ===================  ===================
edge    ports, first to last                               derivative           base
======  =================================================  ===================  ===================
west    ``raw_in_valid``, ``raw_in_data[0]`` to ``[127]``  y 142.0 to 303.2     y 142.0 to 303.2
west    ``pix_data[191]`` to ``pix_data[0]``,              y 567.0 to 1562.8    y 491.4 to 1487.2
        ``pix_label``, ``pix_sol``, ``pix_sof``,
        ``pix_valid``
east    ``raw_out_valid``, ``raw_out_data[0]`` to          y 142.0 to 303.2     y 142.0 to 303.2
        ``[127]``
east    ``res_valid``, ``res_ready``, ``res_kind``,        y 344.8 to 1520.4    y 344.8 to 1445.2
        ``res_flags``, ``res_label``, ``res_x``,
        ``res_y``, ``res_abund``
south   ``scan_en``, ``scan_mode``, ``scan_in``,           x 972.0 to 1032.5    x 911.5 to 972.0
        ``scan_out``
south   ``cfg_req``, ``cfg_we``, ``cfg_addr``,             x 1035.4 to 1260.0   x 974.9 to 1199.5
        ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
south   ``clk``, ``rst_n``, ``raw_clk``, ``raw_rst_n``,    x 1262.9 to 1277.3   x 1202.4 to 1216.8
        ``cfg_clk``, ``cfg_rst_n``
======  =================================================  ===================  ===================

The pixel pins keep their 4.9 um pitch and move up with the line-buffer
stack. The result pins start at the same height and spread over the taller
edge (7.0 um pitch against 6.6 um). The south group keeps its 2.88 um pitch
and moves 60.5 um east, to stay at the middle of the edge. The pass-through
pins keep their height on both edges, so the frame store's bus still runs
straight through.

Against the base, the neighbours and the chip top see these changes:

* The outline and pin positions above.
* The same ports, clocks and budgets. The scan ports still serve ten chains,
  eight on ``clk``, bit 8 on ``raw_clk`` and bit 9 on ``cfg_clk``. In the
  routed layout (``l2-25``) the eight ``clk`` chains hold 888 flops (the
  last 882) against the base's 738 (731), so a full shift takes 888 cycles
  of the 40 ns clock. The other two chains keep 260 and 131 flops.
* The same register map and reset values, save ``ID``, whose bits 15:8 carry
  ``LANES``: the derivative reads 0x53550200 and the base 0x53550100. The
  derivative ships the base function only, without the late change.
* The same throughput (2.08 Mpixel/s) and result formats. Results leave in
  line and frame order. Pixel results of one line can leave out of input
  order, the older of two waiting results first (the interface
  specification, Results). Pixels get more sweeps, so abundances and flags
  differ from the base's for the same input. On the sustained workload the
  reference model retires no pixel of 1,024 by the early rule against 138,
  and 119 at the cap against 32.
* Power on the sustained workload at the typical corner is 35.68 mW in
  sign-off's analysis of the routed layout (``l2-25``), against release
  1.7's budget of 36.5 mW (see the plan, Derivative power recovery),
  release 1.5's 37.52 mW and the base's 34.26 mW. The supply pins are still
  the TopMetal1 straps, at the base's pitch over the wider core, and the
  block's own static drop is 0.120% on VDD and 0.132% on VSS in release
  1.7's sign-off run (base: 0.114% and 0.135%).

The derivative's targets and its figures at sign-off:

=====================================  ======================================  =================================================
target                                 specification                           derivative (``l2-25``)
=====================================  ======================================  =================================================
core clock, func, slow corner          7.512 ns, no negative setup slack       +0.125 ns
hold, every mode, fast corner          no negative slack, ``pix_*`` +0.020 ns  +0.031 ns (``pix_data[100]``)
pass-through and register-port clocks  6.024 ns and 20 ns                      met
scan shift                             25 MHz                                  setup +0.757 ns at 40 ns
slew, capacitance, fanout              Liberty's and the SDC's limits          met
throughput                             at least 2.08 Mpixel/s                  2.08001 Mpixel/s, no drop
size                                   at most 82,000 cells                    41,157 cells at synthesis (sign-off's count)
outline                                die at most 4,080,000 um2, about 1.6:1  2542.7 x 1598.9 um (4,065,593 um2), 1.60:1
utilization                            48% at the start                        52.3% routed
static IR drop                         2.5% per rail                           VDD 0.120%, VSS 0.132%
DRC and LVS                            clean, no waiver                        clean
bench, coverage, mutants               pass, 90%, 85% and 70%                  pass; lines 100%, branches 98.5%; 29/30 and 17/20
gatesim                                every run on both netlists              pass
equivalence                            proved                                  final netlist equal to synthesis; to RTL with 530
                                                                               of 7,597 registers by random cycles
lockstep                               equal to the revised RTL (``4ec28b0``)  workload 1,066, ``order`` 66 and ``stranded`` 64
                                                                               beats equal, cycle for cycle
result order                           no result after one of a later line or  model check on all 16 two-lane cases; ``order``,
                                       frame                                   ``stranded`` and ``frame_drop`` fail on release
                                                                               1.4's RTL and pass
digit copies' paths                    setup slack at least the base's 0.790   0.941 and 1.241 ns (sign-off's parasitics)
                                       ns
hold-repair cells                      at most 425                             206 (8 on four chains' last scan steps)
scan chains                            every register, none longer than the    7,489 flops on ten chains; **888, missed** (ten
                                       base's 738                              ports)
power on the workload                  (typical corner), at most 36.5 mW       35.68 mW
=====================================  ======================================  =================================================

The base against the derivative, each at its sign-off run:

========================================================  ==============================  ==============================
figure                                                    base (``route-30``)             derivative (``l2-25``)
========================================================  ==============================  ==============================
cells at synthesis, whole block                           29,124                          41,157
cell area                                                 746,604 um2                     969,615 um2
outline                                                   2421.7 x 1523.3 um              2542.7 x 1598.9 um
utilization, start and routed                             48%, 51.5%                      48%, 52.3%
setup, func, slow                                         +0.075 ns                       +0.125 ns
hold, fast                                                +0.066 ns                       +0.031 ns
setup, shift, slow                                        +1.225 ns                       +0.757 ns
``clk`` insertion delay, slow (fast)                      0.98 to 2.38 ns (0.42 to 0.97)  1.30 to 3.16 ns (0.52 to 1.26)
``clk`` setup skew between joined registers, slow (fast)  1.47 ns (0.75)                  2.35 ns (1.06)
power: clock, registers, logic, SRAMs                     6.17, 12.11, 8.22, 7.76 mW      7.61, 13.48, 10.10, 4.50 mW
power, total                                              34.26 mW                        35.68 mW (budget 36.50)
hold-repair cells                                         361                             206 (8 on scan inputs)
spare cells, tie cells, islands                           1,213, 360, 100                 2,130, 624, 163
static IR drop, VDD and VSS                               0.114%, 0.135%                  0.120%, 0.132%
DRC, LVS                                                  clean, clean                    clean, clean
========================================================  ==============================  ==============================

Insertion delay and skew come from ``make clock-report`` and ``make
l2-clock-report`` on sign-off's parasitics. The ``clk`` figures include the
SRAM clock pins and the digit copies, which the flow schedules early, and
the skew includes the clock's uncertainty.

143 MHz speed grade
-------------------

The speed grade ``horsham_sue_143`` is the base block at a core clock of
143.36 MHz (6.975 ns), for sensors with 8.75 kHz lines (2.24 Mpixel/s). It
is the base's RTL with no define, synthesized at 6.975 ns and laid out on
the base's core with its own layout settings (``flow/g143.tcl``) in
``build/g143/``. ``make signoff-143`` builds it (run ``g143-4``) and runs
its whole sign-off (``signoff/horsham_sue_143.toml``) and its own checks.
The plan's section "143 MHz speed grade" derives its budgets.

.. figure:: layout_143.png

   The routed grade (``make build/g143/flow/route.png``, run ``g143-4``) on
   the base's floorplan: SRAM macros outlined in navy, standard-cell density
   in sand, spare-cell islands in green, routing in slate and violet.

The grade drops into the base's place on the chip top. It keeps the base's
outline (2421.36 x 1523.34 um), core, pin edges, pin positions, pin order and
pin layers, its macro places, and its TopMetal1 supply straps at the same
places. Its LEF differs from the base's below TopMetal1: its
obstructions cover 0.15 to 0.24 mm2 more of Metal2 to Metal5, and its pins'
antenna figures differ (``clk``: 0.967 um2 of gate area against 1.934). The
chip top routes over the block on TopMetal2 only, so no wire of the top
moves. Fill or wires that a top put below TopMetal2 over the base must be
drawn again from the grade's merged GDS, and the top's antenna check must
be run again with the grade's LEF. The floorplan check compares the grade's routed layout with the
base's item by item, and the grade's LEF with the base's: the layers obstructed
over the core and the antenna statements of every pin, with the largest change
of each figure printed (``make g143-drop-in``). The obstructed area is not
compared. The ports, register map,
``ID`` (0x53550100), reset rules and result formats are the base's, and so are
the results for the same input: the grade runs the base's RTL, and its
workload leaves every beat on the base's cycle (``make g143-lockstep``).

Against the base, the chip top sees these changes:

* ``clk`` runs at 6.975 ns (143.36 MHz). The port budgets stay the same
  absolute delays (3.0 ns in for the pixels, 3.8 ns out for the results and
  in for ``res_ready``), so the block's own share of each port path shrinks
  by 0.537 ns. The register-port crossings are bounded by one core period.
  ``raw_clk``, ``cfg_clk`` and the shift clock are unchanged.
* The workload delivers 2.2401 Mpixel/s at the new period, against
  2.08 at 7.512 ns.
* The scan ports serve the same ten chains. In the routed layout the eight
  ``clk`` chains hold 738 flops seven times and 734 (the base: 738 and 731),
  so a full shift still takes 738 cycles of the 40 ns clock.
* Power on the sustained workload at the typical corner is 36.55 mW
  in sign-off's analysis of the routed layout, against a budget of 37.5 mW
  and the base's 34.26 mW. The block's own static drop is 0.109% on VDD and 0.130% on VSS
  of 1.2 V (sign-off's static analysis, ideal supplies at the TopMetal1 pins).
* The hand-off views come from ``make g143-views`` into
  ``build/g143/views/``, with the base's file names and the grade's timing.

The grade's targets and its figures at sign-off:

=====================================  ========================================  ==================================================
target                                 specification                             grade (``g143-3``)
=====================================  ========================================  ==================================================
core clock, func, slow corner          6.975 ns, no negative setup slack         +0.158 ns (a tap register)
hold, every mode, fast corner          no negative slack                         +0.018 ns (pixel inputs)
pass-through and register-port clocks  6.024 ns and 20 ns                        met
scan shift                             25 MHz                                    setup +0.818 ns at 40 ns
slew, capacitance, fanout              Liberty's and the SDC's limits            met
throughput                             at least 2.24 Mpixel/s                    2.2401 Mpixel/s (77,897 cycles), no drop
size                                   about 33,000 cells                        29,391 cells at synthesis (sign-off's count)
SRAM macros                            15, in the base's places                  15, in the base's places
outline                                the base's: die at most 3,690,000 um2,    2421.7 x 1523.3 um (3,689,103 um2), 1.60:1
                                       about 1.6:1
drop-in                                the base's die, core, pins and TopMetal1  equal (``make g143-drop-in``; a bad copy fails)
                                       straps
utilization                            at most 48% at the start, on the base's   47.97% at the start, 51.6% routed
                                       core
static IR drop                         2.5% per rail                             VDD 0.109%, VSS 0.130%
DRC and LVS                            clean, no waiver                          clean
bench, coverage, mutants               pass at 6.975 ns, 90%, 85% and 70%        pass; lines 99.6%, branches 98.1%; 29/30 and 17/20
equivalence                            proved                                    final netlist equal to synthesis; to RTL with 338
                                                                                 of 22,734 points by random cycles
lockstep                               equal to the frozen RTL at 6.975 ns       1,066 beats equal, cycle for cycle
RTL                                    the base's; a change only behind a        unchanged, no define
                                       define in the grade's design file
hold-repair cells                      at most 300                               141 (99 on input ports, 42 at SRAMs)
power on the workload                  (typical corner), at most 37.5 mW         36.55 mW
scan chains                            every register, none longer than the      6,291 flops on ten chains, 738 at most; scan shift
                                       base's 738                                3,659 bits, 0 wrong
four-state reset                       no unknown at the outputs after reset     pass on the routed netlist without delays (32
                                                                                 pixel results, 2 object reports)
=====================================  ========================================  ==================================================

The base against the grade, each at its sign-off run:

========================================================  ==============================  ==============================
figure                                                    base (``route-30``)             grade (``g143-3``)
========================================================  ==============================  ==============================
cells at synthesis (sign-off's count)                     29,124                          29,391
cell area                                                 746,604 um2                     748,150 um2
utilization, start and routed                             48%, 51.5%                      47.97%, 51.6%
setup, func, slow                                         +0.075 ns                       +0.158 ns
hold, fast                                                +0.066 ns                       +0.018 ns
setup, shift, slow                                        +1.225 ns                       +0.818 ns
``clk`` insertion delay, slow (fast)                      0.98 to 2.38 ns (0.42 to 0.97)  1.51 to 3.10 ns (0.59 to 1.24)
``clk`` setup skew between joined registers, slow (fast)  1.47 ns (0.75)                  1.66 ns (0.77)
power: clock, registers, logic with hold cells, SRAMs     6.17, 12.11, 8.22, 7.76 mW      6.65, 12.85, 8.69, 8.35 mW
power, total                                              34.26 mW                        36.55 mW (budget 37.50)
hold-repair cells                                         361 (203 on pixel inputs)       141 (99 on input ports)
static IR drop, VDD and VSS                               0.114%, 0.135%                  0.109%, 0.130%
DRC, LVS                                                  clean, clean                    clean, clean
========================================================  ==============================  ==============================

Power grows by 2.29 mW. Everything but the pass-through, whose clock does
not change (+0.13 mW), grows by 7.7%, the ratio of the clock periods. The
clock tree grows by 0.47 mW and the Gram SRAM by 0.51 mW, while the hold
cells draw 0.22 mW less than the base's (``make g143-power-units``). In the
grade's ``clk`` tree the earliest sink at the slow corner is a line-buffer
SRAM's clock pin and the latest the result register ``res_valid``, which
takes a late clock. Insertion delay and skew come from ``make clock-report``
and ``make g143-clock-report`` on sign-off's parasitics, with the clock's
uncertainty in the skew.

Make targets
------------

``make signoff`` builds every layout with its views from a clean checkout and
runs the five whole sign-off runs and the own checks on each routed design.
The targets below build or check one part, by configuration.

=================================================  ==================================================================
target                                             what it does
=================================================  ==================================================================
``make views``                                     the base revision's hand-off set in ``build/views/``: GDS,
                                                   netlist, LEF, Liberty and SPEF at the slow, typical and fast
                                                   corners, an SDC per mode, and the lockstep result
``make hold-cells``                                the hold-repair cells by what they protect
``make sram-clocks``                               the SRAM groups' clock arrivals and slacks with sign-off's
                                                   parasitics
``make sram-liberty``                              the SRAMs' own timing checks
``make clock-report``                              insertion delay and skew per clock on sign-off's parasitics
``make path-groups``                               the worst path of each group at placement and on the routed layout
``make check-floorplan-solver-bad``                a copy of the routed base whose solver control leaves keep 19 free
                                                   sinks, which must fail
``make base-netlist``                              the one-lane netlist against the one that release 1.3's RTL gives,
                                                   byte for byte
``make density``                                   the kit's density rules on the base's GDS, per layer
``make eco-bench``                                 the late change's bench, coverage and mutants
``make eco-lockstep``                              the late change's lockstep against the frozen RTL with SHIFT at 0
``make eco-functional``                            the late change as a functional ECO (new cells) on the base
                                                   database, in ``build/eco/functional/``, signed off by
                                                   ``signoff/horsham_sue_late_change_cells.toml``
``make eco-cells-views``                           the functional form's hand-off set in
                                                   ``build/eco/functional/views/``
``make eco-layout``                                the late change as a metal-only ECO on the base's spares, to GDS
``make eco-views``                                 the metal-only form's hand-off set in ``build/eco/views/``
``make eco-masks``                                 the masks that the metal-only form changes
``make eco-density``                               the kit's density rules on the revision's GDS, per layer
``make eco-hold-cells``, ``make eco-sram-clocks``  the hold-cell and SRAM clock reports for the metal-only revision
``make signoff-l2``                                the two-lane derivative alone: its layout and views in
                                                   ``build/l2/``, its whole sign-off run
                                                   (``signoff/horsham_sue_l2.toml``), scan shift, four-state reset,
                                                   floorplan, hold cells, SRAM clocks, clock report, digit-register
                                                   slack and power by unit
``make l2-bench``                                  the derivative's bench with coverage and mutants on the two-lane
                                                   cases in ``tests/cases/l2``
``make l2-cases``                                  the check that the model builds those cases exactly
``make l2-lockstep``                               the lockstep against the revised derivative RTL (``4ec28b0``) on
                                                   the workload, ``order`` and ``stranded``
``make l2-bench-cases``                            every two-lane case on the derivative's bench
``make l2-compare-r14``                            release 1.4's derivative against the present one on the workload,
                                                   matched by pixel, and the new cases failing on release 1.4's RTL
``make l2-digit-slack``                            the digit copies' setup slack (at least 0.790 ns) and the early
                                                   gates' enable slack at both corners, from the derivative's
                                                   sign-off run; ``-bad`` fails at a floor of 5 ns
``make l2-power-units``                            the power by unit and group against 36.5 mW, from the
                                                   derivative's sign-off run
``make l2-power-split``                            the base's and the derivative's power by cause: the clock tree by
                                                   level and sink group, registers by part, logic by kind
``make l2-hold-cells``                             hold cells by what they protect (at most 425) and repaired scan
                                                   steps (at most one in each chain with digit registers)
``make l2-scan-wiring``                            the scan steps against placement order's (at most 1.25 times)
``make l2-port-hold``                              hold on ``pix_*`` at sign-off (at least +0.020 ns)
``make l2-clock-report``                           insertion delay and skew per clock of the derivative on sign-off's
                                                   parasitics
``make l2-place``                                  the derivative through placement
``make l2-check-floorplan``                        the derivative's floorplan check
``make l2-views``                                  the derivative's hand-off set in ``build/l2/views/``
``make signoff-143``                               the 143 MHz speed grade alone: its layout and views in
                                                   ``build/g143/``, its whole sign-off run
                                                   (``signoff/horsham_sue_143.toml``), scan shift, four-state reset,
                                                   the routed floorplan check, the drop-in comparison with the base,
                                                   hold cells (at most 300), SRAM clocks, clock report, starting
                                                   utilization and power by unit (at most 37.5 mW)
``make g143-bench``                                the grade's bench at 6.975 ns
``make g143-lockstep``                             the grade's lockstep against the frozen RTL at 6.975 ns
``make g143-mutants``                              the grade's bench with coverage and mutants
``make g143-place``                                the grade through placement on the base's core
``make g143-utilization``                          the grade's starting utilization (at most 48%)
``make g143-early``                                early sign-off on the grade's placed DEF
``make g143-path-groups``                          the worst path of each group at placement and on the routed grade
``make g143-drop-in``                              the grade's die, core, pins and TopMetal1 straps, and its LEF's
                                                   obstructed layers and antenna statements, against the base's
``make g143-drop-in-bad``                          a copy with one pin moved, one strap missing, no Metal5
                                                   obstruction and no antenna statements at ``clk``, which must fail
``make g143-wrong-period``                         a layout stage run with the base's period and the grade's
                                                   settings, which must stop
``make g143-views``                                the grade's hand-off set in ``build/g143/views/``
=================================================  ==================================================================

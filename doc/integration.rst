Integration notes
=================

Horsham-SUE is delivered as one hard block with ``LANES`` = 1. These notes give
what the chip top needs to place, connect, time and power it. Port behaviour is
in the interface specification.

The layouts are those of runs ``route-34`` (base), ``eco-6`` and
``metal-14`` (the late change's forms), ``l2-31`` (derivative) and ``g143-4``
(grade), and every figure below is measured on them. Their figures against
the targets are in the README (Targets and results) and are not repeated
here.

Outline and pins
----------------

The die is 2421.36 x 1523.34 um, long west to east, with neighbours expected
on the north and south edges. No pin lies on the north edge. Against
release 1.7 every pin and supply strap has moved: the die is 0.36 um narrower
(2421.72 um then) and the core lies two rows inside it instead of three. The
pass-through pins lie 3.78 um lower, the pixel pins 3.78 um higher, the
result pins spread from 3.78 um lower to 3.78 um higher, the south pins lie
0.48 um and the east pins 0.36 um further west, and the TopMetal1 straps
lie 3.84 um further west at the same pitch, with one VSS strap more at the
east edge. Take every position from the LEF.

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
sustained workload, with its TopMetal1 pins held ideal, is in the README's
table; on both rails of the base it is worst at the input buffers of
``raw_in_*`` on the west edge. The chip top's share must be added to it, and
the sum must stay within 2.5% per rail.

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
0.25 to 0.43 ns at the fast corner and 0.70 to 1.18 ns at the slow one,
by SRAM group (``make sram-clocks``).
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
density``, ``make eco-cells-density`` and ``make eco-density`` run the kit's
density rules (its DRC script in density-only mode) on the GDS of the base,
the functional form and the metal-only form (``route-34``, ``eco-6`` and
``metal-14``), and list each layer's global density, measured again from
the GDS and held to the kit's own figures. The figures are information for the chip top's fill and not a check of the
block. The die area of 3,688,555 um2, as the kit counts it, is the
reference. Activ, GatPoly, Metal1 and TopMetal1 are the same in the base
and the metal-only form, which adds no cell and almost no Metal1.

==========  ==============  ==============  ==============  ================  ====================
layer       base %          functional %    metal-only %    kit's global      outside before fill
==========  ==============  ==============  ==============  ================  ====================
Activ       32.02           32.04           32.02           35 to 55          yes (AFil.g)
GatPoly     24.31           24.28           24.31           at least 15       no
Metal1      25.22           25.26           25.22           35 to 60          yes (M1.j)
Metal2      15.82           15.85           15.91           35 to 60          yes (M2.j)
Metal3      18.90           18.99           19.07           35 to 60          yes (M3.j)
Metal4      20.16           20.30           20.40           35 to 60          yes (M4.j)
Metal5      18.92           19.04           19.10           35 to 60          yes (M5.j)
TopMetal1   5.88            5.88            5.88            25 to 70          yes (TM1.c)
TopMetal2   0.00            0.00            0.00            25 to 70          yes (TM2.c)
==========  ==============  ==============  ==============  ================  ====================

Every layer but GatPoly is below the kit's global minimum, so the chip top's
fill must bring Activ and Metal1 to Metal5 to 35% and the two top metals to
25%. The local rules also flag 800 x 800 um windows below 25% on Metal1 (5
windows in each layout), Metal2 (17), Metal3 (14), Metal4 (12) and Metal5
(11). Where these windows lie was not examined. No layer is above a maximum.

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
* The metal-only form (``make eco-layout``, run ``metal-14``) wires 502
  spare cells of the base in and routes only the changed nets. No cell is
  added, removed, moved or resized. Its front-end masks are the base's, and
  only Metal1 to Metal5 and Via1 to Via4 change (``make eco-masks``). It is
  not signed off: it misses setup at the slow corner by 2.429 ns and the
  fanout limit on one pin (the run notes give the figures).

Each form's views are written from its own layout, so the chip top is timed
with the views of the form that it uses.

Spare cells
-----------

The base holds 1,244 spare cells and 371 tie cells in 103 islands, placed by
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

The die is 2545.56 x 1602.72 um (4,079,820 um2), 124.2 um wider and
79.38 um taller than the base's, with neighbours expected on the north and
south edges as before. Pins keep the base's edges, layers and
order, and are fixed by the floorplan. Positions are from the die's lower
left corner, in um.

======  =================================================  ===================  ===================
edge    ports, first to last                               derivative           base
======  =================================================  ===================  ===================
west    ``raw_in_valid``, ``raw_in_data[0]`` to ``[127]``  y 142.0 to 303.2     y 138.2 to 299.5
west    ``pix_data[191]`` to ``pix_data[0]``,              y 570.8 to 1566.6    y 495.2 to 1491.0
        ``pix_label``, ``pix_sol``, ``pix_sof``,
        ``pix_valid``
east    ``raw_out_valid``, ``raw_out_data[0]`` to          y 142.0 to 303.2     y 138.2 to 299.5
        ``[127]``
east    ``res_valid``, ``res_ready``, ``res_kind``,        y 344.8 to 1524.2    y 341.0 to 1449.0
        ``res_flags``, ``res_label``, ``res_x``,
        ``res_y``, ``res_abund``
south   ``scan_en``, ``scan_mode``, ``scan_in``,           x 973.4 to 1033.9    x 911.0 to 971.5
        ``scan_out``
south   ``cfg_req``, ``cfg_we``, ``cfg_addr``,             x 1036.8 to 1261.4   x 974.4 to 1199.0
        ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
south   ``clk``, ``rst_n``, ``raw_clk``, ``raw_rst_n``,    x 1264.3 to 1278.7   x 1201.9 to 1216.3
        ``cfg_clk``, ``cfg_rst_n``
======  =================================================  ===================  ===================

The pixel pins keep their 4.9 um pitch and move 75.6 um up with the
line-buffer stack. The result pins spread over the taller edge (7.1 um
pitch against 6.7 um). The south group keeps its 2.88 um pitch and moves
62.4 um east, to stay at the middle of the edge. The pass-through pins lie
at the same height on both edges, so the frame store's bus still runs
straight through, 3.78 um above the base's.

Against the base, the neighbours and the chip top see these changes:

* The outline and pin positions above.
* The same ports, clocks and budgets. The scan ports still serve ten chains,
  eight on ``clk``, bit 8 on ``raw_clk`` and bit 9 on ``cfg_clk``. The eight
  ``clk`` chains hold 893 flops (the last 890) against the base's 741 (739),
  so a full shift takes 893 cycles of the 40 ns clock. The other two chains
  keep 260 and 131 flops.
* The same register map and reset values, save ``ID``, whose bits 15:8 carry
  ``LANES``: the derivative reads 0x53550200 and the base 0x53550100. The
  derivative ships the base function only, without the late change.
* The same throughput (2.08 Mpixel/s) and result formats. Results leave in
  line and frame order. Pixel results of one line can leave out of input
  order, the older of two waiting results first (the interface
  specification, Results). Pixels get more sweeps, so abundances and flags
  differ from the base's for the same input. On the sustained workload the
  reference model retires no pixel of 1,024 by the early rule against 145,
  and 145 at the cap against 43.
* Power on the workload and the block's own static drop are in the README's
  table, against the derivative's budget of 36.5 mW (see the plan,
  Derivative power recovery). The supply pins are still the TopMetal1
  straps, at the base's pitch over the wider core.

The derivative's own targets beyond the README's table, and its figures
at sign-off:

=====================================  ======================================  =================================================
target                                 specification                           derivative
=====================================  ======================================  =================================================
hold on ``pix_*``, fast corner         at least +0.020 ns                      +0.027 ns (``make l2-port-hold``)
result order                           no result after one of a later line or  model check on all 16 two-lane cases; ``order``,
                                       frame                                   ``stranded`` and ``frame_drop`` fail on release
                                                                               1.4's RTL and pass
digit copies' paths                    setup slack at least the base's 0.790   0.889 and 0.923 ns on sign-off's parasitics
                                       ns                                      (``make l2-digit-slack``)
hold-repaired scan steps               at most one in each chain that holds    one in each of chains 0, 2 and 3 (``make
                                       digit registers                         l2-hold-cells``)
scan wiring                            at most 1.25 times the chains in        1.226 times (``make l2-scan-wiring``)
                                       placement order
=====================================  ======================================  =================================================

Clock trees, power by group, hold cells and spares of the derivative stand
beside the base's and the grade's under Clock trees, power and spares.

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
obstructions cover 0.157 mm2 more of Metal2, 0.155 more of Metal3, 0.011
more of Metal4 and 0.023 less of Metal5, and its pins' antenna figures
differ (``raw_clk``: 1.934 um2 of gate area against 1.451; ``clk``: 2.71 um2
of partial metal area against 50.41). The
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
* The scan ports serve the same ten chains. The eight ``clk`` chains hold
  744 flops (the last 741) against the base's 741 (739), so a full shift
  takes 744 cycles of the 40 ns clock, three more than the base's.
* Power on the workload and the block's own static drop are in the README's
  table, against the grade's budget of 37.5 mW.
* The hand-off views come from ``make g143-views`` into
  ``build/g143/views/``, with the base's file names and the grade's timing.

The grade's own targets beyond the README's table, and its figures at
sign-off:

=====================================  ========================================  ==================================================
target                                 specification                             grade
=====================================  ========================================  ==================================================
drop-in                                the base's die, core, pins and TopMetal1  equal (``make g143-drop-in``; a bad copy fails)
                                       straps
utilization                            at most 48% at the start, on the base's   47.8% at the start (``make g143-utilization``)
                                       core
RTL                                    the base's; a change only behind a        unchanged, no define
                                       define in the grade's design file
=====================================  ========================================  ==================================================

Power grows by 2.59 mW over the base's, 7.4%, where the periods' ratio is
7.7%: the clock tree by 0.36 mW, the Gram SRAM by 0.51 mW, the hold cells
by 0.14 mW and the pass-through, whose clock does not change, by 0.10 mW
(``make g143-power-units``). In the grade's ``clk`` tree the earliest sink
at the slow corner is the Gram SRAM's clock pin and the latest the result
register ``res_label[1]``, which takes a late clock.

Clock trees, power and spares
-----------------------------

These figures of the base (``route-34``), the derivative (``l2-31``) and the
grade (``g143-4``) are not in the README's table:

========================================================  =================  =================  =================
figure                                                    base               derivative         grade
========================================================  =================  =================  =================
``clk`` insertion delay, slow corner                      1.04 to 2.67 ns    1.08 to 2.76 ns    1.35 to 3.07 ns
``clk`` insertion delay, fast corner                      0.44 to 1.08 ns    0.47 to 1.14 ns    0.57 to 1.27 ns
``clk`` setup skew between joined registers, slow (fast)  1.74 ns (0.81)     1.98 ns (0.95)     1.69 ns (0.82)
power in mW: clock, registers, logic, SRAMs               6.72, 12.83,       7.70, 13.55,       7.08, 13.15,
                                                          7.41, 7.76         10.49, 4.51        8.73, 8.35
hold-repair cells on input ports, of all                  56 of 97           199 of 237         156 of 176
spare cells (flops among them), tie cells, islands        1,244 (84), 371,   2,090 (154), 613,  1,430 (107), 421,
                                                          103                159                113
========================================================  =================  =================  =================

Insertion delay and skew come from ``make clock-report``, ``make
l2-clock-report`` and ``make g143-clock-report`` on sign-off's parasitics.
The ``clk`` figures include the SRAM clock pins and, in the derivative, the
digit copies, which the flow schedules early, and the skew includes the
clock's uncertainty. Power by group is sign-off's on the sustained workload
at the typical corner, with the hold cells in logic (``make l2-power-units``
and ``make g143-power-units`` split it by unit). Hold cells come from ``make
hold-cells``, ``make l2-hold-cells`` and ``make g143-hold-cells``.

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
``make eco-density``                               the kit's density rules on the metal-only form's GDS, per layer
``make eco-cells-density``                         the kit's density rules on the functional form's GDS, per layer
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

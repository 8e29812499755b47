Integration notes
=================

Horsham-SUE is delivered as one hard block with ``LANES`` = 1. These notes give
what the chip top needs to place, connect, time and power it. Port behaviour is
in the interface specification.

Outline and pins
----------------

The die is 2421.7 x 1523.3 um, long west to east, with neighbours expected on
the north and south edges. No pin lies on the north edge.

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
its own layout. The base files come from the layout of run ``route-30``, and
all three sets were rebuilt by the clean-checkout run of release 1.3 recorded
in the run notes.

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
``lockstep.txt``                 the workload's beats against the first frozen RTL
===============================  ===================================================

Each Liberty model is written in a session that loads only its own corner,
from the constraints without input driving cells, so that the chip top's
drivers are not counted twice. The mode SDC files leave out the driving cell
for the same reason and need none of the block's other files. ``lockstep.txt``
records the run of the sustained workload on the RTL of that revision against
the first frozen RTL (``d35801a``). The base must deliver every one of its
1,066 beats in the same cycle, and so must the revision with SHIFT at 0.

Density
-------

The block draws no fill, and sign-off does not judge density. ``make
density`` and ``make eco-density`` run the kit's density rules (its DRC
script in density-only mode) on each revision's GDS and list each layer's
global density, measured again from the GDS and held to the kit's own
figures. The figures are information for the chip top's fill and not a check
of the block. The die area of 3,689,103 um2 is the reference. The figures
are those of release 1.2 (``route-30`` and ``metal-4``). Activ, GatPoly and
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
``SOLVER``. It exists in two forms on the same base layout, with the same
RTL:

* The functional form (``make eco-functional``) places the change as new
  cells beside their neighbours on the routed base and repairs timing with
  the flow's routed timing ECO. It is signed off
  (``signoff/horsham_sue_late_change_cells.toml``) and is the delivered
  revision. It changes every mask: the new cells and the moved ones change
  Activ, GatPoly, Cont, pSD and NWell with the metals, so the mask order of
  the revision is the full set, the same as the base's.
* The metal-only form (``make eco-layout``) wires spare cells of the base in
  and routes only the changed nets. Its front-end masks are the base's, and
  only Metal1 to Metal5 and Via1 to Via4 change (``make eco-masks``). It is
  not signed off: it misses setup at the slow corner and the slew,
  capacitance and fanout limits (the run notes give the figures).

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
flops are on leaves of ``clk`` and in the scan chains.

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
with ``LANES`` = 2, hardened as a block of its own from the same RTL. It has
the base's port list, clocks, port budgets, pin layers and supply scheme. Its
outline, pin positions, power and scan chain length differ. ``make l2-views``
builds its hand-off set into ``build/l2/views/`` from its own layout, with
the same files as the base's.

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
  routed layout (``l2-16``) the eight ``clk`` chains hold 888 flops (the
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
* Power on the sustained workload at the typical corner is 37.52 mW in
  sign-off's analysis of the routed layout (``l2-16``), against a budget of
  39.0 mW (see the plan, Two-lane derivative), release 1.4's 43.20 mW and
  the base's 34.26 mW. The
  supply pins are still the TopMetal1 straps, at the base's pitch over the
  wider core, and the block's own static drop is 0.129% on VDD and 0.180% on
  VSS in release 1.5's sign-off run (base: 0.114% and 0.135%).

143 MHz speed grade
-------------------

The speed grade ``horsham_sue_143`` drops into the base's place on the chip
top. It keeps the base's outline (2421.72 x 1523.34 um), core, pin edges,
pin positions, pin order and pin layers, and its TopMetal1 supply straps at
the same places. Its LEF differs from the base's below TopMetal1: its
obstructions cover 0.15 to 0.24 mm2 more of Metal2 to Metal5, and its pins'
antenna figures differ (``clk``: 0.967 um2 of gate area against 1.934). The
chip top routes over the block on TopMetal2 only, so no wire of the top
moves. Fill or wires that a top put below TopMetal2 over the base must be
drawn again from the grade's merged GDS, and the top's antenna check must
be run again with the grade's LEF. The floorplan check compares the grade's routed layout with the
base's item by item (``make g143-drop-in``). The ports, register map,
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

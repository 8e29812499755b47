Runs
====

Every run that decided something is listed here. Timing is at the slow corner
(1.08 V, 125 C) in ``func`` with 5% derates and the specification's
uncertainty; before the clock tree it uses ideal clocks. Hold is at the fast
corner. Figures marked (so) come from the sign-off checks ``slack``,
``electrical`` and ``clocks``, the others from the flow's own reports.
Overflow is the global router's estimate, in tracks over the adjusted
capacity. Area is standard-cell area without macros. DRC counts the kit's
deck on the GDS where it was run, and the router's own count before that.

=======  =========  ================  ===========  ===========  ===========  ========  ===  =========
run      commit     stage reached     WNS (ns)     TNS (ns)     hold (ns)    overflow  DRC  cell area
=======  =========  ================  ===========  ===========  ===========  ========  ===  =========
synth-1  47070a5    synthesis         0.01 (est)   0            n/a          n/a       n/a  0.527 mm2
synth-2  47070a5    synthesis, L = 2  0.005 (est)  0            n/a          n/a       n/a  0.688 mm2
place-0  (working)  global placement  n/a          n/a          n/a          6,900     n/a  n/a
place-1  1c4ca88    detailed place    0.00         0.00         -0.72        2,601     n/a  0.698 mm2
route-0  1c4ca88    detailed route    +1.21 (ext)  0.00         -0.83 fast   0         0    n/a
route-1  (working)  detailed route    -0.327 (so)  -1.683 (so)  +0.04        2,553     0    n/a
route-2  (working)  detailed route    +0.221 (so)  0.00         +0.011 (so)  1,639     0    0.727 mm2
route-3  (working)  detailed route    +0.05        0.00         +0.02        2,134     0    0.735 mm2
route-4  (working)  detailed route    +0.131 (so)  0.00         +0.018 (so)  2,106     0    n/a
route-5  (working)  timing ECO        +0.139 (so)  0.00         +0.066 (so)  2,258     0    0.718 mm2
route-6  (working)  timing ECO        +0.139 (so)  0.00         +0.066 (so)  2,258     0    0.718 mm2
route-7  (working)  timing ECO        +0.161 (so)  0.00         +0.059 (so)  2,243     0    0.718 mm2
route-8  d12b5d9    GDS               +0.161 (so)  0.00         +0.059 (so)  2,243     1    0.738 mm2
route-9  c857b9f    GDS               +0.139 (so)  0.00         +0.065 (so)  2,109     0    0.738 mm2
synth-3  2209491    synthesis, late   0.03 (est)   0            n/a          n/a       n/a  0.529 mm2
eco-1    5ca9b40    ECO to GDS, late  +0.259 (so)  0.00         +0.065 (so)  n/a       0    0.745 mm2
synth-4  9a3ecab    synthesis, late   0.01 (est)   0            n/a          n/a       n/a  0.531 mm2
eco-2    9a3ecab    ECO to GDS, late  +0.134 (so)  0.00         +0.065 (so)  n/a       0    0.743 mm2
=======  =========  ================  ===========  ===========  ===========  ========  ===  =========

``synth-1`` and ``synth-2``
---------------------------

The first synthesis of the full block counted 29,139 cells (6,201 registers)
with ``LANES`` = 1 and 41,063 (7,302 registers) with ``LANES`` = 2. The plan's
33,000 lies 3,900 above the first and 8,100 below the second, so ``LANES`` is 1.
Synthesis keeps every register, which costs some cells but pairs the netlist
with the RTL register by register.

``place-0`` and ``place-1``
---------------------------

With the planned 80 um west strip, the placer packed the pixel input, the
capture registers and part of registration against the line-buffer stack, and
the router's estimate exceeded capacity by about 6,900 tracks, most of it at
the south end of the strip. Widening the strip to 110 um and holding the
capture registers at their SRAM pins and the port registers at their pins
brought it to about 3,800 at a density of 0.60, and 2,601 in ``place-1``
(741 gcell edges, all with free tracks on other layers). A placement region
that kept registration beside the line buffer made it worse and was dropped.

``place-1`` meets setup with 0.58 ns to spare on the worst path, in a solver
lane's residual update (cycle B). Utilization is 50.2% after repair, from 48%
at the floorplan. The placed netlist is proved equal to the RTL.

``route-0``
-----------

A trial run of the prepared clock-tree and routing stages on ``place-1``
routed with no violation. Extracted setup slack was +1.21 ns, but hold at the
fast corner was -0.83 ns into the spectra SRAM's data inputs, after 1,691 hold
buffers. The SRAM's clock pin is not balanced with its capture registers yet,
so the next run balances it before any more hold buffers are added.

``route-0`` measured again
--------------------------

The -0.83 ns of ``route-0`` was read in the finish stage after an extraction
that was never read back, so the timer saw no wires at all::

   [WARNING STA-9772] The design is placed, but its wires have no parasitics: see estimate_parasitics.
   worst slack min -0.83

The same database with its extraction written to SPEF and read again gave
+0.58 ns of setup and -0.12 ns of hold. It held 4,297 hold cells and 7,105
rebuffer cells. The hold cells were strings of ``sg13g2_buf_1``, because the
layout's ``dont_use`` pattern ``sg13g2_dl*`` meant the latches but also barred
the delay cells ``sg13g2_dlygate4sd*``. The pattern now names the latches
alone. The finish stage reads its SPEF back before it reports.

``route-1``
-----------

With the delay cells free, hold repair needed 587 cells after the tree and 402
on global routes, and the block routed clean. After the tree each SRAM clock
pin arrived within 70 ps of its capture registers (SRAM first), so no clock
change was needed for balance. The flow read +0.13 ns of setup and +0.04 ns
of hold, but sign-off failed::

   fail setup/func/slow_1p08V_125C: -0.32695 ns (at least 0), u_line_buffer.slot[0]$_DFFE_PP0P_/Q
        to u_registration.p01[10]$_DFF_P_/D; 8 of 13515 endpoints miss, by 1.683 ns in all
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_line_buffer.g_capture[0].word[17]$_DFF_P_/Q
        314.2 fF (at most 300)

The failing paths are the registration taps, where the slot pointer selects
words from all three slots through a 202 fF net with a 1.3 ns edge. Sign-off
extracts with the kit's via resistance (20 ohm on Via1 to Via4) where the
platform's ``setRC.tcl`` sets 2 ohm, and it scales the extracted capacitance
by 1.12 at the slow corner and 0.88 at the fast one. The flow now puts the
kit's via values back after ``setRC.tcl``, writes a SPEF copy for each corner
with its capacitance unit scaled, and repairs with a 0.15 ns setup margin and
a 15% capacitance margin. Read this way, the ``route-1`` database gave
-0.37 ns and the same 314 fF pin, close to sign-off's figures.

``route-2``
-----------

Setup and hold then passed sign-off (+0.221 ns and +0.011 ns), and so did the
clock checks. One electrical item failed::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

``buffer_ports`` leaves out ``rst_n``, and setup repair had removed its
buffer on other runs. Placement now gives every switching input without a
port buffer one of its own, and marks all port buffers ``dont_touch``.

``route-3``
-----------

The next run, with only the port buffers changed, needed 1,851 hold cells
and read +0.05 ns of setup. The clock tree was the cause. At the tree the
``clk`` skew was 90 ps, on global routes it was 0.95 ns::

   clk all regs  slow 2.770 .. 3.770 ns   fast 1.145 .. 1.801 ns
   clkbuf_11_11_0_clk/X (sg13g2_buf_16)  196 fF, 0.534 ns   (71 fF, 0.151 ns at the tree)

The trunk into the line buffer runs from the slot 1 channel up to the slot 0
channel and back. SRAMs close Metal2 and Metal4, so a vertical wire through
the stack can only use the gaps between macros, and the 12 um column gap was
full (its vertical overflow was 581 tracks against 61 in the east channel).
The trunks went round by the east channel, three to four times their
estimated length. Evening the tree out on global routes brought the
estimated skew only to 0.57 ns, with hold still at -0.55 ns, so we widened the
column gap to 40 um instead. On global routes
the skew fell to 0.27 ns, and hold before repair went from -0.62 ns and
-74.6 ns in all to -0.18 ns and -3.5 ns.

``route-4``
-----------

With the wider gap all three checks passed: setup +0.131 ns, hold +0.018 ns,
``clk`` skew 0.27 ns and port skew 89 ps. Hold took 1,379 cells (768 after
the tree, 611 on global routes). The registration taps still moved by up to
0.4 ns between runs of equal settings, so closing them before detailed
routing alone was not reliable.

``route-5`` to ``route-7``
--------------------------

A timing ECO stage now runs on the routed database. It reads the per-corner
SPEF, repairs slew and capacitance with a 5% margin, setup with 0.05 ns and
hold with a small margin, using only sizing and new buffers, then removes the
wires of every changed net and routes again. On ``route-5`` it started from::

   worst slack max -0.28
   worst slack min -0.01

and sign-off confirmed setup at +0.139 ns after it. Hold
repair after the tree now fixes only real misses, and on global routes it
keeps 0.05 ns in hand. Sign-off then failed two electrical items that the ECO
had not looked at::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_line_buffer.u_slot0_group0.u_macro/A_DIN[47]
        0.7729 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_line_buffer.g_capture[2].word[142]$_DFF_P_/Q
        318.1 fF (at most 300)

``route-6`` added ``repair_design`` to the ECO, which put 4 buffers on 3
nets, and passed all three checks. ``route-7`` lowered the hold margin to
0.02 ns on global routes and in the ECO, because the flow's extracted hold had
matched sign-off within 5 ps on two runs. Its ECO started from -0.37 ns of
setup on 10 endpoints and -0.02 ns of hold, resized 14 cells and added 84
hold cells, and routed 218 nets again in about 25 s.

=============================  =========  =========  =========
figure                         route-1    route-4    route-7
=============================  =========  =========  =========
setup, slow, func (so)         -0.327 ns  +0.131 ns  +0.161 ns
hold, fast, func (so)          pass       +0.018 ns  +0.059 ns
setup, slow, shift (so)        n/a        +1.582 ns  +1.679 ns
hold, fast, shift (so)         n/a        +0.018 ns  +0.059 ns
``clk`` skew (so)              n/a        0.270 ns   0.273 ns
hold cells                     989        1,379      1,075
cells without fill             n/a        n/a        42,736
=============================  =========  =========  =========

Hold cells stay above the plan's 900. About 1,000 SRAM input pins are driven
by logic, and each needs about 0.3 ns at the fast corner even with its clock
balanced, so one delay cell a pin is the floor unless the SRAM clocks are
moved early.

On ``route-7`` the sign-off checks ``structure`` and ``sdc`` passed as well,
with no ``[[allow]]`` entry. Not checked here: the full sign-off, whose DRC,
LVS, IR drop, power and equivalence checks were not run on these layouts. The scan shift and the
four-state reset simulation pass on the ``route-7`` netlist, and each fails
on its prepared bad input (a chain one flop short, a THRESHOLD flop without
its reset).

``route-8``: the first whole sign-off run
-----------------------------------------

``route-8`` is the committed flow of ``d12b5d9``, rebuilt from a clean build
folder. It reproduced ``route-7`` exactly (the ECO again started from -0.37 ns
and routed 218 nets again). The whole run of ``signoff`` on it took 10 minutes
on 8 threads and failed three checks; every other check passed::

   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 1246 crossings with no [[crossing]] entry
   FAIL  lvs          8 of 67 items passed
         fail gds/macros: 2 macros differ from their own GDS files
         fail cell_pins: 309 LEF pins have no label in their cell's layout
         fail shorts: 43869 shorts
   FAIL  drc          3 of 4 items passed
         fail rule/M2.d: 1 of 'Min. Metal2 area (um2) = 0.144' at (707.17, 129.99)
   SIGNOFF FAIL horsham_sue (not signed off): 26 passed; failed: crossings, drc, lvs

The causes:

* Crossings. The configuration listed no crossing. The 1,246 crossings are
  all of the register port and the three resets: the request, acknowledge and
  busy levels, the held address, write data and read data, and the reset
  inputs. Each group now has its scheme and reason.
* LVS. The GDS merge let the DEF reader substitute the platform's layouts for
  the abstracts. The cells came through without their pin labels, so the
  extractor saw every cell's pins as one net. The merge now replaces each
  abstract cell with the kit's own layout and fails if any placed cell has
  none.
* DRC. The marker is a 0.26 x 0.26 um Metal2 square at the top edge of the
  object SRAM, the pin of ``A_DOUT[47]``. Bit 47 of an object word is written
  as zero and never read, so no wire lands on that pin and the square stands
  alone under the kit's minimum area. The route stage now finds every macro
  output that nothing reads and puts a fixed 0.26 x 0.70 um Metal2 stub on it,
  pointing away from the macro, before global routing. It found this one pin.

``route-9``: sign-off passes
----------------------------

With the stub, detailed routing and the timing ECO ran again (121 cells
changed, 219 nets routed again). The whole run on ``b2ff4f0`` took 26 minutes,
25 of them in the DRC deck, and passed::

   PASS  slack        39 of 39 items passed
   PASS  clocks       22 of 22 items passed
   PASS  crossings    8 of 8 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   figures: synth_cells=29124 die_area_um2=3.6891e+06 core_area_um2=3.5994e+06
            cell_area_um2=7.3846e+05 power_mw=36.136 setup_slack_ns=0.13881
            hold_slack_ns=0.065391 timed_endpoints=33810
   SIGNOFF PASS horsham_sue: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================  ====================================================
item                                ``route-9``, whole run
==================================  ====================================================
setup, func, slow                   +0.139 ns, ``u_pixel_input.meta_y[15]`` to ``u_registration.p11[6]``
hold, func, fast                    +0.065 ns, into the Gram SRAM's ``A_WEN``
setup, shift, slow                  +1.610 ns
hold, shift, fast                   +0.065 ns
recovery and removal, func          +0.950 ns and +0.309 ns
port skew, ``clk``, slow            91 ps over 385 port registers (at most 0.5 ns)
static drop                         VDD 0.092%, VSS 0.136% (at most 2.5%)
power, workload, typical            36.1 mW
DRC and LVS                         clean, 175,817 instances and 737 ports compared
==================================  ====================================================

The project's own checks passed on the same layout: the scan shift through
all ten chains (3,639 bits compared), the four-state reset simulation, and the
floorplan check (utilization 51.3%, 14 items). Each fails on its prepared bad
input.

Left out or only estimated, as the run's notes say: metal and active density
(the deck's density rules were not run, and fill is left to the chip top), the
inside of the SRAMs, glitch power, and 338 of 22,734 compare points of the RTL
check, which rest on 20,000 random cycles instead of a proof. The IR drop is
static with the block's TopMetal1 pins as ideal supplies.

``make signoff`` from a clean checkout
--------------------------------------

A fresh clone of ``4d7e1f9`` with an empty build folder ran ``make signoff``
on 8 threads in 28 minutes 43 seconds: synthesis, the flow to GDS, the views,
the whole sign-off run and the project's three checks on the routed design.
It rebuilt the ``route-9`` layout exactly (the same figures to the last digit)
and gave ``SIGNOFF PASS``, with the record check comparing all 17 items with
``runs/signoff.csv``. The clone lies outside the folder that holds the locked
limits, so the lock check was not applicable there; it passed in the
``route-9`` run.

``synth-3``: the late change at synthesis
------------------------------------------

The revision with the late change (``make eco-synth``) synthesized to 29,346
cells, 6,206 of them registers, against 29,139 and 6,201 for the base
(``synth-1``). Its cells take 1,916 um2 more. The synthesis estimate still
meets the clock, with its latest path in the residual update as before::

   29346 cells, 6206 of them registers, area 1636788.2; the clock of 6.02 ns is met with 0.03 ns to spare

The 207 extra cells overstate what the layout ECO must add, because the
whole block was mapped again. The layout ECO on the ``route-9`` database has
not been run yet.

``eco-1``: the late change on the routed base
---------------------------------------------

The layout ECO starts from the ``route-9`` database. ``scripts/eco_patch.py``
compared the routed base netlist with the revision's synthesized netlist by
random simulation (24,576 patterns, a third of them near patterns where the
two differ) and found a patch of 137 cells, five moved pins and three dead
cells::

   cut: base net _00861_ (driver _23707_ sg13g2_a22oi_1, fanout 1) takes revised net _01326_ inverted, 12 cells, fixes 380 observation points
   cut: base net _02138_ (driver _24984_ sg13g2_nand2_1, fanout 1) takes revised net _02039_, 1 cells, fixes 1 observation points
   check: 16205 observation points, 0 differ from the revision

The first cut is the lane's early-retire term. Everything behind it (retire,
take, the residual and abundance loads, the result register and the object
FIFO) is reused, not copied. 112 of the 137 cells are the new comparison
``|d| < (T << SHIFT)``. The other cut and three gates at the read-data flops
add SHIFT and the ID revision byte to register reads.

``flow/late_change.tcl`` applied the patch with every base cell locked, so
none moved there, and put the five new registers as scan flops on clock
leaves of their own gates (the SHIFT flops on a solver control leaf, which
went from 1 to 4 sinks, and ``step_loose`` on a step leaf, which went to 8).
Its routing left the new comparison 0.97 ns short at the slow corner::

   u_solver_core.g_lane[0].u_lane.step_loose$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    9.22   10.19   -0.97 (VIOLATED)
   u_solver_core.g_lane[0].u_lane.step_below$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    9.25    9.36   -0.11 (VIOLATED)

The base flow's timing ECO stage, run unchanged on this database, closed it
(+0.16 ns in the flow's report), but with 510 buffers and 168 resized cells
for two endpoints. ``eco-2`` fixes the comparison at its cause.

==============================  ===========================
figure (sign-off ``frozen``)    ``eco-1``
==============================  ===========================
cells added                     675
cells removed                   3
cells resized                   202
base cells moved                69 (at most 300)
nets routed again               1,646
ports, pins, outline, tree      unchanged, five sinks added
==============================  ===========================

The project's own checks pass on the revision: the scan shift through the ten
chains (3,664 bits), the four-state reset simulation with the revision's ID,
the floorplan check, and the check that the 15 macros and 258 pass-through
flops keep their base places, which fails on a copy with one flop moved.

The first whole run of the revision's sign-off failed one check::

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 24 of 44551 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_14__00771_, clknet_leaf_54_clk, eco_net_1, eco_net_2, eco_net_25 and 19 more

All 24 nets touch the five new registers, which the ECO script had created
with unescaped brackets in their names, unlike every synthesized name in the
database. With the names escaped (``5ca9b40``) the whole run passed in 30
minutes on 8 threads::

   PASS  frozen       6 of 6 items passed
   PASS  goals        2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   figures: synth_cells=29331 cell_area_um2=7.4516e+05 power_mw=36.24 setup_slack_ns=0.25909 hold_slack_ns=0.065391
   SIGNOFF PASS horsham_sue-late_change: 30 passed; not applicable: rebuilt, levels, faults, record

The final netlist is proved equal to the revision's synthesized netlist (all
6,206 registers), and to its RTL with the same 338 projection points as the
base resting on random cycles. Setup at the slow corner is +0.259 ns against
the base's +0.139 ns. The timing ECO repaired with a 0.05 ns margin over the
whole block, and the worst path is now in the residual update instead of the
registration taps; which of its changes moved the taps was not traced. Hold
is +0.065 ns, and the static drop reads the same as the base's to the last
digit (VDD 0.092%, VSS 0.136%), although power rose from 36.14 to 36.24 mW.

``eco-2``: the late change's comparison fixed at its cause
-----------------------------------------------------------

In ``eco-1`` the new comparison missed setup by 0.97 ns after routing, and the
timing ECO closed it with 510 buffers. Read on the routed database before the
timing ECO (``make eco-path`` writes the same report for the current build),
the path ran from the step counter through the residual select to a bit of
the clamped step, and from there through the 12 levels of the new
comparison::

   Startpoint: u_solver_core.u_dispatcher.step_count[2]$_DFF_PP0_
   Endpoint: u_solver_core.g_lane[0].u_lane.step_loose$_DFF_PP0_
        4    0.061    0.806    0.709    7.820 ^ _46393_/Y (sg13g2_xnor2_1)
        1    0.025    0.462    0.627    8.460 v eco_90/Y (sg13g2_nand3_1)
        1    0.014    0.262    0.272   10.185 ^ eco_137/Y (sg13g2_o21ai_1)
                                       -0.971   slack (VIOLATED)

Of the 2.37 ns from the step bit to the flop, about 0.9 ns was wire: the step
bit's ``xnor2_1`` drove 61 fF and a 0.81 ns slew, and the first comparison
gate took 0.63 ns on that slew. The rest was the comparison's depth, a chain
built for ``|d| < (T << SHIFT)`` with the shift folded into it. The step logic
and ``step_below`` lay at x 1713 to 1799 um, y 692 to 700 um. The layout ECO
puts each new cell at the mean of its placed neighbours, and the comparison's
gates shared nets with the threshold and SHIFT flops of the register file
(x 1300 to 1640 um, y 360 to 510 um), so they spread over x 1521 to 1749 um and
y 536 to 703 um. The first gate stood 330 um from the step bit, and
``step_loose`` at (1607, 593), 200 um from it. The SHIFT test also sat in the
retire path, where ``cfg_shift[2]`` drove 15 loads through 0.10 pF on its way
to the object FIFO (-0.10 ns).

The fix is in ``eco/rtl.patch``. The lane copies ``T << SHIFT`` and the test
SHIFT = 0 into its own flops every cycle, so that neither the shift nor the
register file's wire is in series with the step or the retire test, and the
comparison is made on each of the three step candidates beside the select
(``x_j``, ``XMAX - x_j`` and ``|r_j|``), so it starts from the residual and
abundance registers and not after the sum that selects the candidate. The
two forms of the comparison were proved equal for every input by a SAT run
in Yosys outside the repository (a copy with one candidate's bound changed
failed it). A write of SHIFT now reaches the test one cycle later, which the
interface allows. The revision's synthesis (``synth-4``) has 29,431 cells and
6,230 registers. The new register copies' fan-in then goes to the register
file's side and the comparison's gates to the lane, with no change to the
layout ECO's placement rule. Before its timing ECO the path is -0.25 ns::

   Endpoint: u_solver_core.g_lane[0].u_lane.step_loose$_DFF_PP0_
        9    0.046    0.850    0.793    4.891 v _24047_/Y (sg13g2_nand4_1)
        1    0.043    0.282    0.365    9.431 ^ eco_259/X (sg13g2_or3_1)
                                       -0.247   slack (VIOLATED)

It starts at the residual select (4.89 ns), and the comparison is a 14-level
chain of ``a221oi`` gates that synthesis chose at its 0.01 ns estimate. The
timing ECO closed it with three resized cells, 33 buffers from its slew and
capacitance repair and ten hold buffers. The whole sign-off of the revision
passed on 8 threads in 34 minutes::

   PASS  frozen       6 of 6 items passed
   PASS  goals        3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   figures: synth_cells=29416 die_area_um2=3.6891e+06 cell_area_um2=7.43e+05 power_mw=36.408 setup_slack_ns=0.13445 hold_slack_ns=0.065391
   SIGNOFF PASS horsham_sue-late_change: 30 passed; not applicable: rebuilt, levels, faults, record

==================================  =============  =============
figure                              ``eco-1``      ``eco-2``
==================================  =============  =============
setup before the timing ECO         -0.97 ns       -0.25 ns
patch cells (logic)                 137            264
new registers                       5              29
cells added (sign-off)              675            336
buffers among them                  510            43
cells resized (sign-off)            202            11
base cells moved (at most 300)      69             4
nets routed again                   1,646          683
setup at sign-off                   +0.259 ns      +0.134 ns
hold at sign-off                    +0.065 ns      +0.065 ns
power on the workload               36.24 mW       36.41 mW
==================================  =============  =============

The patch is larger, since three comparisons and 24 copy flops replace one
comparison, but the buffers fall from 510 to 43 and the moved base cells from
69 to 4. The 43 buffers and 29 registers are counted from the DEF against the
base. Setup at sign-off is now the base's own path in the registration taps
(+0.134 ns against the base's +0.139 ns); ``eco-1``'s +0.259 ns came from the
timing ECO's repair with a margin over the whole block, which ``eco-2`` no
longer needed. The copy flops, clocked every cycle, add 0.17 mW. The
revision's bench passes with coverage and mutants (29 of 30, 17 of 20; the
survivors are in the verification notes), its lockstep with SHIFT = 0 gives
the workload's 1,066 beats in the frozen RTL's cycles, and the frozen check
finds ports, pins, outline and clock tree unchanged apart from the 29 new
sinks.

``make signoff`` of both revisions from a clean checkout
--------------------------------------------------------

A fresh clone of ``49023d0`` with an empty build folder ran ``make signoff``
on 8 threads in 67 minutes 19 seconds: the base flow to GDS and its views,
the revision's synthesis, patch, layout ECO and views, both whole sign-off
runs and the own checks on each layout. Both layouts came out with the same
figures as ``route-9`` and ``eco-1``, and both runs passed with their record
checks (17 items each)::

   SIGNOFF PASS horsham_sue: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS horsham_sue-late_change: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check is not applicable in a clone outside the folder that holds the
locked limits; it passed in the ``route-9`` and ``eco-1`` runs.

``make signoff`` of both revisions after ``eco-2``
--------------------------------------------------

A fresh clone of ``ded7ccd`` with no build folder ran ``make signoff`` on 8
threads in 58 minutes 38 seconds: both flows to GDS with their views, both
whole sign-off runs and the own checks. The clone sat beside the locked
limits, so the lock check ran too, and both runs passed with their record
checks::

   figures: synth_cells=29124 die_area_um2=3.6891e+06 cell_area_um2=7.3846e+05 power_mw=36.136 setup_slack_ns=0.13881 hold_slack_ns=0.065391
   SIGNOFF PASS horsham_sue: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: synth_cells=29416 die_area_um2=3.6891e+06 cell_area_um2=7.43e+05 power_mw=36.408 setup_slack_ns=0.13445 hold_slack_ns=0.065391
   SIGNOFF PASS horsham_sue-late_change: 31 passed; not applicable: rebuilt, levels, faults

The base layout equals ``route-9`` and the revision's ``eco-2`` in every
figure, and the outline goal holds in both (3,689,103 um2 against at most
3,690,000). The own checks passed on both layouts: scan shift through the ten
chains, the four-state reset simulation, the floorplan check (14 items) and,
for the revision, the places of the 15 macros and 258 pass-through flops.
Sign-off drew other mutants for the base than in ``route-9``: 29 of 30 and 17
of 20 were caught, and the new survivor, the lane's ``stalled`` flag without
reset, is argued in the verification notes. ``make density`` and ``make
eco-density`` in the same clone gave the figures in the integration notes.
The density script was seen to fail on a report whose Metal1 figure had been
changed by hand (25.041% to 27.041%).

Release bars
------------

``signoff run --release`` ran on the build of that clean clone, one
configuration at a time, on 8 threads. Both passed, with no pending row in
the project::

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS horsham_sue: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS horsham_sue-late_change: 31 passed; not applicable: rebuilt, levels, faults

They took 9 minutes 6 seconds and 9 minutes 43 seconds, and gave the same
figures as the whole runs. At a release the sign-off deck leaves out the kit's
extra DRC rules for a block of this size; the whole runs above printed no
such note, and their DRC check took about half an hour against minutes here.
Release 1.0 is the commit that records these runs. Its build inputs are those
of ``ded7ccd``; only the README and the run notes differ.

The clean-checkout run of the release
-------------------------------------

``make signoff`` from a fresh clone of ``bcff6f6``, the release commit, passed
again on 8 threads in 62 minutes 7 seconds, with the same figures as the run
of ``ded7ccd`` and the record checks of both runs::

   SIGNOFF PASS horsham_sue: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS horsham_sue-late_change: 31 passed; not applicable: rebuilt, levels, faults

The README's figures were compared with this run's reports and agree. The
one figure there from another run is ``route-9``'s mutant count, named as
such. The own checks passed on both layouts.


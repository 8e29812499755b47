Runs
====

Every run that decided something is listed here. Timing is at the slow corner
(1.08 V, 125 C) in ``func`` with 5% derates and the specification's
uncertainty; before the clock tree it uses ideal clocks. Overflow is the global
router's estimate, in tracks over the adjusted capacity. Area is standard-cell
area without macros.

==========  ===========  =================  ==========  ==========  ==========  ==========  =====  ===========
run         commit       stage reached      WNS (ns)    TNS (ns)    hold (ns)   overflow    DRC    cell area
==========  ===========  =================  ==========  ==========  ==========  ==========  =====  ===========
synth-1     47070a5      synthesis          0.01 (est)  0           n/a         n/a         n/a    0.527 mm2
synth-2     47070a5      synthesis, L = 2   0.005 (est) 0           n/a         n/a         n/a    0.688 mm2
place-0     (working)    global placement   n/a         n/a         n/a         6,900       n/a    n/a
place-1     1c4ca88      detailed place     0.00        0.00        -0.72       2,601       n/a    0.698 mm2
route-0     1c4ca88      detailed route     +1.21 (ext) 0.00        -0.83 fast  0           0      n/a
==========  ===========  =================  ==========  ==========  ==========  ==========  =====  ===========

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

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
sustained workload, with its TopMetal1 pins held ideal, is 0.092% on VDD and
0.136% on VSS (run ``route-9``). The chip top's share must be added to it, and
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

``make views`` builds the hand-off views into ``build/views/``: GDS, LEF
abstract, Liberty at the slow, typical and fast corners, the final netlist,
SPEF at each corner and the function mode's SDC. Each Liberty model is
written in a session that loads only its own corner, from the constraints
without input driving cells, so that the chip top's drivers are not counted
twice.

Revisions
---------

The block ships in two revisions with the same outline, pins, macros, clock
tree and pass-through flops. The base revision reads ``ID`` 0x53550100. The
revision with the late change reads 0x53550101 and adds the SHIFT field of
``SOLVER``, and is built by a functional ECO on the base layout
(``make eco-layout``). ``make eco-views`` writes its views into
``build/eco/views/`` as ``make views`` does for the base, each from its own
layout, so the chip top is timed with the views of the revision it uses.

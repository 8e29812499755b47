Horsham-SUE interface
=====================

Horsham-SUE has four interfaces on three clocks: the pixel input and the result
stream on ``clk``, the raw pass-through on ``raw_clk``, and the register port on
``cfg_clk``. All ports but ``res_ready`` are registered inside the block.
``res_ready`` reaches the output register's load enable through logic, within
its 3.8 ns budget. ``raw_clk`` and ``cfg_clk`` may stop while their port is idle.
Cycle numbers below count ``clk`` edges unless a port says otherwise.

Ports
-----

=======================  =====  ===========  ======  ==============================================
port                     dir    clock        edge    meaning
=======================  =====  ===========  ======  ==============================================
``clk``                  in                  south   core clock, 7.512 ns
``rst_n``                in     (async)      south   core reset, active low, at least 4 cycles
``raw_clk``              in                  south   pass-through clock, 6.024 ns
``raw_rst_n``            in     (async)      south   pass-through reset, active low
``cfg_clk``              in                  south   register-port clock, 20 ns
``cfg_rst_n``            in     (async)      south   register-port reset, active low
``pix_valid``            in     ``clk``      west    pixel beat
``pix_sof``              in     ``clk``      west    first pixel of a frame
``pix_sol``              in     ``clk``      west    first pixel of a line
``pix_label[7:0]``       in     ``clk``      west    object label, 0 is background
``pix_data[191:0]``      in     ``clk``      west    channel c in bits 12c + 11 to 12c
``res_valid``            out    ``clk``      east    result beat valid
``res_ready``            in     ``clk``      east    result beat accepted
``res_kind``             out    ``clk``      east    0 pixel result, 1 object report
``res_x[7:0]``           out    ``clk``      east    pixel column (0 in a report)
``res_y[15:0]``          out    ``clk``      east    pixel line within its frame (0 in a report)
``res_label[7:0]``       out    ``clk``      east    object label
``res_abund[127:0]``     out    ``clk``      east    see below
``res_flags[3:0]``       out    ``clk``      east    see below
``raw_in_valid``         in     ``raw_clk``  west    raw beat valid
``raw_in_data[127:0]``   in     ``raw_clk``  west    raw beat
``raw_out_valid``        out    ``raw_clk``  east    raw beat valid, two cycles later
``raw_out_data[127:0]``  out    ``raw_clk``  east    raw beat, two cycles later
``cfg_req``              in     ``cfg_clk``  south   access request (four-phase)
``cfg_we``               in     ``cfg_clk``  south   1 write, 0 read
``cfg_addr[11:0]``       in     ``cfg_clk``  south   word address
``cfg_wdata[31:0]``      in     ``cfg_clk``  south   write data
``cfg_ack``              out    ``cfg_clk``  south   access done (four-phase)
``cfg_rdata[31:0]``      out    ``cfg_clk``  south   read data, valid while ``cfg_ack`` is high
``scan_en``              in     (test)       south   scan shift enable, 0 in function
``scan_mode``            in     (test)       south   test mode, 0 in function
``scan_in[9:0]``         in     (test)       south   scan chain inputs
``scan_out[9:0]``        out    (test)       south   scan chain outputs
=======================  =====  ===========  ======  ==============================================

Pixel input
-----------

The port has no ready. A beat is the cycle in which ``pix_valid`` is high. It is
accepted unless one of these holds, in which case it is ignored:

* the core is in reset, or the memory clear after a reset is still running;
* no ``pix_sof`` beat has been accepted since the reset, and this beat has no
  ``pix_sof``;
* the previous accepted beat was less than 64 cycles earlier (sets ``FRAMING``);
* the beat has neither ``pix_sof`` nor ``pix_sol`` and the line already holds 256
  beats (sets ``FRAMING``).

The memory clear takes 256 cycles after the core leaves reset. A beat 300 cycles
after ``rst_n`` rises is always past it, and ``STATUS.READY`` shows it.

A beat is accepted at the edge that samples it. The result of a beat accepted
at edge e is available to the solver at edge e + 48. The first accepted beat after every reset is a ``pix_sof`` beat, so
coordinates are always counted from a frame start.

Results
-------

A beat transfers at an edge where ``res_valid`` and ``res_ready`` are both high.
``res_valid`` stays high and the other outputs stay stable until it transfers.
The output register loads a new beat when it is empty or transfers, so a
stream can move one beat every cycle.

Pixel result (``res_kind`` 0):

===================  ===========================================================
field                meaning
===================  ===========================================================
``res_abund``        x_k in bits 16k + 15 to 16k, k = 0 to 7; x_7 is autofluorescence
``res_flags[0]``     converged: the last sweep's largest step was under the threshold; a
                     step is ``(b - G x)_j`` of the current abundances, clamped, to within
                     rounding
``res_flags[1]``     capped: retired by the sweep cap or the early rule, not converged
``res_flags[2]``     gap: the first pixel result loaded after one or more drops
``res_flags[3]``     early: retired by the occupancy rule before the cap, not converged
===================  ===========================================================

Object report (``res_kind`` 1):

=====================  ===========================================================
field                  meaning
=====================  ===========================================================
``res_abund[25:0]``    SUM of x_7 over the object's pixels, saturating
``res_abund[47:32]``   COUNT of the object's pixels, saturating
other bits             zero
``res_flags[0]``       partial: a labelled pixel of the object's frame was dropped
                       or excluded before the report, since the last flush during
                       which none was
``res_flags[1]``       saturated: SUM or COUNT would have passed its maximum
``res_flags[2]``       flush: closed by a flush
``res_flags[3]``       reused: closed because a new object took its label
=====================  ===========================================================

Pixel results leave in line and frame order with either lane count: no pixel
result leaves after a result of a later line or frame. With ``LANES`` = 1
results leave in input order. With ``LANES`` = 2 only pixels of one line may
change places. The two lanes finish in either order, and the output takes the
older of the two result registers first (lane 0 when both retired at one
edge). A pixel is overtaken only by later pixels of its own line that retire
while it waits in a staging register behind a busy lane or sweeps. That bounds
them by the pixels that arrive in the busy lane's remaining sweeps and the
pixel's own ``CAP`` sweeps (16 cycles each), together at most 2 x ``CAP``
sweeps, and the six that the pixel queue holds. In the two-lane case
``stranded`` a pixel that sweeps 37 times is overtaken by 8. A receiver of
the two-lane block orders the pixels of a line by ``res_x``. Every pixel result of an
object leaves before that object's report. Reports of one close scan leave in
label order.

A pixel is excluded from the objects when its line starts while two earlier
lines still await their close scans, and so is every later pixel until a line
starts with fewer waiting. An excluded pixel's result leaves as usual, with its
label, but no report counts it. This happens only while the close scans lag
behind the input, after an output stall long enough to drop pixels or with
lines shorter than 64 beats.

Pass-through
------------

``raw_out_valid`` and ``raw_out_data`` repeat ``raw_in_valid`` and ``raw_in_data``
two ``raw_clk`` cycles later. The stream has no flow control. ``raw_rst_n``
clears both valid stages. Data is not reset.

Register port
-------------

The port is a four-phase handshake on ``cfg_clk``:

#. The host drives ``cfg_addr``, ``cfg_we`` and ``cfg_wdata`` and raises ``cfg_req``,
   holding all four until ``cfg_ack`` rises.
#. The block performs the access and raises ``cfg_ack``. For a read,
   ``cfg_rdata`` is valid while ``cfg_ack`` is high.
#. The host lowers ``cfg_req``. The block then lowers ``cfg_ack``.
#. The next access may start once ``cfg_ack`` is low.

An access takes about eight ``cfg_clk`` cycles, plus the wait for a free table
cycle. After an access, the port accepts the next request only once it has
seen ``cfg_req`` low, and only when the core is idle. Registers hold no side effect on read. A write of a
command bit has the effect of one write even when performed twice.

Registers
---------

Addresses are word addresses. Unlisted addresses read 0 and ignore writes.
Reset values apply at a core reset.

===============  ==========  ======  ==========  =============================================================
address          name        access  reset       fields
===============  ==========  ======  ==========  =============================================================
0x000            ID          RO      0x53550100  block identifier; [15:8] ``LANES`` (0x53550200 with two
                                                 lanes); [7:0] revision, 0x00 base, 0x01 with the late change
0x001            CONTROL     RW      0           [2:0] PANEL, panel set of the next frame; [8] FLUSH, write 1
                                                 to request a flush, reads 0
0x002            SOLVER      RW      0x00080010  [15:0] THRESHOLD; [21:16] CAP, sweeps; [26:24] SHIFT with the
                                                 late change, reserved (read 0, writes ignored) in the base
                                                 revision
0x003            STATUS      RO      see         [0] READY, memory clear done; [1] FLUSH_BUSY; [2] FRAMING,
                                                 sticky; [3] reserved 0; [7:4] QUEUE_MAX, high-water mark of W
0x004            DROPS       RO      0           [15:0] dropped pixels, saturating
0x005            CLEAR       WO      0           write 1 to clear: [0] DROPS; [1] QUEUE_MAX; [2] FRAMING;
                                                 reads 0
0x006            OFFSETS     RW      0           [15:0] line offset L_c of channel c in bit c
0x010 + c        WEIGHT_c    RW      0           [5:0] WX_c; [13:8] WY_c; c = 0 to 15
0x400 to 0x5FF   SPECTRA     RW      (kept)      word (addr - 0x400) >> 1 of the spectra SRAM; addr[0] = 0 bits
                                                 31:0, addr[0] = 1 bits 63:32
0x600 to 0x7FF   GRAM        RW      (kept)      word (addr - 0x600) >> 1 of the Gram SRAM, halves as above
===============  ==========  ======  ==========  =============================================================

A CAP of 0 acts as 1. THRESHOLD, CAP, SHIFT, OFFSETS and WEIGHT take effect at
an unspecified cycle after the write, so they are changed between
acquisitions. A write acknowledged while no pixel is in flight applies to
every later pixel. SHIFT is tested at every step of a sweep, so a change within a
sweep can give that sweep a mixed test. With the late change and THRESHOLD
at 0, the early rule never holds for a non-zero SHIFT.
Bits that no field names read 0 and ignore writes. PANEL is sampled at each
accepted ``pix_sof`` beat.

Table layout: spectra word ``32p + 2c + h`` holds ``A[c][4h + i]`` of panel set p
in bits 16i + 15 to 16i. Gram word ``16p + 2j + h`` holds ``G[4h + i][j]``. Tables
are written with byte-exact 32-bit halves, so a write never disturbs the other
half of the word.

Meeting requests
----------------

Where two requests meet on one address or resource, the outcome is as follows.

==============================================  =================================================================
case                                            outcome
==============================================  =================================================================
two updates of one label back to back           performed in order; each sees the other's result
two lanes retire in one edge                    lane 0's result leaves first; both updates queue in lane order
update against a close scan                     the update goes first; the scan resumes at the next label
update finds an entry of an older record        the old object is reported (reused) before the new one starts
update finds an entry of another frame          as above
table write against projection's spectra read   the write waits for a cycle projection doesn't use
table access against the Gram fetch             waits for a cycle with no pixel in any lane or staging register
register access and table access in one cycle   only one access is in progress at a time
panel-set change at a frame start               the new set's first pixel waits until every lane is empty;
                                                lanes never mix panel sets
queue full                                      the arriving pixel is dropped, counted and flagged
line start with two lines awaiting a scan       the pixels from that beat until a line starts with fewer
                                                waiting are excluded from the objects; a labelled one
                                                sets the partial flag of its frame's reports
flush against pixels in flight                  the flush waits until none is in flight, then closes all
flush against a running close scan              the scan completes, then the flush runs
flush requested twice                           merged into one while the first is pending; one requested
                                                while the flush scan runs follows it
CONTROL write against a frame start             a frame whose ``pix_sof`` beat is accepted while the access is
                                                in progress takes PANEL's old or new value
output stall against the close scan             the scan waits; the dispatcher holds pixels two records ahead
==============================================  =================================================================

Resets at the ports
-------------------

============================  ========================================================================
event                         outcome at the ports
============================  ========================================================================
``rst_n`` low                 from the third edge after it falls: ``res_valid`` low, beats ignored; the
                              port opens at the first ``pix_sof`` beat after the clear
``rst_n`` during an access    an access whose acknowledge reached the port completes with its data; any
                              other is performed after the reset ends (it may be performed twice, which
                              no register can tell apart); a write whose ``cfg_ack`` rises within four
                              ``cfg_clk`` cycles after ``rst_n`` falls may hold its written value or its
                              reset value
``raw_rst_n`` low             ``raw_out_valid`` low; beats sampled at the first two ``raw_clk`` edges after
                              ``raw_rst_n`` rises are lost, and every later beat passes
``cfg_rst_n`` low             ``cfg_ack`` low; an access the core had started completes inside the core;
                              a request still high after the release is performed once the core is idle,
                              a second time if the core had already performed it; an access that the host
                              gives up after ``cfg_rst_n``, its ``cfg_ack`` not yet risen, may or may not
                              have been performed
first cycle after a reset     the port behaves as at any later cycle; an access started there completes
============================  ========================================================================

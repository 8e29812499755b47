Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
each working concrete cases through it. A second set of cases came later from a
reading of the plan and the requirements. Every finding of those two reviews
held for the plan and changed the specification. The last column names the bench
run (by its case, ``+case=NAME``), the flow run or the script that covers it.

First review
------------

=====  ========  ==================================================  =====================================================  ==========================================
id     severity  failing case                                        fix                                                    test or run
=====  ========  ==================================================  =====================================================  ==========================================
O1     serious   Two lanes retire at one boundary: one staging       A staging register per lane, fixed-priority merge,     ``dual_retire`` (``LANES`` = 2 build)
                 register idles a lane, and two results and two      two-entry object FIFO and a retire condition that
                 object updates arrive in one cycle.                 needs room for both.
B1     serious   Back-to-back line-buffer pairs block all vertical   80 um west strip for the write bus and pins, about     first placement and global route,
                 paths; a 55 um channel needs 117% of its Metal3     100 um channels between facing pairs.                  congestion map in ``runs/``
                 and Metal5 tracks.
L1     serious   The close scan races later retirements, so a        Line-record tag and frame parity in every entry; an    ``objects``, ``dual_reuse``
                 reused label merges into the old object.            update that finds a stale tag reports first; scans
                                                                     close only stale entries.
L2     serious   Edge taps read unwritten SRAM words (X in           Edge taps chosen from x and y; all line buffers and    ``edges``; four-state reset simulation
                 simulation); the object SRAM holds garbage after    the object SRAM are cleared after a core reset
                 reset.                                              before the port opens.
L3     serious   A new panel set's first pixel takes its first       The new set's first pixel waits for every lane to be   ``panel``
                 step with the old set's Gram column.                empty, and the switch happens at count 13.
B2     serious   The late change's three flops join a clock leaf     The solver control register has its own clock gate,    floorplan and scan target script on the
                 that may already have eight sinks.                  and its leaves keep at most five sinks in the base,    routed base, and with ``--revision`` on
                                                                     room for the change's 21 flops there.                  the functional form
O4     moderate  A frame-start close burst delays pixel results      Pixel results always win the output; the scan waits.   ``objects``
                 and overflows the queue.
B6     moderate  ``cfg_*`` ports went straight to core registers.    Every ``cfg_*`` port is registered on ``cfg_clk``;     sign-off ``sdc``, ``slack``, ``crossings``
                                                                     crossings are bounded by maximum delays.
L4     moderate  The late change's non-zero field makes              Drops are counted and flagged; a field of zero is an   ``backpressure``; ``late_change`` case and the
                 unconverged pixels run to the cap and overflow.     explicit bypass; the loss-free condition is stated.    lockstep of the revision
L5     moderate  A register access straddles a core reset.           Hold registers have no reset; an acknowledged access   ``core_reset``
                                                                     completes, any other is performed after the reset.
L6     moderate  A dropped pixel never leaves the lanes, so its      A drop finishes the pixel for its line record, sets    ``backpressure``
                 line's scan never runs and its object is short      the gap flag on the next result and the frame's drop
                 without a flag.                                     flag, which marks every later report of that frame
                                                                     partial.
L7     moderate  Reset during a table write moves an SRAM's          SRAM address and data registers have no reset; see     ``core_reset``; review of the SRAM
                 address inside its setup window.                    also S6.                                               wrapper RTL
L8     moderate  Objects of the last line never close.               Flush command, after every pixel in flight.            ``objects``
B3     moderate  A 60 um band leaves fewer than 129 Metal5           70 um of the south row kept free of Metal5 straps.     global route along the south row
                 tracks for the pass-through bus.
B4     moderate  SRAM inputs are about 0.3 ns short of hold at       The SRAM clocks are scheduled 0.30 to 0.45 ns early    sign-off ``slack``, hold at the fast corner;
                 the fast corner.                                    at the fast corner after the tree is built; delay      ``make hold-cells`` and ``make sram-clocks``
                                                                     cells for the few pins that still miss.
B5     moderate  Cycle B leaves little margin without full-adder     Replicated step register, pre-encoded Gram column,     placed slack at the slow corner
                 cells.                                              one compressor tree; carry-save as fallback.
O6     minor     Registration makes a sample a cycle, projection     Projection takes one channel every two cycles from     ``workload``
                 takes one every two.                                a buffered sample.
O7     minor     Mixed line offsets need more line-buffer reads.     Column x - 1 is kept in registers, so a pixel needs    ``smoke`` and ``edges``, mixed offsets
                                                                     eight reads on distinct macros.
O8     minor     An unclamped step desynchronizes r and x at XMAX.   The step is clamped to [-x_j, XMAX - x_j].             ``edges``
B8     minor     Drops of the chip top and the block add.            The grid is sized well under 2.5%; the integration     sign-off ``ir``
                                                                     notes give the block's own drop.
B9     minor     ``raw_in_*`` pins beside the object SRAM, where     The pins sit above the south row beside stage 1.       floorplan and scan target script
                 Metal3 is blocked.
=====  ========  ==================================================  =====================================================  ==========================================

Second review
-------------

=====  ========  ==================================================  =====================================================  ==========================================
id     severity  failing case                                        fix                                                    test or run
=====  ========  ==================================================  =====================================================  ==========================================
S1     serious   An output stall of three lines holds the close      A pixel is released to a lane only when its line       ``backpressure``
                 scan, and a new object with the same label and the  record is one or two after the last scanned record,
                 same line tag modulo 4 is merged into the old one.  so open entries span three records at most.
S2     serious   A flush overtakes queued pixels, which then open    The flush waits until no pixel is in flight, and       ``objects``
                 an entry that never closes.                         ``FLUSH_BUSY`` stays high until its last report has
                                                                     left.
S3     serious   After a core reset in mid-frame, results carry      After a reset the port ignores beats until a           ``core_reset``
                 coordinates counted from the middle of a frame.     ``pix_sof`` beat arrives after the memory clear.
S4     serious   After a register-port reset, a new access takes     The core exports a busy level, synchronized with a     ``port_resets``
                 the old access's acknowledge.                       reset value of busy; the port forwards nothing until
                                                                     it is low.
S5     serious   With two lanes, pixels of consecutive frames        With ``LANES`` = 2, a pixel is released only when no   ``dual_reuse``
                 retire out of order and split objects.              lane holds a pixel of an earlier line.
S6     serious   Reset assertion races a table write, and the        The core reset is synchronized for assertion too;      ``core_reset``; review of the reset
                 address changes while the write enable is still     SRAM enables clear one edge before the core's          synchronizer RTL
                 captured.                                           asynchronous reset.
=====  ========  ==================================================  =====================================================  ==========================================

Two-lane derivative review
--------------------------

The plan's section on the two-lane derivative was reviewed against the
requirements, the interface specification and the frozen RTL at ``LANES`` = 2,
by a reader who had not written it. The top, the solver core, dispatcher,
lanes, Gram fetch, object unit, object FIFO, line records and result output
were read, with the reference model and its case generator.

* The derivative's bench, built from the locked testbench with
  ``bench_lanes`` = 2 and the define, passed all eleven two-lane cases and
  ``dual_retire`` and ``dual_reuse``. The workload gave 2.080 Mpixel/s,
  ``QUEUE_MAX`` 3 and no drops, and the two-lane cases regenerate from the
  model without a difference.
* Probe cases were built with the model and run on the same bench. Each passed,
  so the RTL delivers what the model predicts, and D1 and D3 are faults of the
  design and its documents rather than of the RTL against the model.
* The model was searched for the queue bound over 120 random frame sets per
  lane count, with lines of 64 to 128 beats and a panel change at every frame.
  W never exceeded 3.
* Static timing was queried on the routed derivative and base layouts at
  the slow corner with 5% OCV, on the flow's own extraction.
* The section's model figures, its size table and its outline arithmetic were
  recomputed and hold.

The review ran no sign-off, no power analysis of the routed derivative, no
layout with the placement change of D2 and no RTL change. Two findings are
serious, and no other serious fault could be shown. Results of one line may leave out
of input order (68 pixels on the workload), which the interface specification
allows, so only D1's crossing of lines and frames is a finding. Of the fixes
below, release 1.4 made only the document corrections of D1, D2, D5 and D8,
in the plan and the interface specification. Every RTL fix stays open while
the RTL is frozen, and D2's flow change is left for the next layout of the
derivative.

=====  ========  ==================================================  =====================================================  ==========================================
id     severity  failing case                                        fix                                                    test or run
=====  ========  ==================================================  =====================================================  ==========================================
D1     serious   A frame of 16 x 2 whose line 1 ends with label 7    Open. RTL change: the line rule also holds the head    Open. The probe as the two-lane case
                 pixels that need about 13, 2 and 13 sweeps, then a  while a full result register holds a pixel of another  ``order``, with a model check that no
                 frame that starts with label 7, with ``res_ready``  line, and the merge takes the older of two results     pixel result leaves after a pixel of a
                 low for 300 cycles from the second frame's first    first. Until then the interface specification          later line. The check fails on the probe
                 beat. The old frame's last pixel (y 1, x 15)        (Results) must say that with ``LANES`` = 2 a result    now. ``make l2-cases`` and
                 retires into lane 1's result register at edge       can leave after one result of the next line or frame   ``make l2-bench`` run it.
                 11378. Lane 0 then takes the new frame's first      when the output stalls, that retirement order is not
                 pixel and retires it at edge 11426. When the stall  kept, and how far a pixel can be overtaken within its
                 ends, the output sends y 0, x 0 of the new frame    line (six later pixels in D3).
                 at edge 11565 and y 1, x 15 of the old one at
                 11566. The interface specification says that
                 results leave in retirement order and that only
                 pixels of one line change places. A result carries
                 no frame bit.
D2     serious   The routed derivative built with the present        Open. Flow change: hold each lane's digit copy         ``make l2-place l2-check-floorplan`` with
                 ``flow/l2.tcl``. None of the 384 Gram digit         (``u_gram_fetch.lower_digits[l]`` and                  the new item. Cycle B slack from the digit
                 registers lies in its lane's region. Lane 1's copy  ``upper_digits[l]``) in lane l's region with the       registers on the routed layout
                 sits a median 771 um from the centre of lane 1's    lane's registers during global placement, and add the  (``make l2-route``), to be no worse than
                 residual and step registers                         copies to the floorplan check. The path from the       the base's.
                 (``lower_digits[1][27]`` at x 980, y 140 um, while  common encoder to lane 1's copy has a whole cycle.
                 the region starts at x 1892). Cycle B paths
                 launched by the digit registers have 0.088 ns
                 (lane 0) and 0.084 ns (lane 1) of setup slack at
                 the slow corner, among the worst in the flow's own
                 timing of the derivative (0.08 ns). The same paths
                 in the base have 0.712 ns. Their launch clock
                 arrives 0.41 to 0.48 ns after the capture clock,
                 against 0.15 ns in the base. The plan gives a
                 lane's own digit fanout as the reason for the
                 second copy.
D3     moderate  ``CAP`` 63 and ``THRESHOLD`` 48, one pixel at x 10  Open. RTL change: release the queue head to the        Open. The probe as the two-lane case
                 that needs about 34 sweeps and all others about 2.  staging register of an empty lane first. Result        ``stranded``. ``make l2-lockstep`` against
                 Pixel x 11 goes to staging register 0 behind it     cycles change, so the derivative's lockstep would      the new reference.
                 and leaves 548 cycles after its beat (84 for its    need a new reference. Until then the behaviour stands
                 neighbours), after six later pixels, while lane 1   as the plan describes it.
                 is empty for much of each pixel period. On the
                 workload a pixel waits in this way, with the other
                 lane and staging register empty, in 9,601 cycles.
                 An empty-lane-first release in the model gives the
                 workload the same sweeps (3,847 against 3,846) and
                 a mean latency of 113 cycles instead of 124. On a
                 mix of slow pixels at ``CAP`` 32 it gives 150
                 early retirements instead of 171.
D4     moderate  Workload. Lane 1 holds a pixel in 9,616 cycles      Open. RTL change: enable each lane's digit copy only   ``make l2-lockstep``. The routed layout's
                 against 65,536 cycles of pixel arrivals (15%), yet  while its lane or staging register holds a pixel.      power on the workload against the budget.
                 its digit copy loads every cycle and its residual   Only a running lane reads the copy, and a staged
                 trees switch with the digits. The power budget      pixel enables it from count 15, so the output beats
                 charges it 3.27 mW (0.21 clock, 0.90 registers,     keep their cycles. About 2.8 mW would be saved on the
                 2.16 logic), 69% of the 4.74 mW that the            workload. The budget should state lane 1's occupancy.
                 derivative adds.
D5     moderate  Every run of the derivative's bench reads ``ID``    Open. RTL change: ``ID`` bits 15:8 carry ``LANES``,    Open. The derivative's bench, with the
                 as 0x53550100 at its end and after the closing      so the base still reads 0x53550100 and the derivative  expected ``ID`` taken from
                 core reset, which is the base's value. Software     reads 0x53550200. The plan must also say which         ``bench_lanes``.
                 cannot tell a block whose results leave out of      revisions the derivative ships in.
                 input order from the base. The plan does not say
                 whether ``horsham_sue_l2`` gets the late change,
                 whose ``ID`` (0x53550101) it would then share as
                 well.
D6     minor     Both lanes retire only while the object FIFO is     None needed. The rule lets both lanes retire at one    ``workload``. Slack from the FIFO count on
                 empty, so one waiting update holds back a lane      edge without a third FIFO entry.                       the routed layout.
                 whose pixel has label 0. With ``res_ready`` high
                 two updates leave the FIFO within a sweep, and the
                 model holds no lane on the workload. The FIFO
                 count reaches both lanes' refill with 0.884 ns of
                 slack, against 2.588 ns in the base.
D7     minor     ``dual_retire`` and ``dual_reuse`` run only in      Open. Build both into ``tests/cases/l2`` with the      ``make l2-cases l2-bench``.
                 ``make bench-lanes2``, from a copy of the           other two-lane cases and list them in the
                 testbench with the parameter set. The derivative's  derivative's design file.
                 sign-off bench (``designs/l2.json``) does not list
                 them, so its coverage and mutants miss the two
                 cases written for its hazards. Both pass on the
                 derivative's bench.
D8     minor     The plan's floorplan of the derivative gives 1,989  Made in 1.4: the plan takes the spare figures from     The spare lines of the placement log
                 spares (140 flops) and 586 ties in 153 islands      the present layout. The budget, written before the     (``make l2-place``).
                 from the first placement, which had a 60 um east    layout, keeps its 140 spare flops.
                 clearance. The layout built from the present
                 ``flow/l2.tcl`` (100 um, 688 um) has 2,062 spares
                 (105 flops) and 620 ties in 161 islands. The power
                 budget's spare items (53 new clock sinks, 0.31 mW
                 of registers) rest on 140 flops.
=====  ========  ==================================================  =====================================================  ==========================================

Known weaknesses
----------------

* Drop marking is by frame, not by object, so reports of a frame with drops
  carry the partial flag even when their own pixels were all kept.
* When close scans fall behind (an output stall long enough to drop pixels, or
  lines shorter than 64 beats), line records grow past one line. An object that
  ends inside a grown record closes one record late, and two objects with one
  label inside it are reported as one.
* A register access that straddles a core reset may be performed twice. No
  register has a side effect that shows it.

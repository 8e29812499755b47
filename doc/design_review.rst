Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
each working concrete cases through it. A second set of cases came later from a
reading of the plan and the requirements. Every finding below held for the plan
and changed the specification. The last column names the bench run (by its case,
``+case=NAME``), the flow run or the script that covers it.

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

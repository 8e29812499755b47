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
allows, so only D1's crossing of lines and frames is a finding. Release 1.4
made the document corrections of D1, D2, D5 and D8. Release 1.5 made the RTL
fixes of D1, D3, D4 and D5 in logic that exists only at ``LANES`` = 2, the
layout change of D2 and the case change of D7; the states below are those of
release 1.5.

=====  ========  ==================================================  =====================================================  ==========================================
id     severity  failing case                                        fix                                                    test or run
=====  ========  ==================================================  =====================================================  ==========================================
D1     serious   A frame of 16 x 2 whose line 1 ends with label 7    Made in 1.5 (``92252d2``, ``4ec28b0``). A line start   Fixed. ``order``: fails on release 1.4's
                 pixels that need about 13, 2 and 13 sweeps, then a  waits until both lanes, both staging registers and     RTL at pixel result 30, edge 11316, passes
                 frame that starts with label 7, with ``res_ready``  both result registers are empty, and the merge takes   now. The model's order check runs on every
                 low for 300 cycles from the second frame's first    the older of two results first. The interface          case. ``frame_drop`` (E1).
                 beat. The old frame's last pixel (y 1, x 15)        specification again keeps line and frame order at
                 retires into lane 1's result register at edge       both lane counts.
                 11378. Lane 0 then takes the new frame's first
                 pixel and retires it at edge 11426. When the stall
                 ends, the output sends y 0, x 0 of the new frame
                 at edge 11565 and y 1, x 15 of the old one at
                 11566. The interface specification says that
                 results leave in retirement order and that only
                 pixels of one line change places. A result carries
                 no frame bit.
D2     serious   The routed derivative built with the present        Made in 1.5. Each lane's digit copy is held in its     Fixed. The floorplan check's item 'digit
                 ``flow/l2.tcl``. None of the 384 Gram digit         lane's region during global placement, its registers   copies' (192 of 192 in each region;
                 registers lies in its lane's region. Lane 1's copy  are 2x flops, and its gates take the clock about 0.45  release 1.4's placement 0 of 192, and the
                 sits a median 771 um from the centre of lane 1's    ns early.                                              committed bad floorplan fail it). Slack
                 residual and step registers                                                                                from the digit registers on sign-off's
                 (``lower_digits[1][27]`` at x 980, y 140 um, while                                                         parasitics, ``l2-16``: 0.796 and 0.810 ns,
                 the region starts at x 1892). Cycle B paths                                                                against 0.790 in the base (``make
                 launched by the digit registers have 0.088 ns                                                              l2-digit-slack``).
                 (lane 0) and 0.084 ns (lane 1) of setup slack at
                 the slow corner, among the worst in the flow's own
                 timing of the derivative (0.08 ns). The same paths
                 in the base have 0.712 ns. Their launch clock
                 arrives 0.41 to 0.48 ns after the capture clock,
                 against 0.15 ns in the base. The plan gives a
                 lane's own digit fanout as the reason for the
                 second copy.
D3     moderate  ``CAP`` 63 and ``THRESHOLD`` 48, one pixel at x 10  Made in 1.5 (``92252d2``). The queue head goes to the  Fixed. ``stranded``: fails on release
                 that needs about 34 sweeps and all others about 2.  staging register of an idle lane first. The            1.4's RTL at pixel result 11, edge 10068,
                 Pixel x 11 goes to staging register 0 behind it     derivative's lockstep reference is the revised RTL,    passes now. Workload: 295 pixels move in
                 and leaves 548 cycles after its beat (84 for its    ``4ec28b0``.                                           cycle, all traced to this rule (``make
                 neighbours), after six later pixels, while lane 1                                                          l2-compare-r14``); stranded cycles 9,601
                 is empty for much of each pixel period. On the                                                             to 1,797 (model).
                 workload a pixel waits in this way, with the other
                 lane and staging register empty, in 9,601 cycles.
                 An empty-lane-first release in the model gives the
                 workload the same sweeps (3,847 against 3,846) and
                 a mean latency of 113 cycles instead of 124. On a
                 mix of slow pixels at ``CAP`` 32 it gives 150
                 early retirements instead of 171.
D4     moderate  Workload. Lane 1 holds a pixel in 9,616 cycles      Made in 1.5 (``92252d2``). Each copy has its own       Fixed. ``make l2-lockstep`` and a run with
                 against 65,536 cycles of pixel arrivals (15%), yet  clock gates and loads only while its lane or staging   the enable tied high keep every beat on
                 its digit copy loads every cycle and its residual   register holds a pixel. The plan states both lanes'    its cycle. Workload power, ``l2-16``
                 trees switch with the digits. The power budget      occupancy beside the budget.                           against ``l2-4``: digit copies 2.44 to
                 charges it 3.27 mW (0.21 clock, 0.90 registers,                                                            1.64 mW, lane 1 2.42 to 1.75 mW, total
                 2.16 logic), 69% of the 4.74 mW that the                                                                   43.20 to 37.52 mW.
                 derivative adds.
D5     moderate  Every run of the derivative's bench reads ``ID``    Made in 1.5 (``92252d2``). ``ID`` bits 15:8 carry      Fixed. The derivative's bench substitutes
                 as 0x53550100 at its end and after the closing      ``LANES`` (0x53550200). The plan says that the         the reset value of ``ID``, and
                 core reset, which is the base's value. Software     derivative ships the base function only, without the   ``registers`` reads 0x53550200 through the
                 cannot tell a block whose results leave out of      late change.                                           port; ``make base-netlist`` keeps the
                 input order from the base. The plan does not say                                                           base's 0x53550100.
                 whether ``horsham_sue_l2`` gets the late change,
                 whose ``ID`` (0x53550101) it would then share as
                 well.
D6     minor     Both lanes retire only while the object FIFO is     None needed. The rule lets both lanes retire at one    No change. Not measured again on the
                 empty, so one waiting update holds back a lane      edge without a third FIFO entry.                       routed layout of release 1.5.
                 whose pixel has label 0. With ``res_ready`` high
                 two updates leave the FIFO within a sweep, and the
                 model holds no lane on the workload. The FIFO
                 count reaches both lanes' refill with 0.884 ns of
                 slack, against 2.588 ns in the base.
D7     minor     ``dual_retire`` and ``dual_reuse`` run only in      Made in 1.5. Both are built into ``tests/cases/l2``    Fixed. ``make l2-cases``, ``make
                 ``make bench-lanes2``, from a copy of the           and are among the twelve runs of the derivative's      l2-bench`` (coverage and mutants count
                 testbench with the parameter set. The derivative's  design file; the locked one-lane folder keeps release  them), ``make l2-bench-cases``.
                 sign-off bench (``designs/l2.json``) does not list  1.4's copies.
                 them, so its coverage and mutants miss the two
                 cases written for its hazards. Both pass on the
                 derivative's bench.
D8     minor     The plan's floorplan of the derivative gives 1,989  Made in 1.4: the plan takes the spare figures from     The plan's spare figures are those of
                 spares (140 flops) and 586 ties in 153 islands      the present layout.                                    ``l2-16``: 2,130 spares (162 flops) and
                 from the first placement, which had a 60 um east                                                           624 ties in 163 islands.
                 clearance. The layout built from the present
                 ``flow/l2.tcl`` (100 um, 688 um) has 2,062 spares
                 (105 flops) and 620 ties in 161 islands. The power
                 budget's spare items (53 new clock sinks, 0.31 mW
                 of registers) rest on 140 flops.
=====  ========  ==================================================  =====================================================  ==========================================

Fourth review (release 1.5)
---------------------------

The revised derivative RTL (``c26e90b`` to ``194d9fb``: line rule with the
result registers, older-first merge, idle-lane release, per-lane digit copy
gates and ``ID``) and its model were read by a reader who had not written
them, with the plan's derivative section, the interface specification and
the third review. Fifteen committed two-lane cases and thirteen probes of the
reader's own ran on the two-lane bench, and on a copy of the RTL with the
copy enable tied high. Every probe passed, so RTL and model agreed on each,
pixel results in order, value and cycle. The copy enable left every output
beat of all 28 runs on its cycle. No case was found against the line rule's
reliance on a lane's tags while its result register is full, including core
resets at five points with both result registers full and the merge's age
bit set. The probes covered a panel-set change with both lanes busy, port
and core resets with both result registers full, output stalls across line
and frame ends with both lanes retiring together, drops while result
registers were full, ``CAP`` 0 and 1, ``THRESHOLD`` 0, and Gram accesses
with both lanes busy. The review ran no layout, sign-off, four-state reset or
equivalence check. One finding is serious.

=====  ========  ==================================================  =====================================================  ==========================================
id     severity  failing case                                        fix                                                    test or run
=====  ========  ==================================================  =====================================================  ==========================================
E1     serious   Probe ``alias_frame``. A frame of three 2-beat      Made in 1.5 (``4ec28b0``): a pixel is marked as a      ``frame_drop`` (extra bench and ``make
                 lines lets the close scans fall behind, so the      line start when it is pushed with another line or      l2-bench-cases``): fails on ``92252d2`` at
                 line records stop advancing. The next frame sends   frame parity than the pixel before it, or after a      pixel result 8, edge 10436, and on release
                 8 label-7 beats on one line, x 0 slow, while        dropped pixel that started a line, and a marked head   1.4, passes now. The probe's search finds
                 ``res_ready`` is low from edge 9728 to 10298. The   waits for empty lanes, staging and result registers.   no variant.
                 queue fills and the one-beat frame after it is      The model's rule follows.
                 dropped whole. The frame after that has the
                 stalled frame's line number and frame parity, so
                 the line rule releases its pixels while x 0 still
                 sweeps, and they leave at edges 10436 and 10468,
                 ahead of x 0 at 10612. RTL and model agree; the
                 model's search found 210 such variants.
E2     minor     The same probe's only report merges 2 pixels of     None in release 1.5. Since then the pixels of a grown  ``frame_drop``, ``grown_records`` and
                 the stalled frame with 3 of the frame after the     line record after its first line join no object and    ``flush_partial``, both lane counts;
                 dropped one (the known weakness of grown records),  set the partial flag of their frame, the record after  ``alias_frame``, by hand, in release 1.5.
                 and carries the flush flag but not the partial      a grown one takes the other frame bit, and a flush
                 flag: a flush clears the drop flags as it starts,   keeps the drop flags for its own reports.
                 so an object that a flush closes never shows its
                 drops.
E3     minor     The derivative's lockstep reference is no longer    The plan names the new reference, and ``make           ``make l2-lockstep``, ``make
                 the base's freeze, and the release notes must say   l2-compare-r14`` matches release 1.4 and 1.5 by pixel  l2-compare-r14``.
                 what moved against release 1.4.                     on the workload and traces each difference; CI runs
                                                                     it.
=====  ========  ==================================================  =====================================================  ==========================================

Layout review (release 1.5)
---------------------------

The derivative's flow changes of release 1.5 (``c26e90b`` to the present)
and the routed layout ``l2-16`` were read by a reader who had not written
them. The reader timed the routed database on sign-off's parasitics at the
slow and fast corners in both modes, traced every scan chain and net of the
final netlist, measured the scan steps against the placement order, and read
the one-lane block's logs for any new step. It ran no layout stage, no
sign-off and no scan simulation, and tried none of the fixes below. Nothing
serious was found: every chain runs from its scan input to its scan output
once, without inversion, with the lengths of the run notes (888 seven times,
882, 260, 131); hold around the digit and result registers keeps 0.117 ns or
more; the nets that the early gates and the late buffers load keep their
slew and fanout limits; and the base's logs show every new step off.
Sign-off's ``structure`` and ``crossings`` checks, run on ``l2-16`` after the
review, pass.

=====  ========  ==================================================  =====================================================  ==========================================
id     severity  failing case or measurement                         fix                                                    test or run
=====  ========  ==================================================  =====================================================  ==========================================
F1     moderate  Hold at sign-off is +0.008 ns, at                   Fixed in release 1.7: the timing ECO finds the port    ``l2-25`` at sign-off: hold +0.031 ns at
                 ``pix_data[152]`` to ``[188]`` into ``in_data``,    budgets again on the routed wires                      ``pix_data[100]``, fast corner, both
                 the 37 ends within 20 ps. The figure moves with     (``eco_port_reference_routed``), and the late outputs  modes; ``make l2-port-hold`` passes at
                 the register that the input budgets refer to, the   aim past a mean that leaves the digit registers out    +0.020 ns and fails at 0.1 ns
                 one nearest the mean clock arrival: +0.024 ns with  (``late_mean_exclude``).                               (``l2-port-hold-bad``).
                 another choice on the same database. The 384 early
                 digit registers lower the mean by 54 ps at the
                 slow corner.
F2     moderate  The early gates' old leaf buffers                   Fixed in release 1.7: with ``prune_unloaded_tree``     ``l2-17`` on ``l2-16``'s placement removed
                 (``clkbuf_leaf_20_clk`` to ``_23``, ``buf_2``)      set, the tree stage removes every tree buffer left     the four (0.010 mW); on ``l2-25``'s
                 drive nothing but still load the tree and switch    without loads after the schedule's moves, and each     placement the early gates left none, and
                 every cycle. The early-gate step does not remove a  parent that it leaves without loads.                   ``make l2-power-split`` finds no tree cell
                 tree buffer left without loads, as the SRAM                                                                without a load.
                 schedule does.
F3     moderate  The arrival order lengthens the scan wiring from    Fixed in release 1.7: 50 ps arrival bins, and within   ``l2-25``: 260.9 mm against 209.5 mm in
                 211 to 732 mm of summed step length: 148 steps      a bin the nearest clock leaf next with its registers   placement order, 1.246 times; ``make
                 over 1 mm and 68 across half the die, the longest   together (``scan_bin_order nearest``). Bins in         l2-scan-wiring`` passes at 1.25 and fails
                 2,576 um. Shift setup keeps 35.4 of 40 ns and step  placement order alone gave 264 to 301 mm (``l2-17``    at 1.0. Four repaired scan steps, one in
                 hold +0.029 ns, but the wire matches the doubling   to ``l2-21``).                                         each of chains 0 to 3.
                 of the global router's congested cells.
F4     minor     The gates' advance is set at the fast corner; at    Reported in release 1.7: ``make l2-digit-slack``       ``l2-25``: worst enable slack +1.449 ns at
                 the slow corner the copies' gates take the clock    prints each early gate's enable setup slack at the     the slow corner and +5.160 ns at the fast
                 about 1.3 ns before the fetch's own gate. The       slow and the fast corner beside the digit copies'      one (``g_copy[1].u_lower_gate``, from lane
                 worst enable setup is +1.389 ns (lane 1's ``busy``  slack. The advance is not bounded by a check; the      1's ``busy``).
                 to ``g_copy[1].u_lower_gate``).                     report is read with each layout.
F5     minor     ``flow/eco_timing.tcl`` uses ``eco_hold_options``,  Fixed (``af11d8f``): the list defaults to empty in     The timing ECO, run outside make on ``g143-2``'s
                 which only ``tools/layout_settings.tcl`` sets, so   the flow.                                              routed database without the layout
                 a run without that file stops in the timing ECO,                                                           settings ran to its end. It then pads
                 the base's too. Runs through make are not                                                                  narrow ends (284 cells), because only the
                 affected.                                                                                                  layout settings turn padding off.
=====  ========  ==================================================  =====================================================  ==========================================

143 MHz speed grade review
--------------------------

The plan's section for the speed grade was reviewed before the grade was
built, against the requirements and the base's routed figures. Each finding
changed the plan, and each names its run here.

=====  ========  ==================================================  =====================================================  ==========================================
id     severity  failing case                                        fix                                                    test or run
=====  ========  ==================================================  =====================================================  ==========================================
G1     serious   A cycle-B or tap-select fix in the solver lane or   Grade-only RTL changes go behind a define named for    ``make base-netlist`` byte for byte; the
                 registration for the grade would change what the    what it selects, set only in the grade's design file.  base's, both forms' and the derivative's
                 base, both late-change forms and the derivative     No path needed one: the grade builds the base's RTL    databases equal a build of ``333b277``
                 build from: the one-lane netlist would no longer    with no define, and only the constraints' core period  byte for byte; ``make g143-lockstep``:
                 equal release 1.3's, and both late-change forms     differs.                                               1,066 beats equal, cycle for cycle,
                 would lose the database they are defined on.                                                               against ``d35801a`` at 6.975 ns.
G2     moderate  The taps' 0.46 ns cannot come from the clock:       Find the 0.46 ns in the structure and placement of     ``make g143-path-groups`` and ``make
                 launching ``beat`` 0.20 ns earlier at the fast      the select tree, and move the line-buffer SRAM clocks  path-groups``: the worst path of each
                 corner moves the line-buffer SRAM write hold miss   with any ``beat`` advance. Synthesis at 6.975 ns       group and the 20 worst endpoints, at
                 (``route-13``: 383 to 451 cells), and capturing     found it: the taps keep +0.804 ns at placement         placement and on the routed layout (run
                 later leaves ``top[17]`` at zero.                   against the base's +0.966 ns, and no clock was         notes, Release 1.6). Taps +0.157 ns
                                                                     advanced.                                              routed, the worst 20 endpoints all tap
                                                                                                                            registers.
G3     moderate  The SRAM read margin was cited as +0.716 ns         The plan cites release 1.1's figure, and               ``make sram-clocks`` on ``route-30``:
                 (release 1.0, before the SRAM clock schedule)       ``route-30``'s own figure is read with ``make          worst read +1.388 ns (object SRAM); ``make
                 instead of +1.616 ns (release 1.1), which put the   sram-clocks`` before the grade's. No SRAM clock moved  g143-sram-clocks`` on ``g143-3``: +1.404
                 SRAM clocks on the setup work list.                 for the grade.                                         ns (line buffer), both with the corrected
                                                                                                                            report.
G4     moderate  On the base's outline the grade starts above 48%    The grade keeps the base's core (``core_size`` in its  ``make g143-utilization``: 47.97%, shown
                 utilization if synthesis at 6.975 ns grows the      layout settings) and starts at 48% or less. Its cell   as 48.0% ((1.107 + 0.619) / 3.599 mm2),
                 cell area by more than about 0.5%, and a core       area grew by 0.10%.                                    passes at 48%; ``make g143-drop-in``
                 derived from the netlist breaks the die goal.                                                              passes and ``make g143-drop-in-bad`` fails
                                                                                                                            as it must.
G5     minor     A budget of 39.3 mW scaled the base's target (36.5  The budget is derived by group from ``route-30``,      Sign-off's power check on the grade's
                 mW) instead of its measured 34.26 mW, and scaled    with the pass-through unscaled: 37.5 mW (the plan,     workload: 36.55 mW; ``make
                 the pass-through, whose clock does not change.      143 MHz speed grade).                                  g143-power-units`` splits it by unit and
                                                                                                                            group against the base.
=====  ========  ==================================================  =====================================================  ==========================================

Grade review (release 1.6)
--------------------------

The grade's changes (``7f0c950`` to ``4bd7530``), the plan's and the
integration notes' sections for it and the routed layout ``g143-2`` were read
by a reader who had not written them. The reader timed the routed database
with sign-off's parasitics (``signoff run --only slack,electrical`` and timing
scripts of its own), ran the drop-in check on the grade and on 16 edited
copies of its DEF, compared the grade's and the base's LEF, synthesized with
the core period unset, and compared the base's files from this release with a
build of release 1.5. It did not run the bench, power, IR drop, DRC, LVS or
the scan and reset simulations. Setup at sign-off's slow corner was +0.174 ns
(a tap register), shift +0.818 ns, and the routed path groups met the plan's
budgets for cycle B, the taps and core reset.

=====  ========  ==================================================  =====================================================  ==========================================
id     severity  failing case or measurement                         fix                                                    test or run
=====  ========  ==================================================  =====================================================  ==========================================
H1     serious   The routed grade (``g143-2``) misses hold at        Fixed (``5b6ea04``, ``a0ab71b``). With                 ``g143-3``: sign-off hold +0.018 ns
                 sign-off on the pixel inputs in both modes and at   ``eco_port_reference_routed`` set (the grade only)     (``signoff run --only slack``) and +0.018
                 every corner: -0.009 ns at the fast corner on 49    the timing ECO and the finish stage read the           ns in the whole run, the flow's report
                 ends, -0.008 ns at the slow one on 32, all          constraints again after the routed parasitics; the     +0.02 ns; ``make g143-hold-cells``: 141.
                 ``pix_data`` into ``u_pixel_input.in_data``. The    path-group report reads them after sign-off's
                 flow's report gave +0.04 ns. The timing ECO and     parasitics.
                 the finish stage read the constraints before the
                 routed parasitics, so the port budgets referred to
                 ``u_pixel_input.beat_data[164]`` (1.08 ns at
                 fast), while sign-off refers them to a register at
                 1.01 ns. The path-group report had the same order.
H2     moderate  ``make g143-drop-in`` passes, but the grade's LEF   The integration notes now say that the top routes      ``make g143-drop-in``: obstructions over
                 is not the base's below TopMetal1: its              over the block on TopMetal2 only, that fill or wires   the core on Metal1 to Metal5 and TopMetal1
                 obstructions block 0.147, 0.160, 0.215 and 0.240    below TopMetal2 over the block come again from the     as the base's, 735 pins carry the base's
                 mm2 of Metal2 to Metal5 that the base's abstract    grade's GDS, and that the top's antenna check runs     antenna statements (``rst_n`` and
                 leaves free, and the antenna figures differ         again with the grade's LEF. Fixed in the drop-in       ``raw_out_data[121]`` without a partial
                 (``clk`` gate area 1.934 to 0.967 um2). The         check, which now reads both LEFs as well: the layers   wire figure of the base's). Largest
                 integration notes said the LEF replaces the base's  obstructed over the core must be the base's, and       changes at ``clk``: gate area -0.9672 um2,
                 without moving a wire of the top.                   every pin must carry the kinds of antenna statement    area ratio +32.53 (2.53 to 35.06). ``make
                                                                     that the base's pin carries, except the partial wire   g143-drop-in-bad``: its LEF copy without
                                                                     figures, which follow each layout's own wires. It      the Metal5 obstructions and without
                                                                     prints the largest change of each figure. The          ``clk``'s antenna statements fails both
                                                                     obstructed area is not compared, since the top routes  items.
                                                                     over the block on TopMetal2 only.
H3     moderate  The plan gave the SRAM write side as +4.85 ns to    The plan cites the routed figures and names the        ``make path-groups`` and ``make
                 +4.31 ns, release 1.1's figure. The routed base     bound. The +4.85 ns came from the SRAM report, whose   g143-path-groups`` on the routed layouts,
                 keeps +1.016 ns and the grade +0.802 ns             columns held only the last pin of each group (fixed,   and ``make sram-clocks``: base +1.016 ns,
                 (``beat_data[174]`` into ``u_slot0_group3``),       ``0f2f151``).                                          grade +0.802 ns (``g143-2``).
                 which bounds any further advance of the
                 line-buffer SRAM clocks.
H4     minor     The plan gave the grade's growth at synthesis as    The plan states the cell growth and what is left       ``make g143-utilization``: 48.0%, passes.
                 0.10%, counting the macros. The cells grew 0.31%    below 48%.
                 (527,462 to 529,116 um2), 0.27% as scan twins, and
                 the start is 47.97%.
H5     minor     With ``CORE_PERIOD`` unset, synthesis run outside   Synthesis stops when the period is unset               Synthesis with ``CORE_PERIOD`` unset exits
                 make turned the constraints' error into warnings    (``76e256d``). Fixed for the layout as well: every     1 (``synthesis: CORE_PERIOD is not set``).
                 and wrote a netlist with ``clk`` unconstrained. A   layout stage stops in its settings when                ``make g143-wrong-period``: placement with
                 layout script run by hand with the base's period    ``CORE_PERIOD`` is set to another period than the      the grade's settings at 7.512 ns stops at
                 in the shell times the grade at 7.512 ns without a  ``clk`` entry of its design file (``design_file``:     once (``layout: CORE_PERIOD is 7.512 ns,
                 message.                                            ``design.json`` for the base and both late-change      but designs/g143.json gives clk 6.975
                                                                     forms, ``designs/g143.json``, ``designs/l2.json``).    ns``). The settings of the base, the grade
                                                                                                                            and the derivative at their own periods
                                                                                                                            are unchanged.
H6     minor     ``make g143-hold-cells`` printed the table with no  Fixed (``6ee6169``, ``a0ab71b``). The table fails      ``make g143-hold-cells`` passes at 141 and
                 limit, so the plan's 300 stood unchecked, and       above 300 for the grade, and the grade's own checks    fails with a limit of 91; ``make
                 ``g143-drop-in-bad`` ran in no aggregate.           include the bad copy.                                  signoff-143`` runs ``g143-drop-in-bad``.
H7     minor     The integration section held figures to be filled   Filled from the grade's whole run, the LEF sentence    The integration notes against the whole
                 and the LEF claim of H2.                            reworded.                                              run's report.
=====  ========  ==================================================  =====================================================  ==========================================

Derivative power recovery
-------------------------

The plan's section on the derivative's power recovery was reviewed against
the requirements and the whole plan, after a plan to lay the base out again
was withdrawn (J1 to J5 keep what became of that plan's findings). Each
finding was checked against the run notes and fixed in the plan.

=====  ========  ==================================================  =====================================================  ==========================================
id     severity  failing case or measurement                         fix                                                    test or run
=====  ========  ==================================================  =====================================================  ==========================================
J1     serious   Moving the pixel-input capture clocks earlier is    The measure is dropped. No layout of release 1.7       None: the base keeps ``route-30``, and the
                 paid for by ``beat_data`` hold: ``route-12`` to     moves port capture clocks beyond the flow's schedule.  derivative's ``l2-25`` passes sign-off's
                 ``route-14`` ended at 915, 451 and 427 hold cells,                                                         ``clocks`` (``res_valid`` 0.298 ns from
                 and ``route-14`` put port registers 0.339 ns from                                                          the mean).
                 the mean against sign-off's 0.3 ns.
J2     serious   Both late-change forms are defined on               The base keeps ``route-30`` and its scripts; its 361   The base's databases rebuilt byte for byte
                 ``route-30``, and the metal-only form stands on     hold cells stay in ``signoff/pending`` with that       with release 1.7's flow (working build);
                 its base layers; a new base layout would leave      reason and the grade's 141 as the measure of a new     the clean checkout of ``3993e8c`` equals a
                 both without a base.                                mask set. The recovery goes to the derivative.         rebuild of ``44ef77f`` in 210 of 214 files,
                                                                                                                            and its four GDS files but for their dates
                                                                                                                            (run notes, Release 1.7).
J3     moderate  New flow defaults would change the grade's          Every new setting defaults to the old behaviour        The grade's and the base's databases byte
                 ``g143-3`` and its record row.                      (``power_recovery 0``, ``reserved_paths`` empty,       for byte release 1.6's (clean-checkout
                                                                     ``late_mean_exclude`` empty, ``prune_unloaded_tree     run, run notes).
                                                                     0``, ``scan_bin_order placement``); the derivative
                                                                     sets them in ``flow/l2.tcl``.
J4     moderate  The late change adds 20 flops under the solver      The base's floorplan and scan check counts the free    ``make check-floorplan-routed``: 26 free
                 control register's gate, which drives 22 sinks; a   sinks under that gate, at least 20 under the fanout    on ``route-30`` in leaves of 1, 3, 3, 5,
                 check of five sinks a leaf passes with 18 free      limit of 8 (``--solver-free-sinks``); the plan's       5, 5; ``make check-floorplan-solver-bad``:
                 slots.                                              clock-tree text says so.                               a copy with seven more sinks on one leaf
                                                                                                                            keeps 19 and fails.
J5     moderate  A budget that the taps are not made worse than      Moot for the base. For the derivative every end is     Sign-off ``slack`` on ``l2-25``: setup
                 ``route-30``'s +0.074 ns holds a full reroute to    budgeted at zero or above, and the digit copies at     +0.125 ns, shift +0.757 ns; ``make
                 one net's routing.                                  0.790 ns (K3).                                         l2-digit-slack``.
=====  ========  ==================================================  =====================================================  ==========================================

=====  ========  ==================================================  =====================================================  ==========================================
id     severity  failing case or measurement                         fix                                                    test or run
=====  ========  ==================================================  =====================================================  ==========================================
K1     serious   The budget started from a clock group of 8.59 mW    Split ``l2-16``'s power by cause first, and work       ``make l2-power-split`` on ``route-30``,
                 and a 1.67 mW rise after ``l2-11``; the causes      against measured causes. The split put the largest     ``l2-16`` and ``l2-25`` (run notes,
                 named could not reach 36.5 mW.                      cause in repair buffers limited to 2x cells (6.80 mW   Release 1.7); sign-off's ``power`` on
                                                                     against the base's 4.22), then the shared tree (+1.21  every run: ``l2-25`` 35.68 mW (clock 7.61,
                                                                     mW) and the spare flops' leaves (+0.69 mW).            registers 13.48, logic 10.10, SRAMs 4.50),
                                                                                                                            ``make l2-power-units`` with a budget of
                                                                                                                            36.5 mW.
K2     moderate  The step into a chain's last register launches      At most one repaired step in each chain that holds     ``l2-25``: four steps, one in each of
                 about 0.45 ns early in shift and takes hold         digit registers. ``scripts/hold_cells.py               chains 0 to 3, 8 cells; ``make
                 repair, so none on a scan input could not be met.   --scan-step-registers`` counts them and fails          l2-hold-cells-bad`` fails. One more cell
                                                                     otherwise.                                             stands behind ``scan_in[0]`` ahead of
                                                                                                                            chain 0's first register, counted with the
                                                                                                                            ports (P2).
K3     moderate  The digit target of 0.712 ns is the base's slack    At least 0.790 ns on sign-off's parasitics in each     ``make l2-digit-slack`` on ``l2-25``:
                 on the flow's own extraction; on sign-off's         lane; the flow keeps a 0.80 ns reserve on those paths  0.941 and 1.241 ns, passes; ``make
                 parasitics the base keeps 0.790 ns.                 from the tree on.                                      l2-digit-slack-bad`` fails at 5 ns; ``make
                                                                                                                            digit-slack`` on the base: 0.790 ns.
K4     moderate  A hold row of at least 0 was met by ``l2-16``'s     At least +0.020 ns on ``pix_*`` at sign-off; the late  ``make l2-port-hold``: +0.031 ns in both
                 +0.008 ns, so F1 could stay open.                   outputs aim past a mean without the digit registers.   modes; ``l2-port-hold-bad`` fails at 0.1
                                                                                                                            ns.
K5     minor     Hold cells count in the logic group, so a           The per-group rule is dropped. Groups are reported     Sign-off's ``power`` by group on ``l2-25``
                 per-group rule could break with more cells for F1.  against ``l2-16``'s, and the total is the budget.      against ``l2-16`` (run notes): clock
                                                                                                                            -1.00, registers +0.14, logic -0.98 mW.
=====  ========  ==================================================  =====================================================  ==========================================

Recovery review (release 1.7)
-----------------------------

The flow changes of release 1.7 (``44ef77f`` to ``672a09b``) and the routed
layout ``l2-25`` were read by a reader who had not written them, with
sign-off's partial run on ``l2-25``. The reader ran the project's scripts and
timing scripts of its own on the routed database and sign-off's parasitics,
and read the code paths of every new setting at its default. It ran no
layout stage, no whole sign-off and no simulation. Nothing serious was
found; every budget was met on the data read.

=====  ========  ==================================================  =====================================================  ==========================================
id     severity  failing case or measurement                         fix                                                    test or run
=====  ========  ==================================================  =====================================================  ==========================================
P1     moderate  The reserve's maximum delay has no ``-to``, so the  Open. Limiting it to register data pins is ready but   A timing script on the final database with
                 flow also times two antenna diode inputs in digit   changes the timing ECO's result (cts and route equal,  ``flow/reserve.tcl`` must find no
                 cones (``ANTENNA_5/A``, -1.207 ns;                  ``eco_timing`` not), so it waits for the next layout.  unclocked end; not run.
                 ``ANTENNA_6/A``, -0.898 ns) that have no clock and  In ``l2-25`` the timing ECO's setup repair changed 17
                 that sign-off does not time.                        cells at 8 register ends, none a diode.
P2     moderate  The nearest order puts a new register at chain 0's  Listed. The check prints such cells on a line of       ``make l2-hold-cells`` prints the line;
                 head, and a delay cell (``hold25273``) stands on    their own; read as a repaired scan input, chain 0      the budget's strict reading is an open
                 ``scan_in[0]`` ahead of it, where ``l2-16`` had     carries two against one. Starting the nearest order    item of the README.
                 none. The scan-step check counts it with the        from the scan input pin is the next candidate.
                 ports, a rule written after it had failed on
                 ``l2-25``.
P3     moderate  The early-gate report matched every instance with   Fixed in ``9ccaa3d``: the section is skipped without   ``make digit-slack`` on ``route-30``:
                 the base's empty pattern, so ``make digit-slack``   a pattern.                                             0.790 ns and its PASS line.
                 stopped before its verdict.
P4     moderate  Power at most 36.5 mW, the scan wiring ratio and    Fixed in ``9ccaa3d``: ``l2-power-units`` takes the     Those targets in the derivative's own
                 the ``pix_*`` hold floor had no check that could    budget, ``l2-scan-wiring`` and ``l2-port-hold`` check  checks.
                 fail.                                               the others, each with a bad case.
P5     minor     ``l2-hold-cells-bad`` exercised only a chain        The grep now wants a failing chain. A case with two    ``make l2-hold-cells-bad``.
                 without digit registers, and its grep also          steps in one digit chain is not built.
                 accepted the message for a pattern that matches
                 nothing.
P6     minor     The commit of ``l2-25`` names the removal of        The comment is corrected; the removal is shown on      Run notes, Release 1.7.
                 unloaded tree buffers, which removed none on its    ``l2-16``'s placement (``l2-17``).
                 placement, and a comment in ``flow/l2.tcl`` still
                 said repair kept to 2x cells.
=====  ========  ==================================================  =====================================================  ==========================================

Known weaknesses
----------------

* Drop marking is by frame, not by object, so reports of a frame with drops
  carry the partial flag even when their own pixels were all kept.
* When close scans fall behind (an output stall long enough to drop pixels, or
  lines shorter than 64 beats), a line record grows past one line, and the
  pixels after its first line are left out of the objects. Their results leave
  with their labels, but no report counts them, and the reports of their frame
  carry the partial flag.
* A register access that straddles a core reset may be performed twice. No
  register has a side effect that shows it.

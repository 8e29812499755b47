Verification
============

The block is verified by a self-checking top-level testbench against a
bit-exact, cycle-accurate reference model. The model in ``model/`` was written
from the specification, and the testbench in ``tb/`` from the specification and
the case format, each independently of the RTL.

Model and cases
---------------

``model/gen_cases.py`` builds every case from fixed seeds and writes its
stimulus (``tests/cases/NAME.stim``) and expected results (``NAME.exp``).
``python3 model/gen_cases.py --check`` regenerates them in a scratch folder and
fails on any difference from the committed files, and CI runs it.

The model simulates, cycle by cycle, everything that decides a result or its
order: acceptance, the 48-cycle pipeline, the queue and staging registers, the
lanes' shared step counter with the retire and refill rules, the result and
output registers, and the object unit's four-cycle operations and close scans.
The arithmetic of registration, projection and the solver step is exact.
Register accesses are modelled by their effect on the core. The crossing puts
that effect 9 to 11 clock edges after the access starts, so the model applies
every access both 8 and 20 edges after it and requires the two results to be
equal. A read whose value differs between the two is not checked.

Bench runs
----------

The testbench instantiates the block as it ships (``LANES`` = 1). A run is
selected by ``+case=NAME``.

================  ===================================================================
case              what it exercises
================  ===================================================================
``workload``      1,024 pixels at one per 64 cycles with ``res_ready`` high; prints
                  the throughput figure and gives the activity for power
``smoke``         a short frame, every result checked
``backpressure``  long output stalls with drops, gap and partial flags; a stall of
                  three lines after which a new object takes the label of one
                  whose close scan the stall held
``core_reset``    ``rst_n`` in mid-traffic with a lane held, a register access that
                  straddles it, an access and a ``pix_sof`` right after it
``edges``         saturating abundances, edge taps, both line offsets, extreme
                  weights, beats too soon and past 256 in a line, CAP 0
``objects``       frame heights 4 and 5, labels reused at the next frame and two
                  lines later, a close burst at a frame start, and a flush written
                  while an object's last three pixels are still in flight
``panel``         panel-set changes at frame starts with pixels in flight
``port_resets``   ``cfg_rst_n`` and ``raw_rst_n`` in mid-traffic, accesses right after;
                  a port reset while a Gram read waits in the core, then a write
                  in the first cycle after it
``registers``     register and spectra-table traffic during processing
``scrambled``     random Gram entries of both signs with bright pixels
``stalls``        output stalls from every queue position, stalls that end while a
                  report waits
================  ===================================================================

Besides the expected beats, the testbench checks on its own that outputs hold
while stalled, that no result leaves during reset, that every pixel result of
an object precedes its report, the pass-through delay and reset, and the
register map after its own core reset at the end of every run.

The two-lane derivative ``horsham_sue_l2`` has a sign-off bench of its own.
Its design file sets the top's ``LANES`` through the define
``HORSHAM_SUE_LANES``. Its testbench is the locked one with two
substitutions, ``bench_lanes`` set to 2 and the reset value of ``ID`` set to
0x53550200, each of which must hit exactly once, and the copy may differ from
the locked bench in nothing else (``make l2-bench-source``). The four-state
reset bench gets the same ``ID`` substitution for the derivative's routed
netlist. The cases are in ``tests/cases/l2``, built by
``model/gen_cases.py --lanes 2`` from the same case builders with ``lanes=2``
(``make l2-cases`` checks every file). A bench takes twelve runs at most, so
the design file lists ``workload``, ``backpressure``, ``core_reset``,
``close_in_flight``, ``panel``, ``port_resets``, ``registers``, ``stalls``,
``dual_retire``, ``dual_reuse``, ``order`` and ``stranded``, and the
configuration's extra bench runs ``smoke``, ``edges``, ``scrambled``,
``frame_drop`` and ``objects`` for coverage and mutants. ``make
l2-bench-cases`` builds the bench from the RTL with the design file's defines
and runs all twenty-one, the four cases of the result rules among them; CI
runs it.

Two stimuli differ from the one-lane cases. In ``port_resets`` the Gram read
starts in the middle of a line, since with two lanes both lanes are empty at
every line end, and it waits 1,090 cycles past the port reset against the
200 that its check asks for. In ``stalls`` the output stall ends one cycle
earlier, so that the labelled drop still meets the waiting report's load at
the same edge. No check was changed.

The model carries the dispatcher's rules of both releases. The locked
one-lane folder's ``dual_retire`` and ``dual_reuse`` are built under release
1.4's rules (``RELEASE_14_RULES``), so they describe release 1.4's dispatcher
with the present solver arithmetic, and ``make cases`` checks them as such.
Every case is checked by the model for result order: no pixel result may
leave after a result of a later line or frame. Three cases were written for
the findings of the design reviews. Each asserts that release 1.4's rules
show its fault. ``order`` runs at a CAP of 12, at which its slow pixels are
still sweeping when the next frame's first pixel retires:

==============  ==================================================  ==============================================
case            what it holds                                       first wrong beat on the earlier RTL
==============  ==================================================  ==============================================
``order``       the next frame's first pixel retires while the old  release 1.4: pixel result 30 at edge 11316, x
                frame's last waits in a result register behind an   13 y 1 where x 14 y 1 is due
                output stall (D1)
``stranded``    one pixel of 56 sweeps among pixels of two; the     release 1.4: pixel result 11 at edge 10068, x
                pixels after it go to the idle lane (D3)            12 y 0 where x 11 y 0 is due
``frame_drop``  a frame dropped whole leaves the next with the      release 1.4: pixel result 8 at edge 10420, x 2
                stalled frame's line number and parity (E1)         y 0 where x 0 y 0 is due; ``92252d2``: the
                                                                    same at edge 10436
==============  ==================================================  ==============================================

``make l2-compare-r14`` builds release 1.4's RTL with that release's bench,
its lane replaced by the present one, which differs only by the rounded
residual update, and shows all three failing there; ``frame_drop`` on ``92252d2`` was run by hand
on the same bench. All twenty-one cases pass on the present RTL.

``make l2-lockstep`` compares the present RTL with the freeze, ``f98642f``,
built at ``LANES`` = 2, on ``workload``, ``order`` and ``stranded``, cycle for
cycle.

Against release 1.4's derivative with the present lane on the workload,
``make l2-compare-r14`` matches the 1,024 pixel results by pixel and traces
each difference with the model run under each rule alone:

=========================  =======  ==========================
differ in                  pixels   traced to
=========================  =======  ==========================
cycle                      294      idle-lane release (D3)
order                      165      idle-lane release (D3)
value                      1        idle-lane release (D3)
=========================  =======  ==========================

Cycles move by -112 to +95, -30.6 on average. The value that moves is the
pixel x 127, y 0 of the second frame: release 1.4 retired it early (flags
10) because three pixels waited, and release 1.5, with a shorter queue, runs
it to the cap (flags 2). The line-hold rule changes no beat of the workload,
whose output never stalls. Both RTL traces equal the model's, cycle for
cycle, under their own rules.

The fourth design review's thirteen probes (panel change with both lanes
busy, core and port resets with both result registers full, stalls across
line and frame ends, ``CAP`` 0 and 1, ``THRESHOLD`` 0, Gram accesses with
both lanes busy) pass on the present RTL against the present model. They
were run by hand and are not kept in the project.

Result rules
------------

The bench compares every beat with the model, so a fault that the model
shares passes it. Four cases are therefore also held to the interface itself
by ``scripts/check_result_rules.py``, which reads a case's stimulus and the
bench's trace of every beat (``+trace``) and uses no expected result. It
replays the projection b of every accepted beat with the model's registration
and projection functions, and takes G from the case's Gram writes. Each pixel
result is given the beat of its column, line and label whose b its
abundances fit best, among the beats that keep the result order. A beat
without a result was dropped, or lost at a core reset if it can still have
been in flight there, and the gap flags must agree with the drops.

==========  ===================================================================
rule        what must hold
==========  ===================================================================
converged   at a pixel flagged converged, every step of one more exact pass of
            coordinate descent, the clamped (b - G x)_j, is under THRESHOLD
            plus 4 LSB
objects     a report's COUNT and SUM are those of its label's next pixel
            results, which lie in one frame and in lines that the label fills
            without a gap
partial     a report carries partial if its frame lost a labelled pixel before
            the earliest edge that can have loaded the report, and not if the
            frame lost none before the report left; a drop between the two
            decides nothing
flush       the partial rule, on the reports of a flush
==========  ===================================================================

===================  ==========================================================  =========
case                 stimulus                                                    rule
===================  ==========================================================  =========
``converged_steps``  eight overlapping unit-norm spectra, THRESHOLD 2, CAP 63,   converged
                     twelve one-line frames of 16 equal beats, the last twelve
                     of each 1,100 cycles apart
``grown_records``    fourteen one-line frames under a stall of 8,644 cycles;     objects
                     after a core reset, forty lines with label 50 on even
                     lines under a stall of 4,500 cycles
``partial_frames``   sixty one-line frames of 16 beats with ``res_ready`` high;  partial
                     after a core reset, 64-beat one-line frames with the
                     output stalled across frames 2 to 4; after another,
                     16-beat one-line frames labelled at x 0 to 3 under a
                     stall of 1,500 cycles, so that a frame without labelled
                     drops grows its record into the next
``flush_partial``    two 64-beat lines whose labels 9 and 10 lose pixels to a    flush
                     stall, closed by a flush
===================  ==========================================================  =========

Each case is built for both lane counts. ``make rule-cases``, ``make
l2-rule-cases`` and ``make eco-rule-cases`` build the bench of one lane, of
two lanes and of the late change, run the four cases with a trace, and
require both the bench's verdict and the rules, each case with at least one
beat under its own rule. ``make rule-descent`` requires the converged rule to
pass on descent with exact residuals from every beat of ``converged_steps``
and to fail on the step that floors each product.

The pixels after a grown record's first line are left out of the objects
(plan, Line records), and their results leave with their labels, so the trace
alone cannot tell them apart. The check therefore runs the model on the
case's stimulus and takes from it which beats grown records left out. A
report's pixels are then its label's next pixel results among the others,
and a labelled beat left out counts as a drop for the partial rule. Every
other input of the check comes from the stimulus and the trace.

On the present RTL the bench and every rule pass on all four cases with both
lane counts and with the late change. With one lane, ``converged_steps``
checks 182 converged pixels, whose largest remaining step is 3.4 LSB against
THRESHOLD 2 and whose worst distance from the optimum is 0.62%, and
``grown_records``, ``partial_frames`` and ``flush_partial`` check 37, 222 and
2 reports. ``make rule-cases-before`` runs the four cases on the RTL before
the mends (``5c3386d``), against that RTL's own model so that the bench plays
each case to its end, with no beat left out, and requires each case to fail
its own rule. It does:

===================  =========  ====================================================
case                 rule       on ``5c3386d``
===================  =========  ====================================================
``converged_steps``  converged  90 of 90 converged pixels fail; largest remaining
                                step 160.5 LSB, 4.34% from the optimum
``grown_records``    objects    2 of 39 reports join two objects
``partial_frames``   partial    135 of 219 reports wrong: 132 lack partial after a
                                drop, 3 carry it with no drop
``flush_partial``    flush      both flush reports lack partial
===================  =========  ====================================================

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
the draw is not the same in every run. The testbench caught 29 of 30 and 16
of 20 in ``route-9``, 29 of 30 and 17 of 20 in the clean-checkout run of
both revisions, and 29 of 30 and 17 of 20 on the mended RTL in the base's
whole run on ``route-34``, whose survivors are the ``line_buffer``,
``pixel_input``, ``gram_fetch`` and ``solver_lane`` ones below. The grade's
whole run on ``g143-4`` drew the same and left the same four, and the
derivative's on ``l2-31`` caught 29 of 30 and 18 of 20 and left the
``line_buffer``, ``pixel_input`` and ``gram_fetch`` ones. The survivors change nothing at the ports:

* ``line_buffer``, a slot's read enable stuck at 1: the extra read only
  rewrites that slot's capture register while it holds the current line, and
  every later use reads it again first.
* ``pixel_input``, a bit of the clear address inverted: the clear visits all
  256 addresses in another order and ends in the same cycle.
* ``gram_fetch``, the table-start guard stuck open: a table access can repeat in
  the next cycle, which rewrites the same word or repeats the read while every
  lane is empty.
* ``projection``, the multiplicand load window stuck open (``route-9`` only):
  the extra loads before phase 8 are overwritten before the first product.
* ``solver_lane``, the ``stalled`` flag never reset (the clean run, and
  ``eco-2``): it is read only while the lane is busy, and the take that makes
  the lane busy clears it, so its value after reset never reaches a port.

Release 1.5's derivative bench, in ``make l2-bench``, caught 29 of 30
mutants and 16 of 20 in control logic (28 and 16 by its own twelve runs
alone, which is what a release counts), and covered 100% of lines and 98.5%
of branches (99.8% and 97.8% alone). With ``close_in_flight`` among the
twelve and ``objects`` moved to the extra bench, the same draw gives 29 of
30 and 17 of 20 (28 and 17 alone), and the twelve alone still cover 99.8%
of lines and 97.8% of branches; no drawn mutant is caught by ``objects``
alone. Four survivors are those argued above (``line_buffer``,
``pixel_input``, ``gram_fetch``, ``solver_lane``).

The fifth survivor of release 1.5 reaches the ports. In
``line_records`` the match of lane 0's retirement to record 3 in the
in-flight count is stuck at 1, so that count runs down every cycle and
passes 0 once in 16 cycles. The close scan of record 3 can then start within
16 cycles of the next line's first beat, before the line's last pixel has
retired. An object whose only pixel on that line is still in a lane keeps the
previous line's record in its entry, so the scan closes it. It is reported
without that pixel and ahead of its result, and the pixel then opens a new
object with a report of its own. No earlier case has such an object at a
line end, and all sixteen pass with the mutant.

``close_in_flight`` holds one at each of seven line changes, which meet every
record number. Labels 1 to 8 each have four fast pixels on one line and a
slow last pixel on the next. For labels 1 to 7 that pixel's result leaves
180 cycles after the following line starts. The model checks that each label
is reported once, with five pixels, after that pixel's result. With the
mutant the bench fails at an unexpected report of label 2 with four pixels,
19 cycles after line 3 starts. The same mutation, applied to a copy of the
RTL in each of its eight forms (each lane and record), was run on every case:
``close_in_flight`` fails all eight, and the sixteen other cases fail the six
on records 0 to 2 and pass the two on record 3.

Coverage
--------

CI runs sign-off's coverage check with the bench. On the frozen RTL the bench
covers 99.4% of lines and 97.9% of branches, against 90% for each (the
base's whole run on ``route-34``).

Lockstep
--------

The RTL is frozen at ``f98642f``, after the mends of the solver's residual
update and the object unit. The first frozen candidate, ``d35801a``, gives
other abundances on the workload, since its residuals drift, so it is no
longer the reference. ``make lockstep`` builds the testbench on
that commit's RTL and on the current one, runs the sustained workload with a
trace of every transferred output beat, and requires the two traces to be
equal, cycle for cycle (1,066 beats). ``make lockstep-bad`` moves one beat of
the current trace a cycle later and must see the comparison fail. CI runs
both.

Speed grade
-----------

The 143 MHz grade runs the base's RTL, cases and locked testbench at
``+period_ns=6.975``, twelve runs in its design file (the workload,
``smoke``, ``backpressure``, ``core_reset``, ``edges``, ``objects``,
``panel``, ``port_resets``, ``registers``, ``scrambled``, ``stalls`` and
``partial_frames``), and
CI runs that bench (``make g143-bench``). The workload then prints
2.2401 Mpixel/s against at least 2.24. ``make g143-lockstep`` runs the
workload at the grade's period on the frozen RTL and on the grade's RTL with
its design file's defines (none in this release) and requires every output
beat in the same cycle (1,066 beats). The grade's mutants and coverage
(``make g143-mutants``) are those of the base's RTL and are not in CI; the
grade's whole sign-off run on ``g143-4`` (run notes, The residual update
and the object unit mended) gave 99.4% of lines, 97.9% of branches, and 29
of 30 and 17 of 20 mutants caught, with the same survivors as the base's
argued ones.

Routed netlist
--------------

Two short simulations run the final netlist with the kit's cell and SRAM
models, in four states and without delays.

* ``make scan-shift`` traces the ten chains in the netlist, shifts a pattern
  through each with ``scan_en`` high and compares every bit that comes out
  (3,639 on ``route-9``). ``make scan-shift-bad`` cuts one flop out of chain 3
  in a copy of the netlist and must see it fail.
* ``make reset-x`` starts every flop unknown, applies the three resets, writes
  the tables and runs two short lines with two objects. It fails if any
  control output (``res_valid``, ``raw_out_valid``, ``cfg_ack``, and the kind
  and flags of a valid result) is unknown after its reset has acted.
  ``make reset-x-bad`` removes the reset of one ``THRESHOLD`` flop in a copy of
  the netlist and must see an unknown ``res_valid``.

Sign-off's gate simulation check also runs the bench on the synthesized and
final netlists from random and all-ones starts.

Late change
-----------

The revision with the late change is verified from patches, so the frozen
RTL, model and testbench stay as they are. ``eco/rtl.patch``,
``eco/model.patch`` and ``eco/tb.patch`` are applied to copies by
``make eco-sources``. The patched model builds the cases whose stimulus or
results differ from the base revision's into ``tests/cases/late_change/``, and
``make eco-cases`` regenerates and compares them. Only three base cases
differ, and only in register reads (the ID revision byte, and the SHIFT that
``registers`` writes). The ``late_change`` case runs four frames with a cap of
12 under queue pressure, with SHIFT at 1, 7 (two thresholds) and 0:

=====  =========  =====  =========  ======  ==================================
SHIFT  THRESHOLD  early  converged  capped  early retirement refused
=====  =========  =====  =========  ======  ==================================
1      48         39     6          0       3 (2 retire early later, 1 capped)
7      2          42     2          2       2 (both capped)
7      1024       13     35         0       none
0      48         41     7          0       none
=====  =========  =====  =========  ======  ==================================

One pixel has a sweep maximum of exactly T << SHIFT under pressure, T << 7
needs 18 bits at a THRESHOLD of 1024, and two output stalls hold the lane.
Running the base model on the same stimulus changes 29 expected lines.

``make eco-bench`` runs sign-off's bench, coverage and mutant checks on the
patched RTL with twelve runs: the eleven base cases, three with their revised
stimulus, and ``late_change``. They pass. Mutants are drawn afresh from the
patched RTL, and the bench catches 29 of 30 and 17 of 20 on the form of
release 1.3 as on that of 1.2. The survivors are the ``line_buffer``,
``pixel_input``, ``gram_fetch`` and ``solver_lane`` mutants above.

``make eco-lockstep`` requires the workload's
1,066 beats from the patched RTL with SHIFT at 0 in the frozen RTL's cycles.

Release 1.3 restructured the loose test for the spare cells (the plan's
section on the late change). Three checks tie the new form to the old one
and to the rule:

* ``make loose-proof`` proves, with Yosys's SAT solver over two time steps,
  that the candidate tests registered in the step's first cycle, picked as the
  lane picks them in the second, equal ``|d| < T << SHIFT`` on the clamped
  step of the first cycle, for every value of the lane's inputs and flops. It
  assumes that the copied bound holds what the current THRESHOLD and SHIFT
  give, and that the register file's ``T - 1`` and ``T = 0`` match THRESHOLD.
  A second proof, by induction from reset, shows that they always do.
  ``make loose-proof-bad`` must fail both, on a non-strict compare of a
  negative ``r_j`` and on a copy of ``T - 2``, each with a counterexample.
* ``make eco-lockstep-forms`` builds release 1.2's revision (the patches of
  ``2fb85f1``) beside the current one and compares their beats on the
  workload and the four late-change cases, each as committed and with every
  ``SOLVER`` write forced to SHIFT 0, 1, 3 and 7 (25 runs). The patched model
  gives each copy's expected results, so both benches must pass on every
  run. All 25 are equal, cycle for cycle. ``make eco-lockstep-forms-bad``
  moves one beat a cycle late and must fail.
* ``make eco-bench-lanes2`` runs the twelve bench runs at ``LANES`` = 2. The
  committed cases are made for one lane, so the patched model builds each
  again for two lanes, and its stimulus must equal the committed one but for
  the read data. All twelve pass. Two cases lose what they exist for at two
  lanes, which the target lists: in ``late_change`` the SHIFT 0 and SHIFT 1
  settings retire no pixel early under pressure, and in ``port_resets`` the
  Gram read waits 67 cycles past the port reset, not the 200 that the case
  asks for.

CI runs all of them. None of the cases puts a negative ``r_j`` at exactly
``T << SHIFT``, so a non-strict compare there passes every bench and
lockstep run and only the proof catches it. This is a weakness of the cases,
not of the proof.

The layout ECO's patch is computed by ``scripts/eco_patch.py``, which also
checks it before writing it: the base netlist with the patch applied is
simulated against the revision's synthesized netlist on 24,576 patterns,
SHIFT zero and non-zero, and every register input, clock-gate enable, SRAM
input and output port must agree. That is random simulation, not a proof.
The proof is sign-off's equivalence check of the revision's final netlist
against its synthesized netlist, which passed on ``eco-1`` and ``eco-2``.

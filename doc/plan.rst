Horsham-SUE block plan
======================

Horsham-SUE registers and unmixes the spectral pixels of an imaging flow
cytometer. The sensor front-end delivers one pixel every 64 core cycles: sixteen
12-bit spectral channels and an 8-bit object label. The block aligns each
channel against three buffered lines, projects the aligned pixel onto eight
reference spectra, and solves for eight non-negative abundances by coordinate
descent in a solver lane. Abundances leave on a valid/ready stream. An object
unit sums the autofluorescence abundance of each segmented object and reports
it when the object closes. A 128-bit raw stream crosses the block on its own
clock for the frame store.

The block is one flat level in IHP SG13G2 with 15 SRAM macros. The core clock
is 133.12 MHz (7.512 ns), which gives 2.08 Mpixel/s at 64 cycles a pixel, or
256-pixel lines at 8.125 kHz.

This document is the specification. Port and register behaviour is in
the interface specification, which is complete enough to verify from. The reference model
in ``model/`` follows both.

Data flow
---------

.. code-block:: text

   pix_* -> pixel_input -> line_buffer (12 SRAMs) -> registration -> projection (spectra SRAM)
         -> dispatcher queue -> solver_lane x LANES (Gram SRAM via gram_fetch)
         -> result_output -> res_*
                          \-> object_unit (object SRAM) -> result_output

   raw_in_* -> raw_pipe stage 1 (west) -> raw_pipe stage 2 (east) -> raw_out_*
   cfg_*    -> cfg_clk port registers -> synchronizers -> register_file (core)

Number formats
--------------

We use the following formats throughout. All arithmetic is two's complement,
and every shift right of a signed value rounds towards minus infinity (floor).

================  ======  =========================================================
quantity          bits    format
================  ======  =========================================================
raw sample        12      unsigned integer
weight            6       unsigned, w / 64
aligned sample s  14      unsigned, 2 fraction bits (LSB = 1/4 sample)
spectrum A[c][k]  16      signed Q1.15
Gram G[k][j]      16      signed Q1.15, diagonal ignored and taken as exactly 1
projection b_k    24      signed, LSB = 1/4 sample
residual r_k      26      signed, 2 fraction bits (LSB = 1/16 sample)
abundance x_k     16      unsigned, LSB = 1/4 sample, saturates at XMAX = 65535
step d            17      signed, LSB = 1/4 sample
threshold T       16      unsigned, compared with the magnitude of d
object sum        26      unsigned, saturating
object count      16      unsigned, saturating
================  ======  =========================================================

Q1.15 cannot hold 1.0, which is why the Gram diagonal is implied. The residuals
never overflow for tables within range: ``|b| < 2^20`` and each of the seven
off-diagonal products is below ``2^16``, so the 24 integer bits keep more than
two guard bits and the residual update needs no saturation.

Pipeline
--------

Frame geometry
~~~~~~~~~~~~~~

A beat with ``pix_sof`` starts a frame at line 0, x 0. A beat with ``pix_sol``
(and no ``pix_sof``) starts the next line at x 0. Any other accepted beat is the
next pixel of the current line, x + 1. A line holds 16 to 256 beats, and a frame
holds any number of lines. Lines are nominally 256 beats. The lower limit of 16
keeps the pixels in flight within two lines, which the object unit's line
tracking relies on. Lines shorter than 64 beats can let the close scans fall
behind, which holds pixels in the dispatcher and can cause drops.

Beats are accepted at most once every 64 cycles. A beat with ``pix_valid`` less
than 64 cycles after the previous accepted beat, and a beat that would take x
past 255, is ignored and sets the sticky ``FRAMING`` status bit.

After a core reset the pixel port ignores every beat until the memory clear has
finished and a beat with ``pix_sof`` arrives. That beat is accepted as line 0, so
no result ever carries coordinates counted from the middle of a frame.

Each accepted beat is stamped with its frame parity, toggled by every
``pix_sof`` beat, and with its line record, the record's frame bit ``F`` and
whether it is excluded from the objects (see the object unit).

The panel set for a frame is the ``PANEL`` field of ``CONTROL`` as read when the
frame's ``pix_sof`` beat is accepted. Every pixel of the frame carries it.

Line buffer and registration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Twelve 256x48 SRAMs hold three line slots of four channel groups. Group g holds
channels 4g to 4g + 3, channel 4g + i in bits 12i + 11 to 12i, at address x.
Line y is written into slot ``y mod 3``, counted by a slot pointer that is reset
to 0 by ``pix_sof`` and advanced by ``pix_sol``.

For each pixel the line buffer writes the current pixel into its slot and reads
address x of the two older slots (lines y - 1 and y - 2), eight reads and four
writes on twelve distinct macros. The words read for the previous pixel are kept
as the column x - 1, and the previous beat of the current line is kept likewise,
so the registration unit has a 3 x 2 window of every channel in registers.

Registration then processes one channel a cycle. Channel c has a line offset
``L_c`` in {0, 1} and weights ``WX_c`` and ``WY_c``. Its taps are

* ``P00`` line y - L - 1, column x - 1; ``P01`` line y - L - 1, column x;
* ``P10`` line y - L, column x - 1; ``P11`` line y - L, column x.

A column below 0 is replaced by column 0, and a line below 0 by line 0 of the
same frame. Edge taps are chosen from x and y, never from SRAM contents. Lines
may differ in length. A tap past the end of the line above reads that slot's
word at x, left by an older line, or zero after the clear. The aligned sample is

.. code-block:: text

   top = P00 * (64 - WX) + P01 * WX
   bot = P10 * (64 - WX) + P11 * WX
   s   = (top * (64 - WY) + bot * WY) >> 10

which is at most 16380 and fits 14 bits.

Projection
~~~~~~~~~~

Projection forms four products a cycle, so each channel takes two cycles, one
for components 0 to 3 and one for 4 to 7, and a pixel takes 32 cycles. The
spectra SRAM word for panel p, channel c and half h is at address
``32p + 2c + h`` and holds ``A[c][4h + i]`` in bits 16i + 15 to 16i. The sums
keep full precision and are scaled once:

.. code-block:: text

   b_k = (sum over c of s_c * A[c][k]) >> 15

A register-port access to the spectra table takes a cycle in which projection
does not read it. There are 32 such cycles in every pixel.

Pipeline latency
~~~~~~~~~~~~~~~~

The pixel pipeline is paced by a counter started by the accepted beat, so its
latency is fixed. A beat accepted at clock edge e reaches the dispatcher at edge
e + 48. Registration and projection finish by about edge e + 40.

Dispatcher and lanes
--------------------

Cycle rules
~~~~~~~~~~~

The rules below are exact, because the early-retire rule makes results depend
on queue occupancy. Each rule reads the state as it stands in a cycle (after
the previous edge) and changes it at the edge that ends the cycle.

The lane step counter counts cycles modulo 16. It reads 0 in the first cycle
after the core leaves reset (two edges after the first edge at which ``rst_n`` is
sampled high) and advances every cycle. Cycles with an even count are cycle A
of step ``count / 2``, odd counts are cycle B. A sweep is the 16 cycles from
count 0 to count 15. All lanes share this counter.

#. Push. A pixel that reaches the dispatcher at edge n is pushed into the queue
   if the queue held fewer than six entries in the cycle ending at n. Otherwise
   it is dropped: ``DROP_COUNT`` advances, the next pixel result loaded into the
   output register after edge n carries the gap flag, and a labelled pixel sets its frame's
   drop flag in the object unit.
#. Staging. Each lane has a staging register. At an edge where the queue is not
   empty and some staging register is empty, the queue head moves to the
   lowest-numbered empty one, if the head may be released. At most one entry
   moves at an edge. The head may be released when

   * its panel set equals the lanes' panel set,
   * its line record is one or two after the last scanned record, modulo 4
     (see the object unit), and
   * with ``LANES`` = 2 only: no lane or staging register holds a pixel of an
     earlier line.

#. Panel switch. At the edge ending count 13, if every lane and staging
   register is empty and the queue head's panel set differs from the lanes'
   panel set, the lanes' panel set takes the head's. The Gram column for step 0
   is fetched during counts 14 and 15, so a switch can't be later.
#. Retire and refill. At the edge ending count 15, each busy lane completes a
   sweep: its sweep count s advances and its sweep maximum m includes step 7.
   The lane retires if its result register is empty, the object FIFO has at
   least ``LANES`` free entries, and one of these holds:

   * converged: m < T;
   * cap: s >= CAP;
   * early: s >= 3 and W >= 3, where W is the number of queue entries plus full
     staging registers in the cycle ending at this edge.

   A lane that retires, or was empty, takes the pixel in its staging register,
   if there is one, and starts it at step 0 with ``r = b << 2`` and ``x = 0``. A lane
   that would retire but finds its result register full or the FIFO short holds
   its pixel, r, x, s and m unchanged. At each later count 15 it applies the
   whole test again with the held s and m and the current W. If no rule holds
   any more (W has fallen), it resumes sweeping.

A pixel with m < T carries the converged flag alone. A pixel that retires by
the cap or early rule without m < T carries the capped flag. The early flag
marks the early rule, so it is set only when s < CAP.

Solver step
~~~~~~~~~~~

A lane holds one pixel as residuals ``r[8]``, abundances ``x[8]``, the sweep
count and the sweep maximum. Step j takes two cycles:

* cycle A: ``d = clamp(r_j >> 2, -x_j, XMAX - x_j)``; register d (one copy for
  each multiplier) and note whether ``|d| < T``;
* cycle B: ``x_j += d``; ``r_j -= d << 2``; for every k other than j,
  ``r_k -= (d * G[k][j] + 2^12) >> 13``.

Here r counts in its own LSB, a quarter of the abundance LSB, so d is the
integer part of r_j and every product is rounded to the nearest residual LSB.
We need both the fraction bits and the rounding. A floor at the abundance LSB
leaves every product's error on the same side, and the kept residual then
drifts from ``b - G x`` until lanes stop far from converged.

The Gram column j arrives from ``gram_fetch`` one step ahead, already
Booth-encoded. The Gram SRAM word for panel p, column j and half h is at
address ``16p + 2j + h`` and holds ``G[4h + i][j]`` in bits 16i + 15 to 16i.
Cycle B is the block's critical loop. A third cycle is not allowed, because it
would cut throughput by a third. Residuals in carry-save form are the
cycle-exact fallback if cycle B cannot close.

A register-port access to the Gram table waits for a cycle in which no lane
and no staging register holds a pixel, outside counts 12 to 14, in which the
next sweep's first column is read. During acquisition that can take until
the end of a frame, so Gram tables are written between acquisitions.

Queue bound
~~~~~~~~~~~

With ``LANES`` = 1 and ``res_ready`` high the queue holds at most five entries,
so six never drops. A pixel arrives every 64 cycles or more, and a sweep takes 16.

* While W < 3 the queue and staging hold at most two pixels.
* Once W reaches 3, the lane retires its pixel at the first boundary at which it
  has done three sweeps, at most 48 cycles after it started, and takes the next
  at once. Each later pixel is served in three sweeps (48 cycles) against 64
  cycles between arrivals, so W falls by one every three pixels or so.
* W reaches 3 while the lane is working on a pixel that started when W was at
  most 2. That pixel needs at most three more sweeps, in which at most one
  pixel arrives, so W reaches at most 4.
* A panel-set change holds the new set's first pixel until the lane is empty at
  count 13. The lane retires its last old pixel within three sweeps and idles
  at most one more sweep, 64 cycles in all, so one more pixel can arrive: W is
  at most 5.

With ``LANES`` = 2 the same argument gives at most 4. The workload bench reports
the high-water mark (``QUEUE_MAX``) and fails if any pixel is dropped.

Object unit
-----------

Entries
~~~~~~~

Label 0 is background and never touches the object SRAM. Each other label has
one 48-bit entry at its own address.

========  ========  ====================================================
bits      field     meaning
========  ========  ====================================================
25:0      SUM       saturating sum of abundance x_7 (autofluorescence)
41:26     COUNT     saturating pixel count
42        VALID     the entry holds an open object
43        SAT       SUM or COUNT saturated
44        F         frame bit of the object's records
46:45     TAG       line record of the object's latest pixel
47        (zero)
========  ========  ====================================================

The twelve line buffers and the object SRAM are written to zero in the 256
cycles after a core reset, so no read ever returns an unwritten word. The
spectra and Gram SRAMs are not cleared, and their contents survive a core
reset.

Line records
~~~~~~~~~~~~

Pixels are grouped into line records, numbered modulo 4. Normally a record is
one line. Every accepted beat is stamped with the current record, and the
block counts the pixels of each record that are still in flight (accepted but
not yet retired or dropped).

A line is complete when the next line's first beat (``pix_sol`` or ``pix_sof``)
is accepted. The current record then becomes pending and the next record
starts, unless two records are already pending. In that case the record
grows by the next line. A record that ends before a ``pix_sof`` beat, and a
record that has grown, is marked as ending its frame. After reset the current
record is 0 and record 3 counts as scanned.

A pending record's close scan starts when every pixel of it has left the
lanes, the previous record's scan has finished, and the object unit is idle. The
scan visits labels 1 to 255 and closes each valid entry except

* entries of the next record (their pixels may retire during the scan), and
* entries of this record, unless the record ends its frame.

A close emits one report and clears the entry. A scan takes 1,020 cycles,
against 16,384 cycles of a nominal line.

The dispatcher releases a pixel only if its record is one or two after the
last scanned record. Open entries during the scan of record k therefore belong
to records k - 1, k and k + 1 only, so two bits of tag tell them apart. In
normal traffic nothing waits on a scan. A long output stall holds pixels in the
dispatcher instead, and the scans catch up when it ends.

Records grow past one line only when scans fall behind, which needs an output
stall long enough to drop pixels, or lines shorter than 64 beats. A grown
record can span lines and frames that its tag and ``F`` cannot tell apart, so
only its first line takes part in the objects:

* The beat that grows a record, and every later beat of that record, is
  excluded. An excluded pixel is queued, solved and delivered like any other,
  with its label, but it never updates the object SRAM. A labelled one sets
  the drop flags of its frame when it is counted in flight (see Drops).
* Each record has a frame bit ``F``. A record that starts with a ``pix_sof``
  beat, or after a grown record, takes the other value than the record before
  it. Every other record keeps it, so in normal traffic ``F`` is the frame
  parity, and the first frame after reset has ``F = 1``.
* A grown record is scanned as ending its frame, so the entries of its first
  line close with its own scan.

An update never joins two objects, with either lane count, for these reasons.
Only pixels of a record's first line update, so an entry with tag r holds
pixels of r's first line.

* An update of record r finds open entries of records r - 2 to r only. Entries
  of r - 3 are closed by the scan of r - 2, which completes before r is
  released. No entry of r + 1 exists yet, because pixels retire in record order
  (one lane in input order, two lanes one line at a time).
* An entry of record r holds pixels of the pixel's own line.
* An entry of record r - 1 with the same ``F`` holds pixels of the line just
  before in the same frame, because r - 1 then has not grown and r starts at
  the ``pix_sol`` beat that ends r - 1's only line. After a frame start or a
  grown record, r has the other ``F``, and the entry is reported (reused)
  before the new object starts.
* An entry of record r - 2 is never current. Its object is reported (reused)
  or closed by the scan of r - 1.

Drops
~~~~~

A dropped pixel counts as finished for its record. A labelled pixel is lost
to the objects when it is dropped or excluded. Both happen before the next
beat is accepted, so every loss belongs to the current frame. Each record
keeps a drop flag for the frame of its first line, and a report takes the
flag of its entry's record as the partial flag. A frame that starts with an
excluded ``pix_sof`` beat has no record until the first line start after the
grown record, and a separate flag stands for it until then. The flags change
at these edges, in this order of priority:

#. When a flush completes and no labelled pixel was lost since it started,
   every flag clears.
#. A labelled loss sets the flag of every record of the current frame, or the
   separate flag. An excluded ``pix_sof`` beat sets the separate flag if it is
   labelled and clears it otherwise.
#. A record that starts with a ``pix_sof`` beat clears its flag. Any other
   record takes the separate flag if its frame started inside the grown
   record before it, and the flag of the record before it otherwise.

A report therefore carries partial exactly when a labelled pixel of its
object's frame was lost at an earlier edge and no flush has cleared the flags
since. The flag is conservative: it marks every object of the frame that
closes after the loss, not only the lost pixel's own.

Operations
~~~~~~~~~~

The object unit does one operation at a time. Each operation takes exactly four
cycles (read, capture, compute, write), and the next can start in the fifth. An
operation that has to emit a report waits in its fourth cycle until the report
register is free. Updates come first, scan steps second. An update starts at
the first edge after its pixel's retire edge at which no operation runs or the
running one ends. A close scan's first step starts likewise, once its record
has no pixel in flight and no update waits. A report enters the report
register at the edge that ends its operation's fourth cycle, or later while
that register is full.

* Update, from the two-entry object FIFO, for a retired pixel with a non-zero
  label that was not excluded. The entry is current for the pixel if it is valid, its F equals the
  pixel's, and its tag is the pixel's record or the one before. A current entry
  adds x_7 to SUM and 1 to COUNT, and takes the pixel's record as its tag. An
  entry that is valid but not current is reported (reused flag) and then
  restarted with this pixel alone. An empty entry starts with this pixel.
* Scan step, of the running close scan or flush, one label.

With ``LANES`` = 2 the release rule also keeps every lane on one line at a time,
so an update never meets an entry of a later record or frame than its own
pixel.

Flush
~~~~~

A write of 1 to ``CONTROL.FLUSH`` requests a flush. It waits until no pixel is
in flight, the object FIFO is empty and no operation is running, then closes
every valid entry with the flush flag. Its reports carry the partial flag like
any other, and the drop flags clear as it completes (see Drops). A close scan
that was running completes first. ``STATUS.FLUSH_BUSY`` is high from the write
until the flush's last report has left the output register. A flush requested
before a pending flush starts is merged with it, and one requested while its
scan runs follows it.

Results
-------

The output register ``res_*`` is loaded when it is empty or transfers at that
edge (``res_valid`` and ``res_ready`` both high). Its sources, in priority: lane
0's result register, lane 1's result register, the object unit's report
register. A lane's result register is freed when the output register takes it.
Pixel results therefore always win over reports, and the close scan waits.
Every pixel result of an object reaches the output register before the
object's report, because the update that could report it is queued behind the
pixel result.

Reset
-----

Each of the three domains has its own active-low reset.

* ``rst_n`` is synchronized in two stages, for assertion as well as release.
  The synchronized level first clears every SRAM enable register at one edge,
  and drives the core's asynchronous resets one edge later. A reset that falls
  during a table write therefore cannot change an SRAM's address or data
  inside the cycle in which its write enable is captured. ``rst_n`` must stay
  low for at least four ``clk`` cycles.
* ``raw_rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released
  through two-stage synchronizers of their own clocks.
* ``scan_mode`` bypasses all three synchronizers, so that reset is
  controllable in test.

The effect of each reset alone:

==============  ====================================================================================
reset           effect
==============  ====================================================================================
``rst_n``       Pixels in flight, the queue, lanes, objects and results are lost; configuration
                registers return to their reset values; spectra and Gram tables are kept; the
                line buffers and object SRAM are cleared; the pixel port opens at the next
                ``pix_sof`` after the clear. The pass-through stream is unaffected. A register
                access already acknowledged completes with its data; any other is performed
                after the reset ends (see the interface specification, Resets at the ports).
``raw_rst_n``   The two pass-through stages drop their valid bits; ``raw_out_valid`` is low.
                Beats sampled at the first two ``raw_clk`` edges after the release are lost,
                and every later beat passes. Nothing else is affected.
``cfg_rst_n``   The port registers and ``cfg_ack`` clear. An access in progress in the core
                completes there. A request still high after the release is performed once
                the core is idle, a second time if the core had already performed it. An
                access that the host gives up, its ``cfg_ack`` not yet risen, may or may not
                have been performed. Configuration and processing are unaffected.
==============  ====================================================================================

Clocking
--------

===========  =========  ===================================  ====================
clock        period     domain                               sinks (estimate)
===========  =========  ===================================  ====================
``clk``      7.512 ns   everything but the two below         4,900 flops, 15 SRAMs
``raw_clk``  6.024 ns   ``raw_pipe``                         258 flops
``cfg_clk``  20 ns      ``cfg_*`` port registers             about 110 flops
===========  =========  ===================================  ====================

The clocks are asynchronous to each other. The only crossings are between the
register port's ``cfg_clk`` registers and the core:

* ``cfg_clk`` to ``clk``: the forwarded request level through a two-stage
  synchronizer; address, write flag and write data as held data qualified by it.
* ``clk`` to ``cfg_clk``: the acknowledge and busy levels through two-stage
  synchronizers; read data as held data qualified by the acknowledge.

Held data is stable for at least two cycles of the receiving clock before its
qualifier arrives. Each such path carries a maximum delay of one period of the
faster clock (7.512 ns) and no hold check, and the constraints give that reason.

Clock gates are instances of ``sg13g2_slgcp_1`` behind a wrapper, one per
register group with an enable (window registers, queue entries, lane registers,
result registers, configuration), with the test enable on ``scan_en``.

Test
----

Every flop is a scan flop. There are ten chains: eight on ``clk``, one on
``raw_clk`` and one on ``cfg_clk``, so no chain crosses a domain. They are
stitched by location after the first global placement. Once the clock tree is
built, the registers of each clock leaf are brought together within their
chain, in the order in which the leaves first appear along it, so that only
the steps between leaves can need hold repair. In the ``shift`` mode all
clocks run at 40 ns, ``scan_mode`` is high and ``scan_en`` is high. No chain ends
on the first stage of a synchronizer.

Late change
-----------

The late change alters the early rule and ships as a second revision, built
as a metal-only ECO on the spare cells of the routed base block. Bits 26 to 24 of ``SOLVER`` hold
its 3-bit field SHIFT. In the base revision they are reserved, read zero and
ignore writes.

In the revision with the late change, SHIFT is read and written like the
other ``SOLVER`` fields and resets to 0, and ``ID`` reads 0x53550101. The
early rule of the retire test becomes:

* early: s >= 3 and W >= 3, and either SHIFT = 0 or m < (T << SHIFT).

The comparison is at 23 bits, so T << SHIFT never overflows. The converged and
cap rules are unchanged, so a pixel that the early rule no longer retires
sweeps on until it converges or reaches the cap. A held lane applies the
revised test with its held m. The flags follow the same rule as before, so an
early-retired pixel still carries the capped flag, and the early flag. A field
of zero keeps the base rule exactly, and with it the changed block must
deliver every beat of the sustained workload in the same cycle as the frozen
RTL. With a non-zero field the queue is loss-free only for a cap of about
4 x ``LANES`` sweeps or less.

The lane keeps its own bound ``M = (T << SHIFT) - 1`` (17 bits, bit 16
standing for 65,536 and above, 0 for T = 0), a flag for T != 0 and the test
SHIFT = 0, all loaded every cycle from the register file, so a write reaches
the test one cycle later. The register file prepares ``T - 1`` and the test
T = 0 as ``SOLVER`` is written, so the lane forms M by shifting ``T - 1`` left
with ones shifted in, without a carry chain. In cycle A each candidate for the
clamped step is compared with M beside the select, and no magnitude is taken:

* ``x_j <= M`` for the step that clamps at zero (the step is ``-x_j``);
* ``XMAX - x_j <= M``, that is ``~x_j <= M``, for the step that clamps at
  XMAX;
* ``r_j <= M`` for ``r_j >= 0`` and ``~r_j < M`` for ``r_j < 0``, because a
  negative ``r_j`` has ``|r_j| = ~r_j + 1``.

The three results and the two clamp flags (``r_j + x_j < 0`` and
``r_j + x_j > XMAX``) are registered at the end of cycle A, and cycle B picks
one for the sweep flag and the retire test. Neither the sum ``r_j + x_j``
nor a negation is then in series with a comparison. Each comparison is a
17-bit test against a register: one gate a bit, then a prefix tree five
levels deep. Mapped onto the two-input spare types it takes 9 gate levels
from ``r_j`` or ``x_j`` to the flop, the isolating inverter and the hold
multiplexer included (``metal-13``), against 16 for the release 1.2 form, in
which the magnitude and the sum were in series with a 23-bit comparison. The
bound takes a cycle of its own, 9 levels from ``T - 1`` and SHIFT, and so
does ``T - 1`` from the register port's held data. A second
sweep flag sits beside the first. The change adds 45 flops: three SHIFT bits
and the 17 prepared bits in the register file under the solver control
register's clock gate, and 25 in the lane on leaves of its free-running clock
and of its step gate. The solver control register's gate already drives 22
sinks, so the 20 that the change adds there fit only if its leaves keep 20
sinks free under the fanout limit of 8 in all. The tree stage splits those
leaves to four sinks or fewer, and the base's floorplan and scan check counts
the free sinks on the routed layout: ``route-34`` keeps 42 in leaves of 1, 1,
1, 3, 4, 4, 4 and 4 (``make check-floorplan-routed``), and a copy whose
leaves are filled with spare flops to the fanout limit keeps 9 and fails
(``make check-floorplan-solver-bad``).
Five leaves of 5, 5, 5, 5 and 2 would meet a limit of five sinks a leaf with
only 18 free. The floorplan leaves room beside the lane's retire
logic and the register file. In the metal-only form every new flop is a spare
flop on a leaf of the free-running clock, and the enables of the step gate
and of the solver control register's gate become spare multiplexers ahead of
the flops that they gate. The form released in 1.2, with ``T << SHIFT`` in 23
bits and the comparisons on the magnitude, delivers the same beats: the
lockstep of the two forms in ``make ci`` compares them on the workload and
the late change's cases at SHIFT 0, 1, 3 and 7.

Spare cells
-----------

The base carries spare cells, so that a change made after its layers are
committed (the late change, if the assay validation asks for it, or a change
not known yet) can be made in metal alone: the same cells in the same places,
only wires and vias changed. The set is about 3% of the cells without fill,
in a mix that builds control logic, comparators and multiplexers:
inverters, NAND2 and NOR2, AOI21 and AOI22, OAI21, MUX2, XOR2 and XNOR2,
buffers at 1x and 4x drive, a delay cell (``dlygate4sd3``) and the scan flop
with reset (``sdfrbpq``).

* Spares stand in islands on a regular grid over the standard-cell area:
  every 100 um over the solver region and every 200 um elsewhere. The solver
  region is each 100 um square in which the registers of the solver core
  (dispatcher, lane, Gram fetch) and the register file are the majority and
  number at least eight. An island whose cells would touch a macro halo or
  leave the core is dropped.
* An island holds 11 to 16 cells in two rows. Two recipes alternate from
  island to island in each region, so that the less common types come at
  half an island on average. Spare flops stand only where the island's
  square already holds at least 16 registers of ``clk`` and none that is
  held beside a port or an SRAM, so that the clock tree needs no new branch
  and the early port subtrees keep to their own registers.
* Every spare input is tied high through ``sg13g2_tiehi`` cells, at most
  eight loads each (the kit's fanout limit), and every output is open.
  Spare gates and ties are kept from repair by ``dont_touch``.
* Spare flops take ``clk`` itself, ``scan_en`` and a place in the chains like
  every other register, so the tree builder puts them on leaves of the
  free-running ``clk`` tree. Such a leaf serves any register of a change,
  because an enable can be built with a spare multiplexer.
* The spares are inserted by the placement stage, after global placement and
  before scan stitching. Every later stage keeps them.

The set comes to 1,244 spares and 371 tie cells in 103 islands
(``route-34``). The late change, made in metal on them (run ``metal-14``),
uses 502: 422 gates mapped onto the spare types, among them inverters that
isolate 28 of the 83 base nets that it reads, 35 spare buffers and 45 flops.
19 of them, none a flop, lie outside the solver region.

=================  ==============  =========  ==========================  ==========================
type               solver region   elsewhere  late change, solver region  left in the solver region
=================  ==============  =========  ==========================  ==========================
``inv_1``          132             37         98                          34
``nand2_1``        165             37         79                          86
``nor2_1``         132             19         43                          89
``a21oi_1``        99              19         29                          70
``a22oi_1``        66              0          50                          16
``o21ai_1``        132             18         67                          65
``mux2_1``         66              19         31                          35
``xor2_1``         33              0          5                           28
``xnor2_1``        33              18         5                           28
``buf_1``          33              0          7                           26
``buf_4``          33              18         24                          9
``dlygate4sd3``    33              18         0                           33
``sdfrbpq_1``      80              4          45                          35
total              1,037           207        483                         554
=================  ==============  =========  ==========================  ==========================

The mix was set from twice release 1.2's use of each type, rounded up to
whole recipes, so that half of every type would stay in the solver region
for a later change. The restructured change is not held to that: it takes
what its timing needs and leaves 16 of the 66 ``a22oi_1`` and 9 of the 33
``buf_4`` in the solver region. The mix covers the change's cells, not its
speed: in metal it misses the clock by 2.429 ns (see the run notes).

Size
----

The first synthesis of the full block, at the slow corner with every register
kept, gave 29,139 cells (6,201 registers) with ``LANES`` = 1 and 41,063 (7,302
registers) with ``LANES`` = 2. The first is 3,900 below the planned 33,000 and
the second 8,100 above, so the block ships with ``LANES`` = 1. The split by unit
comes from synthesizing each unit alone, so it adds up only roughly.

==============================================================  ==========  ==========
part                                                            plan        synthesis
==============================================================  ==========  ==========
line buffer, registration and pixel input                       5,500       6,640
projection                                                      5,000       5,660
dispatcher (six entries) and Gram fetch                         2,500       3,530
one solver lane                                                 12,000      11,030
object unit, output, register file and port, pass-through       6,000       about 2,300
total with ``LANES`` = 1                                        31,000      29,139
SRAM input hold cells added by the flow                         about 900   (layout)
==============================================================  ==========  ==========

The lane came in under its estimate because the residual update is one tree a
residual. The line buffer and registration came in over because the 3 x 2
window of every channel is held in registers.

Floorplan
---------

The outline is about 1.6:1, long west to east, between neighbours on the north
and south edges. Utilization counts cells and macros over the core, as the
placer and sign-off count it. The base's die is held at that of the RTL
freeze, within the specification's 3.69 mm2, and the floorplan script places
a fixed core of 2406.24 x 1508.22 um in it, two rows (7.56 um) from each
edge: a core derived from the netlist at 48% with three rows of margin
would make a die of 3.691 mm2. In ``route-34`` the die is 2421.36 x
1523.34 um (3,688,554 um2), and the core's rows, on the 0.48 um site grid,
span 2405.76 x 1508.22 um (3,628,415 um2) from (7.68, 7.56) um. Its 1.107
mm2 of macros and 0.621 mm2 of cells counted as their scan twins start at
47.6%. The stack of line-buffer slots needs 1,013 um of the height and
the south macro row another 119 um, which leaves the 70 um Metal5 band and
the register file room above the south row.

* The line buffer takes the west: two columns by six rows of 256x48 macros
  (596.48 x 118.78 um each), behind a 110 um strip along the west edge. The strip
  holds ``pixel_input`` and the 192-bit vertical write bus on Metal2 and Metal4,
  with the ``pix_*`` pins spread along it. The plan's 80 um left the router's
  estimate about 6,900 tracks over capacity at the strip's south end, and
  110 um with the capture registers held at their SRAM pins brought it to
  2,600 (see the run records).
* Each line slot is a facing pair: groups 0 and 1 above in R0 with pins down,
  groups 2 and 3 below in MX with pins up, around a channel of about 100 um that
  holds the slot's capture registers, write registers and hold cells. A 55 um
  channel would need 117% of its Metal3 and Metal5 tracks at the column seam.
  The stack of three slots is 3 x (2 x 118.78 + 100) = 1,013 um tall.
* The spectra SRAM (784.48 x 118.78 um) lies along the north edge, pins down,
  above projection. The Gram SRAM lies along the south edge, pins up, below the
  lanes. The object SRAM and the object unit take the south-west, with the
  register file beside the register-port pins.
* SRAMs block Metal1 to Metal4, so only Metal5 crosses them. The pass-through
  bus uses that: stage 1 at the west edge, stage 2 at the east edge, 129 wires
  on Metal5 over the south macro row, with repeaters in the gaps between
  macros. At least 70 um of the south row's height stays free of Metal5 straps.
* Macros lie on the manufacturing grid, keep halos for the macro grid, and use
  only R0 and MX.
* Pins on the west and east edges are on Metal3, those on the south edge on
  Metal2 or Metal4, placed in the order of the data they carry. Clocks and
  resets sit near the middle of the south edge.

Power grid
----------

Metal1 rails, TopMetal1 straps over the whole core, and Metal5 straps only over
the macros, joining their Metal4 supply pins to TopMetal1. The block's supply
pins are its TopMetal1 straps. TopMetal2 is left to the chip top. Strap width
and pitch are chosen for well under the 2.5% static drop per rail at the
workload's power, and the integration notes give the block's own drop.

Timing budgets
--------------

==================================================  ==========================================
path                                                budget at slow, 1.08 V, 125 C
==================================================  ==========================================
SRAM clock to capture register                      5.3 ns access, about 1.5 ns for the rest
pixel pins to first register                        7.512 - 3.0 - 0.225 = 4.29 ns
result register to pins                             7.512 - 3.8 - 0.225 = 3.49 ns
pass-through pin to stage 1, stage 2 to pin         6.024 - 3.0 - 0.18 = 2.84 ns
pass-through stage 1 to stage 2, about 2.3 mm       6.024 - 0.18 = 5.84 ns
register port pin to port register                  20 - 8 - 0.6 = 11.4 ns
solver cycles A and B                               7.512 - 0.225 = 7.29 ns before derate
==================================================  ==========================================

SRAM inputs need about 0.4 ns of hold at the fast corner, about 0.3 ns more
than a register gives, which the flow fixes with delay cells beside the macros.

RTL freeze
----------

The RTL is frozen at commit ``f98642f``, before any change for timing. It
differs from the first frozen candidate, ``d35801a``, by two mends of the
function: the residuals keep two fraction bits and subtract rounded products
(see the solver step), and a grown line record leaves its later pixels out of
the objects while drop flags are kept by record (see the object unit). The
workload's abundances therefore differ from the first candidate's. The
routed block (``route-34``) has a die of 2421.36 x 1523.34 um (3.689 mm2)
around a core of 2406.24 x 1508.22 um. From here on an RTL change needs a
reason from a report, a review or a failing test. The lockstep bench (``make lockstep``) runs the
sustained workload on the frozen RTL and on the current one and requires
every output beat in the same cycle.

Two-lane derivative
-------------------

The derivative ``horsham_sue_l2`` is the same top, ``horsham_sue``, with the
same ports and ``LANES`` = 2. Its design file sets the define
``HORSHAM_SUE_LANES``, from which the top takes the default of ``LANES``.
Release 1.5 revises the derivative's RTL for the design review's findings D1,
D3, D4 and D5 and for E1 of its fourth review, in logic that exists only at
``LANES`` = 2, and the one-lane block's netlist is unchanged by it. Both lane
counts carry the mends of the freeze, and ``f98642f`` is also the
derivative's lockstep reference: the workload, ``order`` and ``stranded``
must leave on the same cycles with the present RTL. The derivative ships the base function only, without the late
change, in this release. It has its own outline,
floorplan settings (``flow/l2.tcl``, read after ``flow/config.tcl``), build
folder (``build/l2/``) and sign-off configuration, with the base's clocks and
port budgets. The one-lane base block is not changed by it.

What two lanes add
~~~~~~~~~~~~~~~~~~

The cycle rules of the dispatcher and lanes hold for both lane counts. With
two lanes the RTL adds the following.

* Staging. Each lane has a staging register, and lane l takes only from
  staging register l (``take`` at count 15, when the lane is empty or
  retires). The queue head goes first to the empty staging register of a lane
  that holds no pixel (``idle_open``), and only when there is none to the
  lowest-numbered empty staging register (``stage_fill``). A pixel can still
  wait behind a busy lane when both lanes were busy as it was released and
  the other lane finishes first. W counts both staging registers.
* One line at a time. A pixel is marked as a line start when it is pushed
  with another line number or frame parity than the pixel pushed before it,
  or when a dropped pixel since then started a line (``entry_start``). A
  marked head is released only when both lanes, both staging registers and
  both result registers are empty (``line_hold``). The queue is in input
  order, so no result of a line or frame can leave after one of the next.
  The drop term covers a frame dropped whole, after which the next frame can
  repeat the line number and parity of the one before it.
* Both lanes retiring in one step. At the edge ending count 15 each lane
  applies the retire test with the same W and the same ``fifo_room``, so both
  can retire at that edge. ``fifo_room`` is high only while the two-entry
  object FIFO is empty, and it holds a lane back even when its pixel has label
  0. Two labelled pixels enter the FIFO at the same edge in lane order, lane
  0's in the first free entry, and the object unit updates them one after the
  other.
* Older-first merge. The output register takes the older of the two full
  result registers (``first_one`` marks lane 1's as older), and both before
  the report register (``result_taken``). When both lanes retire at one edge,
  lane 0's result leaves first and lane 1's one output transfer after it. The
  lanes finish in either order, so pixel results of one line can leave out of
  input order, as the interface specification allows.
* Shared Gram stream. Both lanes run on the one step counter and the one
  panel set, so they read the same Gram column in the same cycle. The Gram
  SRAM is read every cycle with either lane count. ``gram_fetch`` keeps one
  copy of the 192 digit registers for each lane (``lower_digits`` and
  ``upper_digits``), so that each copy drives one lane's multipliers. With
  two lanes each copy has its own pair of clock gates and loads only while
  its lane or its lane's staging register holds a pixel (``copy_on``). Only a
  running lane reads its copy, and a staged pixel enables it from count 15,
  whose lower digits the pixel's first step reads, so the result beats keep
  their cycles. An empty lane's residual trees then see no digit change.
  Placement holds each copy in its lane's region with the lane's registers.
* Identification. ``ID`` bits 15:8 carry ``LANES``: the base reads
  0x53550100 and the derivative 0x53550200.
* Panel-set change. The switch at the edge ending count 13 needs both lanes
  and both staging registers empty (``lanes_idle``), and the head of the new
  set cannot be released before it. The head is released at the edge ending
  count 14 and started at the edge ending count 15. After the last pixel of
  the old set retires, both lanes are therefore empty for one sweep of 16
  cycles, or longer if the record rule holds the head.

With two lanes each lane has 128 cycles a pixel on average, about eight
sweeps, against about four with one. On the sustained workload (``CAP`` = 8)
the reference model gives these figures, which are from that model and not
from the RTL. Release 1.4's derivative column is the model under that
release's rules (``RELEASE_14_RULES``), which rebuild its two-lane cases
exactly:

=====================================  =============  ==============  ==============
figure                                 ``LANES`` = 1  two lanes, 1.4  two lanes, 1.5
=====================================  =============  ==============  ==============
sweeps, all 1,024 pixels               3,396          3,846           3,847
pixels retired converged               854            905             905
pixels retired at the cap              32             118             119
pixels retired by the early rule       138            1               0
pixels taken by lane 0 and lane 1      1,024 and 0    899 and 125     758 and 266
edges at which both lanes retired      0              50              46
pixels retired after a later pixel     0              68              48
queue high-water mark (``QUEUE_MAX``)  3              3               2
cycles lane 0 or its staging is busy   --             52,440          41,924
cycles lane 1 or its staging is busy   --             9,753 (15%)     20,625 (31%)
cycles a pixel waits behind a lane     --             9,601           1,797
=====================================  =============  ==============  ==============

The last row counts cycles in which a staged pixel waits behind a busy lane
while the other lane and its staging register are empty. The shares are of the 65,472 cycles from the first pixel beat to the last.
Release 1.4's staging rule sent a pixel to staging register 0 whenever it was
empty, so lane 1 took few pixels. Release 1.5's sends it to the idle lane
first, which doubles lane 1's occupancy and leaves the sweeps as they were.
A pixel that waits behind lane 0 loses time but not sweeps, since it starts
with the whole cap when its lane takes it.

Size by unit
~~~~~~~~~~~~

The first two-lane synthesis gave 41,063 cells and 7,302 registers. Release 1.5's
derivative RTL gives 41,157 cells and 7,327 registers (sign-off's ``size``
check on ``l2-16``). The
registers by unit are counted by name in the base and derivative netlists.
Synthesis names no other cell, so the cells by unit come from synthesizing
each unit alone on the frozen RTL, with the parameters that the top gives it,
the block's synthesis options and the core clock on every port. The parts
therefore add up only roughly. The base column comes from the same runs and
does not match the Size section's synthesis column exactly.

=============================================================  =========================  ===========================
part, cells (registers)                                        base, ``LANES`` = 1        derivative, ``LANES`` = 2
=============================================================  =========================  ===========================
line buffer, registration and pixel input                      6,519 (1,778)              6,519 (1,778)
projection                                                     5,546 (634)                5,546 (634)
dispatcher (a staging register a lane) and Gram fetch          3,504 (1,928)              4,021 (2,348)
solver lanes                                                   10,716 (517)               21,432 (1,034)
object unit, output, register file and port, pass-through      2,737 (1,344)              3,244 (1,508)
sum of the parts                                               29,022 (6,201)             40,762 (7,302)
whole block, first synthesis                                   29,139 (6,201)             41,063 (7,302)
=============================================================  =========================  ===========================

The 1,101 added registers are the second lane (517), the second staging
register with its full bit (228), the second copy of the Gram digits (192)
and the second result register with its full bit (164). The object FIFO keeps
its two entries. The specification's ceiling for the derivative is 82,000
cells.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan script derives the derivative's core from its netlist. 1.107
mm2 of macros and 0.801 mm2 of cells counted as their scan twins, at 48%,
give 3.976 mm2. At 1.6:1, rounded up to whole sites and rows, that is a core
of 2522.88 x 1580.04 um, and with three rows (11.34 um) between core and die
a die of 2545.56 x 1602.72 um (4,079,820 um2, within the specification's
4,080,000 um2; ``l2-31``). Two lane regions, each 539.8 um wide, fill the
1,079.6 um between the line buffer's east channel and a 100 um clearance at
the core's east edge, and 688 um of height gives each 0.371 mm2, about the
area of the base's 880.5 x 420 um region (0.370 mm2).

* Edges and pin order are the base's. ``pix_*`` lie along the west edge
  beside the line-buffer stack and ``res_*`` along the east edge.
  ``cfg_*``, ``scan_*``, clocks and resets take the middle of the south edge,
  between the object and Gram SRAMs. ``raw_in_*`` (west) and ``raw_out_*``
  (east) lie just above the south row, and the pass-through's two stages are
  held inside the outline at those edges. The 70 um Metal5 band over the
  south row stays free of straps.
* Macros keep the base's columns and orientations. The twelve line-buffer
  SRAMs stand in the three west slot pairs, stacked down from the core's top,
  so the stack's lowest macro starts at y 548.1 um, 75.6 um higher than in
  the base. The spectra SRAM lies on the north edge above projection, the
  Gram and object SRAMs on the south edge.
* The two lanes lie side by side along the Gram SRAM's pin edge. Lane 0's
  region runs from x 1354.6 to 1894.4 um and lane 1's from 1894.4 to
  2434.2 um, both from y 138.1 to 826.1 um. Each is capped at 40% density like
  the base's, because each lane's step is bound by its wires as the base's
  is. The 100 um between the regions and the core's east edge are kept for
  the pass-through's second stage, the result registers and the merge.
* The result registers are held beside their ``res_*`` pins during global
  placement, as the pixel-input and pass-through registers are in the base.
  With 60 um of clearance and the result registers free, placement pulled the
  output registers that also carry object reports (``res_abund[47:0]``,
  ``res_label``, ``res_flags``) 1.5 mm west to the object unit, and a quarter
  of the merge with them (see the run notes).
* Each lane's 517 registers and three clock gates, and its copy of the Gram
  digits (192 registers), are held to its region during global placement,
  and the lane's logic follows them by its connections (712 cells a lane).
  The result registers, the merge and its clock gates (333 cells) are held
  to the strip between the lanes and the core's east edge. The regions are
  removed before legalization, like the density caps.
* The dispatcher has no region, and global placement puts it by its
  connections. The floorplan check requires the dispatcher's registers
  between projection and the lanes (by median y), 90% of each digit copy in
  its lane's region, and 90% of the merge's cells and output registers east
  of the lanes' west edge, with their centroid east of lane 1's registers.
* The digit registers are 2x scan flops, kept through repair, and their four
  clock gates take the clock from a net about 0.45 ns earlier at the fast
  corner, so that each copy launches ahead of its lane's residual registers.
  No digit register ends a scan chain, because a chain's last register
  drives a port and must take its clock near the mean.
* The result registers beside their pins take their clock at least 0.10 ns
  after the mean through leaf buffers of their own (47 in ``l2-16``), so
  that the outputs meet hold without delay cells.
* After the clock tree each scan chain's leaves follow each other from the
  latest clock arrival to the earliest, and hold is repaired on routed
  parasitics only.
* Spare islands stand at the base's density by region and tie cells follow
  the base's rule. The larger solver region gives 2,090 spares (154 of them
  flops) and 613 tie cells in 159 islands (``l2-31``), against 1,244 (84),
  371 and 103 in the base (``route-34``). The power budget below was written
  from the first placement's 140 spare flops.

Power budget
~~~~~~~~~~~~

We budget the derivative's power before its first layout, from the base's
signed-off figures at the typical corner on the sustained workload. The
base's figures were split by register name, by the clock gate that each
clock buffer follows, and for logic by the registers that each gate feeds.
Two lanes step 13% more than one on the workload (3,846 sweeps against 3,396,
from the reference model), because almost no pixel leaves by the early rule.

==========  ==========  ============  ======
group       base, mW    budget, mW    factor
==========  ==========  ============  ======
clock       6.17        7.07          1.15
registers   12.11       13.54         1.12
logic       8.22        10.63         1.29
SRAMs       7.76        7.76          1.00
total       34.26       39.00         1.14
==========  ==========  ============  ======

* Clock. The second copy of the Gram digits hangs on the same two gates,
  each open every other cycle, which adds 0.21 mW. The free-running tree
  (3.29 mW in the base) gains about 70 sinks and gate inputs on its 543
  sinks, 53 of them spare flops, and spans a die 5% longer each way. That
  adds 18%, or 0.59 mW. The lanes' gated branches add 0.04 mW for 13% more
  steps, and the pass-through clock 0.06 mW over the wider die.
* Registers. The second digit copy loads as often as the first (0.90 mW),
  and 140 spare flops against 87 add 0.31 mW. The lanes (1.24 mW in the
  base) add 0.21 mW for 13% more steps and for lane 1's ungated flops. The
  staging and result registers are still loaded once a pixel (0.01 mW).
* Logic. The digit registers load every cycle and an empty lane does not
  gate its residual trees, which therefore switch whether the lane is busy or
  not. Lane 1 is taken to draw what the base's lane draws, 26% of the logic
  or 2.16 mW. The pass-through repeaters cross a die 5% wider (0.15 mW), and
  the digit fanout, line rule and merge add about 0.10 mW.
* SRAMs. The Gram SRAM (6.62 mW) is read every cycle with either lane count,
  because the fetch runs whether or not a lane is busy. The other SRAMs are
  accessed once a pixel as before.

Leakage (0.012 mW in the base) is inside the groups and stays below
0.02 mW. The budget is an estimate from the base's figures, about 4.7 mW
(14%) above the base. The routed layout's figure on the workload will be
compared with it.

The lanes' occupancy on the workload, from the reference model over the
65,472 cycles from the first pixel beat to the last, stands beside the
budget: lane 0 or its staging register holds a pixel in 41,924 cycles (64%)
and lane 1 in 20,625 (31%), against 52,440 and 9,753 (15%) under release
1.4's staging rule. The two lanes sweep the same 3,847 times in both.

Sign-off's power analysis of the routed derivative (typical corner,
sustained workload) gives 43.20 mW for release 1.4 (``l2-4``) and 37.52 mW
for release 1.5 (``l2-16``), against the budget of 39.0 mW:

==========  ==========  ============  ============  ============
group       base, mW    budget, mW    1.4, mW       1.5, mW
==========  ==========  ============  ============  ============
clock       6.17        7.07          8.11          8.61
registers   12.11       13.54         13.73         13.34
logic       8.22        10.63         13.60         11.08
SRAMs       7.76        7.76          7.76          4.50
total       34.26       39.00         43.20         37.52
==========  ==========  ============  ============  ============

Release 1.5 meets the budget with 1.48 mW to spare. The figures by unit
come from sign-off's per-instance power of each layout (``make
l2-power-units``). A cell that synthesis or repair named without hierarchy
goes to the unit of the registers, SRAM or clock gate that its output reaches
first, split evenly where it reaches several (5,489 cells and 1.10 mW in
release 1.4, 5,031 and 0.94 mW in release 1.5). Clock gates count with their
unit and the tree's buffers as the clock tree.

======================  ======  ======  ==========  ======  ==========
unit                    base    1.4     1.4 - base  1.5     1.5 - base
======================  ======  ======  ==========  ======  ==========
lane 0                  3.52    4.41    +0.88       3.06    -0.46
lane 1                  0.00    2.42    +2.42       1.75    +1.75
staging registers       0.04    0.09    +0.05       0.08    +0.04
dispatcher              0.26    0.31    +0.05       0.45    +0.19
Gram digit copies       1.06    2.44    +1.38       1.64    +0.57
Gram fetch              7.54    7.91    +0.37       4.41    -3.13
merge and output        0.12    0.29    +0.16       0.32    +0.19
object unit             0.42    0.53    +0.11       0.55    +0.13
line buffer             0.43    0.47    +0.03       0.47    +0.04
projection              3.42    3.57    +0.15       3.62    +0.20
registration            0.56    0.57    +0.02       0.57    +0.01
pixel input             3.23    3.60    +0.37       3.13    -0.10
register file and port  0.48    0.67    +0.18       0.51    +0.03
pass-through            6.08    6.64    +0.56       6.82    +0.74
spare cells             0.51    0.62    +0.11       0.95    +0.44
clock tree              5.99    7.92    +1.93       8.41    +2.42
ports                   0.55    0.72    +0.18       0.72    +0.17
other                   0.04    0.04    +0.00       0.06    +0.03
total                   34.26   43.20   +8.94       37.52   +3.26
======================  ======  ======  ==========  ======  ==========

Release 1.4's 8.94 mW over the base lay in these places.

* Lane 1, 2.42 mW, 2.00 mW of it logic. Lane 1 held a pixel in 15% of the
  cycles, but its digit copy loaded every other cycle and its residual trees
  switched with the digits whether it was busy or not.
* The clock tree, 1.93 mW. A split of the tree by the sinks that each
  buffer drives, made once and not by the script, put 1.27 mW in the
  free-running tree (spare flops 0.43, pixel input 0.35, lane 1 0.23,
  projection 0.15) and 0.35 mW under the digit copies' gates.
* The Gram digit copies, 1.38 mW: 0.89 mW for the second copy's registers
  and 0.48 mW of repair buffers, since the digits ran to two lane regions.
* Lane 0, 0.88 mW, almost all logic: repair buffers grew from 418 to 794
  cells (0.39 mW).
* The smaller items: the pass-through repeaters over a wider die (0.56 mW),
  the pixel input's hold cells (0.26 mW), the Gram fetch's repair buffers,
  the register port, the ports, the merge, projection, the spare flops and
  the object unit (0.11 to 0.37 mW each).

Release 1.5 takes 5.68 mW off release 1.4 by three changes at their cause.

* The Gram SRAM reads the columns 2 to 7 of a sweep only while a lane holds
  a pixel, and is disabled otherwise (``6177bca``): 6.62 mW fell to 3.35 mW.
* Each digit copy loads only while its lane or staging register holds a
  pixel (design review, D4): the copies fell from 2.44 to 1.64 mW although
  their registers are now 2x flops, and an empty lane's trees stop
  switching, so lane 1 fell from 2.42 to 1.75 mW and lane 0 from 4.41 to
  3.06 mW with the idle-lane release sharing the pixels out.
* The hold-repair cells fell from 1,393 to 246 (0.60 to 0.17 mW, the pixel
  input's among them).

What stays over the base is mostly the clock tree (2.42 mW), the pass-through
over the wider die (0.74 mW), lane 1 (1.75 mW), the spare flops (0.44 mW)
and the digit copies (0.57 mW). The clock tree grew by 0.50 mW between
release 1.4 and 1.5. The digit copies' four gates now take the clock from a
net five levels below the root, whose wire runs to both lanes, and the
result registers' late clock added 47 leaf buffers (layout runs ``l2-11`` to ``l2-16``: 7.48 to 8.41 mW).

Derivative power recovery
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 recovers the derivative's power at measured causes, to at most
36.5 mW on the workload at the typical corner, with setup and shift at zero or
above, hold at zero or above and at least +0.020 ns on ``pix_*``, each digit
copy's setup slack at least the base's 0.790 ns on sign-off's parasitics, at
most 425 hold cells with at most one repaired scan step in each chain that
holds digit registers, and the scan wiring at most 1.25 times that of the
chains in placement order. Each measure is a setting in ``flow/l2.tcl``.

A split of ``l2-16`` by cause (``make l2-power-split``) put the largest excess
over the base in repair buffers held to 2x cells, 6.80 mW against 4.22 mW,
then in the shared upper clock tree (+1.21 mW over a larger die) and in the
spare flops' own leaves (+0.69 mW). The scan steps loaded the registers'
outputs with 73.6 pF against 26.3 pF, about 0.11 mW. The recovered layout
``l2-25`` lets repair use the 1x cells, sizes down cells on paths with slack
after the tree's repair, times the digit copies' paths 0.80 ns short of the
period from the tree on so that repair leaves them their slack, and orders the
scan chains by clock arrival in 50 ps bins with the nearest leaf next. The run
notes (Release 1.7) give each run.

=========  ========  =============  =============
group      base, mW  ``l2-16``, mW  ``l2-25``, mW
=========  ========  =============  =============
clock      6.17      8.61           7.61
registers  12.11     13.34          13.48
logic      8.22      11.08          10.10
SRAMs      7.76      4.50           4.50
total      34.26     37.52          35.68
=========  ========  =============  =============

======================  =====  =========  =========
unit                    base   ``l2-16``  ``l2-25``
======================  =====  =========  =========
lane 0                  3.52   3.06       2.94
lane 1                  0.00   1.75       1.71
staging registers       0.04   0.08       0.07
dispatcher              0.26   0.45       0.39
Gram digit copies       1.06   1.64       1.57
Gram fetch              7.54   4.41       4.38
merge and output        0.12   0.32       0.30
object unit             0.42   0.55       0.54
line buffer             0.43   0.47       0.46
projection              3.42   3.62       3.55
registration            0.56   0.57       0.56
pixel input             3.23   3.13       3.12
register file and port  0.48   0.51       0.51
pass-through            6.08   6.82       6.61
spare cells             0.51   0.95       0.95
clock tree              5.99   8.41       7.42
ports                   0.55   0.72       0.58
other                   0.04   0.06       0.04
total                   34.26  37.52      35.68
======================  =====  =========  =========


143 MHz speed grade
-------------------

The speed grade ``horsham_sue_143`` is the base block at a core clock of
143.36 MHz (6.975 ns), for sensors with 8.75 kHz lines: 256 pixels a line at
one pixel every 64 cycles give 2.24 Mpixel/s. It is a drop-in for the base on
the chip top, with the same top, ports, function (``LANES`` = 1, without the
late change) and ``ID`` (0x53550100). Only ``clk`` changes. ``raw_clk``
(6.024 ns), ``cfg_clk`` (20 ns), the shift clock (40 ns), every uncertainty
and the port budgets, as absolute delays, are the base's.

The grade is a new synthesis and layout of the base's RTL. Its design file
(``designs/g143.json``) sets ``clk`` to 6.975 ns and runs the base's cases at
``+period_ns=6.975``, its layout settings (``flow/g143.tcl``) are read after
``flow/config.tcl``, and it builds in ``build/g143/``. The RTL has no
grade-only define: no path needed one (see the run notes, Release 1.6).
The base, both late-change forms and the derivative are built exactly as
before.

The constraints take the core period from one setting, ``CORE_PERIOD``, which
the Makefile reads from each design file's ``clk`` and each sign-off
configuration sets in its modes. Every bound that is one core period by its
reason follows it: the four register-port crossings and the ``scan_en``
bound. The base's constraints therefore give exactly the base's timing, and
its databases rebuild byte for byte.

Drop-in rules
~~~~~~~~~~~~~

The grade keeps the base's outline and core (2421.36 x 1523.34 um around
2406.24 x 1508.22 um) instead of deriving a core from its netlist, and with
them the base's macro places, pin edges, pin order, pin layers and TopMetal1
supply straps. The floorplan check compares the grade's routed layout with
the base's, item by item (die, core, pins, straps), and the grade's LEF with
the base's (layers obstructed over the core, antenna statements of each pin).
It fails on a copy with one pin moved by two tracks, one strap left out, the
Metal5 obstructions removed and ``clk``'s antenna statements removed (``make
g143-drop-in-bad``). Every layout stage stops when the core period in the
shell differs from its design file's (``make g143-wrong-period``).

Starting utilization may be at most 48% on this core. The base starts at
47.6% ((1.107 + 0.621) / 3.628 mm2), so the grade's cells, counted as their
scan twins, may take at most 0.634 mm2. They take 0.626 mm2 (``g143-4``),
and the grade starts at 47.8% (``make g143-utilization``).

Timing budgets
~~~~~~~~~~~~~~

Budgets at the slow corner (1.08 V, 125 C), at 6.975 ns and with the base's
0.225 ns of setup uncertainty:

============================================  ================================================
path                                          budget
============================================  ================================================
SRAM clock to capture register                6.975 - 0.225 - 5.43 x 1.05 = 1.05 ns for wire,
                                              setup and skew. With the SRAM clock schedule
                                              release 1.1 kept +1.616 ns at 7.512 ns, so
                                              about +1.08 ns here
SRAM write side                               the routed base keeps +1.02 ns, not the +4.85 ns
                                              of release 1.1; it bounds any further advance
                                              of the line-buffer SRAM clocks
pixel pins to first register                  6.975 - 3.0 - 0.225 = 3.75 ns
result register to pins, ``res_ready`` in     6.975 - 3.8 - 0.225 = 2.95 ns
solver cycle B (residual update)              6.75 ns less derate
channel select into registration's taps       0.46 ns above ``route-30``'s +0.075 ns
register-port crossings                       one core period, 6.975 ns
core reset recovery                           about +0.40 ns left of ``route-30``'s +0.934 ns
============================================  ================================================

The taps' launch cannot move earlier unless the line-buffer SRAM clocks move
with it, because ``beat`` also drives the SRAMs' data pins. Their capture
cannot move later, because ``top[17]`` lies behind them. The 0.46 ns must
therefore come from the select tree's synthesis and placement. The grade keeps
the base's SRAM clock schedule and advances no register's clock.

Hold and power budgets
~~~~~~~~~~~~~~~~~~~~~~

Hold repair may add at most 300 cells. The base (``route-34``) has 97, 56
of them on input ports, whose minimum input delay is 0 ns.

Power on the sustained workload at the typical corner is budgeted by group
from ``route-30``'s sign-off figures. Every group but the pass-through
scales with the core clock (143.36 / 133.12 = 1.077). The pass-through runs
on ``raw_clk`` and keeps its registers' 3.05 mW and its logic's 3.03 mW.
Sizing for the shorter period is allowed about 1.07 mW, put into logic:

==========  ==========  ============  ==========================================
group       base, mW    budget, mW    derivation
==========  ==========  ============  ==========================================
clock       6.17        6.64          x 1.077
registers   12.11       12.81         (12.11 - 3.05) x 1.077 + 3.05
logic       8.22        9.69          (8.22 - 3.03) x 1.077 + 3.03 + 1.07
SRAMs       7.76        8.36          x 1.077
total       34.26       37.50
==========  ==========  ============  ==========================================

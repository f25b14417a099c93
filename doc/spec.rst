===========================
aardwolf-tcc Specification
===========================

1  Design
=========

The track-model cluster compressor (``tcc``) sits in the TPC readout
concentrator between the cluster finder on the west edge and the link framer on
the east edge. It codes each 80-bit cluster against a prediction. A tagged
cluster is predicted from the helix state of its track. An untagged cluster, or
the first cluster of a track, is coded losslessly against the previous such
cluster when that one lies in the same pad row. Pad and time residuals
of predicted clusters are quantized by the local error, and the dequantized
residual updates the track state, so a decoder that follows the same rules stays
in step. The symbols are binarized and coded by N table-driven binary arithmetic
coder lanes, and the lane substreams are framed onto a 64-bit output with a
header and a trailer per time frame. A 32-bit AXI4-Lite port loads the tables and
reads the counters.

The block is one flat level in sky130hd at 83.3 MHz. The lane count N is the
top-level parameter ``LANES``, which may be 3 or 4, and the block is built with
N = 3, which has seven SRAM macros and about 41,000 cells (an estimate). The
plan estimated 37,000 cells and took the lane count whose trial synthesis came
nearest that figure. Neither count came near it, so the estimate was corrected
to the count at N = 3 (section 15.1). The ports, word formats and registers are
given in the aardwolf-tcc Interface Specification.

1.1  Data flow
--------------

Data flows west to east through the units below, in this order.

=================  =======================  ==================================================================
Unit               Memories                 Function
=================  =======================  ==================================================================
Front end          none                     port registers, three-entry input buffer, frame markers, issue head
Track loop         track store, 3 x 512x32  scoreboard, state read, prediction, quantization, dequantization, state update, write-back, lossless reference
Quantizer table    error table, 256x32      error table indexed by row region and crossing angle
Dealer             none                     round-robin dealing of symbol records, per-lane credits
Bin serializer     none                     one per lane, record queue, symbols to bins
Coder lane         contexts, 1024x8 each    context fetch and forward, coding step, renormalization, carry resolution, bit packer, output queue, context initialization
Framer             none                     header, chunk merge, trailer, output skid buffer
Register file      none                     AXI4-Lite slave on ``axi_clk``, control, status, counters, table access in the core
Frame control      none                     frame, pause and reset sequencing
=================  =======================  ==================================================================

2  Clocks, modes and resets
===========================

2.1  Clocks
-----------

The block has two clocks, both entering at ports. ``axi_clk`` is ``clk``
divided by two outside the block, and its rising edges are aligned with every
other rising edge of ``clk``. The periods are given below.

============  =============  =============  ========================================
Clock         Functional     Shift          Relation
============  =============  =============  ========================================
``clk``       12.0 ns        40.0 ns        core clock, 83.3 MHz
``axi_clk``   24.0 ns        40.0 ns        generated from ``clk``, divide by 2, 41.7 MHz
============  =============  =============  ========================================

Paths between the two clocks are ordinary synchronous paths. A path launched by
``axi_clk`` is captured by the next ``clk`` edge 12 ns later, and a path launched
by a ``clk`` edge that falls between two ``axi_clk`` edges is captured 12 ns
later, so the window is 12 ns in both directions. There is no synchronizer,
false path or multicycle path between the clocks. Both trees are balanced
against each other within the 0.6 ns skew budget. The register port is timed
against ``axi_clk`` at its own port.

A level launched by ``axi_clk`` is seen by two ``clk`` edges. Every AXI access
therefore crosses into the core as a four-phase handshake, so that the core acts
on it exactly once whatever the phase. The slave raises a request level with the
access held stable, and only while it sees the acknowledge low. The core acts
when it sees the request high and the acknowledge low, then raises the
acknowledge with any read data held beside it. The slave then takes the result,
lowers the request and gives the response, and the core lowers the acknowledge
when it sees the request low.

2.2  Modes
----------

In the functional mode ``scan_en`` is 0 and the clocks run at 12.0 ns and
24.0 ns. In the shift mode ``scan_en`` is 1 and both clocks run at 40.0 ns with
aligned rising edges. Setup uncertainty is 0.36 ns and hold uncertainty 0.05 ns
on every clock in both modes. Timing holds at ss, 1.60 V, 100 C with 5% OCV for
setup and hold, and at ff, 1.95 V, -40 C for hold. The SRAMs have a typical
view only and carry a 10% derate, so every SRAM timing figure in this document
is an estimate.

2.3  Resets
-----------

Both resets are active low and synchronous to their own clock, ``rst_n`` to
``clk`` and ``axi_rst_n`` to ``axi_clk``. Each is registered once at its port and
then distributed through a pipelined tree to control registers only. Both trees
have two stages after the port register, so each reset reaches its registers
three edges after the port register. The core tree has 4 + N copies (front end,
track loop, frame control with the register core, framer, and one per lane for
its bin serializer and coder), and the ``axi_clk`` tree has one. Datapath
registers have no reset and are qualified by valid bits.

Every clock gate wrapper ORs its domain's reset into the enable. The reset term
comes from the same tree output as the reset of the registers behind the gate.
The gate's latch passes it in the low phase, so a register behind a closed gate
is cleared on the same edge as an ungated one.

The AXI slave reads the core's port reset register directly, without a
register of its own, and accepts no new address once that register is set, so
the last address transfer completes by ``clk`` edge 3 (section 2.4). It raises
its request only when its port registers show that the valids were still high
at the edge that ended its one-cycle ready. A ready that meets the master's own
reset, in which the master drops its valids, therefore transfers nothing.

The slave also registers the output of the core's tree on ``axi_clk``, and
lowers its request while that register shows the core in reset. The core clears
its response at edge 4 of its reset, which can fall between two ``axi_clk``
edges, so the slave reads the tree output directly as well when it gives a
response. An access in flight whose response valid rises at edge 4 of the
core's reset or later is answered SLVERR with data 0, and one whose valid rises
before edge 4 gets the core's response. The behaviour of each reset at the ports is given in
the Interface Specification, section 9.

2.4  Minimum reset lengths
--------------------------

Each reset is held until every register that it clears is in its reset state,
and until the other side of the handshake between the clocks has finished what
it started, so that the first edge after the release finds the handshake idle
whatever the phase of ``axi_clk``. A reset held low for L cycles is applied to
its registers at edges 4 to L + 3, counting the first edge that samples it low
as edge 1, and their first edge out of reset is L + 4.

The worst case for ``rst_n`` is an address that the slave accepts on the last
``axi_clk`` edge before it sees the core's port reset register. The slave reads
that register directly, without a register of its own, so no ready is raised
once the port register is set. The table below counts ``clk`` edges, with the
``axi_clk`` edges on the odd ``clk`` edges, which is the worse phase.

=====  =========================================================================================
Edge   Event in the reset of ``rst_n``
=====  =========================================================================================
1      port register asserted; the slave can still raise an address ready on this edge
2      first tree stage
3      second tree stage, which drives the resets and the clock-gate enables of the control
       registers; the address handshake of that access completes, and the slave raises no
       further ready
4      every control register cleared, gated ones included, with the core's acknowledge at 0
5      the slave registers the core's reset and raises its request for the accepted access
7      the slave lowers the request and answers SLVERR
8      the core samples the request low
=====  =========================================================================================

The core must first sample the request at edge 8 or later, so L + 4 ≥ 8, and
this handshake alone needs ``rst_n`` low for 4 ``clk`` cycles. The minimum stays
at 8 ``clk`` cycles (96 ns), which leaves 4 cycles of margin and keeps the
figure that the integration notes and the testbench use. With the ``axi_clk``
edges on the even ``clk`` edges every step above comes one edge earlier. The
clock-gate enables add no cycle, because each takes its reset term from the
same tree stage as the registers behind it.

For ``axi_rst_n`` the worst case is a context read that the core starts on the
``clk`` edge where the slave's request falls. The table below counts
``axi_clk`` edges.

==============  =========================================================================================
Edge            Event in the reset of ``axi_rst_n``
==============  =========================================================================================
1               port register asserted
2               first tree stage
3               second tree stage, which drives the resets and the clock-gate enables of the slave
4               every slave register cleared, with the request and both address readies at 0; the core can still start an access on this edge
4 + 1 ``clk``   the core samples the request low
5 + 1 ``clk``   the context read ends and the core raises its acknowledge
6               the core sees the request low and lowers its acknowledge, and the handshake is idle
==============  =========================================================================================

The slave must first sample the acknowledge after edge 6, so L + 4 ≥ 7 and
``axi_rst_n`` must be held low for at least 3 ``axi_clk`` cycles (72 ns). When
both resets are asserted together, each must meet its own length. A write that
the core acted on before the request fell has landed once, and one that it did
not see has not landed, so no access takes effect twice.

After ``rst_n`` is released, the core initializes both context halves of every
lane, 1,024 writes per lane through port 0 with nothing else running, and then
enters the paused state (section 12). STATUS.INIT_BUSY falls 1,026 cycles after
the first ``clk`` edge that samples ``rst_n`` high, and STATUS.PAUSED rises one
cycle later.

3  Cluster word
===============

A cluster carries a tag bit and a track number from the tracker, the pad row,
the pad and time positions in 1/64 units, the total and maximum charges, and two
width codes. The bit fields are given in the Interface Specification, section 5.
The pad and time positions are coded against a prediction. Every other field is
coded losslessly, and the track number only when the cluster is tagged. A marker
word carries a 32-bit frame number.

4  Track state
==============

The track store holds 512 track states of 96 bits each in three 512x32 macros.
Word k of track T is held in macro k at address T. The layout is given below.

======  ===================  ============================================
Word    Bits 31:16           Bits 15:0
======  ===================  ============================================
0       ``pos_pad``          ``pos_time``
1       ``slope_pad``        ``slope_time``
2       ``curv``             ``row`` in bits 15:8, ``hits`` in bits 7:0
======  ===================  ============================================

The positions are unsigned 16-bit values in the units of the cluster word. The
slopes are signed 16-bit values in 1/16 position unit per row, and ``curv`` is a
signed 16-bit value in 1/4096 position unit per row squared. ``row`` is the pad
row of the last update and ``hits`` the number of clusters, both unsigned 8-bit.

A valid flag per track, held in 512 registers, tells whether the store holds a
state of this frame. Reset and the start of every frame clear all flags. The
flag of track T is set at the end of C1 of a tagged cluster of T, one cycle
after it issues. No tagged cluster of T can issue in that cycle, since the older one
is then in C1, so every read of the flag at issue sees the set.

5  Coding modes
===============

Each cluster is coded in one of three modes, decided in input order when it
issues. The modes are given below.

======  =========================================  ===========================================
Mode    Cluster                                    Coding
======  =========================================  ===========================================
U       untagged                                   lossless, against the lossless reference
F       tagged, its track's valid flag clear       lossless, against the lossless reference, and starts the track
P       tagged, its track's valid flag set         lossy in pad and time, lossless in every other field
======  =========================================  ===========================================

A mode F cluster writes back the state ``pos_pad`` = pad, ``pos_time`` = time,
zero slopes and curvature, ``row`` = row and ``hits`` = 1.

6  Lossless reference
=====================

One register holds ``{ref_valid, ref_row, ref_pad, ref_time}``. Reset and every
frame start clear ``ref_valid``. A mode U or F cluster is coded as below, and
the reference then becomes ``{1, row, pad, time}``. Mode P clusters neither read
nor change it.

::

    v_row     = ref_valid ? row - ref_row : row                  (-255 to 255)
    usable    = ref_valid && ref_row == row
    pred_pad  = usable ? ref_pad  : 0
    pred_time = usable ? ref_time : 0
    v_pad     = s16(wrap16(pad  - pred_pad))
    v_time    = s16(wrap16(time - pred_time))

Here ``wrap16`` keeps the low 16 bits, ``s16`` reads them as two's complement
and ``sat16`` clamps to -32768 to 32767. The shift ``>>>`` is arithmetic.

7  Prediction, quantization and state update
============================================

A mode P cluster uses the state S of its track, as updated by every earlier
cluster of the track in this frame. The prediction is given below. The products
are exact (``slope * d`` has 25 bits, ``curv * dd`` has 33), each shifted result
is wrapped to 16 bits, and the sums are taken modulo 2\ :sup:`16`.

::

    d         = row - S.row                                      (-255 to 255)
    dd        = d * d                                            (at most 65025)
    pad_pred  = wrap16(S.pos_pad  + ((S.slope_pad  * d) >>> 4) + ((S.curv * dd) >>> 12))
    time_pred = wrap16(S.pos_time + ((S.slope_time * d) >>> 4))
    r_pad     = s16(wrap16(pad  - pad_pred))
    r_time    = s16(wrap16(time - time_pred))

The error table has 256 entries, indexed by ``{row[7:4], bucket}`` with
``bucket = min(min(|S.slope_pad|, 32767) >> 9, 15)``. The entry format is given
in the Interface Specification, section 7.3. The residuals are quantized with
the reciprocal, dequantized with the step, and the reconstruction becomes the new
position.

::

    q_pad        = (r_pad * recip_pad + 128) >>> 8               (|q| at most 32640)
    rq_pad       = s16(wrap16(q_pad * step_pad))
    new_pos_pad  = wrap16(pad_pred + rq_pad)

The time residual follows the same rules with ``recip_time`` and ``step_time``.
The decoder reconstructs exactly these positions. The state is then updated as
below, with a gain shift that is larger for a young track.

::

    g            = S.hits < 4 ? 3 : 1
    slope_pad'   = sat16(S.slope_pad  + (rq_pad  <<< g))
    slope_time'  = sat16(S.slope_time + (rq_time <<< g))
    curv'        = sat16(S.curv + rq_pad)
    row'         = row
    hits'        = min(S.hits + 1, 255)

8  Binarization and contexts
============================

The symbols of one cluster are binarized in the order below. Kinds 0 and 1 use
bin index 0.

=====  ===========  ==========  ===============================  =================================
Kind   Symbol       Present     Value                            Binarization
=====  ===========  ==========  ===============================  =================================
0      tagged       always      ``tagged``                       1 context bin
1      first        tagged      1 in mode F, 0 in mode P         1 context bin
2      track        tagged      ``track``                        9 bypass bins, MSB first
3      row          always      ``d`` in mode P, else ``v_row``  signed EG0
4      pad P        mode P      ``q_pad``                        signed EG0
5      time P       mode P      ``q_time``                       signed EG0
6      pad L        mode U, F   ``v_pad``                        signed EG3
7      time L       mode U, F   ``v_time``                       signed EG3
8      qtot         always      ``qtot``                         unsigned EG4
9      qmax         always      ``qmax``                         unsigned EG3
10     sigma pad    always      ``sigma_pad``                    unsigned EG0
11     sigma time   always      ``sigma_time``                   unsigned EG0
=====  ===========  ==========  ===============================  =================================

The unsigned k-th order Exp-Golomb code of v is formed as below. The prefix bins
are context coded, and prefix bin i uses bin index ``min(i, 3)``, so prefix bins
from the fourth on share one context. The suffix bins are bypass coded.

::

    while v >= (1 << k):  put_context_bin(1); v -= (1 << k); k += 1
    put_context_bin(0)
    while k > 0:          k -= 1; put_bypass_bin((v >> k) & 1)

The signed code of v is the unsigned code of ``|v|``, up to 32768, followed for
v other than 0 by one bypass sign bin that is 1 for a negative value.

Each lane's 1024x8 context memory is split in two halves of 512 entries. Frame f,
counted from 0 after reset, codes with half ``f mod 2`` at the address
``{half, region, context kind[3:0], bin index[3:0]}``. The context kind is the
kind, except that time P uses the contexts of pad P (4), time L those of pad L
(6) and sigma time those of sigma pad (10). The region is 0 for kinds 0 to 3
and ``row[7]`` for kinds 4 to 11. Because of this sharing, a lane can
reuse a context one, three, four or five cycles after its last use, which exercises
the forward of section 9. A context word is ``{0, valMPS,
pStateIdx[5:0]}``, and the initial value of every context is 0x00.

9  Coder lane
=============

9.1  Arithmetic
---------------

Each lane is a binary arithmetic coder with the arithmetic of the CABAC encoder
of ITU-T H.264, clause 9.3.4.2 (EncodeDecision with rangeTabLPS and
transIdxLPS, RenormE and PutBit), clause 9.3.4.4 (EncodeBypass) and
EncodeFlush of clause 9.3.4.5. ``codIRange`` has 9 bits and ``codILow`` 10 bits.
PutBit drops the first bit of each substream and resolves the outstanding bits.
The tables are Table 9-44 and Table 9-45 of that standard, with
``transIdxMPS(s) = min(s + 1, 62)``. Coding never leads to ``pStateIdx`` 63,
but a context can be loaded with it (Interface Specification, section 7.3). It
is then coded with row 63 of both tables, so an LPS leaves ``codIRange`` at 2
and renormalizes by seven bits, and an MPS moves the state to 62.

A lane starts every frame with ``codIRange`` = 510, ``codILow`` = 0, the
first-bit flag set and no outstanding bits. It codes its clusters' bins in order.
After its last bin of the frame the lane performs EncodeFlush (``codIRange`` = 2,
RenormE, PutBit((``codILow`` >> 9) & 1), WriteBits(((``codILow`` >> 7) & 3) | 1, 2))
with ``codILow`` as the last bin left it. No terminating bin is coded, so a
decoder stops after the lane's last cluster, which it knows from the trailer's
count. The substream is then padded with zero bits to a multiple of 64. A lane
that was dealt no cluster in a frame emits nothing.

In one cycle a lane codes one context bin, or two bypass bins when the next two
bins are both bypass, else one. The result equals coding them one at a time.

9.2  Timing and forward
-----------------------

The context of a bin is read on port 1 and written back on port 0. The cycles of
one bin whose read address is latched at the end of cycle t are given below.

=========  ===================================================================================
Cycle      Step
=========  ===================================================================================
t          read address presented on port 1, latched at the end of t
t + 1      data out after the falling edge, registered at the end of t + 1 with no logic in front
t + 2      coding step, from the data register or the forward, through the rLPS lookup, the range and low update and renormalization, back to registers
t + 3      result written through port 0, latched at the end of t + 3
=========  ===================================================================================

A read therefore sees the write of a bin only four or more bins later. A read
latched on the same edge as a write to its address is never used. The forward
covers the results of the coding steps of the last three cycles. Its address
compares run one cycle ahead, and on the same edge the most recent matching
result, including the one that the coding step produces in that cycle, is
registered as the forward context, with one bit that selects it. Each bin thus
sees its context as updated by every earlier bin of its lane, at any distance
(design review R2).

The coding step closes in one 12.0 ns cycle beside the lane's macro. Its
select is registered a cycle ahead, so one 2:1 mux stands in front of the rLPS
table, and the table also gives the renormalization shift of each rLPS, so no
priority encoder lies in the loop. Synthesized alone, one lane's longest step
path took 7.51 ns at ss with ideal clocks and no wire, against 7.97 ns with
the earlier 4:1 select (run record 13).

9.3  Bin intake and output path
-------------------------------

The fetch, read and coding stages never stall, so the forward always sees the
spacing of section 9.2. The coding step ends in a step register, and a cycle
later a seven-entry step queue takes the bits of each step. A lane takes a bin
into its fetch stage only while the step queue has room for it and for every
bin already in the three stages and the step register, and the flush reserves
two entries. Otherwise the lane's bin ready is low, and the bin
serializer holds the bin at its output.

The step queue feeds the carry resolution and the bit packer. The resolution
holds the last 0 bit of the substream and the run of outstanding 1 bits after it
until a later 0 bit or a carry makes them final, and it sends at most 16 bits per
cycle. The packer fills 64-bit words MSB first into an eight-word output queue,
from which the framer takes chunks. When the output queue is full, the packer
and the resolution wait and the step queue fills.

The held run is counted in 16 bits. A run of more than 65,535 outstanding bits
wraps the count and corrupts the substream, so this is a limit of the design.
Such a run needs 65,535 consecutive renormalization steps with ``codILow`` in
its middle band (256 to 511). The statistics of real traffic make it negligible,
but no rule on the input excludes it.

9.4  Flush and restart
----------------------

The frame control asks every lane to flush in the same cycle. A lane that took
bins in the frame queues the flush behind its last bin and takes no further bin
until the restart. It codes the terminating bin, pads the substream to a
multiple of 64 bits and then reports the flush done. A lane that took no bin
reports it in the next cycle and sends nothing. The restart, in the cycle in
which the new frame's header is sent, returns the coder to its start values,
toggles the context half and starts the initialization of the idle half
(section 12.2).

10  Dealing
===========

Within a frame, cluster i, counted from 0 after the frame's marker, is dealt to
lane ``i mod LANES``. The dealer restarts at lane 0 in every frame. A decoder
therefore knows every lane's clusters from the frame's cluster count. The track
loop hands each cluster to the dealer as a symbol record at C8, and each lane
keeps its records in a queue of four in front of its bin serializer. The track
loop holds one credit per slot, and a cluster waits at issue while its lane has
no credit. A slot's credit returns in the cycle after the bin serializer moves
the record's last bin to its output.

11  Output words
================

Each lane packs its substream MSB first into 64-bit words and queues them. The
framer sends the header of a frame, then chunks taken from the lane queues, each
behind a chunk header that names the lane and the chunk's sequence number, and
then the trailer with the frame's cluster count. While the frame is coded, a
lane is served when its queue holds eight words, and its chunk carries all
eight. Once every lane has flushed, each lane's remaining words go out as one
last chunk of 1 to 8 words, so only a lane's last chunk in a frame can be short.
Lanes are served in turn, starting from the lane after the one served last. The
trailer follows when every lane queue is empty. The word formats are given in
the Interface Specification, section 6.

12  Frames, pause and reset
===========================

12.1  Frames
------------

A marker is held at the head of the input buffer until every earlier cluster is
coded. Each lane that coded clusters then flushes, and the framer sends the
remaining payload and the trailer. The block waits until the context half of the
next frame is initialized. If CONTROL.PAUSE is 1 it enters the paused state, with
``clu_ready`` at 0, until PAUSE is cleared. The header of the new frame is then
sent. In the cycle in which the framer takes the header, the valid flags and
``ref_valid`` are cleared, the context half toggles, every lane's coder
restarts, the dealer restarts at lane 0, the frame's cluster count and the chunk
sequence numbers return to 0, FRAMES counts the frame, and the marker is
consumed.

The frame control steps through the states below. Words behind a held marker
enter the input buffer until it is full, and ``clu_ready`` then falls.

============  ==============================================================  ==========================================
State         Work                                                            Next
============  ==============================================================  ==========================================
INIT          initialization of both context halves after ``rst_n``           PAUSED when every lane is done
PAUSED        table access open, input closed                                 after PAUSE = 0 with no access pending, HEADER if a frame has been opened since reset, else DISCARDING
DISCARDING    clusters taken and discarded                                    PAUSED when PAUSE = 1, HEADER at a marker
HEADER        header sent                                                     OPEN when the framer takes it
OPEN          clusters issued                                                 DRAIN at a marker
DRAIN         track loop and bin serializers empty out                        FLUSH when both are empty
FLUSH         flush command to every lane, one cycle                          FLUSH_WAIT
FLUSH_WAIT    lanes finish their substreams                                   TRAILER when every lane is done
TRAILER       remaining chunks, then the trailer                              INIT_WAIT when the framer takes the trailer
INIT_WAIT     background initialization ends                                  PAUSED if PAUSE = 1, else HEADER
============  ==============================================================  ==========================================

STATUS.FRAME_OPEN is 1 in the states OPEN to TRAILER, and STATUS.DISCARDING in
DISCARDING. The input is closed only in INIT and PAUSED.

12.2  Context halves
--------------------

Frames use the two context halves in turn. While frame f codes with half
``f mod 2``, each lane writes 0x00 into all 512 entries of the other half through
port 0, in cycles where port 0 is free. The write-back of the coding step has
priority. The pass starts at the restart of each frame. The half bit resets so
that frame 0 codes with half 0. Frame 0 needs no pass, because the reset
initialized both halves, but its restart clears half 1 again, which is harmless.
The background pass ends before a pause can be taken, so contexts that software
loads during the pause are never overwritten before use. A context access from
the register port waits while the lane's initialization runs, which never
happens while the block is paused.

12.3  Pause and tables
----------------------

The error table and the context memories change only while the block is paused,
because a decoder could not tell which cluster saw a new value (design review
R4). Table access in any other state is answered with SLVERR and has no effect.
A context access addresses the half that the next frame will use, so loaded
contexts apply to the next frame only, and the frame after it starts again from
0x00. Each header carries the count of table writes accepted since reset.

12.4  Start-up and reset
------------------------

CONTROL.PAUSE resets to 1, so after the initialization that follows ``rst_n``
the block enters the paused state with ``clu_ready`` at 0. Software loads the
error table, which has no reset, before it releases the pause. With the pause
released and no frame open, the block takes cluster words and discards them
until the first marker. That marker closes no frame and performs no flush. It
is handled as in section 12.1 from the pause check on, so it opens frame 0 with
its header.

A reset of the core alone clears everything in the core. A frame that it cuts
short ends without a trailer on the output, and the link framer downstream
discards such a frame when it sees the next header. A reset of the AXI domain
alone resets only the AXI4-Lite slave, and the compressor runs on with its
configuration.

13  Pipeline and throughput
===========================

13.1  Track loop
----------------

The track loop is 12 cycles deep, from the issue register to the write-back
register, and the forward of the track state is sized to that depth. The stages
are given below.

==========  ==========================================================================================
Stage       Work
==========  ==========================================================================================
C0          issue register at the head of the input buffer, scoreboard compare against C1 to C8 and C10, valid flag read, mode and lane decided, credit check, issue
C1          track store read address (port 1, three macros, mode P only) in the C1 register, latched by the macros at the end of C1; forward compare against C10; the track's valid flag set at the end of C1 (modes F and P)
C2          SRAM data registered at the end of C2 behind the 2:1 write-back forward mux and nothing else; lossless reference read and update
C3          ``d`` and the rows of ``dd``, rows of ``slope_pad * d`` and ``slope_time * d``, error table index (registered at the end of C3); lossless subtraction of ``v_row``, ``v_pad`` and ``v_time``
C4          ``dd`` finished, rows of ``curv * dd``, both slope residuals, which completes ``r_time``; error table address latched by the macro at the end of C4
C5          ``r_pad`` completed with the curvature term; error table data registered at the end of C5
C6, C7      quantization: rows of ``r * recip`` with the rounding constant, then the adder
C8          symbol record leaves for the lane; rows of the dequantization
C9          dequantization adder
C10         state update
C11         write-back register, track store write on port 0, latched at the end of C11
==========  ==========================================================================================

The row distance moves to C3 because the SRAM data reaches its C2 register with
only about 5 ns of the cycle left (an estimate), and only the 2:1 forward mux is
allowed before it. Every multiply forms radix-4 Booth rows, reduces them by
carry-save adders to two rows, and ends in one adder in the next stage, so each
takes two stages. The slope products are formed negated with the position folded
into their rows, so the residual needs only that one adder. The symbol record
leaves at C8, eight cycles after issue.

The track store reads on port 1 and writes on port 0, so reads and writes never
compete and the loop can take a cluster every cycle (design review R1).

13.2  Issue rule
----------------

A tagged cluster of track T waits at C0 while a tagged cluster of T is in C1 to
C8 or in C10. When the older cluster is in C9 as the younger issues, the younger
reaches C2 while the older is in C11 and takes its state from the write-back
register. When the older is in C11 or gone, the younger reads the store, which
already holds the write. A cluster that issued with the older in C10 would latch
its read on the same edge as the older's write, which is why it waits. A read of
a track therefore never meets that track's write on one edge. Issue is in input
order, and a cluster also waits while its lane has no credit. Every cycle in
which the head cluster waits for an older cluster of its track is counted in
STALLS.

Two clusters of one track can thus issue 9 cycles apart, or 11 or more, but not
10 or fewer than 9. A lone track runs at one cluster every 9 cycles.

13.3  Throughput
----------------

The requirements ask for one cluster every 20/N cycles at a mean of 20 bins per
cluster, which is one bin per lane per cycle. The binarization gives every
cluster at least 21 bins (25 in mode P and 31 in mode F), and about 47 on
realistic traffic. The reference model's workload case has 2,814 clusters and
131,563 bins, of which 40.7% are context-coded. A mean of 20 bins cannot occur,
so the rate is judged per lane bin, as cycles per cluster times N over bins per
cluster, which must be at most 1.0. At the workload case's 46.75 bins per
cluster this allows 15.6 cycles per cluster at N = 3 (11.7 at N = 4).

On realistic traffic the block takes a cluster every 13.05 cycles at N = 3,
not every 6.7 as the 20/N figure would read (design review C6). The rates at
N = 3 are given below. The measured row is the workload run of the top-level testbench
on the frozen RTL, as judged in the first sign-off of the routed pass and
again in the whole sign-off from a clean checkout.

===========================  ================  ==================  ===================
Rate at N = 3                Bins per cluster  Cycles per cluster  Cycles per lane bin
===========================  ================  ==================  ===================
Requirements' figure, 20/N   20                6.7                 1.0
Limit on the workload        46.75             15.6                1.0
Measured on the workload     46.75             13.05               0.84
===========================  ================  ==================  ===================

A lane codes a context bin in one cycle and a pair of bypass bins in one cycle.
With a share b of bins bypass-coded, in pairs, a bin takes ``1 - b/2`` cycles.
At b = 1/3 that is 5/6 cycle, so a lane codes about 1.2 bins per cycle and
needs about 0.83 cycles per lane bin against 1.0. This headroom of about 17% is
what round-robin dealing of clusters of unequal length needs (design review R3).
On the workload case the reference model counts 97,069 coding steps for the
131,563 bins, so a busy lane codes about 1.36 bins per cycle. The rate that the
block reaches with its dealing, queues and markers is the measured row of the
table above. It rests on the traffic conditions listed below.

* At least a third of the bins are bypass-coded.
* Bin counts do not repeat with the lane period. At N = 3, clusters repeating
  30, 15 and 15 bins put every 30-bin cluster on lane 0, which then needs 25
  cycles per 20 and holds the block to 8.3 cycles per cluster against 6.7. At
  N = 4, clusters alternating between 30 and 10 bins do the same to lanes 0
  and 2.
* Clusters of one track stand at least two places apart at N = 3 (three at
  N = 4). At the full rate the input carries a cluster every 20/N cycles, so
  clusters k places apart issue 20k/N cycles apart. The issue rule of section
  13.2 passes every gap of 11 cycles or more, so 20k/N ≥ 11 gives k ≥ 2 at N = 3
  and k ≥ 3 at N = 4. Closer clusters stall the whole input. Adjacent clusters
  of one track, 6 or 7 cycles apart at N = 3, wait 2 or 3 cycles. At N = 4
  adjacent clusters wait 4 cycles and clusters two places apart 1 cycle
  (design review R10).

The record queue of four in front of each lane absorbs runs of long clusters,
such as lossless clusters, on one lane while the other lanes are idle.

Each marker stops issue while the loop drains, the lanes flush, and the trailer
and header are sent, and the input stops once its buffer is full. The lanes'
headroom makes up this time over the following clusters when the source can
buffer them. The workload run, with markers at realistic spacing, measures the
cost.

13.4  Minimum frame length
--------------------------

A frame must last long enough for the background pass of section 12.2, which is
512 port-0 writes per lane. At the full rate a lane receives at most one bin per
cycle, of which at most two thirds are context-coded and write port 0. At least
a third of its cycles are therefore free, and 512 writes take at most 1,536
cycles. The minimum frame length for the full rate is therefore 1,536 cycles,
which is 1,536 bins per lane, or about 98 clusters of 47 bins at N = 3 (131 at
N = 4).

A shorter frame is coded correctly, but its closing marker waits until the pass
ends. After the last bin of the frame every port-0 cycle is free, so the wait is
at most 512 cycles. An empty frame costs 514 cycles from its header to the next
header, with ``cod_ready`` at 1 and the next marker waiting.

14  Memories
============

Seven kit SRAMs are used at N = 3, as built, and eight at N = 4. They are
given below.

===============  ========================================  ================  =====  ====================================================
Role             Macro                                     Size (um)         Count  Ports used
===============  ========================================  ================  =====  ====================================================
Track store      ``sky130_sram_2kbyte_1rw1r_32x512_8``     683.10 x 416.54   3      port 1 read, port 0 write
Error table      ``sky130_sram_1kbyte_1rw1r_32x256_8``     479.78 x 397.50   1      port 0, datapath read while running, AXI while paused
Lane contexts    ``sky130_sram_1kbyte_1rw1r_8x1024_8``     455.30 x 446.46   N      port 1 read, port 0 write
===============  ========================================  ================  =====  ====================================================

Each macro sits behind a wrapper module, and the unused port 1 of the error
table is tied inactive. The macros latch their inputs on the rising edge and
drive read data after the falling edge, so about 5 ns of the cycle remain after
the data appears at ss (an estimate). At most one 2:1 mux stands between read
data and its register.

The kit's view gives the address and mask pins a 0.04 ns transition limit that
no kit cell meets. The run-time Liberty holds them to 0.5 ns instead, the SRAM
library's default, and the sign-off configuration lists these pins. Every other
pin keeps the standard-cell Liberty's own 1.5 ns, which the constraints of both
modes set, because a 0.5 ns limit on every pin took 4,124 repair buffers in
placement against 1,090 (design review C4).
The kit's LEF has no antenna figures. The run-time LEF gives each input pin the
gate area that it reaches in the kit's SPICE netlist of the macro, 0.6 um² on
every address, data, mask, chip-select and write-enable pin and 0.222 um² on
the clock pins, so that antenna repair protects the macro pins (design review
C1).

15  Floorplan
=============

15.1  Outline
-------------

The outline is a 2:1 rectangle, long west to east, fixed at RTL freeze. Starting
utilization is the standard-cell area at the start of placement, which is the
synthesized netlist with its scan flops, over the core area less the macro
footprints. It is 46%, so the core area is the macro area plus the cell area
divided by 0.46. The die and the core are one rectangle, and the pins sit on
its edges.

The outline is sized from the trial synthesis at N = 3, whose netlist holds
48,091 instances with the seven macros. Replacing every flip-flop by its scan
twin brings its cells to the area given below. The core is then rounded down to
whole rows and sites, which raises the utilization slightly.

==============================  ==============================================================
Item                            Value at N = 3
==============================  ==============================================================
Macro area, seven macros        1,654,148 um²
Cell area with scan flops       402,245 um²
Core area at 46%                1,654,148 + 402,245 / 0.46 = 2,528,592 um²
Core at 2:1                     2,248.8 x 1,124.4 um
Fixed core                      2,246.64 x 1,123.36 um (4,884 sites of 0.46 um, 413 rows of 2.72 um)
Fixed core area                 2,523,786 um²
Area left for cells             869,638 um²
Starting utilization            46.3%
Share covered by macros         65.5%
==============================  ==============================================================

The outline stays fixed after RTL freeze. Synthesis later dissolves the
multiplier rows and carry-save trees into the track loop, so that their
constant bits are propagated, and the cell area with scan flops falls to
371,965 um², which is 42.8% of the area left for cells. That is below the
46% target, and the outline does not change.

Sign-off's own utilization figure counts the macros and reads about 81% here,
so the project's floorplan check computes the figure by the definition above
(design review R11).

The rows below are drawn for N = 3. A build at N = 4 has its own cell area and
needs the outline and rows drawn again, and the macro stage stops when it finds
a different number of lane macros.

15.2  Macro rows
----------------

The macros stand in two rows, one along the north edge and one along the south
edge, so that the west-to-east datapath runs in the spine between them. In R0
every macro has its port 0 data pins on the south side, its port 1 read data on
the north side, its port 0 address and control on the west side and its port 1
address and control on the east side, with a few address bits on the north and
south sides.

The plan's north row of track store 0, the error table and lanes 0 and 1 holds
2,073 um of macros. With four channels of 30 um and the 75 um register port
channel it needs 2,268 um, more than the core's 2,247 um. At N = 3 the north row
therefore holds track stores 0 and 1 and the error table, and the south row
track store 2 and the three lanes. The orientations below turn every read port
toward the spine. The positions are measured from the west core edge.

=====  ===============  ===========  ====================  ============================================
Row    Macro            Orient.      x (um)                Reason
=====  ===============  ===========  ====================  ============================================
North  track store 0    MX           30.36 to 713.46       read data faces the spine
North  track store 1    MX           743.82 to 1,426.92    read data faces the spine
North  error table      R0           1,457.28 to 1,937.06  port 0 faces the spine, unused port 1 faces the edge
South  track store 2    R0           39.10 to 722.20       read data faces the spine
South  lane 0           R0           761.30 to 1,216.60    read data faces the spine
South  lane 1           R0           1,255.80 to 1,711.10  read data faces the spine
South  lane 2           R0           1,750.30 to 2,205.60  read data faces the spine
=====  ===============  ===========  ====================  ============================================

The north row is 1,846 um of macros and ends 309.58 um short of the east edge.
That free end carries the register port pins and logic. The south row is
2,049 um of macros. Write data faces the die edge in every macro, where it runs
in the strip between the macro and the edge. The three track stores stand at the
west end, so that the track number reaches all three read ports within the
track loop's part of the spine.

15.3  Offsets and channels
--------------------------

The main margins are derived below.

* Each macro stands at least 10 um off its die edge. The strip carries the
  macro's write data and mask along its length, 36 nets for a track store. It
  holds no rows and no cells, so met1 and met3 are free along it, and 10 um
  give 29 met1 and 14 met3 tracks. The macro's top edge is then moved onto the
  grid where its pins meet the routing tracks (0.8 um above a multiple of
  6.9 um). The offsets come out at 11.66 um for the north row, 12.06 um for
  track store 2 and 16.64 um for the lanes. With the first offset of 20 um the
  spine was 211 um high where it is lowest, and the global route overflowed
  after the clock tree (records 09 and 12).
* The edge strips hold no cells. With 35 um strips open to placement, the
  placer put much of the track loop into the north strip and much of the lane
  logic into the south one, and global routing then crossed the SRAMs with
  their nets (18,903 of 21,788 overflowing routing cells lay over SRAMs). The
  rows of each strip are removed between the first and last macro of its row.
* In the north row each macro has a channel of 30 um to its west, rounded up to
  30.36 um on the site grid. A channel carries one macro's write bus to its edge
  strip (36 nets at most) and the side pins of both neighbours (about 20). In
  30 um there are 65 met2 and 32 met4 tracks, less one met4 strap, against
  about 56 nets.
* The south row shares its spare width, 2,246.64 - 2,049.00 = 197.64 um, among
  five channels. Each macro has 39.10 um to its west, which is a fifth of the
  spare width rounded down to the site grid, and 41.04 um remain between lane 2
  and the east edge. A 39.10 um channel has 85 met2 and 42 met4 tracks. With
  30 um channels the south row would need 2,199 um, so it fits with 48 um to
  spare.
* The register port needs no channel between macros, because it enters over
  the free east end of the north row.

A soft blockage keeps global placement out of each channel narrower than 60 um,
from the die edge to the spine. These are the three north channels and the five
south channels, eight in all. The free east end of the north row is not
blocked. Five or six lanes cannot fit two rows in this outline (design review
R7), so N is 3 or 4.

The spine between the rows is given below, from the bottom edges of the north
macros (695.16 um for the track stores, 714.20 um for the error table) and the
top edges of the south macros (428.60 um for track store 2, 463.10 um for the
lanes).

=======================  ===================================  ===========
x (um)                   Between                              Height (um)
=======================  ===================================  ===========
39.10 to 713.46          track store 0 and track store 2      266.56
761.30 to 1,426.92       track store 1 and lanes 0 and 1      232.06
1,457.28 to 1,937.06     error table and lanes 1 and 2        251.10
1,937.06 to 2,205.60     north edge and lane 2                660.26
=======================  ===================================  ===========

The west and east ends, and the channels, are open over the spine's full
height. The spine is lowest between track store 1 and lanes 0 and 1.

15.4  Pins
----------

The pins are placed by interface, as given below. Pins stand two routing tracks
apart, which is 1.36 um on met3 for the west and east edges and 0.92 um on met2
for the north and south edges, and no north or south pin stands within 1.5 um
of a met4 strap's centre line, where the strap's via stack down to the edge
row's rail reaches the die edge.

=================  =====  ===========================================================================
Interface          Edge   Placement
=================  =====  ===========================================================================
Cluster input      west   85 pins, the 83 of the cluster input with ``clk`` and ``rst_n`` in their middle, in the 211 um spine between track stores 0 and 2 and at least 10 um clear of both. They take 114 um, from 454.6 to 568.8 um.
Coded output       east   67 pins in the upper half, from just above the midline at 561.7 um, beside the framer and the east end of the spine. They take 90 um, from 567.3 to 657.1 um.
Register port      north  116 pins with ``axi_clk`` and ``axi_rst_n``, east of the error table and at least 20 um clear of it and of the north-east corner. Each met4 strap's via stack reaches the edge, so the pins keep 1.5 um clear of every strap's centre line and take 132 um, from 2,091.4 to 2,223.9 um.
Scan               south  19 pins in the gaps of the south row, since the south strip holds no cells for their buffers. Chain k (0 to 7) has its pair in the gap nearest the middle of the k-th eighth of the width, chain 8 in the gap nearest the middle of the north row's free east end, and ``scan_en`` in the gap nearest the middle of the edge.
=================  =====  ===========================================================================

15.5  Spine
-----------

The units follow the data along the spine. The front end occupies the west end,
and the track loop the spine between the three track stores, up to the error
table's port 0. The dealer and the bin serializers sit in the middle. Each
lane's coder sits in the spine beside its own macro's read port, and the framer
at the east end beside the coded output pins. The register file sits in the
free east end of the north row, below the register port pins. The track number
drives the read address of all three track stores. Address bits on a macro's
far side are driven from the address registers in the spine, through the
channel beside the macro, since a 12 ns cycle leaves room for that wire.

Placed density in the spine must stay at or below 65% after scan, the clock tree
and repair (design review R9). If it does not, the arrangement changes and the
utilization stays.

15.6  Clock tree
----------------

Both trees are built by the project's clock tree stage, with the SRAM clock
pins on the register tree. The registers of each clock gate, or of each
head buffer for the registers that no gate holds, form clusters of at most
32 registers within 200 um of half perimeter. A gate whose registers form
more than one cluster is cloned, one copy beside each cluster, with the same
enable and test enable. Each cluster is shared out among leaf buffers of at
most 16 registers, all on the output of its gate or head buffer.
Each SRAM clock pin has a head buffer of its own, 8 um outside the macro. The
tree builder then builds one balanced tree for each clock over its gates and
head buffers only, so every register sees the same depth below it. The
levels are given below.

===========  ======================================  ==========================================
Level        Cells                                   Drives
===========  ======================================  ==========================================
Port         ``sky130_fd_sc_hd__clkbuf_16``          the tree's first level, beside the clock pin
Tree         ``clkbuf_16``, from the tree builder    gates and head buffers, in clusters of 10 within 200 um,
                                                     with a buffer every 500 um on the top levels
Gate, head   ``sdlclkp_4``, or ``clkbuf_4``          one or two leaf buffers, or one SRAM clock pin
Leaf         ``clkbuf_16``                           at most 16 registers
===========  ======================================  ==========================================

Gates that drove clusters of up to 32 registers directly left 6,470 of 8,610
clock pins over the 150 ps slew limit at typical (record 12), so the leaf
buffer carries the load. The ``axi_clk`` tree is shallow, so buffers at its root bring its
registers to the ``clk`` registers' latency. Each early ``clk`` group then
takes one buffer a round, for three rounds, towards the 90th percentile of the
groups' mean arrivals at ss. The clock nets route on met3 and met4, whose
resistance is a sixth of met1's and met2's. Leaves of 48 registers within
250 um left 1,847 clock pins over the 150 ps limit at typical in the second
pass's sign-off, so the leaves were made smaller (run record Third pass).
Leaves of 24 within 150 um cut the clock pins over the limit at typical from
734 to 36 on the tree stage's database, but spread the tree on the global
route to 1.014 ns at ss, so the gates keep clusters of 32 within 200 um (run
record Third pass routed). On the sixth pass's extracted wires 414 clock pins
were still over 150 ps at typical, 180 of them on ``clkbuf_8`` leaves of 12
to 16 registers and 191 on ``clkbuf_16`` leaves of 29 to 32, so each leaf
now drives at most 16 registers on a ``clkbuf_16`` (run record Seventh
pass).

The trees are balanced on the global route's estimate, and the extracted
wires slow the ``clk`` trunk more than the ``axi_clk`` root chain, whose
delay lies in its pad cells. On the seventh pass this spread the arrivals
across both clocks and the SRAM clock pins from 0.481 to 0.782 ns at ss.
A stage on the routed wires therefore reads the extracted parasitics and
swaps single-load clock buffers in front of every sink earlier than the
latest less 0.55 ns for a ``clkdlybuf4s15_1``: the head buffers of early
SRAM clock pins first, then the pads of each clock's root chain, one at a
time. It adds no clock cell, and its swapped cells are legalized and their
nets routed again. On the tenth pass five swaps of SRAM clock buffers
brought the spread from 0.744 to 0.596 ns at an insertion of 3.877 ns, and
the project's clock-tree check reads a skew of 0.597 ns and an insertion of
3.880 ns on the signed-off base (run record Tenth pass).

16  Power grid
==============

The grid has met1 followpin rails, met4 straps over the standard-cell areas, and
met5 straps across the whole die. The met5 straps run west to east over the
macros, connect to the macros' met4 ``vccd1`` and ``vssd1`` pins and to the met4
straps, and are fed at both ends as the concentrator's ring would feed them.
Signals route on met1 to met4 only.

Static IR drop is at most 2% of 1.80 V, which is 36 mV on each rail. The block
is one level, so the whole 2% is its share from the strap ends to the cell and
macro pins, and the drop of the concentrator up to its ring is not part of it.
Each SRAM is taken at 4 mW (an estimate), which is 2.2 mA at 1.80 V and 15.6 mA
for the seven. The cell current comes from the activity of the sustained
workload.

The met5 straps carry the long path. A strap of width w every p, fed at both
ends of its length L and loaded evenly with current density J, drops
``J * rho * L² * p / (8 w)`` at its middle. With the block current I spread
over the core, J = I / (L H), so the drop is ``I * rho * (L / H) * p / (8 w)``
and depends on the outline only through its 2:1 shape. With the met5 sheet
resistance of 0.0285 ohm per square, L = 2,247 um and H = 1,123 um, this is
7.1 uV per mA of block current for each unit of p/w. The strap width and pitch are set by
the power grid stage. At 1.6 um every 27.2 um the met5 drop is 0.12 mV per mA,
so half of the budget holds up to about 149 mA (270 mW). Against that stand the
macros' 28 mW (an estimate) and the cell power of the workload, which the IR
drop analysis at sign-off checks with the real grid.

17  Test
========

Every register is a scan flop. There are nine chains, eight on ``clk`` and one
on ``axi_clk``, so no chain crosses clocks and no lockup latch is needed. The
chains are stitched by placement, and their lengths within a clock are balanced
by the flow. The SRAMs are not in the chains.

Every register group that holds its value when idle sits behind a clock gate
wrapper around ``sky130_fd_sc_hd__sdlclkp``, with the group's enable and its
domain's reset on the gate input and ``scan_en`` on the test enable. In shift
mode every gate is open and both clocks run at 40 ns. The scan ports are budgeted
at 25% of the shift period.

18  East-bus revision
=====================

The revision moves the coded output bus from the upper to the lower half of the
east edge and tightens the cluster input to 5.4 ns and the coded output to
6.3 ns. It is an ECO on the routed base with no RTL change. The clock tree is
frozen, so no clock cell is added, moved or resized and every flop keeps its
leaf. The macros stay fixed, and at most 3% of standard-cell instances are added
or moved. The ECO database is proved equivalent to the frozen RTL and signed off
under the same limits.

The base prepares for it in three ways, listed below.

* Every port signal is registered at the boundary, and the three ready inputs
  feed only registers, so only wires and buffers change.
* The output registers stand near the middle of the east edge.
* The base's port paths keep at least the revision's extra 1.2 ns and 1.3 ns of
  slack.

Lane 2 stops 41.04 um short of the east edge, so the lower half of the edge
faces the east channel up to the top of lane 2 at 483.8 um, and the open spine
from there to the midline at 561.7 um. In that band of 78 um the 67 pins take
46 um at the met3 pitch of 0.68 um, but 90 um at the two-track spacing of the
base pins, so the revised pins need the single pitch or must continue down
beside the east channel.

19  Budgets
===========

The main figures that the design must hold are collected below.

===================================  ======================================================================
Item                                 Budget
===================================  ======================================================================
Register to register                 12.0 ns less 0.36 ns uncertainty and 5% OCV
Between ``clk`` and ``axi_clk``      12.0 - 0.36 = 11.64 ns in both directions
Lane coding step                     clock to output, registered 2:1 forward select, rLPS lookup, range and low update, renormalization and setup in one cycle
SRAM read data                       after the falling edge, about 5 ns left at ss (estimate), one 2:1 mux at most
Cluster input path                   12.0 - 4.2 - 0.36 = 7.44 ns (6.24 ns at 5.4 ns)
Coded output path                    12.0 - 5.0 - 0.36 = 6.64 ns (5.34 ns at 6.3 ns)
AXI paths                            24.0 - 11.0 - 0.36 = 12.64 ns
``rst_n`` path                       12.0 - 6.0 - 0.36 = 5.64 ns
Scan ports                           40.0 - 10.0 - 0.36 = 29.64 ns
Clock tree                           skew at most 0.6 ns and insertion at most 3.5 ns, across both clocks and the SRAM clock pins
Track loop                           12 cycles from issue register to write-back register
Throughput                           at most 1.0 cycle per lane bin (cycles per cluster times N over bins per cluster), which is 15.6 cycles per cluster at 46.75 bins and N = 3, and 20/N only at a 20-bin mean
Minimum frame for full rate          1,536 cycles, about 98 clusters of 47 bins at N = 3
Spine density                        at most 65% after scan, tree and repair
Starting utilization                 46% of core less macros, on the scan-inserted cell area
Cells                                at most 74,000 synthesized, twice the planned 37,000, because synthesis settings alone move the count by about half. About 41,000 at N = 3 (estimate, corrected from 37,000 by trial synthesis, design review C5)
IR drop                              36 mV per rail at 1.80 V, SRAMs at 4 mW each (estimate)
Reset lengths                        ``rst_n`` 8 ``clk`` cycles, ``axi_rst_n`` 3 ``axi_clk`` cycles
Revision                             at most 3% of standard-cell instances added or moved
===================================  ======================================================================

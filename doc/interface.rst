======================================
aardwolf-tcc Interface Specification
======================================

1  Block
========

The track-model cluster compressor (``tcc``) takes 80-bit cluster words on its
west edge, codes them against a track model and sends 64-bit coded words on its
east edge. Software loads the quantizer and context tables and reads the
counters through a 32-bit AXI4-Lite port on the north edge. The lane count is
the top-level parameter ``LANES``, which may be 3 or 4, and the block is built
with ``LANES`` = 3. The lane count can be read in a register and is carried in
every frame header.

Every port is synchronous to ``clk`` or ``axi_clk``. Every output is driven by a
register with no logic after it. Every input is captured by a port register,
with at most the synchronous reset term of a valid input, or the inverter of a
reset input, in front of it. The handshake inputs ``cod_ready``, ``axi_bready``
and ``axi_rready`` are the exception. Each feeds only registers, through the
enables of the registers that hold the word or response, and ``cod_ready`` also
reaches clock-gate enables in the framer. The two clock inputs and ``scan_en``
are also excepted, because ``scan_en`` drives the test enable of every clock
gate.

The coding algorithm, the pipeline and the throughput conditions are given in
the aardwolf-tcc Specification. This document gives what is seen at the ports
and registers.

2  Ports
========

2.1  Interfaces and edges
-------------------------

Each interface has one signal prefix and one die edge. The table below gives the
clock of each interface and its input and output delay budget, counted from the
mean clock arrival at the port registers. The budgets of the east-bus revision
apply to the revised database only. Every input is taken as driven by
``sky130_fd_sc_hd__buf_2`` and every output as loaded with 20 fF.

==============  =====  ========  ======================  ======================
Interface       Edge   Clock     Budget, base            Budget, revision
==============  =====  ========  ======================  ======================
Cluster input   west   clk       4.2 ns in and out       5.4 ns
Coded output    east   clk       5.0 ns, upper half      6.3 ns, lower half
Register port   north  axi_clk   11.0 ns in and out      11.0 ns
Core control    west   clk       6.0 ns on ``rst_n``     6.0 ns
Scan            south  both      10.0 ns (25 % of 40)    10.0 ns
==============  =====  ========  ======================  ======================

2.2  Cluster input
------------------

The cluster input is a valid/ready port on the west edge.

================  ===  =====  =====  ===============================================
Port              Dir  Width  Reset  Description
================  ===  =====  =====  ===============================================
``clu_valid``     in   1             word valid
``clu_frame``     in   1             word is a time-frame marker
``clu_data``      in   80            cluster word (section 5), or frame number in bits 31:0 of a marker
``clu_ready``     out  1      0      the block takes a valid word at this edge
================  ===  =====  =====  ===============================================

2.3  Coded output
-----------------

The coded output is a valid/ready port on the east edge. ``cod_data`` has no
reset, and ``cod_last`` and ``cod_data`` are defined only while ``cod_valid`` is
1.

================  ===  =====  =====  ===============================================
Port              Dir  Width  Reset  Description
================  ===  =====  =====  ===============================================
``cod_valid``     out  1      0      output word valid
``cod_last``      out  1      0      word is the trailer, the last word of a frame
``cod_data``      out  64            output word (section 6)
``cod_ready``     in   1             downstream takes a valid word at this edge
================  ===  =====  =====  ===============================================

2.4  Register port
------------------

The register port is an AXI4-Lite slave on the north edge with 16-bit byte
addresses and 32-bit data. It has no protection signals. ``axi_rdata`` has no
reset, and the response and read data outputs are defined only while their
valid is 1.

=======================  ===  =====  =====  ========================================
Port                     Dir  Width  Reset  Description
=======================  ===  =====  =====  ========================================
``axi_clk``              in   1             register port clock, ``clk`` divided by 2
``axi_rst_n``            in   1             register port reset, active low
``axi_awvalid``          in   1             write address valid
``axi_awready``          out  1      0      write address ready
``axi_awaddr``           in   16            write byte address
``axi_wvalid``           in   1             write data valid
``axi_wready``           out  1      0      write data ready
``axi_wdata``            in   32            write data
``axi_wstrb``            in   4             write byte strobes
``axi_bvalid``           out  1      0      write response valid
``axi_bready``           in   1             write response ready
``axi_bresp``            out  2      0      write response
``axi_arvalid``          in   1             read address valid
``axi_arready``          out  1      0      read address ready
``axi_araddr``           in   16            read byte address
``axi_rvalid``           out  1      0      read data valid
``axi_rready``           in   1             read data ready
``axi_rdata``            out  32            read data
``axi_rresp``            out  2      0      read response
=======================  ===  =====  =====  ========================================

2.5  Core control
-----------------

The core clock and reset enter on the west edge.

================  ===  =====  =================================================
Port              Dir  Width  Description
================  ===  =====  =================================================
``clk``           in   1      core clock, 12.0 ns
``rst_n``         in   1      core reset, active low, synchronous to ``clk``
================  ===  =====  =================================================

2.6  Scan
---------

The scan ports are on the south edge. Chains 0 to 7 are clocked by ``clk`` and
chain 8 by ``axi_clk``. The chains are stitched in the netlist, so in the RTL
``scan_in`` is unread and ``scan_out`` is tied low.

================  ===  =====  =================================================
Port              Dir  Width  Description
================  ===  =====  =================================================
``scan_en``       in   1      shift enable, and test enable of every clock gate
``scan_in``       in   9      chain inputs
``scan_out``      out  9      chain outputs
================  ===  =====  =================================================

3  Clocks and resets
====================

``axi_clk`` is ``clk`` divided by two outside the block. Its rising edges are
aligned with every other rising edge of ``clk`` at the ports, and paths between
the two clocks are timed as synchronous paths with a 12 ns window. In scan shift
both clocks run at 40 ns with aligned rising edges.

============  ================  ================  =============================
Clock         Functional mode   Shift mode        Relation
============  ================  ================  =============================
``clk``       12.0 ns           40.0 ns           core clock
``axi_clk``   24.0 ns           40.0 ns           rises with every other ``clk`` rise
============  ================  ================  =============================

Both resets are active low and synchronous to their own clock. Each must be held
low for at least the length in the table below. The Specification, section 2.4,
derives these lengths.

===============  ============  =================  ==========================================
Reset            Clock         Minimum low time   Resets
===============  ============  =================  ==========================================
``rst_n``        ``clk``       8 cycles (96 ns)   the whole core domain (section 9.1)
``axi_rst_n``    ``axi_clk``   3 cycles (72 ns)   the AXI4-Lite slave only (section 9.2)
===============  ============  =================  ==========================================

A reset reaches the registers of its domain through a port register and a
two-stage tree. Counting the first edge that samples a reset low as edge 1, the
outputs of its domain take their reset values at edge 4 of their own clock.
Release is delayed by the same number of edges. A ready raised before edge 4
can therefore still complete a transfer on edges 1 to 4, and a word that the
cluster input takes there is lost in the reset.

4  Valid/ready rules
====================

Both streaming ports follow these rules.

* A word is transferred at a rising ``clk`` edge where valid and ready are both 1.
* Ready is registered and does not depend on valid in the same cycle. Ready may
  fall in a cycle with no transfer.
* The block makes no demand on ``clu_valid`` or ``clu_data`` between transfers.
  A word that was not taken can be withdrawn or changed.
* Once ``cod_valid`` is 1, ``cod_valid``, ``cod_last`` and ``cod_data`` stay
  unchanged until the word is transferred. ``cod_valid`` never waits for
  ``cod_ready``.
* ``cod_ready`` may change in any cycle and may stay low for any time. No word is
  lost, repeated or reordered.
* ``clu_ready`` is 0 while the core is in reset, during the initialization after
  reset, and while the block is paused. Otherwise it is 1 while the three-entry
  input buffer can take a word beside the one that may be arriving. A frame
  marker stays in the buffer until its header is sent, so the buffer fills
  behind it and ``clu_ready`` falls.

5  Cluster word
===============

A word with ``clu_frame`` = 0 is a cluster. Its fields are given below.

=======  ================  ==================================================
Bits     Field             Content
=======  ================  ==================================================
79       ``tagged``        1 when the tracker tagged the cluster with a track
78:70    ``track``         track number 0 to 511, ignored when ``tagged`` is 0
69:62    ``row``           pad row 0 to 255
61:46    ``pad``           pad position, unsigned, in 1/64 pad
45:30    ``time``          time position, unsigned, in 1/64 time bin
29:18    ``qtot``          total charge, unsigned
17:8     ``qmax``          maximum charge, unsigned
7:4      ``sigma_pad``     pad width code, unsigned
3:0      ``sigma_time``    time width code, unsigned
=======  ================  ==================================================

A word with ``clu_frame`` = 1 is a time-frame marker. Bits 31:0 hold the frame
number, which the block copies into the header of the frame that the marker
opens. Bits 79:32 are ignored. Every value of every field is legal.

6  Output words
===============

Every output word is 64 bits. A frame is sent as one header word, then the
chunks of the lane substreams, then one trailer word with ``cod_last`` = 1. The
word kinds are given below, with bits 63:60 as the tag of every word except
payload.

===============  =======  ==========================================================================
Word             63:60    Remaining bits
===============  =======  ==========================================================================
Header           1010     59:56 ``LANES``, 55:40 table loads, 39:32 zero, 31:0 frame number
Chunk header     1100     59:56 lane, 55:48 payload word count n (1 to 8), 47:32 chunk sequence number, 31:0 zero
Payload                   64 bits of one lane substream, n words right after their chunk header
Trailer          1110     59:32 zero, 31:0 number of clusters coded in the frame
===============  =======  ==========================================================================

The rules for these words are listed below.

* The table-load count is the low 16 bits of LOADS when the header enters the
  output register or skid buffer. It counts every table write answered OKAY
  since ``rst_n``, so a decoder sees that tables changed before this frame,
  unless the table writes between two headers are a multiple of 65,536.
* The chunk sequence number counts the chunks of one lane in one frame from 0,
  modulo 2\ :sup:`16`. A lane substream is the payload of its chunks in sequence
  order. Substream bits are packed MSB first, so the first bit of a substream is
  bit 63 of its first payload word.
* A chunk header and its n payload words are sent back to back. Chunks of one
  lane are sent in sequence order. The order of chunks of different lanes is
  free.
* Every chunk carries 8 payload words except the last chunk of a lane in a
  frame, which carries 1 to 8.
* A lane that was dealt no cluster in a frame sends no chunk.
* No other word is ever sent. The header of the next frame follows the trailer.

Cluster number i of a frame (from 0, counted after the marker that opened it)
is coded by lane i mod ``LANES``. A decoder therefore knows each lane's clusters
from the trailer's count.

7  Register port
================

7.1  Transactions
-----------------

The slave follows AXI4-Lite with these additional rules.

* The slave handles one transaction at a time, from its address handshake to its
  response handshake. ``axi_bvalid`` and ``axi_rvalid`` stay high until
  ``axi_bready`` or ``axi_rready``.
* A write is taken when ``axi_awvalid`` and ``axi_wvalid`` are both 1 and the
  slave is idle. ``axi_awready`` and ``axi_wready`` are then asserted together
  for one cycle. A master that raises one valid first waits for the other.
* A read is taken when ``axi_arvalid`` is 1 and the slave is idle, with
  ``axi_arready`` asserted for one cycle.
* An access takes effect only when its valids are still 1 at the edge that ends
  the ready cycle. A master in reset drives its valids to 0 (AMBA AXI protocol
  specification, A3.1.2), and a ready that meets such valids transfers nothing,
  so the slave returns to idle with no effect and no response.
* When an idle slave sees a read and a complete write in the same cycle, the read
  is taken first. The write is taken after the read response is transferred.
* ``axi_awready`` and ``axi_arready`` stay 0 while the slave or the core is in
  reset, as seen by the slave (section 9). They are asserted in response to
  valids sampled at the previous edge.
* Each accepted access takes effect in the core exactly once, before its
  response. Accesses take effect in the order in which they are accepted.
* The response latency is set by the implementation. The master must wait for
  the valid.
* Addresses are byte addresses, and bits 1:0 are ignored.

The responses are OKAY (2'b00), SLVERR (2'b10) and DECERR (2'b11).
``axi_rdata`` is 0 with SLVERR and DECERR.

7.2  Register map
-----------------

The register map is given below. Counters are 32 bits, wrap, and are cleared only
by ``rst_n``.

=====================================  =====================  ==================  ==============  ================================================
Offset                                 Name                   Access              Reset           Content
=====================================  =====================  ==================  ==============  ================================================
0x0000                                 ID                     RO                  0x5443_0100     identification
0x0004                                 CONTROL                RW                  0x0000_0001     bit 0 PAUSE request
0x0008                                 STATUS                 RO                  0x0000_0002     section 7.3
0x000C                                 LANES                  RO                  ``LANES`` (3)   lane count
0x0010                                 FRAMES                 RO                  0               frames opened (headers sent)
0x0014                                 CLUSTERS               RO                  0               clusters coded
0x0018                                 DISCARDED              RO                  0               clusters discarded before the first marker
0x001C                                 WORDS                  RO                  0               output words transferred
0x0020                                 STALLS                 RO                  0               cycles a cluster waited at issue for an older cluster of its track
0x0024                                 LOADS                  RO                  0               table writes answered OKAY
0x0028                                 REJECTS                RO                  0               table writes answered SLVERR because the block was not paused
0x1000 + 4 i, i < 256                  ERRTAB[i]              RW while paused     none            error table entry (section 7.3)
0x2000 + 0x800 lane + 4 i, i < 512     CONTEXT[lane][i]       RW while paused     0x00            context of the next frame, lane < ``LANES`` (section 7.3)
=====================================  =====================  ==================  ==============  ================================================

The context windows cover lanes 0 to ``LANES`` - 1, which is 0x2000 to 0x37FF
as built. Every other address is unmapped and answered with DECERR. The
unmapped ranges are 0x002C to 0x0FFF, 0x1400 to 0x1FFF, and 0x2000 + 0x800
``LANES`` to 0xFFFF, which is 0x3800 to 0xFFFF as built and includes the context
window of lane 3.

7.3  Fields
-----------

The CONTROL and STATUS fields are given below. Bits that are not listed read 0
and ignore writes.

==========  ====  ===============  ======  =========================================================================
Register    Bit   Field            Reset   Meaning
==========  ====  ===============  ======  =========================================================================
CONTROL     0     PAUSE            1       1 requests a pause at the next frame boundary, 0 releases it
STATUS      0     PAUSED           0       paused, with table access open and ``clu_ready`` at 0
STATUS      1     INIT_BUSY        1       a context half is being initialized (the sweep after reset, or the background pass)
STATUS      2     FRAME_OPEN       0       a header has been sent and its trailer has not
STATUS      3     DISCARDING       0       the pause is released and no frame has opened since reset
==========  ====  ===============  ======  =========================================================================

An error table entry holds the quantizer steps and reciprocals of one row region
and crossing angle. Entry i serves rows with ``row[7:4]`` = i[7:4] and slope
bucket i[3:0] (Specification, section 7). Its fields are given below.

========  ===============  ===========================================================
Bits      Field            Meaning
========  ===============  ===========================================================
31:24     ``recip_pad``    pad reciprocal, loaded as about round(256 / ``step_pad``)
23:16     ``step_pad``     pad quantizer step
15:8      ``recip_time``   time reciprocal, loaded as about round(256 / ``step_time``)
7:0       ``step_time``    time quantizer step
========  ===============  ===========================================================

Any value is legal in every field, because the decoder uses the same entries. The
error table has no reset, so its content is undefined after power-up and is kept
across a reset of either domain.

A context word holds the state of one adaptive context. CONTEXT[lane][i] is entry
i of the half of lane's context memory that the next frame will use. The index
is ``{region, context kind[3:0], bin index[3:0]}`` (Specification, section 8).
Time P, time L and sigma time share the contexts of pad P, pad L and sigma pad,
and prefix bins from the fourth on share bin index 3, so the coder never uses
context kinds 5, 7 and 11 or bin indexes 4 to 15. Its fields are given below.

========  ===============  ===========================================================
Bits      Field            Meaning
========  ===============  ===========================================================
31:8                       read as 0, writes ignored
7                          stored, not used by the coder
6         ``valMPS``       value of the more probable symbol
5:0       ``pStateIdx``    probability state
========  ===============  ===========================================================

Any value is legal in every field. A loaded ``pStateIdx`` of 63 is coded with
row 63 of Tables 9-44 and 9-45 and ``transIdxMPS`` = 62 (Specification,
section 9.1).

7.4  Access rules
-----------------

The response and effect of each access are given below. A table is either the
error table or a context window.

=================================  ===============================  ===================================================================
Access                             Response                         Effect
=================================  ===============================  ===================================================================
Read of any mapped register        OKAY                             returns the value
Write to CONTROL                   OKAY                             bit 0 is written when ``axi_wstrb[0]`` is 1
Write to a read-only register      SLVERR                           none
Table read while paused            OKAY                             returns the entry
Table write while paused           OKAY                             bytes with a strobe set are written, LOADS + 1
Table read while not paused        SLVERR                           none, data 0
Table write while not paused       SLVERR                           none, REJECTS + 1
Any access to an unmapped address  DECERR                           none, data 0
=================================  ===============================  ===================================================================

A context write uses ``axi_wstrb[0]`` only. A table write with no strobe set, or
a context write with ``axi_wstrb[0]`` at 0, is still answered OKAY and counted
in LOADS, and changes nothing. Paused means STATUS.PAUSED = 1 at the cycle in
which the core acts on the access.

8  Frames and pause
===================

8.1  Normal operation
---------------------

After ``rst_n`` is released, the block initializes both context halves of every
lane for 1,024 cycles (STATUS = 0x2). STATUS.INIT_BUSY falls 1,026 cycles after
the first ``clk`` edge that samples ``rst_n`` high. CONTROL.PAUSE resets to 1,
so the block enters the paused state (STATUS = 0x1) one cycle later, with
``clu_ready`` at 0. Software loads the error table, and if it chooses, contexts
for the first frame, and then writes CONTROL.PAUSE = 0.

With the pause released and no frame open, the block takes cluster words and
discards them, counting each in DISCARDED, until the first marker. Writing
CONTROL.PAUSE = 1 in this state returns the block to the paused state at once.
The first marker closes no frame. Its header follows at once. When no other
word waits in the input buffer, the header enters the output register 3 cycles
after the marker is taken, and with ``cod_ready`` at 1 it is transferred on
the next edge. Frame 0 is then open.

While a frame is open, clusters are coded. A marker waits at the input until
every earlier cluster is coded. The steps that follow are listed below, in order.

1. Each lane that coded clusters in the frame flushes its coder.
2. All payload of the frame is sent, then the trailer with ``cod_last`` = 1.
3. The block waits until the context half for the next frame is initialized.
4. If CONTROL.PAUSE is 1, the block enters the paused state until PAUSE is
   written to 0.
5. The header of the new frame is sent, and the marker is consumed when the
   header enters the output register or skid buffer.

A frame with no clusters is sent as a header and a trailer with a count of 0.

8.2  Pause and tables
---------------------

A pause is requested by writing CONTROL.PAUSE = 1 and is taken at the next frame
boundary, after the trailer, which is when STATUS.PAUSED rises. The block leaves
the paused state only when PAUSE is 0 and no register access is in progress in
the core. Software polls STATUS.PAUSED before it writes a table. Table access is
open only while paused, and the block then codes nothing, so a table write never
meets a cluster.

Error table entries stay until they are written again. Contexts loaded during a
pause apply to the next frame only. The frame after it starts again from the
initial context value 0x00, because its half is initialized while the loaded
frame runs.

A frame shorter than the minimum length for the full rate (Specification,
section 13.4) is still coded correctly, but its closing marker waits at step 3
until the initialization ends. The wait is at most 512 cycles, and an empty
frame costs 514 cycles from its header to the next header, with ``cod_ready`` at
1 and the next marker waiting.

9  Reset behaviour
==================

9.1  Core reset alone
---------------------

``rst_n`` resets everything in the core domain. CONTROL returns to PAUSE = 1,
and the counters, track valid flags, lossless reference, lanes and framer are
cleared. The contexts are initialized again, and the error table keeps its
content. The effects at each port are listed below.

* ``clu_ready`` and ``cod_valid`` are 0 while the core is in reset. ``clu_ready``
  stays 0 through the initialization and the pause that follows.
* A frame cut short by the reset ends without a trailer. The link framer
  downstream discards a frame whose trailer is missing when it sees the next
  header. The first word sent after the reset is the header of the frame that
  the first marker after the release opens.
* Cluster words taken before that marker are discarded and counted in
  DISCARDED.
* The slave stops taking addresses once the core's port reset register is
  set, so the last address transfer completes by ``clk`` edge 3 (edge 2 when
  edge 1 falls between ``axi_clk`` edges), before the core's registers are
  cleared at edge 4. That access, and every access in flight, completes with
  SLVERR and data 0 when its response valid (``axi_rvalid`` or ``axi_bvalid``)
  rises at ``clk`` edge 4 or later, and with its normal response when it rises
  before edge 4. A table write in flight may or
  may not have landed. From then until the release has passed,
  ``axi_awready`` and ``axi_arready`` are 0.
* The register port takes a new address within 4 ``axi_clk`` cycles after the
  first ``clk`` edge that samples ``rst_n`` high. Reads are then answered
  normally, and table accesses get SLVERR until the block is paused.

9.2  Register port reset alone
------------------------------

``axi_rst_n`` resets only the AXI4-Lite slave and its side of the request
handshake. CONTROL, the counters, the tables and the traffic are untouched, and
the compressor runs on with its configuration. An access in flight is abandoned
with no response. A write in flight may or may not have taken effect, and never
takes effect twice. Counting the first edge that samples ``axi_rst_n`` high as
edge 1, the address readies can rise at edge 5 and the address is taken at
edge 6 at the earliest, so the slave takes a new address within 5 ``axi_clk``
cycles after that edge. An address taken on edges 1 to 4 after ``axi_rst_n``
falls is abandoned in the same way. A ready raised for valids that the master
drops in its own reset transfers nothing (section 7.1), so that access has no
effect.

9.3  Both resets
----------------

When both resets are asserted, the effects of sections 9.1 and 9.2 apply
together. Each reset must meet its own minimum length. They can be asserted and
released in either order. The register port takes an address only when both
releases have passed through, within 5 ``axi_clk`` cycles of the later one.

10  Requests that meet
======================

The outcome wherever two requests can meet on one address or resource is given
below. Where the order is free, every listed outcome is correct.

==========================================  =========================================================================================
Requests                                    Outcome
==========================================  =========================================================================================
AXI and datapath on the error table         AXI reaches the table only while paused, when no cluster is in flight. Otherwise SLVERR and no effect.
AXI and lanes on a context memory           AXI reaches contexts only while paused, after the lanes have flushed and the background initialization has ended. Otherwise SLVERR and no effect.
One context used by close bins of a lane    Each bin sees the context as updated by every earlier bin of its lane, at any distance.
Clusters of one track close together        Each cluster sees the track state as updated by every earlier cluster of its track in the frame. A close one waits at issue, counted in STALLS. Issue stays in order.
Untagged and first-of-track clusters        Each is referenced to the previous such cluster in input order within the frame.
Frame marker and clusters                   Clusters before the marker are coded in the old frame and clusters after it in the new one. The old frame's trailer precedes the new header.
Marker and a write of CONTROL.PAUSE = 1     The pause is taken at this boundary if PAUSE is 1 when the block reaches step 4 of section 8.1, else at the next. Order free.
PAUSE = 0 written and a table write          In the order accepted. A table write gets OKAY if the core acts on it while STATUS.PAUSED is 1 (section 7.4), which includes the paused cycle after the sweep, and SLVERR otherwise.
Table write and the next header             The header counts every table write answered OKAY before it enters the output register or skid buffer (section 6).
Chunks of different lanes                   Order free. Chunks of one lane stay in sequence order.
``cod_ready`` low                           Output words wait, lanes and issue stall, and ``clu_ready`` falls. Nothing is lost or reordered.
``clu_valid`` low or withdrawn              No effect on coded data.
AXI read and write in the same cycle        The read is served first.
AXI access while the core is in reset       The address waits. An access in flight gets SLVERR or its normal response (section 9.1).
AXI access while the slave is in reset      The address is not taken. An access in flight gets no response (section 9.2).
Counter read and counter increment          The read returns the value in the ``clk`` cycle in which the core acts on it.
CONTROL.PAUSE = 0 written during the sweep  The block stays paused for one cycle after the sweep, then discards until the first marker. ``clu_ready`` rises 1,029 cycles after the first ``clk`` edge that samples ``rst_n`` high, when no register access is in progress in the core then.
CONTROL.PAUSE = 1 written while discarding  The block returns to the paused state at once. A marker at the head stays there.
==========================================  =========================================================================================

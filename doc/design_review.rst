============================
aardwolf-tcc Design Review
============================

1  Review of the plan
=====================

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Every finding below was
shown with a failing case, and the plan was then fixed or, where the cause is
real, given a stated condition. The fixes are carried by the
aardwolf-tcc Specification and the aardwolf-tcc Interface Specification. The
cover column names the top-level bench run (``test=NAME``), the unit bench or the
implementation run that must show each fix. Section 5 says which of them have
run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - With the track store read and written on port 0 alone, the read in C1 and
       the write in C11 are ten cycles apart. At the N = 4 rate, each cluster's
       write meets the read of the cluster two places behind, and one of them is
       lost.
     - serious
     - Read on port 1 and write on port 0.
     - ``test=spacing``; track loop unit bench, one track at every spacing from
       1 to 13 cycles
   * - R2
     - A context reused four bins later (A, B, C, A) is read on the edge on which
       A's first result is written. The forward held too few entries, so the
       fourth bin coded with a stale context.
     - serious
     - Three-entry forward with compares registered a cycle ahead, and a read
       that meets a write is never used.
     - ``test=contexts``; coder lane unit bench, context reuse at distances 1 to
       5 and A, B, C, A
   * - R3
     - At N = 4, clusters alternating 30 and 10 bins put every long cluster on
       lanes 0 and 2, which then need 7.5 cycles per cluster against 5. A lane at
       exactly one bin per cycle has no room for any bubble.
     - serious
     - Two bypass bins per cycle, at least a third of bins bypass, about 1.2 bins
       per cycle. Round-robin stays, because the requirements fix it, and the
       rate assumes bin counts that do not repeat with the lane period.
     - ``test=workload``
   * - R4
     - An error table write between two clusters of one track changes the step
       with nothing in the stream to show it. The decoder dequantizes with the old
       step and the track drifts. Context writes fail the same way.
     - serious
     - Tables change only while paused between frames. Other writes get SLVERR,
       and each header counts table loads.
     - ``test=tables``; register port unit bench, table access refused while
       not paused and served while paused
   * - R5
     - The single reference register for untagged clusters had no reset and was
       not cleared at a marker, so the first untagged cluster could be coded
       against power-up data. Rows 40, 41, 40 showed that one register cannot
       hold "the previous cluster of the same row".
     - serious
     - The reference is the previous lossless cluster in stream order, used only
       when valid and in the same row. Reset and each marker clear it.
     - ``test=reference``
   * - R6
     - A queue's pointers behind a clock gate enabled by push or pop never see
       the synchronous reset, because the gate stays closed. After release the
       framer sends garbage.
     - serious
     - Every clock gate wrapper ORs its domain's reset into the enable.
     - ``test=reset_core``, ``test=reset_axi``, ``test=reset_both`` from random
       start states, and gate-level runs from random starts; coder lane and
       register port unit benches, resets in mid-traffic
   * - R7
     - At N = 5 or 6 the macros need more row length than the outline gives, and
       there is no height for a third row.
     - serious
     - N is 3 or 4, whichever synthesizes nearest 37,000 cells, and a count that
       stays off corrects the estimate. The trial synthesis gave 55,137
       instances at N = 4 and 48,091 at N = 3, with 8 and 7 macros included, so
       N = 3 is built and the estimate is now about 48,000.
     - trial synthesis at N = 4 and N = 3, run records 01 (First synthesis and
       outline) and 03 (Three lanes), with the outline derived from it
   * - R8
     - A north row of two track stores and two lanes left a 15 um gap for 115
       register port nets and a lane's write port.
     - serious
     - Error table moved north, a track store south, 35 um edge offsets, and a
       75 um channel for the register port. At N = 3 the north row holds two
       track stores and the error table, and the register port uses its free
       east end, about 310 um wide.
     - trial floorplan and placement runs, with pin and channel figures
   * - R9
     - Sized on the cell area before scan, the spine would reach 68 to 73%
       density after scan, taps, tree and repair, above the 65% that routes.
     - serious
     - Size the outline at 46% of the scan-inserted cell area.
     - placed spine density after repair and after the clock tree
   * - R10
     - Two tracks alternating, or one track alone, stall in-order issue, because
       each cluster waits for the previous cluster of its track.
     - minor
     - None in the design, because the dependence is real. The specification
       states the traffic condition, two places apart at N = 3 as built (three
       at N = 4).
     - ``test=spacing``; track loop unit bench, alternating tracks close
       together
   * - R11
     - Sign-off's utilization figure counts the macros, so 46% by that figure
       would need a much larger core.
     - minor
     - Starting utilization is defined as cell area over core less macros, and
       the project's floorplan check computes it.
     - floorplan check in CI, seen to fail once on a bad outline

2  Second review of the plan
============================

A second review worked further cases through the plan and found the faults
below. The specification now settles each of them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - No.
     - Failing case
     - Severity
     - Settled by
     - Cover
   * - S1
     - A full context sweep at every marker stops coding for 1,024 cycles. A
       500-cluster frame at N = 4 then takes about 6.2 cycles per cluster against
       5, and a workload with one long frame hides it.
     - serious
     - Frames use alternate context halves. The idle half is initialized in free
       port 0 cycles while the other codes, which sets a minimum frame length of
       1,536 cycles for the full rate. A shorter frame makes its closing marker
       wait.
     - ``test=workload`` with markers at realistic spacing, ``test=markers``
       with short and empty frames
   * - S2
     - After reset the block takes clusters before software can load the error
       table, because table writes need a pause and a pause was taken only
       between frames. The second cluster of a track is quantized with random
       entries.
     - serious
     - Reset enters the pause. After the initialization STATUS.PAUSED is 1,
       tables can be written, and ``clu_ready`` stays low until the pause is
       released.
     - ``test=reset_core``
   * - S3
     - A core reset in mid-frame lets the rest of the frame's clusters be coded
       with no header, and the next marker closes that data as a frame.
     - serious
     - Clusters before the first marker are discarded and counted. The first
       marker only opens a frame. A frame cut short by reset has no trailer, and
       the link framer drops it at the next header.
     - ``test=reset_core``
   * - S4
     - Contexts loaded during a pause are erased by the sweep of the next marker,
       or last one frame while the header's load count suggests they apply. A
       load before the first marker after reset is erased as well.
     - serious
     - Loaded contexts go to the half of the next frame and apply to that frame
       only. The background pass ends before the pause, and the first marker
       after reset does not sweep.
     - ``test=tables``
   * - S5
     - With no queue in front of each lane, at N = 4 a repeating pattern of 40,
       15, 15, 15, 15 bins makes each long cluster block the next cluster dealt to
       its lane, about 6.7 cycles per cluster against 5, although the pattern
       meets the stated traffic condition.
     - serious
     - Each lane has a record queue of four in front of its bin serializer, with
       credits at issue.
     - ``test=workload`` with such runs

3  Weaknesses found since
=========================

W1 was found by working the reset sequence of the RTL through edge by edge. It
is fixed in the RTL and covered by a case of the ``test=reset_core`` run.
W2 was found by global routing of the three-lane placement and changed the
floorplan. W3 was found by global routing after the clock tree and changed the
floorplan, the slew limit of the cells and the clock tree. W4 to W7 were
reported against the signed-off base of run record 24 and are fixed in the
RTL and the constraints of the eighth pass (run record 25).

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - W1
     - ``rst_n`` is sampled low at ``clk`` edge 1 and the core's registers are
       cleared at edge 4. The AXI slave registers the output of the core's reset
       tree on ``axi_clk``, so it sees the core in reset only at edge 4 or 5 and
       can still raise an address ready on that edge. The address transfer then
       completes at edge 6 or 7, while the core is in reset, and the access ends
       with SLVERR. The requirements allow no port to accept a transfer while
       the logic behind it is in reset.
     - serious
     - Fixed. The slave takes the core's reset from the port register, ahead
       of the core's own tree, without a register of its own on ``axi_clk``
       (an ordinary path in the 12 ns window), so the last address transfer
       completes by edge 3. The handshake alone now needs 4 cycles of
       ``rst_n``, and the specified minimum stays at 8.
     - ``test=reset_core`` with an address offered in every cycle around the
       fall of ``rst_n``, at both phases of ``axi_clk``, and no address
       transfer after edge 3
   * - W2
     - At N = 3 the 46% outline is 1,123 um high, and the two macro rows with
       35 um edge strips leave a spine of 184 to 211 um. The placer filled the
       edge strips with track loop and lane logic (the north strip held
       6,300 cells), whose nets reached the spine across the SRAMs. Global
       routing overflowed in 21,788 routing cells, 18,903 of them over SRAMs.
     - serious
     - The edge strips shrink to 20 um and lose their rows, so they carry only
       the far-side buses, and the channels are kept free of placement from
       the spine to the die edge. The spine grows to 211 to 239 um, and the
       same netlist routed globally with 81 overflowing cells.
     - Run records 08 and 09
   * - W3
     - After the clock tree and its repair the spine stood above 70%, and the
       global route overflowed in 5,983 cells (81 before the tree). A repair
       that moved 1 to 2% of the placed wire doubled or tripled the overflow,
       and the clock nets were routed around the spine through the edge
       strips (5 mm for a 700 um net), so the extracted tree spread by 1.9 ns.
     - serious
     - The macros stand 10 um off the die edges, which raises the spine from
       211 to 232 um where it is lowest. Cells keep Liberty's 1.5 ns slew
       limit, and the SRAM address and mask pins 0.5 ns through the run-time
       Liberty, which cut the placement's repair buffers from 4,124 to 1,090.
       The tree is built over gates and head buffers, each with one leaf
       buffer per cluster of registers. The spine then stood at 61.5% after
       placement and the global route overflowed in 307 cells.
     - Run record 12
   * - W4
     - CONTEXT[0][0] is loaded with 0x3F (``pStateIdx`` 63, valMPS 0) and the
       first bin of the frame's first tagged cluster is 1, an LPS at state
       63 with rLPS 2. The range table renormalized by six bits, leaving
       ``codIRange`` at 128, and lane 0's first payload word read
       0xFD62700000080000 against 0xFE80C00000040000. On an MPS at state 63
       the next state was 0 instead of 62.
     - serious
     - Fixed. State 63 takes a shift of seven, and the MPS transition stops
       at 62 from 62 and 63.
     - ``test=state_limit``
   * - W5
     - The master offers a write, drops both valids after the first edge that
       samples them and enters its own reset. The slave's one-cycle readies
       meet no valid, but it still raised its request, and the core wrote the
       entry and counted the load.
     - serious
     - Fixed. The slave raises its request only when its port registers show
       the valids still high at the edge that ended the ready cycle, and
       returns to idle otherwise.
     - ``test=reset_axi_dropped``, for writes and reads dropped after the
       valids are sampled and in the ready cycle
   * - W6
     - A paused table read meets ``rst_n`` sampled low 6 cycles after its
       address handshake. The core clears its response code and reloads its
       response data at reset edge 4, between two ``axi_clk`` edges, before
       the slave sees the reset through its register, so the read was
       answered OKAY with data 0. An unmapped read and a refused write were
       answered OKAY in the same way.
     - serious
     - Fixed. The slave also reads the core's reset tree output directly at
       its response edge, and answers SLVERR with data 0 from edge 4 of the
       core's reset.
     - ``test=reset_core_responses``, with the reset first sampled at every
       edge from 2 to 12 cycles after the handshake, for the three accesses
   * - W7
     - Both sign-off modes held ``scan_en`` by case analysis, and OpenSTA
       times no path from a port with a constant, so no check bounded the
       scan enable against its 10 ns shift budget (no path reported from the
       port in the shift mode).
     - serious
     - Fixed. The shift mode leaves ``scan_en`` free and times it with the
       shift and capture paths at 40 ns.
     - Run record 25 (worst ``scan_en`` path +13.53 ns at ss on the clock
       tree's database); sign-off of the eighth pass, not yet run

4  Review of the first full pass
================================

A review of the first routed pass, its sign-off and the second pass worked
their figures through and found the faults below. The insertion delay of C3 is open.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - The run-time SRAM LEF gave every input pin an antenna gate area of
       0.06 um² with no source. The kit's SPICE netlist of the macro gives
       ten times as much on the signal pins. On the global route of the
       second pass, 24 of 771 pin violations (24 of 565 nets) ended at SRAM
       pins, so this figure was not where most diodes went.
     - serious
     - Fixed. A script derives each SRAM input pin's gate area from the kit's
       SPICE netlist, as the sum of W x L over the gates that the pin reaches
       through the hierarchy: 0.6 um² on every address, data, mask,
       chip-select and write-enable pin (one flop input, W of 1 and 3 um at
       L of 0.15 um) and 0.222 um² on the clock pins. The run-time LEF
       carries these figures.
     - the run-time views build (``make views``) and the antenna check of
       the next routed pass
   * - C2
     - The lane's coding step (``result1_context`` to ``low`` and ``range``)
       reads 1.6 ns slower on the global route's parasitics than on the
       placement estimate, -1.723 ns at ss on the second pass, with 0.38 ns
       of clock skew against it between two leaf clusters of one lane.
     - serious
     - The path did not spread: its cells span 123 to 316 um beside their
       SRAM. The growth was the wire model, since the route's wire
       capacitance read 1.41 to 1.51 times the placement estimate, so
       placement and tree repair now take 1.45 times met1's. A region for
       each lane's step stopped the global placer (GPL-0304), and a region
       for each whole lane kept it from converging in 5,000 iterations, so
       neither stands; without them half of the cells under the east half
       of the error table are lane 1's coder, away from its SRAM. The
       router's last markers gathered in a 60 x 40 um spot there (636 of
       2,038), where the frame control's nets meet lane 1's coder and
       legalization filled the rows to 98% (run record Third pass routed to
       its database). Global placement now spreads the frame control under
       a partial blockage (47% in that spot on the global route), and timing
       is repaired on the global route's parasitics, which took the step to
       -0.181 ns at ss there (run record Fourth pass). The RTL registers the
       matching forward result and its select
       a cycle ahead, so one 2:1 mux stands in front of the rLPS table, and
       the table gives the renormalization shift: 7.51 ns against 7.97 ns
       for the lane alone, with the one-cycle update and its bypass kept.
     - run record 13, setup at ss in the sign-off of the next routed pass
   * - C3
     - The ``clk`` tree does not reach its registers and SRAM clock pins
       within the 3.5 ns insertion and 0.6 ns skew of the specification. The
       first pass read 5.471 ns and 1.885 ns at ss on extracted parasitics,
       and the global route of the second pass 4.068 ns of insertion and
       0.816 ns of spread.
     - serious
     - Partly fixed. Clock nets keep to met3 and met4, which took the
       spread on the global route from 1.15 to 0.52 ns and cleared hold at
       ff (run record 13). The tree builder buffers its top levels every
       500 um, since a buffer every 250 um added a stage to the longest
       branches: insertion on the global route 3.937 ns against 4.199 ns
       (run record Third pass). The pin move was tried on the placed third
       pass: ``clk`` at the south edge's gap between lanes 0 and 1 shortens
       the longest reach to a sink from 2,843 to 2,117 um, but the port
       buffer still drives both halves of the tree (0.343 against
       0.367 pF), and the ``clk`` registers' mean arrival fell by only
       0.046 ns at ss (run record Third pass routed). It would change the
       base's interface for that, so the pins stay. Insertion stays open
       after five trees. On the sixth pass the skew met 0.6 ns (0.582 ns)
       and the insertion read 4.016 ns. The seventh pass drives at most 16
       registers from each leaf buffer, and its clock-pin slew at typical
       reads 116.9 ps in sign-off, with no pin over 150 ps. Its extracted
       spread grew to 0.782 ns, because the ``clk`` trunk slows on the
       extracted wires and the ``axi_clk`` root chain does not, so a stage
       on the routed wires delays the early sinks by swapping single-load
       clock buffers, which gives 0.548 ns. Insertion reads 3.954 ns (run
       record Seventh pass).
     - ``make clock-tree`` and sign-off's clocks check on the seventh
       pass
   * - C4
     - The constraints of the two modes held different slew limits and
       described the run-time SRAM Liberty in two ways. The shift mode held
       every pin to 0.5 ns and said that the run-time Liberty drops the
       address and mask limit. The functional mode held cells to 1.5 ns and
       said that the run-time Liberty holds those pins to 0.5 ns. Placement
       repair found 3,460 slew faults against 0.5 ns on every pin and 899
       against 1.5 ns (run record Spine routability and the clock tree), so
       pins that the flow repairs to the functional limit stay over the
       shift mode's, and the electrical check fails in that mode alone.
     - serious
     - Both modes hold cells to the standard-cell Liberty's own 1.5 ns, so
       the shift constraints changed from 0.5 ns. The run-time Liberty holds
       the SRAM address and mask pins to 0.5 ns in place of the kit's
       0.04 ns. The specification gives the reason once, in its section on
       memories, and the constraints carry a short note.
     - sign-off's electrical check in both modes on the next routed pass
   * - C5
     - The pending list gave the locked ``cells = 74000`` as a miss, twice
       the requirements' estimate of 37,000. It is the specification's
       ceiling on synthesized cells, and the count lies well inside it.
     - minor
     - The row is dropped. The specification gives the ceiling, set at
       twice the planned estimate because synthesis settings alone move the
       count by about half, and the estimate as corrected by trial synthesis
       to about 48,000 cells at N = 3.
     - trial synthesis in run record Three lanes (48,091 instances) and
       sign-off's size check (48,163 synthesized cells) in the first
       sign-off of the routed pass
   * - C6
     - The specification gave the rate as one cluster every 20/N cycles,
       which reads as one every 6.7 cycles at N = 3. On the workload case
       the binarization gives 46.75 bins per cluster and the block takes
       13.05 cycles per cluster, so a concentrator sized from 20/N expects
       about twice the rate that the block sustains.
     - serious
     - The specification gives the sustained rate on realistic traffic and
       its bin count beside the 20/N figure: 13.05 cycles per cluster at
       46.75 bins, 0.84 cycles per lane bin against the limit of 1.0, which
       is 15.6 cycles per cluster at that bin count. The integration notes
       give the same figures.
     - ``test=workload`` and sign-off's goal ``cycles_per_lane_bin`` (0.837
       in the first sign-off of the routed pass and in the whole sign-off)

5  Review of the track flag change
==================================

The change that sets the track valid flags from the C1 registers (run
record Fifth pass) was reviewed against the RTL of the track loop, the
front end and the frame control. The review worked a flag read at issue
against a set still in C1, a frame start against a set in C1, a reset with a
cluster in C1, and scan shift through the flag groups. It found no fault in
the logic: the scoreboard term for C1 uses the same registers as the set,
every way into the frame header passes through a state that does not issue,
and reset clears the stage's valid bit. A unit bench with a copy of the old
rule beside the new one gave the same flag on all 951 tagged issues. It
found the fault below in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The specification said that no cluster of a track can issue while an
       older one of it is in C1. An untagged cluster carrying that track's
       number can issue then, and the C1 row did not say which modes set
       the flag.
     - minor
     - The text says tagged cluster, and the C1 row names modes F and P.
     - the top-level testbench on the change (15 of 15 sign-off bench
       items, coverage and mutants)

6  Status of the covering runs
==============================

The unit testbenches under tb/unit exist for the bin serializer, the coder lane,
the framer, the register port (AXI slave and register core) and the front end
with the track loop, and every one of their runs passes. The self-checking
top-level testbench has eleven runs, the nine named above, ``test=registers``
for the register map and ``test=backpressure`` for the valid/ready rules of
both streaming ports. Every one passes on the RTL at N = 3. The workload run
measured 13.05 cycles per cluster at 46.75 bins per cluster, which is 0.84
cycles per lane bin against the limit of 1.0 (R3, S1, S5).

The trial synthesis has run at N = 4 and at N = 3 (R7). The first placement ran
at N = 4 through detailed placement, where the floorplan check passed and the
spine reached 67.8% before the clock tree, above the 65% of R9. That floorplan
is no longer built. At N = 3 the floorplan check passes on every placement since
(R8, R11), and the channel and pin figures are in the specification, section 15.
The spine stands at 70.8% after placement in run record 09, above the 65% of R9,
since the edge strips of W2 no longer take cells. Run records 09 and 10 give the
first clock tree and routed pass and its sign-off: the function, logic, power
and IR checks pass, and routing, timing and the decks fail on congestion and
on the clock tree.

W1 is covered in ``test=reset_core``. A master keeps a read or a write address
offered in every ``axi_clk`` cycle, and ``rst_n`` falls for 8 cycles at every
``clk`` cycle of its access sequence, nine times at each phase of ``axi_clk``.
The last address is taken at edge 3 with edge 1 on an ``axi_clk`` edge and at
edge 2 with the other phase. Every run of the bench fails on an address transfer
while the core's registers are in reset. Accesses in flight end with OKAY or
SLVERR, and the first address after the release is taken within 8 cycles and
served normally.

C1 and C4 change the run-time views and the constraints of the next routed
pass, which has not yet run, so their covering checks have not run either.
C5 and C6 change only the documents, and their figures come from the runs
named in the table.

W4 to W6 are covered by ``test=state_limit``, ``test=reset_axi_dropped`` and
``test=reset_core_responses``, which share one run of the sign-off bench.
Each fails on the RTL of run record 24 and passes on the current RTL, and
the bench then reads 16 of 16 items. W7's constraint is timed on the eighth
pass's clock tree database in run record 25, and its sign-off has not run
yet.

================================
aardwolf-tcc Integration Notes
================================

1  Block
========

The track-model cluster compressor (``tcc``) is one flat sky130hd block of
2,246.64 x 1,123.36 um, with seven kit SRAMs and three coder lanes. It takes
cluster words from the cluster finder on its west edge and sends coded words
to the link framer on its east edge. Software reaches it through a 32-bit
AXI4-Lite port on the north edge, and the scan ports are on the south edge.
The ports, word formats and registers are given in the aardwolf-tcc Interface
Specification, and the design in the aardwolf-tcc Specification.

Two revisions are delivered. The base is built from the RTL by ``make
handoff``. The east-bus revision is an ECO on the routed base with no RTL
change. It moves the coded output to the lower half of the east edge and
tightens the budgets of the two streaming ports.

The base signs off. Measured figures below come from its sign-off (run
record Tenth pass), which passed, unless a row names another run. The
revision signs off as well (same record), and its figures come from that
run unless a row names another. Pin positions are those of the tenth pass,
which are the seventh pass's.

2  Pins
=======

2.1  Base
---------

Each interface has one edge. Pins stand two routing tracks apart, which is
1.36 um on met3 on the west and east edges and 0.92 um on met2 on the north
and south edges, and no north or south pin stands within 1.5 um of a met4
strap's centre line, where the strap's via stack reaches the die edge. The
groups are given below, each in its order from the south end of the edge
(west and east) or from the west end (north), as the pin stage placed them
in the tenth pass.

=====  ====  ==========================================================  ====================================================
Edge   Pins  Order                                                       Placement
=====  ====  ==========================================================  ====================================================
West   85    ``clu_data[79:40]``, ``clk``, ``rst_n``, ``clu_valid``,     in the spine between track stores 0 and 2, at least
             ``clu_frame``, ``clu_ready``, ``clu_data[39:0]``             10 um clear of both
East   67    ``cod_valid``, ``cod_last``, ``cod_ready``,                 upper half, 567.3 to 657.1 um, starting just above
             ``cod_data[63:0]``                                          the midline at 561.7 um
North  116   ``axi_clk``, ``axi_rst_n``, then the write address, write   east of the error table, 2,091.4 to 2,223.9 um
             data, write response, read address and read data
             channels, each as valid, ready and its buses MSB first
South  19    ``scan_in[k]`` and ``scan_out[k]`` side by side, and        in the gaps of the south row of SRAMs
             ``scan_en``
=====  ====  ==========================================================  ====================================================

The west group follows the macro rows and takes 454.6 to 568.8 um, with
``clk`` at 509.0 um and ``rst_n`` at 510.3 um (pin centres of the tenth
pass). The abstract LEF of each build (section 11) holds the positions that
apply.

The scan ports share the gaps of the south row as given below, at the gap
centres of the tenth pass.

=============  ==========================================
Gap centre     Pins
=============  ==========================================
19.55 um       chain 0
741.75 um      chains 1, 2 and 3
1,236.20 um    chain 4 and ``scan_en``
1,730.70 um    chains 5 and 6
2,226.12 um    chains 7 and 8
=============  ==========================================

2.2  East-bus revision
----------------------

The revision moves the whole coded output (``cod_valid``, ``cod_last``,
``cod_ready`` and ``cod_data[63:0]``) from the upper to the lower half of the
east edge. The bus keeps its base order and its two-track pitch, and moves
down by whole met3 tracks until its top pin (``cod_data[0]``) stands 5 um
below the midline, as the base bus starts 5 um above it. It then runs 90 um
down the edge, beside the open spine and the channel east of lane 2. On the
tenth pass the bus moved down by 101.32 um, to pin centres from 466.1 to
555.9 um. Every other pin stays where the base has it.

3  Clocks
=========

Both clocks enter at pins, and every path between them is an ordinary
synchronous path. The clocks are given below.

=============  =============  ==========  ========================================================
Clock          Functional     Shift       Source at the boundary
=============  =============  ==========  ========================================================
``clk``        12.0 ns        40.0 ns     core clock, 83.3 MHz, 50% duty cycle
``axi_clk``    24.0 ns        40.0 ns     ``clk`` divided by 2 outside the block, 41.7 MHz
=============  =============  ==========  ========================================================

The integrator must deliver ``axi_clk`` with its rising edge at the
``axi_clk`` pin coincident with every other rising edge of ``clk`` at the
``clk`` pin. The constraints declare ``axi_clk`` as generated from the ``clk``
pin by a divide-by-2 and start its latency at its own pin, so they assume no
skew between the two pins. Either of the two ``clk`` edges may carry the
``axi_clk`` edge, because the reset handshake is designed for both phases.
Paths between the clocks have a 12 ns window in both directions, and any skew
between the two pins comes out of that window and out of hold. The crossing
lies inside the block, so the top must time it flat, with the block's netlist
and parasitics. The SRAMs drive read data
after the falling edge of ``clk``, so its duty cycle is part of the timing.

In the shift mode both clocks run at 40 ns with aligned rising edges.
Uncertainty is 0.36 ns for setup and 0.05 ns for hold on every clock in both
modes.

The specification allows 3.5 ns of insertion and 0.6 ns of skew over both
trees and the SRAM clock pins. The tenth pass meets the skew and misses
the insertion, as given below. The arrivals count from each clock pin,
without derate, on the flow's extraction of its final stage; the insertion
and skew rows are those of the project's clock-tree check on sign-off's
parasitics, which read up to 0.064 ns later.

==========================================  ==============  ==============  ========
Figure                                      ss_100C_1v60    ff_n40C_1v95    Limit
==========================================  ==============  ==============  ========
``clk`` registers, earliest to latest       3.335-3.816 ns  1.292-1.523 ns
``axi_clk`` registers, earliest to latest   3.434-3.634 ns  1.276-1.335 ns
SRAM clock pins, earliest to latest         3.232-3.635 ns  1.261-1.459 ns
Insertion, both clocks and SRAMs            3.880 ns        1.376 ns        3.5 ns
Skew, both clocks and SRAMs                 0.597 ns        0.198 ns        0.6 ns
==========================================  ==============  ==============  ========

The clock-pin slew in sign-off is at most 117.0 ps at tt, against 150 ps,
and no clock pin of the 7,966 flops is over it.

Hold between the two clocks passes at every corner in the tenth pass's
sign-off, whose worst hold slack over the block is +0.039 ns at ff.

4  Resets
=========

Both resets are active low and synchronous to their own clock, so each must
be driven from a register on that clock. Each can be asserted alone or with
the other, in either order, and each must meet its own minimum length, as
given below.

===============  ============  ===================  ============  ==========================================
Reset            Clock         Minimum low time     Input budget  Resets
===============  ============  ===================  ============  ==========================================
``rst_n``        ``clk``       8 cycles (96 ns)     6.0 ns        the whole core
``axi_rst_n``    ``axi_clk``   3 cycles (72 ns)     11.0 ns       the AXI4-Lite slave only
===============  ============  ===================  ============  ==========================================

The outputs of a domain take their reset values at the fourth edge of its
clock, counting the first edge that samples the reset low. A cluster word
that the block takes on edges 1 to 4 is lost in the reset. After
``rst_n`` is released the block initializes its contexts, and STATUS.INIT_BUSY
falls 1,026 cycles after the first edge that samples ``rst_n`` high. The
block then waits paused, with ``clu_ready`` at 0, until software loads the
error table and clears CONTROL.PAUSE. The register port takes a new address
within 4 ``axi_clk`` cycles after ``rst_n`` is released, and within 5 after
``axi_rst_n`` is released. The behaviour of each reset at the ports is given
in the Interface Specification, section 9.

5  Port budgets
===============

Every output comes from a register with no logic after it, and every input
reaches a port register through at most a reset term. The ready inputs
``cod_ready``, ``axi_bready`` and ``axi_rready`` feed only register and
clock-gate enables. The budgets count from the mean clock arrival at the port
registers, with a minimum delay of 0 on every port. They are given below.

==================  ==================================================  ============  ========  ==========
Interface           Ports                                               Clock         Base      Revision
==================  ==================================================  ============  ========  ==========
Cluster input       ``clu_*``                                           ``clk``       4.2 ns    5.4 ns
Coded output        ``cod_*``                                           ``clk``       5.0 ns    6.3 ns
Register port       ``axi_*``, ``axi_rst_n`` included                   ``axi_clk``   11.0 ns   11.0 ns
Core reset          ``rst_n``                                           ``clk``       6.0 ns    6.0 ns
Scan, functional    ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``    ``clk``       3.0 ns    3.0 ns
Scan, functional    ``scan_in[8]``, ``scan_out[8]``                     ``axi_clk``   6.0 ns    6.0 ns
Scan, shift         every port                                          both          10.0 ns   10.0 ns
==================  ==================================================  ============  ========  ==========

Every input is taken as driven by ``sky130_fd_sc_hd__buf_2`` and every output
as loaded with 20 fF. The scan ports are budgeted at a quarter of their
clock's period. In the functional mode ``scan_en`` is held at 0 by case
analysis, so no path from it is timed there. The shift mode leaves it free and
times its paths to the scan enable of every scan flop and the test enable of
every clock gate at 40 ns against its 10.0 ns budget, together with the shift
and capture paths.

The slack that the signed-off base keeps at ss on the flow's extraction is
given below, timed with the revision's budgets on the base and on the
revision's own database. Every figure is positive, so the base keeps at least 1.2 ns
more on the cluster input and 1.3 ns more on the coded output at its own
budgets.

=====================  ===========================  ===========================
Ports                  Base, revision's budgets     Revision
=====================  ===========================  ===========================
``clu`` inputs         +3.238 ns                    +3.238 ns
``clu_ready``          +4.888 ns                    +4.888 ns
``cod`` inputs         +1.649 ns                    +1.574 ns
``cod`` outputs        +3.396 ns                    +3.198 ns
=====================  ===========================  ===========================

The revision figures are those of its run on the signed-off base (run
record Tenth pass).

6  Scan
=======

Every register is a scan flop, and the SRAMs are not in the chains. There
are nine chains, given below, so no chain crosses clocks and no lockup latch
is needed. The tenth pass holds 7,966 scan flops, 170 of them on chain 8,
and its scan shift simulation passes on every chain of the final netlist.

=======  ===========  ===================================================
Chain    Clock        Flops
=======  ===========  ===================================================
0 to 7   ``clk``      every ``clk`` register, balanced over the chains
8        ``axi_clk``  every ``axi_clk`` register
=======  ===========  ===================================================

In the shift mode both clocks run at 40 ns with aligned rising edges.
``scan_en`` is 1 while shifting, which selects the scan input of every flop and
opens every clock gate. The tester switches it between the last shift and the
capture pulse, so the mode's constraints leave it free (section 5). With
``scan_en`` timed, the shift mode keeps +12.892 ns of setup slack at ss in
the tenth pass's sign-off.

7  Power
========

The supply nets are ``VDD`` and ``VSS``, and their pins are the met5 straps,
which run west to east across the whole die. The concentrator's ring must
feed every strap at both ends. The grid is given below.

======  ========  ========  ===============================================================
Layer   Net       Width     Placement
======  ========  ========  ===============================================================
met5    ``VDD``   1.60 um   41 straps, every 27.20 um from y = 27.20 to 1,115.20 um
met5    ``VSS``   1.60 um   41 straps, every 27.20 um from y = 13.60 to 1,101.60 um
met4    both      1.60 um   straps every 27.14 um over the standard-cell areas
met1    both      0.48 um   rails along the standard-cell rows
======  ========  ========  ===============================================================

The met5 straps also reach the SRAMs' met4 ``vccd1`` and ``vssd1`` pins.
Signals use met1 to met4 only, so met5 is free for the top's power above the
straps.

Static IR drop is limited to 2% of 1.80 V, which is 36 mV on each rail. That
is the block's share from the strap ends to the cell and macro pins, and the
drop of the concentrator up to its ring adds to it. The figures of the
base's sign-off (run record Tenth pass) are given below. The power comes
from the activity of the sustained workload.

===================================  ===============================================
Figure                               Base sign-off
===================================  ===============================================
Static IR drop, VSS                  4.28 mV (0.24%), every met5 strap fed at both ends
Static IR drop, VDD                  4.17 mV (0.23%)
Power on the workload                74.7 mW
Power in the SRAMs                   54.6 mW (estimate)
SRAM power taken for IR drop         4 mW each, 28 mW for the seven (estimate)
===================================  ===============================================

Both SRAM figures rest on the SRAMs' typical-only model.

8  SRAM timing view
===================

The kit gives the three SRAMs a Liberty view at typical (1.8 V, 25 C) only.
That view is used at every corner, with a derate of 10% instead of the 5%
of the cells, and its tables are characterized only up to the kit's 0.04 ns
input slew, while the run-time Liberty holds the address and mask pins to
0.5 ns. The figures listed below rest on it and are estimates.

* Every timing path that starts or ends at an SRAM, among them the track
  store read of the track loop, the error table read and each lane's context
  read and write-back. About 5 ns of the cycle remain after the read data
  appears at ss.
* The SRAM clock pins' part of the clock tree figures.
* The hand-off timing views at ss and ff, which carry these paths inside.
* The SRAM power and the 4 mW per SRAM taken for IR drop.

The worst slack of a corner is taken over SRAM paths as well, so every timing
figure in these notes counts as an estimate.

9  Throughput
=============

The binarization gives every cluster at least 21 bins and about 47 on
realistic traffic, so the requirements' figure of one cluster every 20/N
cycles, which holds at a mean of 20 bins, does not describe real traffic. At
three lanes that figure reads as one cluster every 6.7 cycles. The rates are
given below. The measured row is the workload run of the top-level testbench
on the frozen RTL, judged in the first sign-off of the routed pass and again
in the whole sign-off from a clean checkout.

===========================  ================  ==================  ===================
Rate at three lanes          Bins per cluster  Cycles per cluster  Cycles per lane bin
===========================  ================  ==================  ===================
Requirements' figure, 20/N   20                6.7                 1.0
Limit on the workload        46.75             15.6                1.0
Measured on the workload     46.75             13.05               0.837
===========================  ================  ==================  ===================

The concentrator can count on one cluster every 13.05 ``clk`` cycles on
traffic like the workload, with markers at realistic spacing. The rate
assumes that at least a third of the bins are bypass-coded, that bin counts
do not repeat with the lane period, and that clusters of one track stand at
least two places apart. A frame shorter than 1,536 cycles, about 98 clusters
of 47 bins, makes its closing marker wait. The conditions are derived in the
Specification, section 13.

10  Revisions
=============

The two revisions are compared below. The RTL, the netlist's function, the
macros and the clock tree are the same in both.

=============================  ====================================  ========================================
Item                           Base                                  East-bus revision
=============================  ====================================  ========================================
Coded output pins              upper half of the east edge           lower half, same order and pitch
Cluster input budget           4.2 ns                                5.4 ns
Coded output budget            5.0 ns                                6.3 ns
Functional constraints         ``tcc_func.sdc``                      ``tcc_eco_func.sdc``
Shift constraints              ``tcc_shift.sdc``                     ``tcc_shift.sdc``
Cells                          as built                              at most 3% of standard cells added or moved
Build                          ``make handoff``                      ``make eco handoff-eco``
=============================  ====================================  ========================================

The revision is proved equivalent to the frozen RTL and signed off under the
same limits by its own sign-off configuration. On the signed-off base of
the tenth pass it moved 2 port buffers and added no cell, and its sign-off
passed (run record Tenth pass).

11  Hand-off views
==================

The views of the base are built by ``make handoff`` into
``build/flow/handoff``, and those of the revision by ``make handoff-eco`` into
``build/eco/handoff``. Each folder holds the files listed below, with the pins
where that revision has them.

==============================================  ===================================================================
File                                            View
==============================================  ===================================================================
``tcc.gds``                                     layout with the SRAMs merged in
``tcc.lef``                                     abstract, with the occupied layers blocked
``tcc.v``                                       netlist, without fill, taps and decap
``tcc_ss_100C_1v60.spef`` and tt, ff            parasitics, extracted with the kit's maximum, nominal and minimum RC rules
``tcc_ss_100C_1v60.lib`` and tt, ff             timing models of the functional mode, one session a corner
``tcc_func.sdc``, ``tcc_shift.sdc``             constraints of each mode as resolved on the final database
==============================================  ===================================================================

The constraints are written out by the timer, so they stand alone and name
one reference register of each clock for the port budgets. The timing models
are written without a driving cell on the clock ports, because the model
would otherwise count that cell into every arc. The netlist needs the
run-time SRAM views that ``make views`` writes into ``build/flow/views``.
The SRAMs have a typical view only, so every model leans on it (section 8).

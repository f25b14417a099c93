First routed pass
=================

The block went from the RTL of commit 518217b through synthesis, placement,
clock tree, global and detailed routing, fill, GDS and the hand-off views in
``build/flow``, with the flow scripts of the commit that records this run, at eight threads.

RTL changes ahead of the run
----------------------------

The placement of commit c5b6e43 (record 08's floorplan) ended at -1.759 ns at
ss_100C_1v60 with ideal clocks. Its worst paths were of two kinds::

    u_frame_control/state[1] -> framer -> frame control -> u_front_end/slot[2].entry[49]/DE   -1.759
    g_lane[0].u_coder/code_select[1] -> rLPS table -> g_lane[0].u_coder/step_slot[2].entry[6]/D   -1.685

In the first, the front end's pop, which depends on the frame control and the
track loop's issue, drove the enables of all 243 bits of its shifting input
buffer, through 14 wire buffers. The buffer now keeps each word in its entry
and moves read and write pointers, so the pop reaches five flip-flops. In the
second, the coding step drove the data inputs of all six step queue slots,
placed away from the coder. The step now ends in one register, and the queue,
one slot deeper to cover the extra cycle in the credit loop, takes it a cycle
later. The workload figure stayed at 13.05 cycles per cluster.

The flow also stopped timing the scan enable's setup at the functional
period, where it never switches and its distribution takes about 8 ns; the
shift mode keeps that check.

Placement and clock tree
------------------------

======================================  ===============  ===============
Item                                    Before (c5b6e43)  This run
======================================  ===============  ===============
setup WNS at ss, ideal clocks           -1.759 ns        -0.134 ns
setup TNS at ss                         -581.874 ns      -1.502 ns
hold WNS at ff                          0.113 ns         0.108 ns
cells without taps                      453,163 um2      453,555 um2
spine density                           70.6%            70.8%
======================================  ===============  ===============

The clock tree stage (``reports/4_1_tree_clock.rpt``) measured, on placement
estimates::

    insertion, both clocks and SRAMs   ss_100C_1v60      3.741 ns
    spread, both clocks and SRAMs      ss_100C_1v60      0.311 ns
    insertion, both clocks and SRAMs   ff_n40C_1v95      1.456 ns
    spread, both clocks and SRAMs      ff_n40C_1v95      0.153 ns

Dropping the root buffer took one buffer delay out of every branch, and the
capped padding stopped after six rounds with 643 buffers. After repair on
the tree the setup WNS at ss was -0.019 ns and the hold WNS at ff 0.050 ns.

Global route
------------

The global route overflowed in 5,983 routing cells (5,348 in the congestion
report) with 4.08 m of wire, against 3.15 m and 81 cells on the same kind of
placement before the tree (record 08). The tree stage raised the signal nets'
half-perimeter wire from 1.431 m to 1.606 m, because 88 cloned gates and about
1,300 tree and padding buffers were legalized into a spine at 70.8% density.

On the global route's parasitics the clock tree spread to 1.389 ns at ss
(registers of ``clk`` from 4.144 to 5.025 ns) and 0.600 ns at ff, against
0.311 ns on placement estimates. Repair on those parasitics under incremental
routing made no progress in 25 minutes and was taken out of the stage.
Antenna repair after the global route found 866 violations and inserted
2,096 diodes, and the incremental route of the 9,213 nets they touched had not
ended after 35 minutes, so antennas are now repaired after detailed routing
(``flow/droute.tcl``) and the stage ran again without them.

Clock tree on the global route
------------------------------

The project's clock check (``make clock-tree CLOCK_ODB=build/flow/5_1_groute.odb``)
read the global route's parasitics::

    insertion              5.025 ns   limit 3.5 ns   g_lane\[1\].u_coder/result1_context\[0\]$_DFF_P_/CLK
    skew                   1.389 ns   limit 0.6 ns   u_axi_slave/awaddr_port\[11\]$_DFF_P_/CLK to g_lane\[1\].u_coder/result1_context\[0\]$_DFF_P_/CLK
    FAIL ss_100C_1v60 insertion: 5.025 ns over the specification's 3.5 ns
    FAIL ss_100C_1v60 skew: 1.389 ns over the specification's 0.6 ns
    skew                   0.600 ns   limit 0.6 ns   (ff_n40C_1v95)

The latest branch shows where the time goes::

     2    0.785    1.168    1.029    1.103 ^ clk_port_buffer4438/X (sky130_fd_sc_hd__clkbuf_16)
    13    0.699    1.045    1.498    2.602 ^ clkbuf_1_1_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
    12    0.199    0.319    0.843    3.445 ^ clkbuf_leaf_14_clk/X (sky130_fd_sc_hd__clkbuf_16)

The tree is three levels deep above the gates. The port buffer, which now
stands in for the root, drives two first-level buffers 840 and 1,540 um away,
and each of those drives 10 to 13 leaf buffers spread over about 600 by
500 um. On placement estimates the port buffer's load was 0.34 pF; on the
global route it is 0.79 pF, with 1.17 ns of slew, over the 0.5 ns limit. The
balancing in the tree stage judged arrivals on placement estimates and so did
not see this. The tree needs shorter top-level nets (buffers along the trunk
and more levels), and its balancing needs parasitics nearer the routed ones.

Detailed route
--------------

With the overflow left, the detailed router's first round took 17 minutes
and ended with 127,154 markers; the second took 25 minutes and left
111,595 (``logs/droute.log``)::

    [INFO DRT-0199]   Number of violations = 127154.
    [INFO DRT-0199]   Number of violations = 111595.

The first pass therefore stops after four rounds, without antenna repair, so
that the routed database, its extraction and the sign-off run show what
closure must remove. A first start of the stage stopped at once on the
router's dropped layer options (DRT-0509).

Not run or unchecked
--------------------

The results of the later rounds, extraction and sign-off are in record 10
where they have run.

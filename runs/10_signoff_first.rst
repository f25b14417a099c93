First sign-off of the routed pass
=================================

The routed pass of record 09 (RTL of commit 518217b) was finished and judged
by the sign-off command. Detailed routing stopped after its fifth round
(rounds 0 to 4) with 64,117 markers in the router's own count::

    [INFO DRT-0199]   Number of violations = 127154.
    [INFO DRT-0199]   Number of violations = 111595.
    [INFO DRT-0199]   Number of violations = 104984.
    [INFO DRT-0199]   Number of violations = 80257.
    [INFO DRT-0199]   Number of violations = 64117.

Fill, the final database, the flow's extraction and the GDS followed. The
first sign-off runs stopped in Yosys on the final netlist: the clock padding
named each buffer ``clock_pad`` and its output net ``clock_pad`` too, so 151
nets had an instance's name. The final stage now renames such nets and the
padding gives its nets their own prefix. The final stage ran again on the same
filled database; the GDS, which holds no net names, was kept.

How sign-off was run
--------------------

The whole ``signoff run signoff/tcc.toml`` was not run in one piece. To fit
the session, its checks ran as eight groups side by side, each with
``--only`` and a folder of its own under ``build/signoff_parts``: the
function checks, gatesim, the logic checks, the layout checks, power and IR,
drc, lvs and timing. The checks rebuilt, levels, faults, frozen and record
were not run, and ``runs/signoff.csv`` was not written with ``--record``.

Results
-------

The table gives each check's verdict as the command printed it.

=============  =======  ===============================================================
Check          Verdict  Figure or first failure
=============  =======  ===============================================================
lock           PASS     limits equal to the locked copy
design         PASS     14 of 14 items
bench          PASS     11 runs; 13.05 cycles per cluster at 46.75 bins per cluster
coverage       PASS     100% of 1,179 lines and 764 branches
mutants        PASS     29 of 30, 20 of 20 in control
goals          PASS     cycles_per_lane_bin 0.837 (at most 1.0)
gatesim        PASS     22 of 22: every run on the synthesized and the final netlist
size           PASS     48,163 synthesized cells
structure      PASS     after an ``[[allow]]`` for ``axi_araddr[1:0]``, ``axi_awaddr[1:0]``
equiv          PASS     final netlist equal to the synthesized one
crossings      PASS     2 of 2 items
placement      PASS     4 of 4 items
macros         PASS     15 of 15 items
grid           PASS     7 of 7 items
routing        FAIL     18,588 router markers, 15,948 shorts; no opens
antenna        FAIL     607 nets over the ratio (antennas were not repaired)
power          PASS     75.8 mW on the workload, 54.7 mW of it in the SRAMs
ir             PASS     0.23% (4.17 mV) with every met5 strap fed at both ends
lvs            FAIL     1,105 shorts and faults at the SRAM edges, from the routing
drc            FAIL     15,361 markers, metal and contact spacing, width and holes
corners        PASS     12 of 12 items
parasitics     PASS     every loaded net annotated at all three corners
slack          FAIL     setup -3.378 ns at ss (683 endpoints), hold -0.868 ns at ss,
                        -0.338 ns at ff; setup at tt +1.610 ns, at ff +2.834 ns;
                        shift mode setup +13.162 ns at ss
clocks         FAIL     clock-pin slew 302 ps at tt (limit 150 ps); latency 4.877 ns,
                        skew 1.008 ns, port skew 0.445 ns
electrical     FAIL     7,886 pins over the 0.5 ns slew limit at ss, 48 over capacitance
sdc            PASS     21 of 21 items
constrained    PASS     19 of 19 items
exceptions     PASS     3 of 3 items
=============  =======  ===============================================================

The worst setup path runs through lane 0's coding step into its new step
register (-3.378 ns), and the worst hold paths cross from ``axi_clk`` to
``clk`` (``request_write_data`` to ``access_data``), because the ``clk``
registers' clock arrives up to 1.9 ns later than ``axi_clk``'s on the
extracted tree. The slew faults lie on nets that the detailed router left
shorted or detoured, and on the tree's top levels.

Own checks
----------

============================  ===========================================================
Check                         Result on the final netlist and database
============================  ===========================================================
scan shift                    PASS: 9 chains, 8,017 flops; the broken-chain faults fail
four-state                    PASS: 12 control outputs known on all 2,399 edges; the
                              planted lost reset fails
clock tree                    FAIL: insertion 5.471 ns and skew 1.885 ns at ss, 1.912 ns
                              and 0.613 ns at ff, on sign-off's extracted parasitics
clock gating                  7,744 of 8,017 registers (96.6%) behind 241 gates
floorplan check               88 of 88 items pass
port slack (flow extraction)  clu inputs +1.930 ns, clu_ready +0.890 ns, cod_ready
                              +2.400 ns, cod outputs +3.332 ns at ss
============================  ===========================================================

The four-state check first failed on the final netlist although no output was
unknown: it counted 2,400 judged edges where it expects 2,399, because it
started judging on the same falling edge that its sampling process reads, a
race that the gate-level run resolved the other way. It now starts 1 ns after
that edge, and passes on the RTL and on the final netlist.

The revision needs 1.2 ns more on the cluster port and 1.3 ns more on the
coded output. ``clu_ready`` keeps only 0.890 ns, short by 0.310 ns; the other
three groups keep the margin. The lower half of the east edge is reachable:
the spine meets the east edge between 470 and 561 um, and the 41 um channel
east of lane 2 runs from there to the south strip, with no macro in the way.

What closure must fix
---------------------

* Congestion: the global overflow after the clock tree (5,983 routing cells)
  becomes tens of thousands of router markers. The spine stands at 70.8%
  after placement.
* The clock tree: shorter top-level nets, and balancing on parasitics near
  the routed ones.
* The lane's coding step and the front end's ``ready`` path, which are
  worse routed than placed.

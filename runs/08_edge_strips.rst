Edge strips and global route
============================

Record 07 left global routing overflowing on every three-lane placement. Four
placements of the synthesized netlist at commit 9ea128b were routed globally
without a clock tree, to find where the overflow comes from. Each probe used
layer adjustments of 0.2, 0.2, 0.1 and 0.1 on met1 to met4 and 30 congestion
iterations, and the placements differ only in the settings named below.

Where the overflow lies
-----------------------

The first probe placed with 35 um edge strips open to cells, soft blockages
over the whole of each channel, and placement by wire length alone. The
router's final report::

    met1            184859        139443           75.43%             7 /  1 / 7414
    met2            166016        135798           81.80%             1 /  6 / 11329
    met3            149056         92535           62.08%             6 /  1 / 1744
    met4             90234         26063           28.88%             1 /  3 / 1301
    Total           590165        393839           66.73%            15 / 11 / 21788

The congestion report places 18,903 of the 21,788 overflowing routing cells
over SRAMs, 1,791 in the edge strips, 342 in the channels and 280 in the spine.
The nets with the most overflow join cells in the edge strips: the track
loop's ``track_state`` and ``time_slope_4`` registers stood at y = 1,095 to
1,114 um, above track stores 0 and 1, and lane 1's pointers at y = 4 to 28 um,
below the lane macros. Their nets ran along the 35 um strip and, finding it
full, across the SRAMs, where no layer has room. Raising the met1 and met2
adjustments to 0.5 and 0.4 moved wire to met4 but raised the overflow to
39,569, so the layers were not the cause.

Fix
---

The edge strips are cut to 20 um, which their far-side buses need, and lose
their rows, so that no cell can stand there (``flow/macros.tcl``). The spine
grows by 28 um to between 211 and 239 um. The scan ports, whose buffers stood
in the south strip, move to the gaps of the south row (``flow/pins.tcl``). The
channels stay blocked from the spine to the die edge (``flow/global.tcl``).

Timing-driven placement
-----------------------

The placement of record 06 was timing-driven, and its log shows how much of the
cell area came from it::

    [INFO GPL-1011] Original area (um^2): 423866.73
    [INFO GPL-1013] Total timing-driven delta area: 75995.39 (+17.93%)

Placing by wire length alone and then repairing (``repair_design``, then
``repair_timing``) gave less area and much less wire. Placement now goes by
wire length, and the repair stage repairs timing.

Before and after
----------------

The table gives the four probes. Area is the standard-cell area after repair,
without taps; WNS is at ss_100C_1v60 with ideal clocks after repair, before
detailed placement.

==========================================  ==========  ==========  =========  ==========  ===========
Placement                                   Overflow    Wire        Usage      WNS         Area
==========================================  ==========  ==========  =========  ==========  ===========
record 06: mouths blocked, timing-driven    53,116      4.86 m      83.6%      0.064 ns    497,606 um2
35 um strips open, wire length              21,788      3.87 m      66.7%      -4.728 ns   475,361 um2
same, with ``repair_timing``                21,811      3.89 m      67.1%      -0.443 ns   477,239 um2
20 um strips without rows, wire length      81          3.15 m      55.1%      -0.140 ns   467,252 um2
==========================================  ==========  ==========  =========  ==========  ===========

The second row had no ``repair_timing``. The last row is the configuration that
the flow now uses.

Not run or unchecked
--------------------

The probes ran without a clock tree, so the clock nets were routed as plain
nets. The first tries at the last row used hard blockages over the strips. One
stopped in detailed placement, because a scan input's buffer had to stand in
the blocked south strip, and the next failed the placement check on taps left
in rows under the blockage. Both led to the row removal and the pin move
above. Detailed
routing was not run on any probe.

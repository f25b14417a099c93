Whole sign-off from a clean checkout
====================================

``make signoff`` ran once, whole, in a fresh clone of commit 164c97a with an
empty build folder, at eight threads. It rebuilt the block from the RTL to
GDS and the hand-off views, ran ``signoff run signoff/tcc.toml --record -j 8``
in one piece, and then the project's own checks on the final netlist and
database. The flow scripts were those of records 09 and 10, so the build
repeated the first routed pass: the detailed router printed the same counts
in every round, ending at 64,117 markers after its fifth round, and every
sign-off figure equals record 10's.

Run
---

The steps and their times, as ``scripts/signoff_steps.sh`` printed them, are
given below.

==============================  =========  =======
Step                            Result     Time
==============================  =========  =======
synthesis, floorplan, placement pass       1,176 s
clock tree, routing, fill, GDS  pass       10,011 s
hand-off views                  pass       43 s
sign-off command                OPEN       776 s
scan shift and its fault        pass       104 s
four-state and its fault        pass       7 s
clock tree                      FAIL       44 s
clock tree fault                pass       19 s
clock gating and its fault      pass       2 s
floorplan check and its fault   pass       17 s
==============================  =========  =======

The whole command took 203 minutes. Its last lines::

    SIGNOFF OPEN tcc (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
    signoff steps: 13 passed, 1 failed

The verdict is OPEN because every failing item stands in signoff/pending.
The own clock tree check fails as it did in record 10 (insertion 5.471 ns and
skew 1.885 ns at ss, 0.613 ns of skew at ff) and stands in signoff/pending
under ``clock-tree``. The run wrote 19 figures to runs/signoff.csv.

What the whole run added
------------------------

Against the eight ``--only`` groups of record 10, the whole run also judged
lock (pass) and found nothing to judge for frozen, rebuilt, levels, faults
and record, each with the reason that the command printed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared

The LVS items read the SRAM edge faults of record 10 in more detail: 9,592 at
the track stores, 2,706 at the error table and 3,034 at the lanes, each a
wire that touches the macro's inner met1. They lie inside the macro
outlines, where the global route of this pass had placed nets over the
SRAMs, and are part of the congestion that record 12 removes.

Not run
-------

The ECO configuration did not exist at this commit, so the run holds the
base level only.

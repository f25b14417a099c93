Hold repair and more routing on the routed fourth pass
======================================================

Record 19 ended with one failing class, hold at ff (-0.022 ns on eight
payload-pipe endpoints), and 1,496 router markers after eleven rounds of
detailed routing. The global route stage cannot repair hold after its
antenna repair, so the last violations are fixed by a scripted stage on the
routed database, as the flow's order expects. This record gives that stage
(``flow/route_fix.tcl`` with ``flow/extract.tcl``, database ``5_3_fix``) and
its run on the fourth pass's routed database, with the sign-off that
followed. The stage ran on eight threads and the later steps on four, from
commit 083abd4 (RTL of record 19).

Extraction that agrees with sign-off
------------------------------------

The flow's final stage extracts both corners with the platform's single
rule file, which read -0.614 ns of setup and -0.042 ns of hold on the fourth
pass against -1.010 ns and -0.022 ns in sign-off. ``flow/extract.tcl``
extracts each corner with the kit's OpenRCX rules of its RC corner (maximum
at ss, minimum at ff) and takes the cut resistances from the kit's nominal
technology LEF, where the platform's LEF has none. It runs in a session of
its own, because extraction drops the router's patches from the database in
memory. On the fourth pass's routed database it gave sign-off's figures to
the picosecond::

    corner          setup WNS  setup TNS  failing   hold WNS   hold TNS  failing
    ss_100C_1v60       -1.010   -317.983      554      0.119      0.000        0
    ff_n40C_1v95        3.625      0.000        0     -0.022     -0.108        8

The stage
---------

Every endpoint within 0.03 ns of a hold miss at ff gets a delay cell
(``dlygate4sd1_1``) in front of its own pin, so no other load of the net is
slowed. On the fourth pass these were 20 pins (D and SCD) of
``payload_pipe[4]``, whose clock arrives 0.34 ns after that of
``payload_pipe[3]``. The new cells are legalized with every other cell
locked (the farthest moved 49.2 um, 294 um in all), the wires of the
38 changed nets are removed, the incremental global route gives them guides,
and the detailed router then goes on from the routed database for 16 rounds.

The router did not start again. Its markers by round::

    1,828  1,583  1,573  1,377  1,253  1,120  1,045  917
      838    778    647    442    338    295    262  216

Each round took 0.5 to 9 minutes on eight threads (69 minutes for the 16),
against 9 to 27 minutes for rounds 8 to 11 of the first call (5,397 to
1,496). The stage took 72 minutes in all, and 176 nets stayed over the
antenna ratio (175 before).

Results
-------

The table compares the fourth pass's final database with the same database
after the stage, both by ``flow/extract.tcl`` and, where given, by sign-off.

==========================================  ==================  ==================
Figure                                      Fourth pass         After the stage
==========================================  ==================  ==================
setup at ss (failing endpoints)             -1.010 ns (554)     -1.016 ns (555)
hold at ff (failing endpoints)              -0.022 ns (8)       +0.038 ns (0)
router markers                              1,496               216
nets over the antenna ratio                 175                 176
==========================================  ==================  ==================

Sign-off
--------

``make gds`` and ``make handoff`` then ran on four threads, and
``signoff run signoff/tcc.toml --record -j 4`` on the repaired database
ended::

    SIGNOFF FAIL tcc (not signed off): 22 passed; failed: slack; open: routing,
    antenna, drc, lvs, clocks, electrical

    fail pending/hold/func/ff_n40C_1v95: nothing fails under the pending row
    tcc:slack:hold/func/ff_n40C_1v95: remove the row

The only failure was the two pending rows of the hold miss, which had
passed. The rows were removed, and the run was repeated on three cores, which
ended ``SIGNOFF OPEN tcc (not signed off): 22 passed; open: routing,
antenna, drc, lvs, slack, clocks, electrical``, every miss standing in
signoff/pending. The figures below are the same in both runs.

==========================================  ==================  ==================
Sign-off figure                             Fourth pass         After the stage
==========================================  ==================  ==================
setup at ss (failing endpoints)             -1.010 ns (554)     -1.016 ns (555)
hold at ff                                  -0.022 ns (8)       +0.038 ns
router markers (shorts)                     1,434 (246)         209 (51)
DRC markers                                 503                 67
LVS                                         113 shorts          23 shorts
nets over the antenna ratio                 175                 176
slew and capacitance pins over at ss        726 and 78          730 and 80
clock-pin slew at tt                        210.7 ps (476)      210.6 ps (476)
==========================================  ==================  ==================

The project's own checks on the repaired database: the scan shift
simulation passes on all nine chains and its fault case fails as it must,
the four-state check passes, clock gating and the floorplan check pass, and
the clock tree check fails as before (insertion 4.461 ns and skew 1.047 ns
at ss against 3.5 and 0.6 ns). Of the router's last 216 markers, 148 lie in
the track loop's part of the spine at x 700 to 900 um and y 500 to 700 um,
and 41 near x 400 to 500 um, y 500 to 600 um.

The east-bus revision
---------------------

``make eco`` then ran on the repaired database on four threads (47 minutes):
37 port buffers followed their pins, 104 nets were rerouted, 51 of them held
to the box of their pins, and 3 changed nets over the antenna ratio took 6
diodes. Its detailed route of three rounds and two more after the diodes
ended at 1,676 markers, 1,178 on changed nets. The frozen check and the
revision's own check passed, and the share of cells added or moved was
0.070% against 3%. Port slacks at the revision's budgets, on the flow's
extraction, before and after:

==================================  ==========  ==========
Path at the revision's budgets      Before      After
==================================  ==========  ==========
coded-output inputs (setup, ss)     1.216 ns    0.929 ns
coded outputs (setup, ss)           2.666 ns    2.054 ns
cluster inputs (setup, ss)          2.320 ns    2.321 ns
``clu_ready`` (setup, ss)           2.032 ns    2.032 ns
coded-output inputs (hold, ff)      0.207 ns    0.279 ns
==================================  ==========  ==========

``signoff run signoff/tcc_eco.toml --record -j 4`` ended ``SIGNOFF OPEN
tcc_eco (not signed off): 23 passed; open: routing, antenna, drc, lvs,
slack, clocks, electrical``. Its routing read 827 markers and 253 shorts,
DRC 201 markers and LVS 39 shorts, most of the difference to the base on the
moved bus at the east edge; setup (-1.016 ns), antennas, clocks and the
electrical faults are the base's. Its own checks passed except the clock
tree, which is the base's.

A probe of the revision with 16 further rounds of detailed routing after
its diodes (four threads, same base) did not help: the first further round
took the markers from 1,676 to 2,547, and eight rounds later they stood at
1,953. In the revision's sign-off, 619 of its 827 markers lie within
150 um of the east edge and 476 name a net of the moved bus, against other
signal nets, clock leaves and the supply, so the fault lies in where the
moved bus and its buffers meet the base's wiring rather than in the number
of rounds, and the revision's script was left as it is.

What failed or went unchecked
-----------------------------

Setup at ss is unchanged, since the stage repairs hold only. Its cause, the
issue decision reaching the 512 track valid flags, is answered in the RTL
(runs/21_flag_and_antennas.rst), and a fifth pass is built with it. The
antenna violations are reported by the stage and not repaired, since a
diode on a routed net needs the same reroute as a hold cell and the stage
was first run without it. The first version of the stage lost track of the
inserted cells (``insert_buffer`` adds a suffix to the name given), locked
them with the rest, and stopped on overlaps in the legalizer's check; the
stage now finds new cells by comparing instance names.

East-bus revision on the routed second pass
===========================================

The revision's script (``make eco``) ran on the routed second pass of record
14, and the revision's configuration was signed off whole on six cores
(``signoff run signoff/tcc_eco.toml``). Both the base and the revision here
carry the RTL of record 12, so the run tests the script and the
configuration rather than the revision of the design as it now stands.

The script moved the 67 coded-output pins to the lower half of the east edge
in their order, moved the 37 port buffers after them, routed the 47 changed
nets inside the box of their pins, and put 19 diodes on 9 of them. It took
16.9 minutes. The port slacks at ss and ff with the revision's budgets, on
the flow's extraction, are given below.

=============================================  ========  =======
Path (revision's budgets)                      Before    After
=============================================  ========  =======
coded output, setup at ss                      1.821     2.112
``cod_ready`` to its first gate, setup at ss   1.345     0.527
cluster input, setup at ss                     1.706     1.706
``clu_ready``, setup at ss                     3.331     3.332
coded output bus, hold at ff                   0.161     0.424
cluster port, hold at ff                       0.289     0.288
=============================================  ========  =======

Sign-off ended ``SIGNOFF FAIL tcc_eco (not signed off): 23 passed; failed:
routing, antenna, drc, lvs, slack, clocks, electrical, record``. Every miss is
one of the base's (record 14) except the routing: the revision's two rounds
of detailed routing left 1,672 markers, 326 of them on changed nets, and the
shorts rose from 75 to 231. The frozen check passed on ports, logic, clock
tree, pin order and outline, and equivalence to the RTL passed. The coded
outputs kept 1.854 ns at ss against the revision's 6.3 ns in sign-off.

The goal on changed cells read 0.069% against 3%: sign-off's frozen check
counted 0 cells added and 37 moved, where the project's own check counted 19
added (the diodes) and 37 moved, 56 of 53,486. The goal therefore does not
count diodes; the own check does, and holds the same 3% bound.

What failed or went unchecked
-----------------------------

The revision's routing faults are not resolved, and its hand-off views and
own checks were not run on this pass.

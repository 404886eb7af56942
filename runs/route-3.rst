Buffers on every port and an ECO without a second extraction
=============================================================

The whole sign-off run of route-2 failed its port check on ``presetn``, which
meets the first stage of its synchronizer with no buffer between. The clock
tree stage now gives a kept buffer to every port whose net meets any cell but
a buffer or inverter: 146 ports, most of them wired straight to a register at
that point.

Two hazards of the flow were closed in the same run, neither of which had
shown a failure:

* The ECO stage extracted the routed database before it repaired and routed
  it again, and extraction drops the router's patches from the database that
  goes on. It now reads the detailed route stage's SPEF instead.
* A bank clock latency that the tree builder did not take into the tree would
  stay on the pins as an ideal latency. The stage now removes it after the
  tree is built.

At the end of the ECO stage::

   cells 84945 (SLVT 7.8%), cell area 13960 um2, utilization 64.9% with banks
   setup WNS 20.0 ps, TNS 0.0 ps at SS; hold WNS 21.6 ps at SS, 7.7 ps at FF

=========================== ============= =============
figure                      route-2       route-3
=========================== ============= =============
ports with a kept buffer    10            146
cells                       83,822        84,945
setup WNS at SS (flow)      22.1 ps       20.0 ps
hold WNS at FF (flow)       8.7 ps        7.7 ps
bank lead at FF             46 to 47 ps   46 to 48 ps
global route                6 edges       5 edges
router violations           0             0
=========================== ============= =============

Sign-off on the final layout, with only the checks that the change could
move (electrical, slack, clocks, sdc, routing, drc, lvs and equiv)::

   PASS  equiv        6 of 6 items passed, 205 s
   PASS  lvs          7 of 7 items passed, 295 s
   PASS  electrical   13 of 13 items passed, 466 s
   PASS  slack        36 of 36 items passed, 468 s
   PASS  clocks       16 of 16 items passed, 1167 s
   PASS  sdc          21 of 21 items passed, 1168 s
   PASS  routing      6 of 6 items passed, 1445 s
   PASS  drc          3 of 3 items passed, 3470 s
   SIGNOFF PARTIAL jtf (not signed off): 8 passed

Sign-off read setup +22.0 ps at SS and hold +7.7 ps at FF, within 2 ps of
the flow's own figures, with 44 ps of clock skew, 17.6 ps of port skew and a
clock slew of 24.3 ps.

Not run on this layout: the bench, gatesim, power, IR drop and the other
checks of the whole run, which passed on route-2.

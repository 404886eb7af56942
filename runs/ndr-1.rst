Clock lines at a width that the router keeps
============================================

The clock tree stage gave the trunk, spine, tap and bank line nets two
non-default rules, twice the least width and spacing on M4 to M7, and three
times the width on the root and bank lines. In the routed layout of run
signoff-7 every segment of those nets on M4 to M7 was a taper at the least
width and spacing, so the lines were single-width M6 and M7 (about 12 ohm/um).
This run found why, changed the rules in the clock tree script and routed the
layout to the end on the same placement.

Cause
-----

The rules were stored as asked: the database and every DEF from the clock
tree stage to the final one hold them, with widths of 48 nm on M4 and M5 and
64 nm on M6 and M7, and the same 66 nets carry them. The router dropped them.
ASAP7's technology LEF gives each of M4 to M7 a table of allowed widths
(0.024 um and then 0.12, 0.216 um and up on M4 and M5, 0.032 um and then 0.16,
0.288 um and up on M6 and M7), and the wide widths match the bar cuts of the
via layers. Twice or three times the least width is in no table, so the
router routed the nets at the least width, left out the rule's spacing and
wrote the wire as tapers. It counted no violation and said so only in a
warning (the tools notes quote it).

The smallest case that shows this is two ``BUFx16f`` cells 130 um and 90 um
apart on a 160 by 120 um die, with the net between them under the rule, then
global and detailed routing alone (a few seconds). Under ``-width {M4:M7 *2}``
its wire shapes are 24 nm wide and all 218 um of wire are tapers. Under
``-width {M4:M5 0.12 M6:M7 0.16} -spacing {M4:M7 0.072}`` they are 120 nm wide,
none is a taper, and the router counts no violation. A rule of double spacing
alone is kept too, as the tree builder's own rule already was. Since the small
case has no congestion, no pin near the line and the same layers, we did not
go on to the other suspects (the global route guides, the clock layer range,
tapering at pins).

Fix
---

The clock tree script's section on trunk and spine wires now makes two rules:

* ``clock_line``: 0.12 um on M4 and M5, 0.16 um on M6 and M7, the narrowest
  wide width of each table, with 0.072 um spacing, which wide metal needs on
  these layers (three times the least spacing on M4 and M5, 2.25 times on M6
  and M7). It goes on the nets of the root, the foot, the three spine levels,
  the three bank line levels and the channel line repeaters.
* ``clock_spaced``: least width and double spacing, on the short nets of the
  taps, the bank gates and the clk port.

Double width cannot be had on these layers, so the lines are five times the
least width. Their resistance falls and their capacitance rises more than
double width would give.

Results
-------

The layout was built on build/jtf from the clock tree stage to the final
stage (``make final``, four threads), with the placement of run signoff-7.
``make check-routed`` and ``make clock-report`` ran on both layouts. The rule
segments are counted in the final DEF, on M4 to M7, over the 66 nets that
carry the rules. Capacitance and the sum of the resistors are taken from the
ECO stage's extraction, over the 60 of these nets that the count could match
by name in both extractions.

================================================== ============= =============
figure                                             before        after
================================================== ============= =============
segments at the rule's width, M4 to M7             0             874
wire at the rule's width, M4 to M7 (um)            0             7,706.7
taper segments, M4 to M7                           742           87
taper wire, M4 to M7 (um)                          7,731.4       28.1
router violations at the end (detail route)        0             0
``make check-routed``                              pass          pass
capacitance of the rule nets (fF)                  922           1,541
resistance of the rule nets, summed (kohm)         108.9         40.0
bank clock pins, mean arrival SS / FF (ps)         357.1 / 211.3 330.5 / 171.3
clk registers, mean arrival SS / FF (ps)           432.8 / 238.5 421.6 / 215.6
clk register skew SS / FF (ps)                     94.6 / 53.9   92.3 / 45.6
bank lead over input registers, least SS / FF (ps) 65.5 / 28.7   85.4 / 44.2
hold buffers ahead of bank inputs                  1,484         10
hold buffers added by the ECO stage                1,674         211
cells after the second ECO round                   75,884        73,194
setup WNS at SS, flow (ps)                         +23.8         +23.1
hold WNS at SS / FF, flow (ps)                     +21.6 / +8.2  +23.9 / +8.2
================================================== ============= =============

Lines from the reports after the change::

  pass  router violations: 0
  pass  setup WNS 23.1 ps at SS
  pass  hold WNS 8.2 ps at FF
  clk, bank clock pins       32    326.2   330.5   336.7   10.4    168.2   171.3   175.3    7.1

The bank clock pins arrive 27 ps earlier at SS and 40 ps earlier at FF, the
registers about 11 ps and 23 ps earlier. The bank lead at FF grew from 28.7 to 44.2 ps, still short of
the 65 ps target, and hold repair at the bank inputs almost stopped.

Not checked
-----------

* Sign-off was not run on this layout, so the gap between the flow's and
  sign-off's extraction on the bank path (11 ps on the old lines) and the hold
  margins for bank and port inputs were not measured again.
* Clock network power was not measured. The rule nets gained 0.62 pF. If every
  one of them toggles each cycle, that is about 0.38 mW at 0.7 V and 1.25 GHz
  (an estimate by hand), against the 5.836 mW budget of release 2.0. The
  layout has 2,690 fewer cells, 1,463 of them hold buffers of the ECO stage.
* The kit's DRC deck was not run on the wide lines; the router's own check
  found none.
* The global route guides of these nets were not inspected.

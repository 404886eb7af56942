Hold repaired at its causes
===========================

Route-3 carried 12,716 hold buffers, 15% of its cells. We counted them by the
endpoints that they serve (``make hold-buffers``, new) and read the worst
paths of each class on the clock tree stage's database before repair, with
placement parasitics at FF:

* 1,708 scan inputs missed hold by up to 65 ps. Of those with a register
  ahead, 1,700 joined two flops on different leaf nets, none on the same one.
  The chain order came from placement alone, so a link often crossed to a
  branch that parts from its neighbour's high in a tree of 13 to 22 levels,
  and the 5% derate on that unshared part costs as much as the flop's delay.
* The bank inputs met hold at the tree stage, but not once routed: the lead of
  80 ps at SS shrinks to 46 to 48 ps at FF, against 50 ps of bank hold time,
  8 ps of uncertainty and the derates.
* 128 ``tie_data`` inputs missed by up to 55 ps. The minimum input delay is
  zero at the mean arrival, and the west input registers, behind their own
  clock gate at the west end of the tree, arrived 45 ps after it at FF.
* Most buffers came where no end missed: the global route stage found 22 ends
  under the 5 ps margin and added 5,487 buffers, because the repair by default
  also pads ends that meet the margin narrowly.

Fixes, all in this run:

* The chains are stitched again after the tree (flow/scan_order.tcl), along
  the tree depth first from each ``scan_in`` pin, within the same strips.
* The bank lead is 130 ps at SS.
* The input port registers get a lead of 50 ps, built by the tree builder like
  the banks'.
* Hold repair pads only the ends that miss the margin (tools/tools.mk).

End of the ECO stage::

   cells 71650 (SLVT 5.3%), cell area 12754 um2, utilization 64.3% with banks
   setup WNS 12.0 ps, TNS 0.0 ps at SS; hold WNS 19.1 ps at SS, 5.3 ps at FF

=============================== ============ ============
hold buffers by endpoint        route-3      route-4
=============================== ============ ============
scan inputs                     8,270        73
bank inputs                     2,125        0
data inputs from ``tie_data``   853          181
other data inputs               1,168        92
mixed and logic                 300          5
all                             12,716       351
=============================== ============ ============

=========================== ============= =============
figure                      route-3       route-4
=========================== ============= =============
cells (ECO stage)           84,945        71,650
setup WNS at SS (flow)      20.0 ps       12.0 ps
hold WNS at SS, FF (flow)   21.6, 7.7 ps  19.1, 5.3 ps
clock tree levels           13 to 22      10 to 18
links within a leaf net     not counted   16,755 of 17,782
=========================== ============= =============

A clean clone of commit 440d2ac rebuilt the same layout (71,650 cells, the
same slacks). The routed-design gate, the scan shift through all 16 chains,
the four-state runs, the SLVT share (5.2%) and the equivalence check passed
on it.

What failed
-----------

Sign-off's timing checks (``--only clocks,slack,electrical``) passed slack
(setup +18.1 ps, hold +6.0 ps) and electrical, and failed the port register
rule::

   FAIL  clocks  15 of 16 items passed
     fail port_skew/func/SS/clk: 0.044983 ns (at most 0.04), u_west.input_data[12]$_DFF_P_/CLK
     at 0.475, mean 0.52; 128 of 374 port registers over

A register on a port path may stand at most 5% of the period (40 ps) from the
mean clock arrival. The input lead of 50 ps gave 45 ps at SS. The lead must
stay under about 40 ps; route-5 takes that up.

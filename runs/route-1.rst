First routed layout
===================

The placement of run place-7 went through the new clock tree, global route,
detailed route, ECO and final stages. The bank clock pins were given a lead of
45 ps, in the middle of the plan's 25 to 45 ps, built as skew by the tree
builder.

Before this run we tried the plan's own method on a scratch copy: the bank
pins were left off the tree, and each column's bank gate was then fed from
the tree net, between the port gate's feed and the root, that gave the lead
closest to the target. The gates of columns 2 to 7 ended on nets three to
five levels up, whose wires then reached across the band. The top of the
tree slowed from 57 to 130 ps at one buffer, some bank input registers
arrived 150 ps after the tree's own balance point, and hold repair added
11,661 buffers in the clock tree stage alone. We gave
that up for the negative latency on the bank pins.

The first timing at detailed route read 137 ps of skew and -72 ps of hold,
because the extraction had not reached the timer: it sees extracted wires only
through a SPEF file. The detailed route and ECO stages now write the SPEF and
read it back. With the wires in place the tree holds its shape::

   cells 84626 (SLVT 5.1%), cell area 13976 um2, utilization 64.9% with banks
   setup WNS 12.9 ps, TNS 0.0 ps at SS; hold WNS 18.3 ps at SS, 5.8 ps at FF

The detailed route ended with no violation, and the global route left two
gcell edges over their adjusted capacity, both with free tracks. A sign-off
run of the slack and electrical checks on the final layout gave::

   PASS  slack        36 of 36 items passed, 456 s
   FAIL  electrical   12 of 13 items passed, 454 s
           fail port_buffers: 11 ports meet logic with no buffer or pad between:
           ftie_ready, irq, paddr[6], paddr[7], paddr[8] and 6 more

The slack at SS and FF agreed with the flow's own within 0.1 ps (7.2 ps of
hold at FF). The port buffers had been taken out by timing repair at
placement.

The lead came out at 44 to 53 ps at SS but only 24 to 30 ps at FF, because it
is made of cell and wire delay. Hold repair added 13,825 buffers over the
stages. About 1,600 of their chains end at inverters, most of them the
inverters ahead of the bank inputs.

=========================== ============= ============= =============
figure                      clock tree    global route  ECO
=========================== ============= ============= =============
cells                       79,856        84,626        85,988
setup WNS at SS             10.7 ps       12.1 ps       12.6 ps
hold WNS at SS, FF          18.9, 6.2 ps  19.0, 6.5 ps  21.1, 7.2 ps
hold buffers added          7,700         4,763         1,362
=========================== ============= ============= =============

Decision: set the lead to 80 ps at SS, so that FF gets about 45 ps, and put
a kept buffer back on every port that meets logic directly (run route-2).

Not run: the clock check of sign-off, which was stopped after 13 minutes to
free the machine for the whole run on route-2.

Placement held to the bus plan on the new netlist
=================================================

The netlist of the narrowed crossing bounds (route-5) placed differently, and
the CI floorplan check failed seven bus plan rules on it::

   FAIL bus record in: 1 of 128 input register registers not within 20 um of the west edge,
        first u_west.input_data[5]$_DFF_P_ at (24.0, 218.8)
   FAIL bus write, banks: 55 hops with a stretch over 150 um ... stretches up to 166.0 um
   FAIL bus bank read: 74 of 624 read capture registers not under their column
   FAIL bus column read: 12 of 312 column register registers not between their column and the lane select
   FAIL bus column read: 15 of 312 band station registers not between their column and the lane select
   FAIL bus column read: 5 of 78 lane select registers not within a column pitch (54.27 um) of the middle
   FAIL bus east out: 1 of 194 east output registers not within 20 um of the east edge

The input register had been moved by placement repair after global placement
had held it at the west pins, the east output registers were left to the
placer, and nothing limited the length of a wire between repeaters. The
first register named by each column read rule was bit 18 of its column, in
or near a north channel; the others were not listed.

Each trial below ran the whole flow from synthesis:

===== ================================================================ ==========================
trial change                                                           floorplan check
===== ================================================================ ==========================
g-1   east output block held at the east pins; both port blocks held   3 failed: stretch 152.8 um,
      during placement repair; repair buffers wires over 150 um        36 capture registers, one
                                                                       east register at 20.9 um
g-2   g-1, narrower east block, a region for each column's capture     stopped: the regions took
      registers                                                        the band from all other
                                                                       cells (GPL-0301)
g-3   g-1, narrower east block (8 cells across), wires over 135 um     2 failed: stretch 153.7 um,
                                                                       36 capture registers
g-4   g-3, wires over 120 um (route-6)                                 1 failed: 36 capture
                                                                       registers
===== ================================================================ ==========================

In g-4 the 36 capture registers are all column 4's, inside the column's x
span, and stand up to 15 um above or below the band, in the mouths of the
column's channels beside the read data pins. The read data pins lie within
68 um of the bank edge that faces the band, so a register there has a shorter
wire than one in the band. The plan's region for the read capture is now
"under their column, in the band or beside the read pins", and the check
follows it; it still fails on a capture register moved to another column.

End of the ECO stage of route-6::

   cells 73970 (SLVT 8.2%), cell area 13463 um2, utilization 64.6% with banks
   setup WNS 15.3 ps, TNS 0.0 ps at SS; hold WNS 11.8 ps at SS, 5.4 ps at FF

=============================== ============ ============ ============
hold buffers by endpoint        route-3      route-5      route-6
=============================== ============ ============ ============
scan inputs                     8,270        58           84
bank inputs                     2,125        5            0
data inputs from ``tie_data``   853          394          426
other data inputs               1,168        55           599
output ports                    0            0            57
mixed and logic                 300          0            6
all                             12,716       512          1,172
=============================== ============ ============ ============

The tree has 2,136 buffers in 14 to 26 levels, deeper than route-5's 1,333 in
11 to 21, and 15,948 of the 17,782 chain links join flops of one leaf net.
The bank lead is 131 to 142 ps at SS and 65 to 75 ps at FF, and the input
registers stand 24 ps before the mean at SS. The extra hold buffers against
route-5 are on functional data inputs, on short register-to-register paths;
they were not worked further. Global routing left two gcell edges two tracks
over their adjusted capacity, with free tracks, and the ECO stage routed 26
nets again with no violation.

Sign-off figures of this layout are in the whole run signoff-4.

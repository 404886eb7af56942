Bus plan held to the placed and routed layout
=============================================

The CI check held only three groups of the bus plan to the placed design: the
bank input registers, the read capture and the port registers, the last with
a reach of 30 um where the plan said 20. It now takes every row of the plan.
Each station is found by register name and checked for its count and region,
and each bit is followed from one station to the next through buffers and
logic. On a hop longer than the repeater spacing (150 um), no cell may lie
farther than 150 um from the cell that drives it. The check takes about 8 s
and 0.3 GB on the placed DEF.

Placed design of route-3 (``detail_place/jtf.def``), all rules passed::

   ok   bus write, banks: 2016 hops, longest 414.2 um, 2001 over 150 um with stretches up to 148.3 um
   ok   bus read address: 42 sequencer request in the band, 120 column read address between their column and the sequencer request
   ok   bus read address: 928 hops, longest 300.8 um, 430 over 150 um with stretches up to 135.8 um

============ ===== =========== ============ ===================
bus          hops  longest hop hops over    longest stretch on
                   (um)        150 um       those hops (um)
============ ===== =========== ============ ===================
record in    128   49.6        0
write, band  862   207.7       512          136.3
write, banks 2016  414.2       2001         148.3
read address 928   300.8       430          135.8
bank read    1248  173.0       40           118.2
column read  1560  185.1       74           116.3
lane out     36    146.4       0
east out     194   38.7        0
============ ===== =========== ============ ===================

The same rules pass on the routed DEF of route-3, with hold buffers and the
ECO's changes, with stretches up to 147.3 um.

Regions taken from the placement
--------------------------------

Two rows of the plan did not describe the placement, which closed timing:

* The plan put the column read address registers under their columns. The
  placer moves them toward the sequencer: column 7's address registers lie
  at x 339 to 380 (the column spans 382.1 to 436.3), and column 0's read
  enables at x 111.7 to 125.6 (the column ends at 56.4).
* The plan put the band stations of columns 0 to 3 under their columns.
  Column 0's stations lie at x 56.0 to 70.2, just east of it.

In both cases a register anywhere between its driver and its loads gives the
same wire, and the hop rule still holds the spacing. The plan's region is now
"between the column and the sequencer" and "between the column and the lane
select". The input and FIFO output registers are held to 20 um, twice the
west block's offset, as the plan says. They reach 19.0 um (west) and 19.3 um
(east) from the core edge, so the margin is below 1 um.

Routed layers
-------------

``make bus-lengths`` follows the same bits on the routed DEF and adds the
wire of every net on the way, by layer. Route-3 (final DEF), shares of each
bus's wire:

============ ========= ===== ===== ===== ===== ===== ===== ======== =====================
bus          wire (mm) M2    M3    M4    M5    M6    M7    bit (um) planned layers before
============ ========= ===== ===== ===== ===== ===== ===== ======== =====================
record in    4.4       26.2% 30.7% 12.8% 20.5% 5.1%  4.8%  55       M4
write, band  31.3      21.9% 6.7%  38.7% 1.6%  30.9% 0.2%  226      M4, M6
write, banks 111.0     2.8%  5.5%  8.0%  15.8% 54.9% 13.0% 1,743    M6, then M5 and M7
read address 57.1      5.4%  22.3% 9.6%  34.0% 8.3%  20.4% 1,205    M4, then M5 and M7
bank read    49.5      1.4%  20.3% 17.3% 41.2% 1.6%  18.2% 173      M4, then M5
column read  48.8      16.0% 9.7%  30.7% 15.9% 22.3% 5.4%  242      M4, M6
lane out     4.3       16.5% 6.1%  43.6% 7.7%  25.1% 0.9%  145      M4, M6
east out     3.2       25.2% 20.6% 33.6% 10.4% 7.0%  3.2%  68       M4
============ ========= ===== ===== ===== ===== ===== ===== ======== =====================

"bit" is the longest bit: the wire from one station register to all of its
loads in the next station (``u_west.write_address[4]`` reaches 32 banks).
No bus wire is on M1. Over all nets the parser reads 711.5 mm, against
710.1 mm in the detailed router's report: within 33 um on M5 to M7 and
0.7 mm on M2 to M4. The report comes before the ECO stage, which routed
2,124 nets again.

The long runs are where the plan put them: the write bus to the banks runs
on M6 along the band and on M5 and M7 up the channels, and the band buses on
M4 and M6. The router also uses M3 for the vertical runs of the read address
and the read data (20 to 22%). The record and east buses are short, so most
of their wire is the connections at the cells and the hold buffers. The flow
has no layer range per net (the router takes one range for signals and one
for clocks), and setup was met with this choice, so the layers column of the
plan now gives the measured layers instead of a constraint.

Seen to fail
------------

One band station moved from column 7 to x 20.3 (``sed`` on a copy of the
placed DEF)::

   FAIL bus column read: 1 of 312 band station registers not between their column and the lane select, first u_xbar.gen_column[7].band_station[3]$_DFF_P_ at (20.9, 178.1)
   FAIL bus column read: 3 hops with a stretch over 150 um, 1560 hops, longest 335.7 um, 76 over 150 um with stretches up to 331.0 um (u_xbar.gen_column[7].column_data[3]$_DFF_P_ to u_xbar.gen_column[7].band_station[3]$_DFF_P_)
   2 failed

One inverter of the write bus moved from x 219.2 to 400.1, with the stations
left in place::

   FAIL bus write, banks: 8 hops with a stretch over 150 um, 2016 hops, longest 414.2 um, 2001 over 150 um with stretches up to 217.7 um (u_west.write_data[40]$_DFF_P_ to gen_bank[1].u_bank.data[1]$_DFF_P_)
   1 failed

``make bus-lengths`` on the placed DEF, which has no routing::

   FAIL 10379 of 10379 bus nets have no routed wire, first _0001_

Not checked
-----------

* The slack of the bus paths alone was not read. Setup and hold are met on
  the whole route-3 layout.
* The repeaters are the placer's (mostly ``INVx1`` to ``BUFx6f``), not the
  ``BUFx8`` to ``BUFx12f`` of the trial, and their delay per 100 um was not
  measured.
* ``make check-floorplan`` and ``make bus-lengths`` were run on copies of
  route-3's DEFs, not through the flow's own build folder.

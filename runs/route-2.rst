Bank clock lead at 80 ps and port buffers
=========================================

Route-1 left the banks only 24 to 30 ps ahead of their input registers at
FF, where the SRAM's 50 ps hold binds. The lead is built from cell and wire
delay and shrinks with the corner, so we set it at SS to 80 ps. A scratch run
of the clock tree to ECO stages with that value cut the hold buffers by about
1,800, and setup slack came out at 22.0 ps against 12.6 ps.

The clock tree stage now also puts a buffer back on each port whose net meets
a cell other than a buffer, inverter or register, and keeps it. Ten ports got
one (the eleventh that sign-off named shares its net with another).

Bank clock lead by column on the routed layout, extracted::

   column  registers  SS regs SS banks  SS lead   FF lead FF least
   0             208    583.3    498.6     84.7      46.1     41.9
   3             209    583.5    501.1     82.5      46.2     43.9
   7             208    582.1    489.9     92.2      47.2     45.5

At the end of the ECO stage::

   cells 83822 (SLVT 4.8%), cell area 13799 um2, utilization 64.8% with banks
   setup WNS 22.1 ps, TNS 0.0 ps at SS; hold WNS 23.1 ps at SS, 8.7 ps at FF

=========================== ============= =============
figure                      route-1       route-2
=========================== ============= =============
bank lead at SS             44 to 53 ps   79 to 92 ps
bank lead at FF             24 to 30 ps   46 to 47 ps
cells                       85,988        83,822
hold buffers                13,825        11,792
setup WNS at SS             12.6 ps       22.1 ps
hold WNS at SS, FF          21.1, 7.2 ps  23.1, 8.7 ps
global route                2 edges       6 edges
router violations           0             0
=========================== ============= =============

The global route left six gcell edges over their adjusted capacity, all with
free tracks. Detailed routing reached no violation in six iterations, and the
ECO stage routed 1,671 nets again with none left.

Of the hold buffer chains, 4,553 end at scan inputs and 1,044 at inverters,
most of them ahead of the bank inputs. The lead does not cover every bank
input on the estimated wires of the clock tree stage, where 712 of those were
added. We have not looked further into that.

The whole sign-off run on this layout is in runs/signoff-1.rst.

Denser M5 straps for the rail drop
==================================

A static IR-drop analysis of place-6, with the planned feed points (two
points on the M9 straps under each 16 um bump pad, bumps of one rail 50 um
apart), gave::

   Total power      : 1.16e-01 W
   Worstcase IR drop: 9.36e-03 V
   Percentage drop  : 1.34 %        (VDD; VSS 8.89 mV, 1.27%)

The analysis ran at the typical corner with a toggle rate of 0.1 on the
inputs, the SRAM's own power model and no clock tree. The worst pins were a
cluster of clock gates at (393, 213), on the M1 rails between two M5 via
stacks. Only about 1,500 of some 95,000 supply pins dropped by more than
5 mV, so the mesh above M5 was not the limit. Scaled to the 260 mW budget of the
physical design notes, the worst drop would have been about 3%, the limit.

We halved the M5 strap pitch from 5.4 to 2.7 um, which doubles the via stacks
on every rail. The flow reran from the power grid::

   Worstcase IR drop: 5.96e-03 V
   Percentage drop  : 0.85 %        (VDD; VSS 5.87 mV, 0.84%)

The straps now take about 14% of the M5 tracks. A global route of the
placement ended with no gcell edge over capacity and 3.3% of M5 in use, and
placement timing did not move. The CI check passes, and the early sign-off
run on this DEF gave SIGNOFF PARTIAL, with lock, placement, constrained,
exceptions and sdc passed.

=================== ========== ==========
figure              place-6    place-7
=================== ========== ==========
M5 strap pitch      5.4 um     2.7 um
worst drop, VDD     9.36 mV    5.96 mV
worst drop, VSS     8.89 mV    5.87 mV
setup WNS           24.3 ps    24.2 ps
setup TNS           0.0 ps     0.0 ps
=================== ========== ==========

The analysis used the flow's own grid solver with M8 and M9 given 8.4e-3 and
8.9e-3 per um, on a placed design without clock tree and with an assumed
activity, so the figures are estimates. Sign-off's IR check, on the routed
layout with the workload's activity, has not been run.

Write bus anchors
=================

The second write station (175 registers) was held as a block at the middle
of the band during global placement (place-3). The west input register stayed
free and followed the station to the centre, 150 um from its pins::

   west input register    128  centre 149.2 221.2
   write bus to banks    -62.8  u_west.write_data[31] -> gen_bank[0].u_bank.data[31]

In place-4 the west input register was also held, 10 um inside the west
edge. The encoder and the first station then settled at the band's middle
beside the second station, so the long hop of the write bus is now from the
input register to the encoder (about 190 um), where it meets timing::

   west input register    128  centre  11.3 218.9
   west encode register   156  centre 199.2 219.3
   write bus to banks     -6.1  u_west.write_data[137] -> gen_bank[31].u_bank.data[20]
   high-pass loop        -44.1  gen_lane[0].u_lane.u_highpass.main_rows_1[288] -> ...low_2[29]

With the write bus nearly closed, the worst paths are inside the lanes, whose
slack moves by tens of picoseconds from one placement to the next. That needs
timing repair, not another anchor.

=================== ========== ========== ==========
figure              place-2    place-3    place-4
=================== ========== ========== ==========
setup WNS           -70.8 ps   -62.8 ps   -44.1 ps
setup TNS           -526.5 ps  -84.9 ps   -136.5 ps
write bus to banks  -70.8 ps   -62.8 ps   -6.1 ps
=================== ========== ========== ==========

Decision: keep both anchors and add setup repair to the detailed placement
stage (run place-5).

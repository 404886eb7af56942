Placement under the revised constraints
=======================================

The functional constraints were revised to give the scan ports a budget in
the functional mode. The flow reran from the floorplan on the same netlist
with the scripts of place-5, and nothing else changed.

At the slow corner, with 5% OCV, 25 ps of setup uncertainty and ideal clocks::

   cells 71179 (flops 17879), cell area 12520 um2, utilization 64.1% with banks
   setup WNS 24.3 ps, TNS 0.0 ps, hold WNS -4.2 ps, ideal clocks at the slow corner

============================ ======== ===================================================
group                        slack    worst path
============================ ======== ===================================================
low-pass loop                24.3 ps  ``gen_lane[0]`` ``main_rows_1[199]`` to ``low_2[21]``
reducers                     39.3 ps  ``gen_lane[1]`` ``u_isqrt.pending_bits[38]`` to
                                      ``remainder[15]``
high-pass loop               41.4 ps  ``gen_lane[1]`` ``main_rows_1[172]`` to ``low_2[26]``
write band stations          67.5 ps  ``u_west.input_data[73]`` to ``encode_data[114]``
lane decode                  97.2 ps  ``u_xbar.lane_code[19]`` to ``gen_lane[0]``
                                      ``sample_q[4]``
write bus to banks           135.0 ps ``u_west.write_strobe[6]`` to ``gen_bank[26]``
                                      ``address[0]``
band station to lane select  164.9 ps column 0 ``band_station[16]`` to
                                      ``u_xbar.lane_code[55]``
SRAM read to capture         202.7 ps ``gen_bank[4]`` ``rd_out[32]`` to column 1
                                      ``north_capture[32]``
SRAM inputs                  498.3 ps ``gen_bank[11]`` ``data[0]`` to ``wd_in[0]``
============================ ======== ===================================================

The bank input registers lie 2.9 um from their pins at the median and 15 um
at worst. A global route of the placement reported no gcell edge over its
capacity. The CI check passes.

The early sign-off run on this DEF gave SIGNOFF PARTIAL, the best verdict an
early run can give::

   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed

=================== ========== ==========
figure              place-5    place-6
=================== ========== ==========
setup WNS           17.0 ps    24.3 ps
setup TNS           0.0 ps     0.0 ps
early sign-off      FAIL (sdc) PARTIAL
=================== ========== ==========

Not run: clock tree, hold with a real tree, detailed routing, DRC and IR drop.
Most read capture registers of columns 0, 1, 6 and 7 sit in the south half
of the band, up to 172 um from the read pins of the north banks. That path
has 200 ps of slack, so it was left to the placer.

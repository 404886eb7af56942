Setup repair at detailed placement
==================================

The detailed placement stage now runs ``repair_timing -setup`` after
``repair_design`` and before legalization, with the anchors of place-3 and
place-4. The repair resized 12,014 cells (7,649 of them to another threshold),
removed 1,989 buffers and inserted 619. The SLVT share stays at 5.4% of the
cells.

At the slow corner, with 5% OCV, 25 ps of setup uncertainty and ideal clocks,
every endpoint meets setup::

   cells 71216 (flops 17879), cell area 12545 um2, utilization 64.2% with banks
   setup WNS 17.0 ps, TNS 0.0 ps, hold WNS -5.4 ps, ideal clocks at the slow corner

Worst setup slack by path group:

============================ ======== ==========================================================
group                        slack    worst path
============================ ======== ==========================================================
high-pass loop               17.0 ps  ``gen_lane[1]`` ``main_rows_1[309]`` to ``low_2[29]``
low-pass loop                24.0 ps  ``gen_lane[0]`` ``main_rows_1[199]`` to ``low_2[21]``
reducers                     25.4 ps  ``gen_lane[0]`` ``square_slot[0]`` to ``sum_value[40]``
write band stations          68.0 ps  ``u_west.beat[6]`` to ``encode_data[153]``
lane decode                  84.3 ps  ``u_xbar.lane_code[13]`` to ``gen_lane[0]`` ``sample_q[15]``
write bus to banks           99.5 ps  ``u_west.write_strobe[5]`` to ``gen_bank[21]`` ``chip_enable``
east packer and FIFOs        117.0 ps ``u_result_fifo.read_pointer[2]`` to ``out_data[59]``
band station to lane select  186.2 ps column 0 ``band_station[14]`` to ``u_xbar.lane_code[53]``
SRAM read to capture         206.2 ps ``gen_bank[4]`` ``rd_out[33]`` to column 1 ``north_capture[33]``
capture to column register   271.2 ps column 5 ``north_capture[24]`` to ``column_data[24]``
lane to east                 400.2 ps ``gen_lane[0]`` ``out_sample[12]`` to ``u_east.station_sample[12]``
column register to station   451.2 ps column 6 ``column_data[19]`` to ``band_station[19]``
SRAM inputs                  499.2 ps ``gen_bank[7]`` ``data[0]`` to ``u_sram/wd_in[0]``
============================ ======== ==========================================================

The lane loops and the reducer's square-and-sum are the tightest paths, at
17 to 25 ps. They are logic, not wire, and the tree and routing will take part
of that margin. The column read buses have 186 ps or more on every hop.

A global route of this placement (layer adjustment 0.25 on M2 to M7) reported
one gcell edge at its adjusted capacity by one track, with free tracks left,
so the channels do not choke at this stage. The CI check passes on this DEF.

The early sign-off run (``--early`` on the placed DEF) gave SIGNOFF FAIL. The
placement check (taps), ``constrained`` and ``exceptions`` passed, and ``sdc``
failed on the scan ports only::

   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns
   fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: no [[timing.port]] gives output_ns

Once the chains are stitched the scan ports drive flops, and the sign-off
configuration has no functional budget for them.

=================== ========== ==========
figure              place-4    place-5
=================== ========== ==========
setup WNS           -44.1 ps   17.0 ps
setup TNS           -136.5 ps  0.0 ps
cells               72,585     71,216
cell area           12,559 um2 12,545 um2
=================== ========== ==========

Not run: clock tree, hold with a real tree, detailed routing, DRC and IR drop.

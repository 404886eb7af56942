First placement of the full netlist
===================================

The first full synthesis (64,485 cells, 17,798 flops) went through the
floorplan, scan swap, taps, power grid, global placement, scan stitching and
detailed placement with ``repair_design`` only. The core side was set to
434.16 um for 63.1% starting utilization.

At the slow corner with ideal clocks the worst path was the write address
from the second write station to a bank on the far side of the die::

   tns max -351.37
   wns max -86.28
   write bus to banks    -86.3  u_west.write_address[4] -> gen_bank[31].u_bank.address[4]
   SRAM inputs           -10.1  gen_bank[31].u_bank.data[5] -> gen_bank[31].u_bank.u_sram/wd_in[5]

The bank input registers were not where the plan puts them. Their wire to the
SRAM pin measured 43 um at the median, 124 um at the 90th percentile and
313 um at worst. The placer sees one net from the write station to the
register and one from the register to the pin, and settles the register
between them, often in the band. A register that far from its pin leaves the
SRAM input path long and its hold time hard to meet.

The early sign-off run on this DEF passed ``lock``, ``placement`` (taps),
``constrained`` and ``exceptions``, and failed ``sdc``::

   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns
   fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: no [[timing.port]] gives output_ns

That failure belongs to the sign-off configuration, not to the layout.

Decision: the bank input registers are placed beside their pins and held
there during global placement (run place-2).

====================== ==================================================
figure                 place-1
====================== ==================================================
setup WNS, TNS         -86.3 ps, -351.4 ps
cell area              12,509 um2 (design area less banks and taps)
bank register to pin   43 um median, 313 um worst
====================== ==================================================

Not run: global routing, hold with a clock tree.

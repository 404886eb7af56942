Bank input registers at their pins
==================================

Two ways of putting each bank input register beside its SRAM pin were
tried on the netlist of place-1.

Moving the registers after global placement (place-2a) made matters worse.
Timing-driven placement had already buffered the long register-to-pin wires,
and chains of up to six buffers and inverters now ran from the moved register
back to the pin and out again. Worst slack fell to -202.3 ps.

Placing the registers and their output inverters beside the pins before
global placement, held as firm cells and released for legalization (place-2),
gave the placer the real loads of the write bus. The register-to-pin wire is
now 2.9 um at the median, 11 um at the 90th percentile and 22 um at worst, and
the SRAM input paths have 454 ps of slack.

The write bus then binds. The second write station drives all eight columns,
and the placer left it beside the first station at the west end::

   write band station 2   156  centre  40.7 217.5  x 25.4 to 80.2
   write bus to banks   -70.8  u_west.write_data[9] -> gen_bank[28].u_bank.data[9]

A driver anywhere inside the span of its loads gives the same wire length,
so the placer has no reason to move it east.

=================== ============ ============= ==========
figure              place-1      place-2a      place-2
=================== ============ ============= ==========
setup WNS           -86.3 ps     -202.3 ps     -70.8 ps
setup TNS           -351.4 ps    -2840.5 ps    -526.5 ps
register to pin     43 um        not measured  2.9 um
=================== ============ ============= ==========

Decision: keep place-2's method, and hold the second write station at the
middle of the band (run place-3).

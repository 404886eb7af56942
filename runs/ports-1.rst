Port timing by group on route-3
===============================

The block meets its neighbours at the ports through budgets that count from
the mean clock arrival at its registers, so a port's margin moves with the
tree's latency at the registers behind it. ``make ports`` runs
``scripts/port_report.tcl`` in OpenROAD on a DEF with its extracted SPEF,
one session for each mode SDC at SS and at FF, as the sign-off command reads
them. For each port group it gives the worst setup and hold slack of the
paths from or to the group's ports, and the clock arrival at the group's port
registers (the registers that an input reaches or that drive an output). A
register's arrival is midway between its early and late arrival. The spread
is the highest less the lowest of the group, and the offset is the group's
mean less the mean of every register of that clock.

This run read the final DEF of run route-3
and the SPEF that the sign-off command extracted from it, with the narrowed
crossing bounds of run exceptions-1. The bank has a typical view only, so
every bank path figure is an estimate. The kit's sequential Liberty is read
from a copy without the condition on the clock gate's clock arc, because
OpenSTA passes no edge through that arc while shift holds ``scan_en`` and
would leave the gated registers untimed.

Results
-------

Slack in ps, setup / hold. "no paths" means that case analysis holds the
port. The reset and ``scan_en`` bounds have no hold check. The arrivals are
those of the functional mode, in ps. Ports counts the whole group.

================= ===== ===== ============== ============== ============== ============== ========= ================= =================
group             clock ports func SS        func FF        shift SS       shift FF       registers SS spread, offset FF spread, offset
================= ===== ===== ============== ============== ============== ============== ========= ================= =================
west inputs       clk   129   47.3 / 84.3    225.3 / 38.2   5607.3 / 84.3  5785.3 / 38.2  131       28.7, +12.2       6.8, +2.6
tie_ready         clk   1     186.3 / 127.3  242.5 / 72.2   5826.3 / 127.3 5882.5 / 72.2  1         0.0, -15.2        0.0, -3.2
ftie outputs      clk   129   164.0 / 108.8  265.0 / 54.2   5764.0 / 108.8 5865.0 / 54.2  129       2.9, -15.1        4.0, -2.2
win outputs       clk   65    163.0 / 118.7  271.2 / 58.8   5763.0 / 118.7 5871.2 / 58.8  65        6.7, -8.4         3.5, +1.2
east ready inputs clk   2     22.0 / 57.2    187.2 / 28.6   5622.0 / 57.2  5787.2 / 28.6  22        19.0, -4.7        4.0, +1.9
APB inputs        pclk  47    913.5 / 112.5  1448.1 / 60.6  913.5 / 112.5  1448.1 / 60.6  330       3.2, +0.1         3.5, -0.1
APB outputs       pclk  35    913.5 / 252.2  1448.1 / 135.1 913.5 / 252.2  1448.1 / 135.1 429       4.1, 0.0          4.2, 0.0
scan_in           clk   16    50.8 / 40.4    255.2 / 27.8   5570.8 / 40.4  5775.2 / 27.8  15        22.9, -7.1        12.1, -1.3
scan_in           pclk  16    5769.9 / 95.3  5881.4 / 27.1  5769.9 / 95.3  5881.4 / 27.1  1         0.0, +5.9         0.0, +7.6
scan_out          clk   16    181.8 / 124.6  303.2 / 56.3   5701.8 / 124.6 5823.2 / 56.3  15        21.4, -11.5       10.8, -1.5
scan_out          pclk  16    5649.4 / 274.3 5815.4 / 134.1 5649.4 / 274.3 5815.4 / 134.1 1         0.0, +1.8         0.0, +1.9
resets            clk   2     68.4 / -       369.5 / -      68.4 / -       369.5 / -      1         0.0, -13.0        0.0, -6.5
resets            pclk  2     500.5 / -      633.5 / -      500.5 / -      633.5 / -      1         0.0, +5.9         0.0, +7.6
scan_en           clk   1     3943.2 / -     4894.8 / -     no paths       no paths       17,365    43.9, 0.0         21.2, 0.0
scan_en           pclk  1     4560.2 / -     5222.1 / -     no paths       no paths       433       7.7, 0.0          10.0, 0.0
all endpoints     all   \-    22.0 / 21.4    187.2 / 7.7    68.4 / 21.4    369.5 / 7.7    \-        \-                \-
================= ===== ===== ============== ============== ============== ============== ========= ================= =================

The last row, every endpoint of the design, equals the sign-off figures of
the whole run on route-3 in every mode and corner (setup +22.0 ps and hold
+21.4 ps at SS, hold +7.7 ps at FF in func, setup +68.4 ps at SS in shift).
The sessions therefore time the layout as the sign-off command does.

East outputs and tie_ready
--------------------------

The east outputs and ``tie_ready`` leave a register through its kept port
buffer to the pin, so each path is the clock latency at that register, its
clock-to-output, the buffer and the wire, against the output budget (400 ps
east, 440 ps for ``tie_ready``) counted from the mean clock arrival. Every
picosecond that the tree places such a register after the mean comes off the
setup margin and adds to the hold margin, one for one.

On route-3 the tree clocks these registers early. ``tie_ready`` comes from the
single register ``u_seq.tie_ready``, 15.2 ps ahead of the mean at SS, and
keeps 186.3 ps of setup at SS and 72.2 ps of hold at FF. The 129
``ftie`` registers sit 15.1 ps ahead of the mean with a spread of 2.9 ps, and
the 65 ``win`` registers 8.4 ps ahead, for 164.0 and 163.0 ps of setup at
SS. Their hold margin at FF is 54.2 and 58.8 ps, where the offset is small
(-2.2 and +1.2 ps). So a later tree that put these registers at the mean
would still leave about 150 ps of setup, and no east output is near its
budget. The margin comes from the tree as built, so the table must be read
again on every layout.

The tightest port path is an input. ``ftie_ready`` and ``win_ready`` reach 22
registers through the credit logic of the east stream, with 22.0 ps at SS,
which is also the block's worst setup path. The west inputs keep 47.3 ps,
helped by their capture registers sitting 12.2 ps after the mean. The APB
inputs and outputs show the same 913.5 ps at SS. The fan-in of ``prdata``
reaches the ``paddr`` ports, so this is most likely one combinational read
path between the two 4 ns budgets, which was not traced further.

Not checked
-----------

* The table step was seen to fail once, exit 1, on a copy of the measurements
  without the shift FF session (``FAIL  16 measurements are missing``).
* Only route-3 was measured. The report is to be run again on the final
  layout, with ``TIMING_DEF`` and ``TIMING_SPEF`` pointing at it.
* The arrivals in shift are not tabulated. The tree is the same, and the
  sign-off run gave the means 2 to 4 ps later in shift (integration notes,
  Constraints).

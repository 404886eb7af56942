First whole sign-off run
========================

The whole sign-off command ran on the final layout of run route-2 (DEF, GDS
and the synthesized netlist), both modes at SS, TT and FF, in 89 minutes with
four jobs. It gave::

   SIGNOFF FAIL jtf (not signed off): 26 passed; failed: structure, electrical, record;
   not applicable: frozen, antenna, rebuilt, levels, faults

Every timing, layout and deck check passed, and so did the bench on RTL and
on both netlists:

============ ============================================================
check        result
============ ============================================================
slack        36 of 36 items; setup +34.5 ps at SS, hold +8.4 ps at FF
clocks       16 of 16; skew 44 ps, port skew 18.8 ps, clock slew 24.6 ps
ir           0.72% (5.0 mV) at 234.8 mW, 188 mW of it in the banks
routing      6 of 6; no router violation, 713 mm of wire
drc          3 of 3; 373,304 markers in 13 rules that stock blocks break
lvs          7 of 7; the banks traced as their LEF pins
equiv, rtl   final netlist equal to the synthesized one and to the RTL
gatesim      20 of 20 on the synthesized and the final netlist
bench        latency 21 cycles, filter rate 1,997
============ ============================================================

Sign-off read 12 ps more setup slack than the flow's own extraction (22.1 ps)
and the same hold at FF within 0.4 ps.

The three failures fall into three classes:

* Layout. ``presetn`` meets a register with no buffer between::

     FAIL  electrical   12 of 13 items passed, 1005 s
             fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn

  The clock tree stage had put a buffer back only where a port met logic
  other than a register. It now buffers every port that meets any cell but a
  buffer or inverter (run route-3).

* Configuration. The APB address bits 1:0 are ignored by the interface, so
  they are read by nothing::

     FAIL  structure    5 of 6 items passed, 71 s
             fail unread_input: 2 unread inputs not listed under [[allow]]
             what = "unread_input": paddr[0], paddr[1]

  The sign-off configuration now lists them under ``[[allow]]`` with the
  interface's reason.

* Record. No figures have been recorded yet::

     ERROR record       0 of 1 items passed, 0 s
             error run: runs/signoff.csv has no row for jtf: run once with
             --record, and commit it

  The figures are to be recorded by a whole run with ``--record`` on the
  layout that is committed.

The SRAM timing views are typical only, so every slack on a bank path, and
the power and IR drop of the banks, are estimates. The deck ran on 388 of the
die's 1,936 windows. Antenna rules do not exist in the kit, and no fault or
hardened block is listed.

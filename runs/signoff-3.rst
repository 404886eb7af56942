Baseline sign-off from a clean checkout, with the outline goals
===============================================================

``make signoff`` ran from a clean clone of commit 570a177, with an empty build
folder: the flow rebuilt the route-3 layout from synthesis to GDS, the sign-off
command ran every check with ``--record`` (four jobs), and the project's own
checks followed. The locked limits now carry the outline goals, so this run is
the first to judge the die against them. The whole run took 79 minutes, of
which the sign-off command took 76 (its DRC ended last, at 75 minutes)::

   SIGNOFF PASS jtf: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

   === scan-check     scan: 16 passed, 0 failed
   === xprop          xprop: 7 passed, 0 failed (RTL and netlist)
   === vt-share       logic cells 86000, SLVT share 7.7%, limit 35%
   === equiv          Verdict: EQUIVALENT (exit 0) ... equivalence: exit 0 after 15 s

The flow rebuilt the layout exactly: the run wrote runs/signoff.csv equal, figure
for figure, to the one committed with signoff-2.

Excerpts
--------

::

   PASS  goals        8 of 8 items passed     (die 438.48 um x 438.48 um, 192,264.7 um2)
   slack pass setup/func/SS 0.022045 ns, ftie_ready to u_east.u_beat_fifo.read_pointer[0]$_SDFFE_PP0P_/D
   slack pass hold/func/SS 0.021439 ns, u_west.write_address[2]$_DFF_P_/QN to u_west.write_address[3]$_DFF_P_/SI
   ir pass drop/VDD 0.68686 % (at most 3), 4.81 mV at clkbuf_10_22_0_clk (233.82, 207.63)
   ir pass drop/VSS 0.79729 % (at most 3), 5.58 mV at clkbuf_12_18__f_clk (414.288, 114.48)
   drc pass deck ran 258 rules
   lvs pass opens 0 of 94749 nets open
   routing pass rules 0 violations

================================ ==================================
figure                           value
================================ ==================================
setup slack, func, SS, TT, FF    +22.0, +127.0, +187.3 ps
hold slack, func, SS, TT, FF     +21.4, +13.0, +7.7 ps
setup slack, shift, SS           +68.4 ps
clock skew, port skew            43.9, 17.6 ps
placed cells, utilization        86,000, 65.3%
power (banks)                    235.6 (188.1) mW
IR drop                          0.80%, 5.6 mV (VSS)
mutants, all and control         29 of 30, 20 of 20
latency, filter rate             21 cycles, 1,997
DRC, LVS, routing                0, clean, 0
================================ ==================================

The bank's timing view is typical only and its power is the specification's 5
mW, so the bank paths' slacks, the power and the IR drop are estimates.

What follows
------------

The layout signed off here still carries 12,716 hold buffers (15% of its
cells), and its exceptions cover 73,124 endpoints. The hold work at the causes
is recorded in route-4 and later runs, and the exceptions in exceptions-1.

Sign-off of release 2.0's second round
======================================

``make signoff`` ran from a clean checkout of commit f83307e in its own
folder: every stage from synthesis to GDS, the whole sign-off with
``--record`` on 6 threads, then the project's own steps. The layout is that
of trial h3 (runs/tree-3.rst). It started at 21:28 and the sign-off run took
3,411 s; CI and a second sign-off ran on the machine at the same time.

Sign-off
--------

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        19 of 19 items passed, 0 s
   figures: ... power_mw=231.9 period_ns=0.8 setup_slack_ns=0.02716 hold_slack_ns=0.005611 ...
   SIGNOFF PASS jtf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` was not applicable, since the clean checkout has no lock beside it;
CI runs ``signoff lock`` with the lock in place.

============================== =============== =============== ===============
figure                         signoff-7       signoff-8       signoff-9
                               (d81ecde)       (eefda3f)       (f83307e)
============================== =============== =============== ===============
``clock_skew_ns``              90.5 ps         25.0 ps         22.5 ps
``clock_latency_ns``           403 ps          440.5 ps        443.9 ps
``port_skew_ns``               38.7 ps         10.5 ps         10.0 ps
``clock_slew_ps`` (TT)         not recorded    59.8 ps         39.7 ps
``power_mw``                   232.59 mW       231.57 mW       231.90 mW
setup, SS                      +29.2 ps        +26.8 ps        +27.2 ps
hold, SS / TT / FF             +16.0 / +12.8   +13.7 / +8.7    +16.5 / +10.9
                               / +6.9 ps       / +7.0 ps       / +5.6 ps
IR drop                        0.69%           0.53%           0.54%
cells placed (sign-off)        75,884 (flow)   74,428          75,303
verdict                        FAIL (goals)    PASS            PASS
============================== =============== =============== ===============

Run signoff-8 was the same command on a clean checkout of eefda3f (trial h2),
whose balance could still make a builder buffer that drives registers weaker
than the builder's own sizes; its clock pin slew passed at 59.8 ps against
60 ps. A run of b9da8bc (trial h1) was stopped after sign-off's ``clocks``
failed on that slew (60.03 ps at seven pins), and f83307e keeps such buffers
to the builder's sizes.

Own steps
---------

=============== ======== ==================================================================
step            result   figures
=============== ======== ==================================================================
final           passed   every stage from synthesis to GDS, 368 s
check-routed    passed
signoff-run     passed   SIGNOFF PASS, 3,411 s
scan-check      passed   all 17,838 flops on 16 chains (15 on clk, 1,159 or 1,160 each, 1 on pclk);
                         every chain shifted with 0 wrong bits on the routed netlist
xprop           passed   7 four-state runs, no unknown at the ports
vt-share        passed   SLVT 6.8% of 75,303 logic cells (limit 35%)
equiv           passed   61 gate copies folded into 44 gates, then proved against the RTL
latency         passed   21, 20, 19, 18 cycles by slot in both lanes, RTL and netlist
saturation      passed
clock-gates     passed
random-start    passed
exceptions      passed
ports           passed   port skew as in sign-off; groups in the physical notes
hold-buffers    passed   406 hold buffers: 374 on ``tie_data``, 26 scan, 6 data, 0 bank
bus-lengths     passed
clock-report    passed   skew 28.0 ps at SS and 18.2 ps at FF on the flow's extraction
clock-power     passed   5.864 mW at TT with the workload's gate duties
clock-targets   failed   5 of its targets missed, listed below and in signoff/pending
=============== ======== ==================================================================

``make clock-targets``::

   clk tree buffers and inverters                                       1557         <= 1,400  FAIL
   bank lead over its input registers at FF, every column     39.5 ps (col 0)         >= 65 ps  FAIL
   west inputs (clk) mean less clock mean at SS                      -8.8 ps       -0 +- 5 ps  FAIL
   west inputs (clk) mean less clock mean at FF                      -6.7 ps       -0 +- 5 ps  FAIL
   clock network power                                               5.86 mW       <= 5.84 mW  FAIL
   clock targets: 5 failed

Every other clock target passed: mean arrival 474.7 ps on the flow's report
(at most 480), 13 cells to every register and 4 below every tap, skew 28.0
ps, no hold buffer ahead of a bank input, every port group but the west
inputs within 5 ps at both corners, 406 hold buffers (at most 1,172).

runs/signoff.csv was recorded by this run. The hand-off views were written
by ``make handoff`` from the same checkout after the run, and ``make
handoff-compare`` ran on them: every stand-alone SDC within 0.0000 ps of the
project SDC's port slacks, the port group figures of the Liberty model within
0.92 ps of flat timing, the output arcs 27 to 31 ps apart.

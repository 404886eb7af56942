Sign-off of release 2.0's balance at both corners
=================================================

``make signoff`` ran from clean checkouts in folders of their own: every stage
from synthesis to GDS, the whole sign-off with ``--record`` on 6 threads, then
the project's own steps. Run signoff-10 took commit dfd509c (trial i4 of
runs/tree-3.rst), run signoff-11 commit 0631189 (trial j1); each final DEF was
byte-identical to its trial's. Signoff-10 started at 01:19 with CI beside it,
signoff-11 at 02:38 with signoff-10's own steps, a trial's sign-off subset and
``make handoff`` beside it; their sign-off runs took 3,575 s and 3,687 s.

Sign-off
--------

Signoff-11::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        19 of 19 items passed, 0 s
   figures: ... power_mw=231.26 period_ns=0.8 setup_slack_ns=0.030761 hold_slack_ns=0.007023 ...
   SIGNOFF PASS jtf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` was not applicable, since the clean checkout has no lock beside it;
CI runs ``signoff lock`` with the lock in place. Signoff-10 ended in the same
verdict with the same 27 checks.

============================== =============== =============== ===============
figure                         signoff-9       signoff-10      signoff-11
                               (f83307e)       (dfd509c)       (0631189)
============================== =============== =============== ===============
``clock_skew_ns``              22.5 ps         22.3 ps         20.7 ps
``clock_latency_ns``           443.9 ps        442.8 ps        442.7 ps
``port_skew_ns``               10.0 ps         8.5 ps          9.5 ps
``clock_slew_ps`` (TT)         39.7 ps         39.5 ps         56.1 ps
``power_mw``                   231.90 mW       231.32 mW       231.26 mW
setup, SS                      +27.2 ps        +25.2 ps        +30.8 ps
hold, SS / TT / FF             +16.5 / +10.9   +17.9 / +12.7   +20.9 / +13.6
                               / +5.6 ps       / +8.1 ps       / +7.0 ps
IR drop                        0.54%           0.55%           0.55%
cells placed (sign-off)        75,303          74,279          74,517
verdict                        PASS            PASS            PASS
============================== =============== =============== ===============

Own steps
---------

Signoff-11, in the same run:

=============== ======== ==================================================================
step            result   figures
=============== ======== ==================================================================
final           passed   every stage from synthesis to GDS, 448 s
check-routed    passed
signoff-run     passed   SIGNOFF PASS, 3,687 s
scan-check      passed   all 17,838 flops on 16 chains (15 on clk, 1,159 or 1,160 each, 1 on pclk);
                         every chain shifted with 0 wrong bits on the routed netlist
xprop           passed   7 four-state runs, no unknown at the ports
vt-share        passed   SLVT 5.4% of 74,517 logic cells (limit 35%)
equiv           passed   61 gate copies folded into 44 gates, then proved against the RTL
latency         passed   21 cycles from bank read to east port, RTL and netlist
saturation      passed
clock-gates     passed
random-start    passed
exceptions      passed
ports           passed   port skew as in sign-off; every clk port group within 3.2 ps of the
                         mean at SS and FF (physical notes, port groups)
hold-buffers    passed   439 hold buffers: 415 on ``tie_data``, 18 scan, 6 data, 0 bank
bus-lengths     passed
clock-report    passed   skew 21.5 ps at SS and 17.4 ps at FF on the flow's extraction
clock-power     passed   5.616 mW at TT with the workload's gate duties
clock-targets   failed   2 of its targets missed, listed below and in signoff/pending
=============== ======== ==================================================================

``make clock-targets``::

   clk tree buffers and inverters                                       1461         <= 1,400  FAIL
   bank lead over its input registers at FF, every column     43.3 ps (col 0)         >= 65 ps  FAIL
   clock targets: 2 failed

Every other clock target passed: mean arrival 471.7 ps on the flow's report
(at most 480), 13 cells to every register and 4 below every tap, skew 21.5
ps, no hold buffer ahead of a bank input, every port group within 5 ps at
both corners, clock network 5.616 mW (at most 5.836), 439 hold buffers (at
most 1,172).

Signoff-10's own steps: 17 passed, and ``make clock-targets`` failed on four:
the tree buffers (1,471), the bank lead at FF (39.7 ps, column 0), one hold
buffer ahead of a bank input, and the ``pclk`` reset synchronizer at -5.8 ps
at SS against 0 +- 5 ps.

runs/signoff.csv was recorded by signoff-11. The hand-off views were written
by ``make handoff`` from signoff-11's checkout, begun once its layout stages
had ended and while its sign-off ran, and ``make handoff-compare`` ran on
them: every stand-alone SDC within 0.0000 ps of the project SDC's port
slacks, the port group figures of the Liberty model within 0.93 ps of flat
timing, the output arcs 27.5 to 31.2 ps apart (the missing derate).

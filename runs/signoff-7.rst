Release 2.0 layout: whole sign-off from a clean checkout (signoff-7)
====================================================================

``make signoff`` from a clean checkout of commit d81ecde rebuilt the layout of
trial tree-23b (runs/tree-2.rst: the scan chains walk the tree from the band
below their ``scan_in`` pins to their ``scan_out`` pins, the ECO and global
route stages pick the ports' reference register on their wires, few-cell setup
repair at global route, hold margin 8 ps) from synthesis to GDS on 8 threads,
and ran the whole sign-off with its figures recorded (runs/signoff.csv). The
final DEF is byte-identical to the trial's and to the one that the same
scripts built in the working tree (md5 79b2a90a).

Sign-off::

   FAIL  goals        17 of 21 items passed
         fail pending/hold_slack_func_FF_ns: nothing fails under the pending row
              jtf:goals:hold_slack_func_FF_ns: remove the row
         fail pending/hold_slack_shift_FF_ns: nothing fails under the pending row
              jtf:goals:hold_slack_shift_FF_ns: remove the row
         fail clock_skew_ns: 0.090522 (at most 0.035) [open: ...]
         fail power_mw: 232.59 (at most 232.27) [open: ...]
   SIGNOFF FAIL jtf (not signed off): 26 passed; failed: goals; not applicable:
   lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed: ``slack`` (no setup or hold miss in either mode at
SS, TT or FF), ``clocks`` (port skew 38.7 ps against 40 ps), ``electrical``,
``drc``, ``lvs``, ``ir``, ``equiv`` and ``gatesim`` with the 75 gate copies in
the netlist, ``bench``, ``coverage`` and ``mutants``. ``lock`` was not
applicable, since the clean checkout has no specification lock beside it
(``make signoff`` runs without it; CI checks the lock).

The pending list of that commit still held the two rows of hold at FF, which
passed at +6.9 ps; sign-off asks for their removal, and they were removed
after the run. Run signoff-6 (commit 33567e4, the layout of trial tree-21a)
had met the power goal at 232.26 mW and failed ``clocks`` on the port
register rule (44.5 ps against 40 ps at SS, a chain's first register in a
north channel group); its record is in runs/tree-2.rst.

==================================== ======================== ======================== ========================
figure                               before-1                 signoff-5                signoff-7
==================================== ======================== ======================== ========================
mean ``clk`` arrival SS / TT / FF    583 / 438 / 356 ps       405 / 313 / 261 ps       403 / 311 / 259 ps
``clk`` register skew, SS            41.7 ps                  83.4 ps                  90.5 ps
port skew                            23.9 ps                  39.5 ps                  38.7 ps
setup, SS (func)                     -1.95 ps                 +41.96 ps                +29.18 ps
hold SS / TT / FF                    +7.1 / +6.8 / +4.6 ps    +13.6 / +6.1 / +4.4 ps   +16.0 / +12.8 / +6.9 ps
``power_mw``                         234.22 mW                234.40 mW                232.59 mW
internal / switching / leakage       53.6 / 16.4 / 4.25 mW    53.5 / 16.6 / 4.34 mW    52.0 / 16.4 / 4.21 mW
sign-off's ``clock_power_mw``        10.47 mW                 9.29 mW                  9.31 mW
clock network power (own, TT)        7.781 mW                 6.575 mW                 6.636 mW
placed cells (flow's count)          74,582                   76,040                   75,884
cell area (flow's count)             13,069 um2               13,202 um2               13,136 um2
SLVT share                           8.8%                     18.5%                    5.7%
hold buffers                         776                      1,642                    1,827
static IR drop                       0.63%                    0.73%                    0.69%
DRC, LVS, router violations          pass, 0                  pass, 0                  pass, 0
==================================== ======================== ======================== ========================

Clock report of the layout (``make clock-report``, flow's extraction)::

   group                    pins   SS min SS mean  SS max   skew   FF min FF mean  FF max   skew
   clk, all registers      17387    390.8   432.8   485.4   94.6    218.5   238.5   272.4   53.9
   clk, band registers     15671    390.8   429.7   449.2   58.5    218.5   236.3   246.8   28.3
   clk, channel registers   1716    405.1   461.4   485.4   80.3    225.6   258.7   272.4   46.8
   clk, bank clock pins       32    351.2   357.1   365.0   13.8    206.8   211.3   217.2   10.5
   bank lead over the registers driving the bank inputs, FF, least by column:
   28.7, 35.6, 32.6, 31.6, 41.6, 35.2, 47.0, 39.4 ps; 1,484 hold buffers ahead of banks

``make clock-targets`` on the same layout (17 missed)::

   target                                                           measured            bound  result
   mean clk register arrival at SS                                  432.8 ps        <= 480 ps  pass
   cells from clk to any register                                         10            <= 16  pass
   cells below the tap, every register                                4 to 4        one count  pass
   clk tree buffers and inverters                                       1661         <= 1,400  FAIL
   clk register skew at SS                                           94.6 ps         <= 35 ps  FAIL
   bank lead over its input registers at FF, every column     28.7 ps (col 0)         >= 65 ps  FAIL
   hold buffers ahead of a bank input                                   1484                0  FAIL
   APB inputs (pclk) mean less clock mean at SS                      +0.2 ps       +0 +- 5 ps  pass
   APB inputs (pclk) mean less clock mean at FF                      +0.1 ps       +0 +- 5 ps  pass
   APB outputs (pclk) mean less clock mean at SS                     +0.0 ps       +0 +- 5 ps  pass
   APB outputs (pclk) mean less clock mean at FF                     +0.0 ps       +0 +- 5 ps  pass
   east ready inputs (clk) mean less clock mean at SS                -5.1 ps       +0 +- 5 ps  FAIL
   east ready inputs (clk) mean less clock mean at FF                -4.0 ps       +0 +- 5 ps  pass
   ftie outputs (clk) mean less clock mean at SS                     -9.6 ps       +0 +- 5 ps  FAIL
   ftie outputs (clk) mean less clock mean at FF                     -5.6 ps       +0 +- 5 ps  FAIL
   resets (clk) mean less clock mean at SS                          +35.0 ps       +0 +- 5 ps  FAIL
   resets (clk) mean less clock mean at FF                          +29.8 ps       +0 +- 5 ps  FAIL
   resets (pclk) mean less clock mean at SS                          -3.1 ps       +0 +- 5 ps  pass
   resets (pclk) mean less clock mean at FF                          -1.8 ps       +0 +- 5 ps  pass
   scan_en (clk) mean less clock mean at SS                          -0.0 ps       +0 +- 5 ps  pass
   scan_en (clk) mean less clock mean at FF                          -0.0 ps       +0 +- 5 ps  pass
   scan_en (pclk) mean less clock mean at SS                         -0.0 ps       +0 +- 5 ps  pass
   scan_en (pclk) mean less clock mean at FF                         -0.0 ps       +0 +- 5 ps  pass
   scan_in (clk) mean less clock mean at SS                          -6.8 ps       +0 +- 5 ps  FAIL
   scan_in (clk) mean less clock mean at FF                          -4.4 ps       +0 +- 5 ps  pass
   scan_in (pclk) mean less clock mean at SS                         +0.1 ps       +0 +- 5 ps  pass
   scan_in (pclk) mean less clock mean at FF                         +0.7 ps       +0 +- 5 ps  pass
   scan_out (clk) mean less clock mean at SS                        +10.0 ps       +0 +- 5 ps  FAIL
   scan_out (clk) mean less clock mean at FF                        +10.1 ps       +0 +- 5 ps  FAIL
   scan_out (pclk) mean less clock mean at SS                        -3.0 ps       +0 +- 5 ps  pass
   scan_out (pclk) mean less clock mean at FF                        -2.4 ps       +0 +- 5 ps  pass
   tie_ready (clk) mean less clock mean at SS                        +3.6 ps       +0 +- 5 ps  pass
   tie_ready (clk) mean less clock mean at FF                        -0.1 ps       +0 +- 5 ps  pass
   west inputs (clk) mean less clock mean at SS                     -25.5 ps      -25 +- 5 ps  pass
   west inputs (clk) mean less clock mean at FF                     -15.7 ps      -25 +- 5 ps  FAIL
   win outputs (clk) mean less clock mean at SS                     -20.0 ps       +0 +- 5 ps  FAIL
   win outputs (clk) mean less clock mean at FF                     -11.5 ps       +0 +- 5 ps  FAIL
   clock network power                                               6.64 mW       <= 5.84 mW  FAIL
   hold buffers                                                         1827         <= 1,172  FAIL
   clock targets: 17 failed

Own checks
----------

In the same run, on the final netlist: ``scan-check`` (16 chains, 0 wrong
bits), ``xprop``, ``vt-share`` (SLVT 5.7% of cells, limit 35%), ``equiv``
(gate copies folded), ``latency`` (21, 20, 19 and 18 cycles by slot in both
lanes on the RTL and the routed netlist), ``saturation``, ``clock-gates``,
``random-start`` (3 seeds), ``exceptions``, ``ports`` (every group in both
modes at SS and FF), ``hold-buffers``, ``bus-lengths``, ``clock-report`` and
``clock-power`` passed; ``clock-targets`` failed on the 17 targets above. The
run ended ``16 passed, 2 failed`` (sign-off's goals and ``clock-targets``),
and ``make signoff`` took 90 minutes (16:34 to 18:04).

================================ ============ ============
hold buffers by endpoint class   signoff-5    signoff-7
================================ ============ ============
bank input                       1,279        1,484
data input from ``tie_data``     269          281
scan input                       73           41
other data input                 18           21
all hold buffers                 1,642        1,827
================================ ============ ============

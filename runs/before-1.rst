Release 1.1's scripts on the folded RTL (the "before" layout)
=============================================================

Release 2.0 starts from release 1.1's function folded into the RTL (the
saturation count is part of rtl/, tb/ and the model). We laid that RTL out
with the release's scripts unchanged, from a clean checkout of commit df9d2e3,
and measured it with the scripts that judge release 2.0. This is the "before"
column of the release 2.0 targets.

The flow ran from synthesis to GDS in about three minutes on 8 threads, and
the whole sign-off took about 45 minutes on 8 threads. Sign-off failed one
item, a setup path from a port::

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.001952 ns (at least 0), win_ready to
         u_east.u_result_fifo.read_pointer[1]$_SDFFE_PP0P_/D; 1 of 54285 endpoints miss
   SIGNOFF FAIL jtf (not signed off): 27 passed; failed: slack

The failing path starts at ``win_ready``, one of the east ready inputs whose
registers the tree clocks 8.2 ps before the mean at SS, so the input budget,
which counts from the mean, loses those 8 ps. This is the case C2 of the
release 2.0 review.

Clock report (``make clock-report`` on the final DEF with the flow's SPEF)::

   group                    pins   SS min SS mean  SS max   skew   FF min FF mean  FF max   skew
   clk, all registers      17387    587.8   618.9   633.2   45.5    313.7   327.2   342.6   28.9
   clk, bank clock pins       32    471.4   479.7   488.7   17.3    250.2   257.2   263.5   13.3
   tree buffers 1827, inverters 0, clock gates 81 (81 original, 0 clones)
   cells from the clk port: registers 19 to 25, bank clock pins 14 to 15

Clock network power (``make clock-power``, TT, workload duties)::

   tree buffers and inverters, internal + leakage      4.780
   clock gates, internal + leakage                     0.059
   clock wires, switching                              2.012
   tree input pins, switching                          0.930
   sink pins, switching (not in the total)             2.955
   clock network power (tree buffers, gates, clock nets without sink pins): 7.781 mW

Sign-off's own ``clock_power_mw`` is 10.47 mW. It charges the tree's cells
with every pin that they drive, the 17,419 register and bank clock pins
included, which our figure leaves out (7.781 + 2.955 = 10.736 mW).

================================================== ===========================
figure                                              before (df9d2e3)
================================================== ===========================
mean ``clk`` register arrival, SS (sign-off)        583 ps (own report 619 ps)
cells from ``clk`` to a register                    19 to 25
``clk`` tree buffers                                1,827
``clk`` register skew, SS (sign-off)                41.7 ps (own report 45.5 ps)
bank lead over its input registers, FF, least       56.7 ps (column 4)
hold buffers ahead of a bank input                  0
port skew (sign-off)                                23.9 ps
clock network power, TT, workload                   7.781 mW
``power_mw``                                        234.22 mW
worst hold SS / TT / FF                             +7.1 / +6.8 / +4.6 ps
hold buffers                                        776
worst setup, SS                                     -1.95 ps (``win_ready``)
================================================== ===========================

Our clock report reads the flow's own extraction of the final layout, and
sign-off extracts again, so their means differ by 36 ps; the targets of
release 2.0 that sign-off measures are judged on sign-off's figures.

From these figures the release 2.0 power goal is 234.22 - 7.781 / 4 =
232.28 mW, set as 232.27 mW in signoff/jtf.toml, and the clock network power
target of the project's own check is at most 0.75 x 7.781 = 5.836 mW.

Not run on this layout: the project's own checks other than the clock, port
and hold buffer reports (the layout was only measured).

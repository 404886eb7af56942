Crossing bounds narrowed to the registers, and an account of every exception
============================================================================

The block has two asynchronous clocks, ``clk`` and ``pclk``, and each mode SDC
bounds three kinds of path with ``set_max_delay -ignore_clock_latency`` and a
hold false path: the resets to their synchronizer first stages, ``scan_en`` to
its scan enables, and the paths between the two clocks. The whole sign-off
run on route-3 counted 15 exceptions and 73,124 excepted endpoints out of
90,943 timed, summed over exceptions and modes::

   covers  set_max_delay  constraints/jtf_func.sdc:76   17879
   covers  set_max_delay  constraints/jtf_func.sdc:105    505
   covers  set_max_delay  constraints/jtf_func.sdc:106  17774

The crossing bounds were written ``-from [get_clocks X] -to [get_clocks Y]``.
``scan_en`` has an input delay on both clocks, so they also took in every
``scan_en`` path launched on the other clock: 17,446 enables in ``clk`` and
433 in ``pclk``. That is far more than their reason, which speaks of
synchronizers and qualified registers.

Fix
---

In both mode SDCs the crossing bounds now start at the registers of the
launching clock (``-from [all_registers -clock clk] -to [get_clocks pclk]``
and the reverse, for the maximum delay and for the hold false path). The reset
and ``scan_en`` bounds were left as they are, because the account below shows
that each already covers only what its reason names: the two first stages, and
the SE pins of the scan flops and clock gates. Giving them a ``-to`` as well
would change nothing on this layout, and the hand-off timing model drops every
exception that names a ``-to`` (integration notes, Views).

Which bound wins, before and after:

* ``scan_en`` to an SE pin, launched on the other clock. Before, both the 6 ns
  ``scan_en`` bound and the 800 ps crossing bound matched. OpenSTA gives an
  exception whose ``-from`` names a pin precedence over one that names only
  clocks, so the 6 ns bound applied: ``report_checks`` on
  ``u_regs.u_request_sync.first_stage/SE`` (``clk``) and
  ``u_regs.u_ack_sync.first_stage/SE`` (``pclk``) showed ``6000.00 max_delay``
  for both launch clocks. After, only the 6 ns bound matches. Same requirement.
* ``scan_en`` to an SE pin on its own clock: the 6 ns bound, before and after.
* Register to register between the clocks (72 endpoints into ``pclk``, 328
  into ``clk``): 800 ps and no hold check, before and after.
* Resets to the first stages: 800 ps and no hold check, unchanged.
* A crossing path that starts at a port other than ``scan_en`` would now be
  timed as an ordinary path between the two clocks, which is tighter. The
  account found none: every port-launched endpoint of the old crossing bounds
  was an SE pin.

To check this path by path, every endpoint's worst setup and hold slack was
read at SS with the route-3 extraction, once with the old SDCs and once with
the new ones (a scratch script in the build folder):

======= ===== ========= =========== ==================================
mode    check endpoints changed     worst slack, old and new
======= ===== ========= =========== ==================================
func    setup 54,411    0           +22.05 ps, +22.05 ps
func    hold  36,529    0           +21.44 ps, +21.44 ps
shift   setup 36,532    3 (< 0.01)  +68.41 ps, +68.41 ps
shift   hold  36,529    0           +21.44 ps, +21.44 ps
======= ===== ========= =========== ==================================

No endpoint was lost or gained. The three shift endpoints that moved are
``clk`` data pins inside the lanes (``u_highpass.ahead_pair_3``,
``u_lowpass.ahead_rows_2``). They match no exception and moved by at most
0.007 ps, two tighter and one looser by 0.002 ps, which is rounding in the
timer and not a change of constraint.

Account of the exceptions
-------------------------

``make exceptions`` runs ``scripts/exception_report.tcl`` in OpenROAD on a
DEF, one session per mode SDC. For each exception it counts the endpoints that
the exception matches, by start (port or register), capture clock and pin
class. It fails if an exception covers a class outside the list written beside
it in the script (reset: first stages; ``scan_en``: SE of scan flops and clock
gates; crossing: first stages and the qualified destinations named in the
sign-off configuration). It also fails if a reset, ``scan_en`` or crossing
bound covers a functional endpoint of ``clk`` (a D pin, bank input or clock
gate enable) on a path launched by ``clk``, if an exception covers nothing,
or if the SDC holds a command that the script does not account for.

On route-3 with the old functional SDC (``git show HEAD:constraints/jtf_func.sdc``)
it fails, exit 1::

   jtf_func_head.sdc:105  set_max_delay     crossing    505       433        72       0     505    433 ...  FAIL
   jtf_func_head.sdc:106  set_max_delay     crossing  17774     17446       328   17774       0  17365 ...  FAIL
   FAIL  jtf_func_head.sdc:106 set_max_delay: covers 17365 endpoints of class 'SE' outside its list, such as gen_bank[20].u_bank.chip_enable$_SDFF_PP0_/SE
   FAIL  jtf_func_head.sdc:106 set_max_delay: covers 81 endpoints of class 'gate SE' outside its list, such as u_east.u_result_fifo.g_entry[15].u_entry_gate.u_cell/SE
   exceptions: 8 counted, 6 failures

The old shift SDC passed, because ``scan_en`` is held there by case analysis.
A copy of the new functional SDC with an added ``set_max_delay -from
[get_clocks clk] -to [get_clocks clk]`` and a ``set_clock_groups`` failed
too, with 13 failures. The added bound covered 18,052 functional ``clk``
endpoints launched by ``clk`` (15,981 D pins, 326 qualified registers, 81
clock gate enables and 1,664 bank pins), the clock group was reported as
unaccounted for, and the four crossing bounds that it emptied each covered
nothing::

   FAIL  jtf_func_bad.sdc:115 set_max_delay: covers 18052 functional endpoints of clk launched by clk, such as u_west.input_data[62]$_DFF_P_/D
   FAIL  jtf_func_bad.sdc:116 set_clock_groups: no accounting for this command

The new SDCs pass in both modes:

============================== ===== ========= ====== ======= ====== ======= ======
exception                      mode  endpoints SE     gate SE D sync D cross result
============================== ===== ========= ====== ======= ====== ======= ======
resets, lines 67 and 68        func  2         0      0       2      0       pass
``scan_en``, lines 76 and 77   func  17,879    17,798 81      0      0       pass
clk to pclk, lines 109 and 111 func  72        0      0       2      70      pass
pclk to clk, lines 110 and 112 func  328       0      0       2      326     pass
resets, lines 69 and 70        shift 2         0      0       2      0       pass
clk to pclk, lines 77 and 79   shift 72        0      0       2      70      pass
pclk to clk, lines 78 and 80   shift 328       0      0       2      326     pass
============================== ===== ========= ====== ======= ====== ======= ======

Sign-off
--------

The sign-off command's timing checks ran on route-3 with the new SDCs
(``--only exceptions,constrained,sdc -j 4``, from a copy of the configuration
in the build folder whose ``files`` point at the route-3 layout, because the
flow's own final stage had moved on)::

   PASS  exceptions   3 of 3 items passed, 961 s
   PASS  constrained  19 of 19 items passed, 961 s
   PASS  sdc          21 of 21 items passed, 961 s
   figures: timed_endpoints=90943 exceptions=15 excepted_endpoints=37366 max_delays_ns=6.8

Covered endpoints as sign-off counts them, each exception's maximum delay and
hold false path together:

============================ ===== ================ ================
exception                    mode  before           after
============================ ===== ================ ================
resets                       func  2 + 2            2 + 2
``scan_en``                  func  17,879 + 17,879  17,879 + 17,879
``clk`` to ``pclk``          func  505 + 505        72 + 72
``pclk`` to ``clk``          func  17,774 + 17,774  328 + 328
resets                       shift 2 + 2            2 + 2
``clk`` to ``pclk``          shift 72 + 72          72 + 72
``pclk`` to ``clk``          shift 328 + 328        328 + 328
all excepted endpoints             73,124           37,366
timed endpoints                    90,943           90,943
============================ ===== ================ ================

The figure ``excepted_endpoints`` is recorded in ``runs/signoff.csv`` and
compared within 2% by the check ``record``. It fell by half, so the next
whole run will fail ``record`` until that file is written again from it.

Not checked
-----------

* The slack, clocks and electrical checks of the sign-off command were not run
  with the new SDCs. The per-endpoint comparison above and the port report
  (runs/ports-1.rst), whose whole-design slacks equal the route-3 sign-off
  figures, stand in for them.
* The SDCs are also read by synthesis and every layout stage, and the flow has
  not been rebuilt with them.
* The hand-off views were not rebuilt. The written hand-off SDCs will list the
  ``all_registers`` result by name (17,446 ``clk`` registers in one bound).

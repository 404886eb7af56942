Hand-off views of route-3: stand-alone SDCs, model against flat timing
======================================================================

The hand-off SDCs were copies of the mode SDCs, which source the sign-off
set-up's procedure for the mean clock arrival. A chip team has no such file, so
the copies could not be read anywhere else. ``make handoff`` now reads each
mode SDC on the routed layout of route-3 at each corner and writes it out
resolved, with every port delay against its reference register (the
integration notes, Constraints, give the reasons). It also compares the slow
timing model with flat timing, and checks the feed points of the IR-drop
analysis against the layout.

Stand-alone SDCs
----------------

The resolving sessions run in plain OpenROAD from the final DEF. A first
trial in the router's own session picked other reference registers
(``gen_lane[1].u_lane.u_highpass.result[4]`` for ``clk`` at SS, where the
sign-off run had ``gen_lane[0].u_lane.u_lowpass.ahead_rows_2[406]``), and its
port slacks differed from the sign-off command's, by 52 ps at ``ftie_data[5]``
(setup slack 139.9 against 191.6 ps). The OpenROAD session, on the sign-off
run's SS parasitics, picked the same registers as the sign-off run.

Each written file was then read in a fresh OpenSTA session with the hand-off
netlist, the corner's hand-off SPEF and the kit's Liberty, and every port's
worst setup and hold slack was compared with that of the project SDC on the
same views:

====== ====== ======================================== ========= ====== ==========
mode   corner ``clk`` reference register               mean      ports  largest
                                                       arrival          difference
====== ====== ======================================== ========= ====== ==========
func   SS     ``gen_lane[0].u_lane.u_highpass``        546.1 ps  443    0.0000 ps
              ``.ahead_pair_3[2]``
func   TT     ``gen_lane[0].u_lane.u_lowpass``         407.1 ps  443    0.0000 ps
              ``.high_state_q[42]``
func   FF     ``gen_lane[0].u_lane.u_lowpass``         328.8 ps  443    0.0000 ps
              ``.b2_neg_q[4]``
shift  SS     ``u_xbar.read_address[79]``              548.1 ps  443    0.0000 ps
shift  TT     ``u_east.held_data[78]``                 410.6 ps  443    0.0000 ps
shift  FF     ``gen_bank[2].u_bank.write_select``      332.5 ps  443    0.0000 ps
====== ====== ======================================== ========= ====== ==========

The check was seen to fail on two hand-edited copies of ``jtf_func_ss.sdc``::

   FAIL /tmp/jtf_func_ss_delay.sdc: 1 port slacks differ from the project SDC's
   tie_data[5] setup: 50.554562 ps, expected 55.554562 ps

   FAIL /tmp/jtf_func_ss_name.sdc does not read cleanly
   Warning 366: jtf_func_ss_name.sdc line 72354, port 'win_vaild' not found.

The first copy had one input delay raised from 360 to 365 ps, the second a
misspelt port in one ``set_load``.

``write_sdc`` spells out every collection, so the exceptions that start at
all registers of a clock list each register. The functional files hold
72,800 lines (5.5 MB) and the shift files 37,037 (2.8 MB).

``paddr[0]`` and ``paddr[1]`` drive nothing, since the registers take whole
words. OpenSTA's port slack reads -4218 ps for both in either session,
although ``report_checks`` finds no path from them. The comparison takes
that figure like any other.

Timing model against flat timing at SS
--------------------------------------

``make handoff-compare COMPARE_SPEF=...`` times the block flat in OpenROAD
with the project's functional SDC and the parasitics given, here those of
the sign-off run on route-3, and reads the slow model ``jtf_ss.lib`` in
OpenSTA as the only cell of a boundary netlist. The model session takes the
SDC's clocks, drivers and loads but no exceptions or derates, so the model is
read as written. Every figure counts from the clock edge at the ``clk`` pin
(8.7 ps after the ideal edge, the clock driver's delay) and includes the
data driver's delay of about 2 ps. Each is the group's worst bit.

============== ========================= ========= ========= ==========
port group     figure                    model     flat      model less
                                                             flat
============== ========================= ========= ========= ==========
``tie_data``   setup                     -210.0 ps -217.5 ps +7.5 ps
``tie_data``   hold                      401.9 ps  412.6 ps  -10.7 ps
``ftie_ready`` setup                     -226.3 ps -232.3 ps +6.0 ps
``ftie_ready`` hold                      420.2 ps  430.9 ps  -10.8 ps
``ftie_data``  clock to output, latest   748.9 ps  787.2 ps  -38.3 ps
``ftie_data``  clock to output, first    649.6 ps  621.7 ps  +27.9 ps
``win_data``   clock to output, latest   754.1 ps  797.2 ps  -43.2 ps
``win_data``   clock to output, first    662.7 ps  637.8 ps  +24.9 ps
============== ========================= ========= ========= ==========

A positive setup figure difference means the model asks for the data
earlier than the block needs it. A negative hold difference means the model
lets the data change earlier than the block allows, and a latest output
that comes too early or a first output that comes too late is likewise
optimistic for the chip.

Two causes account for every row, as further flat sessions showed:

* Parasitics. The model was written on the hand-off SPEF, which the router's
  session extracts, and the sign-off command extracts its own. The clock reaches the capturing registers about 8 ps later
  on the sign-off parasitics (527.8 against 520.0 ps for the ``tie_data``
  setup path). Timed flat on the hand-off SPEF, the inputs agree with the
  model within 1.0 ps (``tie_data`` setup -209.1 and hold 402.0 ps).
* Derates. The setup and hold arcs carry the SDC's 5% derates, but the
  clock-to-output arcs do not. Timed flat without derates on the hand-off
  SPEF, the outputs agree with the model within 0.8 ps (``ftie_data`` 748.1
  and 649.5 ps, ``win_data`` 753.3 and 662.5 ps).

The driving cell makes no difference here. The model was written from the
SDC without its ``set_driving_cell`` lines, and both sessions put the SDC's
drivers at the ports, so each counts the clock driver once. The clock
latency is inside the model's arcs (the ``tie_data`` setup arc is the data
delay less the tree's insertion plus the flop's setup) and matches the flat
tree's where the parasitics match.

For the chip this means:

* The chip's own 5% cell derate must reach the model's delay arcs. Scaled by
  1.05 and 0.95, the model's clock-to-output falls within 1 ps of flat timing
  on the hand-off SPEF.
* The model's setup and hold arcs must not be derated again.
* Against the sign-off parasitics the model is about 11 ps optimistic in hold
  at the west and ready inputs. The clock insertion of the views differs by
  that much between the two extractions.

Feed points
-----------

``scripts/feed_points.py`` reads the die and the M9 straps of ``VDD`` and
``VSS`` from the final DEF, lays the 17 x 17 bump lattice of the physical
design notes over the die, and writes one feed point for every strap of the
bump's rail that lies wholly under its 16 um pad. It wrote the committed list
unchanged: 274 points on ``VDD`` and 270 on ``VSS``, 141 lines with no
difference. The only change to the configuration is the line that marks the
list as written by the script. ``make feed-points-check`` was seen to fail on
a copy with one coordinate edited (44.24 to 44.42)::

   FAIL /tmp/jtf_edited.toml: feed points differ from the layout's (274 on VDD, 270 on VSS)
     has:      ["M9", 112.16, 419.24], ["M9", 120.16, 419.24], ["M9", 144.16, 44.42], ["M9", 144.16, 94.24],
     layout:   ["M9", 112.16, 419.24], ["M9", 120.16, 419.24], ["M9", 144.16, 44.24], ["M9", 144.16, 94.24],

Views written
-------------

``make handoff`` ran on a build folder that held a copy of the final files
of route-3, with ``-o`` naming the copied database so that make did not
rebuild the flow behind it. It wrote these views, passed all six SDC checks
and the feed point check, and took 13 minutes, most of it in the six
OpenROAD sessions:

=============================================== ==================================
view                                            size (bytes)
=============================================== ==================================
``jtf.gds``                                     148,221,200
``jtf.lef``                                     74,659
``jtf.v``                                       16,824,394
``jtf_ss.lib``, ``jtf_tt.lib``, ``jtf_ff.lib``  2,356,955, 2,425,169, 2,462,639
``jtf_ss.spef``, ``jtf_tt.spef``,               98,233,640, 98,233,634,
``jtf_ff.spef``                                 98,233,638
``jtf_func_ss.sdc``, ``_tt``, ``_ff``           5,458,495, 5,457,811, 5,454,065
``jtf_shift_ss.sdc``, ``_tt``, ``_ff``          2,773,174, 2,771,780, 2,780,178
=============================================== ==================================

With one input delay of ``jtf_func_ss.sdc`` edited by hand, the same command
failed at that file's check (``tie_data[5] setup: 50.554562 ps, expected
55.554562 ps``) and passed again once the file was restored.

Not checked
-----------

* The models were compared at SS only, and on four port groups.
* The written SDCs were not read by any other timer than OpenSTA.
* No chip-level timing was run with these views, since no chip level exists
  in this repository.

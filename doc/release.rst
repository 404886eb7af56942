Release 1.0
===========

Release 1.0 of Spiraea-JTF is the block at full size: 32 banks, two lanes,
every unit, routed on the square die of 438.48 um that was fixed at RTL
freeze. It holds:

* the RTL (frozen at commit 32c9422; later commits changed simulation checks
  only, with a byte-identical synthesized netlist), the reference model and
  the testbench,
* the constraints by mode, the synthesis script and the layout flow from
  floorplan to ECO and GDS,
* the bus plan, floorplan and pin order (doc/physical.rst), the interface
  specification and the integration notes,
* the hand-off views that ``make handoff`` writes: GDS, abstract LEF, Liberty
  and SPEF for each corner, the netlist and a stand-alone SDC for each mode
  and corner.

Sign-off
--------

The layout is that of run route-6. ``make signoff`` from a clean checkout of
commit b25986b rebuilt it from synthesis and ran the whole sign-off with its
figures recorded (run signoff-4)::

   SIGNOFF PASS jtf: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

The project's own checks passed in the same run: scan shift through all 16
chains, the four-state runs on RTL and netlist, the SLVT share, equivalence,
the latency table, the column clock gates, the random-start runs and the
exception accounting. Setup is +17.5 ps at SS, hold +2.8 ps at FF, and the
static IR drop 0.64%, the last two resting on the abstract bank model.

The bus plan is held to the placed design by ``make check-floorplan``
(runs/busplan-1.rst gives the routed measurement by layer on route-3, and
signoff-4 the same report on route-6). The latency is 21, 20, 19 and 18 cycles
by slot in both lanes, on the RTL and on the routed netlist
(runs/latency-1.rst, and ``make latency`` in signoff-4).

The release commit is faa8957. It differs from a24bec1, which recorded
signoff-4, only in records, notes and a report of the hand-off session that
changes no view. From one clean checkout of faa8957
(run release-2):

* ``make signoff SIGNOFF_RUN_FLAGS=--release`` rebuilt the layout, with a DEF
  byte-identical to the one that run handoff-2 rebuilt, and ended in SIGNOFF
  PASS with the release bars (29 checks), every figure equal to the recorded
  ones; all 14 of the project's own steps passed in the same run;
* ``make handoff`` then wrote every view; its six SDCs gave the project SDC's
  port slacks on the hand-off views to within 0.006 ps, and the feed points
  matched the layout;
* ``make handoff-compare`` gave the model against flat timing at SS.

An earlier release run on a24bec1 (run release-1) passed the sign-off command
but did not see the last five own steps finish, and ran no hand-off.

Known weaknesses
----------------

* One mutant survives sign-off's testbench: a station clock gate's enable
  stuck at 1, which no port shows. ``make clock-gates`` catches it on RTL and
  netlist.
* 1,172 hold buffers remain, 599 of them on short register-to-register paths.
* The Liberty models' clock-to-output arcs carry no derate (about 40 ps
  against flat timing at SS); the integration notes say how to apply it.
* Bank timing, power and IR drop rest on the abstract SRAM model and are
  estimates.

Release 1.1
===========

Release 1.1 added the saturation count: ``SATURATED`` at 0x07C and version 2 in
``ID`` (doc/interface.rst, Saturation count). It is a functional ECO on the
routed database of release 1.0, which stays buildable as it is: the release's
RTL, bench, model and scripts are unchanged, and ``make`` rebuilds its
database. Release 1.1 holds:

* the patches in ``eco/`` (RTL, reference model, bench and cases) and the ECO's
  design description, which ``make eco-src`` applies to a copy in the build
  folder,
* the ECO stages (``eco.mk``, ``flow/eco_patch.tcl``, ``flow/eco_repair.tcl``,
  ``flow/eco_final.tcl``) and ``scripts/eco_cones.py``, which finds the patch,
* the ECO's sign-off configuration ``signoff/jtf_eco.toml``, which shares the
  release's entries through ``signoff/jtf_common.toml`` and names the removed
  start cells in ``signoff/jtf_eco.frozen.toml``,
* the hand-off views of the ECO layout, which ``make handoff`` writes to
  ``build/jtf_eco/handoff``.

Sign-off
--------

The ECO's whole sign-off run eco-signoff-1 (runs/eco-1.rst) ended in::

   SIGNOFF PASS jtf_eco: 29 passed; not applicable: antenna, rebuilt, levels,
   faults, record

with pins, pin order, outline and placement frozen against release 1.0 (499
cells added, 197 removed and listed, none moved or resized), setup +17.0 ps at
SS, hold +1.7 ps at FF, IR drop 0.64%, the latency 21, 20, 19 and 18 cycles
by slot, and every own check of ``make eco-checks`` passing on the ECO netlist.

The release commit is d115fa6. From one clean checkout of it (run release-3):

* ``make signoff SIGNOFF_RUN_FLAGS=--release`` rebuilt the release 1.0 layout
  and the ECO layout, each byte-identical to the DEF of its recorded run, and
  ended in SIGNOFF PASS for ``jtf`` (29 checks) and for ``jtf_eco`` (30 checks,
  ``frozen``, ``goals`` and ``record`` among them) with the release bars and
  nothing open; all 17 of the project's own steps passed, the 13 on the ECO
  layout among them;
* ``make handoff`` then wrote the views of both layouts.

CI on another clean clone of d115fa6, with an empty HOME, passed all 19 steps
in 2,067 s.

Known weaknesses
----------------

* The patch is found by random simulation of the two syntheses; only the
  equivalence check of the ECO netlist proves it complete.
* The hold margin at FF is 1.1 ps thinner than release 1.0's (+1.7 ps), because
  the input delays follow the clock's mean arrival over all registers.
* No drawn mutant of sign-off's draw lands in the new logic but one; hand-made
  faults in a scratch copy (runs/eco-1.rst gives where) each failed the bench.
* The release 1.0 survivor stays: a station clock gate's enable stuck at 1.

Rebuilding releases 1.0 and 1.1
===============================

Each release is rebuilt from its own commit: a clean checkout of faa8957
(release 1.0) or d115fa6 (release 1.1), then ``make signoff`` and ``make
handoff``. A release's ``signoff lock`` compares the checkout with the
specification lock that stood at that release. The lock now holds release
1.1's function folded into the RTL and bench, so the lock check of an older
commit fails against today's lock, and passes against the lock of its time.

Release 2.0
===========

Release 2.0 has release 1.1's function, with the saturation count folded into
the RTL, the bench and the reference model, and a new layout of the same
outline and pins whose ``clk`` network is designed from the floorplan
(doc/physical.rst, Clock structure).

Release 2.0 is signed off by sign-off but not released, since the release
run, ``signoff --release``, needs an empty pending list and the project's own
clock targets still miss two of theirs. The whole sign-off run signoff-11,
``make signoff`` from a clean checkout of commit 0631189, ended in SIGNOFF
PASS for ``jtf`` with 27 checks passed (``goals``, ``slack``, ``clocks``,
``drc``, ``lvs``, ``equiv``, ``gatesim`` and ``mutants`` among them): clock
skew 20.7 ps (at most 35), mean arrival 442.7 ps at SS (at most 480), port
skew 9.5 ps, power 231.26 mW (at most 232.27), setup +30.8 ps, hold +20.9,
+13.6 and +7.0 ps at SS, TT and FF in both modes. Earlier runs of commits
eefda3f (signoff-8), f83307e (signoff-9) and dfd509c (signoff-10) also
passed.

The second round (runs/tree-3.rst) feeds the north bank gates from the root
along the top edge, the south bank gates by a repeated line from the trunk's
foot, gives the channel groups taps of their own, and balances every group's
cells by trial at SS and FF on the estimate and again on the extracted
wires, with the nets of the port registers held to 2 ps; the tree builder
works at a larger slew aim. Of the project's own steps, 17 passed in the same
run. ``make clock-targets`` misses the tree buffers (1,461 against 1,400) and
the bank lead at FF (43.3 ps against 65 ps, with no hold buffer ahead of a
bank input); each miss stands in signoff/pending with its best figure and
cause. Every port group stands within 3.2 ps of the clock's mean at SS and
FF, and the clock network takes 5.616 mW at TT (at most 5.836). The hand-off
views of the signoff-11 layout were written by ``make handoff`` from the same
checkout, and ``make handoff-compare`` ran on them (every stand-alone SDC
within 0.0000 ps of the project SDC's port slacks, the models' port groups
within 0.93 ps of flat timing).

Clock wire estimates against extraction
=======================================

The second round of release 2.0 asks that the tree stage's clock arrivals
agree with extraction within 10 ps, so that a tree can be judged before it is
routed. We measured the clock arrivals (late, rise) at the tree's fixed points
on the layout in ``build/jtf``, one corner per session, with the SS or the FF
libraries alone and the functional SDC read as after the tree:

* (a) the tree stage's database with ``estimate_parasitics -placement`` and
  the platform's wire values, as the stage sets them,
* (b) the global route database with ``estimate_parasitics -global_routing``,
* the flow's extraction of the detailed route database, which is the
  reference below, and the sign-off extraction of the same layout (the same
  final DEF) on the final database.

The long lines are routed at single width, almost all on M6 (along the band)
and M7 (down the channels): the root line 216 um on M7, the foot's line and
the first spine level 216 um on M6, each bank channel line 2 x 216 um on M7.
Sign-off's extraction reads them up to 14.6 ps slower than the flow's at the
bank clock pins (SS).

What the estimates do
---------------------

* A session on the saved tree database prices the clock nets above the leaves
  by the ``set_layer_rc`` values of the clock layers, M4 to M7, and ignores
  ``set_wire_rc -clock``: the setting with M5, with M6 and with a resistance
  and capacitance near zero gave the same arrivals to the tenth of a ps. With
  the platform's values it is 18 ps (trunk foot) to 48 ps (bank clock pins)
  late at SS.
* The tree stage itself reads 19 to 49 ps early at SS. It creates the
  non-default rules of the trunk, spine and bank lines in the same session,
  and its estimate prices those nets at the rule's width (twice and three
  times). A session that creates the rules again reproduces the stage's own
  clock report exactly (register mean 407.4 ps, bank clock pins 308.4 ps at
  SS). The router builds these nets as tapers at the default width, so the
  extraction sees single-width wire. A database read back keeps the rules but
  is priced at single width.
* The global route estimate also prices the rule's width (root line
  1,418 ohm against 3,330 ohm extracted) and takes the routes of the guides,
  which lay each bank channel line on M3 (433 um) where the detailed router
  lays it on M7. The bank gates read 68 ps late at SS, the lines in the band
  5 to 12 ps early.

Fit for single-width lines
--------------------------

On the saved tree database the clock layers' values were scaled until the
arrivals matched the flow's extraction. The platform's values with 0.90 of
the resistance and 0.82 of the capacitance fit at both corners:

======= ================ ================ ================ ================
layer   platform R       fitted R         platform C       fitted C
        (ohm/um)         (ohm/um)         (fF/um)          (fF/um)
======= ================ ================ ================ ================
M4      20.31            18.28            0.189            0.155
M5      19.30            17.37            0.172            0.141
M6      11.86            10.68            0.176            0.144
M7      12.53            11.28            0.147            0.121
======= ================ ================ ================ ================

The extraction rules give 18.0, 19.0, 11.9 and 12.5 ohm/um for the same
layers. The fitted values are effective values for this estimate, which also
absorb how it lays a net over the four layers, and net by net they give the
extracted totals of the long lines (SS, layout in ``build/jtf``):

============================ ===== =========== =========== ===========
nets                         count C before,   C fitted    C extracted
                                   R before    R fitted    R extracted
============================ ===== =========== =========== ===========
root line                    1     34.4 fF     28.2 fF     30.1 fF
                                   3,695 ohm   3,348 ohm   3,330 ohm
spine (all levels)           14    127.5 fF    104.5 fF    114.9 fF
                                   15,407 ohm  14,212 ohm  14,538 ohm
bank channel lines           8     478.4 fF    392.1 fF    401.4 fF
                                   51,155 ohm  46,218 ohm  45,325 ohm
============================ ===== =========== =========== ===========

The fit moved no signal net: the mean data arrival at the register data pins
with ideal clocks stayed at 409.6 ps (SS) in every trial at placement. An
estimate that prices clock nets by ``set_wire_rc -clock``, as OpenROAD's
does, fit with 13.0 ohm/um and 0.120 fF/um (bank clock pins +5.4 ps, register
mean -3.5 ps at SS).

Before and after
----------------

Estimate minus the flow's extraction, the mean of each point class and, in
brackets, its worst pin (ps). The first column is the extracted arrival.

SS, layout in ``build/jtf``:

================= ========= ============ ============= ============= =========== ============= =============
point             extracted sign-off     tree stage    (a) before    (a) fitted  (b) before    (b) fitted
================= ========= ============ ============= ============= =========== ============= =============
root output       38.4      +2.0         +10.0         +9.7          +8.5        +12.2         +8.6
trunk foot        91.1      +0.9         -18.8         +18.0         +3.2        -12.1         -21.7
spine             211.5     +2.0 (+3.7)  -28.4 (-29.4) +29.0 (+30.8) +1.0 (+1.7) -8.4 (-13.9)  -30.0 (-31.6)
taps              258.1     +2.1 (+3.9)  -28.6 (-30.1) +30.8 (+31.7) +0.0 (-1.4) -5.5 (-7.5)   -30.0 (-31.6)
bank line buffers 187.0     +2.4 (+3.8)  -30.6 (-34.8) +26.7 (+30.3) +0.7 (+3.2) -11.3 (-16.0) -30.6 (-32.6)
bank gates        290.1     +7.6 (+13.6) -45.6 (-51.6) +45.2 (+49.1) +2.1 (+5.5) +68.1 (+74.8) +45.7 (+52.4)
bank clock pins   357.1     +8.1 (+14.6) -48.7 (-55.4) +47.9 (+52.5) +3.3 (+7.3) +78.6 (+86.0) +56.1 (+63.6)
register mean     432.8     +1.1         -25.4         +35.0         -2.1        +1.3          -28.8
================= ========= ============ ============= ============= =========== ============= =============

FF, same layout:

================= ========= ============ ============= ============= =========== ============= =============
point             extracted sign-off     tree stage    (a) before    (a) fitted  (b) before    (b) fitted
================= ========= ============ ============= ============= =========== ============= =============
root output       20.5      +1.1         +4.5          +5.6          +4.9        +5.0          +3.4
trunk foot        73.2      +0.3         -24.6         +14.5         +0.5        -19.9         -27.3
spine             148.7     +1.6 (+2.9)  -32.1 (-33.1) +21.7 (+22.8) -0.4 (-1.2) -18.0 (-20.7) -33.1 (-34.6)
taps              177.5     +1.6 (+3.2)  -32.8 (-33.9) +22.7 (+23.3) -1.0 (-2.0) -16.9 (-18.6) -33.6 (-34.9)
bank line buffers 133.7     +2.2 (+3.4)  -34.4 (-38.4) +20.5 (+23.5) -0.7 (-2.3) -22.4 (-24.4) -35.6 (-37.7)
bank gates        212.0     +6.7 (+12.8) -54.9 (-60.3) +36.1 (+39.5) +0.3 (-3.5) +57.8 (+63.4) +42.8 (+48.6)
bank clock pins   246.4     +6.9 (+13.3) -56.7 (-62.5) +37.5 (+41.3) +1.1 (+4.4) +62.0 (+67.9) +47.0 (+53.1)
register mean     276.4     +1.3         -31.5         +25.1         -1.9        -11.9         -31.3
================= ========= ============ ============= ============= =========== ============= =============

The fitted values bring the saved database's estimate (a) within 8.5 ps at
SS and 4.9 ps at FF of the extraction that they were fitted on, but they do
not help the stage itself or global route:

* Rerun. We put the fitted values into the tree stage (sourced in place of
  both ``set_wire_rc -clock`` lines) and ran the flow on 4 threads from the
  tree stage through detailed routing. The stage's clock report read the
  register mean at 383.3 ps and the bank clock pins at 283.3 ps at SS,
  against 447.7 and 373.3 ps extracted (-64 and -90 ps, where the platform's
  values had given -25 and -49 ps on the layout in ``build/jtf``). Raising the
  clock layers' resistance to 2.8 times the platform's under the rule's
  pricing still left the bank clock pins 35 ps early there.
* Routing spread. The rerun's tree has the same fixed cells and lines, yet
  its extraction reads the root line at 38.2 fF against 30.1 fF (neighbours
  changed), the trunk foot 9.8 ps and the bank clock pins 16.2 ps later at SS.
  The saved database's fitted estimate (a) was 12.9 ps early at the bank
  clock pins and 16.1 ps early on the register mean there (12.0 and 12.9 ps
  at FF). One fit holds to about 16 ps from one routing to the next.
* Global route. The fitted values make the lines in the band 22 to 31 ps
  early and move the signal nets routed on M4 to M7: the mean data arrival
  with ideal clocks falls from 405.2 to 384.7 ps at SS (375.7 ps extracted),
  and the worst setup slack rises from 23.2 to 26.3 ps (23.8 ps extracted).

Rerun figures (flow summaries):

========================= ========== ========== ============== ==============
stage                     cells      setup WNS  hold WNS SS    hold WNS FF
========================= ========== ========== ============== ==============
tree stage                73,366     +14.4 ps   +7.8 ps        -0.1 ps
global route              73,399     +22.0 ps   -7.7 ps        -57.6 ps
detailed route            73,399     +19.3 ps   +2.0 ps        -16.2 ps
========================= ========== ========== ============== ==============

The tree had 1,648 buffers against 1,661. After the run we put back the
tree, global route and detailed route stages of the main build, so that
``build/jtf`` matches the committed scripts again. Make reran no stage.

Outcome
-------

No calibration was committed. While the tree stage prices the trunk, spine
and bank lines at their rule's width and the router builds them at single
width, no set of layer values fits both the stage and extraction. Global
route differs from extraction mainly through the rule's width and the bank
channel lines' layer, which wire values cannot fix. The width question of
the long clock lines (the second round's bullet on them) comes first:

* If the rule is dropped and the lines stay at single width, the fitted values
  above apply at the tree stage as they stand.
* If the router is made to keep the rule, the lines must be extracted again
  at their real width and the fit repeated.

Either way a fit should be checked on two routings of the same tree, since
one fit holds only to about 16 ps from one routing to the next.

Unchecked
---------

* Sign-off was not run on the rerun, and its hold and setup effects were not
  judged. Only the flow's summaries above were read.
* Why the guides put the bank channel lines on M3 was not investigated.
* The TT corner and early or falling arrivals were not measured.
* OpenROAD itself was not run. The ``set_wire_rc -clock`` fit comes from
  an estimate of the same kind in the layout tool (see the tools notes,
  section "Clock wire estimates").

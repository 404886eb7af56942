Clock network, second round
===========================

The second round of release 2.0 rebuilt the designed ``clk`` tree at the
causes that runs tree-1, tree-2 and signoff-7 left open: the north bank clocks'
round trip through the band, the bank path made mostly of wire, the balance
that moved a net only by sizing, the non-default rule that the router wrote
as tapers, the estimates of the long lines, and the write bus's repeaters.
Every trial was laid out from the same placement through all stages to the
second ECO round on 8 threads; the figures below are the flow's own (clock
report on the flow's extraction, ``make hold-buffers``, ``make clock-power``)
unless a sign-off run is named.

Structure as built
------------------

* North banks. The root drives a line buffer two rows below it, which drives
  one line buffer on the top row in the channels of columns 2 and 5. These
  feed a copy of each column's bank gate at the top of its channel, over the
  north bank row on M6 and M7. The north path then leads the registers by far
  more than the bank window allows, so the clock tree stage puts delay cells
  after each north gate (a ``BUFx6f`` at the pins, ``HB2xp67`` cells ahead of
  it) until the lead at SS on the placement estimate is within 10 ps of the
  plan. They switch only while the bank is enabled.
* South banks. The trunk's foot drives a line buffer in each half of the band,
  which drives one at the foot of each channel; a repeater halfway down the
  channel drives the gate at its south end.
* Channel groups. Each column buffer drives, besides its two band taps, a tap
  at the band's edge for each of its channels (``clk_tap_C_north``,
  ``clk_tap_C_south``), the first cell of the channel line.
* Reset synchronizer. The ``clk`` reset synchronizer is moved from column 4's
  north channel to the band's upper edge below its pin.
* Balance. Each net below a tap tries every size of the balance lists on its
  level buffers, the builder's buffers below them and its gate or
  distribution buffer, keeps the one change that brings it nearest its aim,
  and is timed again; the same balance runs again in each ECO round on the
  extracted wires. Level buffers and single builder buffers may become delay
  cells (``HB1xp67`` to ``HB4xp67``).
* Foot levels. The registers' side has buffers beside the foot ahead of the
  spine halves, so that the south bank lines, which branch at the foot, lead
  by the cells that they skip. The trunk has one repeater.

The bank window, the line repetition and the clock power and buffer budgets
were written in the physical notes (commit cbade52) while trial a1 ran: its
tree stage had finished, and its routed figures were read after the commit.

Trials
------

Mean arrival and skew at SS and FF are over all ``clk`` registers; lead is the
least bank lead over a bank's own input registers at SS and FF; bank HB are
the hold buffers ahead of bank inputs, HB all hold buffers; tree is the
``clk`` tree's buffers; setup is the flow's worst at SS; clock power is
``make clock-power`` at TT with the workload's gate duties.

===== ============================================== ====== ===== ===== ===== ========== ===== ===== ===== ===== ======
trial change                                         mean   skew  mean  skew  lead       bank  HB    tree  setup clock
                                                     SS     SS    FF    FF    SS/FF      HB                      power
                                                     (ps)   (ps)  (ps)  (ps)  (ps)                         (ps)  (mW)
===== ============================================== ====== ===== ===== ===== ========== ===== ===== ===== ===== ======
sig-7 run signoff-7's layout                         432.8  94.6  238.5 53.9  65.5/28.7  1,484 1,827 1,661 29.2  6.636
a1    north feed, south lines, channel taps, reset   434.7  71.7  238.1 39.4  71.7/27.0  726   1,279 1,698 27.8  --
      synchronizer, bank delay cells
a2    a1, balance keeps each net's nearest sizes     425.4  47.7  234.4 35.4  62.8/22.3  980   1,350 1,698 25.1  --
a3    a2 with trial P3's sizing, clusters of 64,     424.3  47.4  230.4 25.7  51.4/12.5  1,820 2,281 1,663 23.4  --
      copies for groups of 48 and more
b1    a2, lines at the layers' wide width            421.4  50.1  215.1 29.0  99.4/48.8  0     364   1,692 26.1  6.882
b2    b1 with a3's sizing                            418.6  53.8  207.3 26.9  90.1/39.7  0     410   1,655 23.1  6.418
b3    b1, wide only on the trunk and south lines     422.1  51.6  218.0 41.9  76.3/44.9  0     420   1,693 21.1  6.715
b4    b1, balance again in the ECO rounds            425.0  48.5  216.6 26.7  92.4/45.0  0     380   1,692 19.9  --
d1    b4, balance by trial, west lead 12 ps          423.3  39.6  215.5 22.9  90.3/43.5  0     583   1,693 22.8  6.879
d2    d1, builder slew aim 1.5 (clusters of 64)      436.9  58.8  221.1 29.5  93.4/46.5  0     449   1,433 22.5  6.019
d3    d1 with b2's sizing                            419.7  31.0  208.9 15.8  78.5/31.4  152   594   1,698 30.0  6.525
d4    d3, no repeater on the wide south lines        425.2  25.0  214.1 16.3  101.4/43.4 2     463   1,690 34.3  6.430
d5    d4, builder slew aim 1.2                       447.7  46.0  220.5 21.7  126.6/55.5 4     403   1,398 24.2  --
e2    d3 at the least width, north lead 125 ps       413.2  37.8  223.1 23.1  47.1/10.1  1,790 2,169 1,717 24.6  --
f1    e2, two foot levels                            481.4  50.3  260.8 24.0  91.3/40.5  13    578   1,732 42.0  --
f2    e2, three foot levels                          491.4  37.3  264.5 20.7  87.7/45.9  0     480   1,737 23.0  --
f3    e2, one foot level, trunk repeater             448.8  32.7  233.1 20.8  78.9/29.5  616   1,056 1,730 26.0  --
f4    e2, two foot levels, trunk repeater            467.4  36.9  243.6 21.8  76.0/32.7  112   574   1,735 20.4  --
g3    f4 with the builder's buffers balanced as a    476.0  27.4  247.7 23.3  83.8/42.3  15    515   1,659 33.2  --
      group, smaller tree cells, leaf buffers up to
      ``BUFx8``
g4    g3 with one foot level                         456.6  29.5  237.4 23.5  87.4/32.1  343   824   1,653 38.3  --
h1    g3, no west lead, hold gaps 4 and 5 ps         469.4  20.1  244.4 20.0  74.3/37.3  0     436   1,659 23.2  --
h2    h1 with the fitted layer values                472.4  27.7  244.7 16.3  102.7/38.2 0     418   1,557 21.2  --
h3    h2, buffers at registers keep the builder's    474.8  28.0  246.6 18.3  106.3/39.4 0     --    1,557 20.6  --
      sizes
i1    h3, balance at SS and FF, pairs of changes,    471.8  15.8  245.9 18.9  104.8/40.2 0     452   1,557 21.6  5.851
      builder levels below one buffer, west input
      nets to 2 ps
i2    i1, load ratio 1.2                             475.2  21.8  248.8 20.7  106.1/41.3 0     465   1,471 17.9  5.733
i3    i1, east port nets to 2 ps as well             470.4  14.7  245.3 16.8  105.6/43.3 0     423   1,557 19.4  5.846
i4    i3, load ratio 1.2                             474.9  21.7  247.8 17.8  104.3/39.7 1     479   1,471 17.7  5.705
i5    i3, clusters of 64 in 100 um, load ratio 1.5   472.9  16.9  246.6 15.0  101.0/35.7 39    481   1,481 16.6  --
j1    i4, load ratio 1.6                             471.8  21.4  246.1 17.4  105.5/43.3 0     439   1,461 23.8  5.616
===== ============================================== ====== ===== ===== ===== ========== ===== ===== ===== ===== ======

Trials h1, h2 and h3 were each signed off from a clean checkout of their commit
(b9da8bc, eefda3f and f83307e). The run of b9da8bc failed sign-off's clock pin
slew at TT (60.03 ps against 60 ps at seven pins): the balance had made a
builder buffer that drives six registers a ``BUFx2``. It was stopped; h3 keeps
such buffers to the builder's sizes. Runs signoff-8 (eefda3f) and signoff-9
(f83307e) ended in SIGNOFF PASS (runs/signoff-9.rst); their own steps measured
418 and 406 hold buffers and a clock network of 5.864 mW each.

Non-default rule and sign-off's extraction
------------------------------------------

Run ndr-1 found why the router wrote the lines as tapers (a width outside the
layer's width table) and gave them the narrowest wide width (0.12 um on M4
and M5, 0.16 um on M6 and M7). On the flow's extraction the wide lines sped
the bank path far more than the registers' (trials b1 to d5): no hold buffer
ahead of a bank input, 364 to 600 hold buffers in all. Sign-off's subset run
on trial d1 then failed hold at FF at 13 bank inputs and read capture hold at
SS at one::

   fail hold/func/FF: -0.003268 ns (at least 0), gen_bank[6].u_bank.chip_enable$_SDFF_PP0_/QN
        to gen_bank[6].u_bank.u_sram/ce_in; 13 of 36438 endpoints miss
   fail hold/func/SS: -0.000244 ns (at least 0), gen_bank[28].u_bank.u_sram/rd_out[0]
        to u_xbar.gen_column[7].north_capture[0]$_DFF_P_/D; 1 of 36438 endpoints miss

Sign-off extracts with the kit's rules, which hold one width for each layer
(0.032 um on M7, 12.5 ohm/um whatever the width). It read the wide lines with
3.4 times the flow's resistance and 0.55 times its capacitance (south line of
column 0: 3,349 ohm and 21.3 fF against 994 ohm and 38.5 fF), so on its
extraction the least bank lead at FF was 23.6 ps against the flow's 43.6 ps.
The flow and sign-off agree only at the least width, so the lines keep the
least width with double spacing (trial e2 on), and the lead that the wide
lines gave is made by cells: two buffers beside the foot on the registers'
side (f1 to h1). Trial d4 dropped the south line's repeater because a wide
line did not need one; at the least width it stays.

Trial e3 (e2 on the placement with the fixed repeater names) went through
sign-off's ``slack``, ``power`` and ``clocks``: setup +31.6 ps, hold +7.8 ps,
231.87 mW, clock skew 35.04 ps, port skew 15.5 ps, and a clock pin slew of
61.0 ps at TT against 60 ps at 24 pins, since e2's leaf buffers stopped at
``BUFx6f``. ``BUFx8`` is back in the leaf list from g1 on.

Estimates
---------

The tree stage's estimate put the mean register arrival 41 ps later at SS
than extraction and global route 50 ps later (trial h1: 510.8 and 519.4
against 469.4 ps), and the bank clock pins 36 ps later. Run estimate-1 had
found two causes: a rule created in the stage's own session is priced at its
width (which the router did not build), and the platform's layer values of
M4 to M7 are above the extraction's. With the lines at the least width the
first is gone. The second is set by ``flow/clock_rc.tcl`` at the tree and
global route stages, with run estimate-1's fit (0.90 of the platform's
resistance and 0.82 of its capacitance).

Hold gaps
---------

Trial e3's layout was timed with the same constraints on the flow's
extraction and on sign-off's, one corner a session. At the 832 bank inputs
with less than 40 ps of slack, sign-off's read at most 3.6 ps lower (mean 0.0
ps); the registers behind input ports read at most 4.7 ps lower (scan_in at
FF; west inputs 0.9 ps). The first round's gaps (11 and 8 ps) came with
single-width lines without double spacing. The gaps are now 4 and 5 ps.

Balance
-------

The first round's balance stepped one size on the lowest level buffer and
swung about its aim (a2: 62 cells resized every round). A weaker cell is not
always slower: a stronger one loads the cell above it more (a level buffer
that drove a ``BUFx8`` arrived 3 ps earlier as ``BUFx6f``). From d1 each off
net tries every size on each of its cells and keeps the best change, which
converges in four to seven rounds; from b4 it runs again on each ECO round's
extraction; from g3 the builder's buffers below a net are sized as one group,
which mends nets whose builder has no single first buffer. Skew at SS in the
flow went from 94.6 ps (signoff-7's layout) to 20.1 ps (h1).

The west input lead of 25 ps at SS took most of the 35 ps skew target, and
the port group of the west inputs stands within 5 ps of the mean without it
(g3: -1.7 ps at SS, -3.1 ps at FF with 12 ps planned on part of the group).
Its hold at FF is met by repair (428 hold buffers from ``tie_data`` in g3), so
the planned lead is 0 ps at both corners.

Balance at both corners
-----------------------

On signoff-9's layout the west input group stood at -8.8 ps at SS and -6.7 ps
at FF. Its 131 registers hang from three nets: 56 below a copy of the input
gate (-13.7 ps at SS on the flow's extraction), 72 below another gate of the
west unit (-8.7 ps) and 3 on a distribution net (+1.8 ps). A probe on the
signoff-9 database tried every size on each cell of the copy's net: its
level buffer, at ``BUFx2``, is the weakest buffer; as ``HB1xp67`` it put the
net at +25.4 ps, and no single change came nearer than -13.7 ps (the gate's
sizes gave -18.7 to -13.7 ps). The steps between sizes are larger than the
tolerance, and each net of a group was judged alone, so all three could stand
early together. The same probe found a lane net of 685 registers at +11.9 ps
whose builder tree has a single first buffer: no size of it came nearer than
+12.0 ps, and the buffers below it were no group of the balance.

Commit d6ba70d changes the balance at these causes:

* the aim counts at SS and at FF, and a net's offset is the larger of the
  two;
* where no single change brings a net within its tolerance, every pair of
  changes on two of its groups is tried (the probe's balance left the
  copy's net with its level buffer as ``BUFx12f``, the builder's first
  buffer as ``HB1xp67`` and the gate as ``ICGx6p67DC``, at +1.2 ps at SS and
  -2.3 ps at FF);
* below a single builder buffer, its loads form a further group;
* nets that clock port registers of the ``clk`` port groups keep to 2 ps
  (``CLOCK_PORT_BALANCE``).

Trial i1 held only the west input nets to 2 ps: the west group came to +0.7
ps at SS and -2.4 ps at FF, but the mean moved, and the ftie and win output
groups read -5.3 and -5.0 ps at SS. Trial i3 holds the east port nets as
well: every ``clk`` port group within 3.8 ps at both corners (west inputs
-1.7 and -3.8 ps), skew at SS 14.7 ps in the flow's report. The balance
converged in three rounds at the tree stage and changed one to three nets in
each ECO round.

With the balance at both corners, the builder's load ratio of 1.2 (twice its
slew aim), which trial d5 gave up for skew, took the tree from 1,557 to 1,471
buffers and the clock network from 5.846 to 5.705 mW (i4 against i3). A ratio
of 1.5 with clusters of 64 in 100 um gave more buffers (1,481) and 39 hold
buffers ahead of bank inputs (i5). A ratio of 1.6 alone (j1) took the tree
to 1,461 buffers and the clock network to 5.616 mW, with no hold buffer
ahead of a bank input. The leaf buffers then drive about 18 registers each,
and the ratio no longer binds: from 1.2 to 1.6 it saved 10 buffers.
Sign-off's ``slack``, ``power`` and ``clocks`` on trials i3, i4 and j1 (all
passed):

========================== ========= ========= =========
figure                     i3        i4        j1
========================== ========= ========= =========
setup, SS                  +25.2 ps  +25.2 ps  +30.8 ps
hold, SS / TT / FF         +15.3 /   +17.9 /   +20.9 /
                           +11.2 /   +12.7 /   +13.6 /
                           +5.5 ps   +8.1 ps   +7.0 ps
``power_mw``               231.55    231.32    231.26
clock skew                 22.5 ps   22.3 ps   20.7 ps
port skew                  7.1 ps    8.5 ps    9.5 ps
clock slew, TT             37.8 ps   39.5 ps   56.1 ps
clock latency              439.6 ps  442.8 ps  442.7 ps
========================== ========= ========= =========

Trial i4 was signed off from a clean checkout of its commit (dfd509c, run
signoff-10): SIGNOFF PASS, but its clock targets missed four, among them one
hold buffer ahead of a bank input in column 0 (least lead at FF 39.7 ps) and
the ``pclk`` reset synchronizer at -5.8 ps at SS. Trial j1 (commit 0631189,
run signoff-11) is the layout of record. Its clock pin slew at TT, 56.1 ps
against sign-off's 60 ps, is the thinnest of the three.

Clock power and buffers
-----------------------

Smaller sizing (b2 against b1) saved 0.46 mW; a slew aim of 1.5 in the
builder (d2) took the tree to 1,433 buffers and 6.019 mW but raised skew to
58.8 ps, since the large nets of the lanes came late and the balance could
not pull them in; 1.2 (d5) gave 1,398 buffers and 46.0 ps. With the balance
at both corners, which moves those nets through their builder's levels, the
ratio of 1.6 (j1) costs no skew and is kept.

Against the budget of the physical notes, the clock network (``make
clock-power`` at TT) of runs signoff-9 and signoff-11:

================================ ========= ======== ========== ===========
component                        signoff-7 budget   signoff-9  signoff-11
                                 (mW)      (mW)     (mW)       (mW)
================================ ========= ======== ========== ===========
clock wires                      2.114     1.95     1.932      1.923
tree buffers and inverters       3.423     2.70     2.974      2.800
clock gates and copies           0.226     0.20     0.173      0.171
tree input pins                  0.873     0.75     0.785      0.722
total                            6.636     5.65     5.864      5.616
================================ ========= ======== ========== ===========

The total is within the target of 5.836 mW, though not within the budget of
5.65 mW: the buffers took 0.10 mW more than budgeted. The tree buffers
(1,461) miss 1,400 in the builder's levels (1,174 against 1,130), whose leaf
buffers drive about 18 registers each at the ratio of 1.6, and in the bank
delay cells (37).

Result
------

Run signoff-11, ``make signoff`` from a clean checkout of 0631189 (trial j1's
layout), against the release 2.0 targets:

============================================ ================= =================== =================== ======
target                                       signoff-7         signoff-9           signoff-11          met
============================================ ================= =================== =================== ======
mean arrival, SS (sign-off; flow's report)   403 ps; 432.8 ps  443.9 ps; 474.7 ps  442.7 ps; 471.7 ps  yes
cells to a register, below each tap          10, 4             13, 4               13, 4               yes
tree buffers (at most 1,400)                 1,661             1,557               1,461               no
skew, SS (sign-off, at most 35 ps)           90.5 ps           22.5 ps             20.7 ps             yes
bank lead, FF (at least 65 ps)               28.7 ps           39.5 ps             43.3 ps             no
hold buffers ahead of bank inputs (none)     1,484             0                   0                   yes
port groups within 5 ps, SS and FF           11 offsets off    west inputs -8.8    all within 3.2 ps   yes
                                                               and -6.7 ps
clock network power (at most 5.836 mW)       6.636 mW          5.864 mW            5.616 mW            yes
``power_mw`` (at most 232.27 mW)             232.59 mW         231.90 mW           231.26 mW           yes
hold, SS / TT / FF (at least +5 ps)          +16.0/+12.8/+6.9  +16.5/+10.9/+5.6    +20.9/+13.6/+7.0    yes
hold buffers (at most 1,172)                 1,827             406                 439                 yes
setup, SS (at least +17 ps)                  +29.2 ps          +27.2 ps            +30.8 ps            yes
bus plan                                     20 hops over      every rule met      every rule met      yes
                                             150 um
============================================ ================= =================== =================== ======

Two targets stay open in signoff/pending: the tree buffers and the bank lead
at FF. Not done: a release run (the pending list is not empty). The
placement estimate agrees with extraction within 10 ps at the tree stage but
not at global route (14 ps on the register mean, 32 ps on the
channel registers).

Spiraea-JTF physical design
===========================

The block is one flat square of ASAP7 logic around 32 record banks. The
banks stand in a north row and a south row of 16, flush with the core's top
and bottom edges, and the logic lives in the central band between the rows
and in the pin channels between facing banks. Data enters at the west edge,
is written up and down the channels, is read back down the channels into the
band, crosses the band to the lanes and leaves at the east edge. APB, clocks,
resets and scan come in from the north.

The layout flow scripts are in ``flow/``, one per stage. The sizes below are
set in ``flow/flow.mk``, except the strap widths and pitches, which stand in
the power grid script. Figures of placed runs are in ``runs/``.

Floorplan
---------

Sizes
~~~~~

The bank is the ``fakeram7_2048x39`` view, 20.33 um wide and 166.6 um tall.
Its timing view is typical only, so every figure that depends on the SRAM's
timing is an estimate.

=============================== ================================ ============
quantity                        derivation                       value
=============================== ================================ ============
bank area                       32 x 20.33 x 166.6 um            108,383 um2
logic area at synthesis         first full netlist, 64,485 cells 10,635 um2
core side at 63%                sqrt((108,383 + 10,635) / 0.63)  434.65 um
core side on the grid           multiple of 1.08 um              434.16 um
starting utilization            119,018 / 434.16^2               63.1%
core margin                     8 rows                           2.16 um
die side                        434.16 + 2 x 2.16 um             438.48 um
pin channel                     (434.16 - 16 x 20.33) / 8        13.61 um
central band                    434.16 - 2 x 166.6               100.96 um
=============================== ================================ ============

The core side is a multiple of 1.08 um, so that it holds whole rows (0.27 um)
and the eight channels come out whole in database units (1 nm). Of the two
neighbours of 434.65 um, 434.16 um (63.1%) is nearer the target than
435.24 um (62.8%). The outline is fixed at RTL freeze.

Starting utilization counts the cells of the synthesized netlist and the
banks over the core area. The scan swap, taps and repair add about one point:
the placed design of run place-7 stands at 64.1%.

Banks
~~~~~

The LEF puts every signal pin of the bank on its left edge on M4, with the
read data in the lowest 68 um, then write data, address, enables and the
clock at the top. The flow reads these positions from the LEF and derives each
bank's orientation from two rules: the pins face the channel between the pair,
and the read data faces the band.

Column ``q`` (0 to 7, west to east) holds quad ``q``. Its north pair holds
banks ``4q`` and ``4q+1``, its south pair ``4q+2`` and ``4q+3``, so a column's
four banks share one read station at the foot of its channels.

====== ============== ============ ===========================================
bank   row and side   orientation  pins and read data
====== ============== ============ ===========================================
4q     north, west    MY           pins east, read data at the bottom
4q+1   north, east    R0           pins west, read data at the bottom
4q+2   south, west    R180         pins east, read data at the top
4q+3   south, east    MX           pins west, read data at the top
====== ============== ============ ===========================================

Bank ``4q`` of column ``q`` starts at ``x = core left + q (2 x 20.33 + channel)``
and bank ``4q+1`` one bank width and one channel further east. Back-to-back
banks of neighbouring columns abut, and the end banks are flush with the
core's west and east edges. The M4 track grid does not line up with the pins
when a row is exactly flush with the core edge, so each row is moved inward by
less than one M4 pitch (48 nm), which puts every bank pin on a track.

Keep-outs and taps
~~~~~~~~~~~~~~~~~~

* A halo of 1.08 um around every bank keeps rows away from the macro edge and
  leaves the M4 pins free for access.
* During global placement a partial blockage at 30% density covers each
  channel. It keeps the general logic in the band and leaves room for the
  bank input registers, which are placed beside their pins beforehand, and
  for hold buffers later. The blockages are removed after global placement,
  because the legality check takes them as hard blockages over the channel
  taps.
* Taps are placed every 25 um along each row, and each row piece gets a tap
  cell as its end cap at both ends. The channel rows are 11.45 um wide, so no
  cell in them is farther than that from a tap, well inside the 30 um rule.
  The taps stage fails if any row piece is left without a tap.

Pin order
---------

Every pin is fixed by the floorplan script in the order below. Side pins are
on M4 and north pins on M5, all on tracks.

West edge, centred on the middle of the band, 0.48 um apart (10 M4 tracks),
south to north:

============================= =================================================
pins                          use
============================= =================================================
``tie_data[0]`` to ``[127]``  record beat, sample 0 lowest
``tie_valid``, ``tie_ready``  handshake, above the data
============================= =================================================

East edge, centred on the middle of the band, 0.48 um apart, south to north:

=============================== ===============================================
pins                            use
=============================== ===============================================
``win_data[0]`` to ``[63]``     window result
``win_valid``, ``win_ready``    result handshake
``ftie_data[0]`` to ``[127]``   filtered beat
``ftie_valid``, ``ftie_ready``  beat handshake
=============================== ===============================================

North edge, 0.192 um apart (4 M5 tracks). One group sits at the middle of the
die, west to east: ``scan_in[15]``, ``scan_out[15]``, ``pclk``, ``presetn``,
``paddr[0]`` to ``[11]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[0]`` to
``[31]``, ``prdata[0]`` to ``[31]``, ``pready``, ``pslverr``, ``irq``,
``clk``, ``rst_n``, ``scan_en``. The pair ``scan_in[k]``, ``scan_out[k]`` of
each clk chain (0 to 14) sits above the middle of the fifteenth of the die
that the chain covers. The pair that would fall inside the group is moved just
beside it.

Power grid
----------

================ ========== ========= ========== ============ ================
layer            role       direction width (um) pitch (um)   connects to
================ ========== ========= ========== ============ ================
M1, M2           rails      H         0.018      0.54         cell rows
M5               straps     V         0.12       2.7          M2, bank M4 pins
M6               straps     H         0.288      5.4          M5
M7               straps     V         0.544      10.8         M6
M8               mesh       H         1.6        8.0          M7
M9               mesh, pins V         1.6        8.0          M8
================ ========== ========= ========== ============ ================

* VDD and VSS alternate within each pitch. The M5 to M7 straps run over
  logic and banks alike. Over a bank, the M5 straps cross its M4 supply
  stripes and are joined to them at every crossing, about 870 vias per net
  and bank.
* The straps take about 14% of the M5 tracks and 12 to 14% of the M6 and M7
  tracks. M8 and M9 carry no signals. The M5 pitch is half that of M6,
  because the rails' drop between via stacks set the worst drop (run
  place-7).
* The via arrays between M6 and M7 use a cut pitch of 78 nm and those between
  M8 and M9 one of 114 nm, because the default arrays break the V6 and V8
  spacing rules.

Feed points
~~~~~~~~~~~

The chip feeds the block from its bump array through the M9 straps. We plan
bumps on a 25 um checkerboard over the die, VDD and VSS alternating, so that
the bumps of one rail stand 50 um apart along x and y. The lattice starts
19.24 um from the die's corner, which centres its 17 x 17 sites on the die.
Each bump has a 16 um pad, which covers two M9 straps of its own rail (one
every 8 um). The feed points for the IR-drop analysis are therefore the
centrelines of those straps at the bump's height: 274 points on VDD and 270
on VSS.

The power budget behind this choice:

* The 32 banks are counted at 5 mW each, 160 mW in all.
* The placed logic drew 56 mW at the typical corner with a toggle rate of 0.1
  and no clock tree. Allowing for the tree, we take 100 mW.
* That gives about 260 mW, 1.4 W/mm2 over the core, and 0.37 A per rail.

At 1.6 W/mm2 and a 50 um bump pitch, feeding a single point per bump has read
about 2.7% of drop on ASAP7 grids, and feeding the straps under a 16 um pad
about 1.3%. We keep the second arrangement.

A static analysis of the placed design with these feed points (run place-7)
drew 116 mW at the typical corner, with a toggle rate of 0.1, the SRAM's own
power model and no clock tree. The worst drop was 6.0 mV on VDD and 5.9 mV on
VSS (0.85%), at a cluster of clock gates. Scaled to the 260 mW budget that is
about 1.9%, inside the 3% (21 mV) limit of each rail. The figure is an
estimate until the routed layout is analysed with the workload's activity.

Clock structure
---------------

``clk`` is distributed by a tree that the clock tree stage builds by script
from the floorplan (``flow/clock_tree.tcl``). The script finds the banks, the
band and the channels by query, places and fixes the upper levels, groups the
registers, and leaves only the levels nearest the registers to the tree
builder. ``pclk`` keeps a small tree of its own from the builder.

Levels
~~~~~~

==================== ======================================================= ===========
level                place                                                   cells
==================== ======================================================= ===========
root                 top of column 4's channel, the channel nearest the      1
                     ``clk`` pin (x 246.4 um); there is no row under the pin
trunk                down column 4's channel on M7 with one repeater         1
                     halfway, then west on M6 to the foot in the middle of
                     the band at the middle of the die (about 240 um)
foot                 the trunk's end; drives the registers' side and the     1
                     south bank lines
foot levels          two buffers beside the foot, on the registers' side     2
                     only
spine halves,        x 110.70 and 327.78 um, then 56.43, 164.97, 273.51 and   2, 4, 8
quarters, columns    382.05 um, then under each channel's middle
taps                 band: middles of the band's upper and lower halves, 25   16 and 16,
                     um from the column buffer; channels: at the band's edge  and 5
                     in each channel, the first cell of the channel line; a   beside
                     tap with more than 12 loads gets further taps beside it  them
channel repeaters    one in the middle of each channel line                  16
gates, copies and    beside their tap in the band; at the centroid of their  142 gates
distribution buffers registers in a channel                                   and copies,
                                                                              26 buffers
leaf levels          built by the tree builder below each gate, copy and     1,174 and
                     distribution buffer, then padded to one depth           131
north bank feed      a line buffer two rows below the root, then one on the  3
                     top row in the channels of columns 2 and 5, over the
                     north bank row on M6 and M7
north bank gates     a copy of each column's bank gate at the top of its     8, and 37
                     channel, then delay cells that bring the lead into the  delay cells
                     bank window
south bank lines     the foot drives a line buffer in each half of the band, 2, 8, 8
                     which drives one at the foot of each channel; a
                     repeater halfway down the channel drives the bank gate
                     at its south end
==================== ======================================================= ===========

Every tap is 190 um of spine from the foot (108.5 + 54.3 + 27.1), so the
register side of the tree has the same wire length to every column. Every
``clk`` register has 13 cells between the ``clk`` pin and its clock pin, 4 of
them below its tap. The nets above the leaves carry double spacing at the
least width. The router keeps a wider rule only at a width of the layer's
width table (0.12 um on M4 and M5, 0.16 um on M6 and M7), and at that width
the lines lead the banks by far more on the flow's extraction, but the kit's
extraction rules hold one width a layer, so sign-off reads a wide line with
the resistance of the least width (runs ndr-1 and tree-3). The lines stay at
the least width, where the flow and sign-off agree.

Register groups
~~~~~~~~~~~~~~~

Every ``clk`` register belongs to one group, given by its clock gate (or
none), its column (nearest channel middle) and its place: the band's upper
or lower half, or the north or south channel.

* A gate whose registers fall in more than one group, every lane gate among
  them, gets one copy for each further group, named after it with the
  group's column and place (``_clone_3_upper``). A copy takes the gate's
  enable and test enable, so the copies are the same function. Sign-off's
  equivalence check proves the routed netlist with its copies; ``make equiv``
  folds each copy into its gate first (``scripts/fold_gate_copies.py``, which
  fails unless the copy's enable, test enable and clock come from the gate's
  through buffers and inverters alone), since its checker pairs no register
  behind a copy. The gate itself keeps its
  largest group. The 81 gates of the RTL have 61 copies.
* The ungated registers of each group hang from a distribution buffer
  (``clk_dist_*``, ``BUFx6f``), which takes the place that a gate takes for
  gated ones.
* A band group of fewer than 48 registers joins the other half's group of
  the same gate and column, and a group of more than 1,024 registers is
  halved across its longer side.
* Gates and copies are sized by the registers that they serve (``ICGx1`` up
  to 64, ``ICGx2`` up to 256, ``ICGx3`` above). The builder takes ``BUFx4f``
  to ``BUFx8``, clusters of up to 48 registers and 80 um, and twice its
  default slew aim, so that a leaf buffer drives more registers.

Equal depth and balance
~~~~~~~~~~~~~~~~~~~~~~~

The builder gives each net the levels that its spread and fanout need (one
to three). Each net then gets level buffers (``BUFx2``) after its gate until
every register has the same number of cells below its tap, the channel
repeater counted. The nets are then balanced at SS and FF: a net's offset is
the larger of its mean arrival's distances from the mean over all registers
at the two corners. A net more than 6 ps off (2 ps for a net that clocks a
port register of the ``clk`` port groups) tries every size of the balance
lists on each of its level buffers, on each level of the builder's buffers
below them down to the first level of more than one (all of a level one
size) and on its gate or distribution buffer, and keeps the one change that
brings it nearest; where no one change brings it within its tolerance, it
tries every pair of changes on two of those groups. The tree is timed again
and the next round starts. A weaker cell is not always slower, since a
stronger one loads the cell above it more. Level buffers and single builder
buffers may become delay cells (``HB1xp67`` to ``HB4xp67``); buffers that
drive registers keep to the builder's sizes. No port group has a planned
lead. The clock tree stage balances on the placement estimate, and each ECO
round balances again on the extracted wires before it repairs timing. The
2 ps of the port nets hold each port group at the mean, where 6 ps for each
of its nets alone left the west inputs 8.8 ps early (run tree-3).

Banks
~~~~~

The north bank clock pins lie along the top edge beside the root. Their
gates (copies of each column's bank gate) stand at the top of each channel
and are fed from the root along that edge, so the north banks take no trip
through the band. A path of a few cells near the root leads the registers by
far more than the bank window allows (over 200 ps at SS), so the clock tree
stage adds delay cells after each north gate until its lead over the mean at
SS is within 10 ps of 125 ps on the placement estimate (Bank window). The
south bank gates stand at the south ends of the channels, at the far end of
a line from the foot. The south path has four cells after the foot against
the registers' ten, and about 450 um of wire against 215 um, so its lead comes
from the foot levels, which only the registers pass.

Port groups
~~~~~~~~~~~

Every port group's registers are planned at the mean ``clk`` arrival, at SS
and at FF, and the port budgets count from that mean. The first round's lead
of the west input registers (25 ps at SS) shrank to 16 ps at FF, since cells
made it, and took most of the 35 ps skew target; without it the west inputs'
hold at FF is met by repair. The nets that clock the port registers of the
``clk`` port groups are balanced to 2 ps (Equal depth and balance). Measured
on the layout of run signoff-11 (``make ports``, flow extraction):

================== ========== ============== ============== =============== ===============
group              planned    setup / hold   setup / hold   offset from     offset from
                   offset     func SS (ps)   func FF (ps)   mean, SS (ps)   mean, FF (ps)
================== ========== ============== ============== =============== ===============
west inputs        0          130.0 / 40.7   256.7 / 16.0   0.0             -2.8
``tie_ready``      0          106.2 / 191.2  206.7 / 101.8  -0.2            -0.1
ftie outputs       0          147.8 / 108.0  263.4 / 51.7   +1.2            -0.8
win outputs        0          135.0 / 123.5  256.6 / 62.0   +0.6            -1.0
east ready inputs  0          30.5 / 31.6    183.9 / 9.0    -0.9            -1.2
``scan_in``        0          117.5 / 36.8   272.4 / 16.3   +0.2            0.0
``scan_out``       0          166.2 / 129.8  298.4 / 57.3   -0.6            +1.7
resets (``clk``)   0          160.9 / --     426.8 / --     -2.4            -2.9
================== ========== ============== ============== =============== ===============

With each net held only to 6 ps, the west input group stood at -8.8 ps at SS
and -6.7 ps at FF in run signoff-9, all three of its nets on the early side.

Bank window
~~~~~~~~~~~

The bank's timing view gives 218 ps from clock to read data at every corner,
and 50 ps of setup and hold at its inputs. The lead of a bank clock pin over
the registers of its column is bounded from both sides:

* Bank input hold. The registers that drive a bank's inputs stand beside its
  pins, so the data path is the register's clock-to-output and its output
  inverter (about 30 ps at FF) and a short wire. With the bank's 50 ps of hold,
  8 ps of uncertainty, the hold margin of repair (8 ps) and the gap between the
  flow's extraction and sign-off's on these paths (11 ps in the first round),
  a lead of about 47 ps is the least that needs no hold buffer. The target is
  at least 65 ps at FF, in every column, which leaves room for the skew inside
  a column's registers.
* Read capture hold. Read data leaves the bank 218 ps after its clock at
  every corner and reaches its capture register in the band after at least
  the crossbar's read mux. With the register's hold and 8 ps of uncertainty,
  a lead above about 175 ps (north banks) or 190 ps (south banks) leaves less
  than 20 ps of hold. Because the bank's delay does not scale with the
  corner, this bound is the same at SS, TT and FF, and it binds at SS, where
  the lead is largest.

A path of cells scales from FF to SS by about 1.8, as the register tree does
(mean register arrival 433 ps at SS and 239 ps at FF in signoff-7), so the
lead at SS is about 1.8 times the lead at FF. The window is then a lead of 65
to 97 ps at FF, or 117 to 175 ps at SS. The bank paths aim at 145 ps at SS
(about 80 ps at FF), the middle of the window, for every column:

====== ============================= ============== ==============
column bank path                     planned lead   planned lead
                                     SS (ps)        FF (ps)
====== ============================= ============== ==============
0 to 7 north, from the root          145            80
0 to 7 south, from the trunk's foot  145 at most    80 at most
====== ============================= ============== ==============

The clock tree stage reaches the plan by cells. A bank path whose lead at SS
on the placement estimate exceeds 145 ps by more than 10 ps gets delay cells
after its gate (a ``BUFx6f`` that drives the two clock pins, then ``HB2xp67``
cells ahead of it), one a round, where they switch only while the bank is
enabled. A south path has more wire than cells after the foot and comes out
below the plan; it gets no cells, and its lead is what the topology gives.

As built, the north paths aim at 125 ps at SS: at 145 ps a trial read 0.24 ps
short of read capture hold at SS at sign-off (run tree-3, trial d1), since
the registers came later on the routed layout than on the estimate. The
banks' least lead over their own input registers came out at 105.5 to 120.1
ps at SS and 43.3 to 50.2 ps at FF by column in run signoff-11 (mean leads
62.2 to 69.0 ps at FF), short of the 65 ps target at FF; the bank input hold
is met with no hold buffer, with the gap of 4 ps that hold repair counts
there.

Long lines
~~~~~~~~~~

A line of length L on single-width M6 or M7 (r about 12 ohm/um, c about
0.2 fF/um) has a wire delay of about 0.38 r c L squared, 52 ps for the 240 um
trunk. One repeater in its middle halves the wire term (0.19 r c L squared)
and adds a buffer's delay (about 12 ps at FF and 22 ps at SS for ``BUFx16f``
at that load), so repeating pays at FF above about 160 um and at SS above
about 220 um. The 215 um south channel lines get one repeater. The trunk
(240 um) gains a few ps at FF and nothing at SS on its own, but the root also
drives the north feed, and a repeater halfway down the trunk takes that load
off it: the mean register arrival fell by 14 ps at SS (run tree-3, trials f1
and f4). The north lines (108 um from each line buffer) and the spine
segments (at most 108 um) stay unrepeated. The placement and global route
estimates price these lines by the layer values of ``flow/clock_rc.tcl``,
fitted to the flow's extraction (run estimate-1).

Clock power and buffer budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 2.0 target is a clock network of at most 5.836 mW at TT with the
workload's activity, and at most 1,400 tree buffers. Signoff-7 measured
6.636 mW and 1,661 buffers. The budget by component, each with its lever:

================================ ========= ======== ==================================================
component                        signoff-7 budget   lever
                                 (mW)      (mW)
================================ ========= ======== ==================================================
clock wires                      2.114     1.95     north banks fed along the top edge (about 1.2 mm
                                                    of bank line instead of 3.4 mm)
tree buffers and inverters       3.423     2.70     the smaller sizing of trial P3 above the gates,
                                                    larger leaf clusters, fewer copies
clock gates and copies           0.226     0.20     a copy only where its group exceeds a leaf cluster
tree input pins                  0.873     0.75     fewer and smaller buffers
bank paths (delay after gate)    in above  0.05     placed after the bank gates
total                            6.636     5.65
================================ ========= ======== ==================================================

================================ ========= ========
level                            signoff-7 budget
================================ ========= ========
root, foot, spine, column        15        15
taps (band and channel)          20        36
channel repeaters                16        16
bank lines and delay cells       11        45
distribution and level buffers   154       150
leaf levels of the tree builder  1,445     1,130
total                            1,661     1,392
================================ ========= ========

As built in run signoff-11 (``make clock-power`` and the clock report), the
network took 5.616 mW at TT: tree buffers 2.800 mW, gates and copies
0.171 mW, wires 1.923 mW, tree input pins 0.722 mW. It had 1,461 buffers:
root, trunk, foot levels, spine and columns 19; taps 37; channel repeaters
16; bank lines and delay cells 58; distribution and level buffers 157; the
builder's levels 1,174. The power target is met. The buffer count misses
1,400 by 61, in the builder's levels (1,174 against 1,130), whose leaf
buffers drive about 18 registers each, and in the bank delay cells; a
larger slew aim for the builder took it from 1,557 to 1,461 and then hardly
moved it (run tree-3, trials i3, i4 and j1).

Hold
~~~~

Hold is repaired on extracted wires only, in the ECO stage and in a second
ECO round on its result, at SS, TT and FF, to 8 ps: sign-off's 5 ps plus the
gap between the flow's extraction and sign-off's on register-to-register
paths, up to 2.8 ps at FF (a 7 ps margin gave +4.2 ps at sign-off in trial
tree-17a, runs/tree-2.rst). Hold repair keeps the ECO stage's setup margin of
20 ps; with its default of 0 it took the flow's setup from +31 to +16 ps.
Two endpoint classes read lower at sign-off on the designed tree, and hold
repair counts their gap as extra uncertainty at their clock pins: the bank
inputs (4 ps) and the registers behind input ports (5 ps), measured on the
second round's single-width lines with the same constraints on both
extractions (up to 3.6 and 4.7 ps, run tree-3); on the first round's lines
the gaps were 11 and 8 ps. The port budgets count from the
register nearest the mean clock arrival, which the SDC picks when it is read;
the ECO and global route stages read it again once their wires are known,
since read at load without wires it picked another register than sign-off
does, and scan-input hold read 7 to 13 ps lower at sign-off than in the flow
(tree-17a). The first round's placement and global routing estimates put
the bank clock pins up to 90 ps away from where the routed bank lines put
them, so repair at those stages padded the bank inputs for nothing (4,660
buffers in trial tree-5); the estimates are now fitted (Long lines), but
hold is still repaired on extracted wires only. The repair pads only the ends that miss the margin;
by default it also padded ends that met it narrowly, which accounted for most
of the 5,500 buffers of route-3's global route stage. ``make hold-buffers``
counts the hold buffers of a layout by the endpoints that they serve
(release 1.0's layouts, and release 2.0's in runs signoff-5, signoff-7,
signoff-9 and signoff-11):

=============================== ============ ============ ============ ============ ============ ============
endpoints served                route-3      route-6      signoff-5    signoff-7    signoff-9    signoff-11
=============================== ============ ============ ============ ============ ============ ============
scan inputs                     8,270        84           73           41           26           18
bank inputs                     2,125        0            1,279        1,484        0            0
data inputs from ``tie_data``   853          426          269          281          374          415
other data inputs               1,168        599          18           21           6            6
output ports                    0            57           0            0            0            0
mixed and logic                 300          6            3            0            0            0
all hold buffers                12,716       1,172        1,642        1,827        406          439
=============================== ============ ============ ============ ============ ============ ============

The causes, and what was done at each:

* Scan inputs. A chain link has no logic, and at FF the 5% derate on the part
  of the tree that two neighbours do not share costs about as much as the
  flop's own delay. The chains are stitched again along the tree once it is
  built (Scan), so that most links join flops of one leaf net.
* Bank inputs. The lead was too short at FF: 65 to 75 ps in route-6, made by
  latency offsets that delayed every other register; 25 to 45 ps on release
  2.0's first tree, with an 11 ps gap of sign-off's extraction counted in
  repair. The second round's foot levels give 43.3 to 50.2 ps (signoff-11),
  and with the gap measured again at 4 ps no bank input needs a hold buffer
  (signoff-9 and signoff-11).
* ``tie_data``. The input registers' late arrival at FF, under the OCV derate,
  stands after the reference register's early one, so the input's hold from
  the mean arrival needs padding; the gap of sign-off's extraction (5 ps) is
  counted in repair.
* Other data inputs. Register pairs without logic between them on branches
  that part high in the tree, as the scan links were. Their count moved from
  layout to layout with the share of cells that setup repair takes to SLVT
  (92 in route-4, 599 in route-6); on release 2.0's shallower tree they need 18.

Routing
-------

Signals route on M2 to M7 and the clock on M4 to M7. M8 and M9 carry only the
supply mesh. The global router's capacity is cut by 25% on M2 to M7 and by
50% on M2, whose tracks the M1 pins and the rail vias partly block.

============================= ===================================================
figure (run route-3)          value
============================= ===================================================
global route                  5 gcell edges over their adjusted capacity, all with
                              free tracks, so no edge over its real capacity
detailed route                0 violations, 710 mm of wire
ECO stage                     2,124 nets routed again, 0 violations
============================= ===================================================

The map of global routing congestion is doc/jtf_congestion.png, the routed
layout doc/jtf_routed.png. The map comes from a second global route of the
same placement with the same layers and adjustments, made where the picture is
drawn. The banks read full on it because their obstructions take the lower
layers' capacity over them.

The ECO stage times the routed database with the detailed route stage's
extraction, because extracting it again would drop the router's patches from
the database that goes on, and repairs what is left. Cells that repair
neither adds nor resizes are locked, every net of a new or changed
cell loses its wires, and the router takes those nets again from an
incremental global route. A second ECO round (``eco_second``) repeats this on
the first round's result and extraction, since the first round's hold
buffers are timed on estimated wires until they are routed. The final stage fills every gap in the rows with
fillers and decaps of the neighbouring threshold, and writes the DEF, the
netlist and the GDS. The kit has no layout of the bank, so the GDS holds it
as an empty cell, and sign-off takes it as its LEF pins.

Scan
----

Every flop of the netlist is a ``DFFHQN`` type, and the scan swap stage
replaces each one by the ``SDFH`` cell of the same size and threshold under the
same name. The chains are stitched after global placement, so that placement
and its repair see them, and stitched again after the clock tree is built:

* chains 0 to 14 hold the ``clk`` flops, split by x position into fifteen
  strips of equal count from west to east, and chain 15 holds the ``pclk``
  flops,
* after global placement each chain runs from its ``scan_in`` pin down the
  west half of its strip and back up the east half to a buffer that drives its
  ``scan_out`` pin, which replaces the RTL's tie cell,
* after the tree each chain keeps its flops and ports, and visits the branches
  of the tree depth first from its ``scan_in`` pin, taking the nearest branch
  or flop first, except that at each level the branch or flop nearest the
  chain's ``scan_out`` pin is kept for last, so that the chain ends beside its
  pin. The walk starts at the band's upper edge below the ``scan_in`` pin, so
  that the register behind the pin takes a band group's clock, near the mean,
  as sign-off's port register rule asks (within 40 ps); started at the pin,
  a chain began in a north channel group, 44.5 ps after the mean (signoff-6).
  In run route-6, 15,948 of the 17,782 links (90%) join two flops of one
  leaf net, and most of the rest join sibling leaves. Before the last branch
  was kept for last, chain 1 ended across the die from its pin, and the tree
  stage's setup repair resized 31,635 cells for that link and took the SLVT
  share from 4% to 20% (runs/tree-2.rst),
* a synchronizer's first stage (a flop whose D comes from a reset port or from
  a flop of the other clock) never ends a chain. Where the order would end on
  one, the nearest flop before it moves to the end.

``SDFH`` has only an inverted output, so every link of a chain inverts, and
the path to a ``scan_out`` pin may hold inverters that timing repair put there.
``make scan-check`` traces every chain in the final netlist and shifts a
pattern through it.

Bus plan
--------

Every bus between the west port, the banks, the lanes and the east port is
listed below with its registers (stations), the region in which each station
is placed, the layers that its wires take and its repeaters. Horizontal runs
take M4 and M6, vertical runs M5 and M7, and the lower layers carry the short
connections near the cells. A hop longer than 150 um gets a repeater at
least every 150 um, after the placed trial of the repeater record
(runs/repeater-trial.rst), which gives 50 to 66 ps per 100 um at SS.

================ ============= =============================== ================================= ============== ===========
bus              width         path and stations               placed                            layers         repeaters
================ ============= =============================== ================================= ============== ===========
record in        128 + valid   west pins to the input register input register within 20 um of    M2 to M5,      none
                 and ready                                     the west edge                     short wires
write, band      175 (4 x 39   input register, encoder,        encoder and both stations within  M4, M6         on the hop
                 data, 11      station 1, station 2 at the     one column pitch of the middle                   to the
                 address, 8    middle of the band                                                               encoder
                 strobes)
write, banks     175 to each   station 2 to the bank input     bank input registers in their     M6, then M5    on every
                 column        registers beside the SRAM pins  bank's channel                    and M7         hop
read address     11 + 4        sequencer request, column       column registers in the band,     M4 and M6,     on hops
                 enables, per  read address register, bank     between their column and the      then M3, M5    over 150 um
                 column        input register                  sequencer                         and M7
bank read        39 per bank   SRAM read data (lowest 68 um    capture registers under their     M4, then M3,   on hops
                               of the bank) to the capture     column, in the band or beside     M5 and M7      over 150 um
                               register with the pair mux      the read pins
column read      8 x 39        capture, column register        column registers and band         M4 and M6, M3  on hops
                               (north or south pair), band     stations in the band between      and M5 across  over 150 um
                               station, lane select register   their column and the lane         the band
                                                               select, lane select within one
                                                               column pitch of the middle
lane out         16 + tag per  lane output register, east      lane output registers in the      M4, M6         none
                 lane          station                         band, east station between them
                                                               and the east edge
east out         128, 64 and   FIFO output registers at the    within 20 um of the east edge     M2 to M4,      none
                 valid, ready  east pins                                                         short wires
================ ============= =============================== ================================= ============== ===========

The regions are derived from the floorplan sizes. The edge reach of 20 um is
twice the offset of the west input block (``WEST_INPUT_OFFSET``), and a
column pitch is two banks and a channel (54.27 um). A register lies between
its column and a group when its x lies between the column's span and the
group's span. Every region other than the channel and the read capture's lies
in the band. The read capture may also stand in the mouth of its column's
channels, beside the read data pins, which lie within 68 um of the bank edge
that faces the band: in run route-6 the placer put 36 of column 4's capture
registers up to 15 um into those mouths, next to their pins.

The placement follows the plan because four groups are placed by query
before global placement: the bank input registers beside their pins, the
second write station at the middle of the band, the west input register
beside the west pins and the east FIFO output registers beside the east pins.
The two port blocks are held while placement repair runs, and move only to
legalize. The rest is left to the placer. Placement repair puts a repeater on
every wire longer than 120 um and sizes the repeaters for timing, mostly
``INVx1`` to ``BUFx6f``, smaller than the trial's ``BUFx8`` to ``BUFx12f``.

Repair does not count a slew buffer's net as long when its loads lie close
together, and such nets left 20 write-bus hops with a stretch of up to
159.7 um. The placement stage therefore places the last repeaters itself,
after repair and legalization, on the placement that the check reads:

* It follows every net from a station register (``BUS_STATION_CELLS``) or a
  bank's read data through logic to the next register, and measures each
  load's distance from its driver as the check does.
* Each load farther than 150 um gets a ``BUFx4f`` halfway along the route to
  it, at the bend point that lies beside the banks rather than on them. Far
  loads within 15 um of each other share one repeater, so loads in two
  channels get one each.
* Only the new repeaters are legalized, with every other cell locked, so no
  other stretch changes.
* The repeaters are then fixed, which keeps every later legalization from
  moving them, and marked with ``set_dont_touch``, which keeps repair from
  sizing or removing them. Their nets stay free, so setup and hold repair can
  still buffer or pad behind them.

On the current netlist this places five repeaters on three nets, and the
longest stretch falls to 137.0 um. The five keep their cell, place and nets
through the clock tree, routing and both ECO rounds (run bus-2).

The CI check (``make check-floorplan``) holds the placed design to the table.
It finds each station by register name and checks its count and region. It
then follows every bit from one station to the next through buffers and
logic, and on every hop longer than 150 um no cell may lie farther than
150 um (Manhattan, centre to centre) from the cell that drives it.

The router chooses the layer of each wire by its direction and length, and
the flow gives no bus a layer range of its own, because the router takes one
range for all signals and one for clocks. The layers in the table are
therefore those measured on the routed layout by ``make bus-lengths``, which
gives each bus's wire length by layer and its longest bit. Setup was met with
the router's choice (run route-3, runs/busplan-1.rst).

Release 1.1
-----------

Release 1.1 added the saturation count as a functional ECO on release 1.0's
routed database. Its patches, ECO stages and sign-off configuration stay in
release 1.1's commit (d115fa6), from which it is rebuilt; from release 2.0 on
the count is part of the RTL, and the layout is built from that RTL.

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

Clock structure plan
--------------------

The tree is built in the clock tree stage. The floorplan fixes where its
sources and loads are.

* ``clk`` enters at the middle of the north edge, above the back-to-back banks
  of columns 3 and 4, and reaches the band over the north row. The trunk runs
  down over the banks on M7 to the middle of the band and splits along the
  band on M6, east and west.
* Each column's clock gates (``u_port_gate``, ``u_sram_gate`` and
  ``u_station_gate`` under ``u_xbar``) sit in the middle of the band under
  their column (column 0's under column 1 in run place-7), and their branches
  run up and down the channels on M5 and M7. The SRAM clock pins are at the
  far ends of the channels, about 200 um from the gates, next to the address
  pins and the bank input registers.
* The SRAM clock must reach the bank ahead of the bank input registers, which
  gives the hold margin at the SRAM inputs (50 ps, derated) without thousands
  of delay buffers. The plan's 25 to 45 ps proved short at FF; the lead as
  built is given under Clock tree.
* Each lane has one clock gate with about 4,200 registers behind it, and the
  tree builder must split that branch into clusters.
* Clock wires are estimated with M5's resistance and are routed on M4 to M7,
  with double width and spacing on the trunk.
* ``pclk`` drives about 430 registers of the APB register file and gets a
  small tree of its own.

Clock tree
----------

The tree is built after detailed placement from LVT buffers, ``BUFx4f`` to
``BUFx12f`` with a ``BUFx16f`` at the root. Clock wires are estimated with
M5's resistance, and the skew of the tree is bounded to 30 ps. The SDC is then
read again, which propagates the clocks and moves the port budgets onto the
tree's mean arrival, and timing is repaired: setup at SS, hold at SS and FF
with 5 ps of margin.

SRAM lead
~~~~~~~~~

The plan joins each column's bank gate to the tree by hand, one buffer level
nearer the root. We build the lead with the tree instead: every bank clock pin
gets a clock latency of -130 ps before the tree is built, and the tree builder
turns it into skew. The lead is made of cell and wire delay, so it shrinks at
the fast corner to about half, and the fast corner is where the hold of the
SRAM inputs binds (50 ps in the bank's view, plus 8 ps of uncertainty and the
derate on the branches). A lead of 80 ps at SS gave 46 to 48 ps at FF (run
route-3), which left about 2,100 hold buffers ahead of the bank inputs. At
130 ps the lead is 65 to 75 ps at FF, and no buffer is left ahead of a bank
input (run route-6). The
bank inputs' setup loses the same lead, but a channel register drives its
bank through one inverter and keeps more than 400 ps.

Input port registers
~~~~~~~~~~~~~~~~~~~~

A data input may change at the mean clock arrival (the specification's
minimum input delay is zero), and the west input registers sit behind their
own clock gate at the far west end of the tree, where they arrive after the
mean at FF. The registers that an input port reaches through buffers alone
(the 128 record bits) therefore get a latency of -25 ps before the tree is
built, the same way as the banks. Sign-off allows a port register 5% of the
period (40 ps) from the mean at every corner, and a lead of 50 ps gave 45 ps
at SS (run route-4), so the lead stays at 25 ps (24 ps at SS in run route-6).

Arrival by group on the routed layout of run route-6 at the ECO stage, late
at SS and early at FF:

======================== ===== ======= ======= ======= =======
group                    pins  SS mean SS skew FF mean FF skew
======================== ===== ======= ======= ======= =======
band registers           15636 647 ps  35 ps   339 ps  20 ps
channel registers        1729  639 ps  31 ps   339 ps  27 ps
bank clock pins          32    503 ps  8 ps    267 ps  9 ps
``pclk`` registers       433   224 ps  7 ps    116 ps  3 ps
======================== ===== ======= ======= ======= =======

In every column the bank clock pins lead the channel registers by 131 to
142 ps at SS and by 67 to 75 ps on average at FF (65 ps at the least).
``scripts/clock_report.tcl`` writes these tables at every stage from the tree
on.

* ``clk`` has 17,397 sinks and 2,136 tree buffers in 14 to 26 levels. The
  lane gates, each with about 4,200 registers behind it, are reached well
  before their registers, and the ungated registers wait for them.
* ``pclk`` has 433 sinks and 27 buffers in five levels.
* Timing repair at placement takes the buffer off ports whose logic can drive
  the pin itself. The clock tree stage puts a buffer on every port whose net
  meets a cell other than a buffer or inverter, and keeps it.

Hold
~~~~

Hold is repaired at the clock tree, global route and ECO stages to 5 ps of
margin at SS and FF. The repair pads only the ends that miss that margin; by
default it also padded ends that met it narrowly, which accounted for most of
the 5,500 buffers of route-3's global route stage. ``make hold-buffers``
counts the hold buffers of a layout by the endpoints that they serve:

=============================== ============ ============
endpoints served                route-3      route-6
=============================== ============ ============
scan inputs                     8,270        84
bank inputs                     2,125        0
data inputs from ``tie_data``   853          426
other data inputs               1,168        599
output ports                    0            57
mixed and logic                 300          6
all hold buffers                12,716       1,172
=============================== ============ ============

The causes, and what was done at each:

* Scan inputs. A chain link has no logic, and at FF the 5% derate on the part
  of the tree that two neighbours do not share costs about as much as the
  flop's own delay. The chains are stitched again along the tree once it is
  built (Scan), so that 90% of the links join flops of one leaf net.
* Bank inputs. The lead was too short at FF (SRAM lead).
* ``tie_data``. The input registers arrive after the mean at FF (Input port
  registers). The lead that the port skew rule allows halves the buffers but
  leaves about three a bit.
* Other data inputs. Register pairs without logic between them on branches
  that part high in the tree, as the scan links were. Their count moves from
  layout to layout with the share of cells that setup repair takes to SLVT
  (92 in route-4, 599 in route-6), and was not worked further.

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
incremental global route. The final stage fills every gap in the rows with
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
  or flop first. In run route-6, 15,948 of the 17,782 links (90%) join two
  flops of one leaf net, and most of the rest join sibling leaves,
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
every wire longer than 120 um, which keeps each stretch under the plan's
150 um after legalization (at 135 um, four stretches still reached 153.7 um,
run route-6). It sizes the repeaters for timing, mostly ``INVx1`` to
``BUFx6f``, smaller than the trial's ``BUFx8`` to ``BUFx12f``.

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

Release 1.1 ECO
---------------

Release 1.1 is made as a functional ECO on the routed database of release 1.0,
so that the blocks around Spiraea-JTF keep its pins, outline and placement. The
release's RTL and scripts are kept as they are, and ``make`` still rebuilds the
release database; the ECO stages start from it (``eco.mk``, ``flow/eco_*.tcl``).
Release 1.0 holds no spare cells, so every layer changes: this is an all-layer
ECO, and a metal-only change is not possible on that layout.

* The patched RTL (``eco/rtl.patch``) is synthesized as the release is. No
  synthesis run keeps its structure under a change: 8,575 of the 19,910 register,
  clock gate, macro and output endpoints come out in another structure. The patch
  is therefore found by function. ``scripts/eco_cones.py`` simulates both
  netlists on 65,536 random patterns, with every register output and input port
  taking the same values in both, and takes every endpoint whose values differ
  or which is new. That gives the 40 new registers and ``prdata[17:0]`` and
  ``pslverr``, whose read decode is combinational. The final equivalence check of
  the ECO netlist against the patched synthesis proves what the random patterns
  only suggest.
* The patch stage (``flow/eco_patch.tcl``) copies the patched synthesis's cone of
  each of those endpoints into the database, from the release's register outputs
  and input port buffers up to the register inputs and the output port buffers.
  An inverting port buffer gets a new inverter beside it. The release gates of
  the old cones that are left without load are removed with their nets.
* Fillers and decaps leave for the placement and return in the final stage,
  each under its own name and in its own place unless a new cell covers it. The
  sign-off's placement check does not count fillers or decaps as start cells:
  the ones that new cells cover are neither put back nor reported.
* New cells start at the centre of their placed neighbours and are legalized
  with every release cell locked. Each new register takes the scan twin of its
  flop and joins a leaf net of its own clock or clock gate: the leaf whose sinks
  lie nearest its data, with at most two new registers on one leaf. It is
  stitched into a chain between two registers of that leaf, so the 16 chains
  keep their clocks and their ends.
* The repair stage (``flow/eco_repair.tcl``) repairs slew, setup and hold on the
  extracted layout as the release's ECO stage does, with the release cells
  locked, so that only the patch's cells and what repair adds are sized or moved.
  The nets of every new or changed cell and every net whose pins changed are
  routed again from an incremental global route.
* ``signoff/jtf_eco.frozen.toml`` names each release cell that the stages remove
  or resize, written by ``scripts/eco_except.py`` from the stages' change lists,
  and ``make eco-except`` checks it against the lists of each rebuild.

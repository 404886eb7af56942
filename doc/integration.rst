Spiraea-JTF integration notes
=============================

Spiraea-JTF is handed to chip integration as one flat hard block, a square of
438.48 um on ASAP7, and the acquisition ASIC places four copies of it, one per
input channel. Each copy takes the TIE record from its edge-timing block on
the west edge, sends the filtered record and the window results to the memory
controller on the east edge, and is configured over APB from the north. It
has one supply (``VDD``, ``VSS``), fed from bumps straight onto its top metal,
and two asynchronous clocks.

The ports and registers are specified in the interface specification, and the
floorplan and pin order in the physical design notes. The views described here
are those of release 2.0's layout (run signoff-11) unless a run is named.

Release 2.0 keeps release 1.0's pins, pin order, outline, supplies and feed
points, and release 1.1's register map (``SATURATED`` at 0x07C, version 2 in
``ID``), so a chip that has placed release 1.0 or 1.1 takes release 2.0 without
a change to its floorplan or constraints. Its ``clk`` tree is new and shorter:
the four instances are balanced against the insertion delay below (Clock
insertion delay), which is about 160 ps less than release 1.1's at SS.

Views
-----

``make handoff`` writes the views into ``build/jtf/handoff/`` from the final
stage of the layout flow. Like the flow stages, it reruns only when the hash
of its inputs changes (the final database, DEF, GDS and netlist, both mode
SDCs, its scripts and the library lists). It fails where a written SDC fails
its check (see Constraints) or where the feed points of the sign-off
configuration no longer match the layout (see Power).

=================================================== =======================================
file                                                content
=================================================== =======================================
``jtf.gds``                                         layout, a copy of the final stage's GDS
``jtf.lef``                                         abstract with the outline, the signal
                                                    pins and ``VDD`` and ``VSS`` on M9,
                                                    every used layer blocked over the die
``jtf.v``                                           final netlist, without fillers, decaps
                                                    and taps
``jtf_ss.lib``, ``jtf_tt.lib``, ``jtf_ff.lib``      timing model of the functional mode,
                                                    one per corner
``jtf_ss.spef``, ``jtf_tt.spef``, ``jtf_ff.spef``   parasitics of the routed layout, one
                                                    per corner
``jtf_func_ss.sdc`` and so on, one for each mode    constraints of the functional and the
(``func``, ``shift``) and corner                    shift mode at that corner, with no
                                                    file sourced
=================================================== =======================================

Each timing model is written in a session of its own, with only that corner's
libraries loaded. With several corners loaded, every model would get the slow
corner's clock-to-output, which hides hold misses at the chip level. On the
signoff-11 layout, the rising clock-to-output arc of ``ftie_valid`` at the
smallest slew and load reads 583.8, 427.4 and 338.2 ps in the SS, TT and FF
models. The
models are written from the functional SDC with its ``set_driving_cell`` lines
removed, because the model would otherwise count the driving cell into every
arc of a port.

The slow model's setup and hold arcs carry the block's 5% derates, but its
clock-to-output arcs do not, and the other corners' models are written by the
same script. The chip must therefore apply its own cell derate to the models'
delay arcs, as to any cell, and no further derate to their checks. So
derated, the slow model came within 1 ps of flat timing of the block on the
same parasitics at the four stream port groups (run handoff-1).

The timing model leaves out the exceptions that name a ``-to``. In this SDC those
are the bounds between ``clk`` and ``pclk``, and no port has a path to or from
a register of the other clock, so nothing is lost at the boundary.

The platform's extraction rules hold a single RC model, so the three SPEF
files carry the same parasitics. They are written per corner so that a chip
session can read one file per scene.

The GDS holds each bank as an empty cell, because the kit has no layout of
``fakeram7_2048x39``. The chip's GDS merge must leave that cell empty, and LVS
takes the bank from its LEF pins, as the block's own sign-off does.

Corners and timing of the views, from the hand-off sessions on release 2.0's
layout (``make handoff`` from a clean checkout of commit 0631189), against the
whole sign-off run signoff-11 of the same checkout:

====== ============== ============= ============= ============= =============
corner conditions     setup slack,  hold slack,   setup slack,  hold slack,
                      hand-off      hand-off      sign-off      sign-off
====== ============== ============= ============= ============= =============
SS     0.63 V, 100 C  +23.7 ps      +21.4 ps      +30.8 ps      +20.9 ps
TT     0.70 V, 25 C   +134.3 ps     +14.2 ps      not judged    +13.6 ps
FF     0.77 V, 0 C    +183.6 ps     +8.2 ps       not judged    +7.0 ps
====== ============== ============= ============= ============= =============

The hand-off sessions time the block on the router's extraction, which is
also the hand-off SPEF, with the functional SDC less its driving cells, read
once the wires are extracted so that the port budgets count from the register
that sign-off picks. The hold figures above are those of paths that registers
and banks launch. Paths from input ports (``scan_in`` into the first register
of a chain, ``tie_data`` into the west input registers) read +2.0, +4.6 and
+2.8 ps at SS, TT and FF there (-9.5, -2.8 and -1.6 ps on signoff-9's
layout): without a driving cell the port switches with a zero slew, so these
paths are faster than under the project SDC, whose hold sign-off reads at
+7.0 ps or more; the six stand-alone SDCs keep the driving cells and give
the project SDC's port slacks.
The port hold times in the models come from these zero-slew edges, so they
are the stricter side for a chip that drives the ports through cells.
Release 1.0's views (run route-6) are described in the records of runs
handoff-1 and release-2.

Constraints
~~~~~~~~~~~

The project's mode SDCs count every port budget from the mean clock arrival
at the block's registers, through a procedure of the sign-off set-up that a
chip team does not have. ``make handoff`` therefore reads each mode SDC on the
routed layout and the corner's SPEF, in a plain OpenROAD session as the
sign-off command does, and writes the constraints out resolved, one file for
each mode and corner. The files source nothing and state their units (ps and
fF).

We keep every port delay with its ``-reference_pin`` spelled out, rather
than turning the mean arrival into a number:

* The timer then takes the reference register's early or late arrival as
  each check needs, so the file gives exactly the slacks of the project SDC.
* The budget stays tied to the block's clock tree. A chip team that extracts
  the block again, or times it with other derates, still gets the budget
  against the mean arrival, where a number would hold for our parasitics and
  derates only.

The register nearest the mean arrival is a different one at each corner,
which is why each corner has its own file. Each file names its reference
registers and the mean arrival of their clock in its first lines:

====== ================ ================= =================
corner ``clk``, func     ``clk``, shift    ``pclk``, both
====== ================ ================= =================
SS     438.8 ps         438.0 ps          193.6 ps
TT     327.3 ps         326.3 ps          143.4 ps
FF     264.9 ps         264.0 ps          115.5 ps
====== ================ ================= =================

The budget of 360 ps at SS thus lets ``tie_data`` arrive up to about 799 ps
after the ideal clock edge. In shift mode, with ``scan_en`` held high by case
analysis, the mean comes out about 1 ps earlier.

``make handoff`` checks every file in a fresh OpenSTA session with the
hand-off netlist, the corner's SPEF and the kit's Liberty alone. The file
must read without a message, and the setup and hold slack of all 443
signal ports must equal those of the project SDC on the same views within
0.01 ps. On release 2.0's layout every file passed that check.

Outline and pins
----------------

* The die is 438.48 um square with its origin at the lower left corner. The
  core is 434.16 um square, inset by 2.16 um on every side.
* The outline was fixed at RTL freeze and will not change.
* Every copy is placed unrotated and unmirrored (R0). A mirrored copy would
  move the north group to the south or swap the stream edges.
* The abstract blocks M1 to M9 over the whole die, so chip wires route around
  the block and end at its pins.

============ ======= ===== ============================ ========================
edge         layer   pins  span                         pins
============ ======= ===== ============================ ========================
west         M4      130   y = 188.27 to 250.19 um      ``tie_data``,
                                                        ``tie_valid``,
                                                        ``tie_ready``
east         M4      196   y = 172.43 to 266.03 um      ``win_*``, ``ftie_*``
north        M5      119   x = 16.62 to 422.03 um       APB, ``clk``, ``pclk``,
                                                        resets, scan
============ ======= ===== ============================ ========================

Side pins stand 0.48 um apart and north pins 0.192 um apart, all on tracks.
The order of every pin is given in the physical design notes, Pin order. The
west pins face the edge-timing block, which abuts.

Power
-----

``VDD`` and ``VSS`` are pins on the M9 mesh. Each rail has a 1.6 um strap
every 8 um across the die, and the two rails alternate, 4 um apart. The
abstract lists 55 ``VDD`` straps and 56 ``VSS`` straps. The banks take their
supply from the same grid, so the block has no other supply pin.

The block expects bumps on a 25 um checkerboard over the die, ``VDD`` and
``VSS`` alternating, with the lattice starting 19.24 um from the die's corner,
17 sites each way. Each 16 um pad covers two straps of its own rail wholly,
except in the bump columns at x = 44.24, 144.24, 244.24 and 344.24 um, where a
strap crosses the pad's edge and only one counts. The centrelines of the
covered straps at the bump's height are the feed points of the block's IR-drop
analysis (274 on ``VDD``, 270 on ``VSS``) and are listed in the sign-off
configuration. ``make feed-points`` writes that list from the bump plan and
the M9 straps of the final DEF, and ``make feed-points-check`` fails where the
list differs from what the layout gives. A different bump plan changes the
block's drop and must be analysed again. The power budget of about 260 mW per
copy is derived in the physical design notes, Feed points.

Clocks
------

==================== =========== ===================================================
clock                period      registers
==================== =========== ===================================================
``clk``              0.8 ns      main domain, 17,387 registers and 32 bank clock pins
``pclk``             10 ns       APB register file, 451 registers
==================== =========== ===================================================

* ``clk`` and ``pclk`` are asynchronous and need no phase relation. Every path
  between them ends at a two-flop synchronizer or at a register that loads
  after a synchronized level, and is bounded inside the block.
* The port budgets count from the mean clock arrival at the block's own
  registers, not from the clock pin. The chip's clock must therefore reach the
  pin earlier than the neighbours' registers by about the block's insertion
  delay (table under Views). The Liberty models carry that delay as clock tree path
  arcs.
* In shift mode both clocks run at 10 ns.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The four instances are balanced on the mean ``clk`` arrival at each block's
registers, from the ``clk`` pin, which sign-off gives at each corner (run
signoff-11):

====== =================== ===================== ======================
corner release 2.0          release 1.1 (eco-1)   bank clock pins, 2.0
====== =================== ===================== ======================
SS     442.7 ps             605.4 ps              331 to 361 ps
TT     330.9 ps             452.4 ps              not reported
FF     268.4 ps             365.9 ps              161 to 206 ps
====== =================== ===================== ======================

The bank clock pins' figures are the flow's own report on its extraction;
with the clock lines at the least width, sign-off's extraction read them
about 4 ps later at FF on a trial of the same structure (run tree-3, trial
e3). ``pclk``'s mean arrival is 199.0 ps at SS. A chip that balanced four
instances of release 1.1 must move their ``clk`` taps by the difference,
about 160 ps at SS.

Resets
------

``rst_n`` (main domain) and ``presetn`` (APB domain) are active low and may be
asserted and released at any time relative to either clock. Each enters a
two-flop synchronizer of its own clock. The path from each pin to its first
stage is bounded to one ``clk`` period inside the block, so the chip's reset
nets need no timing beyond reaching the pins.

* Each reset must stay low for at least five ``pclk`` periods (50 ns), with
  both clocks running. The length counts at the pins.
* ``presetn`` resets the APB domain and also holds the main domain's control
  in reset. All registers return to their reset values, a run in progress is
  lost and the east FIFOs are emptied. ``pready`` is low from the second
  ``pclk`` edge after ``presetn`` falls to the second after it rises
  (interface specification, Registers), so an APB access then waits.
* ``rst_n`` resets the main domain alone. The APB registers keep the
  configuration, ``BUSY`` clears and ``STATUS.ABORTED`` is set if a run was in
  progress. No interrupt is raised. A new START is refused until
  ``STATUS.MAIN_RESET`` clears.
* A reset reaches the ports within four ``clk`` cycles of ``rst_n`` falling,
  and within three ``pclk`` periods and four ``clk`` cycles of ``presetn``
  falling. A transfer that a port offers in that time may be withdrawn, with
  valid falling before it took place. The neighbours must accept that, which
  is the one exception to the usual valid/ready rules.

The full behaviour, including the case where requests meet, is given in the
interface specification (Where requests meet) and in the design plan (Clocks
and resets).

Streams
-------

The three streams are valid/ready at ``clk``. The west stream takes 16,384
beats in a capture phase, with ``tie_ready`` high throughout the phase.

The two east streams share one credit. The sequencer issues a sample only when
both east FIFOs have room for everything in flight, so back-pressure on either
stream pauses the whole filter phase. Where ``ftie`` stops while ``win_ready``
is low is given in the interface specification (Flow control). The memory
controller must keep the rule given there for the two readies, or both
streams stop for good.

With both sinks always ready, a filter phase takes ``8 * (8192 + W)`` cycles
plus the pipeline fill, about 2 samples per cycle (1,997 filtered samples per
1,000 cycles in the bench workload run of signoff-1).

Latency and alignment
~~~~~~~~~~~~~~~~~~~~~

The latency from the bank read to the transfer at the east port is at most 22
cycles by the specification, the same for every lane. With ``ftie_ready`` high
it is 21, 20, 19 and 18 cycles for slots 0 to 3 in both lanes, as the
testbench measured on RTL and on the routed netlist in run signoff-1.

The filtered stream carries no tags. The downstream block assigns samples by
count: beat ``k`` of a round holds sample ``n = k`` of the round's eight
segments, word ``2j + l`` for lane ``l`` and slot ``j``, and round 0 (8,192
beats) is followed by round 1 (8,192 beats). Window results follow in the
fixed segment order given in the interface specification (Window results).

Port budgets
------------

The budgets are the delay outside the block, counted from the mean clock
arrival at the block's registers. Hold is checked with a minimum outside delay
of 0 on every clocked port. The first group comes from the specification, the
rest are derived in the design plan (Port budgets).

.. list-table::
   :header-rows: 1
   :widths: 50 8 10 10 16

   * - ports
     - dir
     - clock
     - outside
     - source
   * - ``tie_valid``, ``tie_data``
     - in
     - ``clk``
     - 360 ps
     - specification
   * - ``ftie_valid``, ``ftie_data``, ``win_valid``, ``win_data``
     - out
     - ``clk``
     - 400 ps
     - specification
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - in
     - ``pclk``
     - 4 ns
     - specification
   * - ``prdata``, ``pready``, ``pslverr``, ``irq``
     - out
     - ``pclk``
     - 4 ns
     - specification
   * - ``tie_ready``
     - out
     - ``clk``
     - 440 ps
     - derived
   * - ``ftie_ready``, ``win_ready``
     - in
     - ``clk``
     - 400 ps
     - derived
   * - ``scan_in[0]`` to ``[14]``, ``scan_out[0]`` to ``[14]``
     - both
     - ``clk``
     - 320 ps
     - derived
   * - ``scan_in[15]``, ``scan_out[15]``
     - both
     - ``pclk``
     - 4 ns
     - derived

In shift mode every clocked port keeps 40% of the 10 ns period (4 ns)
outside. The block was timed with inputs driven by ``BUFx2_ASAP7_75t_R``, the
clocks by ``BUFx4_ASAP7_75t_R``, and with loads of 4 fF on ``tie_ready``,
20 fF on the east outputs and 10 fF on the north outputs. Stronger loads or
weaker drivers need a new check of the block. Sign-off measured a port skew
of 9.5 ps. No port group is clocked ahead of the mean arrival, and the
west input registers stand 0.0 ps from it at SS and -2.8 ps at FF (physical
design notes, Port groups). Their hold is met by the 415 hold buffers on
``tie_data``.

Scan
----

Every flop is a scan flop on one of 16 chains. Chains 0 to 14 hold the
``clk`` flops, chain ``k`` those of the ``k``-th of fifteen strips of the die
from west to east, and chain 15 holds the ``pclk`` flops, so no chain mixes
the clocks. Within its strip a chain follows the clock tree, leaf net by leaf
net. Every clock gate takes ``scan_en`` as its test enable.

Shift is run as follows:

* ``scan_en`` high for the whole shift, and low in functional operation. It
  changes only between shift cycles, and its buffer tree settles within 6 ns.
* Both clocks at 10 ns. Chain ``k`` shifts from ``scan_in[k]`` to
  ``scan_out[k]``.
* Every link of a chain inverts, because the scan flop has only an inverted
  output. A chain with an odd number of flops returns the complement of what
  was shifted in.

The chains of the final netlist of run signoff-11:

================================== ======== ======= ===============
chains                             clock    flops   ``scan_out``
================================== ======== ======= ===============
0 to 6, 8 to 13                    ``clk``  1,159   inverted
7, 14                              ``clk``  1,160   as shifted in
15                                 ``pclk`` 451     inverted
================================== ======== ======= ===============

The project's own scan check (``make scan-check``) shifts a pattern through
all 16 chains of the final netlist with both resets held high. The shift mode is the only test
mode in the constraints. No test patterns are part of the hand-off.

IR drop
-------

The specification allows a static drop of 3% on each rail (21 mV at 0.7 V).
The drop inside the block and the drop of the chip's bumps, package and grid
add up, so the 3% is split between the levels. The block was analysed from
its feed points on the M9 straps:

* Run signoff-11 (release 2.0's layout) read 0.55% (3.9 mV) at 231.3 mW, of
  which 188 mW are the banks; release 1.0's layout read 0.64% at 237.9 mW.
* Scaled to the 260 mW budget, that is about 0.6%.

We therefore keep 1% (7 mV) of each rail for the block and leave 2% (14 mV)
for the chip, from the supply to the block's feed points. The chip must hold
its own drop within that share at every copy.

Estimates and open items
------------------------

The bank's timing view is typical only and its power model is abstract.
These figures are therefore estimates:

* every slack and Liberty arc on a path through a bank, and so the slack
  figures in the table under Views,
* the block's power and its IR drop, and the share that follows from them.

The hand-off SPEF comes from the router's extraction, and the sign-off
command extracts its own. On release 2.0's second-round layout the two read
the bank inputs' hold up to 3.6 ps apart at FF and the input ports' up to
4.7 ps apart (run tree-3, trial e3), and on
route-3 the slow model read about 11 ps less hold at the west and ready inputs
than flat timing on the sign-off parasitics (run handoff-1).

The views were built from release 2.0's layout, whose whole sign-off run
(signoff-11) ended in SIGNOFF PASS; the project's own clock targets that it
misses stand in signoff/pending. The Liberty models were compared with the
block's own flat timing at SS (``make handoff-compare``: the port group
figures within 0.93 ps, the output arcs 27.5 to 31.2 ps apart, which is the
missing derate), not
with a chip level, because no chip level exists in this repository.

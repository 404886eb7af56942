Placed repeaters on the write bus
=================================

The floorplan check had one open rule since the folded RTL's first placement.
On the placement of the current scripts (commit 6839deb, build as given) it
reported::

   open bus write, banks: 20 hops with a stretch over 150 um, 2016 hops, longest 413.1 um,
        1999 over 150 um with stretches up to 159.7 um
        (u_west.write_data[115]$_DFF_P_ to gen_bank[30].u_bank.data[37]$_DFF_P_)

The 20 hops run through three nets made by placement repair. Two slew buffers
(``load_slew8703`` and ``load_slew8987``, ``BUFx6f``) stand at the band's
south edge at x 218 um. Each drives two ``BUFx2`` about 129 um below it in the
south channels of columns 3 and 4, 22 um to either side, at 151.0 to 159.7 um.
A third net (``rebuffer2823``) reaches one load at 151.9 um. Wire repair at
120 um splits long wires, but it does not count a net of loads close together
as long, in either of the two passes tried before (run record tree-2, "Bus plan
repeater spacing").

Fix
---

The placement stage now splits such nets itself. After wire and setup repair,
legalization and placement improvement, it follows every net from a bus station
register or a bank's read data to the next register. Each load farther than
150 um from its driver gets a ``BUFx4f`` halfway along the route, at the bend
point that lies beside the banks. Only the repeaters are then legalized, with
every other cell locked, so no other stretch changes. The repeaters are fixed,
which keeps the later stages' legalization from moving them, and marked with
``set_dont_touch``, which keeps repair from sizing or removing them. Their nets
stay free for setup and hold repair. The stage log::

   bus nets from 2656 stations and banks: 16165
   bus_repeater_2 on net8987: 1 loads, 159.7 um from the driver, site (240.9, 112.9)
   bus_repeater_4 on net8987: 1 loads, 158.3 um from the driver, site (197.3, 112.2)
   bus repeaters placed: 5
   bus nets after repeaters: longest driver to load 137.0 um, 0 loads over 150 um

A first version gave both far loads of a net one repeater at their centre.
That centre lay on the abutting banks of columns 3 and 4, and legalization
moved two repeaters by 21.6 um into a channel, leaving one of them to drive a
load across the banks. Far loads now share a repeater only within 15 um of each
other, and the five repeaters moved at most 0.1 um.

The flow then ran to the final stage on 4 threads. The five repeaters keep
their cell, place and connections in every later stage's DEF, up to the final
one. On the second ECO round's database the paths through them have at least
+238.7 ps of setup at SS and +58.4 ps of hold, and no hold buffer was put on
their nets.

Results
-------

Build ``build/jtf``. The setup and hold figures are the flow's (SS setup, hold
at FF with SS in brackets). Hold is repaired only in the ECO stages, so the
earlier stages' hold at FF is negative by design.

================================================ ====================== ======================
figure                                           before                 after
================================================ ====================== ======================
write-bus hops to the banks over 150 um, placed  20 of 2,016            0 of 2,016
longest stretch, placed                          159.7 um               137.0 um
longest stretch, clock tree to final DEFs        151.9 um (12 hops)     137.1 um (0 hops)
repeaters added by the placement stage           0                      5
setup, clock tree                                +13.6 ps               +13.6 ps
setup, global route                              +23.5 ps               +23.4 ps
setup, detailed route                            +23.8 ps               +21.9 ps
setup, ECO rounds 1 and 2                        +23.8 ps               +21.9 ps
hold, clock tree                                 -0.1 ps (+11.7 ps)     -0.1 ps (+11.5 ps)
hold, global route                               -56.3 ps (+8.9 ps)     -56.2 ps (+10.6 ps)
hold, detailed route                             -11.0 ps (-2.6 ps)     -14.9 ps (-4.4 ps)
hold, ECO rounds 1 and 2                         +8.2 ps (+21.6 ps)     +8.1 ps (+21.6 ps)
hold buffers of the first ECO round              1,674                  1,765
cells after the second ECO round                 75,884                 75,990
cell area                                        13,136 um2             13,147 um2
routed check (``make check-routed``)             pass                   pass
================================================ ====================== ======================

``make check-floorplan`` passes with no pending row. Run on the old placement
with the row taken off, the same check fails on this rule. ``make
bus-lengths`` gives the write bus to the banks 167,297 um of wire against
167,078 um, with the longest bit 2,935.2 um against 2,932.8 um.

Open points
-----------

* The setup path that sets the worst slack lies in lane 0's high-pass section
  and does not pass the repeaters. The before figures come from the build as
  given, not from a rerun of the old scripts on 4 threads, so the 1.9 ps of
  setup and the 91 further hold buffers are not separated between the
  repeaters and the rerun of the later stages.
* Sign-off, equivalence and the netlist simulations were not run on this
  layout. The stretch figures after the placement stage come from the check's
  script run on those stages' DEFs, which no rule reads.
* The script follows every net from a station to the next register through
  any logic, which is wider than the hops that the check counts, so a later
  placement can get a repeater off the plan's hops. On this placement the
  three split nets lead to bank input registers alone.

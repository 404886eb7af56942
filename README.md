# Spiraea-JTF

Spiraea-JTF is the jitter-transfer filter engine of a serial-data oscilloscope's
acquisition ASIC, one instance per input channel. It stores a time-interval-error
(TIE) record of 131,072 signed 16-bit samples in 32 SRAM banks with SEC-DED
protection, filters it segment by segment through the golden-PLL high-pass and the
receiver low-pass of a serial standard in two biquad lanes, and streams the filtered
record and per-window peak-to-peak and rms results to the east. It is one flat ASAP7
block with a 1.25 GHz main clock and an APB configuration port.

![routed layout](doc/jtf_routed.png)

## Targets and results

Figures of the whole sign-off run signoff-4 (runs/signoff-4.rst): `make signoff` from a
clean checkout of commit b25986b, which rebuilt the layout of run route-6 from
synthesis to GDS; the release run release-2 on commit faa8957 measured the same figures
(runs/release-2.rst). Figures that depend on the SRAM's typical-only timing view or on the
5 mW per bank estimate are estimates.

| target | limit | measured | run |
|---|---|---|---|
| main clock `clk`, setup at SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | 0.8 ns, slack >= 0 | +17.5 ps (estimate on bank paths) | signoff-4 |
| hold at SS and at FF, 8 ps uncertainty | slack >= 0 | +4.3 ps at SS, +2.8 ps (+1.8 ps at TT) at FF | signoff-4 |
| APB clock `pclk`, asynchronous | 10 ns | met in both modes | signoff-4 |
| scan shift, both clocks | 10 ns | setup +17.5 ps, hold +4.3 ps; 16 chains shift a pattern through | signoff-4, `make scan-check` |
| west input delay | 360 ps | met, port skew 21.6 ps | signoff-4, `make ports` |
| east output delay | 400 ps | met | signoff-4, `make ports` |
| APB input and output delay | 40% of 10 ns | met | signoff-4 |
| latency, bank read to east port, equal across lanes | at most 22 cycles | 21, 20, 19, 18 by slot in both lanes, on RTL and on the routed netlist | `make latency` in signoff-4 |
| filter rate | at least 1,980 per 1,000 cycles | 1,997 | bench workload run |
| outline, square at 63% starting utilization | fixed at RTL freeze | die 438.48 um (192,265 um2), core 434.16 um, 63.1% at start, 65.0% routed | signoff-4 goals |
| pin edges | record west, outputs east, APB, clocks, resets and scan north | as specified | `make check-floorplan` |
| bus plan | stations, regions, repeaters every 150 um | every rule met on the placed design | `make check-floorplan`, `make bus-lengths` |
| signal layers | M1 to M7; power M8, M9 | M2 to M7 signals, M8 and M9 power mesh | signoff-4 routing |
| SLVT share | at most 35% of cells | 8.1% | `make vt-share` |
| static IR drop | within 3% per rail, 5 mW per bank | 0.64% (4.5 mV) at 237.9 mW (estimate) | signoff-4 |
| DRC and LVS | no error class beyond a stock block's | pass | signoff-4 |
| full scan and clock gating | throughout | every flop on a chain, 81 clock gates | `make scan-check`, synthesis |

## Release 1.1: saturation count

Release 1.1 adds the `SATURATED` register (0x07C) and reads version 2 in `ID`
(doc/interface.rst, Saturation count). It is made as a functional ECO on the routed
database of release 1.0: the release's RTL and scripts stay as they are, the RTL, bench
and model change is the patch in `eco/`, and the ECO stages in `eco.mk` move the change
into the release's final database (doc/physical.rst, Release 1.1 ECO). Figures of the
ECO's whole sign-off run eco-signoff-1 (runs/eco-1.rst), on the ECO stages of commit
11bec52; the release run release-3 on commit d115fa6 rebuilt the same layout and
measured the same figures (runs/release-3.rst):

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, both modes | slack >= 0 | +17.0 ps (release 1.0: +17.5 ps) | eco-signoff-1 |
| hold at SS, TT and FF, both modes | slack >= 0 | +4.1, +2.1 and +1.7 ps | eco-signoff-1 |
| port budgets | as release 1.0 | met | eco-signoff-1, `make eco-checks` |
| latency | at most 22 cycles | 21, 20, 19, 18 by slot in both lanes, on RTL and on the ECO's routed netlist | `make eco-checks` |
| filter rate | at least 1,980 per 1,000 cycles | 1,997 | bench workload run |
| static IR drop | within 3% | 0.64% (4.5 mV) at 237.9 mW (estimate) | eco-signoff-1 |
| DRC and LVS | as release 1.0 | pass | eco-signoff-1 |
| SLVT share | at most 35% | 8.1% | `make eco-checks` |
| equivalence with the patched RTL's synthesis | proved | pass | eco-signoff-1, `make eco-checks` |
| scan shift and four-state runs | 16 chains; no unknown control output | pass (17,838 flops) | `make eco-checks` |
| frozen pins, pin order, outline and placement | unchanged but for listed cells | pass: 499 cells added, 197 removed (listed), 0 resized or moved, 1,342 nets routed again | eco-signoff-1 `frozen`, goals |
| hold buffers added by the ECO | at most 20 | 0 | `make eco-checks` |
| bench, coverage, mutants on the patched copy | 90% lines and branches; 26 of 30, 14 of 20 | 12 runs pass; 99.5% and 99.4%; 29 of 30, 20 of 20 | eco-signoff-1 |

The ECO's sign-off `jtf_eco` ended in SIGNOFF PASS (29 checks; antenna, rebuilt, levels,
faults and record not applicable, record because that run wrote its figures first), and
every step of `make eco-checks` passed on the same layout.

![cells added by the ECO](doc/jtf_eco_cells.png)

The cells that the ECO added, over the placed design (`make eco-picture`): the read
decode beside the register file and up the channel to the APB pins, the counter beside
the sequencer, and the two lane flags.

## Status

Signed off. The whole sign-off run signoff-4, `make signoff` from a clean checkout of
commit b25986b, ended in SIGNOFF PASS (28 checks; frozen, antenna, rebuilt, levels,
faults and record not applicable), and the project's own checks passed in the same run.
No item is open in signoff/pending.

Release 1.0 is commit faa8957 (doc/release.rst). From one clean checkout of it,
`make signoff SIGNOFF_RUN_FLAGS=--release` rebuilt the layout and ended in SIGNOFF PASS
(29 checks, `record` among them) with every figure equal to the recorded ones and all
14 steps of the project's own checks passing, and `make handoff` then wrote every view,
its six stand-alone SDCs giving the project SDC's port slacks (runs/release-2.rst).
The earlier release run on a24bec1 (runs/release-1.rst) did not see its last five
steps finish and had no hand-off run.

RTL freeze: the design is frozen at commit 32c9422. Later RTL commits changed
simulation checks only, and the synthesized netlist stayed byte-identical. The
frozen outline is a square die of 438.48 um with a core of 434.16 um, at 63.1%
starting utilization.

Closed since the first sign-off: hold is repaired at its causes (12,716 hold buffers
on route-3, 1,172 on route-6: runs/route-4.rst to route-6.rst), the crossing bounds
cover only paths between the clocks' registers (73,124 excepted endpoints to
37,366, runs/exceptions-1.rst), the RTL checks wait for a completed reset
(`make random-start`), port paths are reported by group (runs/ports-1.rst), the bus
plan is held to the layout and measured (runs/busplan-1.rst), the latency table is
printed on RTL and netlist (runs/latency-1.rst), and the hand-off SDCs stand alone
(runs/handoff-1.rst).

Release 1.1 is commit d115fa6 (doc/release.rst). From one clean checkout of it,
`make signoff SIGNOFF_RUN_FLAGS=--release` rebuilt the release 1.0 layout and the ECO
layout, each byte-identical to the DEF that its recorded run judged, and ended with
SIGNOFF PASS for both configurations with the release bars (`jtf`: 29 checks, `jtf_eco`:
30, `record` in each), every figure equal to the recorded ones, and all 17 steps of the
project's own checks passing on both layouts; `make handoff` then wrote the views of
both (runs/release-3.rst). CI on another clean clone of d115fa6 with an empty HOME
passed all 19 steps in 34 minutes. The count of `SATURATED` never reaches 131,072 on
any record, so its bit 17 stays 0 (doc/interface.rst); the register keeps the 18 bits
that the interface specifies.

Open items, when there are any, stand in signoff/pending. The design is one
flat level, so flat timing across a hierarchy does not apply.

Known weaknesses:

* One mutant of sign-off's draw survives its testbench: `u_xbar.gen_column[0].bank_read[0]`
  stuck at 1 holds a station clock gate open, which no port shows. `make clock-gates`
  catches it on RTL and on the routed netlist (runs/mutants-1.rst); sign-off's testbench
  may not reach inside the design, so its count stays at 29 of 30.
* 1,172 hold buffers remain, 599 of them on short register-to-register paths whose count
  moves with the share of SLVT cells that setup repair chooses (runs/route-6.rst).
* The hand-off Liberty models' clock-to-output arcs carry no OCV derate; the integration
  notes say how to apply it.
* The equivalence proof of `make equiv` leaves registers free and holds
  `scan_en` at 0; scan mode is covered by `make scan-check`.
* The SRAM model is abstract: bank timing, power and IR drop are estimates.
* Release 1.1: the ECO's patch is found by random simulation of the two syntheses, and
  only the equivalence check of the ECO netlist proves it complete (with too few
  patterns it missed `prdata` and `pslverr`, and that check failed: runs/eco-1.rst).
* Release 1.1: hold at FF is +1.7 ps, 1.1 ps less than release 1.0, because the input
  delays follow the clock's mean arrival over all registers, which the 40 new registers
  move.
* Release 1.1: only one mutant of sign-off's draw lands in the new logic; the bench's
  checks of the count were each seen to fail on a hand-made faulty copy instead.

## Building and testing

The test command is

    make ci

which runs the reference model's tests, the sign-off command on the specification
lock, the design description, the testbench, coverage and mutants, the RTL from random
start states, synthesis and the layout flow at full size, the floorplan and bus plan
check, early sign-off on the placed design, and the project's own checks on the routed
netlist (scan shift, four-state run, SLVT share, equivalence, latency, column clock
gates, exception accounting). `make signoff` rebuilds every stage from a clean checkout
to GDS, runs the whole sign-off and those checks, and writes the port, hold buffer and
bus length reports. `make handoff` writes the views for chip integration (GDS, abstract
LEF, Liberty and SPEF for each corner, netlist, and a stand-alone SDC for each mode and
corner) to build/jtf/handoff/, and those of the release 1.1 ECO layout to
build/jtf_eco/handoff/.

The release 1.1 ECO runs in CI too: the patched model's tests, the sign-off command's
function checks on the patched copy (`make eco-function`), the three ECO stages on the
database that CI has just built, and the own checks of `make eco-checks-ci` on the ECO
netlist. `make signoff` adds the ECO's whole sign-off (`make eco-signoff-run`) and every
own check of `make eco-checks`, port timing and random starts among them.

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
Yosys, OpenROAD, KLayout, Python 3 with NumPy and pytest, and the sign-off command
`signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as signed off.
The synthesis, place-and-route, simulation and equivalence tools, their versions and
the step each one runs are listed in [tools/README.rst](tools/README.rst).

## Documents

| document | content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | design plan: units, record layout, schedule, lane arithmetic, latency, clocking and resets |
| [doc/interface.rst](doc/interface.rst) | ports, streams, registers and the outcome where requests meet |
| [doc/physical.rst](doc/physical.rst) | floorplan, pin order, power grid, clock plan, hold and bus plan |
| [doc/integration.rst](doc/integration.rst) | integration notes: views, outline, supplies, clocks and resets, scan, budgets |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [doc/release.rst](doc/release.rst) | what releases 1.0 and 1.1 hold and how they were signed off |
| [eco/](eco/) | the release 1.1 patches of RTL, model and bench, and the ECO's design description |
| [runs/](runs/) | table of layout runs and a record of each run that decided something |
| [signoff/](signoff/) | sign-off configuration, the specification's limits and the open items |

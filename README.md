# Spiraea-JTF

Spiraea-JTF is the jitter-transfer filter engine of a serial-data oscilloscope's
acquisition ASIC, one instance per input channel. It stores a time-interval-error
(TIE) record of 131,072 signed 16-bit samples in 32 SRAM banks with SEC-DED
protection, filters it segment by segment through the golden-PLL high-pass and the
receiver low-pass of a serial standard in two biquad lanes, and streams the filtered
record and per-window peak-to-peak and rms results to the east. It is one flat ASAP7
block with a 1.25 GHz main clock and an APB configuration port.

![routed layout](doc/jtf_routed.png)

## Release 2.0: designed clock network

Release 2.0 has release 1.1's function (the `SATURATED` count is now part of the RTL,
the bench and the model) on a new layout of the same outline and pins, whose `clk` network
is built by script from the floorplan: a root at the top of column 4's channel, a repeated
trunk to the middle of the band, two buffers beside its foot, an equal-length H-tree to the
taps under each column and at the foot of each channel, gate copies and distribution buffers
for every group of registers, the tree builder only below those, and a balance at SS and
FF that sizes each group's cells on the estimate and again on the extracted wires, holding
the nets of the port registers to 2 ps. The north bank gates
are fed from the root along the top edge, with delay cells after them; the south bank gates
take a repeated line from the trunk's foot (doc/physical.rst, Clock structure). Figures of
run signoff-11, `make signoff` from a clean checkout of commit 0631189 (runs/signoff-11.rst);
the "before" column is release 1.1's scripts on the same RTL (run before-1), the first
round's column run signoff-7, the second round's first sign-off run signoff-9. Figures that
depend on the SRAM's typical-only timing view or
on the 5 mW per bank estimate are estimates.

| target | release 2.0 bound | before-1 | signoff-7 | signoff-9 | release 2.0 (signoff-11) | met |
|---|---|---|---|---|---|---|
| mean `clk` register arrival, SS | at most 480 ps | 583 ps | 403 ps | 443.9 ps | 442.7 ps (flow's report 471.7 ps) | yes |
| cells between the `clk` pin and a register | at most 16, the same below each tap | 19 to 25 | 10, 4 below the tap | 13, 4 below the tap | 13 for every register, 4 below its tap | yes |
| `clk` tree buffers | at most 1,400 | 1,827 | 1,661 | 1,557 | 1,461 | no |
| `clk` register skew, SS | at most 35 ps | 41.7 ps | 90.5 ps | 22.5 ps | 20.7 ps | yes |
| bank lead over the registers driving the bank inputs, FF | at least 65 ps, no hold buffer ahead of a bank input | 56.7 ps, 0 | 28.7 ps, 1,484 | 39.5 ps, 0 | 43.3 ps, 0 | no (lead); yes (no hold buffer) |
| each port group against the clock's mean, SS and FF | within 5 ps | 10 group offsets off | 11 offsets off | west inputs -8.8 ps at SS, -6.7 ps at FF | every group within 3.2 ps (west inputs 0.0 and -2.8 ps); port skew 9.5 ps (sign-off's bound 40 ps) | yes |
| clock network power, TT, workload | at most 5.836 mW (-25%) | 7.781 mW | 6.636 mW | 5.864 mW | 5.616 mW (-27.8%) | yes |
| `power_mw` | at most 232.27 mW | 234.22 mW | 232.59 mW | 231.90 mW | 231.26 mW | yes |
| worst hold SS / TT / FF, both modes | at least +5 ps each | +7.1 / +6.8 / +4.6 ps | +16.0 / +12.8 / +6.9 ps | +16.5 / +10.9 / +5.6 ps | +20.9 / +13.6 / +7.0 ps | yes |
| hold buffers | at most 1,172 | 776 | 1,827 | 406 | 439 | yes |
| worst setup, SS | at least +17.0 ps | -1.95 ps | +29.2 ps | +27.2 ps | +30.8 ps | yes |
| bus plan | every rule | met | 20 hops to 159.7 um | every rule met | every rule met | yes |

![clock network](doc/jtf_clock.png)

The `clk` wires of release 2.0 (`make clock-picture`): the trunk from the root at the top of
column 4's channel, the spine along the band, the north feed along the top edge, the south
bank lines and the channel lines, and the leaf nets below the gates.

## Targets and results

The specification's targets, on the release 2.0 layout (run signoff-11) unless stated.

| target | limit | measured | run |
|---|---|---|---|
| main clock `clk`, setup at SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | 0.8 ns, slack >= 0 | +30.8 ps (estimate on bank paths) | signoff-11 |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +20.9 ps at SS, +13.6 ps at TT, +7.0 ps at FF | signoff-11 |
| APB clock `pclk`, asynchronous | 10 ns | met in both modes | signoff-11 |
| scan shift, both clocks | 10 ns | setup +154 ps, hold +7.0 ps; chains shifted by `make scan-check` | signoff-11 |
| west input delay | 360 ps | met, port skew 9.5 ps | signoff-11, `make ports` |
| east output delay | 400 ps | met | signoff-11, `make ports` |
| APB input and output delay | 40% of 10 ns | met | signoff-11 |
| latency, bank read to east port, equal across lanes | at most 22 cycles | 21, 20, 19, 18 by slot in both lanes, on RTL and on the routed netlist | `make latency` in signoff-11 |
| filter rate | at least 1,980 per 1,000 cycles | 1,997 | bench workload run |
| outline, square at 63% starting utilization | fixed at RTL freeze | die 438.48 um (192,265 um2), core 434.16 um, 63.1% at start, 64.7% routed | signoff-11 goals |
| pin edges | record west, outputs east, APB, clocks, resets and scan north | as specified, unchanged since release 1.0 | `make check-floorplan` |
| bus plan | stations, regions, repeaters every 150 um | every rule met; five placed repeaters split the write-bus hops that wire repair left over 150 um (run bus-2) | `make check-floorplan`, `make bus-lengths` |
| signal layers | M1 to M7; power M8, M9 | M2 to M7 signals, M8 and M9 power mesh | signoff-11 routing |
| SLVT share | at most 35% of cells | 5.4% | `make vt-share` in signoff-11 |
| static IR drop | within 3% per rail, 5 mW per bank | 0.55% (3.9 mV) at 231.3 mW (estimate) | signoff-11 |
| DRC and LVS | no error class beyond a stock block's | pass | signoff-11 |
| full scan and clock gating | throughout | every flop on a chain, 81 clock gates and 61 copies | `make scan-check`, clock report |

## Status

Release 2.0 is signed off by sign-off but not released. Run signoff-11 (`make signoff` from
a clean checkout of 0631189) ended in SIGNOFF PASS for `jtf` (27 checks passed, `goals`,
`slack`, `clocks`, `drc`, `lvs`, `equiv`, `gatesim` and `mutants` among them): skew
20.7 ps, power 231.26 mW, hold +7.0 ps at FF, setup +30.8 ps. Of the project's own steps in
the same run, 17 passed and `make clock-targets` failed: it missed the tree buffers (1,461
against 1,400) and the bank lead (43.3 ps against 65 ps at FF), which stand in
signoff/pending with their best figures and causes after the attempts of runs/tree-1.rst,
runs/tree-2.rst and runs/tree-3.rst. Every other release 2.0 target, the bus plan and
every target of release 1.0 are met. No release run was made, since `signoff --release`
needs an empty pending list. `make handoff` and `make handoff-compare` ran from the same
checkout after the run (integration notes).

CI (`make ci`) on a clean clone of commit 9bab1df (the layout of signoff-11 and its records)
with an empty HOME passed all 17 steps in 2,040 s (34 minutes); an earlier run on dfd509c
passed in 1,955 s beside a sign-off run; CI at the landing of b05524c passed in 1,913 s.
A clean clone of 4eabb5f (the documents in doc/ corrected, layout unchanged) passed all 17
steps in 2,196 s with an empty HOME. Later commits change this README only.

Releases 1.0 (commit faa8957) and 1.1 (commit d115fa6) are signed off and are rebuilt from
their own commits (doc/release.rst); a release's `signoff lock` compares with the lock that
stood at that release. Release 1.1's ECO patches, stages and configuration stay in its
commit.

RTL freeze: the outline is frozen since commit 32c9422 (a square die of 438.48 um with a
core of 434.16 um, 63.1% starting utilization); release 2.0's RTL adds the saturation count
of version 2.

Known weaknesses:

* One mutant of sign-off's draw survives its testbench: `u_xbar.gen_column[0].bank_read[0]`
  stuck at 1 holds a station clock gate open, which no port shows. `make clock-gates`
  catches it on RTL and on the routed netlist (runs/mutants-1.rst).
* The locked design list names version 1's bench runs, so sign-off's bench and gate-level
  checks do not run the `saturation` run; it is listed as an extra run for coverage and
  mutants, and `make saturation` runs it on the RTL and the routed netlist.
* Hold at FF is +7.0 ps against the 5 ps goal. Hold repair counts the gaps between the
  flow's extraction and sign-off's, measured on one layout only (bank inputs 3.6 ps, input
  port registers 4.7 ps; runs/tree-3.rst).
* Sign-off's clock pin slew at TT is 56.1 ps against its 60 ps limit: the builder's larger
  slew aim, which took the tree from 1,557 to 1,461 buffers, raised it from 39.7 ps.
* The clock lines stay at the least width with double spacing. The router keeps a wider
  rule at a width of the layer's table (run ndr-1), but the kit's extraction rules hold one
  width a layer, so sign-off reads a wide line with the least width's resistance.
* Layout results scatter with small changes: trials h1 and h2, which differ only in the
  estimate's layer values, gave 20.1 and 27.7 ps of skew and 1,659 and 1,557 tree buffers
  in the flow (runs/tree-3.rst).
* The mean register arrival in the flow's clock report stands at 471.7 ps against the
  480 ps target (sign-off's figure 442.7 ps); the two foot levels that give the south banks
  their lead take about 60 ps of it.
* The balance holds each net to 6 ps at SS and FF where sizing allows, but some nets
  stand up to 10 ps late at FF (on signoff-9's layout, the channel groups, whose paths are
  mostly wire); FF skew in the flow's report is 17.4 ps. The two west input nets stay
  outside their 2 ps (+4.8 and -3.9 ps at SS in the second ECO round), on either side of
  the mean, so the group stands at 0.0 ps.
* The hand-off model session reads hold from input ports at +2.0 ps at SS, since its SDC
  has no driving cells; sign-off reads the project SDC's hold at +7.0 ps or more.
* The hand-off Liberty models' clock-to-output arcs carry no OCV derate; the integration
  notes say how to apply it.
* The equivalence proof of `make equiv` leaves registers free and holds `scan_en` at 0;
  scan mode is covered by `make scan-check`. Its checker pairs no register behind a gate
  copy (10,781 registers without a partner on signoff-5's netlist), so it runs on a copy
  of the netlist with each gate copy folded into its gate, after a script has seen that the
  copy takes its gate's enable, test enable and `clk` through buffers and inverters alone;
  sign-off's own equivalence check passed on the netlist with its copies.
* The SRAM model is abstract: bank timing, power and IR drop are estimates.

## Building and testing

The test command is

    make ci

which runs the reference model's tests, the sign-off command on the specification
lock, the design description, the testbench, coverage and mutants, the RTL from random
start states, synthesis and the layout flow at full size, the floorplan and bus plan
check, early sign-off on the placed design, and the project's own checks on the routed
netlist (scan shift, four-state run, SLVT share, equivalence, latency, the saturation
run, column clock gates, exception accounting). `make signoff` rebuilds every stage from a
clean checkout to GDS, runs the whole sign-off and those checks, and writes the port, hold
buffer, bus length, clock and clock power reports and judges the release 2.0 clock targets
(`make clock-targets`). `make handoff` writes the views for chip integration (GDS, abstract
LEF, Liberty and SPEF for each corner, netlist, and a stand-alone SDC for each mode and
corner) to build/jtf/handoff/.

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
| [doc/physical.rst](doc/physical.rst) | floorplan, pin order, power grid, clock structure, hold and bus plan |
| [doc/integration.rst](doc/integration.rst) | integration notes: views, outline, supplies, clocks and resets, scan, budgets |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [doc/release.rst](doc/release.rst) | what releases 1.0, 1.1 and 2.0 hold, how they were signed off and rebuilt |
| [runs/](runs/) | table of layout runs and a record of each run that decided something |
| [signoff/](signoff/) | sign-off configuration, the specification's limits and the open items |

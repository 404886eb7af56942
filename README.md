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
is built by script from the floorplan: a root at the top of column 4's channel, a trunk to
the middle of the band, an equal-length H-tree to two taps under each column, gate copies
and distribution buffers for every group of registers, the tree builder only below those,
and bank lines that skip the register levels (doc/physical.rst, Clock structure). Figures
of run signoff-7, `make signoff` from a clean checkout of commit d81ecde
(runs/signoff-7.rst); the "before" column is release 1.1's scripts on the same RTL (run
before-1). Figures that depend on the SRAM's typical-only timing view or on the 5 mW per
bank estimate are estimates.

| target | release 2.0 bound | before-1 | release 2.0 (signoff-7) | met |
|---|---|---|---|---|
| mean `clk` register arrival, SS | at most 480 ps | 583 ps | 403 ps | yes |
| cells between the `clk` pin and a register | at most 16, the same below each tap | 19 to 25 | 10 for every register, 4 below its tap | yes |
| `clk` tree buffers | at most 1,400 | 1,827 | 1,661 | no |
| `clk` register skew, SS | at most 35 ps | 41.7 ps | 90.5 ps | no |
| bank lead over the registers driving the bank inputs, FF | at least 65 ps, no hold buffer ahead of a bank input | 56.7 ps, 0 | 28.7 ps, 1,484 | no |
| each port group against the clock's mean, SS and FF | within 5 ps (west inputs at -25 ps) | 10 group offsets off | 11 group offsets off; port skew 38.7 ps (sign-off's bound 40 ps) | no |
| clock network power, TT, workload | at most 5.836 mW (-25%) | 7.781 mW | 6.636 mW (-14.7%) | no |
| `power_mw` | at most 232.27 mW | 234.22 mW | 232.59 mW | no |
| worst hold SS / TT / FF, both modes | at least +5 ps each | +7.1 / +6.8 / +4.6 ps | +16.0 / +12.8 / +6.9 ps | yes |
| hold buffers | at most 1,172 | 776 | 1,827 | no |
| worst setup, SS | at least +17.0 ps | -1.95 ps | +29.2 ps | yes |

![clock network](doc/jtf_clock.png)

The `clk` wires of release 2.0 (`make clock-picture`): the trunk from the root at the top of
column 4's channel, the spine along the band, the bank lines and channel lines up and down
each channel, and the leaf nets below the gates in the band.

## Targets and results

The specification's targets, on the release 2.0 layout (run signoff-7) unless stated.

| target | limit | measured | run |
|---|---|---|---|
| main clock `clk`, setup at SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | 0.8 ns, slack >= 0 | +29.2 ps (estimate on bank paths) | signoff-7 |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +16.0 ps at SS, +12.8 ps at TT, +6.9 ps at FF | signoff-7 |
| APB clock `pclk`, asynchronous | 10 ns | met in both modes | signoff-7 |
| scan shift, both clocks | 10 ns | setup +208 ps, hold +6.9 ps; chains shifted by `make scan-check` | signoff-7 |
| west input delay | 360 ps | met, port skew 38.7 ps | signoff-7, `make ports` |
| east output delay | 400 ps | met | signoff-7, `make ports` |
| APB input and output delay | 40% of 10 ns | met | signoff-7 |
| latency, bank read to east port, equal across lanes | at most 22 cycles | 21, 20, 19, 18 by slot in both lanes, on RTL and on the routed netlist | `make latency` in signoff-7 |
| filter rate | at least 1,980 per 1,000 cycles | 1,997 | bench workload run |
| outline, square at 63% starting utilization | fixed at RTL freeze | die 438.48 um (192,265 um2), core 434.16 um, 63.1% at start, 64.5% routed | signoff-7 goals |
| pin edges | record west, outputs east, APB, clocks, resets and scan north | as specified, unchanged since release 1.0 | `make check-floorplan` |
| bus plan | stations, regions, repeaters every 150 um | every rule met but one: 20 of 2,016 write-bus hops to the banks stretch to 159.7 um between repeaters (open) | `make check-floorplan`, `make bus-lengths` |
| signal layers | M1 to M7; power M8, M9 | M2 to M7 signals, M8 and M9 power mesh | signoff-7 routing |
| SLVT share | at most 35% of cells | 5.7% | `make vt-share` in signoff-7 |
| static IR drop | within 3% per rail, 5 mW per bank | 0.69% (4.9 mV) at 232.6 mW (estimate) | signoff-7 |
| DRC and LVS | no error class beyond a stock block's | pass | signoff-7 |
| full scan and clock gating | throughout | every flop on a chain, 81 clock gates and 75 copies | `make scan-check`, clock report |

## Status

Release 2.0 is not signed off: the targets missed after three or more well-founded
attempts stand in signoff/pending with their best figures and causes. Run signoff-7 (`make signoff` from a clean checkout of d81ecde) ended in
SIGNOFF FAIL on `goals` alone (26 checks passed, `slack`, `clocks`, `drc`, `lvs`,
`equiv`, `gatesim` and `mutants` among them): the `clk` register skew (90.5 ps against 35 ps)
and the total power (232.59 mW against 232.27 mW) miss their release 2.0 goals, and the
run, made before the list was updated, also asked for the removal of the two rows of hold at
FF, which now passes (+6.9 ps). Hold, setup, mean arrival and cell count meet their targets;
the skew, bank lead, tree buffer, port group, clock power and hold buffer targets were
missed by every tree tried (runs/tree-1.rst), and the total power by every layout since
(runs/tree-2.rst: 232.26 mW on run signoff-6's layout, whose chains began in a north channel
group and failed sign-off's port register rule at 44.5 ps). The bus plan's repeater spacing
on 20 write-bus hops (since the folded RTL's first placement) stays open after three
attempts. No release run was made, since `signoff --release` needs an empty pending list.

CI (`make ci`) on a clean clone of commit d81ecde with an empty HOME passed all 17 steps in
1,457 s (24 minutes), the equivalence of the routed netlist with its gate copies folded and
the clock gate monitor among them.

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
* The flow's extraction reads the bank hold about 11 ps and the input port hold up to
  6.5 ps above sign-off's, and register paths up to 2.8 ps; hold repair adds those gaps as
  margin and uncertainty, measured on a few layouts only (runs/tree-1.rst, runs/tree-2.rst).
* Layout results scatter with small changes: layouts that differed only in the scan order
  drew 232.26 to 232.63 mW and 1,723 to 2,031 hold buffers (runs/tree-2.rst).
* Sign-off's port register rule passes at 38.7 ps against its 40 ps bound: the last register
  of a chain stands beside its `scan_out` pin in a north channel group, whose clock comes
  late. Run signoff-6's layout failed the rule at 44.5 ps on a chain's first register.
* The flow's placement and global routing estimates of the long clock lines are off by up
  to 90 ps, so hold is repaired on extracted wires only, in two ECO rounds.
* The router writes the clock trunk's non-default rule as tapers at the default width, so
  the trunk and bank lines are single-width wires.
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

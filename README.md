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

Figures of the whole sign-off run signoff-2 (runs/signoff-2.rst), on the layout of
run route-3, which the flow at commit 3e5b6e3 rebuilds from a clean checkout.
Figures that depend on the SRAM's typical-only timing view or on the 5 mW per bank
estimate are estimates.

| target | limit | measured | run |
|---|---|---|---|
| main clock `clk`, setup at SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | 0.8 ns, slack >= 0 | +22.0 ps (estimate on bank paths) | signoff-2 |
| hold at SS and at FF, 8 ps uncertainty | slack >= 0 | +21.4 ps at SS, +7.7 ps at FF | signoff-2 |
| APB clock `pclk`, asynchronous | 10 ns | met in both modes | signoff-2 |
| scan shift, both clocks | 10 ns | setup +68.4 ps, hold +7.7 ps; 16 chains shift a pattern through | signoff-2, `make scan-check` |
| west input delay | 360 ps | met, port skew 17.6 ps | signoff-2 |
| east output delay | 400 ps | met | signoff-2 |
| APB input and output delay | 40% of 10 ns | met | signoff-2 |
| latency, bank read to east port, equal across lanes | at most 22 cycles | 21, 20, 19, 18 by slot on RTL and on the routed netlist | bench workload run on RTL and at gate level |
| filter rate | at least 1,980 per 1,000 cycles | 1,997 | bench workload run |
| outline, square at 63% starting utilization | fixed at RTL freeze | die 438.48 um, core 434.16 um, 63.1% at start, 65.3% routed | doc/physical.rst, signoff-2 |
| pin edges | record west, outputs east, APB, clocks, resets and scan north | as specified | `make check-floorplan` |
| signal layers | M1 to M7; power M8, M9 | M2 to M7 signals, M8 and M9 power mesh | signoff-2 routing |
| SLVT share | at most 35% of cells | 7.8% | `make vt-share` |
| static IR drop | within 3% per rail, 5 mW per bank | 0.80% (5.6 mV) at 235.6 mW (estimate) | signoff-2 |
| DRC and LVS | no error class beyond a stock block's | pass | signoff-2 |
| full scan and clock gating | throughout | every flop on a chain, 81 clock gates | `make scan-check`, synthesis |

## Status

The table above is from signoff-2 on route-3. A whole run from a clean checkout of
commit 570a177 (runs/signoff-3.rst) rebuilt that layout and ended in SIGNOFF PASS,
with the outline goals in and the project's own checks passing. The layout has
since been rebuilt with hold repaired at its causes (12,716 hold buffers down to 512,
runs/route-4.rst and runs/route-5.rst) and narrowed crossing bounds
(runs/exceptions-1.rst). Its whole sign-off run is next; until it is recorded, the
figures above are those of route-3.

RTL freeze: the design is frozen at commit 32c9422. Later RTL commits changed
simulation checks only, and the synthesized netlist stayed byte-identical. The
frozen outline is a square die of 438.48 um with a core of 434.16 um, at 63.1%
starting utilization.

Open items, when there are any, stand in signoff/pending. The design is one
flat level, so flat timing across a hierarchy does not apply.

Known weaknesses:

* One mutant of sign-off's draw survives its testbench: `u_xbar.gen_column[0].bank_read[0]`
  stuck at 1 holds a station clock gate open, which no port shows. `make clock-gates`
  catches it on RTL and on the routed netlist (runs/mutants-1.rst); sign-off's testbench
  may not reach inside the design, so its count stays at 29 of 30.
* The equivalence proof of `make equiv` leaves registers free and holds
  `scan_en` at 0; scan mode is covered by `make scan-check`.
* The SRAM model is abstract: bank timing, power and IR drop are estimates.

## Building and testing

The test command is

    make ci

which runs the reference model's tests, the sign-off command on the specification
lock, the design description and the testbench, synthesis and the layout flow at full
size, the floorplan check and early sign-off on the placed design. `make signoff`
rebuilds every stage from a clean checkout to GDS and runs the whole sign-off.
`make handoff` writes the views for chip integration (GDS, abstract LEF, Liberty and
SPEF for each corner, netlist and SDCs) to build/jtf/handoff/.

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
| [doc/physical.rst](doc/physical.rst) | floorplan, pin order, power grid, clock plan and bus plan |
| [doc/integration.rst](doc/integration.rst) | integration notes: views, outline, supplies, clocks and resets, scan, budgets |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [runs/](runs/) | table of layout runs and a record of each run that decided something |
| [signoff/](signoff/) | sign-off configuration, the specification's limits and the open items |

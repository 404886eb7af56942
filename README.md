# Spiraea-JTF

Spiraea-JTF is the jitter-transfer filter engine of a serial-data oscilloscope's
acquisition ASIC, one instance per input channel. It stores a time-interval-error
(TIE) record of 131,072 signed 16-bit samples in 32 SRAM banks with SEC-DED
protection, filters it segment by segment through the golden-PLL high-pass and the
receiver low-pass of a serial standard in two biquad lanes, and streams the filtered
record and per-window peak-to-peak and rms results to the east. It is one flat ASAP7
block with a 1.25 GHz main clock and an APB configuration port.

![placed layout](doc/jtf_placed.png)

## Targets and results

STATUS_TABLE

## Status

STATUS_TEXT

## Building and testing

The test command is

    make ci

which runs the reference model's tests, the sign-off command on the specification
lock, the design description and the testbench, synthesis and the layout flow at full
size, the floorplan check and early sign-off on the placed design. `make signoff`
rebuilds every stage from a clean checkout to GDS and runs the whole sign-off.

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
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [runs/](runs/) | table of layout runs and a record of each run that decided something |
| [signoff/](signoff/) | sign-off configuration, the specification's limits and the open items |

Mutant survivor in a station clock gate, and the column clock check
===================================================================

The mutants check of the whole sign-off run on route-3 caught 29 of 30
mutants and 20 of 20 in control logic. The one survivor was::

   survivor 0 (all): rtl/jtf_xbar.sv:71: u_xbar.gen_column[0].bank_read[0] stuck at 1
   (Yosys's $dff, pin Q, bit 0 of 4)

Cause
-----

``bank_read`` feeds only ``data_bank``, and ``data_bank[0]`` selects no
read data. Stuck at 1 it holds ``data_bank``, ``capture_valid`` and
``column_valid`` of column 0 high, so the column's station clock gate stays
enabled in every cycle. The read stations then load in every cycle, but the
lane select takes the band register only in the cycle when it holds the read
data, which is the same cycle as before. No port changes, and the cost is
power alone. The command's proof that the mutant changes no output did not end
within its time limit (its log is empty), so the mutant stayed a survivor and
was not replaced as equivalent.

The check
---------

No port and no pin of the SRAM model shows the station clock, so a check has
to watch the clock gate cells. The first attempt bound a probe to the kit's
clock gate cell from the testbench. Sign-off's design check refuses that::

   fail bench/inside: 1 places where the bench reaches inside the design:
   tb/jtf_tb.sv:2091 bind ICGx1_ASAP7_75t_R

The check is therefore one of our own, ``make clock-gates``. It runs the
testbench in the simulator with tests/clock_gates/jtf_gate_monitor.sv, which
binds a probe to the kit's clock gate cell and to the SRAM model and checks
every column's three gated clocks against the SRAM accesses of that column.
The cycle offsets come from the crossbar's pipeline:

============ ===================================================
gated clock  rises exactly in the cycles
============ ===================================================
port         before an access of one of the column's banks
SRAM         of an access of one of the column's banks
station      1, 2 and 3 cycles after a read of the column
============ ===================================================

Either reset opens every gate through the main domain's reset, so the check
rests from a reset until four APB cycles and eight main cycles after its end.
It needs the gate cells as instances. The RTL and the layout's netlist keep
them, but sign-off's netlist runs write each cell out as logic, so the check
cannot run inside sign-off's gatesim.

Results
-------

``make clock-gates`` passed on the RTL of commit b20f318 and on the netlist of
route-3 in 3 minutes 49 seconds:

================ ============== ================ ===========
design           runs           cycles checked   mismatches
================ ============== ================ ===========
RTL              all 11 tests   2,093,719        0
route-3 netlist  workload       92,199           0
route-3 netlist  main_reset     149,154          0
================ ============== ================ ===========

With the stuck-at applied by hand in a scratch copy of the RTL, the testbench
still passed, and the check failed from the first cycles after the reset::

   ERROR: tests/clock_gates/jtf_gate_monitor.sv:180: clock gates: column 0 station clock rose
   in cycle 126 without a read of the column in the three cycles before
   BENCH PASS
   clock gates: 92199 cycles checked, 127 at rest, 55335 mismatches

Sign-off's design, bench, coverage and mutants checks ran again on the
changed testbench (own output folder, 5 minutes with four jobs). Every
mutant kept its verdict, so no check was weakened, and the survivor stays,
because sign-off runs only the testbench:

=========================== ====================== ======================
figure                      before (route-3 run)   after
=========================== ====================== ======================
mutants, all                29 of 30               29 of 30
mutants, control            20 of 20               20 of 20
survivor                    bank_read[0], column 0 bank_read[0], column 0
coverage, lines             807 of 811             819 of 823
coverage, branches          294 of 296             300 of 302
bench runs passed           11 of 11               11 of 11
=========================== ====================== ======================

The coverage counts grew with the assertion guards of commit b20f318, and the
same four lines of the sequencer stay uncovered.

Not checked
-----------

- The synthesized netlist was not run with the monitor.
- The survivor can only leave sign-off's count through a proof that finishes,
  or through a port that shows the station clock, and neither was tried.

Against the monitor of release 2.0
----------------------------------

The monitor was changed for the gate copies of release 2.0 (it binds to every
clock gate cell of the netlist and judges each gate and copy alone). The
survivor was applied again by hand to a scratch copy of rtl/jtf_xbar.sv at
commit 33567e4 (``data_bank`` of column 0 takes ``bank_read`` with bit 0 held
at 1) and ``make clock-gates`` was run with that copy in place of the RTL
file. Every one of the eleven runs passed the testbench and failed the
monitor, which stopped the step before the netlist part:

============= ============== ===========
run           cycles checked mismatches
============= ============== ===========
workload      92,274         55,410
warmup        216,349        118,045
offset        254,062        145,710
errors        169,687        103,111
backpressure  106,887        73,863
coefficients  219,987        121,535
main_reset    149,679        108,885
apb_reset     160,022        119,237
sweep_start   64,247         64,247
sweep_done    440,706        440,706
sweep_apb     224,050        191,282
============= ============== ===========

On the RTL the monitor judges the 24 gate cells of the design (copies exist
only in the layout's netlist). Sign-off's mutants check itself was not run
again; the survivor stays a survivor there, since sign-off runs only the
testbench.

Latency from bank read to east port, on the RTL and on route-3
==============================================================

The specification bounds the latency from a bank read to its filtered sample
at the east port at 22 cycles, the same for every lane. The testbench times
every sample of the workload run from the SRAM read that fetched it (the read
log of the bench's SRAM model) to the east beat that carries it, with both
sinks always ready. It now prints the result as a table by lane and slot, and
fails when a sample exceeds the limit or when a slot's figures differ between
the lanes. The line ``FIGURE latency_cycles`` that sign-off reads is kept.

``make latency`` runs the workload test in the simulator on the RTL and on a
netlist (``NETLIST``, by default the final stage's). We ran it at commit
b20f318 (its RTL is unchanged at 440d2ac) on the RTL and on the
netlist that the final stage of run route-3 wrote::

   make latency CHECK_DIR=build/h1/checks NETLIST=<route-3>/jtf.v

Both runs passed in 12 seconds together, with the same table:

==== ==== ======= ==== ====
lane slot samples min  max
==== ==== ======= ==== ====
0    0    16,384  21   21
0    1    16,384  20   20
0    2    16,384  19   19
0    3    16,384  18   18
1    0    16,384  21   21
1    1    16,384  20   20
1    2    16,384  19   19
1    3    16,384  18   18
==== ==== ======= ==== ====

The four slots of an index are read in four consecutive cycles and leave in
one east beat, so slot 0 waits three cycles longer than slot 3. The worst case
is 21 cycles in both lanes, one cycle inside the bound. The count is taken
with the bench's model of the SRAM, which returns the data one cycle after the
read as the abstract macro does, and with no delays in the netlist. It counts
clock cycles only, and the timing of those cycles is judged by the sign-off
timing checks.

The check was seen to fail on a bad input. With the limit set to 17 cycles by
the plusarg ``+latency_limit=17`` (``make latency BENCH_PLUSARGS=+latency_limit=17``),
the RTL run stopped after 400 mismatches and make failed::

   MISMATCH at 17781.200 ns: latency 21 of segment 0 sample 0 exceeds 17 cycles
   latency from bank read to east port in cycles, limit 17
   ...
   BENCH FAIL too many mismatches, first: latency 21 of segment 0 sample 0 exceeds 17 cycles
   make: *** [checks.mk:110: latency] Error 1

The checks on the table itself were seen to fail in a scratch copy of the
bench whose table adds the lane number to each maximum, run with a limit of 21
cycles, so that no single sample fails::

   MISMATCH at 73861.370 ns: latency of lane 1 slot 0 reaches 22 cycles, above 21
   MISMATCH at 73861.370 ns: latency of slot 0 differs between lane 0 (21 to 21) and lane 1 (21 to 22)
   ...
   BENCH FAIL latency of lane 1 slot 0 reaches 22 cycles, above 21

In sign-off's own bench run (Verilator) the workload printed the same table,
and the figure stayed at ``bench_latency_cycles=21``.

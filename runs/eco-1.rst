Release 1.1 ECO on the release 1.0 database
===========================================

The saturation count of release 1.1 was put into the routed database of
release 1.0 (route-6, as the unchanged scripts rebuild it) by the three ECO
stages of ``eco.mk``, and the ECO layout was signed off with its own
configuration ``jtf_eco``. Figures below come from the stages' logs and from
the whole sign-off run of ``make eco-signoff-run`` with ``--record`` (run
eco-signoff-1, 42 minutes on 8 threads) on the working tree of commit 11bec52,
whose ECO stages are those committed there.

Finding the patch
-----------------

The patched RTL synthesizes to 64,504 cells against the release's 64,470. A
first trial compared the two netlists' cones by structure, with sizes,
thresholds and buffers ignored. It found 8,615 of 19,910 endpoints changed and
37,794 cells to copy, banks, west and east units included, which the RTL change
does not touch: the synthesis run restructures whole units, so a structural
difference says nothing about function. That patch was not applied.

``scripts/eco_cones.py`` now simulates both netlists on 65,536 random patterns,
with each register output and input port taking the same values in both, and
takes the endpoints whose values differ or which are new::

   endpoints: 19910 in the patched netlist, 8575 with another structure,
              59 changed in function or new (65536 random patterns)
   registers added: 40
   endpoints rewired: 19
   cone cells copied: 403

The 19 rewired endpoints are ``prdata[17:0]`` and ``pslverr`` (E1). The
equivalence of the ECO netlist with the patched synthesis (sign-off ``equiv``
and ``make equiv`` of ``make eco-checks``) proves the result. A trial in a
scratch build folder with 8 patterns (``ECO_PATTERNS=8``) missed both outputs
(40 endpoints, 0 rewired), the ECO stages ran through, and the equivalence of
that netlist failed::

   Verdict: NOT-EQUIVALENT (exit 1)
   === eco equiv FAILED after 65 s

Stages
------

===================== ===========================================================
stage                 result
===================== ===========================================================
``eco_patch``         261,656 fillers and decaps taken out; 462 cells in the old
                      cones of the rewired pins; 485 cells added (403 cone
                      cells, 40 registers as scan flops, 42 inverters beside
                      inverting port buffers); 197 old gates removed; 1,005 nets
                      routed again, 0 router violations; setup -605.9 ps at SS
                      on the router's extraction (``pslverr`` from ``paddr``,
                      x1 gates on long wires) and -262.8 ps on the new counter
``eco_repair``        14 slew buffers, 31 patch cells resized (6 larger, 25 to
                      another threshold), no hold buffer; 116 nets routed again,
                      0 router violations; setup +15.3 ps at SS, hold +5.4 ps
                      at FF on the router's extraction
``eco_final``         261,007 fillers and decaps put back under their names and
                      in their places, 649 left out where new cells stand, gaps
                      filled; GDS written
===================== ===========================================================

The three stages take under three minutes on 8 threads. A second run of the
patch stage gave a byte-identical DEF.

A first repair trial locked every placed cell, the patch's too, as the
release's ECO stage does for its own database. The repair then changed
nothing and ended at -262.8 ps (``RSZ-0062``). The repair stage now locks only
the release's cells, so that it may size the patch's cells but no release cell.

Each new register went to a leaf net of its own clock or clock gate, at most
two to a leaf, and into a chain between two flops of that leaf (E3). The lane
flags joined leaves of their lane's gated clock, the counter and its input
flops clk leaves beside the sequencer's error counters and the configuration
shadow, and ``u_regs.saturated`` pclk leaves beside ``CORRECTED``'s copies.
The 16 chains shift a pattern through on the ECO netlist (``make eco-checks``,
17,838 flops, 451 on the pclk chain).

Frozen layout
-------------

The sign-off's ``frozen`` check passed with pins, pin order, outline and
placement kept::

   PASS  frozen       5 of 5 items passed
           note: placement: frozen.except allows 197 changes
   cells_added=499 cells_removed=197 cells_resized=0 cells_moved=0 nets_rerouted=1342

The 197 removed cells are the release's gates and buffers of the old read decode,
named in ``signoff/jtf_eco.frozen.toml`` (E2). Fillers and decaps do not count as
start cells: a trial without exceptions listed exactly the 197 gates, and none
of the 649 fillers and decaps that new cells cover.

Before and after
----------------

========================= ===================== =====================
figure                    signoff-4             eco-signoff-1
========================= ===================== =====================
setup slack, func SS      +17.5 ps              +17.0 ps
setup slack, func TT / FF +121.1 / +178.3 ps    +121.2 / +177.1 ps
hold slack, SS / TT / FF  +4.3 / +1.8 / +2.8 ps +4.1 / +2.1 / +1.7 ps
power (workload)          237.93 mW             237.93 mW
static IR drop            0.641% (4.49 mV)      0.641% (4.49 mV)
placed cells              75,025                75,327
registers                 17,798                17,838
utilization               65.03%                65.05%
wire length               731,399 um            742,185 um
excepted endpoints        37,366                37,518
DRC, router violations    0, 0                  0, 0
========================= ===================== =====================

Shift mode gives the same slacks as func. The worst hold at FF is the same path
in both, ``scan_in[2]`` to the scan input of ``u_regs.cfg[251]``. Its capture
clock is unchanged (395.8 ps); its launch, the input delay taken at the clock's
mean arrival over all registers, moved from 342.6 to 341.6 ps with the 40 new
registers, which took 1.1 ps of hold slack.

Own checks
----------

``make eco-checks`` passed every step on the ECO netlist: routed design, the
frozen exceptions against the change lists, hold buffers added (0, at most 20),
scan shift, the four-state runs, SLVT share, equivalence, latency (21, 20, 19
and 18 cycles by slot in both lanes on RTL and netlist), column clock gates,
random starts (three seeds, the ``saturation`` run among them), exception
accounting and port timing. The ECO's hold buffer report equals the release's
(1,172). The exception accounting failed first on the new copies of the count,
``u_regs.saturated``, until they were listed with the crossing destinations.
``make eco-except`` was seen to fail on a list with one name dropped, and
``make eco-hold-buffers`` with a bound of -1.

Bench on the patched copy
-------------------------

The ``saturation`` run and the checks folded into the other eleven runs were
each seen to fail on the release RTL (``ID`` reads ``4a540102``, 0x07C reads
with ``pslverr``) and on broken copies of the patched RTL in a scratch folder
outside the repository:

================================= ===========================================
broken copy                       failing check
================================= ===========================================
warm-up samples counted           reads 5,113, expected 4,625
high limit only                   reads 2,448, expected 4,625
invalid samples counted           reads 4,667, expected 4,625
one lane counted                  reads 2,400, expected 4,625
copy in every cycle               read while busy gives 191, expected 0
copy one cycle late               read after done gives 130,993, expected 4,625
main reset clears the count       reads 0 after the reset, expected 4,625
APB reset keeps the count         reads 4,625 after the reset, expected 0
0x07C writable                    ``pslverr`` 0, expected 1
16-bit counter                    reads 0xffb1, expected 0x1ffb1
not cleared at START              capture-only run reads 4,625, expected 0
================================= ===========================================

The model's five new tests failed on broken copies of the model in the same
way. Only one mutant of the sign-off draw landed in the new logic
(``u_seq.saturated[1]`` inverted), and it was caught.

Sign-off
--------

::

   SIGNOFF PASS jtf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 0 (all): jtf_xbar.sv:64: u_xbar.gen_column[0].bank_read[0] stuck at 1
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed

The mutant that survives is the release's (a station clock gate held open);
``make clock-gates`` catches it and passed on the ECO netlist. ``record`` was
not applicable because this run wrote the ``jtf_eco`` rows of
``runs/signoff.csv`` for the first time.

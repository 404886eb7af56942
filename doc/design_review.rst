Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. Each finding below comes
with a concrete failing case. A second reading of the plan against the
requirements gave the cases S1 to S4. After those fixes the specification
was reviewed again in the same way, which gave V1 to V7. The plan of release
1.1, the saturation count made as an ECO, was reviewed against the released
design's documents, which gave E1 to E4, and the clock network of release 2.0
against the physical notes, the clock script and the floorplan, which gave C1
to C5. The second round of that clock network was reviewed against the first
round's records and the bank's views, which gave D1 to D7. The plan was
changed for every finding, and the last column names the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A toggle handshake with one side reset: after an odd number of runs an APB reset alone starts a run, a main reset alone raises ``irq``.
     - serious
     - Four-phase request and acknowledge whose rest state is the reset state of both sides. Each side sees the other's reset state as a level. START is refused while the main domain is in reset.
     - bench runs ``main_reset``, ``apb_reset``, ``sweep_start`` and ``sweep_done``: each reset alone in mid-run and idle, after 0, 1 and 2 runs, and an access in the first cycle after each reset
   * - R2
     - Configuration not static: a coefficient write or second START just after START completes, and one cycle can use mixed old and new bits.
     - serious
     - ``BUSY`` is set by the START write itself and cleared only at the end of the handshake. The main domain runs from a shadow copy loaded by the synchronized start.
     - bench run ``errors``: START and configuration writes in every pclk cycle after START, all refused, with the result unchanged
   * - R3
     - Synchronous reset misses flops behind a closed clock gate; the lane's tag pipeline stays X.
     - serious
     - Every clock gate is forced open while its domain's reset is asserted, and the gate latch is counted in the reset's minimum length.
     - ``make xprop``: four-state run from X after minimum resets; sign-off gate-level runs from random starts
   * - R4
     - ``LANES`` = 1 misses 22 cycles (slot 0 waits seven cycles in the packer), and 3 fills one lane in the second round.
     - serious
     - The schedule, packing and latency budget are drawn for 2. Another value needs its own schedule and budget first.
     - bench ``FIGURE latency_cycles`` on RTL and on the routed netlist
   * - R5
     - The error flag misses corrupted windows: a double error in the last word of segment 3 is also segment 4's warm-up and spoils its first window.
     - serious
     - Error bit in the sample tag and a sticky per-slot flag from the first bad sample, warm-up included, to the segment end. The decoder passes a double error's data as read.
     - bench run ``errors``: single and double errors by injection, the double one in a word that is also segment 4's warm-up
   * - R6
     - Feedback coefficients too coarse at 22 fraction bits: the corner moves in steps of 7%.
     - serious
     - ``c1 = a1 + 2`` and ``c2 = a2 - 1`` stored with 30 fraction bits in the high-pass; ``2 y[n-1] - y[n-2]`` by shift and add.
     - model test of the response against the prototype, corners UI/4000 to UI/6000, within 0.05 dB; bench run ``warmup`` with the UI/4000 and UI/6000 sets
   * - R7
     - Rounding noise of the state is amplified by the near-unity poles to about 15 LSB rms.
     - serious
     - Error feedback of the dropped bits, ``2 R[n-1] - R[n-2]``, in the loop's adder tree.
     - model tests of output noise against double precision: within 0.30 LSB rms, and above it without the feedback
   * - R8
     - A record offset becomes a step at each segment start, and segment 0's warm-up is zeros.
     - serious
     - The high-pass loads its steady state for a constant input at the first sample. Segment 0's warm-up reads sample 0 again.
     - model test and bench run ``offset``: a record with an offset of 24,000 against the model and against the same record without it
   * - R9
     - The cell budget did not add up.
     - serious
     - Units table with cells and flops; ``LANES`` set from the first full synthesis.
     - first synthesis: cells and flops per unit in the run record synth-1
   * - R10
     - ``b0 x[n]`` in its own stage puts the sample on the port at cycle 23.
     - serious
     - ``b0 x[n]`` joins the loop's adder tree, and only the other terms are formed ahead.
     - placed and routed timing of the loops at SS (runs place-7 and route-2); bench ``FIGURE latency_cycles``
   * - R11
     - The column register was called 4:1 with only two sources.
     - minor
     - The column register is a 2:1 of the north and south pairs.
     - ``make check-floorplan``: the bus plan against the placed design
   * - R12
     - An APB access whose setup phase falls inside the internal reset is taken by logic in reset.
     - minor
     - ``pready`` held low while the APB domain is in reset; decode in the access phase.
     - bench run ``apb_reset``: an access whose setup phase lies in the internal reset
   * - R13
     - Counters read straight from the main domain can change under a main reset during a read.
     - minor
     - Counters copied into pclk registers at done.
     - bench run ``main_reset``: main reset during status reads
   * - R14
     - ``filter_rate`` fell below 1,980 for long warm-ups while segment 0's warm-up had no reads.
     - minor
     - Every slot sample has its own read, the clamped warm-up included.
     - bench ``FIGURE filter_rate`` of the workload run
   * - R15
     - A sink holding ``win_ready`` low stops ``ftie`` through the shared credit, for good with a small result FIFO.
     - minor
     - The coupling is stated in the interface, and the result FIFO holds two window-end bursts.
     - bench run ``backpressure``: ``win_ready`` low for four windows with ``ftie_ready`` high, then released
   * - S1
     - Saturation inside the high-pass loop: a step from -20,000 to +20,000 clips at 32,767 and the output then runs to -32,768.
     - serious
     - The state has 18 integer and 6 fraction bits, so the high-pass never clips, and saturation to 16 bits is applied only at the lane output.
     - model test of a -20,000 to +20,000 step; bench run ``offset`` with a saturating record
   * - S2
     - One feedback format cannot hold both sections: a low-pass at UI/10 needs ``c1 = 0.857``.
     - serious
     - Separate formats: 30 fraction bits for the high-pass, 21 for the low-pass, whose numerator has its own power-of-two scale.
     - model test of the coefficient ranges; bench runs with low-pass corners from UI/10 to UI/100
   * - S3
     - Rounded high-pass numerator coefficients leave a DC gain of 0.15, so a constant record settles at 15% of its value.
     - serious
     - The high-pass stores only ``b0`` and forms ``b0 (x[n] - 2 x[n-1] + x[n-2])``, so the DC zero is exact.
     - model test: a constant record gives exactly zero
   * - S4
     - A main reset during a run left ``BUSY`` set for ever, so every later START was refused.
     - serious
     - The APB side clears ``BUSY`` on the main domain's reset level, sets ``STATUS.ABORTED`` and raises no interrupt.
     - bench run ``main_reset``: main reset alone in mid-capture and mid-filter, then a new configuration and START
   * - V1
     - After an APB reset a START can be taken while the main domain is still in reset, and the run it starts is orphaned.
     - serious
     - ``STATUS.MAIN_RESET`` reads 1 while the APB domain is in reset and until the main domain has left its own; START is refused until then.
     - bench runs ``apb_reset`` and ``sweep_start``: START in the first cycles after an APB reset
   * - V2
     - A main reset at the end of a run could give DONE, ABORTED and an interrupt together, with counters copied while they are being cleared.
     - serious
     - A run ends with DONE or ABORTED, never both; the main domain's counters are cleared at START and not by reset.
     - bench run ``sweep_done``: resets swept over the done handshake
   * - V3
     - The plan had no latency table, floorplan or bus plan to check the bound and the edges against.
     - serious
     - Latency table in the plan; the floorplan, pins, grid and bus plan in the physical notes.
     - bench ``FIGURE latency_cycles``; ``make check-floorplan`` on the placed design
   * - V4
     - The stated high-pass corner limit ``fs / 1,100`` overflows ``HP_C1``.
     - minor
     - The limit is ``fs / 1,138``.
     - coefficient generator's range check
   * - V5
     - "Each word is read twice" is wrong with warm-up and the clamp; an injected error in word 0 at ``W`` = 8192 counts 8,196 times.
     - minor
     - The read-count rule is stated with the clamp: ``16 * (8192 + W)`` reads a filter phase.
     - bench run ``errors``: counters against the model, with the clamped warm-up
   * - V6
     - The noise budget cannot hold where the output saturates.
     - minor
     - The budget applies to records whose output does not saturate.
     - model noise test on non-saturating records
   * - V7
     - ``LANES`` = 1 and 3 have no schedule or packing.
     - minor
     - The design supports 2 only; other values need their own plan and review.
     - none: the block is built at 2
   * - E1
     - ``prdata`` and ``pslverr`` are combinational from the APB decode. A patch of the new and changed registers' cones alone keeps the release decode: 0x07C reads 0 with ``pslverr``, ``ID`` reads version 1, the new count has no load and is swept away, and equivalence fails on both outputs.
     - serious
     - The patch is every register and output port whose cone differs in function from the release synthesis, copied up to the port buffers; the old gates left without load are removed.
     - ECO sign-off: ``equiv`` of the ECO netlist with the patched synthesis, and ``gatesim`` of every bench run on the ECO's routed netlist, ``saturation`` among them (reads of ``SATURATED`` and ``ID``); ``make eco-checks`` (equivalence, latency on the netlist)
   * - E2
     - ``[frozen]`` placement fails on every release gate of the old read decode that the sweep removes, since the exceptions named only added cells, which are not start cells.
     - serious
     - The exceptions name each removed or resized start cell, written from the stages' change lists, with a reason; a goal bounds the cells removed.
     - ECO sign-off: ``frozen`` and ``goals``; ``make eco-except``
   * - E3
     - The ECO had no timing repair while release hold margins are +2.8 ps at FF. A lane flag stitched to an ungated neighbour on another branch misses hold, and 18 counter flops on one leaf delay its other sinks.
     - serious
     - Setup and hold repair as in the release's ECO stage, only new cells changing; each new flop on a leaf of its own clock or gate, at most two on a leaf, and stitched between two flops of that leaf; a bound on hold buffers.
     - ECO sign-off: ``slack`` (setup and hold at SS, TT and FF in both modes); ``make eco-checks`` (scan shift on the ECO netlist, hold buffers)
   * - E4
     - An ECO configuration cannot include the release's, so its crossings, port budgets, power sources and scan entries would be missing, and the count's crossing into ``pclk`` would not be listed.
     - serious
     - Release and ECO configurations include one common file whose merged effect on ``jtf`` is unchanged; the ECO adds the count's qualified crossing.
     - ECO sign-off: ``crossings``, ``lock`` and ``constrained``
   * - C1
     - Gated and ungated leaves under one tap differ by a clock gate stage (42 to 98 ps at SS), so skew is at least 42 ps, and the tree builder does not balance gated branches listed by net.
     - serious
     - Every register has the same number of cells below its tap: a distribution buffer stands where a gate or copy stands for a neighbouring group, level buffers fill each builder net up to the deepest, and the nets are then balanced by size. The mean arrival target follows from the stage count.
     - clock report at every stage from the tree on (cells below each tap, skew at SS and FF, arrival by group); ``make clock-targets``; sign-off's ``clocks`` and ``slack``. Equal depth holds (11 cells to every register); the balance leaves 60 to 90 ps of skew against the 35 ps target (runs/tree-1.rst)
   * - C2
     - Port registers leave the mean: the east ready inputs reach ungated registers, which under gated-majority leaves would stand about 55 ps early, so setup falls to about -35 ps and port skew passes 40 ps.
     - serious
     - Every port group's nets aim at the mean arrival within the balance's tolerance, the west inputs 25 ps ahead of it.
     - ``make ports`` and ``make clock-targets`` (each group's offset from the mean at SS and FF); sign-off's ``slack`` and port skew
   * - C3
     - The bank clock pin is the farthest pin from the band, so a branch from the column's tap gains only a leaf level, and a lead of 46 to 48 ps at FF needed about 2,100 hold buffers at the bank inputs.
     - serious
     - The bank lead is budgeted per column. The bank gates are fed from the root through their own halves and line buffers of equal length, skipping the spine's quarter, column and tap levels and the registers' gate and leaf levels. The plan's fallback, bank input registers taking their leaf from beyond the bank pin, was not built: with the registers' depth below it, those registers would arrive about 60 ps after the others' mean.
     - clock report (bank lead over each bank's input registers by column at SS and FF, hold buffers in their cones); ``make hold-buffers``. The lead at FF stays at 25 to 45 ps, short of 65 ps, because the bank path is dominated by wire, which does not speed up at FF (runs/tree-1.rst)
   * - C4
     - Hold repair ran at SS and FF only, to 5 ps, and sign-off reads less than the flow's extraction, so +5 ps at sign-off is out of reach; TT is never repaired.
     - serious
     - Hold repair has a TT scene beside SS and FF and runs on extracted wires only, in two ECO rounds, since the estimates of the long clock lines were off by up to 90 ps. Its margin is 8 ps, sign-off's 5 ps and the measured gap of up to 2.8 ps on register paths; the bank inputs and the registers behind input ports get their measured gaps (11 and 8 ps) as uncertainty, and the ECO stage picks the ports' reference register on extracted wires, as sign-off does (runs/tree-2.rst).
     - sign-off's ``slack`` (hold at SS, TT and FF, both modes); ``make hold-buffers``
   * - C5
     - There is no channel between columns 3 and 4 and no row under the ``clk`` pin, so the root buffer and trunk have no site.
     - minor
     - The root stands at the top of column 4's channel, the nearest to the pin; the trunk runs down that channel and along the band to the foot in the middle of the die.
     - clock report (the tree's cells by name); the clock picture doc/jtf_clock.png
   * - D1
     - Port group offsets made by cells shrink from SS to FF and those made by wire do not: the west inputs' planned lead (25 ps at SS) read 15.7 ps at FF, and the ``clk`` reset synchronizers stood 35 ps late by wire in a north channel.
     - serious
     - The west lead is planned per corner. On the second round's tree the west input group stands within 5 ps of the mean at both corners with no planned lead, and its hold is met by repair, so the plan is 0 ps at SS and FF, which also keeps the group inside the skew target. The reset synchronizer is moved to the band's upper edge below its pin. The balance runs on the placement estimate and again on each ECO round's extraction, aims at the mean at SS and at FF, and holds the nets that clock port registers to 2 ps, since with 6 ps for each net alone the west input group stood 8.8 ps early at SS (signoff-9).
     - ``make clock-targets`` (every port group at SS and FF against its planned offset) and ``make ports``; runs/tree-3.rst
   * - D2
     - The tree buffer and clock power targets had no budget.
     - serious
     - A budget by component and a buffer count by level, each with its lever, were written in the physical notes before the first layout of the round.
     - ``make clock-power`` and ``make clock-targets`` on every trial (runs/tree-3.rst); the budget was missed, as the record shows
   * - D3
     - Feeding a channel group from the column buffer leaves its registers below no tap.
     - serious
     - Each column buffer drives a tap at the band's edge for each channel (``clk_tap_C_north``, ``clk_tap_C_south``), the first cell of the channel line.
     - ``make clock-targets``: one count below every tap, no register off a tap
   * - D4
     - A north bank path of cells near the root can lead less at SS than planned while its registers carry wire.
     - minor
     - Each bank's lead is planned against bank input hold and read capture hold at SS, TT and FF (physical notes, bank window). The north paths get delay cells after their gates to a planned lead at SS; the aim was lowered from 145 to 125 ps after a trial read capture hold miss of 0.24 ps at sign-off.
     - Clock report's lead by column at SS and FF; sign-off's ``slack`` at SS, TT and FF; ``make hold-buffers``
   * - D5
     - The 159.7 um stretch is a slew buffer net made by wire repair, so repeaters placed before wire repair do not prevent it.
     - minor
     - After the placement stage's repair, every bus net's load beyond 150 um from its driver gets a placed repeater halfway, fixed and kept from later repair.
     - ``make check-floorplan`` with no pending row (run bus-2)
   * - D6
     - A fallback of spacing by blockage leaves single-width resistance, on which the lines were not derived.
     - minor
     - The router keeps a rule at a width of the layer's width table (run ndr-1), but the kit's extraction rules hold one width a layer, so sign-off reads a wide line at the least width's resistance. The lines stay at the least width with double spacing, and repeaters and foot levels were derived again for that width.
     - runs ndr-1 and tree-3; sign-off's ``slack`` and ``clocks``
   * - D7
     - The first round's bullets still fed the bank gates from the trunk's foot and kept the fallback of a buffer beyond the bank clock pin.
     - minor
     - The physical notes describe the second round's structure alone.
     - Physical notes, clock structure

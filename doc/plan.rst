Spiraea-JTF design plan
=======================

Spiraea-JTF filters a stored time-interval-error (TIE) record through the
jitter transfer of a serial standard and measures the result. The edge-timing
block writes a record of 131,072 signed 16-bit samples over the west stream,
and the record is kept in 32 SRAM banks. The record is then read back as 16
segments of 8,192 samples, each preceded by a warm-up of ``W`` samples whose
output is discarded. Every filter lane interleaves four segments through two
cascaded biquad sections, the golden-PLL high-pass and the receiver low-pass.
Filtered samples and per-window peak-to-peak and rms results leave on the east
edge. The block is one flat level in ASAP7 with a 1.25 GHz main clock ``clk``
and a 100 MHz APB clock ``pclk``.

The ports, registers and stream formats are given in the interface
specification (doc/interface.rst). This document gives the architecture, the
arithmetic, the latency budget, clocking and resets. The floorplan, pin order,
power grid and bus plan are in the physical design notes (doc/physical.rst).

Units
-----

=================== ============================================================
unit                function
=================== ============================================================
``jtf_west``        input register, SEC-DED (39,32) encode of four words, error
                    injection, write bus
``jtf_bank`` (x32)  SRAM wrapper: bank input registers at the macro pins, read
                    capture
``jtf_seq``         segment sequencer: capture and filter phases, read schedule,
                    sample tags, output credit
``jtf_xbar``        pair and column read muxes, band stations, lane select
``jtf_lane``        SEC-DED decode, half select, four-slot interleave, two biquad
                    sections, output rounding, warm-up drop
``jtf_reduce``      window max, min and sum of squares for four slots, shared
                    integer square root
``jtf_east``        beat packer, filtered-stream FIFO, result FIFO
``jtf_regs``        APB register file, start and done handshake, status,
                    counters
``jtf_sync``        two-flop synchronizer wrapper
``jtf_clock_gate``  integrated clock gate wrapper with test enable
=================== ============================================================

The lane count ``LANES`` is a parameter of the top, planned at 2. The
schedule, the east packing and the latency budget below are drawn for 2, and
the design supports that value only. At 1 the east beat of eight words would
gather over eight cycles and slot 0 would miss the latency bound; at 3 the
second round would fill one lane. Either value needs its own schedule, packing
and latency budget, reviewed before the parameter moves.

Record layout
-------------

Sample address ``A`` runs from 0 to 131,071. Word ``w = A >> 1`` holds samples
``2w`` (bits 15:0) and ``2w+1`` (bits 31:16) and seven check bits (38:32).

* bank = ``4 * (w >> 13) + (w & 3)``, bank address = ``(w >> 2) & 2047``
* West beat ``k`` (samples ``8k`` to ``8k+7``) writes words ``4k`` to ``4k+3``
  into the four banks of quad ``q = k >> 11`` at address ``k & 2047``.
* Quad ``q`` (banks ``4q`` to ``4q+3``) holds segments ``2q`` and ``2q+1`` and
  is one column of the floorplan.

SEC-DED code
~~~~~~~~~~~~

The code is an odd-weight-column (Hsiao) code. Data bit ``i`` (0 to 31) has the
column ``h[i]``, the ``i``-th value, in increasing numerical order, of the
7-bit values with exactly three bits set (7, 11, 13, 14, 19, 21, 22, 25, ...).
Check bit ``j`` (codeword bit ``32 + j``) is the XOR of the data bits whose
column has bit ``j`` set, and has the column ``1 << j``.

On a read the syndrome ``S`` is the XOR of the columns of all set codeword
bits.

* ``S = 0``: no error.
* ``S`` equal to the column of one codeword bit: that bit is inverted. The data
  is corrected and the read counts as corrected.
* Any other ``S``: uncorrectable. The 32 data bits are passed on as read,
  without any correction, and the sample carries the uncorrectable flag.

Schedule
--------

* Capture phase: 16,384 beats, one in each cycle in which ``tie_valid`` and
  ``tie_ready`` are high.
* Filter phase: ``ceil(16 / (4 * LANES))`` rounds, two at ``LANES`` = 2.
* In round ``r``, lane ``l``, slot ``j`` filters segment
  ``s = 4 * LANES * r + 4 * l + j``. Slot ``j`` owns the cycles with
  ``t mod 4 = j``. All lanes run in lockstep on one sample index ``n``, which
  runs from ``-W`` to 8191 and advances every four cycles.
* Segment ``s`` at index ``n`` reads sample ``max(0, 8192 * s + n)``. For
  ``n < 0`` this is the end of segment ``s - 1``. Segment 0 has no earlier
  samples, so its warm-up reads sample 0 again (the address is clamped, never
  wrapped).
* Every sample has its own bank read, so each word is read twice.
* In one cycle the lanes read segments in different quads, so no two reads meet
  in one bank or one column bus. The RTL asserts that no column serves two
  lanes in one cycle.
* At ``LANES`` = 2 the filter phase takes ``8 * (8192 + W)`` cycles when the
  east streams are always ready: two samples per cycle, warm-up included.
* Round 1 follows round 0 without a gap. A segment's first sample carries the
  first-sample tag, which restarts the lane's state.

Lane arithmetic
---------------

Every value below is an integer. Division rounds towards minus infinity
(``floor``), which is an arithmetic right shift. ``sat24`` limits to
``[-2^23, 2^23 - 1]`` and ``sat16`` to ``[-32768, 32767]``.

Both sections keep their state ``Y`` as a signed 24-bit value with 6 fraction
bits (18 integer bits). The high-pass has a worst-case gain of about 2.4 for
the supported corners, so its state never clips for a 16-bit input. Saturation
to 16 bits is applied only at the lane output, outside both loops.

The feedback coefficients are stored as offsets from a double pole at
``z = 1``: ``c1 = a1 + 2`` and ``c2 = a2 - 1``. The loop forms
``2 y[n-1] - y[n-2]`` by shift and add, so

``y[n] = N[n] + 2 y[n-1] - y[n-2] - c1 y[n-1] - c2 y[n-2]``

and every multiply stays 24 bits wide.

Section 1, golden-PLL high-pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Registers ``HP_B0``, ``HP_C1``, ``HP_C2`` (24-bit signed).
``b0 = HP_B0 * 2^-22``, ``c1 = HP_C1 * 2^-30``, ``c2 = HP_C2 * 2^-30``.
The numerator is ``b0 * (1 - 2 z^-1 + z^-2)``, so the zero at DC is exact for
any loaded ``b0``.

::

   d[n]  = x[n] - 2 x[n-1] + x[n-2]                      (18-bit)
   V1[n] = HP_B0 * d[n] * 2^14
         + (2 Y1[n-1] - Y1[n-2]) * 2^30
         - HP_C1 * Y1[n-1] - HP_C2 * Y1[n-2]
         + 2 R1[n-1] - R1[n-2]
   Y1[n] = sat24(floor((V1[n] + 2^29) / 2^30))
   R1[n] = V1[n] - Y1[n] * 2^30, or 0 if Y1[n] was clipped by sat24

``V1`` has 36 fraction bits and fits in 57 bits. ``R1`` lies in
``[-2^29, 2^29)``.

Section 2, receiver low-pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Registers ``LP_B0``, ``LP_B1``, ``LP_B2``, ``LP_C1``, ``LP_C2`` (24-bit
signed) and ``LP_SHIFT`` (``S``, 0 to 15).
``b_i = LP_Bi * 2^-(21 + S)``, ``c1 = LP_C1 * 2^-21``, ``c2 = LP_C2 * 2^-21``.
The input is the high-pass state, ``X2[n] = Y1[n]``.

::

   N2[n] = floor((LP_B0 * X2[n] + LP_B1 * X2[n-1] + LP_B2 * X2[n-2]) / 2^S)
   V2[n] = N2[n]
         + (2 Y2[n-1] - Y2[n-2]) * 2^21
         - LP_C1 * Y2[n-1] - LP_C2 * Y2[n-2]
         + 2 R2[n-1] - R2[n-2]
   Y2[n] = sat24(floor((V2[n] + 2^20) / 2^21))
   R2[n] = V2[n] - Y2[n] * 2^21, or 0 if Y2[n] was clipped by sat24
   z[n]  = sat16(floor((Y2[n] + 32) / 64))

``V2`` has 27 fraction bits and fits in 50 bits. Because ``b0 X2[n]`` must
join the loop's first stage, the loop carries ``2^S`` times ``V2`` (64 bits)
and the floor by ``2^S`` becomes a truncation of the low ``S`` bits at the
rounding step. The result is the same.

Coefficient ranges
~~~~~~~~~~~~~~~~~~

The two sections have different fraction widths because their poles lie at
very different distances from ``z = 1``.

* High-pass: ``c1`` and ``c2`` lie in ``[-2^-7, 2^-7)`` with a step of
  ``2^-30``. A second-order Butterworth high-pass has ``c1`` near
  ``sqrt(2) * 2 pi fc / fs``, so corners up to ``fs / 1,138`` fit. At
  ``fs / 5,000`` the loop gain ``1 + a1 + a2 = c1 + c2`` is about 1.6e-6, or
  1,700 steps, so the corner is set to better than 0.1%.
* Low-pass: ``c1`` and ``c2`` lie in ``[-4, 4)`` with a step of ``2^-21``,
  which holds every stable second-order section, the pass-through section
  (``b0 = 1``, ``c1 = 2``, ``c2 = -1``) included. Corners from ``fs / 100``
  upwards are held within 0.05 dB of the prototype. At ``fs / 1,000`` the loop
  gain is only about 83 steps and the response is off by about 0.06 dB.
* The low-pass numerator is scaled by ``2^S``, so a narrow low-pass with
  ``b0`` near 1e-4 still has 15 significant bits.

Error feedback and noise budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rounding the state adds an error ``e[n]`` that the loop would amplify by
``1 / A(z)``. Near ``z = 1`` that gain is about 600,000 for the high-pass. The
residue ``R = -e`` of each rounding is fed back as ``2 R[n-1] - R[n-2]``,
which gives the error the transfer ``(1 - z^-1)^2 / A(z)``. That is close to
one above the corner and zero at DC, so the rounding of each section adds
about ``2^-6 / sqrt(12)``, or 0.005 LSB rms, at the output.

The noise budget is 0.30 LSB rms for the difference between the lane output
``z[n]`` and a double-precision evaluation of the same quantized coefficients
before its final rounding, on records whose output does not saturate. The output rounding alone gives 0.289 LSB rms.
Without the error feedback the same records give 13 to 77 LSB rms, which the
reference model's own test shows.

Start of a segment
~~~~~~~~~~~~~~~~~~

On a segment's first sample (``n = -W``) the high-pass takes
``x[n-1] = x[n-2] = x[n]`` and ``Y1 = R1 = 0`` for the two earlier steps,
which is its steady state for a constant input. The low-pass starts from
zero: ``X2``, ``Y2`` and ``R2`` of the two earlier steps are 0. A record
offset therefore starts no transient.

Warm-up samples (``n < 0``) are filtered and then dropped at the lane output.

Port budgets
------------

The specification's limits fix the west input budget (360 ps), the east
output budget (400 ps) and the APB budget (40% of the ``pclk`` period). The
rest is derived here and set in the constraints.

* ``tie_ready`` leaves 440 ps outside. The edge-timing block abuts on the west
  and takes the ready straight into its read enable, so it needs a little more
  than its own 360 ps launch budget.
* ``ftie_ready`` and ``win_ready`` arrive 400 ps into the cycle, the same
  budget as the outputs, because they come from the memory controller that the
  outputs go to.
* Inputs are driven by a ``BUFx2`` cell, the clocks by a ``BUFx4``. The loads
  are 4 fF on the west (an abutting block), 20 fF on the east (the longer route
  to the memory controller) and 10 fF on the north.
* Both resets are asynchronous and enter two-flop synchronizers. Their paths
  from the pins are bounded by one ``clk`` period, so the minimum reset length
  counts from the pins.
* ``scan_en`` is static in functional operation and changes only between shift
  cycles, so its buffer tree is bounded by 6 ns, the 60% of the 10 ns shift
  period that the tester leaves.
* Scan chain ports keep 40% of their chain's period outside in both modes.
  Chains 0 to 14 hold ``clk`` flops and chain 15 the ``pclk`` flops.
* Paths between ``clk`` and ``pclk`` end in two-flop synchronizers or in
  registers that load two or more capturing edges after the synchronized
  level, so they are bounded by one ``clk`` period with no hold check.

Latency budget
--------------

The latency is counted in rising edges of ``clk``, from the edge at which the
SRAM takes the read address (E1) to the edge at which the sample is
transferred at the east port with ``ftie_ready`` high. The bound is 22.

========== ===========================================================
edge       register
========== ===========================================================
E0         bank input register at the macro pins
E1         SRAM read
E2         read capture in the channel, with the 2:1 pair mux
E3         column register, 2:1 of the north and south pairs
E4         band station
E5         lane select register
E6         SEC-DED decode and half select
E7 to E10  section 1, four stages
E11 to E14 section 2, four stages
E15        output rounding and saturation, lane output register
E16        east station
E17 to E20 packer, slot 0 waits for slot 3
E21        FIFO output register at the port
E22        transfer of slot 0
========== ===========================================================

Slot ``j`` reaches the packer ``j`` cycles after slot 0, so the latency is 21,
20, 19 and 18 cycles for slots 0 to 3, the same for every lane. One cycle is
spare. Under back-pressure a sample also waits in the FIFO, and the bound does
not apply.

Window reducer
--------------

Windows hold ``N`` = 1,024, 2,048, 4,096 or 8,192 output samples
(``WINDOW``), aligned to the start of the segment (``n = 0``). Window ``k`` of
a segment covers ``n = k N`` to ``k N + N - 1``. For each window:

* ``MAX`` and ``MIN`` of ``z[n]``; ``P2P = MAX - MIN`` (unsigned 16-bit).
* ``SUMSQ`` = sum of ``z[n]^2`` (45-bit);
  ``RMS = floor(sqrt(floor(SUMSQ * 2^8 / N)))``, an unsigned value with four
  fraction bits.
* ``ERR``: set if any sample of the segment read so far, warm-up included,
  was uncorrectable. The flag is sticky to the end of the segment, so every
  later window of that segment reports it.

Clocks and resets
-----------------

``clk`` (0.8 ns) and ``pclk`` (10 ns) are asynchronous. Both resets are
asynchronous inputs, each synchronized in its own domain by two flops and then
used as a synchronous reset. No flop has an asynchronous reset, so every flop
has a scan twin. Only control state is reset; the datapath is cleared by the
first-sample tag.

* ``presetn`` resets the APB domain. Its synchronized level also holds the
  main domain's control in reset, so an APB reset stops a run and empties the
  east FIFOs.
* ``rst_n`` resets the main domain alone. The APB domain sees the main
  domain's reset state as a synchronized level, clears ``BUSY``, sets
  ``STATUS.ABORTED`` if a run was in progress and raises no interrupt.
  Configuration registers keep their values.
* The start and done handshake is four-phase. ``req`` (pclk) rises on an
  accepted START and falls when ``ack`` is seen; ``ack`` (clk) rises when the
  run is done and falls when ``req`` is seen low. The rest state
  ``req = ack = 0`` is the reset state of both sides. ``BUSY = req | ack``
  (as seen in pclk), so a new START waits for the whole handshake.
* ``STATUS.MAIN_RESET`` reads 1 while the APB domain is in reset, because an
  APB reset also holds the main domain. After an APB reset it stays 1 until
  the main domain has left its reset and that has been synchronized back
  (interface specification, Response times), and START is refused until
  then.
* A run ends either with ``DONE`` or with ``ABORTED`` (``MAIN_RESET`` seen
  while ``req`` is still high), never both. ``DONE``, the counter copies and
  the fall of ``BUSY`` happen at one ``pclk`` edge, when the handshake is back
  at rest. A main reset within about three ``pclk`` periods of the end of a
  run may give either outcome.
* The counters in the main domain are cleared at START and not by reset, so
  they are stable whenever the APB side copies them.
* A reset reaches the ports within four ``clk`` cycles of ``rst_n`` falling,
  and within three ``pclk`` periods and four ``clk`` cycles of ``presetn``
  falling. A transfer offered at that time may be withdrawn without taking
  place.
* While a domain's reset is asserted, every clock gate in it is forced open,
  so control flops behind a gate are reset too.

Each reset must stay low for at least five ``pclk`` periods with both clocks
running. That covers the two-flop synchronizer of its own domain, the gate
latch, the reset pipeline, and the other domain's two-flop synchronizer of the
reset-state level, whose output must be seen for at least one cycle.

Test
----

Full scan, 16 chains, none mixing ``clk`` and ``pclk`` flops. Scan ports stand
in the RTL with ``scan_out`` tied low and are stitched after global placement.
Clock gates (``jtf_clock_gate``) take ``scan_en`` as their test enable. In
``shift`` mode both clocks run at 10 ns.

Saturation count
----------------

Version 2 counts the samples that the lane output limits (doc/interface.rst,
Saturation count). It changes no schedule, latency or throughput. Release 1.1
made it as a functional ECO on the routed database of release 1.0, with the
change as a patch applied to a copy; from release 2.0 on it is part of the RTL,
the bench and the reference model, and the layout is built from that RTL.

* ``jtf_lane`` registers ``out_saturated`` beside ``out_sample``, on the lane's
  gated clock, from the limit compare of the output rounding:
  ``floor((Y2 + 32) / 64)`` above 32,767 or below -32,768. It carries no reset,
  as ``out_sample`` carries none; it counts only with the output tag's valid bit,
  which is reset.
* The top forms, for each lane, ``out_saturated & valid & ~warmup`` of the lane
  output, the condition under which the east port delivers a limited sample.
* ``jtf_seq`` registers those bits (reset like the error pulses) and adds them
  to an 18-bit ``saturated_total`` while ``filter_active`` is high, as it adds
  the error pulses; a start clears it, and reset does not.
* ``jtf_regs`` copies ``saturated_total`` into its 18-bit ``saturated``
  register when ``run_done`` copies the error counters, resets it with the APB
  reset, decodes 0x07C as a read-only register and reads version 2 in ``ID``.
  The copy is a qualified crossing, qualified by the synchronized acknowledge as
  the error counters are.

The reference model (``model/jtf_model.py``) returns the
count of a run with the filtered record.

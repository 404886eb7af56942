Spiraea-JTF interface
=====================

This is what is seen at the ports and registers of ``jtf``. The arithmetic of
the filter and the reducer is given in the design plan (doc/plan.rst), under
Lane arithmetic and Window reducer. ``LANES`` is 2 throughout.

Ports
-----

=============== ===== ===== ====== =======================================
port            dir   width clock  function
=============== ===== ===== ====== =======================================
``clk``         in    1            main clock, 1.25 GHz
``rst_n``       in    1     async  main reset, low
``tie_valid``   in    1     clk    record stream valid (west)
``tie_ready``   out   1     clk    record stream ready (west)
``tie_data``    in    128   clk    eight samples, sample 0 in bits 15:0
``ftie_valid``  out   1     clk    filtered stream valid (east)
``ftie_ready``  in    1     clk    filtered stream ready (east)
``ftie_data``   out   128   clk    eight filtered samples, word 0 in 15:0
``win_valid``   out   1     clk    window result valid (east)
``win_ready``   in    1     clk    window result ready (east)
``win_data``    out   64    clk    one window result
``pclk``        in    1            APB clock, 100 MHz
``presetn``     in    1     async  APB reset, low
``paddr``       in    12    pclk   byte address
``psel``        in    1     pclk
``penable``     in    1     pclk
``pwrite``      in    1     pclk
``pwdata``      in    32    pclk
``prdata``      out   32    pclk
``pready``      out   1     pclk
``pslverr``     out   1     pclk
``irq``         out   1     pclk   done interrupt, high
``scan_en``     in    1            scan shift enable
``scan_in``     in    16           chain inputs
``scan_out``    out   16           chain outputs
=============== ===== ===== ====== =======================================

The streams follow the usual valid/ready rules. A transfer happens at a rising
edge of ``clk`` with valid and ready both high. Once an output's valid is
high, it and its data stay unchanged until the transfer. Ready may change at
any time. Sample words are signed 16-bit two's complement.

Operation
---------

Software writes the configuration registers and then ``CTRL`` with
``START`` = 1 and one or both of ``CAPTURE`` and ``FILTER``.

1. Capture phase (``CAPTURE`` = 1). ``tie_ready`` rises and 16,384 beats are
   taken, beat ``k`` holding samples ``8k`` to ``8k+7``. ``tie_ready`` is
   never dropped within the phase and falls after the last beat.
2. Filter phase (``FILTER`` = 1). The stored record is filtered with the
   configuration copied at START and leaves on the east streams.
3. Done. When the last beat and the last window result have been taken by the
   sinks (for a capture-only run, when the last beat has been written), the
   run is done. ``IRQ_STATUS.DONE`` is set, the counters are updated and
   ``BUSY`` clears at one ``pclk`` edge, when the handshake has returned to
   rest (Response times). A START from the interrupt handler is therefore
   accepted.

A filter-only run filters the record left by the last capture, so one record
can be filtered again with another configuration. After a reset the banks
hold no defined record until a capture has been done.

Response times
~~~~~~~~~~~~~~

Software and the neighbours can tell a slow response from a hang by these
bounds:

========================================= =====================================
event                                     response
========================================= =====================================
``pclk`` edge that accepts START          the run starts at the fifth ``clk``
                                          edge after it (``tie_ready`` rises
                                          there in a capture)
last east transfer of a run that filters  ``DONE`` set and ``BUSY`` clear
                                          within 8 ``pclk`` periods
last west transfer of a capture-only run  ``DONE`` set and ``BUSY`` clear
                                          within 10 ``pclk`` periods
``rst_n`` falls                           ``STATUS.MAIN_RESET`` reads 1 within
                                          3 ``clk`` cycles and 2 ``pclk``
                                          periods
``rst_n`` rises                           ``STATUS.MAIN_RESET`` reads 0 within
                                          3 ``clk`` cycles and 2 ``pclk``
                                          periods
``presetn`` rises                         ``STATUS.MAIN_RESET`` reads 0 within
                                          4 ``pclk`` periods and 3 ``clk``
                                          cycles
``STATUS.MAIN_RESET`` reads 1 in a run    the next read, one ``pclk`` period
                                          later, shows ``ABORTED`` set and
                                          ``BUSY`` clear
========================================= =====================================

The figures are those of the RTL. Where an asynchronous input changes within
a synchronizer flop's setup and hold window, that synchronizer can take one
more edge of its clock.

Filtered stream
~~~~~~~~~~~~~~~

Only samples with ``n >= 0`` leave; warm-up samples are dropped. A beat holds
sample ``n`` of the eight segments of one round: word ``2j + l`` is the output
of lane ``l``, slot ``j``, that is of segment ``8r + 4l + j``. Beats leave in
order of ``n`` within round 0 (8,192 beats), then round 1 (8,192 beats).
A filter phase therefore gives exactly 16,384 beats.

Window results
~~~~~~~~~~~~~~

``win_data`` carries one window result:

======= ========= ==========================================================
bits    field     meaning
======= ========= ==========================================================
15:0    P2P       ``MAX - MIN``, unsigned
39:16   RMS       root mean square, unsigned, 4 fraction bits
43:40   SEGMENT   segment ``s``, 0 to 15
46:44   WINDOW    window ``k`` within the segment, 0 to ``8192 / N - 1``
47      ERR       an uncorrectable word was read for this segment, warm-up
                  included, at or before the end of this window
63:48   MAX       largest sample of the window, signed
======= ========= ==========================================================

At each window end the eight segments of the round give their results in the
order of the filtered stream's words: segments ``8r``, ``8r+4``, ``8r+1``,
``8r+5``, ``8r+2``, ``8r+6``, ``8r+3``, ``8r+7``. A filter phase gives
``16 * 8192 / N`` results.

Flow control
~~~~~~~~~~~~

The sequencer issues a sample index only when both east FIFOs hold room for
everything in flight. A lane never stalls and no sample is lost: back-pressure
on either stream pauses the whole filter phase at an index boundary. The two
streams share this credit, so a sink that holds ``win_ready`` low also stops
``ftie``. The filtered FIFO holds 8 beats and the
result FIFO 16 results, each behind its port register. While ``win_ready`` is
low, ``ftie`` stops at the end of the window in progress, or at the end of the
next window if no more than one result of earlier windows was still to be
taken when ``win_ready`` fell. Neither ready may wait for a transfer on the
other stream. With both sinks always ready the filter phase takes
``8 * (8192 + W)`` cycles plus the pipeline fill.

Latency
~~~~~~~

A sample's latency is counted from the cycle whose rising edge takes its read
address into the SRAM to the cycle whose rising edge transfers it at the east
port. With ``ftie_ready`` high it is 21, 20, 19 and 18 cycles for slots 0 to
3, and it is the same for both lanes. The bound is 22.

Registers
---------

APB, 32-bit data, no wait states. The access is decoded in the access phase
(``psel`` and ``penable`` high) and completes in that cycle. ``paddr[1:0]``
are ignored. ``pready`` falls at the second ``pclk`` edge after ``presetn``
falls and rises at the second edge after it rises, so an access in between
waits until the reset has ended. An access that completes while ``pready`` is
still high acts on the registers, which the reset then clears.

``pslverr`` is raised, and the write has no effect, for:

* a write to a configuration register (``CTRL``, ``WARMUP`` to ``INJ1_MASK_HI``)
  while ``BUSY`` is set;
* a write to ``CTRL`` with ``START`` = 1 while ``BUSY`` is set, while
  ``STATUS.MAIN_RESET`` is set, or with neither ``CAPTURE`` nor ``FILTER``
  set;
* a ``WARMUP`` write whose ``pwdata`` is above 8,192;
* a write to a read-only register, and any access to an address not listed
  (reads then return 0).

All registers reset to 0 on the APB reset, except as stated.

======= ================ ====== ===============================================
offset  name             access fields
======= ================ ====== ===============================================
0x000   ``ID``           RO     31:16 ``0x4A54``, 15:8 version (1 in release
                                1.0, 2 from release 1.1), 7:0 ``LANES``
0x004   ``CTRL``         RW     0 ``START`` (write 1, reads 0), 1 ``CAPTURE``,
                                2 ``FILTER``
0x008   ``STATUS``       RO     0 ``BUSY``, 1 ``ABORTED``, 2 ``MAIN_RESET``
0x00C   ``IRQ_STATUS``   W1C    0 ``DONE``
0x010   ``IRQ_ENABLE``   RW     0 ``DONE``
0x014   ``WARMUP``       RW     13:0 ``W``, 0 to 8,192
0x018   ``WINDOW``       RW     1:0 ``log2(N / 1024)``
0x020   ``HP_B0``        RW     23:0 signed
0x024   ``HP_C1``        RW     23:0 signed
0x028   ``HP_C2``        RW     23:0 signed
0x030   ``LP_B0``        RW     23:0 signed
0x034   ``LP_B1``        RW     23:0 signed
0x038   ``LP_B2``        RW     23:0 signed
0x03C   ``LP_C1``        RW     23:0 signed
0x040   ``LP_C2``        RW     23:0 signed
0x044   ``LP_SHIFT``     RW     3:0 ``S``
0x050   ``INJ0_WORD``    RW     15:0 word address ``w``, 31 enable
0x054   ``INJ0_MASK_LO`` RW     31:0 codeword bits 31:0 to invert
0x058   ``INJ0_MASK_HI`` RW     6:0 codeword bits 38:32 to invert
0x060   ``INJ1_WORD``    RW     as ``INJ0_WORD``
0x064   ``INJ1_MASK_LO`` RW     as ``INJ0_MASK_LO``
0x068   ``INJ1_MASK_HI`` RW     as ``INJ0_MASK_HI``
0x070   ``CORRECTED``    RO     31:0 reads corrected in the last run
0x074   ``UNCORRECTED``  RO     31:0 uncorrectable reads in the last run
0x078   ``RUN_CYCLES``   RO     31:0 ``clk`` cycles of the last run,
                                saturating at 2^32 - 1. The count runs
                                from the fifth ``clk`` edge after the
                                ``pclk`` edge that accepts START to the
                                done pulse, both edges counted. The done
                                pulse comes 34 ``clk`` cycles after the
                                last west transfer of a capture-only run,
                                and 1 cycle after the last east transfer
                                of a run that filters.
0x07C   ``SATURATED``    RO     17:0 samples of the last run that were
                                limited at a lane output and delivered on
                                ``ftie``, both lanes together (version 2
                                only; version 1 has no register here)
======= ================ ====== ===============================================

Unused bits read 0. The coefficient registers read back bits 23:0 with 31:24
zero. ``irq`` is ``IRQ_STATUS.DONE & IRQ_ENABLE.DONE``.

``STATUS.ABORTED`` is set when the main domain is reset while ``BUSY`` is set,
and cleared by the next accepted START. ``STATUS.MAIN_RESET`` is the main
domain's reset state, synchronized into ``pclk``.

Saturation count (version 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Version 2 (releases 1.1 and 2.0) adds ``SATURATED`` and reads 2 in ``ID``;
every other register, the latency and the throughput are those of version 1. In
version 1, 0x07C is an address not listed: a read returns 0 with ``pslverr``. In
version 2 a read returns the count with ``pslverr`` low, and a write is refused
with ``pslverr`` as for every read-only register.

A lane output sample is limited when its rounded low-pass result lies outside
-32,768 to 32,767 and the lane delivers 32,767 or -32,768 in its place
(doc/plan.rst, Output rounding). The count takes every limited sample that the
east port delivers on ``ftie``, in both lanes and all four slots; warm-up
samples are dropped at the lane output and are not counted, limited or not. A
run that filters delivers 131,072 samples, and the register has 18 bits; a
capture-only run counts 0. The first sample that segment 0 delivers is always 0,
because its warm-up (or, with ``W`` = 0, the high-pass state's load) repeats
sample 0 and the high-pass has an exact zero at DC. The count therefore reaches
at most 131,071, and bit 17 stays 0 on every record.

The count is kept in ``clk`` beside the error counters, cleared by an accepted
START, and copied into ``pclk`` with ``CORRECTED``, ``UNCORRECTED`` and
``RUN_CYCLES`` in the cycle in which the done handshake clears ``BUSY``. So:

* while ``BUSY`` is set, ``SATURATED`` holds the previous run's count; the read
  in the first ``pclk`` cycle after ``BUSY`` reads 0 already gives the new one;
* a main reset alone during a run (``STATUS.ABORTED``) leaves ``SATURATED``, like
  ``CORRECTED``, at the last completed run's value;
* an APB reset returns it to 0.

Error injection
~~~~~~~~~~~~~~~

During a capture phase, when word ``w`` equal to an enabled ``INJx_WORD`` is
written, its 39-bit codeword is XORed with ``INJx_MASK`` before it is stored.
One inverted bit is corrected on every read of that word, two give an
uncorrectable read whose data bits are passed on as read (doc/plan.rst,
SEC-DED code). Every read counts. A filter phase makes ``16 * (8192 + W)``
reads: one for each sample that a segment reads, warm-up included. A word is
therefore read once for each of its two samples by its own segment, once more
for each of its samples that lie in the next segment's warm-up, and word 0 is
read ``W`` more times by segment 0's clamped warm-up.

Where requests meet
-------------------

======================================= =====================================
case                                    outcome
======================================= =====================================
START while ``BUSY``                    refused with ``pslverr``, the run goes
                                        on unchanged
configuration write while ``BUSY``      refused with ``pslverr``, no change;
                                        the run uses the copy taken at START
START while ``STATUS.MAIN_RESET`` is    refused with ``pslverr``. A START
set                                     accepted before it rises ends with
                                        ``ABORTED``.
main reset during a run                 the main domain returns to rest: the
                                        run is lost, the east FIFOs are
                                        emptied, ``ftie_valid``,
                                        ``win_valid`` and ``tie_ready`` are
                                        low. ``BUSY`` clears,
                                        ``STATUS.ABORTED`` is set, no
                                        interrupt. Configuration is kept.
                                        A new START is accepted once
                                        ``STATUS.MAIN_RESET`` is clear.
APB reset during a run                  both domains return to rest: the run
                                        is lost and the east FIFOs are
                                        emptied; all registers return to
                                        their reset values; no interrupt
main reset during an APB read           the read completes; counters are
                                        ``pclk`` copies and keep their values
access in the first cycle after an      waits with ``pready`` low until the
APB reset                               internal reset has ended, then
                                        completes normally; a START is
                                        refused until ``STATUS.MAIN_RESET``
                                        clears
both injectors name one word            both masks are applied (XOR)
``IRQ_STATUS`` clear and a new DONE in  DONE stays set
one cycle
west beats outside a capture phase      not taken (``tie_ready`` low)
reset while a stream transfer is        the transfer may be withdrawn
offered                                 (valid falls) within the reset
                                        latency of doc/plan.rst
``win_ready`` low for long              ``ftie`` pauses at a window end (Flow
                                        control); both resume when the result
                                        FIFO drains
======================================= =====================================

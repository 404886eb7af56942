Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. Each finding below comes
with a concrete failing case. A second reading of the plan against the
requirements gave the cases S1 to S4. The plan was changed for every finding,
and the last column names the test or run that covers it.

========= ================================ ======== ================================== ==================================
id        failing case                     severity fix                                covered by
========= ================================ ======== ================================== ==================================
R1        A toggle handshake with one side serious  Four-phase request and             bench ``resets``: each reset alone
          reset: after an odd number of             acknowledge whose rest state is    in mid-run and idle, after odd
          runs an APB reset alone starts            the reset state of both sides.     and even numbers of runs, and an
          a run, a main reset alone raises          Each side sees the other's reset   access in the first cycle after
          ``irq``.                                  state as a level. START is         each reset
                                                    refused while the main domain is
                                                    in reset.
R2        Configuration not static: a      serious  ``BUSY`` is set by the START       bench ``start_race``:
          coefficient write or second               write itself and cleared only at   configuration writes and a second
          START just after START                    the end of the handshake. The      START in each of the first pclk
          completes, and one cycle can use          main domain runs from a shadow     cycles after START
          mixed old and new bits.                   copy loaded by the synchronized
                                                    start.
R3        Synchronous reset misses flops   serious  Every clock gate is forced open    four-state simulation from X after
          behind a closed clock gate; the           while its domain's reset is        reset; gate-level bench runs from
          lane's tag pipeline stays X.              asserted, and the gate latch is    random start states
                                                    counted in the reset's minimum
                                                    length.
R4        ``LANES`` = 1 misses 22 cycles   serious  The schedule, packing and latency  bench latency figure on RTL and on
          (slot 0 waits seven cycles in             budget are drawn for 2. Another    the routed netlist
          the packer), and 3 fills one              value needs its own schedule and
          lane in the second round.                 budget first.
R5        The error flag misses corrupted  serious  Error bit in the sample tag and a  bench ``errors``: single and
          windows: a double error in the            sticky per-slot flag from the      double errors by injection, one
          last word of segment 3 is also            first bad sample, warm-up          in a word that is also another
          segment 4's warm-up and spoils            included, to the segment end. The  segment's warm-up
          its first window.                         decoder passes a double error's
                                                    data as read.
R6        Feedback coefficients too        serious  ``c1 = a1 + 2`` and               model test of the response against
          coarse at 22 fraction bits: the           ``c2 = a2 - 1`` stored with 30     the analytic one, corners UI/4000
          corner moves in steps of 7%.              fraction bits in the high-pass;    to UI/6000, within 0.05 dB
                                                    ``2 y[n-1] - y[n-2]`` by shift and
                                                    add.
R7        Rounding noise of the state is   serious  Error feedback of the dropped      model test of output noise against
          amplified by the near-unity               bits, ``2 R[n-1] - R[n-2]``, in    double precision, within 0.30 LSB
          poles to about 15 LSB rms.                the loop's adder tree.             rms, and above it without the
                                                                                       feedback
R8        A record offset becomes a step   serious  The high-pass loads its steady     model test and bench ``offset``: a
          at each segment start, and                state for a constant input at the  record with a large offset against
          segment 0's warm-up is zeros.             first sample. Segment 0's warm-up  the same record without it
                                                    reads sample 0 again.
R9        The cell budget did not add up.  serious  Units table with cells and flops;  first synthesis: cells and flops
                                                    ``LANES`` set from the first full  per unit in the run record
                                                    synthesis.
R10       ``b0 x[n]`` in its own stage     serious  ``b0 x[n]`` joins the loop's       placed timing of the loop at SS;
          puts the sample on the port at            adder tree, and only the other     bench latency figure
          cycle 23.                                 terms are formed ahead.
R11       The column register was called   minor    The column register is a 2:1 of    bus plan against the placed design
          4:1 with only two sources.                the north and south pairs.
R12       An APB access whose setup phase  minor    ``pready`` held low while the APB  bench ``resets``: an access whose
          falls inside the internal reset           domain is in reset; decode in the  setup phase lies in the internal
          is taken by logic in reset.               access phase.                      reset
R13       Counters read straight from the  minor    Counters copied into pclk          bench ``resets``: a main reset
          main domain can change under a            registers at done.                 during a status read
          main reset during a read.
R14       ``filter_rate`` fell below 1,980 minor    Every slot sample has its own      bench ``workload`` figure
          for long warm-ups while segment           read, the clamped warm-up
          0's warm-up had no reads.                 included.
R15       A sink holding ``win_ready`` low minor    The coupling is stated in the      bench ``backpressure``:
          stops ``ftie`` through the shared         interface, and the result FIFO     ``win_ready`` low for a long
          credit, for good with a small             holds two window-end bursts.       stretch, then released
          result FIFO.
S1        Saturation inside the high-pass  serious  The state has 18 integer and 6     model test of a -20,000 to +20,000
          loop: a step from -20,000 to              fraction bits, so the high-pass    step; bench ``offset`` with a
          +20,000 clips at 32,767 and the           never clips, and saturation to 16  saturating record
          output then runs to -32,768.              bits is applied only at the lane
                                                    output.
S2        One feedback format cannot hold  serious  Separate formats: 30 fraction      model test of the coefficient
          both sections: a low-pass at              bits for the high-pass, 21 for     ranges; bench runs with low-pass
          UI/10 needs ``c1 = 0.857``.               the low-pass, whose numerator has  corners at UI/10 to UI/100
                                                    its own power-of-two scale.
S3        Rounded high-pass numerator      serious  The high-pass stores only ``b0``   model test: a constant record
          coefficients leave a DC gain of           and forms ``b0 (x[n] - 2 x[n-1] +  gives exactly zero
          0.15, so a constant record               x[n-2])``, so the DC zero is
          settles at 15% of its value.              exact.
S4        A main reset during a run left   serious  The APB side clears ``BUSY`` on    bench ``resets``: main reset alone
          ``BUSY`` set for ever, so every           the main domain's reset level,     in mid-run, then a new
          later START was refused.                  sets ``STATUS.ABORTED`` and        configuration and START
                                                    raises no interrupt.
========= ================================ ======== ================================== ==================================

First full synthesis and the lane count
=======================================

The first synthesis of the whole design, with every unit, bank and both lanes,
ran at the slow corner with the functional constraints (``make synth``, 4
threads, 17 s). Registers keep their RTL names and polarity until RTL freeze,
which costs about 5% of cells.

======================= ========= ======== ======== ============ ===========
unit                    instances cells    flops    plan cells   plan flops
======================= ========= ======== ======== ============ ===========
``jtf_lane``            2         41,539   8,404    50k to 60k   6k
``jtf_reduce``          2         5,066    1,830    8k           1k
``jtf_east``            1         4,524    2,532    5k           2.5k
``jtf_xbar``            1         4,042    1,742    5k           0.8k
``jtf_regs``            1         2,628    770      2k           0.7k
``jtf_west``            1         1,989    668      1k           0.5k
``jtf_seq``             1         820      188      2k           0.3k
``jtf_bank``            32        3,840    1,664    3k           2.3k
top                               37       0
total                             64,485   17,798   76k to 86k   14k
======================= ========= ======== ======== ============ ===========

The 32 banks are 107,323 um2 of the 117,958 um2, so the logic is about
10,600 um2. SLVT cells are 4.0% (the limit is 35%), LVT 13.6% and RVT 82.4%.

The lanes came out smaller in cells and larger in flops than planned. Each
loop is spread over four stages of Booth rows and carry-save adders, and the
wide intermediate sums of the error feedback are registered, which gives
4,202 flops a lane. The reducer keeps a snapshot of each slot at a window end
because the shared square root takes 22 cycles per result, so it has 915
flops instead of about 500.

Lane count
----------

At ``LANES`` = 2 the design has 64,485 synthesized cells and 71,179 placed
cells (run place-7), below the planned 85,000. We keep 2 and correct the
planned size, as the plan allows, because neither other value serves the
function:

* At 3 the 16 segments still need two rounds, and the second round fills
  one lane, so the filter phase takes as long as at 2 while the block grows by
  a third.
* At 1 a beat of eight words gathers over eight cycles, slot 0 waits seven
  cycles in the packer, and the latency bound of 22 cycles is missed.

The corrected planned size is about 72,000 placed cells before the clock tree
and about 84,000 after hold repair (run route-2).

Designed clock network: hold at FF, setup repair and power
==========================================================

Run signoff-5 (the tree of run tree-16) missed three of sign-off's goals that
the tree itself does not set: hold at FF (+4.39 ps against +5 ps, scan_in[7]
to a bank register's scan input), the total power (234.40 mW against
232.27 mW) and, of the own checks, the bus plan's repeater spacing. The
trials below started from that layout's scripts and placement, ran the flow
on 8 threads in scratch folders, and were judged by sign-off's ``slack`` and
``power`` checks alone (``signoff run --only slack,power`` on a copy of
signoff/jtf.toml naming the trial's files), which take the gate-level
workload run for the activity. The flow's own figures are from its final
timing report (extracted wires).

Trials
------

===== ============================================ ====== ======= ====== ======= ======= ===== ===== ===== =======
trial change                                       SLVT   flops   hold   setup   setup   hold  hold  hold  power
                                                   share  above   buff-  flow    sign-   SS    TT    FF    (mW)
                                                   (%)    x1      ers    (ps)    off     (ps)  (ps)  (ps)
===== ============================================ ====== ======= ====== ======= ======= ===== ===== ===== =======
s-5   signoff-5 (tree-16)                          18.5   2,441   1,642  +38.4   +42.0   +13.6 +6.1  +4.4  234.40
17a   hold margin 7, port gap 13, route and ECO    19.0   2,524   1,577  +28.8   +31.0   +11.2 +6.0  +3.7  234.51
      setup margins 10
17b   17a with a repeater spacing of 110 um        7.0    668     1,887  +11.6   +17.2   +21.7 +12.6 +3.7  232.47
17c   17a (margins 20) with few-cell setup repair  --     --      --     -302.8  not run
      at the tree and global route stages
18    chains end at their scan_out pins; SDC read  9.1    1,977   1,912  +34.1   +34.5   +20.4 +12.0 +5.5  233.08
      again on extracted wires; hold margin 8,
      port gap 8
18b   18 with route and ECO setup margins 10       12.6   1,685   1,959  +24.2   not run
19    18 with few-cell setup repair at global      5.3    376     2,061  +17.0   +18.3   +23.7 +14.3 +5.8  232.37
      route
19b   19 with route and ECO setup margins 10       5.0    374     2,005  +16.3   +15.5   +22.4 +14.3 +5.7  232.25
21a   19 with hold repair keeping the ECO setup    5.0    374     1,914  +27.0   +32.9   +22.4 +13.9 +6.3  232.26
      margin (20 ps), route setup margin 15
21b   21a with route setup margin 10               5.7    374     2,006  +20.8   +26.6   +22.4 +14.3 +5.8  232.59
22    21a with each chain's walk started and       5.8    364     1,723  +24.7   +30.2   +21.3 +12.8 +1.4  232.63
      ended in the band's middle below its pins
23a   21a with the walk started in the band's      5.7    474     2,031  +21.5   +29.8   +22.1 +11.7 +5.7  232.59
      middle, ended at the scan_out pin
23b   21a with the walk started at the band's      5.7    362     1,827  +23.8   +29.2   +16.0 +12.8 +6.9  232.59
      upper edge, ended at the scan_out pin
===== ============================================ ====== ======= ====== ======= ======= ===== ===== ===== =======

SLVT share, flops above x1 and hold buffers are counted in the final DEF
(logic cells without fillers, decaps and taps). Trial 20 tried a second wire
repair after setup repair in the placement stage and was judged by the
floorplan check alone (below).

Diagnosis
---------

* Hold at FF behind input ports. The SDC's port budgets count from the
  register nearest the mean clock arrival, which the sign-off helper picks
  when the SDC is read. The flow read the SDC at load, before any wires were
  extracted, so the ECO stage timed the ports against another register than
  sign-off does. On trial 17a's layout, reading the SDC again after the
  extraction took the flow's hold slack of scan_in[13] at FF from +13.1 ps to
  +6.4 ps (sign-off +3.7 ps) and that of scan_in[7] from +17.9 ps to +11.2 ps
  (sign-off +4.7 ps). The ECO and global route stages now read the SDC again
  once their wires are known, and the port gap of hold repair was cut from
  10 ps to the 6.5 ps left over, rounded to 8 ps.
* Hold at FF between registers. With a 7 ps margin, register-to-register
  paths read +4.2 ps at sign-off (trial 17a), so the margin is 8 ps.
* SLVT share. The share came from setup repair ahead of detailed routing,
  which sizes all cells together for slack and area. At the tree stage it
  answered the last link of chain 1, which crossed the die after the chains
  were stitched along the tree (-519 ps at scan_out[1]): 31,635 cells resized,
  26,362 of them to another threshold voltage, and the share went from 4.1%
  to 19.9% (signoff-5's layout). Trial 17b drew a placement on which the same
  repair stayed at 5.2%, which is why its power fell by 2 mW. Each chain's
  walk of the tree now keeps the branch nearest its scan_out pin for last, so
  the chains end beside their pins and the tree stage starts at -188 ps and
  keeps 5.1% (trial 18). At global route the same repair then sized 10,911
  cells for 25 ends that missed the margin by a few ps (9.1%); with few-cell
  repair there (trial 19) it resized 128. Few-cell repair at the tree stage
  too (trial 17c) left the -519 ps link unrepaired and ended at -302.8 ps.
* Power. The flops above x1 (2,441 in signoff-5, 374 now) and the upsized
  logic were the difference: at sign-off's per-instance power, flops drew
  21.54 mW in signoff-5, 21.06 mW in before-1 and 20.60 mW in trial 19;
  logic and setup repair buffers 15.30, 14.41 and 14.19 mW. The hold buffers
  draw under 0.05 mW in all (they sit on scan paths and bank inputs that the
  workload seldom toggles). The gates and copies draw 0.38 mW against
  before-1's 0.08 mW.
* Setup after hold repair. Hold repair took the flow's setup from +31.0 ps to
  +16.3 ps in trial 19, since it keeps setup only at 0 by default. Given the
  ECO setup margin (trial 21a) it kept +27.0 ps.

Trial 21a's settings went to a whole sign-off from a clean checkout of commit
33567e4 (run signoff-6, the same DEF as the trial, md5 87baa6f8). It met the
power goal (232.26 mW) and hold at FF (+6.3 ps), and failed sign-off's
``clocks`` check on the port register rule::

   fail port_skew/func/SS/clk: 0.0445 ns (at most 0.04),
        gen_bank[24].u_bank.chip_enable$_SDFF_PP0_/CLK at 0.4465, mean 0.402;
        1 of 375 port registers over

The register is the first of a chain. Each chain walked the tree from its
``scan_in`` pin on the north edge, and the nearest branch was then a north
channel group, whose clock comes about 45 ps after the mean. Trials 22, 23a
and 23b moved the walk's start into the band (sign-off's ``slack``, ``power``
and ``clocks`` checks alone):

========= ============================ ===================================
trial     port skew, func SS           result
========= ============================ ===================================
22        32.3 ps (a west input)       hold +1.4 ps at FF, a scan link from
                                       a lane register to a synchronizer's
                                       first stage that the flow read at
                                       +8 ps or more
23a       40.2 ps (a chain's last      ``clocks`` fails
          register, north channel)
23b       38.7 ps (a chain's last      ``clocks`` passes; hold +6.9 ps at
          register, north channel)     FF; 232.59 mW
========= ============================ ===================================

Trial 23b's order is the flow's (commit d81ecde); the layout rebuilt from the
committed scripts had the same DEF as the trial (md5 79b2a90a). It draws
0.33 mW more than signoff-6's layout: sign-off's per-instance power puts 471
more setup repair buffers (5,593 against 5,122) at 0.27 mW of it, with the
tree, gates and flops within 0.01 mW. The power goal stays open with that
figure (signoff/pending).

Bus plan repeater spacing
-------------------------

The floorplan check's open rule (the write bus to the banks, hops stretched
over the bus plan's 150 um between repeaters) had three attempts:

========================================== ============= ===================
attempt                                    hops over     longest stretch
                                           150 um
========================================== ============= ===================
repair at 120 um (signoff-5's placement)   20            159.7 um
repair at 110 um (trial 17b)               8             155.5 um
second repair at 120 um after setup        20            160.0 um
repair (trial 20)
========================================== ============= ===================

The longest stretch is the net of a slew buffer in column 4's channel
(load_slew8987, at 218, 170 um) to two loads in the band 137 um below it,
22 and 23 um to either side: wire repair does not count this two-load net as
long, neither in the first pass nor in a second, so legalization is not the
cause. Trial 17b's placement also put two read capture registers of column 1
outside their region (a rule that passes on the other placements), so it was
not kept. The rule stays open in signoff/pending with signoff-5's figure;
a pass of the project's own that buffers every load over the spacing by its
distance from the driver (1,373 loads on the current placement, most of them
outside the bus plan) was not tried.

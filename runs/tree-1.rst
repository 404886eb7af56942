Designed clock network: trial trees
===================================

The trials below each rebuilt the clock tree stage from the placed design of
run before-1's netlist (same RTL and placement scripts), with the script of
the moment, and were judged with the clock report at the clock tree stage
(placement estimate, "est") and, where they went on, at global routing
("GR") or on the extracted layout after the ECO stage ("real"). They ran on 4
to 6 threads; the layout of record is rebuilt on 8 (run tree-16).

Trials
------

===== ==================================================== ======= ======== ====== ========== ======== ==========
trial change                                               view    mean SS  skew   cells to   tree     bank lead
                                                                   (ps)     SS     a register buffers  FF, least
===== ==================================================== ======= ======== ====== ========== ======== ==========
1     root, spine and 8 taps placed by script; a gate copy est     429      168    7 to 11    1,519    7
      per column; bank gates in the band; builder below
      gates and distribution buffers
2     bank gates at the channel ends; level buffers to one  est     479      110    11 to 12   1,852    -65
      depth
3     trunk foot buffer; groups split north, band, south;   est     394      108    10         1,466    -84
      four leaf levels at least
4     bank gates ICGx8DC (they had kept the ICGx1 of        est     394      109    10         1,469    30
      synthesis and drove 50 fF)
5     tap fanout split; channel gates at their registers;   real    418      61     10         1,484    29
      balance by sizing
7     bank gates in the band driving the channel lines      real    451      63     10         1,428    -30
8     bank lines from the root through one buffer, no hold  real    419      65     10         1,440    20
      repair before the ECO stage
9     trial 8 with triple-width bank lines                  real    422      66     10         1,440    11
10    column buffer and two taps per column (one level     real    455      86     12         2,078    36
      more for registers); bank lines as an H-tree
13    small band groups merged, large groups halved;        real    427      58     11         1,683    29
      balance toward the mean both ways; one channel
      repeater; equal-length spine; second ECO round
13b   trial 13 with channel groups merged into the band    real    457      59     11         1,764    40
      and the balance aimed halfway to the latest net
===== ==================================================== ======= ======== ====== ========== ======== ==========

Trials 6, 11 and 12 were steps of trial 13 (trial 6 lost the bank gate's size
by a script error, trial 11 merged groups across the channel, trial 12 was
judged only at the tree stage).

Diagnosis
---------

* Estimates. The flow's estimates of the long clock lines disagreed with the
  extraction by up to 90 ps, and in both directions (trial 5: bank pins at
  327 ps SS estimated at the tree stage, 432 ps at global routing and 348 ps
  extracted). Hold repair at the tree and global route stages padded the
  bank inputs on those estimates (4,660 buffers in trial 5, 13,247 in trial
  7's tree stage). From trial 8 on, hold is repaired only on extracted wires.
* Non-default rule. The router writes every segment of the trunk and bank
  lines as a taper at the default width, so the double- and triple-width
  rules change nothing (trial 9); the lines are single-width M6 and M7.
* Bank lead at FF. From the trunk's end, the bank path had 155 ps of delay at
  FF, about 100 ps of it wire (fishbone 36 ps, channel line 45 ps, the rest
  slews), against 179 ps for the bank input registers, whose nine cells are
  fast at FF. Feeding the bank gates from the band (trial 7) put the 215 um
  line after the gate, into the 50 fF of two bank pins, and lost the lead
  entirely. One more register level (trial 10) gave 36 ps at FF but 2,078
  tree buffers and 86 ps of skew.
* Skew. Each builder net is balanced within itself (0.3 to 2 ps), so the skew
  is the spread between nets: small groups with level buffers arrive early,
  and the channel groups, 150 to 200 um from their taps, arrive late. Sizing
  moves a net by 5 to 15 ps; the earliest nets end with every cell at the
  weakest size and stay about 20 ps ahead of the mean.

Extracted figures of trial 13 (eco_second stage)::

   group                    pins   SS min SS mean  SS max   skew   FF min FF mean  FF max   skew
   clk, all registers      17387    402.9   426.9   460.9   58.0    226.6   238.4   260.6   34.0
   clk, band registers     15672    402.9   424.7   440.6   37.7    226.6   236.7   245.1   18.5
   clk, channel registers   1715    417.4   446.8   460.9   43.5    236.0   253.6   260.6   24.6
   clk, bank clock pins       32    351.0   356.0   360.6    9.6    206.7   210.7   214.1    7.5
   setup WNS 39.0 ps, TNS 0.0 ps at SS; hold WNS 17.5 ps at SS, 6.0 ps at FF

================================ =============== =============== ===============
figure                           before-1        trial 13        trial 13b
================================ =============== =============== ===============
mean arrival, SS (own report)    619 ps          427 ps          457 ps
cells to a register              19 to 25        11              11
tree buffers                     1,827           1,683           1,764
skew, SS (own report)            45.5 ps         58.0 ps         58.8 ps
bank lead, FF, least             56.7 ps         28.6 ps         39.6 ps
hold buffers                     776             787             518
hold buffers ahead of banks      0               375             50
worst setup, SS (flow)           +4.1 ps         +39.0 ps        +14.1 ps
================================ =============== =============== ===============

Trial 13b met more of the lead but lost setup below the +17 ps target, so
trial 13's settings were kept.

Sign-off of trial 13 and clock power
------------------------------------

Trial 13, rebuilt on 8 threads as run tree-15 (commit 0e90f43), went to a whole
sign-off from a clean checkout. Its ``equiv``, ``gatesim``, ``crossings``,
``clocks``, ``lvs``, ``ir`` and ``mutants`` passed, with the gate copies in the
netlist, and ``slack`` failed on bank input hold at FF::

   fail hold/func/FF: -0.00176 ns (at least 0), gen_bank[12].u_bank.data[22]$_DFF_P_/QN
        to gen_bank[12].u_bank.u_sram/wd_in[22]; 56 of 36471 endpoints miss

The flow read +8.4 ps on the same path. Sign-off's extraction, from the same
rules with coupling, reads the bank path's long lines slower: the bank clock
pin at 264.7 ps at FF against the register's 263.7 ps. The run was stopped
there. Its clock network measured 9.396 mW at TT (``make clock-power``), more
than before-1's 7.781 mW: 1,221 of its 1,683 tree buffers were ``BUFx12f``
against 495 of 1,827 before, and its 189 gates and copies took 0.26 mW
against 0.06 mW.

The trials that followed sized the tree for power, each rebuilt from the same
placement:

===== ====================================================== ======== ====== ======== ========== ======== ==========
trial change from tree-15                                     power    skew   tree     bank lead  hold     hold
                                                              (mW)     SS     buffers  FF, least  buffers  ahead of
                                                                       (ps)                                banks
===== ====================================================== ======== ====== ======== ========== ======== ==========
P1    level buffers BUFx3, distribution BUFx6f, gates ICGx1   8.374    70     1,741    30.5       821      387
      to ICGx3
P2    and leaves BUFx4f to BUFx8 in clusters of 48, groups    6.575    92     1,661    25.1       250      201
      halved above 1,024, three levels
P3    and spine, bank buffers BUFx12f, bank gates ICGx5,      6.139    95     1,613    5.6        2,975    2,938
      taps and leaves BUFx6f at most, level buffers BUFx2
P4    trial P3 with the bank path at BUFx16f and ICGx8DC      not run  93     1,612    5.6        2,635    2,514
P5    trial P4 with taps and leaves up to BUFx8               6.293    96     1,607    21.8       861      734
===== ====================================================== ======== ====== ======== ========== ======== ==========

Trial P2's settings, with the bank hold gap counted in hold repair, are run
tree-16. The power target (at most 5.836 mW, a quarter below before-1) was
missed by every sizing: the clock wires alone take 2.06 mW (before-1: 2.01),
the builder's leaf level is most of the buffers' 3.42 mW, and the gate copies
add 0.17 mW. The smaller trees (P3 to P5) lost the bank lead with their
smaller cells and paid for it in hold buffers.

Whole sign-off of route-6 from a clean checkout
===============================================

``make signoff`` ran from a clean clone of commit b25986b with an empty build
folder. The flow rebuilt the layout of run route-6 from synthesis to GDS in
3 minutes, the sign-off command ran every check with ``--record`` and four
jobs in 72 minutes (DRC ended last), and the project's own checks followed::

   SIGNOFF PASS jtf: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

The project's own steps of ``make signoff`` all passed (``14 passed, 0 failed``)::

   === scan-check     scan: 16 passed, 0 failed
   === xprop          xprop: 7 passed, 0 failed (RTL and netlist)
   === vt-share       logic cells 75025, SLVT share 8.1%, limit 35%
   === equiv          Verdict: EQUIVALENT (exit 0)
   === latency        BENCH PASS on the RTL and on the routed netlist
   === clock-gates    passed in 190 s
   === random-start   passed in 242 s (3 seeds)
   === exceptions     exceptions: 8 counted, 0 failures (func); 6 counted, 0 failures (shift)

The run rewrote runs/signoff.csv, which is committed with this record.

Excerpts
--------

::

   slack pass setup/func/SS 0.017487 ns (at least 0), rst_n to u_regs.u_rst_n_sync.first_stage$_DFF_P_/D
   slack pass output_setup/func/SS 0.10953 ns, u_east.u_beat_fifo.out_data[22]$_DFF_P_/QN to ftie_data[22]
   slack pass hold/func/SS 0.00431 ns (at least 0), scan_in[2] to u_regs.cfg[251]$_DFFE_PP_/SI
   slack pass output_hold/func/SS 0.11668 ns, u_east.u_beat_fifo.out_data[49]$_DFF_P_/QN to ftie_data[49]
   clocks pass port_skew/func/SS/clk 0.019501 ns (at most 0.04), u_west.input_data[33]$_DFF_P_/CLK
          at 0.5858, mean 0.6053; 0 of 374 port registers over
   ir pass drop/VDD 0.64143 % (at most 3), 4.49 mV at clkbuf_4_1__f_gen_lane_0__u_lane__04203_
   ir pass drop/VSS 0.58071 % (at most 3), 4.07 mV at clkbuf_4_5__f_gen_lane_0__u_lane__04203_
   drc pass deck ran 258 rules
   lvs pass shorts 0 shorts
   routing pass rules 0 violations
   goals pass die_width_um/min 438.48 (at least 438.47)

================================ ================== ==================
figure                           signoff-3          signoff-4
================================ ================== ==================
layout                           route-3            route-6
setup slack, func, SS, TT, FF    +22.0, +127.0,     +17.5, +121.1,
                                 +187.3 ps          +178.3 ps
hold slack, func, SS, TT, FF     +21.4, +13.0,      +4.3, +1.8,
                                 +7.7 ps            +2.8 ps
setup slack, shift, SS           +68.4 ps           +17.5 ps
clock skew, port skew            43.9, 17.6 ps      34.8, 21.6 ps
clock latency (SS mean)          554 ps             605 ps
placed cells, utilization        86,000, 65.3%      75,025, 65.0%
hold buffers                     12,716             1,172
excepted endpoints               73,124             37,366
power (banks)                    235.6 (188.1) mW   237.9 (188.1) mW
IR drop                          0.80%, 5.6 mV      0.64%, 4.5 mV
wire length                      711 mm             731 mm
mutants, all and control         29 of 30, 20/20    29 of 30, 20/20
latency, filter rate             21, 1,997          21, 1,997
DRC, LVS, routing                0, clean, 0        0, clean, 0
================================ ================== ==================

The hold slack left by the repair is thinner than route-3's, because the
repair now pads only the ends that miss its 5 ps margin, and sign-off's
extraction reads a few picoseconds less than the flow's. The worst setup path
in both modes is now the reset bound from ``rst_n`` to its first stage.

The bank's timing view is typical only and its power is the specification's 5
mW, so the bank paths' slacks, the power and the IR drop are estimates.

Latency
-------

``make latency`` printed the same table on the RTL and on the routed netlist
written by the final stage, both within 22 cycles and equal across the lanes:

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

Port groups
-----------

``make ports`` timed the final layout with the ECO stage's extraction (not
sign-off's, which reads a few picoseconds less hold). Worst setup / hold slack
in ps, and the spread and mean offset of the group's port registers' clock
arrival in func against the clock's mean (ps)::

   group              clock ports      func SS        func FF       shift SS       shift FF    SS arrival    FF arrival
   west inputs        clk     129   99.7 / 41.5   240.5 / 12.0  5659.7 / 41.5  5800.5 / 12.0  17.8 / -19.3  15.2 / -10.7
   tie_ready          clk       1  172.0 / 137.6  234.1 / 82.5  5812.0 / 137.6 5874.1 / 82.5   0.0 / -2.5    0.0 / 3.4
   ftie outputs       clk     129  105.0 / 121.9  254.1 / 54.6  5705.0 / 121.9 5854.1 / 54.6  11.3 / 4.4    4.9 / -3.7
   win outputs        clk      65  122.5 / 122.8  260.2 / 60.0  5722.5 / 122.8 5860.2 / 60.0   6.4 / 1.9    2.4 / -4.6
   east ready inputs  clk       2   18.8 / 13.5   177.2 / 7.9   5618.8 / 13.5  5777.2 / 7.9    6.8 / -1.1    8.9 / -0.6
   APB inputs         pclk     47  979.6 / 186.4 1489.7 / 89.1  979.6 / 186.4  1489.7 / 89.1   4.2 / 0.1     2.5 / 0.0
   APB outputs        pclk     35  979.6 / 279.0 1489.7 / 141.9 979.6 / 279.0  1489.7 / 141.9  4.5 / 0.0     2.8 / 0.0
   scan_in            clk      16   96.4 / 11.0   285.6 / 5.2   5616.4 / 11.0  5805.6 / 5.2   26.6 / -5.9   17.2 / -0.9
   scan_out           clk      16  160.2 / 123.9  253.9 / 61.7  5680.2 / 123.9 5773.9 / 61.7  16.1 / -0.1   23.7 / 2.2

The east outputs and ``tie_ready`` go from a register to the pin, and keep
more than 100 ps of setup at SS with their registers within 5 ps of the mean.
The tightest group is the east ready inputs, which reach the FIFO read
pointers through logic.

Routed buses
------------

``make bus-lengths`` on the final DEF, share of each bus's wire by layer:

============ ======== ====== ====== ====== ====== ====== ====== ========
bus          wire     M2     M3     M4     M5     M6     M7     longest
             (mm)                                               bit (um)
============ ======== ====== ====== ====== ====== ====== ====== ========
record in    3.8      34.5%  28.6%  8.5%   27.7%  0.7%   0.1%   54
write, band  30.0     26.5%  5.0%   38.9%  1.5%   27.8%  0.4%   226
write, banks 136.1    2.3%   10.4%  7.8%   19.6%  47.8%  12.1%  2,159
read address 57.5     3.7%   21.6%  10.7%  34.0%  6.8%   23.1%  1,096
bank read    50.0     1.1%   23.4%  17.2%  39.2%  1.0%   18.2%  170
column read  46.0     15.2%  11.2%  30.7%  16.2%  20.9%  5.9%   230
lane out     3.8      12.5%  7.0%   49.4%  5.3%   24.8%  0.9%   147
east out     7.3      10.2%  17.4%  15.7%  31.1%  8.6%   17.1%  121
============ ======== ====== ====== ====== ====== ====== ====== ========

The long runs stay on the layers of the plan's table (M6 along the band and M5
and M7 up the channels for the write bus, M5 and M3 for the read data). The
write bus to the banks grew from 111 to 136 mm against route-3, with the
repeaters that now stand every 120 um at most.

Hold buffers
------------

``make hold-buffers``: 599 on data inputs, 426 on ``tie_data``, 84 on scan
inputs, 57 on output ports, 6 mixed, 1,172 in all (route-3: 12,716).

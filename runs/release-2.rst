Release run of release 1.0 with the hand-off views
==================================================

Both release steps ran from one clean clone of commit faa8957, in one build
folder, one after the other (22:39 to 22:51 UTC for the hand-off part):

1. ``make signoff SIGNOFF_RUN_FLAGS=--release SIGNOFF_THREADS=8``
2. ``make handoff``
3. ``make handoff-compare COMPARE_SPEF=build/jtf/signoff-full/parasitics/SS.spef``

Commit faa8957 differs from the release-1 commit, a24bec1, in the records and
notes and in one report of the hand-off session (the worst hold apart for
paths from registers and from input ports), which changes no view.

Sign-off
--------

The flow rebuilt the layout of route-6 from synthesis in 174 s; its DEF and
netlist are byte-identical to those of the hand-off run handoff-2. The sign-off
command ran every check with the release bars in 2,279 s, DRC last::

   SIGNOFF PASS jtf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  record       18 of 18 items passed
   figures: bench_latency_cycles=21 bench_filter_rate=1997 bench_cycles=92327
   synth_cells=64438 die_area_um2=1.9226e+05 core_area_um2=1.8849e+05
   cell_area_um2=13510 wire_length_um=7.314e+05 power_mw=237.93 period_ns=0.8
   setup_slack_ns=0.017487 hold_slack_ns=0.001765 timed_endpoints=90943
   exceptions=15 excepted_endpoints=37366 max_delays_ns=6.8

Every figure equals the one recorded by signoff-4 in runs/signoff.csv, so the
README's figures stand for this commit.

All 14 steps of ``make signoff`` passed, in seconds:

============ ===== ============ ===== ============ =====
step         time  step         time  step         time
============ ===== ============ ===== ============ =====
final        174   equiv        20    exceptions   120
check-routed 2     latency      12    ports        498
signoff-run  2279  clock-gates  191   hold-buffers 7
scan-check   6     random-start 243   bus-lengths  9
xprop        5
vt-share     2
============ ===== ============ ===== ============ =====

Among them: the column clock gates over 149,154 cycles with no mismatch; the
random-start runs with three seeds, each of main reset, APB reset and the
workload, exit 0; the exception accounting with 8 exceptions counted in func
and 6 in shift, no failure; the port groups with worst setup / hold of
18.8 / 11.0 ps at SS and 177.2 / 5.2 ps at FF in func; 1,172 hold buffers,
599 of them on data inputs, as in signoff-4.

Hand-off views
--------------

``make handoff`` wrote the GDS, abstract LEF, netlist, Liberty and SPEF for SS,
TT and FF, and the six SDCs, in 639 s. Each SDC, read in a fresh session with
the hand-off netlist, the corner's SPEF and the kit's Liberty only, gave the
project SDC's worst setup and hold slack at all 443 ports::

   pass build/jtf/handoff/jtf_func_ss.sdc: 443 ports, largest slack difference 0.0059 ps
   pass build/jtf/handoff/jtf_func_tt.sdc: 443 ports, largest slack difference 0.0000 ps
   pass build/jtf/handoff/jtf_func_ff.sdc: 443 ports, largest slack difference 0.0000 ps
   pass build/jtf/handoff/jtf_shift_ss.sdc: 443 ports, largest slack difference 0.0000 ps
   pass build/jtf/handoff/jtf_shift_tt.sdc: 443 ports, largest slack difference 0.0000 ps
   pass build/jtf/handoff/jtf_shift_ff.sdc: 443 ports, largest slack difference 0.0000 ps
   pass signoff/jtf.toml: feed points match the layout (274 on VDD, 270 on VSS)

The LEF, the three Liberty files and the SDCs are byte-identical to those of
handoff-2; the GDS differs from it only in the date fields of its library and
structure headers.

Worst hold, in ps, in the sessions that write the models (router's
extraction, functional SDC without driving cells) and in the stand-alone SDC
sessions (same SPEF, driving cells):

====== =============== ================ ============ =============
corner model session,  model session,   func SDC     shift SDC
       from registers  from input ports session      session
====== =============== ================ ============ =============
SS     +11.89          -11.76           +11.38       +16.67
TT     +11.05          -17.28           +7.78        +12.83
FF     +5.48           -2.98            +5.25        +7.58
====== =============== ================ ============ =============

The misses from input ports come from their zero-slew edge without a driving
cell (integration notes, Views).

``make handoff-compare`` on the sign-off run's SS parasitics gave the same
table as handoff-2, to the hundredth of a picosecond: the input checks of
``tie_data`` and ``ftie_ready`` within 5.1 ps of flat timing, and
clock-to-output of ``ftie_data`` and ``win_data`` 36 to 42 ps apart, the late
and early derate that the models leave out.

Release run of release 1.1
==========================

Both release steps ran from one clean clone of commit d115fa6, in one build
folder, one after the other (03:37 to 05:51 UTC for the first):

1. ``make signoff SIGNOFF_RUN_FLAGS=--release SIGNOFF_THREADS=8``
2. ``make handoff``

Sign-off of both configurations
-------------------------------

The flow rebuilt the release 1.0 layout from synthesis; its final DEF is
byte-identical to the release-2 rebuild. The ECO stages then rebuilt the ECO
layout from it, byte-identical to the DEF that eco-signoff-1 judged. Both
sign-offs ran with the release bars::

   SIGNOFF PASS jtf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed

   SIGNOFF PASS jtf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed
   PASS  goals        13 of 13 items passed
   PASS  record       18 of 18 items passed
   figures: bench_latency_cycles=21 bench_filter_rate=1997 bench_cycles=92402
   synth_cells=64472 die_area_um2=1.9226e+05 core_area_um2=1.8849e+05
   cell_area_um2=13547 wire_length_um=7.4219e+05 power_mw=237.93 period_ns=0.8
   setup_slack_ns=0.016966 hold_slack_ns=0.001661 timed_endpoints=91143
   exceptions=15 excepted_endpoints=37518 max_delays_ns=6.8

The ``jtf`` figures equal those of signoff-4 and the ``jtf_eco`` figures those
of eco-signoff-1, so the README's figures stand for this commit. Release 1.0
stays buildable and signed off with the sign-off configuration split into
``jtf.toml`` and ``jtf_common.toml``. Nothing is open: signoff/pending is
absent.

All 17 steps of ``make signoff`` passed, ``make eco-checks`` (1,373 s) with its
13 steps among them, in seconds:

==================== ===== ==================== =====
step                 time  step                 time
==================== ===== ==================== =====
final                185   eco-final            128
check-routed         3     eco-signoff-run      2594
signoff-run          2414  eco check-routed-eco 4
scan-check           5     eco eco-except       2
xprop                4     eco eco-hold-buffers 2
vt-share             2     eco scan-check       7
equiv                17    eco xprop            5
latency              11    eco vt-share         3
clock-gates          200   eco equiv            18
random-start         285   eco latency          13
exceptions           167   eco clock-gates      224
ports                618   eco random-start     403
hold-buffers         8     eco exceptions       144
bus-lengths          11    eco ports            538
                           eco hold-buffers     7
==================== ===== ==================== =====

On the ECO netlist the latency is 21, 20, 19 and 18 cycles by slot in both
lanes, on RTL and netlist, the 16 chains shift through all 17,838 flops, the
random starts pass with three seeds and the ``saturation`` run among the
tests, and the port groups give worst setup / hold of 18.1 / 10.4 ps at SS
and 177.3 / 5.3 ps at FF in func.

CI
--

``.ci/run`` on another clean clone of d115fa6, with an empty HOME and a
minimal environment, passed all 19 steps in 2,067 s, the ECO's
``model-test-eco`` (8 s), ``eco-function`` (269 s) and ``eco-checks-ci``
(540 s, the ECO stages included) among them.

Hand-off views
--------------

``make handoff`` wrote the views of the release 1.0 layout into
``build/jtf/handoff`` and those of the ECO layout into
``build/jtf_eco/handoff``, and checked each of the twelve stand-alone SDCs and
the feed points of both layouts (06:14 UTC)::

   pass build/jtf/handoff/jtf_func_ss.sdc: 443 ports, largest slack difference 0.0059 ps
   pass signoff/jtf_common.toml: feed points match the layout (274 on VDD, 270 on VSS)
   pass build/jtf_eco/handoff/jtf_func_ss.sdc: 443 ports, largest slack difference 0.0056 ps
   pass build/jtf_eco/handoff/jtf_func_tt.sdc: 443 ports, largest slack difference 0.0000 ps
   pass build/jtf_eco/handoff/jtf_func_ff.sdc: 443 ports, largest slack difference 0.0000 ps
   pass build/jtf_eco/handoff/jtf_shift_ss.sdc: 443 ports, largest slack difference 0.0000 ps
   pass build/jtf_eco/handoff/jtf_shift_tt.sdc: 443 ports, largest slack difference 0.0000 ps
   pass build/jtf_eco/handoff/jtf_shift_ff.sdc: 443 ports, largest slack difference 0.0000 ps
   pass signoff/jtf_common.toml: feed points match the layout (274 on VDD, 270 on VSS)

The release 1.0 views (LEF, the three Liberty files and the SDCs) are
byte-identical to those of release-2. The ECO layout's abstract LEF is
byte-identical to the release's, as pins and outline are frozen; its Liberty
models, SPEF, netlist and GDS are new. ``make handoff-compare`` was not run on
the ECO views.

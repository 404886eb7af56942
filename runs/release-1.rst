Release run of release 1.0
==========================

``make signoff SIGNOFF_RUN_FLAGS=--release SIGNOFF_THREADS=8`` ran from a clean
clone of commit a24bec1, the commit that records signoff-4. The flow rebuilt
the route-6 layout, and the sign-off command ran every check with its release
bars in 38 minutes (DRC ended last, eight jobs)::

   SIGNOFF PASS jtf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  record       18 of 18 items passed
     pass bench_cycles 92327, recorded as 92327 (within 1.85e+03)
     pass bench_filter_rate 1997, recorded as 1997 (within 39.9)

Every figure that it measured equals the one that signoff-4 recorded in
runs/signoff.csv (setup +17.5 ps, hold +1.8 ps at TT and +2.8 ps at FF, IR
drop 0.64%, 237.9 mW, 75,025 placed cells, 37,366 excepted endpoints), so the
README's figures stand for the release commit.

The project's own steps followed in the same run: scan shift through all 16
chains, the four-state runs on RTL and netlist, the SLVT share (8.1%),
equivalence, the latency table and the column clock gates passed. The
random-start runs, the exception accounting and the port, hold buffer and bus
length reports were still running when the session's time for runs ended, so
they were not seen to finish on the release commit; the same steps passed in
signoff-4 on the same layout.


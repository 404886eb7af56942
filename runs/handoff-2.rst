Hand-off views of route-6
=========================

``make handoff`` ran on the layout of route-6, rebuilt by the committed flow in
a build folder of its own, and wrote every view in about 12 minutes. Each of
the six stand-alone SDCs, read in a fresh session with the hand-off netlist,
SPEF and the kit's Liberty alone, gave the project SDC's worst setup and hold
slack at all 443 ports, to within 0.006 ps. The feed points of
signoff/jtf.toml matched the final DEF (274 on VDD, 270 on VSS).

``make handoff-compare`` then timed the slow model against the block's flat
timing at SS, on the parasitics that the sign-off run signoff-4 extracted.
Figures are relative to the ``clk`` pin, in ps:

========== =========== ======== ======== ==========
group      figure      model    flat     difference
========== =========== ======== ======== ==========
tie_data   setup       -323.3   -327.4   +4.1
tie_data   hold        490.8    495.8    -5.0
ftie_ready setup       -282.9   -286.8   +4.0
ftie_ready hold        510.2    515.3    -5.0
ftie_data  output, max 865.1    904.7    -39.6
ftie_data  output, min 715.7    678.2    +37.5
win_data   output, max 848.5    890.2    -41.8
win_data   output, min 717.1    681.0    +36.1
========== =========== ======== ======== ==========

The input checks agree within 5 ps: the model takes the router's extraction,
whose clock insertion is a few picoseconds shorter than sign-off's. The
clock-to-output arcs differ by about 5% of the clock and data delay, which is
the late and early derate that the model leaves out, as on route-3 (run
handoff-1). The integration notes tell the chip to apply its own cell derate
to the models' delay arcs.

include = ["signoff/jtf.limits.toml", "signoff/jtf_common.toml", "signoff/jtf_eco.frozen.toml"]
design = "eco/design.json"

[files]
synth = "build/jtf_eco/synth/jtf.v"
def = "build/jtf_eco/eco_final/jtf.def"
gds = "build/jtf_eco/eco_final/jtf.gds"

# CROSSINGS
[[crossing]]
scheme = "qualified"
from = ["u_seq.saturated_total"]
to = ["u_regs.saturated"]
reason = "the saturation count holds from done until the next start, like the error counters; pclk copies it with them once the synchronized acknowledge arrives"

# GOALS OF THE ECO
# From what the patch needs: 485 cells (403 cone cells, 40 registers and 42 inverters behind
# inverting port buffers) and a few tens from repair, the 197 gates of the old read decode, and
# the nets of those cells and of the scan links and clock leaves that they join, with room for
# the wires that the router moves. Release cells are neither moved nor resized. The hold buffers
# that the ECO adds are bounded by make eco-checks.
[[goal]]
figure = "cells_added"
max = 540

[[goal]]
figure = "cells_removed"
max = 210

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1500

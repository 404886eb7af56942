# CLOCK LAYER ESTIMATES
# The placement and global route estimates price the clock's upper nets by the values of the
# layers that they route on. The platform's values of M4 to M7 put the tree stage's arrivals
# 40 to 50 ps later at SS than extraction, so these layers take values fitted to the flow's
# extraction of one tree (run estimate-1): 0.90 of the platform's resistance and 0.82 of its
# capacitance.
foreach {layer resistance capacitance} $::env(CLOCK_LAYER_RC) {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

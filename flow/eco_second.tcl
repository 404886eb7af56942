# A second round of the ECO stage on its own result. Hold repair in the first round adds some
# hundreds of buffers whose wires exist only as estimates until they are routed, and the
# extraction of the routed round shows the misses that those estimates hid.
source flow/eco.tcl

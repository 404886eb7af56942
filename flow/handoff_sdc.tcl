set_thread_count $::env(FLOW_THREADS)
source [file join [file dirname [info script]] handoff_ports.tcl]

# LIBRARIES
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SRAM_LEF)

# DESIGN
# The layout comes from the DEF and the session is plain OpenROAD, so the reference registers are
# chosen as the sign-off command chooses them.
read_def $::env(FINAL_DEF)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
report_worst_slack -max
report_worst_slack -min

# PORT SLACKS
write_port_slacks $::env(PORT_SLACKS)

# RESOLVED CONSTRAINTS
set written $::env(HANDOFF_SDC).written
write_sdc -no_timestamp $written
set stream [open $written]
set body [read $stream]
close $stream
file delete $written

set references {}
foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock pin
  lappend references [format "#   %s: %s (mean %.1f ps)" $clock $pin [mean_clock_arrival $clock]]
}
if {![llength $references]} {
  error "the mode SDC set no port delay against a reference register"
}
foreach word {at_mean_arrival mean_clock_arrival source} {
  if {[regexp "(^|\\s)$word\\s" $body]} {
    error "the written constraints still call $word"
  }
}

set stream [open $::env(HANDOFF_SDC) w]
puts $stream "# Mode $::env(HANDOFF_MODE), corner [string toupper $::env(HANDOFF_CORNER)], from the routed layout and its hand-off parasitics."
puts $stream "# Port delays count from the clock arrival at these registers, the nearest to the mean"
puts $stream "# arrival of their clock at this corner:"
puts $stream [join $references \n]
puts $stream "set_units -time ps -capacitance fF"
puts -nonewline $stream $body
close $stream

source [file join [file dirname [info script]] handoff_ports.tcl]

# BOUNDARY NETLIST
# One instance of the timing model, with the block's own ports, so that the project SDC applies
# unchanged.
set declarations {}
set stream [open $::env(HANDOFF_NETLIST)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*wire\s} $line]} break
  if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range $name;"
    lappend ports $name
  }
}
close $stream
if {![llength $declarations]} {
  error "no port declarations in $::env(HANDOFF_NETLIST)"
}
set wrapper $::env(MODEL_WORK)/boundary.v
set stream [open $wrapper w]
puts $stream "module boundary ([join $ports {, }]);"
puts $stream [join $declarations \n]
puts $stream "  $::env(DESIGN) block ([join [lmap port $ports { string cat .$port ($port) }] {, }]);"
puts $stream "endmodule"
close $stream

# TIMING MODEL
suppress_msg 1212
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_liberty $::env(MODEL_LIB)
read_verilog $wrapper
link_design boundary

# BOUNDARY
# Clocks, drivers and loads come from the project SDC. Its exceptions name registers inside the
# block and its derates would scale the model's arcs, so both are left out and the model is read
# as written. The port delays only start the paths, since every figure counts from the clock edge.
set stream [open $::env(FLOW_SDC)]
while {[gets $stream line] >= 0} {
  if {[regexp {^set \w+ [0-9.]+$} $line] ||
      [regexp {^(create_clock|set_clock_uncertainty|set_driving_cell|set_load) } $line]} {
    eval $line
  }
}
close $stream
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports {tie_data* ftie_ready}]
set_output_delay 0 -clock clk [get_ports {ftie_data* win_data*}]
write_group_figures $::env(MODEL_WORK)/model_figures.txt

# COMPARISON
# Figures count from the clock edge at the block's clock pin, whose arrival is the clock driver's
# delay in the model session.
set clock_pin [[worst_end max -from [get_ports tie_data*]] target_clk_delay]
set clock_pin [expr {$clock_pin * 1e12}]
proc read_figures {path} {
  set figures {}
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    dict set figures [lindex $line 0],[lindex $line 1] $line
  }
  close $stream
  return $figures
}
set model [read_figures $::env(MODEL_WORK)/model_figures.txt]
set flat [read_figures $::env(FLAT_FIGURES)]

puts [format "clock pin arrival in the model session: %.2f ps" $clock_pin]
puts [format "%-12s %-11s %9s %9s %9s  %-28s %-28s" group figure model flat difference "model end" "flat end"]
dict for {key line} $model {
  lassign $line group figure model_value model_end
  lassign [dict get $flat $key] - - flat_value flat_end
  set shift [dict get {setup 1 hold -1 output_max -1 output_min -1} $figure]
  set model_value [expr {$model_value + $shift * $clock_pin}]
  set flat_value [expr {$flat_value + $shift * $clock_pin}]
  puts [format "%-12s %-11s %9.2f %9.2f %9.2f  %-28s %-28s" $group $figure $model_value $flat_value \
    [expr {$model_value - $flat_value}] $model_end $flat_end]
}
puts "\nparts (data delay, margin, capture clock delay, slack), model then flat:"
dict for {key line} $model {
  puts "  [lrange $line 0 1] [lrange $line 4 7] | [lrange [dict get $flat $key] 4 7]"
}

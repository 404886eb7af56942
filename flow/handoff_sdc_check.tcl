source [file join [file dirname [info script]] handoff_ports.tcl]

# HAND-OFF VIEWS
suppress_msg 1212
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN)
read_spef $::env(HANDOFF_SPEF)

sta::redirect_string_begin
set failed [catch {read_sdc $::env(HANDOFF_SDC)} reason]
set messages [string trim [sta::redirect_string_end]]
if {$failed || $messages ne ""} {
  puts "FAIL $::env(HANDOFF_SDC) does not read cleanly"
  puts $messages
  puts $reason
  exit 1
}
report_worst_slack -max
report_worst_slack -min

# COMPARISON
# Every port must have the slacks that the project SDC gave on the same views.
set expected {}
set stream [open $::env(PORT_SLACKS)]
while {[gets $stream line] >= 0} {
  dict set expected [lindex $line 0] [lrange $line 1 2]
}
close $stream

set found [port_slacks]
set wrong {}
set worst_gap 0.0
if {[lsort [dict keys $found]] ne [lsort [dict keys $expected]]} {
  lappend wrong "the port lists differ"
}
dict for {port pair} $expected {
  if {![dict exists $found $port]} continue
  foreach want $pair got [dict get $found $port] side {setup hold} {
    if {$want eq $got} continue
    if {$want in {INF -INF} || $got in {INF -INF}} {
      lappend wrong "$port $side: $got, expected $want"
      continue
    }
    set gap [expr {abs($got - $want)}]
    set worst_gap [expr {max($worst_gap, $gap)}]
    if {$gap > 0.01} {
      lappend wrong "$port $side: $got ps, expected $want ps"
    }
  }
}

if {[llength $wrong]} {
  puts "FAIL $::env(HANDOFF_SDC): [llength $wrong] port slacks differ from the project SDC's"
  puts [join [lrange $wrong 0 19] \n]
  exit 1
}
puts "pass $::env(HANDOFF_SDC): [dict size $expected] ports, largest slack difference [format %.4f $worst_gap] ps"

set report [open $::env(POWER_REPORT) w]

proc say {text} {
  puts $text
  puts $::report $text
}

proc number {value what} {
  if {![string is double -strict $value] || $value != $value} {
    error "unparsable figure for $what: '$value'"
  }
  return $value
}

# INPUTS
foreach name {POWER_DEF POWER_SDC POWER_ACTIVITY} {
  if {![file isfile $::env($name)]} {
    error "$name: no file $::env($name)"
  }
}
set spef_file $::env(POWER_SPEF)
if {$spef_file ne "" && ![file isfile $spef_file]} {
  error "POWER_SPEF: no file $spef_file"
}
foreach library $::env(POWER_LIBS) {
  if {![file isfile $library]} {
    error "POWER_LIBS: no file $library"
  }
}

# GATE DUTIES
set handle [open $::env(POWER_ACTIVITY)]
set columns [split [gets $handle] "\t"]
set cell_column [lsearch -exact $columns cell]
set duty_column [lsearch -exact $columns duty]
if {$cell_column < 0 || $duty_column < 0} {
  error "$::env(POWER_ACTIVITY) has no cell and duty columns"
}
set gate_duty {}
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  set cell [lindex $fields $cell_column]
  set duty [number [lindex $fields $duty_column] "the duty of $cell"]
  if {$cell eq "" || $duty < 0 || $duty > 1} {
    error "bad activity line: $line"
  }
  dict set gate_duty $cell $duty
}
close $handle
if {![dict size $gate_duty]} {
  error "$::env(POWER_ACTIVITY) holds no gate"
}

# LAYOUT
set_thread_count 4
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SRAM_LEF)
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_def $::env(POWER_DEF)

# NETWORK
# The network is walked from the clk port through buffers, inverters and clock gates down to
# the clock pins of registers and banks. A net takes the duty of the nearest gate above it.
set port_net [[[ord::get_db_block] findBTerm clk] getNet]
if {$port_net eq "NULL"} {
  error "the clk port has no net"
}
set pending [list [list [get_nets [$port_net getName]] 1.0]]
set net_duty {}
set nets {}
set buffers {}
set buffer_duty {}
set gates {}
set sinks {}
set others {}
set clones {}
set unmatched {}
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net duty
  set net_name [get_full_name $net]
  if {[dict exists $net_duty $net_name]} {
    error "the clock network meets net $net_name twice"
  }
  dict set net_duty $net_name $duty
  lappend nets $net
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [$pin instance]
    set cell_name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set library_cell [$cell liberty_cell]
    if {$library_cell ne "NULL" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
      lappend buffers $cell
      dict set buffer_duty $cell_name $duty
      lappend pending [list [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] $duty]
    } elseif {[string match ICG* $master] && [get_property $pin lib_pin_name] eq "CLK"} {
      # A clone of a gate, named after it with a suffix such as _clone_3_upper, takes its original's
      # duty, since both see the same enable.
      set original $cell_name
      if {![dict exists $gate_duty $original]} {
        regsub {_clone_[0-9a-z_]+$} $cell_name "" original
        if {$original ne $cell_name && [dict exists $gate_duty $original]} {
          lappend clones $cell_name
        }
      }
      if {![dict exists $gate_duty $original]} {
        lappend unmatched $cell_name
        continue
      }
      lappend gates $cell
      lappend pending [list [get_nets -of_objects [get_pins -of_objects $cell -filter "name == GCLK"]] \
        [dict get $gate_duty $original]]
    } elseif {[get_property $pin is_register_clock]} {
      lappend sinks $pin
    } else {
      lappend others "[get_full_name $pin] ($master)"
    }
  }
}

if {[llength $unmatched]} {
  error "[llength $unmatched] clock gates have no activity figure: [lrange $unmatched 0 9]"
}
if {[llength $others]} {
  error "[llength $others] clock loads are neither tree cells nor clock pins: [lrange $others 0 9]"
}
foreach {group members} [list buffers $buffers gates $gates nets $nets "sink pins" $sinks] {
  if {![llength $members]} {
    error "the clock network of clk has no $group"
  }
}

# CONSTRAINTS AND PARASITICS
# Without a router's SPEF for the layout, the session extracts its own, which is noted in the
# report.
set ::clock_tree_built 1
source $::env(POWER_SDC)
set clock [get_clocks clk]
set period [sta::time_ui_sta [get_property $clock period]]
set frequency [expr {1.0 / $period}]

if {$spef_file eq ""} {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  set spef_file $::env(POWER_OUT)/extracted.spef
  write_spef $spef_file
  set parasitics "extracted in this session with [file tail $::env(EXTRACTION_RULES)], no SPEF given"
} else {
  set parasitics $spef_file
}
read_spef $spef_file
set scene [sta::cmd_scene]

# Every net of the network must carry parasitics from the extraction.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [string map {\\ {}} [sta::redirect_string_end]]
set drivers [list [get_full_name [get_ports clk]]]
foreach net $nets {
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    lappend drivers [get_full_name $pin]
  }
}
set bare {}
foreach line [split $unannotated "\n"] {
  if {[lsearch -exact $drivers [string trim $line]] >= 0} {
    lappend bare [string trim $line]
  }
}
if {[llength $bare]} {
  error "[llength $bare] clock nets have no parasitics in $parasitics: [lrange $bare 0 9]"
}

# SUPPLY
set voltages {}
foreach cell [concat $buffers $gates] {
  dict set voltages [[[[$cell liberty_cell] liberty_library] default_operating_conditions] voltage] 1
}
if {[dict size $voltages] != 1} {
  error "the tree cells' libraries give supplies of [dict keys $voltages] V"
}
set voltage [number [lindex [dict keys $voltages] 0] "the supply voltage"]

# ACTIVITY
# OpenSTA carries the clock through a gate as through an AND of the clock and the enable's
# default activity, which leaves the gated clock near the full rate, so every pin of the
# network below the port is given its duty here. The port itself keeps the clock's rate.
proc set_network_activity {gates_open} {
  set pins_by_duty {}
  foreach net $::nets {
    set duty [expr {$gates_open ? 1.0 : [dict get $::net_duty [get_full_name $net]]}]
    foreach pin [get_pins -of_objects $net] {
      dict lappend pins_by_duty $duty $pin
    }
  }
  dict for {duty pins} $pins_by_duty {
    set_power_activity -pins $pins -activity [expr {2.0 * $duty}] -duty 0.5 -clock clk
  }
  return $pins_by_duty
}

proc check_activity {pins_by_duty} {
  set wrong {}
  dict for {duty pins} $pins_by_duty {
    set expected [expr {2.0 * $duty * $::frequency}]
    foreach pin $pins {
      set density [number [lindex [get_property $pin activity] 0] "the activity of [get_full_name $pin]"]
      if {abs($density - $expected) > 1e-3 * 2.0 * $::frequency} {
        lappend wrong "[get_full_name $pin] $density/s for $expected/s"
      }
    }
  }
  if {[llength $wrong]} {
    error "[llength $wrong] clock pins do not carry the activity set: [lrange $wrong 0 4]"
  }
}

# POWER
# Cells give internal and leakage power from the libraries, and wires and pins give switching
# power from their capacitance at the supply of the tree cells' libraries. Figures are in watts.
proc network_power {gates_open} {
  set result [dict create buffers 0.0 gates 0.0 wires 0.0 sinks 0.0 inputs 0.0 wire_cap 0.0 sink_cap 0.0]
  foreach {group cells} [list buffers $::buffers gates $::gates] {
    foreach cell $cells {
      lassign [sta::instance_power $cell $::scene] internal switching leakage
      set internal [number $internal "the internal power of [get_full_name $cell]"]
      set leakage [number $leakage "the leakage of [get_full_name $cell]"]
      dict set ::internal_power [get_full_name $cell] $internal
      dict set result $group [expr {[dict get $result $group] + $internal + $leakage}]
    }
  }
  set energy [expr {$::voltage * $::voltage * $::frequency}]
  foreach net $::nets {
    set duty [expr {$gates_open ? 1.0 : [dict get $::net_duty [get_full_name $net]]}]
    set wire [number [$net wire_capacitance $::scene max] "the wire capacitance of [get_full_name $net]"]
    set sink_cap 0.0
    set input_cap 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cap [number [[$pin liberty_port] capacitance $::scene max] "the capacitance of [get_full_name $pin]"]
      if {[get_property $pin is_register_clock]} {
        set sink_cap [expr {$sink_cap + $cap}]
      } else {
        set input_cap [expr {$input_cap + $cap}]
      }
    }
    dict set result wires [expr {[dict get $result wires] + $wire * $energy * $duty}]
    dict set result sinks [expr {[dict get $result sinks] + $sink_cap * $energy * $duty}]
    dict set result inputs [expr {[dict get $result inputs] + $input_cap * $energy * $duty}]
    dict set result wire_cap [expr {[dict get $result wire_cap] + $wire}]
    dict set result sink_cap [expr {[dict get $result sink_cap] + $sink_cap}]
  }
  # The tree's own input pins load the clock nets like the wires do, so they count with them;
  # only the register and bank pins stay out of the total.
  dict set result total [expr {[dict get $result buffers] + [dict get $result gates] + [dict get $result wires] + \
    [dict get $result inputs]}]
  return $result
}

proc milliwatts {watts} {
  format %.3f [expr {$watts * 1e3}]
}

check_activity [set_network_activity 0]
set measured [network_power 0]
set measured_internal $::internal_power

check_activity [set_network_activity 1]
set full [network_power 1]
set full_internal $::internal_power

# A buffer's internal power must follow the duty of the gate above it.
set checked 0
set worst_ratio 1.0
set example ""
dict for {name duty} $buffer_duty {
  if {$duty >= 0.95} {
    continue
  }
  set ratio [expr {[dict get $measured_internal $name] / [dict get $full_internal $name] / $duty}]
  if {abs($ratio - 1.0) > abs($worst_ratio - 1.0)} {
    set worst_ratio $ratio
  }
  if {$example eq "" || abs($duty - 0.1) < abs([lindex $example 1] - 0.1)} {
    set example [list $name $duty]
  }
  incr checked
}
if {!$checked} {
  error "no tree buffer lies below a gate of duty under 0.95, so the activity check has nothing to check"
}
if {abs($worst_ratio - 1.0) > 0.02} {
  error "a buffer's internal power differs from its duty times its ungated power by a factor of $worst_ratio"
}

# REPORT
set ungated [llength [lsearch -all -exact [dict values $buffer_duty] 1.0]]
say "clock network power of clk at TT, [format %.3f [expr {$frequency * 1e-9}]] GHz, [format %.2f $voltage] V"
say "layout      $::env(POWER_DEF)"
say "parasitics  $parasitics"
say "activity    $::env(POWER_ACTIVITY)"
say ""
say [format "%-44s %10s" "network" count]
say [format "%-44s %10d" "tree buffers and inverters" [llength $buffers]]
say [format "%-44s %10d" "  of them below a clock gate" [expr {[llength $buffers] - $ungated}]]
say [format "%-44s %10d" "clock gates" [llength $gates]]
say [format "%-44s %10d" "  of them clones of a measured gate" [llength $clones]]
say [format "%-44s %10d" "nets" [llength $nets]]
say [format "%-44s %10d" "sink pins (registers and banks)" [llength $sinks]]
say [format "%-44s %10.1f" "wire capacitance (fF)" [expr {[dict get $measured wire_cap] * 1e15}]]
say [format "%-44s %10.1f" "sink pin capacitance (fF)" [expr {[dict get $measured sink_cap] * 1e15}]]
say ""
say [format "%-44s %10s %10s" "power (mW)" "workload" "gates open"]
foreach {label key} {"tree buffers and inverters, internal + leakage" buffers
                     "clock gates, internal + leakage" gates
                     "clock wires, switching" wires} {
  say [format "%-44s %10s %10s" $label [milliwatts [dict get $measured $key]] [milliwatts [dict get $full $key]]]
}
say [format "%-44s %10s %10s" "sink pins, switching (not in the total)" [milliwatts [dict get $measured sinks]] \
  [milliwatts [dict get $full sinks]]]
say [format "%-44s %10s %10s" "tree input pins, switching" [milliwatts [dict get $measured inputs]] \
  [milliwatts [dict get $full inputs]]]
say ""
say "activity check: $checked buffers below a gate, internal power over the ungated figure within\
  [format %.2f [expr {abs($worst_ratio - 1.0) * 100}]]% of their duty; [lindex $example 0] at duty\
  [format %.3f [lindex $example 1]]: [format %.3f [expr {[dict get $measured_internal [lindex $example 0]] * 1e6}]] uW\
  against [format %.3f [expr {[dict get $full_internal [lindex $example 0]] * 1e6}]] uW ungated"
say "clock power with the sink pins added (not the total):\
  [milliwatts [expr {[dict get $measured total] + [dict get $measured sinks]}]] mW"
say "clock power at 100% gate duty (tree buffers, gates, clock nets without sink pins): [milliwatts [dict get $full total]] mW"
say "clock network power (tree buffers, gates, clock nets without sink pins): [milliwatts [dict get $measured total]] mW"
close $report

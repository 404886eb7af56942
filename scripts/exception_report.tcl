set_thread_count 4

# LAYOUT
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SRAM_LEF)
foreach lib $::env(EXCEPTION_LIBS) {
  read_liberty $lib
}
read_def $::env(EXCEPTION_DEF)
set ::clock_tree_built 1

# ALLOWED ENDPOINTS
# An exception is known by what it starts from. Its written reason allows the endpoint classes
# listed here, and it fails on any other class, on a kind that is not listed, and on a
# functional endpoint of clk that it covers on a path launched by clk.
set allowed {
  reset    {{D first stage}}
  scan_en  {SE {gate SE}}
  crossing {{D first stage} {D crossing}}
}
set functional_classes {D {D crossing} {gate ENA} macro}

# The first stages of the two-flop synchronizers, and the destinations of the qualified
# crossings in the sign-off configuration (registers of u_regs).
set first_stage_pattern {\.first_stage(\[\d+\])?\$}
set crossing_register_pattern "^u_regs\\.([join $::env(EXCEPTION_CROSSING_REGISTERS) |])\\\["

# EXCEPTIONS AS READ
# Each path exception is recorded with its file and line as the mode's SDC is read. An
# execution trace leaves the timer's own commands and their call frames as they are.
set exceptions {}
set unaccounted {}

proc call_site {} {
  set sdc [file normalize $::env(EXCEPTION_SDC)]
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict exists $frame file] && [file normalize [dict get $frame file]] eq $sdc} {
      return [list [file tail $sdc] [dict get $frame line]]
    }
  }
  return [list [file tail $sdc] ?]
}

proc record_exception {call operation} {
  lappend ::exceptions [list [lindex $call 0] [call_site] [lrange $call 1 end]]
}

proc record_unaccounted {call operation} {
  lappend ::unaccounted [list [lindex $call 0] [call_site] [lrange $call 1 end]]
}

foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  trace add execution ::$command enter record_exception
}
foreach command {set_clock_groups set_disable_timing set_case_analysis} {
  trace add execution ::$command enter record_unaccounted
}
source $::env(EXCEPTION_SDC)

# PIN CLASSES
proc pin_class {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [$pin instance]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    return macro
  }
  set pin_name [get_property $pin lib_pin_name]
  if {[string match ICG* [get_property $cell ref_name]]} {
    return "gate $pin_name"
  }
  if {$pin_name in {SE SI}} {
    return $pin_name
  }
  if {$pin_name eq "D"} {
    set name [get_full_name $cell]
    if {[regexp $::first_stage_pattern $name]} {
      return "D first stage"
    }
    if {[regexp $::crossing_register_pattern $name]} {
      return "D crossing"
    }
    return D
  }
  return other
}

# EXCEPTION ARGUMENTS
# Edge options count as both edges, which can only widen what is counted.
proc parse_exception {command arguments} {
  set parsed [dict create from {} to {} through {} setup 0 hold 0]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -regexp -matchvar match -- $word {
      {^-(rise_|fall_)?(from|to)$} {
        dict lappend parsed [lindex $match 2] {*}[lindex $arguments [incr index]]
      }
      {^-(rise_|fall_)?through$} {
        dict lappend parsed through [lindex $arguments [incr index]]
      }
      {^-(setup|hold)$} {
        dict set parsed [lindex $match 1] 1
      }
      {^-comment$} {
        incr index
      }
    }
  }
  return $parsed
}

proc exception_kind {from} {
  set ports {}
  set others 0
  foreach object $from {
    if {[catch {sta::get_object_type $object} type]} {
      return unknown
    }
    switch $type {
      port {
        lappend ports [get_name $object]
      }
      clock - instance - pin {
        incr others
      }
      default {
        return unknown
      }
    }
  }
  if {[llength $ports] && !$others} {
    if {[lsort $ports] eq "scan_en"} {
      return scan_en
    }
    if {[llength [lsearch -all -inline -not -exact -regexp $ports {^(rst_n|presetn)$}]] == 0} {
      return reset
    }
    return unknown
  }
  if {$others && ![llength $ports]} {
    return crossing
  }
  return unknown
}

# START GROUPS
# The timer reports one path for each endpoint, so the starts are split into groups that each
# launch on known clocks: a port on the clocks of its input delays, a clock on itself, and
# registers on their own clock. A port's clocks are read from the paths to one of its ends.
proc port_clocks {port} {
  set clocks {}
  set paths [find_timing_paths -path_delay max -from $port -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  set endpoint [get_property [lindex $paths 0] endpoint]
  foreach path [find_timing_paths -path_delay max -from $port -to $endpoint -group_path_count 64 \
                  -endpoint_path_count 64] {
    lappend clocks [get_name [get_property $path startpoint_clock]]
  }
  return [lsort -unique $clocks]
}

proc start_groups {from} {
  set groups {}
  set instances {}
  foreach object $from {
    switch [sta::get_object_type $object] {
      port {
        lappend groups [list [port_clocks $object] [list $object]]
      }
      clock {
        lappend groups [list [list [get_name $object]] [list $object]]
      }
      instance {
        dict set instances [get_full_name $object] $object
      }
      pin {
        dict set instances [get_full_name [$object instance]] $object
      }
    }
  }
  if {[dict size $instances]} {
    foreach clock [all_clocks] {
      set members {}
      foreach register [all_registers -clock $clock] {
        set name [get_full_name $register]
        if {[dict exists $instances $name]} {
          lappend members [dict get $instances $name]
          dict unset instances $name
        }
      }
      if {[llength $members]} {
        lappend groups [list [list [get_name $clock]] $members]
      }
    }
    if {[dict size $instances]} {
      lappend groups [list {} [dict values $instances]]
    }
  }
  return $groups
}

# COVERAGE
# An endpoint is covered where a path that the exception matches ends, whichever exception
# wins there. A hold-only exception is counted on the setup paths of the same starts and ends.
proc covered_endpoints {command parsed} {
  set side max
  if {$command eq "set_min_delay" || ($command eq "set_false_path" && [dict get $parsed setup])} {
    set side min
  }
  set ends {}
  foreach group [start_groups [dict get $parsed from]] {
    lassign $group launch_clocks objects
    set query [list -path_delay $side -from $objects -group_path_count 1000000 -endpoint_path_count 1]
    foreach through [dict get $parsed through] {
      lappend query -through $through
    }
    if {[llength [dict get $parsed to]]} {
      lappend query -to [dict get $parsed to]
    }
    foreach path [find_timing_paths {*}$query] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set start_type [expr {[[get_property $path startpoint] is_top_level_port] ? "port" : "register"}]
      if {![dict exists $ends $name]} {
        dict set ends $name [dict create pin $pin class [pin_class $pin] \
          capture [get_name [get_property $path endpoint_clock]] launch {} start {}]
      }
      dict with ends $name {
        set launch [lsort -unique [concat $launch $launch_clocks]]
        set start [lsort -unique [concat $start [list $start_type]]]
      }
    }
  }
  return $ends
}

# REPORT
set classes {SE SI D {D first stage} {D crossing} {gate SE} {gate ENA} macro port other}
set clock_names [lmap clock [all_clocks] {get_name $clock}]
set failures {}
set report [open $::env(EXCEPTION_REPORT) w]

proc output {line} {
  puts $::report $line
  puts $line
}

output "exceptions of $::env(EXCEPTION_SDC) on $::env(EXCEPTION_DEF)"
output ""
set heading [format "%-22s %-17s %-8s %6s %9s %9s" line command kind ends from-port from-reg]
foreach clock $clock_names {
  append heading [format " %7s" "to-$clock"]
}
foreach class $classes {
  append heading [format " %6s" [string map {"D first stage" "D-sync" "D crossing" "D-cross" "gate " "g-"} $class]]
}
append heading "  verdict"
output $heading

foreach exception $exceptions {
  lassign $exception command site arguments
  set label [join $site :]
  set parsed [parse_exception $command $arguments]
  set kind [exception_kind [dict get $parsed from]]
  set problems {}
  if {$command eq "set_false_path" && ![dict get $parsed setup] && ![dict get $parsed hold]} {
    lappend problems "a false path on both checks has no paths left to count"
  }
  if {![dict exists $allowed $kind]} {
    lappend problems "no allowed endpoint list for an exception of this kind"
  }
  set ends [covered_endpoints $command $parsed]
  if {![dict size $ends]} {
    lappend problems "covers no endpoint"
  }

  set count_class [dict create]
  set count_capture [dict create]
  set count_start [dict create]
  set outside [dict create]
  set functional {}
  dict for {name end} $ends {
    set class [dict get $end class]
    dict incr count_class $class
    dict incr count_capture [dict get $end capture]
    foreach start [dict get $end start] {
      dict incr count_start $start
    }
    if {[dict exists $allowed $kind] && $class ni [dict get $allowed $kind]} {
      dict lappend outside $class $name
    }
    if {$class in $functional_classes && [dict get $end capture] eq "clk" && "clk" in [dict get $end launch]} {
      lappend functional $name
    }
  }
  dict for {class names} $outside {
    lappend problems "covers [llength $names] endpoints of class '$class' outside its list, such as [lindex $names 0]"
  }
  if {[llength $functional]} {
    lappend problems "covers [llength $functional] functional endpoints of clk launched by clk, such as [lindex $functional 0]"
  }

  set row [format "%-22s %-17s %-8s %6d" $label $command $kind [dict size $ends]]
  foreach start {port register} {
    append row [format " %9d" [expr {[dict exists $count_start $start] ? [dict get $count_start $start] : 0}]]
  }
  foreach clock $clock_names {
    append row [format " %7d" [expr {[dict exists $count_capture $clock] ? [dict get $count_capture $clock] : 0}]]
  }
  foreach class $classes {
    append row [format " %6d" [expr {[dict exists $count_class $class] ? [dict get $count_class $class] : 0}]]
  }
  append row [format "  %s" [expr {[llength $problems] ? "FAIL" : "pass"}]]
  output $row
  foreach problem $problems {
    lappend failures "$label $command: $problem"
  }
}

foreach item $unaccounted {
  lassign $item command site arguments
  set label [join $site :]
  if {$command eq "set_case_analysis"} {
    set words [lmap word $arguments {expr {[regexp {^_[0-9a-f]+_p_} $word] ? [get_full_name $word] : $word}}]
    output [format "%-22s %-17s mode setting: %s" $label $command $words]
  } else {
    lappend failures "$label $command: no accounting for this command"
  }
}

output ""
foreach failure $failures {
  output "FAIL  $failure"
}
output "exceptions: [llength $exceptions] counted, [llength $failures] failures"
close $report
if {[llength $failures]} {
  exit 1
}

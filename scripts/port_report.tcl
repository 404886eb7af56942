# PORT GROUPS
set port_groups {
  "west inputs"       {tie_valid tie_data*}
  "tie_ready"         {tie_ready}
  "ftie outputs"      {ftie_valid ftie_data*}
  "win outputs"       {win_valid win_data*}
  "east ready inputs" {ftie_ready win_ready}
  "APB inputs"        {paddr* psel penable pwrite pwdata*}
  "APB outputs"       {prdata* pready pslverr irq}
  "scan_in"           {scan_in*}
  "scan_out"          {scan_out*}
  "resets"            {rst_n presetn}
  "scan_en"           {scan_en}
}

proc figure {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

# TABLE
# Once every mode and corner has been measured, the rows are set side by side. The arrivals at
# the port registers are those of the first mode.
if {[info exists ::env(PORT_TABLE)]} {
  set measured {}
  set keys {}
  set modes {}
  set corners {}
  set handle [open $::env(PORT_TABLE)]
  foreach line [split [read $handle] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign [split $line "\t"] mode corner group clock ports setup hold registers spread offset
    dict set measured $group $clock $mode,$corner [list $ports $setup $hold $registers $spread $offset]
    lappend modes $mode
    lappend corners $corner
  }
  close $handle
  set modes [lsort -unique $modes]
  set corners [lsort -decreasing -unique $corners]

  set report [open $::env(PORT_REPORT) w]
  puts $report "worst slack by port group, setup / hold (ps), and the clock arrival at the group's"
  puts $report "port registers in [lindex $modes 0], spread / group mean less the clock's mean (ps)"
  puts $report ""
  set heading [format "%-18s %-5s %5s" group clock ports]
  foreach mode $modes {
    foreach corner $corners {
      append heading [format " %17s" "$mode $corner"]
    }
  }
  append heading [format " %9s" registers]
  foreach corner $corners {
    append heading [format " %15s" "$corner arrival"]
  }
  puts $report $heading

  set missing 0
  foreach group [concat [dict keys $port_groups] {{all endpoints}}] {
    if {![dict exists $measured $group]} {
      incr missing
      puts $report [format "%-18s missing" $group]
      continue
    }
    set clocks [lsearch -all -inline -not -exact [dict keys [dict get $measured $group]] -]
    if {![llength $clocks]} {
      incr missing
      puts $report [format "%-18s reaches no register" $group]
      continue
    }
    foreach clock $clocks {
      set columns [dict get $measured $group $clock]
      set ports [lindex [dict values $columns] 0 0]
      set line [format "%-18s %-5s %5s" $group $clock $ports]
      foreach mode $modes {
        foreach corner $corners {
          if {[dict exists $columns $mode,$corner]} {
            lassign [dict get $columns $mode,$corner] ports setup hold
            append line [format " %17s" "[figure $setup] / [figure $hold]"]
          } elseif {[dict exists $measured $group - $mode,$corner]} {
            append line [format " %17s" "no paths"]
          } else {
            incr missing
            append line [format " %17s" missing]
          }
        }
      }
      set registers -
      set arrivals {}
      foreach corner $corners {
        set key [lindex $modes 0],$corner
        if {[dict exists $columns $key]} {
          lassign [dict get $columns $key] ports setup hold registers spread offset
          lappend arrivals "[figure $spread] / [figure $offset]"
        } else {
          lappend arrivals -
        }
      }
      append line [format " %9s" $registers]
      foreach arrival $arrivals {
        append line [format " %15s" $arrival]
      }
      puts $report $line
    }
  }
  close $report
  puts [exec cat $::env(PORT_REPORT)]
  if {$missing} {
    puts "FAIL  $missing measurements are missing"
    exit 1
  }
  exit 0
}

# LAYOUT
set_thread_count 4
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SRAM_LEF)
foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}
read_def $::env(PORT_DEF)

# The extraction is read once before the constraints, so that the port budgets count from the
# built tree, and once after them, because a load set later is timed wrongly until it is read again.
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
source $::env(PORT_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
read_spef $::env(PORT_SPEF)

# REGISTER CLOCKS
# A register's arrival is midway between its early and late clock arrival. Macros are no sinks
# of the tree and are left out.
set register_clock {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      dict set register_clock [get_full_name [$pin instance]] [list [get_name $clock] $pin]
    }
  }
}

proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc worst_slack {side arguments} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side {*}$arguments -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# MEASUREMENT
set output [open $::env(PORT_TSV) a]
set mode $::env(PORT_MODE)
set corner $::env(PORT_CORNER)

foreach {group patterns} $port_groups {
  set ports [get_ports $patterns]
  if {![llength $ports]} {
    error "port group '$group' matches no port"
  }
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]

  # Port registers: those that an input reaches, or that reach an output.
  set registers {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      if {![$pin is_top_level_port]} {
        lappend registers [get_full_name [$pin instance]]
      }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {![$pin is_top_level_port]} {
        lappend registers [get_full_name [$pin instance]]
      }
    }
  }
  set by_clock {}
  foreach name [lsort -unique $registers] {
    if {[dict exists $register_clock $name]} {
      lassign [dict get $register_clock $name] clock pin
      dict lappend by_clock $clock [arrival $pin]
    }
  }
  # A group that reaches no register in this mode, as scan_en under case analysis, gets one
  # row without a clock.
  if {![dict size $by_clock]} {
    puts $output [join [list $mode $corner $group - [llength $ports] {} {} 0 {} {}] "\t"]
    continue
  }

  dict for {clock times} $by_clock {
    set clock_mean [mean_clock_arrival $clock]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

    set setup {}
    set hold {}
    foreach side {max min} {
      set worst {}
      if {[llength $inputs]} {
        lappend worst [worst_slack $side [list -from $inputs -to [get_clocks $clock]]]
      }
      if {[llength $outputs]} {
        lappend worst [worst_slack $side [list -from [get_clocks $clock] -to $outputs]]
      }
      set worst [lsearch -all -inline -not -exact $worst {}]
      set value [expr {[llength $worst] ? [tcl::mathfunc::min {*}$worst] : ""}]
      if {$side eq "max"} {
        set setup $value
      } else {
        set hold $value
      }
    }
    puts $output [join [list $mode $corner $group $clock [llength $ports] $setup $hold [llength $times] \
      [expr {$high - $low}] [expr {$mean - $clock_mean}]] "\t"]
  }
}

# WHOLE DESIGN
# The worst slacks of all endpoints, to compare with the sign-off figures.
set setup [worst_slack max {}]
set hold [worst_slack min {}]
puts $output [join [list $mode $corner "all endpoints" all - $setup $hold - {} {}] "\t"]
close $output

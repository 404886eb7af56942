# Worst setup and hold slack of every port that is not a clock source, in ps.
proc port_slacks {} {
  set slacks {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    dict set slacks [get_full_name $port] \
      [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}

proc write_port_slacks {path} {
  set stream [open $path w]
  dict for {name pair} [port_slacks] {
    puts $stream "$name $pair"
  }
  close $stream
}

proc picoseconds {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

proc worst_end {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {![llength $ends]} {
    error "no constrained path $args"
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Port figures of a group, in ps from the clock's edge ahead of its driving cell: setup and hold
# of inputs, the latest and earliest output arrival. Each comes from the group's worst path end
# with its parts: the data delay from the port, the check's margin and the capture clock delay.
proc group_figures {group ports direction} {
  set lines {}
  if {$direction eq "in"} {
    foreach {figure side} {setup max hold min} {
      set end [worst_end $side -from $ports]
      set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
      set clock [$end target_clk_delay]
      set margin [$end margin]
      if {$side eq "max"} {
        set value [expr {$data + $margin - $clock}]
      } else {
        set value [expr {$clock + $margin - $data}]
      }
      lappend lines [list $group $figure [picoseconds $value] [get_full_name [$end pin]] \
        [picoseconds $data] [picoseconds $margin] [picoseconds $clock] [picoseconds [$end slack]]]
    }
  } else {
    foreach {figure side} {output_max max output_min min} {
      set end [worst_end $side -to $ports]
      lappend lines [list $group $figure [picoseconds [$end data_arrival_time]] \
        [get_full_name [$end pin]] - - - [picoseconds [$end slack]]]
    }
  }
  return $lines
}

# The port groups that the timing model is compared on.
proc write_group_figures {path} {
  set stream [open $path w]
  foreach {group pattern direction} {
    tie_data tie_data* in
    ftie_ready ftie_ready in
    ftie_data ftie_data* out
    win_data win_data* out
  } {
    foreach line [group_figures $group [get_ports $pattern] $direction] {
      puts $stream $line
    }
  }
  close $stream
}

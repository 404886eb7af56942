# Hold buffers of a placed or routed design, by the class of endpoint that they serve.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Upstream through buffers and inverters to the driver: a port or a cell.
proc source_of {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} {
      return "none"
    }
    set net [$input getNet]
    if {[llength [$net getBTerms]] > 0} {
      return "port [regsub {\[.*} [[lindex [$net getBTerms] 0] getName] {}]"
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "none"
    }
    if {![is_buffer $driver]} {
      return "cell"
    }
    set inst $driver
  }
  return "none"
}

# Downstream through buffers and inverters to the loads that end the chain.
proc endpoint_classes {inst} {
  set classes {}
  set nets [list [output_net $inst]]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]] > 0} {
      dict set classes "output port" 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match "fakeram*" $master]} {
        dict set classes "bank input" 1
      } elseif {[string match "SDFH*" $master] && $pin eq "SI"} {
        dict set classes "scan input" 1
      } elseif {[string match "SDFH*" $master] && $pin eq "SE"} {
        dict set classes "scan enable" 1
      } elseif {[string match "SDFH*" $master]} {
        dict set classes "data input" 1
      } elseif {[string match "ICG*" $master]} {
        dict set classes "clock gate" 1
      } elseif {[is_buffer $load]} {
        lappend nets [output_net $load]
      } else {
        dict set classes "logic" 1
      }
    }
  }
  return [lsort [dict keys $classes]]
}

set counts {}
set total 0
foreach inst [$block getInsts] {
  if {![string match "hold*" [$inst getName]]} {
    continue
  }
  incr total
  set class [join [endpoint_classes $inst] " + "]
  set source [source_of $inst]
  if {$class eq "data input" && [lindex $source 0] eq "port"} {
    set class "data input from [lindex $source 1]"
  }
  dict incr counts $class
}
puts [format "%-40s %7s" "class" "buffers"]
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "%-40s %7d" $class $count]
}
puts [format "%-40s %7d" "all hold buffers" $total]

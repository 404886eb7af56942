# CLOCK DOMAINS
# A flop's domain is the clock port reached backwards from its clock pin
# through buffers, inverters and clock gates.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc connected_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc input_of {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "ICG*" $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength [input_of $inst]] == 1} {
      set net [[lindex [input_of $inst] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Buffers and inverters are passed when a D input is traced to its source.
proc data_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[llength [input_of $inst]] != 1} {
      return [list inst $inst]
    }
    set net [[lindex [input_of $inst] 0] getNet]
  }
  return {}
}

set scan_flops {}
set domain_of {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk pclk}} {
    error "[$inst getName] is clocked from '$root', not from clk or pclk"
  }
  dict set domain_of $inst $root
  lappend scan_flops $inst
}

# SYNCHRONIZER FIRST STAGES
# A flop whose D comes from a reset port or from a flop of the other domain
# is a synchronizer's first stage, and must not end a chain. The synchronizer
# wrapper also names its first flop first_stage.
set first_stages {}
foreach inst $scan_flops {
  set source [data_source [[$inst findITerm D] getNet]]
  lassign $source kind object
  if {[string match "*.first_stage*" [$inst getName]]} {
    dict set first_stages $inst 1
  } elseif {$kind eq "port" && $object in {rst_n presetn}} {
    dict set first_stages $inst 1
  } elseif {$kind eq "inst" && [dict exists $domain_of $object]
            && [dict get $domain_of $object] ne [dict get $domain_of $inst]} {
    dict set first_stages $inst 1
  }
}
puts "synchronizer first stages: [dict size $first_stages]"

# CHAIN MEMBERS
# Chains 0 to 14 hold the clk flops in strips of equal count from west to
# east, chain 15 the pclk flops.
proc by_x {insts} {
  return [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $insts]
}

set chains $::env(SCAN_CHAINS)
set clk_chains [expr {$chains - 1}]
set clk_flops {}
set pclk_flops {}
foreach inst $scan_flops {
  if {[dict get $domain_of $inst] eq "clk"} {
    lappend clk_flops $inst
  } else {
    lappend pclk_flops $inst
  }
}
set clk_flops [by_x $clk_flops]
set members {}
set count [llength $clk_flops]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $count / $clk_chains}]
  set last [expr {($chain + 1) * $count / $clk_chains - 1}]
  lappend members [lrange $clk_flops $first $last]
}
lappend members $pclk_flops

# A chain that would end on first stages ends on the nearest flop before
# them instead.
proc end_off_first_stages {order first_stages} {
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [dict exists $first_stages [lindex $order $end]]} {
    incr end -1
  }
  if {$end < [llength $order] - 1} {
    set last [lindex $order $end]
    set order [lreplace $order $end $end]
    lappend order $last
  }
  return $order
}

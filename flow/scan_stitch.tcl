source flow/load.tcl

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
  for {set depth 0} {$depth < 32} {incr depth} {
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

# CHAIN ORDER
# Chains 0 to 14 hold the clk flops in strips of equal count from west to
# east, chain 15 the pclk flops. A chain runs down the west half of its strip
# and back up the east half, from its scan_in pin to its scan_out pin.
proc snake {insts} {
  set by_x [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $insts]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -decreasing -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} [lrange $by_x 0 [expr {$half - 1}]]]
  set up [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} [lrange $by_x $half end]]
  return [concat $down $up]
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
set clk_flops [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $clk_flops]
set orders {}
set count [llength $clk_flops]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $count / $clk_chains}]
  set last [expr {($chain + 1) * $count / $clk_chains - 1}]
  lappend orders [snake [lrange $clk_flops $first $last]]
}
lappend orders [snake $pclk_flops]

# A chain that would end on first stages ends on the nearest flop before
# them instead.
set fixed_orders {}
foreach order $orders {
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [dict exists $first_stages [lindex $order $end]]} {
    incr end -1
  }
  if {$end < [llength $order] - 1} {
    set last [lindex $order $end]
    set order [lreplace $order $end $end]
    lappend order $last
  }
  lappend fixed_orders $order
}
set orders $fixed_orders

# STITCHING
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_link"]
    }
    set previous [$output getNet]
  }

  # The port keeps the output buffer from synthesis, whose input moves from the
  # tie cell to the chain. A port without a buffer gets one.
  set last [lindex $order end]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [driver_of $out_net]
  if {$driver ne "NULL" && [string match "TIE*" [[[$driver getInst] getMaster] getName]]} {
    $driver disconnect
    set driver "NULL"
  }
  if {$driver eq "NULL"} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    set buffer_input [$buffer findITerm A]
  } else {
    set buffer_inputs [input_of [$driver getInst]]
    set tied [lindex $buffer_inputs 0]
    set source_driver [driver_of [$tied getNet]]
    if {[llength $buffer_inputs] != 1 || $source_driver eq "NULL"
        || ![string match "TIE*" [[[$source_driver getInst] getMaster] getName]]} {
      error "scan_out\[$chain\] is not tied low through a buffer"
    }
    $tied disconnect
    set buffer_input $tied
  }
  $buffer_input connect $previous

  puts [format "chain %2d  %-4s  %5d flops  ends on %s" $chain \
    [dict get $domain_of $last] [llength $order] [$last getName]]
}

# Tie cells left without loads go.
foreach inst [$block getInsts] {
  if {![string match "TIE*" [[$inst getMaster] getName]]} {
    continue
  }
  set output [connected_output $inst]
  if {$output eq "NULL"} {
    odb::dbInst_destroy $inst
  } elseif {[llength [[$output getNet] getITerms]] == 1 && [llength [[$output getNet] getBTerms]] == 0} {
    set net [$output getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

global_connect
write_db $stage_dir/jtf.odb
write_def $stage_dir/jtf.def

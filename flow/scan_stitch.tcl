source flow/load.tcl

source flow/scan_common.tcl

# CHAIN ORDER
# A chain runs down the west half of its strip and back up the east half,
# from its scan_in pin to its scan_out pin.
proc snake {insts} {
  set by_x [by_x $insts]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -decreasing -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} [lrange $by_x 0 [expr {$half - 1}]]]
  set up [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} [lrange $by_x $half end]]
  return [concat $down $up]
}

set orders {}
foreach flops $members {
  lappend orders [end_off_first_stages [snake $flops] $first_stages]
}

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

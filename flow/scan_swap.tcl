source flow/load.tcl

# SCAN FLOPS
# Each plain flop is replaced by its scan twin under the same name. Scan
# enable and scan input stay open until the chains are stitched.
set twins {}
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  dict set twins $plain $scan
}
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_\w+)$} [$master getName] -> cell suffix]} {
    continue
  }
  if {![dict exists $twins $cell]} {
    if {[string match "DFF*" $cell] || [string match "DHL*" $cell] || [string match "DLL*" $cell]} {
      error "[$inst getName] is a $cell, which has no scan twin"
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster "[dict get $twins $cell]_$suffix"]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}
puts "scan flops: $swapped swapped"

write_db $stage_dir/jtf.odb
write_def $stage_dir/jtf.def

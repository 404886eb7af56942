read_db $::env(ROUTED_DB)
set block [ord::get_db_block]

# OPEN ITEMS
# A miss that signoff/pending lists under its sign-off check is reported and allowed.
set listed {}
if {[file exists signoff/pending]} {
  set pending [open signoff/pending]
  foreach line [split [read $pending] "\n"] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
      lappend listed $key
    }
  }
  close $pending
}

set failures 0
proc judge {key count text} {
  global listed failures
  if {$count == 0} {
    puts "pass  $text"
    return
  }
  foreach row $listed {
    if {[string match "$row*" $key] || [string match "$key*" $row]} {
      puts "open  $text (listed as $row)"
      return
    }
  }
  puts "FAIL  $text"
  incr failures
}

# ROUTER VIOLATIONS
set violations 0
foreach report $::env(ROUTE_DRC) {
  if {![file exists $report]} {
    puts "FAIL  router report $report is missing"
    incr failures
    continue
  }
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[string match -nocase "*violation type*" $line]} {
      incr violations
    }
  }
  close $handle
}
judge jtf:routing $violations "router violations: $violations"

# UNROUTED NETS
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terms >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "      unrouted: [$net getName]"
    }
  }
}
judge jtf:routing $unrouted "unrouted signal nets: $unrouted"

# SUPPLY PINS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "      unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
judge jtf:grid $unconnected "unconnected supply pins: $unconnected"
foreach supply {VDD VSS} {
  set broken [catch {check_power_grid -net $supply} message]
  judge jtf:grid $broken "supply net $supply in one piece"
}

# SLACK
set handle [open $::env(ROUTED_SUMMARY)]
set summary [read $handle]
close $handle
if {![regexp {setup WNS (-?[0-9.]+) ps.*hold WNS (-?[0-9.]+) ps at SS, (-?[0-9.]+) ps at FF} $summary \
        -> setup hold_slow hold_fast]} {
  puts "FAIL  no slack line in $::env(ROUTED_SUMMARY)"
  incr failures
} else {
  judge jtf:slack:setup [expr {$setup < 0}] "setup WNS $setup ps at SS"
  judge jtf:slack:hold [expr {$hold_slow < 0}] "hold WNS $hold_slow ps at SS"
  judge jtf:slack:hold [expr {$hold_fast < 0}] "hold WNS $hold_fast ps at FF"
}

if {$failures > 0} {
  puts "routed design: $failures failed"
  exit 1
}
puts "routed design: no unlisted miss"

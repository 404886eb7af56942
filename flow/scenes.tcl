# Setup is repaired at SS and hold at SS, TT and FF. The bank has a typical view only, which
# serves every scene.
foreach lib [concat $::env(FAST_LIBS) $::env(TYPICAL_LIBS)] {
  read_liberty $lib
}
set sram_lib [lsearch -inline $::env(SLOW_LIBS) *$::env(SRAM_MASTER)*]
define_scene slow -liberty $::env(SLOW_LIBS)
define_scene fast -liberty [concat $::env(FAST_LIBS) $sram_lib]
define_scene typical -liberty [concat $::env(TYPICAL_LIBS) $sram_lib]

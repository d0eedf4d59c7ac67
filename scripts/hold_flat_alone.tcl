source scripts/hold_classes.tcl

# TILE ALONE OR FLAT

# Both read the netlists and parasitics of the sign-off runs. The tile alone
# takes its own constraints in FLAT_SDC, the flat design the top's.
set level $::env(HOLD_LEVEL)
set classes $::env(HOLD_CLASSES)
set report_file $::env(HOLD_REPORT)
file mkdir [file dirname $report_file]

if {$level eq "flat"} {
  source scripts/flat_design.tcl
  set prefixes {}
  for {set tile 0} {$tile < $tile_count} {incr tile} {
    lappend prefixes u_tile_$tile/
  }
} else {
  source flow/kit.tcl
  set corner $::env(FLAT_CORNER)
  set tile_run $::env(FLAT_TILE_RUN)
  foreach path [list $tile_run/layout/final.v $tile_run/parasitics/$corner.spef $::env(FLAT_SDC)] {
    if {![file exists $path]} { error "hold of the tile alone: $path is missing" }
  }
  kit_read_liberty $corner
  read_verilog $tile_run/layout/final.v
  link_design dds_tile
  read_spef $tile_run/parasitics/$corner.spef
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
  if {[info exists ::env(FLAT_TIMER_SETUP)]} {
    eval $::env(FLAT_TIMER_SETUP)
  }
  set prefixes {""}
}

write_hold_classes $report_file $prefixes $classes

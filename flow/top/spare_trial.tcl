source flow/top/settings.tcl
source flow/kit.tcl
source flow/checks.tcl
source flow/top/common.tcl
source flow/spares.tcl
set_thread_count $threads

set trial_dir $::env(TRIAL_DIR)
read_db $build_dir/final/$design.odb
read_corners
set ::clock_tree_built 1
read_constraints $sdc
kit_wires $signal_layers $clock_layers
set block [ord::get_db_block]
file mkdir $trial_dir

# SPARES AT THE CENTRE

# The strip's centre is the control logic around stage A, which overflowed
# in earlier layouts. Every spare gate and flop there gets its first data
# input on the output net of the nearest logic cell, as a patch would tap a
# signal, and the touched nets are routed again in metal alone.
set centre_x [ord::microns_to_dbu [expr {$die_width / 2}]]
set half_width [ord::microns_to_dbu 60]                 ;# the control units around stage A
set strip_y [ord::microns_to_dbu $strip_bottom]

# A patch taps a local signal, so only nets of up to eight loads are tapped.
set drivers {}
foreach inst [$block getInsts] {
  if {![spare_is_logic $inst]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 9} continue
    lappend drivers [list [spare_centre $inst] $net]
    break
  }
}

foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
set touched {}
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set kind [spare_kind [[$inst getMaster] getName]]
  if {$kind in {tielo tiehi}} continue
  lassign [spare_centre $inst] x y
  if {abs($x - $centre_x) > $half_width || $y < $strip_y} continue
  set pin [expr {$kind eq "flop" ? "D" : ""}]
  if {$pin eq ""} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [[$iterm getMTerm] getName]
        break
      }
    }
  }
  set nearest ""
  set best ""
  foreach entry $drivers {
    lassign [lindex $entry 0] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest [lindex $entry 1]
    }
  }
  set iterm [$inst findITerm $pin]
  dict set touched [[$iterm getNet] getName] 1
  if {$kind ne "flop"} { unset_dont_touch [get_cells $name] }
  $iterm disconnect
  $iterm connect $nearest
  if {$kind ne "flop"} { set_dont_touch [get_cells $name] }
  dict set touched [$nearest getName] 1
  incr count
}

foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $trial_dir/congestion.rpt
# New wires start on M2, as in the tile. Rerouted on M1 beside the cells'
# pins, the same nets left 24 spacing violations on M5 and over 3,000 on M1
# at the router's last check.
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $trial_dir/drc.rpt \
  -verbose 1

set violations 0
if {[file exists $trial_dir/drc.rpt]} {
  set handle [open $trial_dir/drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
set handle [open $trial_dir/trial.rpt w]
puts $handle "spares connected at the centre: $count"
puts $handle "nets routed again: [dict size $touched]"
puts $handle "detailed routing violations: $violations"
close $handle
puts "spare trial: $count spares connected, [dict size $touched] nets routed again, $violations violations"
write_def $trial_dir/$design.def

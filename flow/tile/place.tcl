source flow/tile/settings.tcl
source flow/kit.tcl
source flow/checks.tcl
source flow/scan.tcl
source flow/vt.tcl
set_thread_count $threads

read_db $build_dir/floorplan/$design.odb
kit_read_liberty
kit_dont_use $slvt_allowed
read_constraints $sdc
kit_wires $signal_layers $clock_layers
set block [ord::get_db_block]
set report_dir $build_dir/place
file mkdir $report_dir

# FIRST PLACEMENT

global_placement -density $place_density -random_seed $place_seed

# SPARE CELLS

# Spare flops hang behind the tile's clock gate, the one gate on the clock
# pin's net, with the registers that a patch would join. On the ungated
# clock they had a branch of their own, which widened the tile's clock
# spread. They join the chains below.
source flow/spares.tcl
set tile_gates {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend tile_gates [$iterm getInst]
  }
}
if {[llength $tile_gates] != 1} {
  error "the clock pin reaches [llength $tile_gates] clock gates, not one"
}
set gated_clock [[[lindex $tile_gates 0] findITerm GCLK] getNet]
puts "spare flops on [$gated_clock getName], from [[lindex $tile_gates 0] getName]"

set spare_scopes [list [list c "" {} $spare_recipe $spare_rows $spare_seed_groups $spare_cover {} $spare_share]]
set scan_enable [[$block findBTerm scan_en] getNet]
spare_place $block $spare_scopes {} $scan_enable $gated_clock

# SCAN CHAINS

# Four chains of equal length, one for each lane column from west to east,
# each in a serpentine from its scan input on the north edge to its output
# on the south edge.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set flops [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $flops]
set per_chain [expr {int(ceil(double([llength $flops]) / $scan_chains))}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set ordered [scan_order $members [ord::microns_to_dbu $scan_band_height]]
  set length [scan_stitch $block "scan_in\[$chain\]" "scan_out\[$chain\]" $ordered]
  puts "scan chain $chain: $length flops"
}

# TIMING-DRIVEN PLACEMENT

global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed

estimate_parasitics -placement
repair_design -case_ports
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
check_macros $block R0

# GLOBAL ROUTE

set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -verbose -allow_congestion -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
global_connect

# REPORTS

report_worst_slack -max > $report_dir/worst_slack.rpt
report_wns > $report_dir/wns.rpt
report_tns > $report_dir/tns.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $report_dir/setup.rpt
report_design_area > $report_dir/area.rpt
report_worst_slack -max
report_wns
report_tns
report_design_area

write_db $report_dir/$design.odb
write_def $report_dir/$design.def
write_verilog $report_dir/$design.v

# CHECKS

check_supplies $block {VDD VSS}
check_constrained
vt_check $block $slvt_share_limit $report_dir/vt.rpt

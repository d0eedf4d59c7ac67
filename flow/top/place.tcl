source flow/top/settings.tcl
source flow/kit.tcl
source flow/checks.tcl
source flow/scan.tcl
source flow/vt.tcl
set_thread_count $threads

read_db $build_dir/floorplan/$design.odb
kit_read_liberty
read_liberty $tile_lib
kit_dont_use $slvt_allowed
read_constraints $sdc
kit_wires $signal_layers $clock_layers
set block [ord::get_db_block]
set report_dir $build_dir/place
file mkdir $report_dir

# FIRST PLACEMENT

global_placement -density $place_density -random_seed $place_seed

# SCAN CHAINS

# Eight chains of equal length on clk, split from west to east, and one on
# reg_clk. Each runs in a serpentine through its part of the strip, and its
# output buffer joins the port strip.
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  switch [scan_clock_port $inst] {
    clk { lappend core_flops $inst }
    reg_clk { lappend register_flops $inst }
    default { error "scan: no clock port reaches [$inst getName]" }
  }
}

set chains {}
set core_flops [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $core_flops]
set per_chain [expr {int(ceil(double([llength $core_flops]) / $core_scan_chains))}]
for {set chain 0} {$chain < $core_scan_chains} {incr chain} {
  lappend chains [expr {64 + $chain}] [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
}
lappend chains 72 $register_flops

set port_strip [$block findRegion port_strip]
foreach {port members} $chains {
  set ordered [scan_order $members [ord::microns_to_dbu $scan_band_height]]
  set length [scan_stitch $block "scan_in\[$port\]" "scan_out\[$port\]" $ordered]
  $port_strip addInst [$block findInst "scan_out_buffer_scan_out\[$port\]"]
  puts "scan chain $port: $length flops"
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

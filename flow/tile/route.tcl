source flow/tile/settings.tcl
source flow/kit.tcl
source flow/checks.tcl
source flow/vt.tcl
source flow/tile/common.tcl
set_thread_count $threads

read_db $build_dir/cts/$design.odb
read_corners
kit_dont_use $slvt_allowed
set ::clock_tree_built 1
read_constraints $sdc
port_hold_margins $hold_margin
kit_wires $signal_layers $clock_layers
set block [ord::get_db_block]
set report_dir $build_dir/route
file mkdir $report_dir

# GLOBAL ROUTE

set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $layer_adjustment
clear_route_markers $block
global_route -verbose -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES

clear_route_markers $block
global_route -start_incremental
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
check_route_overflow $block $report_dir/routability.rpt
estimate_parasitics -global_routing
report_corners $report_dir/slack_global.rpt

# FILL

place_fill
check_placement -verbose

# DETAILED ROUTE

detail_route $report_dir/drc.rpt

write_db $report_dir/$design.odb

# CHECKS

if {[file size $report_dir/drc.rpt] > 0} {
  error "the detailed route left violations, see $report_dir/drc.rpt"
}

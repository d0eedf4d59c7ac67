source flow/top/settings.tcl
source flow/kit.tcl
source flow/checks.tcl
source flow/vt.tcl
source flow/top/common.tcl
set_thread_count $threads

read_db $build_dir/cts/$design.odb
read_corners
kit_dont_use $slvt_allowed
set ::clock_tree_built 1
read_constraints $sdc
kit_wires $signal_layers $clock_layers
set block [ord::get_db_block]
set report_dir $build_dir/route
file mkdir $report_dir

# As in the clock tree stage, shift paths keep their hold repair and the
# scan enable's paths get the ten cycles of the shift mode.
time_scan_enable_as_shift

# GLOBAL ROUTE

foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
clear_route_markers $block
global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_corners $report_dir/slack_global_before.rpt

# REPAIR ON GLOBAL ROUTES

clear_route_markers $block
global_route -start_incremental
repair_design
# The setup repair changes the cells of failing paths alone. Sizing every
# cell together removed about a thousand buffers, most of them the hold
# buffers of the stage before, which the hold repair then put back twice
# over.
repair_timing -setup -setup_margin $setup_margin -few_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
check_route_overflow $block $report_dir/routability.rpt
estimate_parasitics -global_routing
report_corners $report_dir/slack_global.rpt
puts "worst slack, setup and hold at slow, then at fast: [worst_slacks]"

# FILL

place_fill
check_placement -verbose

# DETAILED ROUTE

detailed_route \
  -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $report_dir/drc.rpt \
  -verbose 1
check_antennas -report_file $report_dir/antenna.rpt

write_db $report_dir/$design.odb

source flow/tile/settings.tcl
source flow/kit.tcl
source flow/checks.tcl
source flow/tile/common.tcl
set_thread_count $threads

read_db $build_dir/route/$design.odb
read_corners
kit_dont_use $slvt_allowed
set ::clock_tree_built 1
read_constraints $sdc
port_hold_margins $eco_hold_margin
kit_wires $signal_layers $clock_layers
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers
set block [ord::get_db_block]
set report_dir $build_dir/eco
file mkdir $report_dir
file delete $report_dir/drc.rpt

# EXTRACTED TIMING

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report_dir/$design.spef
read_spef $report_dir/$design.spef
report_corners $report_dir/slack_before.rpt

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts [format "routed tile: setup %.1f ps, hold %.1f ps, limits %s" $setup $hold \
  [expr {[string trim $limits] eq "" ? "met" : "missed"}]]

# ECO ROUND

# A round runs only where the routed tile misses a margin, so that a clean
# layout reaches the final stage unchanged. On extracted wires the estimate's
# gap is gone, so the register, shift and bc_ paths are held to 1 ps, the
# most by which this extraction and the sign-off timer parted on hold, and
# the ports keep their 15 ps.
if {$setup < $eco_setup_margin || $hold < $eco_hold_margin || [string trim $limits] ne ""} {
  remove_fillers
  global_route -start_incremental
  repair_design -case_ports
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  global_route -end_incremental
  place_fill
  detail_route $report_dir/drc.rpt

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $report_dir/$design.spef
  read_spef $report_dir/$design.spef
  report_corners $report_dir/slack_after.rpt
  puts [format "after the round: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
}

write_db $report_dir/$design.odb

# CHECKS

check_placement -verbose
if {[file exists $report_dir/drc.rpt] && [file size $report_dir/drc.rpt] > 0} {
  error "the ECO route left violations, see $report_dir/drc.rpt"
}

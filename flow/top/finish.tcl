source flow/top/settings.tcl
source flow/kit.tcl
source flow/checks.tcl
source flow/vt.tcl
source flow/top/common.tcl
set_thread_count $threads

read_db $build_dir/eco/$design.odb
read_corners
set ::clock_tree_built 1
read_constraints $sdc
kit_wires $signal_layers $clock_layers
set block [ord::get_db_block]
set report_dir $build_dir/final
file mkdir $report_dir

# LAYOUT

# The database and the DEF are written before extraction, which drops the
# router's patches from the block.
write_db $report_dir/$design.odb
write_def $report_dir/$design.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $report_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER* DECAP*} $report_dir/${design}_power.v

# PARASITICS

# ASAP7 has one set of extraction rules, so the three files are one
# extraction under the name of each corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef $report_dir/${design}_$corner.spef
}
read_spef -corner slow $report_dir/${design}_ss.spef
read_spef -corner fast $report_dir/${design}_ff.spef

# REPORTS

report_corners $report_dir/slack.rpt
report_clock_groups $report_dir/arrival.rpt
report_clock_skew > $report_dir/skew.rpt
report_clock_skew -hold >> $report_dir/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_design_area > $report_dir/area.rpt
report_design_area
puts "worst slack, setup and hold at slow, then at fast: [worst_slacks]"

# CHECKS

check_placement -verbose
check_supplies $block {VDD VSS}
check_constrained
vt_check $block $slvt_share_limit $report_dir/vt.rpt

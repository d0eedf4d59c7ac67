source flow/$::env(ENDPOINT_LEVEL)/settings.tcl
source flow/kit.tcl
set_thread_count $threads

# One line for every setup endpoint of the placed layout at SS, with the
# clocks ideal and the wires estimated from the placement.
set layout $build_dir/place/$design.odb
if {[info exists ::env(ENDPOINT_DB)]} { set layout $::env(ENDPOINT_DB) }
read_db $layout
kit_read_liberty
if {$design eq "dds_top"} { read_liberty $tile_lib }
if {[info exists ::env(ENDPOINT_SDC)]} { set sdc $::env(ENDPOINT_SDC) }
read_sdc $sdc
kit_wires $signal_layers $clock_layers
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end > $::env(ENDPOINT_REPORT)

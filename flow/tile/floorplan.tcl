source flow/tile/settings.tcl
source flow/kit.tcl
source flow/checks.tcl
source flow/scan.tcl
source flow/vt.tcl
set_thread_count $threads

kit_read_lef
kit_read_liberty
kit_dont_use $slvt_allowed
read_verilog $netlist
link_design $design
read_constraints $sdc
set block [ord::get_db_block]

# OUTLINE AND ROWS

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# FLOPS, CLOCK GATE AND SCAN

puts "moved to LVT: [vt_sequential_to_lvt $block]"
set scan_enable [[$block findBTerm scan_en] getNet]
puts "scan flops: [scan_swap $block $scan_enable]"

# PINS

source flow/tile/pins.tcl

# TAPS

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# POWER GRID

source flow/tile/grid.tcl
check_supplies $block {VDD VSS}

file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/$design.odb
write_def $build_dir/floorplan/$design.def

source flow/top/settings.tcl
source flow/kit.tcl
source flow/checks.tcl
source flow/scan.tcl
source flow/vt.tcl
set_thread_count $threads

kit_read_lef
read_lef $tile_lef
kit_read_liberty
read_liberty $tile_lib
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

# TILES

# One row, all R0, in tile order from west to east, so that the samples
# leave in the serializer's order.
for {set tile 0} {$tile < $tile_count} {incr tile} {
  set inst [$block findInst u_tile_$tile]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu [expr {$tile_x0 + $tile * $tile_pitch}]] [ord::microns_to_dbu $tile_y]
  $inst setPlacementStatus FIRM
}
check_macros $block R0

# The channels between tiles take no cells, and nor do the row ends beside
# the outer tiles, where repair once strung a scan chain's buffers down the
# east edge, 60 um from any spare.
for {set channel 0} {$channel < $tile_count - 1} {incr channel} {
  set x0 [expr {$tile_x0 + $channel * $tile_pitch + $tile_width}]
  create_blockage -region [list $x0 $tile_y [expr {$x0 + $channel_width}] $strip_bottom]
}
set endcap_width [ord::dbu_to_microns [[[ord::get_db] findMaster $tap_master] getWidth]]
set west_x1 [expr {$tile_x0 - $macro_halo_x - $endcap_width}]
set east_x0 [expr {$tile_x0 + ($tile_count - 1) * $tile_pitch + $tile_width + $macro_halo_x + $endcap_width}]
create_blockage -region [list [expr {$core_left + $endcap_width}] $tile_y $west_x1 $strip_bottom]
create_blockage -region [list $east_x0 $tile_y [expr {$core_left + $core_width - $endcap_width}] $strip_bottom]

# FLOPS, CLOCK GATES AND SCAN

puts "moved to LVT: [vt_sequential_to_lvt $block]"
set scan_enable [[$block findBTerm scan_en] getNet]
puts "scan flops: [scan_swap $block $scan_enable]"

# PORT BUFFERS

# Every port that switches gets a buffer. The scan and test enables are
# held by case analysis, which the port buffering passes over. The sample
# outputs get a delay cell, because their budget's minimum of 0 counts from
# the mean arrival of the top's registers, which at FF lies about 45 ps after
# the tile registers that launch them. A buffer there took three hold
# buffers a bit, 1 mW in all, and the samples have over 400 ps of setup.
# Timing repair would size the delay cell back to a buffer, so it is kept.
buffer_ports -buffer_cell $port_buffer
foreach bterm [$block getBTerms] {
  if {[string match {sample\[*} [$bterm getName]]} {
    set buffer [[[$bterm getNet] getFirstOutput] getInst]
    $buffer swapMaster [[ord::get_db] findMaster $sample_port_buffer]
    $buffer setDoNotTouch 1
  }
}
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell $port_buffer -net [[$block findBTerm $port] getNet] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# PINS AND FENCES

source flow/top/pins.tcl
source flow/top/fences.tcl

# TAPS

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# POWER GRID

source flow/top/grid.tcl
check_supplies $block {VDD VSS}

# METAL REVISION

# Both tie cells of each revision bit stay, for a metal-only change. They
# are set dont_touch only now, since global_connect skips such cells.
set metal_ties [get_cells *u_metal_bit*]
if {[llength $metal_ties] != 16} {
  error "metal revision: [llength $metal_ties] tie cells, 16 expected"
}
set_dont_touch $metal_ties

file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/$design.odb
write_def $build_dir/floorplan/$design.def

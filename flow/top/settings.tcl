set design dds_top
set build_dir build/dds_top
set netlist $build_dir/synth/dds_top.v
set sdc constraints/dds_top.func.sdc
set tile_lef build/dds_tile/views/dds_tile.lef
set tile_lib build/dds_tile/views/dds_tile_ss.lib
set threads 8
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set slvt_allowed 0

# FLOORPLAN

# Sixteen tiles in one row, 4.32 um apart, with 5.184 um of rows at either
# end. Under the tiles runs a port-buffer strip of 3.24 um, above them the
# control strip of 21.6 um. Positions are multiples of 0.432 um across (site
# and M5 track) and of rows up, as are the tile's own sides.
set site asap7sc7p5t
set tile_count 16
set tile_lef_handle [open $tile_lef]
regexp {SIZE ([0-9.]+) BY ([0-9.]+)} [read $tile_lef_handle] -> tile_width tile_height
close $tile_lef_handle
set channel_width 4.32
set row_end_width 5.184
set port_strip_height 3.24
set control_strip_height 21.6
set core_left 1.296
set core_bottom 1.08
set core_width [expr {$tile_count * $tile_width + ($tile_count - 1) * $channel_width + 2 * $row_end_width}]
set core_height [expr {$port_strip_height + $tile_height + $control_strip_height}]
set die_width [expr {$core_width + 2 * $core_left}]
set die_height [expr {$core_height + 2 * $core_bottom}]
set tile_pitch [expr {$tile_width + $channel_width}]
set tile_x0 [expr {$core_left + $row_end_width}]
set tile_y [expr {$core_bottom + $port_strip_height}]
set strip_bottom [expr {$tile_y + $tile_height}]

# Stage B bank fences above each tile, and stage A at the centre above them.
set bank_height 3.24
set stage_a_width 43.2
set stage_a_height 3.24

# PINS

set pin_layer M5
set pin_size {0.024 0.288}
set pin_track_offset 0.012
set pin_track_pitch 0.048
set north_pin_pitch 16                  ;# tracks between control pins

# TAPS

set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo_x [expr {$channel_width / 2}]
set macro_halo_y 0.27                  ;# one row, so no rail touches a tile

# POWER GRID

set rail_width 0.018
set strap_m7_width 0.544
set strap_m7_pitch 10.8
set strap_m7_offset 2.0
set strap_m8_width 1.6
set strap_m8_pitch 21.6
set strap_m8_offset 4.0
set strap_m9_width 1.6
set strap_m9_pitch 43.2
set strap_m9_offset 8.0
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set supply_pin_layer M9

# PLACEMENT

set slvt_share_limit 28.0
set port_buffer BUFx2_ASAP7_75t_L
set core_scan_chains 8
set scan_band_height 2.7
set place_density 0.55
set place_seed 1

# GLOBAL ROUTE

set signal_layers M1-M7
set clock_layers M4-M7
set layer_adjustment 0.25

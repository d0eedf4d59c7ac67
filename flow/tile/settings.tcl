set design dds_tile

# The speed grade picks the build folder, the functional constraints and a
# settings file of its own, read last. A BUILD given to make on its command
# line reaches the layout through the environment.
set grade ""
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} { set grade _$::env(GRADE) }
set build_root build
if {[info exists ::env(BUILD)] && $::env(BUILD) ne ""} { set build_root $::env(BUILD) }
set build_dir $build_root/dds_tile$grade
set netlist $build_dir/synth/dds_tile.v
set sdc constraints/dds_tile$grade.func.sdc
set threads 8
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set slvt_allowed 0

# FLOORPLAN

# Core of 39.312 x 78.84 um (728 sites by 292 rows), 1:2 within 0.3%. The
# routed cells and taps fill 62.7% of it, and 62% is a floor for die cost.
# The next width down the top's 0.432 um grid (38.88 um) would need 64% at
# 1:2. The die adds two rows above and below and eight sites at each side,
# which keeps its width on that grid.
set site asap7sc7p5t
set core_width 39.312
set core_height 78.84
set core_left 0.432
set core_bottom 0.54
set die_width [expr {$core_width + 2 * $core_left}]
set die_height [expr {$core_height + 2 * $core_bottom}]

# PINS

set pin_layer M5
set pin_size {0.024 0.288}
set pin_track_offset 0.012
set pin_track_pitch 0.048
set north_pin_pitch 4                   ;# tracks between broadcast pins
set south_pin_pitch 8                   ;# tracks between sample pins

# TAPS

set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# POWER GRID

set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch 5.4
set strap_m5_offset 0.3
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_pitch 5.4
set strap_m6_offset 0.513
set supply_pin_layer M6

# PLACEMENT

set slvt_share_limit 28.0
set scan_chains 4
set scan_band_height 2.7                ;# ten rows
set place_density 0.65
set place_seed 1

# SPARE CELLS

# Clusters of twelve gates and flops with their tie cells, two each of
# inverters, buffers, NAND2 and NOR2. The seeds are the base arithmetic and
# three bands of each lane column, and more clusters go where a logic cell
# is left over 16 um from one, so that every logic cell has each kind within
# the 20 um reach. The cover alone gave 1.5% of the logic cells, so clusters
# are then added at the logic cell farthest from any cluster until the
# spare gates and flops reach 2% of the logic cells at placement.
set spare_reach 20
set spare_cover 16
set spare_share 2.0                     ;# percent of the logic cells
set spare_recipe {
  INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2
  AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 1
}
set spare_rows 2
set spare_seed_groups {
  {u_base.*} y 1
  {u_lane_0.*} y 3
  {u_lane_1.*} y 3
  {u_lane_2.*} y 3
  {u_lane_3.*} y 3
}

# REPAIR MARGINS

# Hold on the register, shift and bc_ paths covers the worst gap between the
# route stage's estimate and the extracted wires, over endpoints within 30 ps
# of hold, measured on release 1.4's routed tile (run 030): 5.0 ps at
# 1,000 MHz (bc_ inputs) and 6.3 ps at 1,250 MHz (shift paths). These paths
# read the same in the top's flat timing as in the tile alone, and the bc_
# inputs 39 ps better. The sample outputs, timed against the top's reference
# register, and the scan ports keep 15 ps. The ECO stage's extraction read
# setup 5.5 to 8.1 ps worse than the sign-off timer, so its setup margin of
# 10 ps sends any tile short of 15 ps at sign-off to a round.
set setup_margin 15
set hold_margin [dict get {{} 6 _1250 7} $grade]
set port_hold_margin 15
set eco_setup_margin 10
set eco_hold_margin 1

# GLOBAL ROUTE

set signal_layers M1-M6
set clock_layers M4-M6
set layer_adjustment 0.25

# SPEED GRADE

if {$grade ne "" && [file exists flow/tile/settings$grade.tcl]} {
  source flow/tile/settings$grade.tcl
}

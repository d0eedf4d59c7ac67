set design dds_top

# The speed grade picks the build folders of both levels, the functional
# constraints and a settings file of its own, read last.
set grade ""
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} { set grade _$::env(GRADE) }
set build_dir build/dds_top$grade
set netlist $build_dir/synth/dds_top.v
set sdc constraints/dds_top$grade.func.sdc
set tile_lef build/dds_tile$grade/views/dds_tile.lef
set tile_lib build/dds_tile$grade/views/dds_tile_ss.lib
set tile_lib_fast build/dds_tile$grade/views/dds_tile_ff.lib
set threads 8
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set slvt_allowed 0

# FLOORPLAN

# Sixteen tiles in one row, 4.32 um apart, with 5.184 um of rows at either
# end. Under the tiles runs a port-buffer strip of 3.24 um, above them the
# control strip of 24.84 um. Positions are multiples of 0.432 um across (site
# and M5 track) and of rows up, as are the tile's own sides. The strip grew
# from 21.6 um once the profile bank's gated trees joined the control logic
# at its centre, where global routing ran short of horizontal tracks.
set site asap7sc7p5t
set tile_count 16
set tile_lef_handle [open $tile_lef]
regexp {SIZE ([0-9.]+) BY ([0-9.]+)} [read $tile_lef_handle] -> tile_width tile_height
close $tile_lef_handle
set channel_width 4.32
set row_end_width 5.184
set port_strip_height 3.24
set control_strip_height 24.84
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
# Two rows above the tiles stay without rows, rails and cells, so that the
# wires into the tiles' north pins pass under the M7 straps' via stacks. The
# fences are 16 rows tall: at 12 rows the trunk's 164 bits, running along the
# banks to their flops, left the bank band and stage A short of horizontal
# tracks in global routing.
set pin_escape_height 0.54
set bank_height 4.32
set stage_a_width 43.2
set stage_a_height 4.32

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
set macro_halo_y $pin_escape_height

# POWER GRID

# With the 16 tiles drawing 7.2 mW each, straps of 1.6 um on M8 every
# 21.6 um and on M9, and M7 every 10.8 um, dropped 2.5% on VDD and 3.1% on
# VSS, over the top's 2.5%. M8 and M9 now take their widest straps (2 um),
# and M8 is twice as dense.
set rail_width 0.018
set strap_m7_width 0.544
set strap_m7_pitch 10.8
set strap_m7_offset 2.0
set strap_m8_width 2.0
set strap_m8_pitch 10.8
set strap_m8_offset 1.0
# M9 runs under the bump columns of the supply pattern: 16 um bumps at a
# 50 um pitch in two rows, VDD and VSS alternating along each row and between
# them, so every column holds one bump of each rail. The 15 columns are
# centred on the die, and the rows sit 25 um either side of its middle. Each
# column has a VSS strap west of its centre and a VDD strap east of it, both
# under both bumps, and each bump feeds the strap of its own rail.
set bump_pitch 50.0
set bump_size 16.0
set bump_columns 15
set bump_first_x [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_rows_y [list [expr {$die_height / 2 - $bump_pitch / 2}] [expr {$die_height / 2 + $bump_pitch / 2}]]
set strap_m9_width 2.0
set strap_m9_pitch $bump_pitch
set strap_m9_centres {VSS -3.0 VDD 3.0}   ;# from the column's centre
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set supply_pin_layer M9

# PLACEMENT

set slvt_share_limit 28.0
set port_buffer BUFx2_ASAP7_75t_L
set sample_port_buffer HB3xp67_ASAP7_75t_L
set core_scan_chains 8
set scan_band_height 2.7
set place_density 0.35                  ;# the strip away from the centre is nearly empty
set place_seed 1
set port_flops {trig_in u_ramp_ctrl.trig_sample* sync_in u_ramp_ctrl.sync_sample*}

# SPARE CELLS

# About 2% of the logic cells. In the control strip, clusters of twelve
# gates and flops with their tie cells, two each of the kinds that a patch
# uses most (ECO 1's cone of 12 gates took 5 NAND2, and with one a cluster
# the 1,250 MHz top had only 4 within the reach). They are seeded at the
# register interface, the command interface, the ramp controller, the
# accumulators, stage A, four parts of the profile bank and eight pairs of
# stage B banks, and more go where a logic cell is left over 28 um from one,
# for the 40 um reach. The control strip's cells move further than the
# tile's between this first placement and the route (up to 13 um at the
# strip's north edge). The register interface's cluster has its flops on
# reg_clk. The port-buffer strip gets small clusters of inverters, buffers,
# NAND2 and NOR2, seeded at twelve equal parts of its buffers, about 60 um
# apart. No cluster touches an M7 strap column or its via stacks.
set spare_reach 40
set spare_cover 28
set spare_recipe {
  INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2
  AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 1
}
set spare_register_recipe {SDFHx1_ASAP7_75t_L 3}
set spare_rows 4
set spare_seed_groups {
  {u_reg_if.*} x 1
  {u_cmd_if.*} x 1
  {u_ramp_ctrl.*} x 1
  {u_accum.*} x 1
  {u_bc_pipe.u_stage_a.*} x 1
  {u_profile_bank.*} x 4
  {u_bc_pipe.u_stage_b_*} x 8
}
set spare_port_recipe {INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 1}
set spare_port_rows 1
set spare_port_seed_groups {{@port_strip} x 12}
set spare_strap_margin 0.3

# CLOCK TREE

# The trunk runs along the strip from a root buffer at its centre through one
# buffer in each half to one tap over each group of four tiles. The taps sit
# in the channel column between the group's second and third tile, just
# above the banks, and the trunk runs four rows above stage A.
set tiles_per_tap 4
set trunk_root_cell BUFx16f_ASAP7_75t_L
set trunk_cell BUFx12f_ASAP7_75t_L
set tap_cells {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set tree_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set tree_max_slew 45
set tree_max_skew 20
# Leaf clusters as in the tile, up to 32 registers a buffer. Behind a gate
# whose registers lie within 60 um along the strip, the leaves are built by
# the flow.
set tree_cluster_size 32
set gate_leaf_cell BUFx12_ASAP7_75t_L
set gate_leaf_span 60
set gate_leaf_driver ICGx4_ASAP7_75t_L
set balance_cell BUFx4_ASAP7_75t_L
set balance_step 15                     ;# ps, one balance buffer at SS
set tap_tile_cell BUFx12_ASAP7_75t_L
set chain_cell BUFx4_ASAP7_75t_L
set chain_stages 3                      ;# at first, set by the balance after the tree
set chain_last_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set branch_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set setup_margin 25                      ;# the extraction read setup up to 10 ps worse than global routes
set hold_margin 5
# The ECO stage works on extracted wires, where the estimates' gap is gone.
# Its extraction read setup 6.9 ps better than the sign-off timer at
# 1,250 MHz in run 030, so a top short of 15 ps at sign-off takes a round
# below 22 ps here, and hold 2.1 ps better, so hold is held to 3 ps.
set eco_setup_margin 22
set eco_hold_margin 3
set port_hold_ports {trig_in sync_in}

# GLOBAL ROUTE

# M2 keeps a quarter of its tracks back for pin access. Above it less is
# held back, since the straps' via stacks at every rail already take their
# tracks out of the capacity, and the overflow of the centre lay in the
# columns of those stacks.
set signal_layers M1-M7
# The detailed route starts on M2, as in the tile: router wires on M1 widen
# the cells' M1 beside their V0 cuts, which the deck flags (V0.M1.AUX.3, two
# markers at 1,250 MHz in run 032). Pins on M1 are still reached from M2.
set route_bottom_layer M2
set clock_layers M4-M7
set layer_adjustments {M2 0.25 M3-M7 0.15}

# SPEED GRADE

if {$grade ne "" && [file exists flow/top/settings$grade.tcl]} {
  source flow/top/settings$grade.tcl
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID

# Rails on M1 and M2 in the strips, straps on M7 over the whole die and on
# M8 and M9 above them. The M9 straps are the top's supply pins. The cut
# pitches keep the V6 and V8 arrays at the deck's spacing.
define_pdn_grid -name top_grid -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid top_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top_grid -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch -offset $strap_m7_offset
add_pdn_stripe -grid top_grid -layer M8 -width $strap_m8_width -pitch $strap_m8_pitch -offset $strap_m8_offset
foreach {net centre} $strap_m9_centres {
  add_pdn_stripe -grid top_grid -layer M9 -width $strap_m9_width -pitch $strap_m9_pitch -nets $net \
    -offset [expr {$bump_first_x + $centre - $core_left}]
}

add_pdn_connect -grid top_grid -layers {M1 M2}
# The stacks from the M7 straps down to the rails put their M3 to M6 pads on
# the routing tracks. Off the tracks each pad took two horizontal tracks, and
# in the strap columns at the strip's centre global routing ran one or two
# tracks short.
add_pdn_connect -grid top_grid -layers {M2 M7} -cut_pitch $cut_pitch_m6_m7 -ongrid {M3 M4 M5 M6}
add_pdn_connect -grid top_grid -layers {M7 M8}
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# TILES

# Each tile's M6 straps, its supply pins, join the M7 straps that cross it.
define_pdn_grid -name tile_grid -voltage_domains CORE -macro -cells dds_tile -grid_over_boundary
add_pdn_connect -grid tile_grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen

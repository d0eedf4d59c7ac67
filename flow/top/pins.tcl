proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "${name}\[$bit\]" }
  return $bits
}

proc nearest_track_x {x} {
  global pin_track_offset pin_track_pitch
  return [expr {$pin_track_offset + round(($x - $pin_track_offset) / $pin_track_pitch) * $pin_track_pitch}]
}

# The free north track nearest to x, at least two tracks from any pin there.
set north_tracks {}
proc north_track_x {x} {
  global pin_track_offset pin_track_pitch north_tracks
  set wanted [expr {round(($x - $pin_track_offset) / $pin_track_pitch)}]
  for {set step 0} {1} {incr step} {
    foreach track [list [expr {$wanted + $step}] [expr {$wanted - $step}]] {
      set taken 0
      foreach near [list [expr {$track - 1}] $track [expr {$track + 1}]] {
        if {[dict exists $north_tracks $near]} { set taken 1 }
      }
      if {!$taken} {
        dict set north_tracks $track 1
        return [expr {$pin_track_offset + $track * $pin_track_pitch}]
      }
    }
  }
}

# Centre of a tile pin, in the top's coordinates.
proc tile_pin_x {tile pin} {
  set inst [[ord::get_db_block] findInst "u_tile_$tile"]
  set box [[[$inst getMaster] findMTerm $pin] getBBox]
  set origin_x [lindex [$inst getOrigin] 0]
  return [expr {[ord::dbu_to_microns [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]]}]
}

proc channel_x {channel} {
  global tile_x0 tile_pitch tile_width channel_width
  return [expr {$tile_x0 + $channel * $tile_pitch + $tile_width + $channel_width / 2}]
}

set north_y [expr {$die_height - [lindex $pin_size 1] / 2}]
set south_y [expr {[lindex $pin_size 1] / 2}]

# NORTH EDGE: CONTROL GROUP

# The register port lies west of clk and the command stream and trigger
# east of it, all over the control group at the centre of the strip.
set control [concat \
  {reg_clk reg_rst_n reg_req reg_write reg_ack} \
  [bus_bits reg_addr 0 7] [bus_bits reg_wdata 0 31] [bus_bits reg_rdata 0 31] \
  {scan_in[72] scan_en test_mode rst_n clk trig_in sync_in cmd_ready cmd_valid cmd_sop cmd_eop cmd_sync} \
  [bus_bits cmd_data 0 31] [bus_bits cmd_bsn 0 15]]

set centre_x [expr {$die_width / 2}]
set clock_slot [lsearch $control clk]
set slot 0
foreach pin $control {
  set x [north_track_x [expr {$centre_x + ($slot - $clock_slot) * $north_pin_pitch * $pin_track_pitch}]]
  place_pin -pin_name $pin -layer $pin_layer -location [list $x $north_y] -pin_size $pin_size
  incr slot
}

# NORTH EDGE: SCAN INPUTS

# Each tile chain enters straight above its own tile input, and each of the
# top's eight core chains above its eighth of the strip.
for {set tile 0} {$tile < $tile_count} {incr tile} {
  for {set chain 0} {$chain < 4} {incr chain} {
    set x [north_track_x [tile_pin_x $tile "scan_in\[$chain\]"]]
    place_pin -pin_name "scan_in\[[expr {4 * $tile + $chain}]\]" -layer $pin_layer \
      -location [list $x $north_y] -pin_size $pin_size
  }
}
for {set chain 0} {$chain < $core_scan_chains} {incr chain} {
  set x [north_track_x [expr {$core_left + ($chain + 0.5) * $core_width / $core_scan_chains}]]
  place_pin -pin_name "scan_in\[[expr {64 + $chain}]\]" -layer $pin_layer \
    -location [list $x $north_y] -pin_size $pin_size
}

# SOUTH EDGE

# Every sample and tile scan output leaves straight below its tile pin, in
# the serializer's order from west to east. The top's own chains leave
# under channels.
for {set tile 0} {$tile < $tile_count} {incr tile} {
  for {set bit 0} {$bit < 64} {incr bit} {
    set x [tile_pin_x $tile "sample\[$bit\]"]
    place_pin -pin_name "sample\[[expr {64 * $tile + $bit}]\]" -layer $pin_layer \
      -location [list $x $south_y] -pin_size $pin_size
  }
  for {set chain 0} {$chain < 4} {incr chain} {
    set x [tile_pin_x $tile "scan_out\[$chain\]"]
    place_pin -pin_name "scan_out\[[expr {4 * $tile + $chain}]\]" -layer $pin_layer \
      -location [list $x $south_y] -pin_size $pin_size
  }
}
for {set chain 0} {$chain < $core_scan_chains} {incr chain} {
  set x [nearest_track_x [channel_x [expr {2 * $chain}]]]
  place_pin -pin_name "scan_out\[[expr {64 + $chain}]\]" -layer $pin_layer \
    -location [list $x $south_y] -pin_size $pin_size
}
place_pin -pin_name "scan_out\[72\]" -layer $pin_layer \
  -location [list [nearest_track_x [channel_x 7]] $south_y] -pin_size $pin_size

# CHECK

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

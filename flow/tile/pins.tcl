proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "${name}\[$bit\]" }
  return $bits
}

proc track_x {track} {
  global pin_track_offset pin_track_pitch
  return [expr {$pin_track_offset + $track * $pin_track_pitch}]
}

proc nearest_track {x} {
  global pin_track_offset pin_track_pitch
  return [expr {round(($x - $pin_track_offset) / $pin_track_pitch)}]
}

# NORTH EDGE

# The three 48-bit words run interleaved by bit, so that each column of the
# base adders finds its operands together. Control pins and clk sit at the
# centre beside the clock gate.
set west_words {}
set east_words {}
for {set bit 0} {$bit < 48} {incr bit} {
  set triple [list "bc_phase\[$bit\]" "bc_freq\[$bit\]" "bc_rate\[$bit\]"]
  if {$bit < 24} { lappend west_words {*}$triple } else { lappend east_words {*}$triple }
}
set north [concat \
  $west_words \
  [bus_bits bc_amp 0 7] \
  [bus_bits tile_index 0 3] \
  {bc_mute bc_phase_reset bc_enable rst_n clk scan_en test_mode} \
  [bus_bits bc_amp 8 15] \
  $east_words]

set north_y [expr {$die_height - [lindex $pin_size 1] / 2}]
set centre_track [nearest_track [expr {$die_width / 2}]]
set clock_slot [lsearch $north clk]
set slot 0
foreach pin $north {
  set track [expr {$centre_track + ($slot - $clock_slot) * $north_pin_pitch}]
  place_pin -pin_name $pin -layer $pin_layer -location [list [track_x $track] $north_y] -pin_size $pin_size
  incr slot
}

# Each scan input sits above its chain, between two broadcast pins.
set lane_width [expr {$core_width / 4}]
for {set chain 0} {$chain < 4} {incr chain} {
  set x [expr {$core_left + ($chain + 0.5) * $lane_width}]
  set step [expr {round(double([nearest_track $x] - $centre_track) / $north_pin_pitch)}]
  set track [expr {$centre_track + $step * $north_pin_pitch + $north_pin_pitch / 2}]
  place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer -location [list [track_x $track] $north_y] -pin_size $pin_size
}

# SOUTH EDGE

# Lane j drives sample[16j+15:16j] from under its own column, lane 0 west and
# bit 0 first, as the serializer takes them. The lane's scan output follows.
set south_y [expr {[lindex $pin_size 1] / 2}]
for {set lane 0} {$lane < 4} {incr lane} {
  set pins [concat [bus_bits sample [expr {16 * $lane}] [expr {16 * $lane + 15}]] [list "scan_out\[$lane\]"]]
  set centre [expr {$core_left + ($lane + 0.5) * $lane_width}]
  set first_track [expr {[nearest_track $centre] - ([llength $pins] / 2) * $south_pin_pitch}]
  set slot 0
  foreach pin $pins {
    set track [expr {$first_track + $slot * $south_pin_pitch}]
    place_pin -pin_name $pin -layer $pin_layer -location [list [track_x $track] $south_y] -pin_size $pin_size
    incr slot
  }
}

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

# Each buffer clkbuf_NAME drives the net clknet_NAME. A net never shares an
# instance's name, since a parasitics file would then read its nodes as pins.
proc trunk_buffer {block name master_name x y input_net} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master clkbuf_$name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# LOADS BY GROUP

# Each group of four tiles takes its tiles' clock pins, the stage B banks
# above them and the spare flops over them. Stage A, the control units and
# the clock gates of the profile bank stay on the centre branch.
set clock_net [[$block findBTerm clk] getNet]
set group_loads {}
set centre_loads {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set name [[$iterm getInst] getName]
  if {[regexp {^u_tile_(\d+)$} $name -> tile] || [regexp {^u_bc_pipe\.u_stage_b_(\d+)\.} $name -> tile]} {
    dict lappend group_loads [expr {$tile / $tiles_per_tap}] $iterm
  } elseif {[string match spare_* $name]} {
    dict lappend group_loads [spare_tap [$iterm getInst]] $iterm
  } else {
    lappend centre_loads $iterm
  }
}
set group_count [expr {$tile_count / $tiles_per_tap}]
if {[dict size $group_loads] != $group_count} {
  error "clock trunk: loads found for [dict size $group_loads] of $group_count groups"
}

# TRUNK

# The root sits at the strip's centre above stage A. Each half of the trunk
# has one buffer midway between the two taps that it feeds, so every tap is
# two equal wires from the root.
set trunk_y [expr {$strip_bottom + $pin_escape_height + $bank_height + $stage_a_height + 1.08}]
set tap_y [expr {$strip_bottom + $pin_escape_height + $bank_height + 0.27}]
set centre_x [expr {$die_width / 2}]
set tap_x {}
for {set group 0} {$group < $group_count} {incr group} {
  set channel [expr {$group * $tiles_per_tap + $tiles_per_tap / 2 - 1}]
  lappend tap_x [expr {$tile_x0 + $channel * $tile_pitch + $tile_width + $channel_width / 2}]
}

set root_net [trunk_buffer $block trunk_root $trunk_root_cell $centre_x $trunk_y $clock_net]
foreach iterm $centre_loads {
  $iterm disconnect
}
set tree_nets {}
for {set half 0} {$half < 2} {incr half} {
  set first [lindex $tap_x [expr {2 * $half}]]
  set second [lindex $tap_x [expr {2 * $half + 1}]]
  set middle_net [trunk_buffer $block trunk_$half $trunk_cell [expr {($first + $second) / 2}] $trunk_y $root_net]
  foreach group [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set tap_net [trunk_buffer $block tap_$group $trunk_cell [lindex $tap_x $group] $tap_y $middle_net]
    foreach iterm [dict get $group_loads $group] {
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend tree_nets [$tap_net getName]
  }
}

# The centre branch starts next to the root. Its ungated registers and the
# profile bank's clock gates get a buffer each, so that the gated clocks can
# be padded apart from the rest once the trees are built.
set centre_net [trunk_buffer $block centre $trunk_cell $centre_x [expr {$trunk_y + 0.54}] $root_net]
set ungated_net [trunk_buffer $block ungated $trunk_cell $centre_x [expr {$trunk_y + 1.08}] $centre_net]
set gate_x {}
set gate_y {}
foreach iterm $centre_loads {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lassign [[$iterm getInst] getLocation] x y
    lappend gate_x [ord::dbu_to_microns $x]
    lappend gate_y [ord::dbu_to_microns $y]
  }
}
set gates_net [trunk_buffer $block gates $trunk_cell \
  [expr {[tcl::mathop::+ {*}$gate_x] / [llength $gate_x]}] [expr {[tcl::mathop::+ {*}$gate_y] / [llength $gate_y]}] \
  $centre_net]
foreach iterm $centre_loads {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    $iterm connect $gates_net
  } else {
    $iterm connect $ungated_net
  }
}
lappend tree_nets [$ungated_net getName]

global_connect
foreach name {trunk_root trunk_0 trunk_1 tap_0 tap_1 tap_2 tap_3 centre ungated gates} {
  set_dont_touch [get_cells clkbuf_$name]
}
puts "clock trunk: [llength $tree_nets] branches, [llength $centre_loads] loads at the centre"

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

# TAP BRANCHES

# Below each tap the tiles take two buffers, each midway between two tile
# clock pins in the tap's row. The banks' registers and the spare flops hang on a delay chain
# at the tap, which brings them to the tile registers' arrival once a tap in
# place of a chain per leaf. The tree builder then balances the chain's last
# net alone. Each bank gate takes its clock from the chain one stage ahead,
# since the gate adds about one stage, through a branch buffer of its own at
# the chain, so that no gate pin or its wire loads a net that the chain
# shares. The chain's length and the gates' taps are set once the trees are
# built. Returns the chain's last net.
proc tap_branches {block group tap_net x y loads} {
  global tap_tile_cell chain_cell chain_stages tap_chains
  set tiles {}
  set gates {}
  set registers {}
  foreach iterm $loads {
    $iterm disconnect
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      lassign [$iterm getAvgXY] found pin_x
      lappend tiles [list [ord::dbu_to_microns $pin_x] $iterm]
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates $iterm
    } else {
      lappend registers $iterm
    }
  }
  set index 0
  foreach {first second} [lsort -real -index 0 $tiles] {
    set tile_net [trunk_buffer $block tiles_${group}_$index $tap_tile_cell \
      [expr {([lindex $first 0] + [lindex $second 0]) / 2}] $y $tap_net]
    [lindex $first 1] connect $tile_net
    [lindex $second 1] connect $tile_net
    incr index
  }
  set net $tap_net
  set stages {}
  for {set stage 0} {$stage < $chain_stages} {incr stage} {
    set net [trunk_buffer $block chain_${group}_$stage $chain_cell $x $y $net]
    lappend stages clkbuf_chain_${group}_$stage
  }
  dict set tap_chains $group $stages
  foreach iterm $registers {
    $iterm connect $net
  }
  set ahead [[[$block findInst [lindex $stages end]] findITerm A] getNet]
  foreach iterm $gates {
    if {![regexp {u_stage_b_(\d+)\.} [[$iterm getInst] getName] -> bank]} {
      error "clock trunk: [[$iterm getInst] getName] is no bank gate"
    }
    $iterm connect [trunk_buffer $block branch_$bank $chain_cell $x $y $ahead]
  }
  return [$net getName]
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
    lappend tree_nets [tap_branches $block $group $tap_net [lindex $tap_x $group] $tap_y \
      [dict get $group_loads $group]]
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

source flow/top/settings.tcl
source flow/kit.tcl
source flow/checks.tcl
source flow/vt.tcl
source flow/top/common.tcl
source flow/spares.tcl
set_thread_count $threads

read_db $build_dir/place/$design.odb
read_corners
kit_dont_use $slvt_allowed
read_constraints $sdc
kit_wires $signal_layers $clock_layers
set block [ord::get_db_block]
set report_dir $build_dir/cts
file mkdir $report_dir

# CLOCK TRUNK

source flow/top/trunk.tcl
detailed_placement

# GATE LEAVES

# Behind a clock gate whose registers lie within gate_leaf_span along the
# strip (each stage B bank, stage A, each FIFO entry of the command
# interface), the registers are cut into clusters of at most
# tree_cluster_size, halving along the longer side of their box, and each
# cluster gets one leaf buffer at its centre, inside the bank's fence for a
# bank. Built by the tree builder, these clusters held about ten registers.
# The gate's cell is sized up to drive its leaves, whose inputs gave the
# smallest cell a slew of 100 ps. Such a gate then sits on its tap's or the
# centre's tree like a register, and the tree builder counts the time behind
# it when it balances. Left to trees of their own, the banks' gated registers
# came 40 ps early at FF against their neighbours, and the shift paths
# between them took 2,500 hold buffers. The staging words and the profile
# bank's entries spread over 300 um of the strip, so their gates keep trees
# of their own on the centre's gate branch, which are padded apart below.
proc leaf_clusters {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sinks [lsort -integer -index $axis $sinks]
  set parts [expr {([llength $sinks] + $size - 1) / $size}]
  set cut [expr {[llength $sinks] * ($parts / 2) / $parts}]
  return [concat [leaf_clusters [lrange $sinks 0 [expr {$cut - 1}]] $size] \
    [leaf_clusters [lrange $sinks $cut end] $size]]
}

set gate_leaves 0
set leaf_gates 0
set ungated_net [$block findNet clknet_ungated]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
  if {$span > $gate_leaf_span} {
    lappend tree_nets [$gated_net getName]
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $gate_leaf_driver]
  set region NULL
  if {[regexp {^u_bc_pipe\.u_stage_b_(\d+)\.} [$inst getName] -> bank]} {
    set region [$block findRegion bank_$bank]
  } else {
    set clock_iterm [$inst findITerm CLK]
    $clock_iterm disconnect
    $clock_iterm connect $ungated_net
  }
  set cluster_index 0
  foreach members [leaf_clusters $sinks $tree_cluster_size] {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [ord::dbu_to_microns [expr {$sum_x / [llength $members]}]]
    set centre_y [ord::dbu_to_microns [expr {$sum_y / [llength $members]}]]
    set name gate_${leaf_gates}_$cluster_index
    set leaf_net [trunk_buffer $block $name $gate_leaf_cell $centre_x $centre_y $gated_net]
    if {$region ne "NULL"} {
      $region addInst [$block findInst clkbuf_$name]
    }
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    incr cluster_index
    incr gate_leaves
  }
  incr leaf_gates
}
global_connect
detailed_placement
puts "gate leaves: $gate_leaves leaf buffers behind $leaf_gates clock gates"

# CLOCK TREES

# Each tap's banks get a tree on the last net of the tap's chain, which is
# set against the tile registers below. The centre's gated clocks and
# reg_clk get trees of their own. The trees are estimated on M5 (19 ohm/um), where
# their trunks are routed, and not with the platform's 51 ohm/um for clock
# wires. Only their roots get double spacing: the nine trees of the centre
# overlap, and with spacing on half their levels they overflowed its
# horizontal tracks.
lappend tree_nets [[[$block findBTerm reg_clk] getNet] getName]

set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -apply_ndr root_only \
  -root_buf [lindex $tree_cells end] \
  -buf_list $tree_cells \
  -max_skew $tree_max_skew \
  -max_slew $tree_max_slew
report_cts -out_file $report_dir/cts.rpt
detailed_placement

# TAPS

balance_taps placement
detailed_placement

# BALANCE

# The centre's tree is shallower than a tap's, and each gated tree of the
# profile bank sits one gate deeper. The centre's ungated registers are padded
# with buffers at their branch's root, and each gate at its clock pin, until
# their registers arrive with the banks, which the trees above have matched
# to the tile registers at the slow corner. Every gate is padded on its own,
# since the gates' trees differ by up to 30 ps, and shift paths run between
# them.
proc branch_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[$net getName] eq "clknet_ungated"} {
      return ungated
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

proc mean_arrival {pins {scene slow}} {
  set values {}
  foreach pin $pins {
    set arrival [clock_arrival $pin $scene]
    if {$arrival ne ""} { lappend values $arrival }
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc branch_loads {block branch} {
  if {$branch ne "ungated"} {
    return [get_pins $branch/CLK]
  }
  set loads {}
  foreach iterm [[$block findNet clknet_ungated] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

set branch_pins {}
set bank_pins {}
set bank_gate_pins {}
set sample 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [get_pins [$inst getName]/CLK]
  set branch [branch_of $inst]
  if {[regexp {^u_bc_pipe\.u_stage_b_(\d+)\.} [$inst getName] -> bank]} {
    if {$branch ne ""} {
      dict lappend bank_gate_pins $branch $pin
    } elseif {[incr sample] % 4 == 0} {
      lappend bank_pins $pin
    }
  } elseif {$branch ne ""} {
    dict lappend branch_pins $branch $pin
  }
}

# TAP CHAINS

# A tile's registers arrive later than its clock pin by the clock tree path
# of the tile's view, at the pin's slew.
proc view_insertion {library} {
  set handle [open $library]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} \
      $text -> template values]} {
    error "$library: no clock tree path"
  }
  set at [string first "lu_table_template($template)" $text]
  if {$at < 0 || ![regexp {index_1\("([^"]+)"\)} [string range $text $at end] -> slews]} {
    error "$library: no template $template"
  }
  return [list [split $slews ,] [split $values ,]]
}

proc interpolate {table x} {
  lassign $table xs ys
  set last [expr {[llength $xs] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $xs [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $xs $i]
  set x1 [lindex $xs [expr {$i + 1}]]
  set y0 [lindex $ys $i]
  set y1 [lindex $ys [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

set insertion [dict create slow [view_insertion $tile_lib] fast [view_insertion $tile_lib_fast]]

proc tile_registers_arrival {group scene} {
  global insertion tiles_per_tap
  set values {}
  for {set tile [expr {$group * $tiles_per_tap}]} {$tile < ($group + 1) * $tiles_per_tap} {incr tile} {
    set pin [get_pins u_tile_$tile/clk]
    set slew [get_property $pin slew_max_rise]
    lappend values [expr {[clock_arrival $pin $scene] + [interpolate [dict get $insertion $scene] $slew]}]
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc chain_add {block group} {
  global tap_chains chain_cell
  set stages [dict get $tap_chains $group]
  set head [$block findInst [lindex $stages 0]]
  lassign [$head getLocation] x y
  set name chain_${group}_head_[incr ::chain_serial]
  set net [trunk_buffer $block $name $chain_cell [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [[$head findITerm A] getNet]]
  [$head findITerm A] disconnect
  [$head findITerm A] connect $net
  dict set tap_chains $group [linsert $stages 0 clkbuf_$name]
}

proc chain_remove {block group} {
  global tap_chains
  set stages [dict get $tap_chains $group]
  if {[llength $stages] < 2} {
    return 0
  }
  set head [$block findInst [lindex $stages 0]]
  set input [[$head findITerm A] getNet]
  set output [[$head findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $head
  odb::dbNet_destroy $output
  dict set tap_chains $group [lrange $stages 1 end]
  return 1
}

# The nets along a tap's chain, from the tap to the banks' tree.
proc chain_nets {block group} {
  global tap_chains
  set stages [dict get $tap_chains $group]
  set nets [list [[[$block findInst [lindex $stages 0]] findITerm A] getNet]]
  foreach stage $stages {
    lappend nets [[[$block findInst $stage] findITerm Y] getNet]
  }
  return $nets
}

# The chain is lengthened or shortened at its head until the banks' ungated
# registers land within half a step of the tile registers at SS.
proc balance_chain {block group pins} {
  global balance_step
  for {set round 0} {$round < 16} {incr round} {
    estimate_parasitics -placement
    set target [tile_registers_arrival $group slow]
    set mean [mean_arrival $pins]
    if {$target - $mean > $balance_step / 2} {
      chain_add $block $group
    } elseif {$mean - $target <= $balance_step / 2 || ![chain_remove $block $group]} {
      break
    }
  }
  return [list $mean $target]
}

# A bank gate's branch buffer takes the net along the chain at which the
# gate's registers land nearest the banks' ungated ones. Past the chain's
# last net an early gate is padded below its branch buffer. The branch
# buffer's size, which drives the wire to the gate, then trims the rest.
proc balance_gate {block group gate gate_pins bank_pins} {
  global balance_step balance_cell branch_cells
  set buffer [[[[[$block findInst $gate] findITerm CLK] getNet] getFirstOutput] getInst]
  while {![string match clkbuf_branch_* [$buffer getName]]} {
    set buffer [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
  }
  set input [$buffer findITerm A]
  set best_net ""
  foreach net [chain_nets $block $group] {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set gap [expr {[mean_arrival $gate_pins] - [mean_arrival $bank_pins]}]
    if {$best_net eq "" || abs($gap) < abs($best_gap)} {
      set best_net $net
      set best_gap $gap
    }
  }
  $input disconnect
  $input connect $best_net
  set padding 0
  while {-$best_gap > $balance_step / 2 && $best_net eq [lindex [chain_nets $block $group] end]} {
    lassign [$buffer getLocation] x y
    set_dont_touch [insert_buffer -buffer_cell $balance_cell -load_pins [get_pins $gate/CLK] \
      -buffer_name clkbuf_balance -net_name clknet_balance \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    incr padding
    estimate_parasitics -placement
    set best_gap [expr {[mean_arrival $gate_pins] - [mean_arrival $bank_pins]}]
  }
  set best_cell ""
  foreach cell $branch_cells {
    replace_cell [get_cells [$buffer getName]] $cell
    estimate_parasitics -placement
    set gap [expr {[mean_arrival $gate_pins] - [mean_arrival $bank_pins]}]
    if {$best_cell eq "" || abs($gap) < abs($best_gap)} {
      set best_cell $cell
      set best_gap $gap
    }
  }
  replace_cell [get_cells [$buffer getName]] $best_cell
  puts [format "bank gate %s: net %d of the chain, %d padding buffers, %s, %+.1f ps from the banks" $gate \
    [lsearch -exact [chain_nets $block $group] $best_net] $padding $best_cell $best_gap]
}

set tap_bank_pins {}
set tap_gates {}
dict for {gate pins} $bank_gate_pins {
  regexp {u_stage_b_(\d+)\.} $gate -> bank
  dict lappend tap_gates [expr {$bank / $tiles_per_tap}] $gate
}
foreach pin $bank_pins {
  regexp {u_stage_b_(\d+)\.} [get_full_name $pin] -> bank
  dict lappend tap_bank_pins [expr {$bank / $tiles_per_tap}] $pin
}

# The chain's last stage is sized once the gates hang on it, and the gates
# are balanced again against the banks' new arrival.
dict for {group pins} $tap_bank_pins {
  balance_chain $block $group $pins
  foreach gate [dict get $tap_gates $group] {
    balance_gate $block $group $gate [dict get $bank_gate_pins $gate] $pins
  }
  set last [get_cells [lindex [dict get $tap_chains $group] end]]
  set best_cell ""
  foreach cell $chain_last_cells {
    replace_cell $last $cell
    estimate_parasitics -placement
    set gap [expr {abs([tile_registers_arrival $group slow] - [mean_arrival $pins])}]
    if {$best_cell eq "" || $gap < $best_gap} {
      set best_cell $cell
      set best_gap $gap
    }
  }
  replace_cell $last $best_cell
  foreach gate [dict get $tap_gates $group] {
    balance_gate $block $group $gate [dict get $bank_gate_pins $gate] $pins
  }
  estimate_parasitics -placement
  puts [format "tap %d: chain of %d stages, last %s, banks at %.1f ps against the tile registers at %.1f ps" \
    $group [llength [dict get $tap_chains $group]] $best_cell [mean_arrival $pins] \
    [tile_registers_arrival $group slow]]
}
global_connect

# Each tap's banks and gated registers against its tile registers, at both
# corners.
set handle [open $report_dir/arrival_taps.rpt w]
foreach scene {slow fast} {
  puts $handle "corner $scene"
  dict for {group pins} $tap_bank_pins {
    set gated {}
    foreach gate [dict get $tap_gates $group] {
      lappend gated {*}[dict get $bank_gate_pins $gate]
    }
    set tiles [tile_registers_arrival $group $scene]
    set banks [mean_arrival $pins $scene]
    set gates [mean_arrival $gated $scene]
    puts $handle [format "  tap %d: tile registers %7.1f  banks %7.1f (%+5.1f)  gated %7.1f (%+5.1f) ps" \
      $group $tiles $banks [expr {$banks - $tiles}] $gates [expr {$gates - $tiles}]]
  }
}
close $handle
puts [read [open $report_dir/arrival_taps.rpt]]
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_(chain|tiles|branch)_} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# CENTRE

estimate_parasitics -placement
set target [mean_arrival $bank_pins]
set delay_buffers {}
dict for {branch pins} $branch_pins {
  set driver [expr {$branch eq "ungated" ? "clkbuf_ungated" : $branch}]
  lassign [[$block findInst $driver] getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set mean [mean_arrival $pins]
  set added 0
  while {$target - $mean > $balance_step / 2} {
    lappend delay_buffers [insert_buffer -buffer_cell $balance_cell -load_pins [branch_loads $block $branch] \
      -buffer_name clkbuf_balance -net_name clknet_balance -location $location]
    incr added
    estimate_parasitics -placement
    set mean [mean_arrival $pins]
  }
  puts [format "balance %s: %d buffers, mean arrival %.1f ps against %.1f ps" $branch $added $mean $target]
}
foreach buffer $delay_buffers {
  set_dont_touch $buffer
}
detailed_placement

estimate_parasitics -placement
report_clock_groups $report_dir/arrival_tree.rpt
puts [read [open $report_dir/arrival_tree.rpt]]

# PORT BUDGETS FROM THE TREE

set ::clock_tree_built 1
read_constraints $sdc
report_clock_skew
report_clock_skew -hold

# REPAIR

# Shift paths are timed here in the functional clock, so that they get their
# hold buffers. Sign-off holds scan_en at 0 and at 1 by mode. The enable's own
# tree spans the die and switches only in the shift mode, where the clocks run
# at 10 ns, so its paths get ten cycles here and no hold check.
time_scan_enable_as_shift

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $report_dir/setup_tree.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $report_dir/hold_tree.rpt
repair_design
# The setup repair changes the cells of failing paths alone. Sizing every
# cell together removed about a thousand buffers, most of them the hold
# buffers of the stage before, which the hold repair then put back twice
# over.
repair_timing -setup -setup_margin $setup_margin -few_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS

estimate_parasitics -placement
report_corners $report_dir/slack.rpt
report_clock_groups $report_dir/arrival.rpt
report_clock_skew > $report_dir/skew.rpt
report_clock_skew -hold >> $report_dir/skew.rpt
report_design_area > $report_dir/area.rpt
report_design_area
puts "worst slack, setup and hold at slow, then at fast: [worst_slacks]"

write_db $report_dir/$design.odb
write_def $report_dir/$design.def

# CHECKS

check_supplies $block {VDD VSS}
check_constrained
vt_check $block $slvt_share_limit $report_dir/vt.rpt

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

# CLOCK TREES

# Below each tap the tree balances the bank registers against the tile
# registers, which arrive later than the tile's clock pin by the insertion
# that the tile's view gives. The profile bank's gated clocks and reg_clk get
# trees of their own. The trees are estimated on M5 (19 ohm/um), where their
# trunks are routed, and not with the platform's 51 ohm/um for clock wires.
# Only their roots get double spacing: the nine trees of the centre overlap,
# and with spacing on half their levels they overflowed its horizontal tracks.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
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

proc mean_arrival {pins} {
  set values {}
  foreach pin $pins {
    set arrival [clock_arrival $pin slow]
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
set sample 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [get_pins [$inst getName]/CLK]
  if {[string match u_bc_pipe.u_stage_b_* [$inst getName]]} {
    if {[incr sample] % 4 == 0} { lappend bank_pins $pin }
  } else {
    set branch [branch_of $inst]
    if {$branch ne ""} { dict lappend branch_pins $branch $pin }
  }
}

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
repair_timing -setup -setup_margin $setup_margin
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

source flow/tile/settings.tcl
source flow/kit.tcl
source flow/checks.tcl
source flow/vt.tcl
source flow/tile/common.tcl
set_thread_count $threads

read_db $build_dir/place/$design.odb
read_corners
kit_dont_use $slvt_allowed
read_constraints $sdc
kit_wires $signal_layers $clock_layers
set block [ord::get_db_block]
set report_dir $build_dir/cts
file mkdir $report_dir

# NAMES

# The scan stitch names its output buffers after their ports, with bare
# brackets. The sign-off timer reads those as bus indices and then finds no
# parasitics for their nets, so the brackets go.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {(^|[^\\])[][]} $name]} {
    $inst rename [string map {[ _ ] {}} $name]
  }
}

# PORT BUFFERS

# Every switching port meets a buffer before any logic. The buffers sit at
# their pins, so the port budgets lose only a cell delay.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
detailed_placement

# CLOCK TREE

# The tree is estimated on M5 (19 ohm/um), where its trunks are routed, and
# not with the platform's 51 ohm/um for clock wires.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 20 \
  -max_slew 45
report_cts -out_file $report_dir/cts.rpt

# TREE DEPTH

# Every register hangs behind the tile's clock gate. The registers that hold
# for a whole segment sit one gate deeper, behind their own gates, and the
# tree balances them against the rest. Spare flops hang directly behind the
# tile's gate, with the registers that a patch would join.
set depths {}
set spare_depths {}
set outer_gates {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set cells 0
  set gates 0
  set outer ""
  while {[llength [$net getBTerms]] == 0} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      incr gates
      set outer [$driver getName]
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
    incr cells
  }
  dict incr outer_gates $outer
  if {[string match spare_* [$inst getName]]} {
    dict incr spare_depths "$gates gate, $cells cells"
  } else {
    dict incr depths "$gates gate, $cells cells"
  }
}
dict for {depth count} $depths { puts "clock path of $depth: $count registers" }
dict for {depth count} $spare_depths { puts "clock path of $depth: $count spare flops" }
dict for {gate count} $outer_gates { puts "outermost clock gate [expr {$gate eq "" ? "none" : $gate}]: $count flops" }
if {[dict size $outer_gates] != 1 || [lindex [dict keys $outer_gates] 0] eq ""} {
  error "flops sit outside the tile's clock gate"
}
foreach depth [dict keys $depths] {
  if {![regexp {^[12] gate} $depth]} {
    error "registers sit at an unexpected depth: $depth"
  }
}
if {[dict size $spare_depths] == 0} {
  error "no spare flop in the clock tree"
}
foreach depth [dict keys $spare_depths] {
  if {![string match "1 gate*" $depth]} {
    error "spare flops sit elsewhere than directly behind the tile's clock gate: $depth"
  }
}

# CLOCK LEAF BUFFERS APART

# Two leaf buffers side by side in one rail span gave the 1,250 MHz tile of
# release 1.3 its worst static drop, so no two may share a row between two
# M5 straps. The tree is legalized first, so that the buffers are moved from
# their legal sites. Both grades run this step.
detailed_placement
puts "leaf buffers moved: [spread_leaf_buffers $block]"
detailed_placement
check_leaf_spans $block

# PORT BUDGETS FROM THE TREE

# The budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints $sdc

# REPAIR

# Hold is repaired at FF with the margins of each path class. scan_en keeps
# its buffer tree although it is held by case analysis.
port_hold_margins $hold_margin
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_leaf_spans $block

# REPORTS

estimate_parasitics -placement
report_corners $report_dir/slack.rpt
report_clock_skew > $report_dir/skew.rpt
report_clock_skew -hold >> $report_dir/skew.rpt
report_clock_latency >> $report_dir/skew.rpt
report_design_area > $report_dir/area.rpt
report_design_area

write_db $report_dir/$design.odb
write_def $report_dir/$design.def

# CHECKS

check_supplies $block {VDD VSS}
check_constrained
vt_check $block $slvt_share_limit $report_dir/vt.rpt

source flow/top/settings.tcl
source flow/kit.tcl
source flow/checks.tcl
source flow/scan.tcl
source flow/vt.tcl
set_thread_count $threads

read_db $build_dir/floorplan/$design.odb
kit_read_liberty
read_liberty $tile_lib
kit_dont_use $slvt_allowed
read_constraints $sdc
kit_wires $signal_layers $clock_layers
set block [ord::get_db_block]
set report_dir $build_dir/place
file mkdir $report_dir

# FIRST PLACEMENT

global_placement -density $place_density -random_seed $place_seed

# METAL REVISION

# The high tie of each revision bit has no load, so placement leaves it
# anywhere. It goes beside its low tie, where a metal change can reach
# both, here and again once the cells are legal.
proc pair_metal_ties {block} {
  foreach inst [$block getInsts] {
    if {![regexp {^(.*u_metal_bit)\.u_high$} [$inst getName] -> bit]} continue
    set low [$block findInst $bit.u_low]
    lassign [$low getLocation] x y
    $inst setLocation [expr {$x + [[$low getMaster] getWidth]}] $y
  }
}
pair_metal_ties $block

# SPARE CELLS

# Spare flops take the chip clock here, and the trunk hangs each on the tap
# of the tiles below it. The register interface's cluster is on reg_clk.
source flow/spares.tcl
set scan_enable NULL
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_enable [[$inst findITerm SE] getNet]
    break
  }
}
set register_clock [[$block findBTerm reg_clk] getNet]
set spare_scopes [list \
  [list c "" {port_strip} $spare_recipe $spare_rows $spare_seed_groups $spare_cover \
    [dict create 0 [list $spare_register_recipe $register_clock]]] \
  [list p port_strip {} $spare_port_recipe $spare_port_rows $spare_port_seed_groups $spare_cover {}]]
spare_place $block $spare_scopes [spare_strap_columns $block M7 $spare_strap_margin] $scan_enable \
  [[$block findBTerm clk] getNet]

# SCAN CHAINS

# Eight chains of equal length on clk, split from west to east, and one on
# reg_clk. Each runs in a serpentine through its part of the strip, and its
# output buffer joins the port strip.
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  switch [scan_clock_port $inst] {
    clk { lappend core_flops $inst }
    reg_clk { lappend register_flops $inst }
    default { error "scan: no clock port reaches [$inst getName]" }
  }
}

set core_flops [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $core_flops]
set per_chain [expr {int(ceil(double([llength $core_flops]) / $core_scan_chains))}]
set chain_of {}
set index 0
foreach inst $core_flops {
  dict set chain_of [$inst getName] [expr {$index / $per_chain}]
  incr index
}

# A synchronizer's second stage joins the chain of its first stage, wherever
# the split by place put it, so that scan_order can keep the pair together.
foreach inst $core_flops {
  if {[regexp {^(.*)stage1(\$.*)?$} [$inst getName] -> prefix]} {
    foreach partner [dict keys $chain_of "${prefix}stage2*"] {
      dict set chain_of $partner [dict get $chain_of [$inst getName]]
    }
  }
}

set chains {}
for {set chain 0} {$chain < $core_scan_chains} {incr chain} {
  set members [lmap inst $core_flops {
    expr {[dict get $chain_of [$inst getName]] == $chain ? $inst : [continue]}
  }]
  lappend chains [expr {64 + $chain}] $members
}
lappend chains 72 $register_flops

# Within a chain the flops go branch by branch of the clock tree to come (a
# tap's banks, each clock gate, the rest of the centre), so that most shift
# paths join flops behind one leaf. A hop between branches needs hold buffers
# for the skew and derate of the branches that it joins.
proc clock_branch {inst} {
  global tiles_per_tap
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return "gate [[$driver getInst] getName]"
  }
  set name [$inst getName]
  if {[regexp {u_stage_b_(\d+)\.} $name -> tile]} {
    return "tap [expr {$tile / $tiles_per_tap}]"
  }
  if {[string match spare_* $name]} {
    return "tap [spare_tap $inst]"
  }
  return centre
}

set port_strip [$block findRegion port_strip]
foreach {port members} $chains {
  set groups {}
  foreach inst $members {
    dict lappend groups [clock_branch $inst] $inst
  }
  set group_order [lsort -real -index 1 [lmap {branch insts} $groups {
    list $branch [expr {[tcl::mathop::+ {*}[lmap inst $insts { lindex [$inst getLocation] 0 }]] / [llength $insts]}]
  }]]
  set ordered {}
  foreach entry $group_order {
    lappend ordered {*}[scan_order [dict get $groups [lindex $entry 0]] [ord::microns_to_dbu $scan_band_height]]
  }
  if {[string match *stage1* [[lindex $ordered end] getName]]} {
    error "scan chain $port ends on the synchronizer stage [[lindex $ordered end] getName]"
  }
  set length [scan_stitch $block "scan_in\[$port\]" "scan_out\[$port\]" $ordered]
  set buffer [$block findInst "scan_out_buffer_scan_out\[$port\]"]
  $port_strip addInst $buffer
  # A name with brackets that is no bus is lost on its way through a
  # parasitics file, so the buffer takes the chain's number alone.
  $buffer rename scan_out_buffer_$port
  puts "scan chain $port: $length flops"
}

# TIMING-DRIVEN PLACEMENT

global_placement -timing_driven -routability_driven -incremental -density $place_density -random_seed $place_seed

# PORT FLOPS

# At 1,250 MHz trig_in and sync_in leave 226 ps from the pin to their first
# flop, and hold at FF against the reference register needs about 45 ps of
# it. Placed by timing, the flops sat up to 40 um from their pins behind a
# wire that the repairs read differently at every stage, and they ended with
# four hold buffers and 2 ps of setup. Each flop, its port buffer and the
# gate between go in the top row under their pin, and stay there.
foreach {port pattern} $port_flops {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set y [expr {$core_bottom + $core_height - 0.27}]
  set flop [sta::sta_to_db_inst [lindex [get_cells $pattern] 0]]
  set gate [[[$flop findITerm D] getNet] getFirstOutput]
  set buffer ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set buffer [$iterm getInst]
  }
  if {$gate eq "NULL" || $buffer eq ""} {
    error "port flops: no path from $port to [$flop getName]"
  }
  set cells [lsort -unique [list $flop [$gate getInst] $buffer]]
  foreach inst [list $buffer [$gate getInst] $flop] {
    if {[$inst getPlacementStatus] eq "FIRM"} continue
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + 0.054}]
  }
  detailed_placement
  foreach inst $cells {
    $inst setPlacementStatus FIRM
  }
  puts "port $port: [lmap inst $cells {$inst getName}] at the pin"
}

estimate_parasitics -placement
repair_design -case_ports
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement

pair_metal_ties $block
detailed_placement
foreach inst [get_cells *u_metal_bit*] {
  [sta::sta_to_db_inst $inst] setPlacementStatus FIRM
}
check_placement -verbose
check_macros $block R0

# GLOBAL ROUTE

foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -verbose -allow_congestion -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
global_connect

# REPORTS

report_worst_slack -max > $report_dir/worst_slack.rpt
report_wns > $report_dir/wns.rpt
report_tns > $report_dir/tns.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $report_dir/setup.rpt
report_design_area > $report_dir/area.rpt
report_worst_slack -max
report_wns
report_tns
report_design_area

write_db $report_dir/$design.odb
write_def $report_dir/$design.def
write_verilog $report_dir/$design.v

# CHECKS

check_supplies $block {VDD VSS}
check_constrained
vt_check $block $slvt_share_limit $report_dir/vt.rpt

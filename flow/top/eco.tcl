source flow/top/settings.tcl
source flow/kit.tcl
source flow/checks.tcl
source flow/vt.tcl
source flow/top/common.tcl
set_thread_count $threads

read_db $build_dir/route/$design.odb
read_corners
kit_dont_use $slvt_allowed
set ::clock_tree_built 1
read_constraints $sdc
kit_wires $signal_layers $clock_layers
set block [ord::get_db_block]
set report_dir $build_dir/eco
file mkdir $report_dir

time_scan_enable_as_shift

# EXTRACTED TIMING

# The port budgets count from the register nearest the mean clock arrival,
# and the SDC picks it when it is read. Read again on the extracted wires,
# it picks the register that sign-off picks: the one picked on placement
# estimates arrived 22 ps earlier at SS at 1,250 MHz, and sync_in, which
# read +18 ps here, missed by 2 ps at sign-off. The SDC's loads are timed
# wrongly until the parasitics are read once more after it.
proc extract_and_read {report_dir design} {
  global platform sdc
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $report_dir/$design.spef
  read_spef -corner slow $report_dir/$design.spef
  read_spef -corner fast $report_dir/$design.spef
  read_constraints $sdc
  time_scan_enable_as_shift
  read_spef -corner slow $report_dir/$design.spef
  read_spef -corner fast $report_dir/$design.spef
}

extract_and_read $report_dir $design
report_corners $report_dir/slack_before.rpt
lassign [worst_slacks] setup_slow hold_slow setup_fast hold_fast
set setup [expr {min($setup_slow, $setup_fast)}]
set hold [expr {min($hold_slow, $hold_fast)}]
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
puts [format "routed top: setup %.1f ps, hold %.1f ps, limits %s" $setup $hold \
  [expr {[string trim $limits] eq "" ? "met" : "missed"}]]

# TAPS ON EXTRACTED WIRES

# The estimates that balanced the taps after the tree misread the routed
# trunk by up to 10 ps, so the taps are balanced again on the extracted
# wires. A tap buffer of another size needs the round below.
set taps_changed [balance_taps extracted]
lassign [worst_slacks] setup_slow hold_slow setup_fast hold_fast
set setup [expr {min($setup_slow, $setup_fast)}]
set hold [expr {min($hold_slow, $hold_fast)}]

# PORT HOLD BUFFERS

# The tree stage pads trig_in and sync_in for hold on placement estimates,
# which read these paths worse at FF than the extraction does. Each hold
# buffer next to the port whose delay the path can spare at FF, keeping the
# ECO margin, goes in the round below. A buffer there costs the path about
# twice its FF delay of setup at SS.
proc buffer_min_delay {inst} {
  set delays {}
  foreach edge {rise fall} {
    lappend delays [expr {[get_property [get_pins $inst/Y] arrival_min_$edge] - \
      [get_property [get_pins $inst/A] arrival_min_$edge]}]
  }
  return [tcl::mathfunc::max {*}$delays]
}

proc spare_port_hold_buffers {block ports margin} {
  set spare {}
  foreach port $ports {
    set slack [get_property [get_ports $port] slack_min]
    set net [[$block findBTerm $port] getNet]
    set count 0
    while 1 {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      if {[llength $loads] != 1} break
      set inst [[lindex $loads 0] getInst]
      if {![string match hold* [$inst getName]]} break
      set delay [buffer_min_delay [$inst getName]]
      if {$slack - $delay < $margin} break
      set slack [expr {$slack - $delay}]
      lappend spare [$inst getName]
      incr count
      set net [[$inst findITerm Y] getNet]
    }
    puts [format "port %s: %d hold buffers to go, hold %.1f ps at FF without them" $port $count $slack]
  }
  return $spare
}
set port_spares [spare_port_hold_buffers $block $port_hold_ports $eco_hold_margin]

# ECO ROUND

# A round runs only where the routed top misses a margin, so that a clean
# layout reaches the final stage unchanged.
if {$taps_changed || $setup < $eco_setup_margin || $hold < $eco_hold_margin || [string trim $limits] ne "" || \
    [llength $port_spares]} {
  remove_fillers
  global_route -start_incremental
  if {[llength $port_spares]} {
    remove_buffers {*}[get_cells $port_spares]
  }
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  global_route -end_incremental
  place_fill

  # Every net is routed again on its global route. On the round's changes
  # the detailed route of the touched nets alone left about a thousand
  # violations in the crowded centre, where the first route from the guides
  # had closed, and the whole route takes about a minute.
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $report_dir/drc.rpt \
    -verbose 1

  extract_and_read $report_dir $design
  report_corners $report_dir/slack_after.rpt
  puts "after the round, worst slack, setup and hold at slow, then at fast: [worst_slacks]"
}

# WALLED PINS

# A pin that the router cannot reach ends as a spacing violation beside the
# cell that walls it in. The report names that cell, or only the nets, and
# then the cells under the marker are taken. They get two sites of room on
# each side, detailed placement moves them and their neighbours, and the
# touched nets are routed again. Two tries at most. The room is taken back
# after the move, since a cell beside a fixed tap cannot keep it and the
# final placement check would fail on that.
proc drc_cells {block report} {
  set names {}
  if {![file exists $report]} { return $names }
  set handle [open $report]
  set text [read $handle]
  close $handle
  foreach {match name} [regexp -all -inline {inst:(\S+)} $text] {
    lappend names $name
  }
  set reach [ord::microns_to_dbu 0.3]
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    set left [expr {[ord::microns_to_dbu $x0] - $reach}]
    set bottom [expr {[ord::microns_to_dbu $y0] - $reach}]
    set right [expr {[ord::microns_to_dbu $x1] + $reach}]
    set top [expr {[ord::microns_to_dbu $y1] + $reach}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} continue
      set box [$inst getBBox]
      if {[$box xMax] >= $left && [$box xMin] <= $right && [$box yMax] >= $bottom && [$box yMin] <= $top} {
        lappend names [$inst getName]
      }
    }
  }
  return [lsort -unique $names]
}

for {set try 1} {$try <= 2 && [llength [drc_cells $block $report_dir/drc.rpt]]} {incr try} {
  set names [drc_cells $block $report_dir/drc.rpt]
  puts "walled pins, try $try: moving [join $names]"
  remove_fillers
  global_route -start_incremental
  set_placement_padding -instances [get_cells $names] -left 2 -right 2
  detailed_placement
  set_placement_padding -instances [get_cells $names] -left 0 -right 0
  global_route -end_incremental
  place_fill
  detailed_route \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $report_dir/drc.rpt \
    -or_seed $try \
    -verbose 1
  extract_and_read $report_dir $design
  puts "after try $try, worst slack, setup and hold at slow, then at fast: [worst_slacks]"
}

write_db $report_dir/$design.odb

# CHECKS

check_placement -verbose
if {[file exists $report_dir/drc.rpt] && [file size $report_dir/drc.rpt] > 0} {
  error "the ECO route left violations, see $report_dir/drc.rpt"
}

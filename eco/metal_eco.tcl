source flow/top/settings.tcl
source flow/kit.tcl
source flow/checks.tcl
source flow/scan.tcl
source flow/vt.tcl
source flow/top/common.tcl
source flow/spares.tcl
set_thread_count $threads

set eco_dir $::env(ECO_DIR)
set metal_revision $::env(ECO_METAL)
read_db $build_dir/final/$design.odb
read_corners
set ::clock_tree_built 1
read_constraints $sdc
kit_wires $signal_layers $clock_layers
set block [ord::get_db_block]
source $eco_dir/cones/plan.tcl

# NAMES

# Layout names keep the escape before a bracket inside a name.
proc eco_find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} { error "eco: no instance $name in the layout" }
  return $inst
}

# A cone input is an existing net, named as a net (cut) or as the net on a
# pin of a layout instance (pin). Instance names are kept by synthesis of
# either grade, where numbered net names are not.
proc eco_cut_net {block target} {
  lassign $target kind name pin
  if {$kind eq "pin"} {
    set iterm [[eco_find_inst $block $name] findITerm $pin]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  } else {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} { error "eco: no net for {$target} in the layout" }
  return $net
}

set changed_registers {}
foreach entry $eco_registers {
  lassign $entry register status output clock instance
  if {$status eq "changed"} { lappend changed_registers $instance }
}

# FREE SPARES

# A spare gate is free while its output has no net, a spare flop while its
# D input is still on a tie net.
proc eco_free_spares {block} {
  set free {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set master [[$inst getMaster] getName]
    set kind [spare_kind $master]
    if {$kind in {tielo tiehi}} continue
    if {$kind eq "flop"} {
      if {![string match spare_*_tielo_*_net [[[$inst findITerm D] getNet] getName]]} continue
    } else {
      set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      if {[$output getNet] ne "NULL"} continue
    }
    dict lappend free $master $inst
  }
  return $free
}

proc eco_location {inst} {
  lassign [spare_centre $inst] x y
  list $x $y
}

proc eco_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Locations of the cells that the cone meets: drivers of its cut points and
# the registers that it feeds.
set anchors {}
foreach gate $eco_gates {
  foreach {pin target} [lindex $gate 2] {
    if {[lindex $target 0] ni {cut pin}} continue
    set driver [[eco_cut_net $block $target] getFirstOutput]
    if {$driver ne "NULL"} { lappend anchors [eco_location [$driver getInst]] }
  }
}
foreach name $changed_registers {
  lappend anchors [eco_location [eco_find_inst $block $name]]
}
set centre [list [expr {[tcl::mathop::+ {*}[lmap point $anchors {lindex $point 0}]] / [llength $anchors]}] \
  [expr {[tcl::mathop::+ {*}[lmap point $anchors {lindex $point 1}]] / [llength $anchors]}]]
puts [format "eco: cone centre at %.2f %.2f um, %d anchors" \
  [ord::dbu_to_microns [lindex $centre 0]] [ord::dbu_to_microns [lindex $centre 1]] [llength $anchors]]

# REACH

# Every gate kind and every new register must find enough free spares within
# the reach of the cone's centre before anything is changed.
set free [eco_free_spares $block]
set reach [ord::microns_to_dbu $spare_reach]
set needed {}
foreach gate $eco_gates { dict incr needed [lindex $gate 1] }
foreach entry $eco_registers {
  lassign $entry register status output clock
  if {$status eq "new"} { dict incr needed "SDFHx1_ASAP7_75t_L $clock" }
}
set short 0
dict for {kind count} $needed {
  lassign $kind master clock
  set within 0
  foreach inst [expr {[dict exists $free $master] ? [dict get $free $master] : {}}] {
    if {$clock ne "" && [scan_clock_port $inst] ne $clock} continue
    if {[eco_distance [eco_location $inst] $centre] <= $reach} { incr within }
  }
  puts "eco reach: $kind needs $count, $within free within $spare_reach um"
  if {$within < $count} { incr short }
}
if {$short} {
  error "eco: $short spare kinds are short within $spare_reach um of the cone, nothing was changed"
}

# A reach check alone stops here, before the parasitics are read.
if {[info exists ::env(ECO_REACH_ONLY)] && $::env(ECO_REACH_ONLY)} {
  puts "eco reach: every kind has enough free spares within $spare_reach um, nothing was changed"
  exit
}

# TIMING BEFORE

read_spef -corner slow $build_dir/final/${design}_ss.spef
read_spef -corner fast $build_dir/final/${design}_ff.spef

proc register_slacks {registers report} {
  set handle [open $report w]
  foreach name $registers {
    set inst [eco_find_inst [ord::get_db_block] $name]
    foreach {scene side} {slow max fast min} {
      with_output_to_variable text {
        report_checks -path_delay $side -scenes $scene -to [get_pins [$inst getName]/D] -format slack_only
      }
      set slacks [regexp -all -inline -line {^\S.*\s(-?[0-9]+\.[0-9]+)$} $text]
      set value [expr {[llength $slacks] ? [lindex $slacks end] : "none"}]
      puts $handle [format "%-50s %-4s %-3s %s" $name $scene $side $value]
    }
  }
  close $handle
}

register_slacks $changed_registers $eco_dir/slack_before.rpt
puts "before the ECO, worst slack, setup and hold at slow, then at fast: [worst_slacks]"

# MAPPING

# New registers first, on the free spare flop of their clock nearest the
# cone, then each gate on the nearest free spare of its master to the mean
# of the cells that it joins.
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
set touched {}
set used {}
set net_of {}
set position {}

proc eco_take {master target clock} {
  global free used
  set best ""
  set best_distance ""
  foreach inst [dict get $free $master] {
    if {[dict exists $used [$inst getName]]} continue
    if {$clock ne "" && [scan_clock_port $inst] ne $clock} continue
    set distance [eco_distance [eco_location $inst] $target]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no free $master left" }
  dict set used [$best getName] 1
  return $best
}

proc eco_net {target} {
  global block net_of
  lassign $target kind name
  switch $kind {
    cut - pin { return [eco_cut_net $block $target] }
    register { return [dict get $net_of register:$name] }
    new {
      if {![dict exists $net_of $name]} {
        dict set net_of $name [odb::dbNet_create $block $name]
      }
      return [dict get $net_of $name]
    }
    default { error "eco: no layout net for $target" }
  }
}

proc eco_connect {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

set mapping {}
foreach entry $eco_registers {
  lassign $entry register status output clock
  if {$status ne "new"} continue
  set flop [eco_take SDFHx1_ASAP7_75t_L $centre $clock]
  dict set net_of register:$register [[$flop findITerm QN] getNet]
  dict set position register:$register [eco_location $flop]
  lappend mapping [list $register [$flop getName]]
  puts "eco: register $register on [$flop getName] ([scan_clock_port $flop])"
}

foreach gate $eco_gates {
  lassign $gate name master pins
  set points {}
  foreach {pin target} $pins {
    lassign $target kind net_name
    if {$kind in {cut pin}} {
      set driver [[eco_cut_net $block $target] getFirstOutput]
      if {$driver ne "NULL"} { lappend points [eco_location [$driver getInst]] }
    } elseif {[dict exists $position $kind:$net_name]} {
      lappend points [dict get $position $kind:$net_name]
    }
  }
  foreach entry $eco_registers {
    lassign $entry register status output clock instance
    if {$status eq "changed" && $output in [dict values $pins]} {
      lappend points [eco_location [eco_find_inst $block $instance]]
    }
  }
  if {[llength $points] == 0} { set points [list $centre] }
  set target [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
  set spare [eco_take $master $target ""]
  lappend mapping [list $name [$spare getName]]

  # The database refuses to rewire a dont_touch cell, so it is lifted for
  # the change and set again after it.
  unset_dont_touch [get_cells [$spare getName]]
  foreach {pin target} $pins {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $master has no pin $pin" }
    if {[lindex $target 0] eq "const"} {
      if {[lindex $target 1] ne "0"} { error "eco: constant 1 at $name/$pin" }
      continue
    }
    set net [eco_net $target]
    eco_connect $iterm $net
    if {[lindex $target 0] eq "new"} {
      dict set position new:[lindex $target 1] [eco_location $spare]
    }
  }
  set_dont_touch [get_cells [$spare getName]]
  puts "eco: gate $name ($master) on [$spare getName]"
}

# REGISTER INPUTS

foreach entry $eco_registers {
  lassign $entry register status output clock instance
  if {$status eq "new"} {
    set flop [$block findInst [lindex [lsearch -inline -exact -index 0 $mapping $register] 1]]
  } else {
    set flop [eco_find_inst $block $instance]
  }
  eco_connect [$flop findITerm D] [eco_net $output]
}

# METAL REVISION

# Each bit whose value changes moves its net from one tie cell to the other,
# and the two ties swap nets, so that the tie that no longer drives the bit
# keeps the unloaded net that the other had. A tie with no net at all would
# count as a removed cell in the comparison with release 1.2.
for {set bit 0} {$bit < 8} {incr bit} {
  set prefix "u_reg_if.g_metal\\\[$bit\\\].u_metal_bit"
  set low [$block findInst $prefix.u_low]
  set high [$block findInst $prefix.u_high]
  if {$low eq "NULL" || $high eq "NULL"} { error "eco: metal revision bit $bit has no tie pair" }
  set value [expr {($metal_revision >> $bit) & 1}]
  set from [expr {$value ? "$low L" : "$high H"}]
  set to [expr {$value ? "$high H" : "$low L"}]
  set from_iterm [[lindex $from 0] findITerm [lindex $from 1]]
  set to_iterm [[lindex $to 0] findITerm [lindex $to 1]]
  set bit_net [$from_iterm getNet]
  if {$bit_net eq "NULL" || [llength [$bit_net getITerms]] < 2} continue
  unset_dont_touch [get_cells [list [$low getName] [$high getName]]]
  set open_net [$to_iterm getNet]
  if {$open_net eq "NULL"} { error "eco: the other tie of metal revision bit $bit has no net" }
  $to_iterm disconnect
  $from_iterm disconnect
  $to_iterm connect $bit_net
  $from_iterm connect $open_net
  dict set touched [$bit_net getName] 1
  dict set touched [$open_net getName] 1
  set_dont_touch [get_cells [list [$low getName] [$high getName]]]
  puts "eco: metal revision bit $bit now from [[lindex $to 0] getName]"
}

# ROUTE

# Only the touched nets lose their wires and are routed again.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
# New wires start on M2. On M1 beside the cells' pins, the router's last
# check found spacing violations that its iterations did not see.
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $eco_dir/drc.rpt \
  -verbose 1
puts "eco: [llength $mapping] cells mapped, $rerouted nets routed again"

set handle [open $eco_dir/mapping.rpt w]
foreach entry $mapping { puts $handle [join $entry "\t"] }
puts $handle "# nets routed again"
foreach name [lsort [dict keys $touched]] { puts $handle $name }
close $handle

# LAYOUT

file mkdir $eco_dir/final
write_db $eco_dir/final/$design.odb
write_def $eco_dir/final/$design.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $eco_dir/final/$design.v
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER* DECAP*} $eco_dir/final/${design}_power.v

# TIMING AFTER

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef $eco_dir/final/${design}_$corner.spef
}
read_spef -corner slow $eco_dir/final/${design}_ss.spef
read_spef -corner fast $eco_dir/final/${design}_ff.spef
register_slacks [concat $changed_registers [lmap entry $mapping {
  expr {[string match spare_*flop* [lindex $entry 1]] ? [lindex $entry 1] : [continue]}
}]] $eco_dir/slack_after.rpt
report_corners $eco_dir/slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/electrical.rpt
puts "after the ECO, worst slack, setup and hold at slow, then at fast: [worst_slacks]"

# CHECKS

check_placement -verbose
check_supplies $block {VDD VSS}
check_constrained
if {[file exists $eco_dir/drc.rpt] && [file size $eco_dir/drc.rpt] > 0} {
  error "the ECO route left violations, see $eco_dir/drc.rpt"
}

# SLOW AND FAST CORNERS

# Repair sees setup at SS and hold at FF in one session, the tiles by their
# own view of each corner.
proc read_corners {} {
  global lib_dir tile_lib tile_lib_fast
  define_corners slow fast
  foreach {corner tag tile_view} [list slow SS $tile_lib fast FF $tile_lib_fast] {
    foreach vt {LVT RVT SLVT} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $tile_view
  }
}

# SCAN ENABLE IN THE FUNCTIONAL CLOCK

# The enable's paths get ten core cycles and no hold check. The bound of one
# core cycle from clk into the acknowledge synchronizer would also take the
# enable's path to that flop's scan enable pin, which at 0.8 ns leaves the
# enable's tree too little time, so that path gets the ten cycles as well.
proc time_scan_enable_as_shift {} {
  unset_case_analysis [get_ports scan_en]
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
  set shift_bound [expr {10 * [get_property [get_clocks clk] period]}]
  set_max_delay $shift_bound -from [get_ports scan_en] -to [get_cells {u_reg_if.u_acknowledge_sync.stage1*}]
}

# SLACK BY CORNER

proc report_corners {report} {
  close [open $report w]
  foreach corner {slow fast} {
    foreach side {max min} {
      report_checks -path_delay $side -scenes $corner -format end -group_path_count 5 >> $report
      report_tns -$side >> $report
    }
  }
}

proc worst_slacks {} {
  set found {}
  foreach scene {slow fast} {
    foreach side {max min} {
      with_output_to_variable text {report_checks -path_delay $side -scenes $scene -format slack_only}
      set slacks [regexp -all -inline -line {^\S.*\s(-?[0-9]+\.[0-9]+)$} $text]
      set values [lmap {line value} $slacks { set value }]
      lappend found [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "none"}]
    }
  }
  return $found
}

# CLOCK ARRIVAL BY GROUP

# Latency of the rising edge at a clock pin, midway between early and late,
# and the clock's name.
proc clock_arrival {pin scene {clock_name ""}} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    return ""
  }
  if {$clock_name ne ""} {
    upvar $clock_name found_clock
    set found_clock $clock
  }
  return [expr {($early + $late) / 2}]
}

# Latency at the clock pins of the top's own registers, by the part of the
# design that they belong to, and at the tiles' clock pins. A tile's
# registers arrive later than its pin by the insertion in the tile's view.
proc report_clock_groups {report} {
  set block [ord::get_db_block]
  set handle [open $report w]
  foreach scene {slow fast} {
    set groups {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set name [$inst getName]
      if {[$master isBlock]} {
        set pin [get_pins $name/clk]
        set group tile_pins
      } elseif {[string match SDFH* [$master getName]]} {
        set pin [get_pins $name/CLK]
        if {[regexp {^u_bc_pipe\.u_stage_b_(\d+)\.} $name -> tile]} {
          set group "banks_[expr {$tile / 4}]"
        } elseif {[string match u_bc_pipe.u_stage_a.* $name]} {
          set group stage_a
        } elseif {[string match u_profile_bank.* $name]} {
          set group profile_bank
        } else {
          set group other
        }
      } else {
        continue
      }
      set arrival [clock_arrival $pin $scene clock]
      if {$arrival eq ""} continue
      if {$clock eq "reg_clk"} {
        set group reg_clk
      }
      dict lappend groups $group $arrival
    }
    puts $handle "corner $scene"
    foreach group [lsort [dict keys $groups]] {
      set values [dict get $groups $group]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $handle [format "  %-14s %5d pins  min %7.1f  mean %7.1f  max %7.1f ps" $group [llength $values] $low $mean $high]
    }
  }
  close $handle
}

# FILL

# Fill goes in ahead of the detailed route, so that the router sees it.
# Decaps added after routing can break spacing to the wires. Each gap takes
# the implant of its neighbours, so fill comes in all three flavours.
proc place_fill {} {
  set fill_cells {}
  foreach vt_tag {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$vt_tag
    }
  }
  filler_placement $fill_cells
  global_connect
}

# TAP BALANCE

# Each tap's tree is built apart from the others, and at the tiles' clock
# pins the four came out up to 10 ps apart after the tree and again after
# routing, where the centre's taps ran late. Every tap starts at the trunk's
# buffer and then takes the size that brings its tiles nearest the four taps'
# mean, a few picoseconds a size. A whole buffer in series would add 15 ps or
# more, and padding every tap to the latest one moved the port registers'
# mean arrival, which the port budgets are timed from, by as much. The parasitics are
# estimated from placement, or with "extracted" those already read are kept,
# since a buffer of another size leaves the wires as they are.
proc tap_tile_arrival {tap parasitics} {
  global tiles_per_tap
  if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
  }
  set values {}
  for {set tile [expr {$tap * $tiles_per_tap}]} {$tile < ($tap + 1) * $tiles_per_tap} {incr tile} {
    lappend values [clock_arrival [get_pins u_tile_$tile/clk] slow]
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc balance_taps {parasitics} {
  global tile_count tiles_per_tap trunk_cell tap_cells
  set tap_count [expr {$tile_count / $tiles_per_tap}]
  set before [lmap tap [lsearch -all [lrepeat $tap_count tap] tap] { get_property [get_cells clkbuf_tap_$tap] ref_name }]
  for {set tap 0} {$tap < $tap_count} {incr tap} {
    unset_dont_touch [get_cells clkbuf_tap_$tap]
    replace_cell [get_cells clkbuf_tap_$tap] $trunk_cell
  }
  set arrivals {}
  for {set tap 0} {$tap < $tap_count} {incr tap} {
    lappend arrivals [tap_tile_arrival $tap $parasitics]
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / $tap_count}]
  for {set tap 0} {$tap < $tap_count} {incr tap} {
    set inst [get_cells clkbuf_tap_$tap]
    set best_cell $trunk_cell
    set best_gap [expr {abs($target - [lindex $arrivals $tap])}]
    foreach cell $tap_cells {
      replace_cell $inst $cell
      set gap [expr {abs($target - [tap_tile_arrival $tap $parasitics])}]
      if {$gap < $best_gap} {
        set best_gap $gap
        set best_cell $cell
      }
    }
    replace_cell $inst $best_cell
    set_dont_touch $inst
    puts [format "tap %d: %s, tile pins at %.1f ps, from %.1f ps, against %.1f ps" $tap $best_cell \
      [tap_tile_arrival $tap $parasitics] [lindex $arrivals $tap] $target]
  }
  set after [lmap tap [lsearch -all [lrepeat $tap_count tap] tap] { get_property [get_cells clkbuf_tap_$tap] ref_name }]
  return [expr {$after ne $before}]
}


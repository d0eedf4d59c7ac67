source scripts/flat_design.tcl

set mode func
if {[info exists ::env(FLAT_MODE)]} { set mode $::env(FLAT_MODE) }

set report_file $::env(FLAT_REPORT)
file mkdir [file dirname $report_file]
set report [open $report_file w]
set failures {}
set sides {max setup min hold}

# BROADCAST INTO EVERY TILE

# Each group's paths run from the stage B bank over a tile into that tile's
# input registers. The worst setup and hold path of every group of every
# tile is kept, with the count of endpoints that its bits reach. The table
# belongs to the functional mode.
set groups {
  bc_phase       {bc_phase[*]}
  bc_freq        {bc_freq[*]}
  bc_rate        {bc_rate[*]}
  bc_amp         {bc_amp[*]}
  bc_mute        bc_mute
  bc_phase_reset bc_phase_reset
}

if {$mode eq "func"} {
  puts $report "Flat timing of the broadcast into the tiles at $corner"
  puts $report [format "%-6s %-15s %9s %12s %12s" tile group endpoints "setup (ps)" "hold (ps)"]
  for {set tile 0} {$tile < $tile_count} {incr tile} {
    foreach {group pattern} $groups {
      set pins [get_pins -quiet u_tile_$tile/$pattern]
      if {[llength $pins] == 0} {
        lappend failures "u_tile_$tile has no pin $pattern"
        continue
      }
      set row [list u_tile_$tile $group]
      set endpoints 0
      foreach {side check} $sides {
        set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 10000 -endpoint_path_count 1]
        set worst ""
        foreach end $ends {
          set slack [get_property $end slack]
          if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        if {$side eq "max"} { set endpoints [llength $ends] }
        if {$worst eq ""} {
          lappend failures "u_tile_$tile $group: no $check path"
          lappend row none
        } else {
          if {$worst < 0} {
            lappend failures "u_tile_$tile $group: $check slack $worst ps"
          }
          lappend row [format %.1f $worst]
        }
      }
      puts $report [format "%-6s %-15s %9d %12s %12s" {*}[lrange $row 0 1] $endpoints {*}[lrange $row 2 3]]
    }
  }
  puts $report ""
}

# WHOLE DESIGN

# The worst setup and hold path into every endpoint of the flat design,
# filed by the level where it starts and ends. Ports count as the top's.
proc level_of {pin} {
  if {[regexp {^(u_tile_\d+)/} $pin -> tile]} { return $tile }
  return top
}

proc path_class {start end} {
  set from [level_of $start]
  set to [level_of $end]
  if {$from eq "top"} {
    return [expr {$to eq "top" ? "top" : "top to tile"}]
  }
  if {$to eq "top"} { return "tile to top" }
  return [expr {$from eq $to ? "tile" : "tile to tile"}]
}

set classes {top "top to tile" tile "tile to top" "tile to tile"}
set listed_limit 100
set worst {}
set counts {}
foreach {side check} $sides {
  set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    lappend failures "no $check path in the flat design"
    continue
  }
  set negative 0
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    set class [path_class $start $pin]
    dict incr counts [list $check $class]
    if {![dict exists $worst $check $class] || $slack < [lindex [dict get $worst $check $class] 0]} {
      dict set worst $check $class [list $slack $start $pin]
    }
    if {$slack < 0} {
      incr negative
      if {$negative <= $listed_limit} {
        lappend failures [format "%s %s slack %.2f ps from %s (%s)" $pin $check $slack $start $class]
      }
    }
  }
  if {$negative > $listed_limit} {
    lappend failures "[expr {$negative - $listed_limit}] more $check endpoints with negative slack"
  }
}

puts $report "Whole flat design at $corner in mode $mode, worst path of each class"
puts $report [format "%-13s %-6s %9s %10s  %s" class check endpoints "slack (ps)" "startpoint -> endpoint"]
foreach {side check} $sides {
  foreach class $classes {
    if {![dict exists $worst $check $class]} continue
    lassign [dict get $worst $check $class] slack start pin
    puts $report [format "%-13s %-6s %9d %10.2f  %s -> %s" $class $check [dict get $counts [list $check $class]] \
      $slack $start $pin]
  }
}
foreach {side check} $sides {
  if {![dict exists $worst $check]} continue
  set design_worst ""
  dict for {class entry} [dict get $worst $check] {
    if {$design_worst eq "" || [lindex $entry 0] < [lindex $design_worst 1]} {
      set design_worst [list $class {*}$entry]
    }
  }
  puts $report [format "worst %s of the flat design at %s: %.2f ps (%s)" $check $corner {*}[lrange $design_worst 1 1] \
    [lindex $design_worst 0]]
}

puts $report ""
puts $report "Worst paths of the flat design at $corner"
close $report
report_checks -path_delay max -group_path_count 3 -format end >> $report_file
report_checks -path_delay min -group_path_count 3 -format end >> $report_file

# VERDICT

set name [expr {$mode eq "func" ? $corner : "$corner $mode"}]
set report [open $report_file a]
foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report "flat timing $name: [llength $failures] failures"
close $report
puts "flat timing $name: [llength $failures] failures, report in $report_file"
if {[llength $failures]} {
  error "flat timing at $name: [lindex $failures 0] and [expr {[llength $failures] - 1}] more"
}

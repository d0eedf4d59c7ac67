source scripts/flat_design.tcl

# BROADCAST INTO EVERY TILE

# Each group's paths run from the stage B bank over a tile into that tile's
# input registers. The worst setup and hold path of every group of every
# tile is kept, with the count of endpoints that its bits reach.
set groups {
  bc_phase       {bc_phase[*]}
  bc_freq        {bc_freq[*]}
  bc_rate        {bc_rate[*]}
  bc_amp         {bc_amp[*]}
  bc_mute        bc_mute
  bc_phase_reset bc_phase_reset
}

set report_file $::env(FLAT_REPORT)
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "Flat timing of the broadcast into the tiles at $corner"
puts $report [format "%-6s %-15s %9s %12s %12s" tile group endpoints "setup (ps)" "hold (ps)"]

set failures {}
for {set tile 0} {$tile < $tile_count} {incr tile} {
  foreach {group pattern} $groups {
    set pins [get_pins -quiet u_tile_$tile/$pattern]
    if {[llength $pins] == 0} {
      lappend failures "u_tile_$tile has no pin $pattern"
      continue
    }
    set row [list u_tile_$tile $group]
    set endpoints 0
    foreach side {max min} {
      set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 10000 -endpoint_path_count 1]
      set worst ""
      foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      if {$side eq "max"} { set endpoints [llength $ends] }
      if {$worst eq ""} {
        lappend failures "u_tile_$tile $group: no [expr {$side eq "max" ? "setup" : "hold"}] path"
        lappend row none
      } else {
        if {$worst < 0} {
          lappend failures "u_tile_$tile $group: [expr {$side eq "max" ? "setup" : "hold"}] slack $worst ps"
        }
        lappend row [format %.1f $worst]
      }
    }
    puts $report [format "%-6s %-15s %9d %12s %12s" [lindex $row 0] [lindex $row 1] $endpoints [lindex $row 2] [lindex $row 3]]
  }
}

# WHOLE DESIGN

puts $report ""
puts $report "Worst paths of the flat design at $corner"
close $report
report_checks -path_delay max -group_path_count 3 -format end >> $report_file
report_checks -path_delay min -group_path_count 3 -format end >> $report_file

set report [open $report_file a]
foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report "flat timing $corner: [llength $failures] failures"
close $report
puts "flat timing $corner: [llength $failures] failures, report in $report_file"
if {[llength $failures]} {
  error "flat timing at $corner: [lindex $failures 0] and [expr {[llength $failures] - 1}] more"
}

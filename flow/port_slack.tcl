source flow/handoff_design.tcl

set table_file $::env(HANDOFF_SLACK)

# RESOLVED CONSTRAINTS

# Kept for the reference pins that this session picked.
write_sdc -digits 6 [file rootname $table_file].sdc

# WORST SLACK AT EVERY PORT

# The slack of a port's vertex is the worst of every path through it. A port
# that no timed path reaches has none, and is listed so.
set rows {}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output inout}} continue
  set row [list [get_full_name $port] $direction]
  foreach side {slack_max slack_min} {
    set slack [get_property $port $side]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      lappend row [format %.4f $slack]
    } else {
      lappend row none
    }
  }
  lappend rows $row
}

set table [open $table_file w]
puts $table "# Written by flow/port_slack.tcl from $constraints, $level at $corner"
puts $table "port\tdirection\tsetup\thold"
foreach row [lsort -dictionary -index 0 $rows] {
  puts $table [join $row \t]
}
puts $table "end"
close $table

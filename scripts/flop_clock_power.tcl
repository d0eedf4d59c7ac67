# INPUTS

# The netlist, parasitics, loads and activity are those of the sign-off's
# power run, so that each flop's power here is the power in its table.
set netlist $::env(POWER_NETLIST)
set spef $::env(POWER_SPEF)
set loads $::env(POWER_LOADS)
set activity $::env(POWER_ACTIVITY)
set output $::env(POWER_CLOCK_PINS)
foreach path [list $netlist $spef $loads $activity {*}$::env(POWER_LIBS)] {
  if {![file exists $path]} {
    error "flop clock power: $path is missing"
  }
}

suppress_msg 1212
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $netlist
link_design $::env(POWER_DESIGN)
read_spef $spef
source $loads

# The activity file keeps its figures in the sign-off's own namespace.
namespace eval ::so {}
source $activity

# FLOPS

set flops {}
foreach cell [all_registers -cells -edge_triggered] {
  if {[get_property $cell is_hierarchical]} continue
  lappend flops $cell
}
if {[llength $flops] == 0} {
  error "flop clock power: no flop found"
}

# Duties are read before any is set, since each change makes the timer
# propagate the activities again before the next read.
set full {}
set held {}
foreach cell $flops {
  dict set full [get_full_name $cell] [lindex [sta::instance_power $cell [sta::cmd_scene]] 0]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} continue
    if {[get_property $pin direction] ni {input output}} continue
    lappend held $pin [lindex [get_property $pin activity] 1]
  }
}

# CLOCK PIN ALONE

# Every pin of a flop but its clock keeps its duty and stops toggling. The
# internal power left is the clock pin's own, weighted by the states that
# the duties give, as in the sign-off's run.
foreach {pin duty} $held {
  sta::set_power_pin_activity $pin 0 $duty
}

set file [open $output w]
puts $file "instance\tcell\tinternal_w\tclock_pin_w"
foreach cell $flops {
  set name [get_full_name $cell]
  set clock_pin [lindex [sta::instance_power $cell [sta::cmd_scene]] 0]
  puts $file [join [list [string map {\\ {}} $name] [get_property $cell ref_name] [dict get $full $name] $clock_pin] \t]
}
close $file
puts "flop clock power: [llength $flops] flops written to $output"

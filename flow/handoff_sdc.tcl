source flow/handoff_design.tcl

# WRITTEN CONSTRAINTS

# The timer writes the constraints as it holds them, with each port budget
# resolved to its clock and reference pin, so the file needs no procedure.
set written $::env(HANDOFF_OUT)
file mkdir [file dirname $written]
write_sdc -digits 6 $written.new

set stream [open $written.new]
set text [read $stream]
close $stream
set stream [open $written w]
puts $stream "# Written by flow/handoff_sdc.tcl from $constraints, $level at $corner"
puts -nonewline $stream $text
close $stream
file delete $written.new

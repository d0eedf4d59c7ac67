lassign $argv cone_dir

set threads 4
if {[info exists ::env(SYNTH_THREADS)]} { set threads $::env(SYNTH_THREADS) }
set_thread_count $threads

# LIBRARIES

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz

# SPARE KINDS ONLY

# Each new gate must land on a placed spare, so every cell but the kinds and
# sizes that the spare clusters hold is barred, ties and port buffers too.
set spare_cells {
  INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L
}
set barred {}
foreach lib_cell [get_lib_cells */*] {
  set name [get_name $lib_cell]
  if {$name ni $spare_cells} { lappend barred $name }
}
set_dont_use $barred
set_port_buffer -none

# BUILD

# A mapping left from an earlier run must not outlive a failed one.
file delete -force $cone_dir/cone_mapped.v
read_rtl -top eco_cone $cone_dir/cone.v
synthesize -effort high -goal area

write_netlist -noattr $cone_dir/cone_mapped.v
report_cell_usage > $cone_dir/cone_cells.rpt
report_cell_usage

# CHECK

set foreign {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master ni $spare_cells} { lappend foreign "[get_name $cell] ($master)" }
}
if {[llength $foreign]} {
  puts stderr "cells without a spare kind: [join $foreign {, }]"
  file delete $cone_dir/cone_mapped.v
  exit 1
}

lassign $argv top out_dir sdc file_list blackbox

set threads 8
if {[info exists ::env(SYNTH_THREADS)]} { set threads $::env(SYNTH_THREADS) }
set_thread_count $threads

# LIBRARIES

# Slow corner only. Flops and clock gates come from the LVT sequential
# library alone, logic from LVT and RVT, and SLVT only where SYNTH_VT names it.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set logic_vts {LVT RVT}
if {[info exists ::env(SYNTH_VT)]} { set logic_vts $::env(SYNTH_VT) }

read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt $logic_vts {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# The port driver of the constraints is an RVT buffer, and the clock gate
# wrapper names an RVT cell. Their libraries are read for those cells, and
# the layout moves every gate and flop to LVT.
if {"RVT" ni $logic_vts} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
source $platform/setRC.tcl

# CELLS BARRED

# DFFHQx4 has no scan twin, and the scan swap needs every flop to be a
# rising-edge DFFHQN. Scan flops come in at the floorplan. The weak x1p and
# xp sizes are barred as in the platform, for pin access at 62% density.
set_dont_use {
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
  DFFHQN*_ASAP7_75t_R
  *x1p*_ASAP7* *xp*_ASAP7*
}

# SOURCES

set files {}
set list_handle [open $file_list]
foreach line [split [read $list_handle] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} { lappend files $line }
}
close $list_handle

if {$blackbox ne ""} {
  read_rtl -top $top -blackbox $blackbox {*}$files
} else {
  read_rtl -top $top {*}$files
}

# REGISTERS

# Registers keep their names and polarity and are never merged, so that the
# sign-off register pairing and the scan swap see the RTL's flops.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS

read_sdc -read_dir /opt/signoff $sdc

# Synthesis aims 5% slower than the sign-off derate, as room for what
# placement and the clock tree lose.
set_timing_derate -late -cell_delay 1.10

# Every clock gate wrapper holds one cell, u_icg, which stays as placed.
set clock_gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# Both tie cells of each metal revision bit stay, with the net between the
# bit and its reader, so that a metal change can move the bit from one tie
# to the other and the logic that reads it still reads a signal.
set metal_ties [get_cells -hierarchical -quiet *u_metal_bit*]
if {[llength $metal_ties]} {
  set_dont_touch $metal_ties
  set_dont_touch [get_nets -hierarchical -quiet *metal_revision*]
}

# BUILD

file mkdir $out_dir
set effort medium
if {[info exists ::env(SYNTH_EFFORT)]} { set effort $::env(SYNTH_EFFORT) }
synthesize -effort $effort -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate > $out_dir/estimate.rpt
report_wns > $out_dir/wns.rpt
report_tns > $out_dir/tns.rpt
report_results

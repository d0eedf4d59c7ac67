# CORNER AND SOURCES

# The netlists and parasitics are those that each level's sign-off run
# extracted from its final layout, so that the flat timing reads the same
# wires as the sign-off timer.
set corner $::env(FLAT_CORNER)          ;# SS, TT or FF, one a session
set top_run $::env(FLAT_TOP_RUN)
set tile_run $::env(FLAT_TILE_RUN)
set tile_count 16

foreach path [list $top_run/layout/final.v $tile_run/layout/final.v $top_run/parasitics/$corner.spef \
                $tile_run/parasitics/$corner.spef $::env(FLAT_SDC)] {
  if {![file exists $path]} {
    error "flat timing: $path is missing"
  }
}

# LIBRARIES

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}

# NETLISTS AND PARASITICS

# The tile's netlist defines the module that the top instantiates 16 times,
# so the design links with every tile's gates in place of its view.
read_verilog $tile_run/layout/final.v
read_verilog $top_run/layout/final.v
link_design dds_top

read_spef $top_run/parasitics/$corner.spef
for {set tile 0} {$tile < $tile_count} {incr tile} {
  read_spef -path u_tile_$tile $tile_run/parasitics/$corner.spef
}

# CONSTRAINTS

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(FLAT_EXTRA_SDC)]} {
  read_sdc $::env(FLAT_EXTRA_SDC)
}

# TIMER SETTINGS

# Settings of the timer itself come from the make include (FLAT_TIMER_SETUP),
# so that this script keeps to SDC and OpenSTA commands.
if {[info exists ::env(FLAT_TIMER_SETUP)]} {
  eval $::env(FLAT_TIMER_SETUP)
}

source flow/tile/settings.tcl
source flow/kit.tcl
source flow/checks.tcl
source flow/tile/common.tcl
source scripts/hold_classes.tcl
set_thread_count $threads

set database $::env(HOLD_DB)
set spef $::env(HOLD_SPEF)
set out_dir $::env(HOLD_DIR)
foreach path [list $database $spef $sdc] {
  if {![file exists $path]} { error "hold gap: $path is missing" }
}
file mkdir $out_dir

# ROUTED TILE AT FF

# The database must hold the netlist that the sign-off extracted. Only the
# fast corner is read, so every slack below is the hold slack at FF.
read_db $database
kit_read_liberty FF
set ::clock_tree_built 1
read_constraints $sdc
kit_wires $signal_layers $clock_layers

# Settings of the timer itself, as in the flat timing. The router's default
# reads a few hold paths through multi-input gates up to 3 ps worse than the
# sign-off timer, on estimated and extracted wires alike.
if {[info exists ::env(FLAT_TIMER_SETUP)]} {
  eval $::env(FLAT_TIMER_SETUP)
}

# GLOBAL-ROUTE ESTIMATE

# As the route stage reads the tile after its repair.
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $layer_adjustment
global_route
estimate_parasitics -global_routing
write_hold_classes $out_dir/estimate_global.tsv {""}

# PLACEMENT ESTIMATE

# As the clock tree stage reads the tile, with clock wires on M5.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
write_hold_classes $out_dir/estimate_placement.tsv {""}

# EXTRACTED WIRES

# The constraints are read again once the wires are in, so that the port
# budgets count from the register that the sign-off timer takes as the mean
# clock arrival.
read_spef $spef
read_constraints $sdc
report_parasitic_annotation
write_hold_classes $out_dir/extracted.tsv {""}

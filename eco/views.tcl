source flow/top/settings.tcl
source flow/kit.tcl
set_thread_count $threads

# As the views of release 1.2: one corner a session, so that each model
# holds that corner's delays alone.
set eco_dir $::env(ECO_DIR)
set corner $::env(VIEW_CORNER)
set view_name ${design}_[string tolower $corner]

read_db $eco_dir/final/$design.odb
kit_read_liberty $corner
read_liberty [file dirname $tile_lib]/dds_tile_[string tolower $corner].lib
set ::clock_tree_built 1
read_sdc $eco_dir/views/$design.views.sdc
set_propagated_clock [all_clocks]
read_spef $eco_dir/final/${design}_[string tolower $corner].spef

write_timing_model -library_name $view_name -cell_name $design $eco_dir/views/$view_name.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $eco_dir/views/$design.lef
}

source flow/kit.tcl

# LEVEL AND CORNER

# One corner a session, as in the sign-off's timing. The parasitics are those
# that the level's sign-off run extracted, read before the constraints as
# well as after them, as the sign-off does. at_mean_arrival picks the
# register nearest the mean clock arrival, and many registers lie within a
# few femtoseconds of it, so the arrivals must come from the same wires.
set build $::env(HANDOFF_BUILD)
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set constraints $::env(HANDOFF_SDC)
set suffix $::env(HANDOFF_SUFFIX)        ;# speed grade, empty at 1,000 MHz

set layout $build/$level$suffix/final/$level.odb
set parasitics $build/$level$suffix/signoff/parasitics/$corner.spef
set macro_libraries {}
if {$level eq "dds_top"} {
  set macro_libraries [list $build/dds_tile$suffix/views/dds_tile_[string tolower $corner].lib]
}

foreach path [concat $layout $parasitics $constraints $macro_libraries] {
  if {![file exists $path]} {
    error "$level $corner: $path is missing"
  }
}

# DESIGN

read_db $layout
kit_read_liberty $corner
foreach library $macro_libraries {
  read_liberty $library
}
read_spef $parasitics

# CONSTRAINTS

set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# The port loads are set after the SDC has asked for clock arrivals, and
# reach the port nets only once the parasitics are read again.
read_spef $parasitics

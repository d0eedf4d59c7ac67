# CLOCK

create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 24 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# TEST PINS

# Scan and test pins are held low in functional operation, which also keeps
# the scan muxes and the clock gate's test enable out of the functional paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS, LOADS AND DERATES

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {sample[*]}]
set_load 10 [get_ports {scan_out[*]}]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT BUDGETS
#
# The tile's budgets are shares of the broadcast and sample paths at the top,
# counted from the mean clock arrival at the tile registers. The outside
# shares are those of the 1,000 MHz grade, and the 200 ps less of the period
# and 6 ps less of uncertainty come off the tile's own shares.
#
# Inputs, 250 ps outside. The stage B flop, one repeater and the wire take
# about 100 ps, and the skew between the bank and the tile registers may use
# up to 100 ps, which leaves 50 ps spare at the top. The flat timing of
# release 1.0.1 had the whole path from stage B into the tile registers at
# 349 ps of the period, so at 0.8 ns the broadcast keeps about 420 ps. The
# tile has 526 ps to its input registers and its clock gate's enable.
#
# Outputs, 550 ps outside. The top's own budget for sample is 350 ps, its
# port-buffer strip adds one buffer and about 10 um of wire (40 ps), and
# the tile registers may sit up to 100 ps from the top's mean arrival, which
# leaves 60 ps spare at the top. The tile has 226 ps from its output
# registers, which sit along the south edge, to the pins under them.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 250 $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [all_outputs]
set_output_delay {*}$outside -max 550 $outputs
set_output_delay {*}$outside -min 0 $outputs

# CLOCK

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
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
# counted from the mean clock arrival at the tile registers.
#
# Inputs, 250 ps outside. Each stage B bank sits in the strip directly above
# the tile's bc_ pins. Its flop (about 70 ps clock to output at SS into 25 um
# of wire), one repeater and the wire take about 100 ps, and the skew between
# the bank and the tile registers may use up to 100 ps of the skew target.
# That leaves 50 ps spare at the top, and the tile 720 ps to its input
# registers in the north band and to its clock gate's enable.
#
# Outputs, 550 ps outside. The top's own budget for sample is 350 ps. Its
# port-buffer strip under the tiles adds one buffer into the 4 fF load and
# about 10 um of wire (40 ps), and the tile registers may sit up to 100 ps
# from the top's mean arrival. That leaves 60 ps spare at the top, and the
# tile 420 ps from its output registers to the south pins.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 250 $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [all_outputs]
set_output_delay {*}$outside -max 550 $outputs
set_output_delay {*}$outside -min 0 $outputs

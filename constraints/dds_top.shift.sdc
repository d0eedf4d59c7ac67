# CLOCKS

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# TEST PINS

# Shift holds every flop on its scan input and the clock gates open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS, LOADS AND DERATES

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {sample[*]}]
set_load 10 [get_ports {reg_ack reg_rdata[*] cmd_ready scan_out[*]}]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT BUDGETS

# Every port has 3.0 ns outside. The register port and the last scan chain
# count on reg_clk, all else on clk.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

set resets [get_ports {rst_n reg_rst_n}]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[72]}]
set core_inputs [delete_from_list [all_inputs -no_clocks] [concat $register_inputs $resets]]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$register -max 3000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs

set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[72]}]
set core_outputs [delete_from_list [all_outputs] $register_outputs]
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$register -max 3000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# RESETS

# rst_n and reg_rst_n are asynchronous in test as in use, and reach only the
# first stages of their synchronizers. As in the functional constraints, the
# zero input delays only start their paths from the ideal clock edge, one
# core cycle bounds the wire from each pin, and hold has no meaning for them.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# REGISTER CLOCK AND CORE CLOCK

# The two clocks are as unrelated in test as in use, and no chain crosses
# between them, so the crossings keep the bounds of the functional
# constraints. The request level enters the core, and the acknowledge level
# returns, each through a two-flop synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] \
  -to [get_cells {u_reg_if.u_request_sync.stage1*}]
set_false_path -hold -from [get_clocks reg_clk] -to [get_cells {u_reg_if.u_request_sync.stage1*}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] \
  -to [get_cells {u_reg_if.u_acknowledge_sync.stage1*}]
set_false_path -hold -from [get_clocks clk] -to [get_cells {u_reg_if.u_acknowledge_sync.stage1*}]

# Write, address and data of a request are held while its level crosses.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_reg_if.hold_*}] \
  -to [get_cells {u_reg_if.core_write* u_reg_if.core_addr* u_reg_if.core_wdata*}]
set_false_path -hold -from [get_cells {u_reg_if.hold_*}] \
  -to [get_cells {u_reg_if.core_write* u_reg_if.core_addr* u_reg_if.core_wdata*}]

# The register staging profile holds still while a commit request is open.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_reg_if.stage_word* u_reg_if.stage_mode*}] \
  -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_reg_if.stage_word* u_reg_if.stage_mode*}] -to [get_clocks clk]

# Core read data holds until the request falls.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_reg_if.core_rdata*}] \
  -to [get_cells {u_reg_if.reg_rdata*}]
set_false_path -hold -from [get_cells {u_reg_if.core_rdata*}] -to [get_cells {u_reg_if.reg_rdata*}]

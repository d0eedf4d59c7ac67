# CLOCKS

create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 24 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# TEST PINS

# Scan and test pins are held low in functional operation, which keeps the
# scan muxes, the clock gates' test enables and the reset bypass out of the
# functional paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS, LOADS AND DERATES

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {sample[*]}]
set_load 10 [get_ports {reg_ack reg_rdata[*] cmd_ready scan_out[*]}]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT BUDGETS

# The budgets belong to the neighbouring blocks and stay in absolute time at
# this grade. Inside the top they leave 426 ps for the sample path, 376 ps
# for the command stream and 226 ps from trig_in and sync_in to their flops.

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Command stream
set command_inputs [get_ports {cmd_valid cmd_data[*] cmd_sop cmd_eop cmd_sync cmd_bsn[*]}]
set_input_delay {*}$core -max 400 $command_inputs
set_input_delay {*}$core -min 0 $command_inputs
set_output_delay {*}$core -max 400 [get_ports cmd_ready]
set_output_delay {*}$core -min 0 [get_ports cmd_ready]

# Trigger and sync
set_input_delay {*}$core -max 550 [get_ports {trig_in sync_in}]
set_input_delay {*}$core -min 0 [get_ports {trig_in sync_in}]

# Samples
set_output_delay {*}$core -max 350 [get_ports {sample[*]}]
set_output_delay {*}$core -min 0 [get_ports {sample[*]}]

# Register port. Addresses are byte addresses of words, and reg_addr[1:0]
# drive nothing.
set register_inputs [get_ports {reg_req reg_write reg_addr[7] reg_addr[6] reg_addr[5] reg_addr[4] reg_addr[3] reg_addr[2] reg_wdata[*]}]
set_input_delay {*}$register -max 2500 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 2500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Test ports carry no functional data. The tiles' chains and the top's eight
# core chains are on clk, the last chain on reg_clk.
set core_test_inputs [delete_from_list [get_ports {scan_en test_mode scan_in[*]}] [get_ports {scan_in[72]}]]
set_input_delay {*}$core -max 400 $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set core_test_outputs [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[72]}]]
set_output_delay {*}$core -max 400 $core_test_outputs
set_output_delay {*}$core -min 0 $core_test_outputs
set_input_delay {*}$register -max 400 [get_ports {scan_in[72]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[72]}]
set_output_delay {*}$register -max 400 [get_ports {scan_out[72]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[72]}]

# RESETS

# rst_n and reg_rst_n are asynchronous at the pins and reach only the first
# stages of the reset synchronizers. The zero input delays only start their
# paths, from the ideal clock edge, since a reference pin would add its
# latency to a bound that ignores latency. One core cycle bounds the wire
# from each pin, and hold has no meaning for them.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# REGISTER CLOCK AND CORE CLOCK

# The request level enters the core, and the acknowledge level returns, each
# through a two-flop synchronizer. The bound of one core cycle keeps the
# first stage's settling time.
set_max_delay 800 -ignore_clock_latency -from [get_clocks reg_clk] \
  -to [get_cells {u_reg_if.u_request_sync.stage1*}]
set_false_path -hold -from [get_clocks reg_clk] -to [get_cells {u_reg_if.u_request_sync.stage1*}]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] \
  -to [get_cells {u_reg_if.u_acknowledge_sync.stage1*}]
set_false_path -hold -from [get_clocks clk] -to [get_cells {u_reg_if.u_acknowledge_sync.stage1*}]

# Write, address and data of a request are held from before the request
# level rises until its acknowledge, and the core takes them only once the
# synchronized level has risen. One core cycle bounds their skew against it.
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_reg_if.hold_*}] \
  -to [get_cells {u_reg_if.core_write* u_reg_if.core_addr* u_reg_if.core_wdata*}]
set_false_path -hold -from [get_cells {u_reg_if.hold_*}] \
  -to [get_cells {u_reg_if.core_write* u_reg_if.core_addr* u_reg_if.core_wdata*}]

# The register staging profile holds still while a commit request is open,
# and the bank copies it in the cycle after the core takes the request.
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_reg_if.stage_word* u_reg_if.stage_mode*}] \
  -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_reg_if.stage_word* u_reg_if.stage_mode*}] -to [get_clocks clk]

# Core read data is written before the acknowledge level rises and holds
# until the request falls. The register clock takes it only with the
# synchronized acknowledge.
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_reg_if.core_rdata*}] \
  -to [get_cells {u_reg_if.reg_rdata*}]
set_false_path -hold -from [get_cells {u_reg_if.core_rdata*}] -to [get_cells {u_reg_if.reg_rdata*}]

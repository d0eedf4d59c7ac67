# ECO 1's cone as the metal-only stage mapped it in run 025 (4 INVx2, 5 NAND2x1,
# 3 OAI21x1 and one new flop on clk), for a reach check on a top that already
# holds ECO 1's function. Each cut net of release 1.2 is given as a pin of the
# register that it came from, because register names are the same at both
# grades and net numbers are not. The core reset is taken at the D pin of
# CTRL.MUTE_ON_ERROR, where it joins that register's logic, because its own
# synchronizer flop lies far east of the strip's centre.
set eco_gates {
  {_10_ INVx2_ASAP7_75t_L {A {pin {u_ramp_ctrl.mute_next$_DFF_P_} D} Y {new eco__01_}}}
  {_11_ INVx2_ASAP7_75t_L {A {register u_reg_if.ctrl_mute_on_error} Y {new eco__02_}}}
  {_12_ OAI21x1_ASAP7_75t_L {A1 {pin {u_cmd_if.bsn_error$_DFF_P_} QN} A2 {pin {u_cmd_if.frame_error$_DFF_P_} QN} B {new eco__02_} Y {new eco__03_}}}
  {_13_ NAND2x1_ASAP7_75t_L {A {new eco__03_} B {new eco__01_} Y {new eco_d_u_ramp_ctrl_mute_next}}}
  {_14_ INVx2_ASAP7_75t_L {A {pin {u_reg_if.core_rdata[8]$_DFFE_PP_} D} Y {new eco__04_}}}
  {_15_ NAND2x1_ASAP7_75t_L {A {pin {u_reg_if.pending$_DFF_P_} QN} B {pin {u_reg_if.core_addr[3]$_DFFE_PP_} QN} Y {new eco__05_}}}
  {_16_ NAND2x1_ASAP7_75t_L {A {new eco__02_} B {pin {u_reg_if.ctrl_mute_on_error$_DFFE_PP_} D} Y {new eco__06_}}}
  {_17_ OAI21x1_ASAP7_75t_L {A1 {new eco__05_} A2 {new eco__06_} B {new eco__04_} Y {new eco_d_u_reg_if_core_rdata_8}}}
  {_18_ INVx2_ASAP7_75t_L {A {pin {u_reg_if.core_write$_DFFE_PP_} QN} Y {new eco__07_}}}
  {_19_ NAND2x1_ASAP7_75t_L {A {pin {u_reg_if.ctrl_mute_on_error$_DFFE_PP_} D} B {pin {u_reg_if.core_wdata[3]$_DFFE_PP_} QN} Y {new eco__08_}}}
  {_20_ NAND2x1_ASAP7_75t_L {A {new eco__02_} B {pin {u_reg_if.core_addr[2]$_DFFE_PP_} QN} Y {new eco__09_}}}
  {_21_ OAI21x1_ASAP7_75t_L {A1 {new eco__07_} A2 {new eco__08_} B {new eco__09_} Y {new eco_d_u_reg_if_ctrl_mute_on_error}}}
}
set eco_registers {
  {{u_ramp_ctrl.mute_next} changed {new eco_d_u_ramp_ctrl_mute_next} clk {u_ramp_ctrl.mute_next$_DFF_P_}}
  {{u_reg_if.core_rdata[8]} changed {new eco_d_u_reg_if_core_rdata_8} clk {u_reg_if.core_rdata[8]$_DFFE_PP_}}
  {{u_reg_if.ctrl_mute_on_error} new {new eco_d_u_reg_if_ctrl_mute_on_error} clk {-}}
}

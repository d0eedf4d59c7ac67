{
  "top": "dds_top",
  "files": [
    "rtl/sine_pkg.sv",
    "rtl/profile_pkg.sv",
    "rtl/sine_rom.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/prefix_adder.sv",
    "rtl/amplitude_stage.sv",
    "rtl/tile_base.sv",
    "rtl/tile_lane.sv",
    "rtl/dds_tile.sv",
    "rtl/rst_sync.sv",
    "rtl/metal_bit.sv",
    "rtl/reg_if.sv",
    "rtl/cmd_if.sv",
    "rtl/profile_bank.sv",
    "rtl/ramp_ctrl.sv",
    "rtl/accum.sv",
    "rtl/bc_stage.sv",
    "rtl/bc_pipe.sv",
    "rtl/dds_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dds_top_tb",
    "files": ["tb/dds_top_tb.sv"],
    "inc": [],
    "data": ["model/sine_table.hex"],
    "timescale": "1ns/1ps",
    "seconds": 8,
    "plusargs": [
      "+test=workload +seed=1 +revision=00000500",
      "+test=switching +seed=2 +revision=00000500",
      "+test=latency,error_mute_switch,gate_rate +seed=3,15,18 +revision=00000500",
      "+test=alignment,error_mute +seed=4,13 +revision=00000500",
      "+test=race,error_mute_race +seed=5,14 +reg_phase_ns=1.3 +revision=00000500",
      "+test=ports,error_mute_ctrl +seed=6,16 +reg_phase_ns=2.1 +revision=00000500",
      "+test=reset_core,gate_resets +seed=7,21 +revision=00000500",
      "+test=reset_sweep,gate_amplitude +seed=8,19 +revision=00000500",
      "+test=reset_reg,error_mute_reset +seed=9,17 +reg_phase_ns=3.7 +revision=00000500",
      "+test=enable +seed=10 +revision=00000500",
      "+test=random,gate_events +seed=11,20 +reg_phase_ns=0.8 +revision=00000500",
      "+test=random +seed=12 +reg_phase_ns=4.2 +revision=00000500"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dds_model.py",
  "macros": ["dds_tile"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": null},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}

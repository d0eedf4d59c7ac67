{
  "top": "dds_top",
  "files": [
    "build/dds_top_1250_eco1/src/rtl/sine_pkg.sv",
    "build/dds_top_1250_eco1/src/rtl/profile_pkg.sv",
    "build/dds_top_1250_eco1/src/rtl/sine_rom.sv",
    "build/dds_top_1250_eco1/src/rtl/clock_gate.sv",
    "build/dds_top_1250_eco1/src/rtl/sync_2ff.sv",
    "build/dds_top_1250_eco1/src/rtl/prefix_adder.sv",
    "build/dds_top_1250_eco1/src/rtl/tile_base.sv",
    "build/dds_top_1250_eco1/src/rtl/tile_lane.sv",
    "build/dds_top_1250_eco1/src/rtl/dds_tile.sv",
    "build/dds_top_1250_eco1/src/rtl/rst_sync.sv",
    "build/dds_top_1250_eco1/src/rtl/metal_bit.sv",
    "build/dds_top_1250_eco1/src/rtl/reg_if.sv",
    "build/dds_top_1250_eco1/src/rtl/cmd_if.sv",
    "build/dds_top_1250_eco1/src/rtl/profile_bank.sv",
    "build/dds_top_1250_eco1/src/rtl/ramp_ctrl.sv",
    "build/dds_top_1250_eco1/src/rtl/accum.sv",
    "build/dds_top_1250_eco1/src/rtl/bc_stage.sv",
    "build/dds_top_1250_eco1/src/rtl/bc_pipe.sv",
    "build/dds_top_1250_eco1/src/rtl/dds_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dds_top_tb",
    "files": [
      "build/dds_top_1250_eco1/src/tb/dds_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "model/sine_table.hex"
    ],
    "timescale": "1ns/1ps",
    "seconds": 8,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=3",
      "+test=alignment +seed=4",
      "+test=ports +seed=6 +reg_phase_ns=2.1",
      "+test=reset_core +seed=7",
      "+test=reset_reg +seed=9 +reg_phase_ns=3.7",
      "+test=random +seed=11 +reg_phase_ns=0.8",
      "+test=error_mute +seed=13",
      "+test=error_mute_race +seed=14 +reg_phase_ns=1.3",
      "+test=error_mute_switch +seed=15",
      "+test=error_mute_ctrl +seed=16 +reg_phase_ns=2.1",
      "+test=error_mute_reset +seed=17 +reg_phase_ns=3.7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/dds_top_1250_eco1/src/model/dds_model.py",
  "macros": [
    "dds_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "dds_tile",
  "files": [
    "rtl/sine_pkg.sv",
    "rtl/sine_rom.sv",
    "rtl/clock_gate.sv",
    "rtl/amplitude_stage.sv",
    "rtl/tile_base.sv",
    "rtl/tile_lane.sv",
    "rtl/dds_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "dds_tile_tb",
    "files": ["tb/dds_tile_tb.sv"],
    "inc": [],
    "data": ["model/sine_table.hex"],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=extremes +seed=3",
      "+test=mute +seed=4",
      "+test=enable +seed=5",
      "+test=reset +seed=6",
      "+test=random +seed=7",
      "+test=extremes +seed=8",
      "+test=test_mode +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dds_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}

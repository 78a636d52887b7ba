{
  "top": "pershore_fpc",
  "files": [
    "rtl/fpc_sync.sv",
    "rtl/fpc_reset_sync.sv",
    "rtl/fpc_clock_gate.sv",
    "rtl/fpc_plane_ram.sv",
    "rtl/fpc_hist_ram.sv",
    "rtl/fpc_lane_fifo.sv",
    "rtl/fpc_fp2fix.sv",
    "rtl/fpc_predictor.sv",
    "rtl/fpc_quantizer.sv",
    "rtl/fpc_histogram.sv",
    "rtl/fpc_encoder.sv",
    "rtl/fpc_packer.sv",
    "rtl/fpc_lane.sv",
    "rtl/fpc_code_builder.sv",
    "rtl/fpc_axis_in.sv",
    "rtl/fpc_axis_out.sv",
    "rtl/fpc_regs.sv",
    "rtl/pershore_fpc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pershore_fpc_tb",
    "files": ["tb/pershore_fpc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=7",
      "+test=extremes +seed=3",
      "+test=jobs",
      "+test=drops +seed=5",
      "+test=core_reset +seed=11",
      "+test=reg_reset +seed=13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fpc.py",
  "macros": ["fakeram7_128x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_values_per_kcycle", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": ["Exploring the Benefits of Compression to Improve Data-intensive Neural Network Inference (Master's thesis, Chalmers University of Technology)"]
  }
}

{
  "top": "kgrid",
  "files": [
    "rtl/kgrid_clock_gate.sv",
    "rtl/kgrid_sram_256x64.sv",
    "rtl/kgrid_sram_64x28.sv",
    "rtl/kgrid_sample_buffer.sv",
    "rtl/kgrid_bin_directory.sv",
    "rtl/kgrid_axil.sv",
    "rtl/kgrid_loader.sv",
    "rtl/kgrid_sequencer.sv",
    "rtl/kgrid_crossbar.sv",
    "rtl/kgrid_lane.sv",
    "rtl/kgrid_writer.sv",
    "rtl/kgrid.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "cfg_clk", "period_ns": 1.886, "target_ns": 1.886}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "kgrid_tb",
    "files": ["tb/kgrid_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=sparse",
      "+test=errors",
      "+test=framing",
      "+test=backpressure",
      "+test=kernel_busy",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=phases",
      "+test=arith",
      "+test=back_to_back"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kgrid_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/kgrid.sdc"]},
  "goal": {"figure": "bench_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Accelerating the Nonuniform Fast Fourier Transform using FPGAs"]}
}

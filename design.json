{
  "top": "depth_convert",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_stage.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/input_skid.sv",
    "rtl/output_stage.sv",
    "rtl/small_fifo.sv",
    "rtl/prefix_adder.sv",
    "rtl/pixel_regfile.sv",
    "rtl/plane_lane.sv",
    "rtl/gradient_fit.sv",
    "rtl/staging_buffer.sv",
    "rtl/plane_store.sv",
    "rtl/swizzle_converter.sv",
    "rtl/expand_converter.sv",
    "rtl/pack_converter.sv",
    "rtl/l2_port.sv",
    "rtl/tile_sequencer.sv",
    "rtl/axi_registers.sv",
    "rtl/pass_stage.sv",
    "rtl/depth_convert.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_resetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "depth_convert_tb",
    "files": [
      "tb/handshake_monitor.sv",
      "tb/l2_slice_model.sv",
      "tb/depth_convert_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=ops +seed=1",
      "+test=fit +seed=2",
      "+test=hazard +seed=3",
      "+test=mixed_random +seed=4",
      "+test=mixed_ready +seed=5",
      "+test=surface_change +seed=6",
      "+test=reset_core +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_axi +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_both +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=workload +seed=10",
      "+test=refit +seed=11",
      "+test=axi +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/depth_convert.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/depth_convert_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_expand_cycles_per_tile",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

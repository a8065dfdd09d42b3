{
  "top": "stb_top",
  "files": [
    "rtl/stb_pkg.sv",
    "rtl/stb_bank.sv",
    "rtl/stb_clock_gate.sv",
    "rtl/stb_sync.sv",
    "rtl/stb_reset_sync.sv",
    "rtl/stb_reset_control.sv",
    "rtl/stb_intake_slice.sv",
    "rtl/stb_intake_fifo.sv",
    "rtl/stb_plane_writer.sv",
    "rtl/stb_plane_buffer.sv",
    "rtl/stb_totalizer.sv",
    "rtl/stb_flash_sequencer.sv",
    "rtl/stb_column_check.sv",
    "rtl/stb_register_port.sv",
    "rtl/stb_register_file.sv",
    "rtl/stb_lane_input.sv",
    "rtl/stb_lane_popcount.sv",
    "rtl/stb_lane_tracker.sv",
    "rtl/stb_lane_expander.sv",
    "rtl/stb_lane_profile.sv",
    "rtl/stb_lane_pattern_fifo.sv",
    "rtl/stb_lane.sv",
    "rtl/stb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rast_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "ctl_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tx_clk[0]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk[1]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk[2]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk[3]",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rast_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stb_tb",
    "files": [
      "tb/stb_tb_pkg.sv",
      "tb/stb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=4",
      "+test=resets",
      "+test=resets_all +seed=3",
      "+test=resets_all +seed=5",
      "+test=review",
      "+test=cases",
      "+test=txstop",
      "+test=flashlast",
      "+test=headroom"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/stb_model.py",
  "macros": [
    "fakeram_256x64",
    "stb_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/stb_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flash_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Carry-save adder (encyclopedia article), section Technical details"
    ]
  }
}

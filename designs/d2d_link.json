{
  "top": "d2d_link",
  "files": [
    "rtl/d2d_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/link_ctrl.sv",
    "rtl/read_table.sv",
    "rtl/reset_sync.sv",
    "rtl/rsp_mux.sv",
    "rtl/crc32_flit.sv",
    "rtl/rx_decode.sv",
    "rtl/deskew.sv",
    "rtl/descrambler.sv",
    "rtl/lane_buffer.sv",
    "rtl/rx_lane.sv",
    "rtl/rx_path.sv",
    "rtl/sram_64x256.sv",
    "rtl/egress_queue.sv",
    "rtl/tx_fifo.sv",
    "rtl/tx_output.sv",
    "rtl/scrambler.sv",
    "rtl/tx_scheduler.sv",
    "rtl/tx_path.sv",
    "rtl/d2d_link.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.689655,
      "target_ns": 0.689655
    },
    {
      "port": "rx_clk0",
      "period_ns": 2.55974,
      "target_ns": 2.55974
    },
    {
      "port": "rx_clk1",
      "period_ns": 2.55974,
      "target_ns": 2.55974
    },
    {
      "port": "rx_clk2",
      "period_ns": 2.55974,
      "target_ns": 2.55974
    },
    {
      "port": "rx_clk3",
      "period_ns": 2.55974,
      "target_ns": 2.55974
    },
    {
      "port": "rx_clk4",
      "period_ns": 2.55974,
      "target_ns": 2.55974
    },
    {
      "port": "rx_clk5",
      "period_ns": 2.55974,
      "target_ns": 2.55974
    },
    {
      "port": "rx_clk6",
      "period_ns": 2.55974,
      "target_ns": 2.55974
    },
    {
      "port": "rx_clk7",
      "period_ns": 2.55974,
      "target_ns": 2.55974
    },
    {
      "port": "tx_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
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
    "top": "celle_d2d_tb",
    "files": [
      "rtl/cfg_port.sv",
      "rtl/cfg_registers.sv",
      "rtl/top_gated_register.sv",
      "rtl/counter_link.sv",
      "rtl/fence_unit.sv",
      "rtl/sram_64x64_2p.sv",
      "rtl/counter_bank.sv",
      "rtl/egress_bus_credits.sv",
      "rtl/top_data_register.sv",
      "rtl/egress_bus_side.sv",
      "rtl/request_issue.sv",
      "rtl/request_port.sv",
      "rtl/response_error_queue.sv",
      "rtl/response_link_buffer.sv",
      "rtl/response_merge.sv",
      "rtl/top_pipe.sv",
      "rtl/top_link_stage.sv",
      "rtl/celle_d2d.sv",
      "tb/reference_model.sv",
      "tb/far_end.sv",
      "tb/celle_d2d_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_link0",
    "plusargs": [
      "+test=workload",
      "+test=fences",
      "+test=credits",
      "+test=counters",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_lane",
      "+test=reset_tx",
      "+test=reset_all",
      "+test=lock",
      "+test=loop",
      "+test=random"
    ],
    "seconds": 20
  },
  "macros": [
    "fakeram7_64x256"
  ],
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

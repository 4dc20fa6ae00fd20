{
  "top": "crossbill_upc",
  "files": [
    "rtl/upc_pkg.sv",
    "rtl/upc_hash_pkg.sv",
    "rtl/upc_sync.sv",
    "rtl/upc_reset_sync.sv",
    "rtl/upc_reset_sync_edge.sv",
    "rtl/upc_pulse_sync.sv",
    "rtl/upc_clock_gate.sv",
    "rtl/upc_bist_compare.sv",
    "rtl/upc_sram_1p.sv",
    "rtl/upc_sram_2p.sv",
    "rtl/upc_scan_out.sv",
    "rtl/upc_hec.sv",
    "rtl/upc_descrambler.sv",
    "rtl/upc_delineator.sv",
    "rtl/upc_output_stage.sv",
    "rtl/upc_cell_pointer.sv",
    "rtl/upc_fifo_handshake.sv",
    "rtl/upc_input_fifo.sv",
    "rtl/upc_output_fifo.sv",
    "rtl/upc_cell_mover.sv",
    "rtl/upc_cell_buffer.sv",
    "rtl/upc_secded_encode.sv",
    "rtl/upc_secded_decode.sv",
    "rtl/upc_lookup_way.sv",
    "rtl/upc_lookup.sv",
    "rtl/upc_gcra.sv",
    "rtl/upc_policer.sv",
    "rtl/upc_entry_arbiter.sv",
    "rtl/upc_pipeline.sv",
    "rtl/upc_spi_slave.sv",
    "rtl/upc_host_registers.sv",
    "rtl/upc_host.sv",
    "rtl/upc_bist.sv",
    "rtl/upc_boundary.sv",
    "rtl/upc_tap.sv",
    "rtl/upc_core.sv",
    "rtl/crossbill_upc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk_i",
      "period_ns": 9.645,
      "target_ns": 9.645
    },
    {
      "port": "line_clk_i",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "tck_i",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n_i",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n_i",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "crossbill_upc_tb",
    "files": [
      "tb/crossbill_upc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=policing",
      "+test=host",
      "+test=reset_core",
      "+test=reset_line",
      "+test=reset_datapath",
      "+test=delineation",
      "+test=bist",
      "+test=jtag",
      "+test=line_stop",
      "+test=backlog"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/upc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_mcells_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

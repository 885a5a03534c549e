{
  "top": "goldeneye_pwe",
  "files": [
    "rtl/pwe_pkg.sv",
    "rtl/goldeneye_pwe.sv",
    "rtl/pwe_access_rx.sv",
    "rtl/pwe_apb.sv",
    "rtl/pwe_chunk_free.sv",
    "rtl/pwe_chunk_links.sv",
    "rtl/pwe_clock_gate.sv",
    "rtl/pwe_decap.sv",
    "rtl/pwe_decap_parser.sv",
    "rtl/pwe_encap.sv",
    "rtl/pwe_encap_fifo.sv",
    "rtl/pwe_encap_shifter.sv",
    "rtl/pwe_fifo.sv",
    "rtl/pwe_header_rotator.sv",
    "rtl/pwe_ipv4_checksum.sv",
    "rtl/pwe_mac_keys.sv",
    "rtl/pwe_mac_learn.sv",
    "rtl/pwe_mac_table.sv",
    "rtl/pwe_registers.sv",
    "rtl/pwe_reorder.sv",
    "rtl/pwe_reorder_buffer.sv",
    "rtl/pwe_reorder_context.sv",
    "rtl/pwe_reorder_control.sv",
    "rtl/pwe_reorder_input.sv",
    "rtl/pwe_reorder_output.sv",
    "rtl/pwe_reorder_reader.sv",
    "rtl/pwe_reorder_writer.sv",
    "rtl/pwe_reset_sync.sv",
    "rtl/pwe_resolver.sv",
    "rtl/pwe_resolver_decision.sv",
    "rtl/pwe_resolver_stream.sv",
    "rtl/pwe_skid.sv",
    "rtl/pwe_slot_pointers.sv",
    "rtl/pwe_sram_2048x39.sv",
    "rtl/pwe_sram_256x128.sv",
    "rtl/pwe_sram_256x32.sv",
    "rtl/pwe_sram_256x34.sv",
    "rtl/pwe_sram_256x64.sv",
    "rtl/pwe_sync.sv",
    "rtl/pwe_tx_context.sv",
    "rtl/pwe_tx_header.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.711111,
      "target_ns": 0.711111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "goldeneye_pwe_tb",
    "files": [
      "tb/pwe_ref_model.sv",
      "tb/pwe_tb_stream.sv",
      "tb/goldeneye_pwe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reorder",
      "+test=buffer",
      "+test=contexts",
      "+test=encap",
      "+test=mac",
      "+test=errors",
      "+test=reset_traffic",
      "+test=reset_apb",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=release"
    ],
    "timescale": "1ps/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/pwe_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_256x34",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gbps_each_way",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

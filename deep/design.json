{
  "top": "fault_injector",
  "files": [
    "build/fault_injector_deep/src/rtl/fi_pkg.sv",
    "build/fault_injector_deep/src/rtl/ingress_pkg.sv",
    "build/fault_injector_deep/src/rtl/egress_pkg.sv",
    "build/fault_injector_deep/src/rtl/clock_gate.sv",
    "build/fault_injector_deep/src/rtl/sync_cell.sv",
    "build/fault_injector_deep/src/rtl/reset_sync.sv",
    "build/fault_injector_deep/src/rtl/sram_256x64.sv",
    "build/fault_injector_deep/src/rtl/sram_128x64.sv",
    "build/fault_injector_deep/src/deep/rtl/rx_port.sv",
    "build/fault_injector_deep/src/deep/rtl/config_decoder.sv",
    "build/fault_injector_deep/src/deep/rtl/rule_table.sv",
    "build/fault_injector_deep/src/rtl/beat_delay_line.sv",
    "build/fault_injector_deep/src/rtl/parse_stage.sv",
    "build/fault_injector_deep/src/rtl/carry_save_tree.sv",
    "build/fault_injector_deep/src/deep/rtl/header_parser.sv",
    "build/fault_injector_deep/src/rtl/checksum_unit.sv",
    "build/fault_injector_deep/src/rtl/descriptor_builder.sv",
    "build/fault_injector_deep/src/rtl/buffer_writer.sv",
    "build/fault_injector_deep/src/rtl/frame_buffer.sv",
    "build/fault_injector_deep/src/deep/rtl/descriptor_store.sv",
    "build/fault_injector_deep/src/rtl/flush_control.sv",
    "build/fault_injector_deep/src/rtl/gated_queue.sv",
    "build/fault_injector_deep/src/deep/rtl/egress_reader.sv",
    "build/fault_injector_deep/src/rtl/rewrite_unit.sv",
    "build/fault_injector_deep/src/rtl/realigner.sv",
    "build/fault_injector_deep/src/rtl/tx_port.sv",
    "build/fault_injector_deep/src/deep/rtl/fault_injector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "gen_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "port_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "gen_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "port_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fault_injector_tb",
    "files": [
      "build/fault_injector_deep/src/deep/tb/fault_injector_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors",
      "eco/vectors",
      "deep/vectors"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=edits",
      "+test=header_deletes",
      "+test=review",
      "+test=gen_reset +vectors=deep",
      "+test=port_reset +vectors=deep",
      "+test=config +vectors=eco",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +port_phase_ps=611",
      "+test=buffer_full +vectors=deep",
      "+test=throughput +vectors=deep"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fi_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

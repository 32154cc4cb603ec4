{
  "top": "fault_injector",
  "files": [
    "rtl/fi_pkg.sv",
    "rtl/ingress_pkg.sv",
    "rtl/egress_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "deep/rtl/rx_port.sv",
    "deep/rtl/config_decoder.sv",
    "deep/rtl/rule_table.sv",
    "rtl/beat_delay_line.sv",
    "rtl/parse_stage.sv",
    "rtl/carry_save_tree.sv",
    "deep/rtl/header_parser.sv",
    "rtl/checksum_unit.sv",
    "rtl/descriptor_builder.sv",
    "rtl/buffer_writer.sv",
    "rtl/frame_buffer.sv",
    "deep/rtl/descriptor_store.sv",
    "rtl/flush_control.sv",
    "rtl/gated_queue.sv",
    "deep/rtl/egress_reader.sv",
    "rtl/rewrite_unit.sv",
    "rtl/realigner.sv",
    "rtl/tx_port.sv",
    "deep/rtl/fault_injector.sv"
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
      "deep/tb/fault_injector_tb.sv"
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

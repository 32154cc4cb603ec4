tests/unit/ICGx1_ASAP7_75t_L.sv
macros/fakeram_256x64.sv
macros/fakeregfile_128x64.sv
rtl/fi_pkg.sv
rtl/ingress_pkg.sv
rtl/egress_pkg.sv
rtl/clock_gate.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/sram_256x64.sv
rtl/sram_128x64.sv
rtl/rx_port.sv
rtl/config_decoder.sv
rtl/rule_table.sv
rtl/beat_delay_line.sv
rtl/parse_stage.sv
rtl/carry_save_tree.sv
rtl/header_parser.sv
rtl/checksum_unit.sv
rtl/descriptor_builder.sv
rtl/buffer_writer.sv
rtl/frame_buffer.sv
rtl/descriptor_fifo.sv
rtl/flush_control.sv
rtl/gated_queue.sv
rtl/egress_reader.sv
rtl/rewrite_unit.sv
rtl/realigner.sv
rtl/tx_port.sv
rtl/fault_injector.sv
tests/unit/top_smoke_tb.sv

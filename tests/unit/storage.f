rtl/fi_pkg.sv
rtl/egress_pkg.sv
tests/unit/ICGx1_ASAP7_75t_L.sv
macros/fakeram_256x64.sv
macros/fakeregfile_128x64.sv
rtl/clock_gate.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/sram_256x64.sv
rtl/sram_128x64.sv
rtl/rx_port.sv
rtl/config_decoder.sv
rtl/rule_table.sv
rtl/buffer_writer.sv
rtl/frame_buffer.sv
rtl/descriptor_fifo.sv
rtl/flush_control.sv
rtl/gated_queue.sv
rtl/egress_reader.sv
tests/unit/storage_tb.sv

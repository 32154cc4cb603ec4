rtl/fi_pkg.sv
rtl/egress_pkg.sv
tests/unit/ICGx1_ASAP7_75t_L.sv
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/gated_queue.sv
rtl/egress_reader.sv
rtl/rewrite_unit.sv
rtl/realigner.sv
rtl/tx_port.sv
tests/unit/egress_chain_tb.sv

tests/unit/ICGx1_ASAP7_75t_L.sv
rtl/fi_pkg.sv
rtl/ingress_pkg.sv
rtl/clock_gate.sv
rtl/parse_stage.sv
rtl/beat_delay_line.sv
rtl/carry_save_tree.sv
rtl/header_parser.sv
rtl/checksum_unit.sv
rtl/descriptor_builder.sv
tests/unit/ingress_chain_tb.sv

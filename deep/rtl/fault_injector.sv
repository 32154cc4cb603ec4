// Length-field fault injector between a 400GbE port's frame generator and its MAC.
module fault_injector #(
  parameter int HEADER_BYTES = 96
) (
  // GENERATOR LINK
  input  logic         gen_clk,
  input  logic         gen_rst_n,
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [511:0] rx_data,
  input  logic [63:0]  rx_keep,
  input  logic         rx_last,
  input  logic [7:0]   rx_stream,

  // MAC LINK
  input  logic         port_clk,
  input  logic         port_rst_n,
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [511:0] tx_data,
  output logic [63:0]  tx_keep,
  output logic         tx_last,

  // SCAN
  input  logic         scan_enable,
  input  logic         scan_mode,
  // The chains are stitched after placement, so the RTL leaves the inputs open and the outputs low.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  import fi_pkg::*;
  import ingress_pkg::*;
  import egress_pkg::*;

  assign scan_out = '0;

  // RESETS
  logic gen_logic_rst_n;
  logic port_logic_rst_n;
  logic gen_pointer_rst_n;
  logic port_pointer_rst_n;

  reset_sync u_gen_reset (
    .clk       (gen_clk),
    .rst_n_in  (gen_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (gen_logic_rst_n)
  );

  reset_sync u_port_reset (
    .clk       (port_clk),
    .rst_n_in  (port_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (port_logic_rst_n)
  );

  // GENERATOR LINK AND CONFIGURATION
  logic          rx_ready_flop;
  logic          head_first;
  logic          head_last;
  logic [15:0]   head_ethertype;
  logic [13:0]   head_keep;
  logic          head_is_config;
  logic          stage_valid;
  logic          stage_first;
  logic          stage_config;
  logic [7:0]    stage_stream;
  logic [319:112] stage_config_data;
  logic [39:0]   stage_config_keep;
  ingress_beat_t in_beat;
  logic [8:0]    buffer_used;
  logic [8:0]    descriptors_used;
  // The write side needs no first flag.
  /* verilator lint_off UNUSEDSIGNAL */
  ingress_beat_t out_beat;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          admit;
  logic          drain;
  logic          drained;
  logic          gen_link_enable;

  // No beat is taken from the fall of the reset pin until the logic has been reset, whatever the flop holds.
  assign rx_ready = rx_ready_flop & gen_link_enable;

  rx_port u_rx_port (
    .clk              (gen_clk),
    .rst_n            (gen_logic_rst_n),
    .scan_enable      (scan_enable),
    .rx_valid         (rx_valid),
    .rx_ready         (rx_ready_flop),
    .rx_data          (rx_data),
    .rx_keep          (rx_keep),
    .rx_last          (rx_last),
    .rx_stream        (rx_stream),
    .head_first       (head_first),
    .head_last        (head_last),
    .head_ethertype   (head_ethertype),
    .head_keep        (head_keep),
    .head_is_config   (head_is_config),
    .stage_valid      (stage_valid),
    .stage_first      (stage_first),
    .stage_config     (stage_config),
    .stage_stream     (stage_stream),
    .stage_config_data (stage_config_data),
    .stage_config_keep (stage_config_keep),
    .out_beat         (in_beat),
    .buffer_used      (buffer_used),
    .descriptors_used (descriptors_used),
    .exit_beat        (out_beat.valid & ~out_beat.abort),
    .exit_frame       (out_beat.valid & out_beat.last),
    .admit            (admit),
    .drain            (drain),
    .drained          (drained)
  );

  logic         rule_write;
  logic         rule_clear;
  logic [7:0]   rule_index;
  logic [191:0] rule_data;
  logic [191:0] in_rule;
  logic         in_rule_valid;
  logic         rules_suspend_write;
  logic         rules_suspend;
  logic         rules_suspended;

  config_decoder u_config_decoder (
    .head_first     (head_first),
    .head_last      (head_last),
    .head_ethertype (head_ethertype),
    .head_keep      (head_keep),
    .head_is_config (head_is_config),
    .stage_config   (stage_config),
    .stage_data     (stage_config_data),
    .stage_keep     (stage_config_keep),
    .rule_write     (rule_write),
    .rule_clear     (rule_clear),
    .rule_index     (rule_index),
    .rule_data      (rule_data),
    .rules_suspend_write (rules_suspend_write),
    .rules_suspend  (rules_suspend)
  );

  rule_table u_rule_table (
    .clk         (gen_clk),
    .rst_n       (gen_logic_rst_n),
    .scan_enable (scan_enable),
    .rule_write  (rule_write),
    .rule_clear  (rule_clear),
    .rule_index  (rule_index),
    .rule_data   (rule_data),
    .rules_suspend_write (rules_suspend_write),
    .rules_suspend (rules_suspend),
    .read        (stage_valid & stage_first),
    .read_index  (stage_stream),
    .rule        (in_rule),
    .rule_valid  (in_rule_valid),
    .rules_suspended (rules_suspended)
  );

  // INGRESS CHAIN
  ingress_beat_t            parse_beat;
  logic [511:0]             parse_first;
  logic                     parse_first_valid;
  parse_result_t            parse_context;
  ingress_beat_t            sum_beat;
  logic                     frame_done;
  logic [13:0]              frame_length;
  logic [5:0][1:0][15:0]    sums;
  edit_t                    out_edit;

  header_parser #(
    .HEADER_BYTES (HEADER_BYTES)
  ) u_header_parser (
    .clk               (gen_clk),
    .rst_n             (gen_logic_rst_n),
    .scan_enable       (scan_enable),
    .in_beat           (in_beat),
    .in_rule           (in_rule),
    .in_rule_valid     (in_rule_valid),
    .in_rules_suspended (rules_suspended),
    .parse_beat        (parse_beat),
    .parse_first       (parse_first),
    .parse_first_valid (parse_first_valid),
    .parse_context     (parse_context)
  );

  checksum_unit #(
    .HEADER_BYTES (HEADER_BYTES)
  ) u_checksum_unit (
    .clk               (gen_clk),
    .rst_n             (gen_logic_rst_n),
    .scan_enable       (scan_enable),
    .parse_beat        (parse_beat),
    .parse_first       (parse_first),
    .parse_first_valid (parse_first_valid),
    .parse_context     (parse_context),
    .sum_beat          (sum_beat),
    .frame_done        (frame_done),
    .frame_length      (frame_length),
    .sums              (sums)
  );

  descriptor_builder u_descriptor_builder (
    .clk           (gen_clk),
    .rst_n         (gen_logic_rst_n),
    .scan_enable   (scan_enable),
    .sum_beat      (sum_beat),
    .frame_done    (frame_done),
    .frame_length  (frame_length),
    .sums          (sums),
    .parse_context (parse_context),
    .out_beat      (out_beat),
    .out_edit      (out_edit)
  );

  // STORAGE AND CROSSING
  logic          push;
  descriptor_t   push_data;
  logic [8:0]    committed_pointer;
  logic          port_flush_request;
  logic          flush_acknowledge;
  logic          descriptor_hold;
  logic          port_link_enable;
  logic          desc_valid;
  descriptor_t   desc_data;
  logic          desc_pending;
  logic          desc_pop;
  logic          buffer_read_enable;
  logic [7:0]    buffer_read_address;
  logic [511:0]  buffer_read_data;
  logic [8:0]    buffer_read_pointer;

  frame_buffer u_frame_buffer (
    .scan_enable         (scan_enable),
    .gen_clk             (gen_clk),
    .gen_rst_n           (gen_logic_rst_n),
    .gen_pointer_rst_n   (gen_pointer_rst_n),
    .write_valid         (out_beat.valid),
    .write_last          (out_beat.last),
    .write_abort         (out_beat.abort),
    .write_bytes         (out_beat.bytes[5:0]),
    .write_data          (out_beat.data),
    .write_edit          (out_edit),
    .write_discard       (drain),
    .push                (push),
    .push_data           (push_data),
    .committed_pointer   (committed_pointer),
    .buffer_used         (buffer_used),
    .port_clk            (port_clk),
    .port_rst_n          (port_logic_rst_n),
    .port_pointer_rst_n  (port_pointer_rst_n),
    .buffer_read_enable  (buffer_read_enable),
    .buffer_read_address (buffer_read_address),
    .buffer_read_data    (buffer_read_data),
    .buffer_read_pointer (buffer_read_pointer)
  );

  descriptor_store u_descriptor_store (
    .scan_enable        (scan_enable),
    .gen_clk            (gen_clk),
    .gen_pointer_rst_n  (gen_pointer_rst_n),
    .push               (push),
    .push_data          (push_data),
    .used               (descriptors_used),
    .port_clk           (port_clk),
    .port_rst_n         (port_logic_rst_n),
    .port_pointer_rst_n (port_pointer_rst_n),
    .hold               (descriptor_hold),
    .desc_valid         (desc_valid),
    .desc_data          (desc_data),
    .desc_pending       (desc_pending),
    .desc_pop           (desc_pop)
  );

  flush_control u_flush_control (
    .scan_mode              (scan_mode),
    .gen_clk                (gen_clk),
    .gen_rst_n              (gen_logic_rst_n),
    .gen_reset_pin          (gen_rst_n),
    .gen_pointer_rst_n      (gen_pointer_rst_n),
    .drained                (drained),
    .admit                  (admit),
    .drain                  (drain),
    .port_clk               (port_clk),
    .port_rst_n             (port_logic_rst_n),
    .port_reset_pin         (port_rst_n),
    .port_pointer_rst_n     (port_pointer_rst_n),
    .port_flush_request     (port_flush_request),
    .port_flush_acknowledge (flush_acknowledge),
    .descriptor_hold        (descriptor_hold),
    .gen_link_enable        (gen_link_enable),
    .port_link_enable       (port_link_enable)
  );

  // EGRESS CHAIN
  logic                           beat_available;
  logic [511:0]                   beat_data;
  logic                           beat_pop;
  logic [1:0]                     beat_index;
  logic                           frame_valid;
  frame_params_t                  frame_params;
  logic                           frame_pop;
  // The rewrite unit has no input for the write queue's valid flag.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                           writes_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  field_write_t [WRITE_SLOTS-1:0] writes;
  logic                           writes_single;
  logic                           writes_pop;
  logic                           advance;
  logic [511:0]                   window_beat;
  logic                           aligned_valid;
  logic [511:0]                   aligned_data;
  logic [6:0]                     aligned_bytes;
  logic                           aligned_last;

  egress_reader u_egress_reader (
    .clk                 (port_clk),
    .rst_n               (port_logic_rst_n),
    .pointer_rst_n       (port_pointer_rst_n),
    .scan_enable         (scan_enable),
    .desc_valid          (desc_valid),
    .desc_data           (desc_data),
    .desc_pending        (desc_pending),
    .desc_pop            (desc_pop),
    .buffer_read_enable  (buffer_read_enable),
    .buffer_read_address (buffer_read_address),
    .buffer_read_data    (buffer_read_data),
    .buffer_read_pointer (buffer_read_pointer),
    .flush_request       (port_flush_request),
    .flush_write_address (committed_pointer),
    .flush_acknowledge   (flush_acknowledge),
    .beat_available      (beat_available),
    .beat_data           (beat_data),
    .beat_pop            (beat_pop),
    .frame_valid         (frame_valid),
    .frame_params        (frame_params),
    .frame_pop           (frame_pop),
    .writes_valid        (writes_valid),
    .writes              (writes),
    .writes_single       (writes_single),
    .writes_pop          (writes_pop)
  );

  rewrite_unit u_rewrite_unit (
    .clk           (port_clk),
    .rst_n         (port_logic_rst_n),
    .scan_enable   (scan_enable),
    .advance       (advance),
    .beat_load     (beat_pop),
    .beat_index    (beat_index),
    .beat_data     (beat_data),
    .writes        (writes),
    .writes_single (writes_single),
    .writes_pop    (writes_pop),
    .window_beat   (window_beat)
  );

  realigner u_realigner (
    .clk            (port_clk),
    .rst_n          (port_logic_rst_n),
    .scan_enable    (scan_enable),
    .advance        (advance),
    .frame_valid    (frame_valid),
    .frame_params   (frame_params),
    .frame_pop      (frame_pop),
    .beat_available (beat_available),
    .beat_pop       (beat_pop),
    .beat_index     (beat_index),
    .window_beat    (window_beat),
    .out_valid      (aligned_valid),
    .out_data       (aligned_data),
    .out_bytes      (aligned_bytes),
    .out_last       (aligned_last)
  );

  tx_port u_tx_port (
    .clk            (port_clk),
    .rst_n          (port_logic_rst_n),
    .scan_enable    (scan_enable),
    .port_rst_n_pin (port_link_enable),
    .in_valid       (aligned_valid),
    .in_data        (aligned_data),
    .in_bytes       (aligned_bytes),
    .in_last        (aligned_last),
    .ready          (advance),
    .tx_valid       (tx_valid),
    .tx_data        (tx_data),
    .tx_keep        (tx_keep),
    .tx_last        (tx_last),
    .tx_ready       (tx_ready)
  );

endmodule

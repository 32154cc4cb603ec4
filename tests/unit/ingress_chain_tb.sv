// Unit testbench of the ingress chain: drives recorded cycles and writes each edit.
// Runs in one simulator only, as given in Tools, section Unit testbenches.
module ingress_chain_tb;

  import fi_pkg::*;
  import ingress_pkg::*;

  parameter int HEADER_BYTES = 96;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  ingress_beat_t          in_beat;
  logic [191:0]           in_rule;
  logic                   in_rule_valid;
  ingress_beat_t          parse_beat;
  logic [511:0]           parse_first;
  logic                   parse_first_valid;
  parse_result_t          parse_context;
  ingress_beat_t          sum_beat;
  logic                   frame_done;
  logic [13:0]            frame_length;
  logic [5:0][1:0][15:0]  sums;
  ingress_beat_t          out_beat;
  edit_t                  out_edit;

  always #1 clk = ~clk;

  header_parser #(.HEADER_BYTES (HEADER_BYTES)) u_header_parser (
    .clk (clk), .rst_n (rst_n), .scan_enable (1'b0),
    .in_beat (in_beat), .in_rule (in_rule), .in_rule_valid (in_rule_valid),
    .parse_beat (parse_beat), .parse_first (parse_first), .parse_first_valid (parse_first_valid),
    .parse_context (parse_context)
  );

  checksum_unit #(.HEADER_BYTES (HEADER_BYTES)) u_checksum_unit (
    .clk (clk), .rst_n (rst_n), .scan_enable (1'b0),
    .parse_beat (parse_beat), .parse_first (parse_first), .parse_first_valid (parse_first_valid),
    .parse_context (parse_context),
    .sum_beat (sum_beat), .frame_done (frame_done), .frame_length (frame_length), .sums (sums)
  );

  descriptor_builder u_descriptor_builder (
    .clk (clk), .rst_n (rst_n), .scan_enable (1'b0),
    .sum_beat (sum_beat), .frame_done (frame_done), .frame_length (frame_length), .sums (sums),
    .parse_context (parse_context),
    .out_beat (out_beat), .out_edit (out_edit)
  );

  // STIMULUS
  integer         stimulus;
  integer         edits;
  integer         status;
  integer         cycle = 0;
  integer         errors = 0;
  integer         frames = 0;
  logic [3:0]     flags;
  logic [6:0]     bytes;
  logic [511:0]   data;
  logic           rule_valid;
  logic [191:0]   rule;
  ingress_beat_t  history [0:INGRESS_DEPTH];
  string          stimulus_file;
  string          edit_file;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) stimulus_file = "stimulus.txt";
    if (!$value$plusargs("edits=%s", edit_file)) edit_file = "edits.txt";
    stimulus = $fopen(stimulus_file, "r");
    edits = $fopen(edit_file, "w");
    in_beat = '0;
    in_rule = '0;
    in_rule_valid = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    while (!$feof(stimulus)) begin
      status = $fscanf(stimulus, "%h %h %h %h %h\n", flags, bytes, data, rule_valid, rule);
      if (status != 5) break;
      @(posedge clk);
      in_beat.valid <= flags[3];
      in_beat.first <= flags[2];
      in_beat.last <= flags[1];
      in_beat.abort <= flags[0];
      in_beat.bytes <= bytes;
      in_beat.data <= data;
      in_rule_valid <= rule_valid;
      in_rule <= rule;
    end
    @(posedge clk);
    in_beat <= '0;
    repeat (INGRESS_DEPTH + 4) @(posedge clk);
    $fclose(edits);
    $display("frames %0d, beat errors %0d", frames, errors);
    if (errors != 0) $error("delay line mismatch");
    $finish;
  end

  // CHECKS
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int index = INGRESS_DEPTH; index > 0; index--) history[index] <= history[index-1];
    history[0] <= in_beat;
    if (rst_n && cycle > INGRESS_DEPTH + 6 && (out_beat.valid !== history[INGRESS_DEPTH-1].valid
                  || (out_beat.valid && out_beat !== history[INGRESS_DEPTH-1]))) begin
      errors <= errors + 1;
      if (errors < 5) begin
        $display("cycle %0d: beat %b%b%b%b %0d, expected %b%b%b%b %0d", cycle, out_beat.valid, out_beat.first,
                 out_beat.last, out_beat.abort, out_beat.bytes, history[INGRESS_DEPTH-1].valid,
                 history[INGRESS_DEPTH-1].first, history[INGRESS_DEPTH-1].last, history[INGRESS_DEPTH-1].abort,
                 history[INGRESS_DEPTH-1].bytes);
      end
    end
    if (rst_n && out_beat.valid && out_beat.last && !out_beat.abort) begin
      frames <= frames + 1;
      $fdisplay(edits, "%h", out_edit);
    end
  end

endmodule

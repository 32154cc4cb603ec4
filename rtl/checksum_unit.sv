// Per-beat masked one's complement sums for the checksums of the edited frame.
module checksum_unit
  import fi_pkg::*;
  import ingress_pkg::*;
#(
  parameter int HEADER_BYTES = 96
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_enable,
  input  ingress_beat_t           parse_beat,
  input  logic [511:0]            parse_first,
  input  logic                    parse_first_valid,
  input  parse_result_t           parse_context,
  output ingress_beat_t           sum_beat,         // parse_beat delayed by CHECKSUM_DEPTH
  output logic                    frame_done,       // last beat of a kept frame in the tap stage
  output logic [13:0]             frame_length,
  output logic [5:0][1:0][15:0]   sums              // carry-save sums, final while sum_beat is a last beat
);

  localparam bit TWO_BEATS = HEADER_BYTES > BEAT_BYTES;
  localparam int TREES = 6;                         // outer IPv4, outer L4, inner IPv4, inner L4, addresses
  localparam int TREE_LEVELS = 3;
  localparam int TREE_WORDS = carry_save_words(32, TREE_LEVELS);

  // DELAY LINE
  ingress_beat_t [CHECKSUM_DEPTH-1:0] delay;

  beat_delay_line #(
    .DEPTH (CHECKSUM_DEPTH)
  ) u_delay_line (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .beat_in     (parse_beat),
    .stage_out   (delay)
  );

  assign sum_beat = delay[CHECKSUM_DEPTH-1];

  // BEAT INDEX AND FRAME LENGTH
  logic [7:0]   beat_count;
  logic [7:0]   index_now;
  logic         index_clk;

  assign index_now = parse_beat.first ? 8'd0 : beat_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 8'd0;
      frame_done <= 1'b0;
    end else begin
      if (parse_beat.valid) begin
        beat_count <= parse_beat.last ? 8'd0 : index_now + 8'd1;
      end
      frame_done <= parse_beat.valid & parse_beat.last & ~parse_beat.abort;
    end
  end

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (parse_beat.valid),
    .test_enable (scan_enable),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    frame_length <= {index_now[7:0], 6'd0} + {7'd0, parse_beat.bytes};
  end

  // TREE INPUT
  // A frame of two beats or more has its first beat summed from the parser's copy, in the slot just before its
  // second beat, because the first beat may have passed the tap before the parse was done.
  logic           tree_valid;
  logic           tree_first;
  logic           tree_last;
  logic [6:0]     tree_bytes;
  logic [7:0]     tree_index;
  logic [511:0]   tree_data;
  logic           tree_clk;
  logic           tree_load;
  /* verilator lint_off UNUSEDSIGNAL */
  parse_result_t  frame;
  /* verilator lint_on UNUSEDSIGNAL */

  assign tree_load = parse_first_valid | parse_beat.valid;
  assign frame = parse_context;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_valid <= 1'b0;
    end else begin
      tree_valid <= parse_first_valid | (parse_beat.valid & ~(TWO_BEATS & parse_beat.first & ~parse_beat.last));
    end
  end

  clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (tree_load),
    .test_enable (scan_enable),
    .gated_clk   (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    tree_first <= parse_first_valid | parse_beat.first;
    tree_last <= ~parse_first_valid & parse_beat.last;
    tree_bytes <= parse_beat.bytes;
    tree_index <= parse_first_valid ? 8'd0 : index_now;
    tree_data <= parse_first_valid ? parse_first : parse_beat.data;
  end

  // MASKS
  function automatic logic [6:0] lane_bound(input logic [13:0] position, input logic [7:0] index);
    if (position[13:6] < index) begin
      return 7'd0;
    end else if (position[13:6] == index) begin
      return {1'b0, position[5:0]};
    end
    return 7'd64;
  endfunction

  function automatic logic [63:0] lanes_below(input logic [6:0] bound);
    logic [63:0] lanes;
    for (int lane = 0; lane < 64; lane++) begin
      lanes[lane] = 7'(lane) < bound;
    end
    return lanes;
  endfunction

  function automatic logic [63:0] written_lanes(input logic valid, input logic [6:0] offset,
                                                input logic [1:0] byte_enable, input logic [7:0] index);
    logic [63:0] lanes;
    lanes = '0;
    if (valid && {7'd0, offset[6]} == index) begin
      lanes[offset[5:0]] = byte_enable[1];
      lanes[offset[5:0] + 6'd1] = byte_enable[0];
    end
    return lanes;
  endfunction

  logic [63:0]                    excluded;
  logic [63:0]                    in_frame;
  logic [31:0]                    swap_word;
  logic [TREES-1:0][63:0]         coverage;
  logic [TREES-1:0][31:0][15:0]   masked;

  always_comb begin
    logic [13:0]  start;
    logic [13:0]  finish;

    excluded = written_lanes(frame.chosen.valid, frame.chosen.offset, frame.chosen.byte_enable, tree_index);
    for (int slot = 0; slot < 4; slot++) begin
      excluded = excluded | written_lanes(frame.span[slot].write, frame.span[slot].offset, 2'b11, tree_index);
      excluded = excluded | written_lanes(frame.checksum[slot].write, frame.checksum[slot].offset, 2'b11,
                                          tree_index);
    end
    if (frame.realign.op == REALIGN_DELETE) begin
      excluded = excluded | (lanes_below(lane_bound({6'd0, frame.delete_finish}, tree_index))
                             & ~lanes_below(lane_bound({6'd0, frame.realign.position}, tree_index)));
    end
    in_frame = tree_last ? lanes_below(tree_bytes) : '1;
    for (int word = 0; word < 32; word++) begin
      swap_word[word] = frame.swap & ~lanes_below(lane_bound({6'd0, frame.realign.position}, tree_index))[2*word];
    end

    for (int tree = 0; tree < TREES; tree++) begin
      if (tree < 4) begin
        start = {6'd0, frame.checksum[tree].start};
        finish = frame.checksum[tree].finish;
      end else begin
        start = {6'd0, frame.pseudo[tree-4].address_start};
        finish = {6'd0, frame.pseudo[tree-4].address_finish};
      end
      coverage[tree] = lanes_below(lane_bound(finish, tree_index)) & ~lanes_below(lane_bound(start, tree_index));
    end
  end

  // Words past the edit point move by the count; an odd count puts their bytes in the other half
  always_comb begin
    logic [63:0]  keep;
    logic [7:0]   high;
    logic [7:0]   low;
    logic         keep_high;
    logic         keep_low;

    for (int tree = 0; tree < TREES; tree++) begin
      keep = (tree < 4) ? coverage[tree] & ~excluded & in_frame : coverage[tree];
      for (int word = 0; word < 32; word++) begin
        if (tree < 4 && swap_word[word]) begin
          high = tree_data[16*word+8 +: 8];
          low = tree_data[16*word +: 8];
          keep_high = keep[2*word+1];
          keep_low = keep[2*word];
        end else begin
          high = tree_data[16*word +: 8];
          low = tree_data[16*word+8 +: 8];
          keep_high = keep[2*word];
          keep_low = keep[2*word+1];
        end
        masked[tree][word] = {high & {8{keep_high}}, low & {8{keep_low}}};
      end
    end
  end

  // TREE STAGE
  logic [TREES-1:0][TREE_WORDS-1:0][15:0] reduced;

  for (genvar tree = 0; tree < TREES; tree++) begin : beat_tree
    carry_save_tree #(
      .INPUTS (32),
      .LEVELS (TREE_LEVELS)
    ) u_tree (
      .word_in  (masked[tree]),
      .word_out (reduced[tree])
    );
  end

  logic                                   stage_valid;
  logic                                   stage_first;
  logic [TREES-1:0][TREE_WORDS-1:0][15:0] stage_words;
  logic                                   stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= tree_valid;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (tree_valid),
    .test_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_first <= tree_first;
    stage_words <= reduced;
  end

  // ACCUMULATORS
  logic [TREES-1:0][1:0][15:0]  accumulated;
  logic                         sum_clk;

  for (genvar tree = 0; tree < TREES; tree++) begin : accumulate
    logic [TREE_WORDS+1:0][15:0] terms;

    assign terms = {stage_first ? 32'd0 : sums[tree], stage_words[tree]};

    carry_save_tree #(
      .INPUTS (TREE_WORDS + 2),
      .LEVELS (8)
    ) u_tree (
      .word_in  (terms),
      .word_out (accumulated[tree])
    );
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sums <= accumulated;
  end

endmodule

// Edit of each frame from its parse result, its length and its checksum sums.
module descriptor_builder
  import fi_pkg::*;
  import ingress_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_enable,
  input  ingress_beat_t           sum_beat,
  input  logic                    frame_done,
  input  logic [13:0]             frame_length,
  input  logic [5:0][1:0][15:0]   sums,
  input  parse_result_t           parse_context,
  output ingress_beat_t           out_beat,         // sum_beat delayed by BUILD_DEPTH
  output edit_t                   out_edit          // valid with the last beat of a kept frame
);

  // Write slots 0 to 4 and the two inner checksums, as terms of each checksum
  localparam int TERMS = 7;

  // DELAY LINE
  ingress_beat_t [BUILD_DEPTH-1:0] delay;

  beat_delay_line #(
    .DEPTH (BUILD_DEPTH)
  ) u_delay_line (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .beat_in     (sum_beat),
    .stage_out   (delay)
  );

  assign out_beat = delay[BUILD_DEPTH-1];

  // STATE CARRIED ALONG THE BUILD
  typedef struct packed {
    logic                         cancel;           // length outside the rule's window
    logic [13:0]                  frame_bytes;
    realign_t                     realign;
    logic [7:0]                   cut_finish;       // end of the removed range
    logic [13:0]                  pad_bytes;
    field_write_t                 chosen;
    logic [3:0]                   span_write;
    logic [3:0]                   span_chosen;
    logic [3:0]                   span_grows;
    logic [3:0]                   span_pad;
    logic [3:0][6:0]              span_offset;
    logic [3:0][15:0]             span_length;
    logic [3:0][16:0]             span_low;         // removed range clipped to the span
    logic [3:0][16:0]             span_high;
    checksum_t [3:0]              checksum;
    pseudo_t [1:0]                pseudo;
    logic [3:0][TERMS-1:0][1:0]   covered;          // term bytes inside each checksum's coverage
    logic [TERMS-1:0]             term_swap;        // term lies past an odd edit
  } build_t;

  typedef struct packed {
    logic                         cancel;
    logic [13:0]                  frame_bytes;
    realign_t                     realign;
    logic [13:0]                  out_bytes;
    field_write_t                 chosen;
    logic [3:0]                   span_write;
    logic [3:0][6:0]              span_offset;
    logic [3:0][15:0]             span_value;
    checksum_t [3:0]              checksum;
    logic [1:0][1:0]              inner_include;    // inner checksum bytes inside the outer L4 coverage
    logic [1:0]                   inner_swap;
  } finish_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [1:0] bytes_inside(input logic [6:0] offset, input logic [1:0] byte_enable,
                                              input checksum_t checksum, input parse_result_t frame);
    logic [1:0] in_range;
    logic [7:0] position;
    for (int side = 0; side < 2; side++) begin
      position = {1'b0, offset} + 8'(side);
      in_range[1-side] = byte_enable[1-side]
                     & (position >= checksum.start) & ({6'd0, position} < checksum.finish)
                     & ~(frame.realign.op == REALIGN_DELETE && position >= frame.realign.position
                         && position < frame.delete_finish);
    end
    return in_range;
  endfunction

  // STAGE 1: LENGTH CHECKS
  build_t   build_next;

  always_comb begin
    parse_result_t  frame;
    logic [13:0]    length;
    logic [16:0]    low;
    logic [16:0]    high;
    logic           removes;
    logic [6:0]     offset;
    logic [1:0]     byte_enable;
    logic           valid;

    frame = parse_context;
    length = frame_length;
    build_next = '0;
    build_next.cancel = ({2'b00, length} < frame.min_length)
                      | ((frame.max_length != 16'd0) & ({2'b00, length} > frame.max_length));
    build_next.frame_bytes = length;
    build_next.realign = frame.realign;
    build_next.cut_finish = frame.delete_finish;
    if (frame.realign.op == REALIGN_DELETE && {6'd0, frame.delete_finish} > length) begin
      build_next.cut_finish = length[7:0];
    end
    if (frame.realign.op == REALIGN_TRUNCATE && frame.realign.length >= length) begin
      build_next.realign = '0;
    end
    if (frame.realign.op == REALIGN_PAD && frame.realign.length <= length) begin
      build_next.realign = '0;
    end
    build_next.pad_bytes = frame.realign.length - length;

    // removed range: a delete or the truncated tail
    removes = build_next.realign.op == REALIGN_DELETE || build_next.realign.op == REALIGN_TRUNCATE;
    if (build_next.realign.op == REALIGN_DELETE) begin
      low = {9'd0, frame.realign.position};
      high = {9'd0, build_next.cut_finish};
    end else begin
      low = {3'd0, frame.realign.length};
      high = {3'd0, length};
    end
    for (int slot = 0; slot < 4; slot++) begin
      build_next.span_write[slot] = frame.span[slot].write;
      build_next.span_chosen[slot] = frame.span[slot].chosen;
      build_next.span_grows[slot] = frame.span[slot].grows;
      build_next.span_offset[slot] = frame.span[slot].offset;
      build_next.span_length[slot] = frame.span[slot].length;
      build_next.span_low[slot] = (low > {9'd0, frame.span[slot].start}) ? low : {9'd0, frame.span[slot].start};
      build_next.span_high[slot] = (high < frame.span[slot].finish) ? high : frame.span[slot].finish;
      if (!removes) begin
        build_next.span_high[slot] = build_next.span_low[slot];
      end
      build_next.span_pad[slot] = (build_next.realign.op == REALIGN_PAD)
                                & ({9'd0, frame.span[slot].start} < {3'd0, length})
                                & ({3'd0, length} <= frame.span[slot].finish);
    end
    build_next.chosen = frame.chosen;
    build_next.checksum = frame.checksum;
    build_next.pseudo = frame.pseudo;

    // terms inside each checksum's coverage
    for (int term = 0; term < TERMS; term++) begin
      if (term == 0) begin
        valid = frame.chosen.valid;
        offset = frame.chosen.offset;
        byte_enable = frame.chosen.byte_enable;
      end else if (term < 5) begin
        valid = frame.span[term-1].write;
        offset = frame.span[term-1].offset;
        byte_enable = 2'b11;
      end else begin
        valid = frame.checksum[term-3].write;
        offset = frame.checksum[term-3].offset;
        byte_enable = 2'b11;
      end
      build_next.term_swap[term] = frame.swap & ({1'b0, offset} >= frame.realign.position);
      for (int sum = 0; sum < 4; sum++) begin
        build_next.covered[sum][term] = (valid && (term < 5 || sum == 1))
                                      ? bytes_inside(offset, byte_enable, frame.checksum[sum], frame) : 2'b00;
      end
    end
  end

  logic     build_valid;
  build_t   build;

  parse_stage #(.WIDTH ($bits(build_t))) u_stage1 (
    .clk (clk), .rst_n (rst_n), .scan_enable (scan_enable),
    .valid_in (frame_done), .data_in (build_next),
    .valid_out (build_valid), .data_out (build)
  );

  // STAGE 2: CORRECTED LENGTHS
  logic             length_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  build_t           length_build;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][15:0] length_value;
  logic [13:0]      length_bytes;
  logic [3:0][15:0] length_next;
  logic [13:0]      bytes_next;
  realign_t         realign_next;

  always_comb begin
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0] removed;
    /* verilator lint_on UNUSEDSIGNAL */

    realign_next = build.realign;
    bytes_next = build.frame_bytes;
    case (build.realign.op)
      REALIGN_INSERT: bytes_next = build.frame_bytes + {7'd0, build.realign.count};
      REALIGN_DELETE: begin
        realign_next.count = build.cut_finish[6:0] - build.realign.position[6:0];
        bytes_next = build.frame_bytes - {6'd0, build.cut_finish} + {6'd0, build.realign.position};
      end
      REALIGN_TRUNCATE: bytes_next = build.realign.length;
      REALIGN_PAD: bytes_next = build.realign.length;
      default: bytes_next = build.frame_bytes;
    endcase
    for (int slot = 0; slot < 4; slot++) begin
      removed = build.span_high[slot] - build.span_low[slot];
      length_next[slot] = build.span_length[slot];
      if (build.span_grows[slot]) begin
        length_next[slot] = build.span_length[slot] + {9'd0, build.realign.count};
      end
      if (build.span_high[slot] > build.span_low[slot]) begin
        length_next[slot] = build.span_length[slot] - removed[15:0];
      end
      if (build.span_pad[slot]) begin
        length_next[slot] = build.span_length[slot] + {2'd0, build.pad_bytes};
      end
    end
  end

  parse_stage #(.WIDTH ($bits(build_t) + 64 + 14)) u_stage2 (
    .clk (clk), .rst_n (rst_n), .scan_enable (scan_enable),
    .valid_in (build_valid),
    .data_in ({build.cancel, build.frame_bytes, realign_next, build.cut_finish, build.pad_bytes, build.chosen,
               build.span_write, build.span_chosen, build.span_grows, build.span_pad, build.span_offset,
               build.span_length, build.span_low, build.span_high, build.checksum, build.pseudo, build.covered,
               build.term_swap, length_next, bytes_next}),
    .valid_out (length_valid), .data_out ({length_build, length_value, length_bytes})
  );

  // STAGE 3: CARRY-SAVE SUMS
  // Frame words are summed in their place in the realigned frame; a checksum whose header starts at an odd
  // place gets its pseudo-header swapped here and the total swapped back at the end.
  logic [3:0][1:0][15:0]    partial_next;

  for (genvar sum = 0; sum < 4; sum++) begin : checksum_sum
    localparam bit L4 = sum % 2 == 1;
    localparam int INPUTS = 11;

    logic [INPUTS-1:0][15:0]  terms;

    always_comb begin
      logic [15:0]  value;
      logic [15:0]  length;
      logic [1:0]   slot;
      /* verilator lint_off UNUSEDSIGNAL */
      pseudo_t      pseudo;
      logic [17:0]  reach;
      /* verilator lint_on UNUSEDSIGNAL */
      logic         back;

      terms = '0;
      terms[0] = sums[sum][0];
      terms[1] = sums[sum][1];
      for (int term = 0; term < 5; term++) begin
        value = (term == 0) ? length_build.chosen.value : length_value[term-1];
        value = {value[15:8] & {8{length_build.covered[sum][term][1]}},
                 value[7:0] & {8{length_build.covered[sum][term][0]}}};
        terms[2+term] = length_build.term_swap[term] ? swap_bytes(value) : value;
      end
      if (L4) begin
        pseudo = length_build.pseudo[sum/2];
        back = length_build.checksum[sum].swap_back;
        slot = {1'(sum / 2), pseudo.span};
        length = length_build.span_chosen[slot] ? length_build.chosen.value : length_value[slot];
        reach = $signed({2'b00, length}) + $signed({{2{pseudo.adjust[15]}}, pseudo.adjust});
        length = reach[17] ? 16'd0 : reach[15:0];
        terms[7] = back ? swap_bytes(sums[4+sum/2][0]) : sums[4+sum/2][0];
        terms[8] = back ? swap_bytes(sums[4+sum/2][1]) : sums[4+sum/2][1];
        terms[9] = back ? swap_bytes({8'd0, pseudo.tcp ? 8'd6 : 8'd17}) : {8'd0, pseudo.tcp ? 8'd6 : 8'd17};
        terms[10] = back ? swap_bytes(length) : length;
      end
    end

    carry_save_tree #(
      .INPUTS (INPUTS),
      .LEVELS (8)
    ) u_tree (
      .word_in  (terms),
      .word_out (partial_next[sum])
    );
  end

  finish_t  finish_next;

  always_comb begin
    finish_next.cancel = length_build.cancel;
    finish_next.frame_bytes = length_build.frame_bytes;
    finish_next.realign = length_build.realign;
    finish_next.out_bytes = length_bytes;
    finish_next.chosen = length_build.chosen;
    finish_next.span_write = length_build.span_write;
    finish_next.span_offset = length_build.span_offset;
    finish_next.span_value = length_value;
    finish_next.checksum = length_build.checksum;
    finish_next.inner_include = {length_build.covered[1][6], length_build.covered[1][5]};
    finish_next.inner_swap = length_build.term_swap[6:5];
  end

  logic                   partial_valid;
  logic [3:0][1:0][15:0]  partial;
  finish_t                partial_build;

  parse_stage #(.WIDTH ($bits(finish_t) + 128)) u_stage3 (
    .clk (clk), .rst_n (rst_n), .scan_enable (scan_enable),
    .valid_in (length_valid), .data_in ({finish_next, partial_next}),
    .valid_out (partial_valid), .data_out ({partial_build, partial})
  );

  // STAGE 4: INNER AND IPV4 HEADER CHECKSUMS
  function automatic logic [15:0] checksum_value(input logic [15:0] total, input logic back, input logic udp);
    logic [15:0] value;
    value = ~(back ? swap_bytes(total) : total);
    if (udp && value == 16'h0000) begin
      value = 16'hFFFF;
    end
    return value;
  endfunction

  logic [3:0][15:0] checksum_next;

  always_comb begin
    for (int sum = 0; sum < 4; sum++) begin
      checksum_next[sum] = checksum_value(ones_add(partial[sum][0], partial[sum][1]),
                                          partial_build.checksum[sum].swap_back, partial_build.checksum[sum].udp);
    end
    // the outer L4 entry keeps its total until the inner checksums are added
    checksum_next[1] = ones_add(partial[1][0], partial[1][1]);
  end

  logic               inner_valid;
  logic [3:0][15:0]   checksum;
  finish_t            inner_build;

  parse_stage #(.WIDTH ($bits(finish_t) + 64)) u_stage4 (
    .clk (clk), .rst_n (rst_n), .scan_enable (scan_enable),
    .valid_in (partial_valid), .data_in ({partial_build, checksum_next}),
    .valid_out (inner_valid), .data_out ({inner_build, checksum})
  );

  // STAGE 5: OUTER L4 CHECKSUM AND EDIT
  // A frame outside the rule's length window leaves as received. Its length is known only at the last beat,
  // after the parser has built the edit, so the whole edit is dropped at this one point.
  edit_t  edit_next;

  always_comb begin
    logic [2:0][15:0] terms;
    logic [15:0]      value;
    logic [15:0]      total;

    terms[0] = checksum[1];
    for (int level = 0; level < 2; level++) begin
      value = checksum[2+level];
      value = {value[15:8] & {8{inner_build.inner_include[level][1]}},
               value[7:0] & {8{inner_build.inner_include[level][0]}}};
      terms[1+level] = inner_build.inner_swap[level] ? swap_bytes(value) : value;
    end
    total = ones_add(ones_add(terms[0], terms[1]), terms[2]);

    edit_next.realign = inner_build.realign;
    edit_next.out_bytes = inner_build.out_bytes;
    edit_next.writes[0] = inner_build.chosen;
    for (int slot = 0; slot < 4; slot++) begin
      edit_next.writes[1+slot].valid = inner_build.span_write[slot];
      edit_next.writes[1+slot].offset = inner_build.span_offset[slot];
      edit_next.writes[1+slot].byte_enable = 2'b11;
      edit_next.writes[1+slot].value = inner_build.span_value[slot];
      edit_next.writes[5+slot].valid = inner_build.checksum[slot].write;
      edit_next.writes[5+slot].offset = inner_build.checksum[slot].offset;
      edit_next.writes[5+slot].byte_enable = 2'b11;
      edit_next.writes[5+slot].value = checksum[slot];
    end
    edit_next.writes[6].value = checksum_value(total, inner_build.checksum[1].swap_back, inner_build.checksum[1].udp);
    for (int slot = 0; slot < WRITE_SLOTS; slot++) begin
      if (!edit_next.writes[slot].valid) begin
        edit_next.writes[slot] = '0;
      end
    end

    // length window
    if (inner_build.cancel) begin
      edit_next.realign = '0;
      edit_next.out_bytes = inner_build.frame_bytes;
      edit_next.writes = '0;
    end
  end

  logic edit_clk;

  clock_gate u_edit_gate (
    .clk         (clk),
    .enable      (inner_valid),
    .test_enable (scan_enable),
    .gated_clk   (edit_clk)
  );

  always_ff @(posedge edit_clk) begin
    out_edit <= edit_next;
  end

endmodule

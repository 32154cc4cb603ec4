// Header parser of the ingress chain, one frame per cycle.
module header_parser
  import fi_pkg::*;
  import ingress_pkg::*;
#(
  parameter int HEADER_BYTES = 96
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_enable,
  input  ingress_beat_t     in_beat,
  input  logic [191:0]      in_rule,
  input  logic              in_rule_valid,
  input  logic              in_rules_suspended, // the rules are suspended; read with in_rule_valid
  output ingress_beat_t     parse_beat,       // in_beat delayed by PARSE_DEPTH
  output logic [511:0]      parse_first,      // first beat of a longer frame, for the tap of the next cycle
  output logic              parse_first_valid,
  output parse_result_t     parse_context     // parse result of the frame in the tap of this cycle
);

  localparam bit TWO_BEATS = HEADER_BYTES > BEAT_BYTES;

  // STATE OF THE WALK, FILLED IN STAGE BY STAGE
  typedef struct packed {
    logic           multi;
    logic [7:0]     limit;            // bytes of the frame inside the window
    logic           long_frame;       // frame longer than the window
    rule_fields_t   rule;
    // Ethernet, tags and MPLS
    logic           l2_ok;
    logic [1:0]     tags;
    logic [15:0]    ethertype;
    logic           is_8023;
    logic           type_v4;
    logic           type_v6;
    logic           mpls;
    logic [2:0]     l3_quad;          // L3 start at 14 + 4 x l3_quad
    logic           l3_ok;
    // outer IP
    logic           v4;
    logic           v6;
    logic [7:0]     ip_first;
    logic [15:0]    ip_total;
    logic [15:0]    ip_payload;
    logic [15:0]    ip_fragment;
    logic [4:0]     l4_quad;          // L4 start at 14 + 4 x l4_quad
    logic           try_udp;
    logic           try_tcp;
    // outer UDP or TCP and tunnel
    logic           udp;
    logic           tcp;
    logic [15:0]    udp_length;
    logic           udp_zero;
    logic [7:0]     tcp_offset_byte;
    logic [15:0]    urgent;
    logic [7:0]     l4_payload;
    logic           tunnel;
    logic           geneve;
    logic [7:0]     geneve_first;
    logic           inner_eth;
    logic [6:0]     eth_quad;         // inner Ethernet at 14 + 4 x eth_quad
    // inner Ethernet
    logic           il3_ok;
    logic [5:0]     il3_quad;         // inner L3 start at 4 x il3_quad
    logic           itype_v4;
    logic           itype_v6;
    // inner IP
    logic           iv4;
    logic           iv6;
    logic [7:0]     iip_first;
    logic [15:0]    iip_total;
    logic [15:0]    iip_payload;
    logic [15:0]    iip_fragment;
    logic [5:0]     il4_quad;         // inner L4 start at 4 x il4_quad
    logic           itry_udp;
    logic           itry_tcp;
    // inner UDP or TCP
    logic           iudp;
    logic           itcp;
    logic [15:0]    iudp_length;
    logic           iudp_zero;
    logic [7:0]     itcp_offset_byte;
    logic [15:0]    iurgent;
    logic [7:0]     il4_payload;
  } walk_t;

  // Positions, fields and the realignment, ready for the coverage arithmetic
  typedef struct packed {
    logic           multi;
    logic           apply;
    logic           correct;
    logic           add;
    realign_t       realign;
    logic [7:0]     delete_finish;
    field_write_t   chosen;
    logic [15:0]    chosen_value;     // new value of a 16-bit chosen field
    span_t [3:0]    span;
    logic [3:0]     sum_present;
    logic [3:0]     sum_udp;
    logic [3:0][7:0] sum_start;
    logic [3:0][7:0] sum_offset;
    logic [7:0]     header_finish_outer;
    logic [7:0]     header_finish_inner;
    logic [15:0]    min_length;
    logic [15:0]    max_length;
    logic [1:0]     tcp;
    logic [1:0]     ipv6;
    logic [1:0][7:0] ip_start;
    logic [1:0][7:0] l4_start;
    logic [1:0]     cover_chosen;     // span that ends each L4 coverage
    logic [1:0][7:0] cover_start;
    logic [1:0][15:0] cover_length;
  } prep_t;

  // Header match fields, carried only to stage 2
  typedef struct packed {
    logic [15:0]      offset;
    logic [3:0][7:0]  match;            // [k] compared with frame byte offset + k
    logic [3:0][7:0]  mask;
  } select_t;

  // Bits 7:3 of byte 0, 7:5 of byte 1, 7:3 of bytes 4 and 5, bit 7 of byte 6 and byte 7
  localparam logic [63:0] RESERVED_BITS = 64'hFF80_F8F8_0000_E0F8;

  function automatic logic is_vlan(input logic [15:0] value);
    return value == 16'h8100 || value == 16'h88A8;
  endfunction

  // Byte of the window at base + step x index, for index from lowest to highest
  function automatic logic [7:0] pick(input logic [1023:0] window, input int base, input int step,
                                      input int lowest, input int highest, input logic [6:0] index);
    logic [7:0] value;
    value = '0;
    for (int position = lowest; position <= highest; position++) begin
      if (base + step * position < 128) begin
        value = value | ({8{index == 7'(position)}} & window[8*(base+step*position) +: 8]);
      end
    end
    return value;
  endfunction

  // Window of a stage: the carried first beat and the second beat from the delay line
  function automatic logic [1023:0] window_of(input logic [511:0] first, input logic [511:0] second);
    logic [1023:0] window;
    window = {second, first};
    for (int index = HEADER_BYTES; index < 128; index++) begin
      window[8*index +: 8] = 8'h00;
    end
    return window;
  endfunction

  // DELAY LINE
  ingress_beat_t [PARSE_DEPTH-1:0] delay;

  beat_delay_line #(
    .DEPTH (PARSE_DEPTH)
  ) u_delay_line (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .beat_in     (in_beat),
    .stage_out   (delay)
  );

  assign parse_beat = delay[PARSE_DEPTH-1];

  // RULE FIELDS
  rule_fields_t rule_now;
  select_t      select_now;

  always_comb begin
    rule_now.apply = in_rule_valid & ~in_rules_suspended & in_rule[0] & ~|(in_rule[63:0] & RESERVED_BITS);
    rule_now.correct = in_rule[1];
    rule_now.add = in_rule[2];
    rule_now.field = in_rule[12:8];
    rule_now.value = {in_rule[23:16], in_rule[31:24]};
    rule_now.realign = in_rule[34:32];
    rule_now.boundary = in_rule[42:40];
    rule_now.count = in_rule[54:48];
    rule_now.length = {in_rule[71:64], in_rule[79:72]};
    rule_now.min_length = {in_rule[87:80], in_rule[95:88]};
    rule_now.max_length = {in_rule[103:96], in_rule[111:104]};
    select_now.offset = {in_rule[119:112], in_rule[127:120]};
    for (int index = 0; index < 4; index++) begin
      select_now.match[index] = in_rule[8*(16+index) +: 8];
      select_now.mask[index] = in_rule[8*(20+index) +: 8];
    end
  end

  // FIRST BEAT HOLD
  // The second beat may come many cycles after the first, so the first beat and its rule wait here and the
  // walk starts with the second beat.
  logic           expect_second;
  logic [511:0]   held_first;
  rule_fields_t   held_rule;
  select_t        held_select;
  logic           hold_enable;
  logic           hold_clk;

  assign hold_enable = TWO_BEATS & in_beat.valid & in_beat.first & ~in_beat.last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_second <= 1'b0;
    end else if (in_beat.valid) begin
      expect_second <= hold_enable;
    end
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (scan_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_first <= in_beat.data;
    held_rule <= rule_now;
    held_select <= select_now;
  end

  // LAUNCH AND ETHERNET
  logic           launch;
  logic           from_hold;
  logic [511:0]   first_now;
  logic [8:0]     frame_bytes;
  logic [6:0]     beat_bytes;
  walk_t          walk_launch;
  select_t        select_launch;

  always_comb begin
    from_hold = TWO_BEATS & expect_second;
    launch = in_beat.valid & (TWO_BEATS ? (from_hold | (in_beat.first & in_beat.last)) : in_beat.first);
    first_now = from_hold ? held_first : in_beat.data;
    select_launch = from_hold ? held_select : select_now;
    beat_bytes = in_beat.abort ? 7'd0 : in_beat.bytes;
    if (!in_beat.last) begin
      frame_bytes = 9'd256;
    end else if (from_hold) begin
      frame_bytes = 9'd64 + {2'b00, beat_bytes};
    end else begin
      frame_bytes = {2'b00, beat_bytes};
    end
  end

  always_comb begin
    logic [1023:0]  window;
    logic [15:0]    type0;
    logic [15:0]    type1;
    logic [15:0]    type2;
    logic [8:0]     l2_finish;
    logic [5:0]     bottom;
    logic [3:0]     stack_end;
    logic [2:0]     depth;
    logic           found;

    window = window_of(first_now, '0);
    walk_launch = '0;
    walk_launch.multi = from_hold;
    walk_launch.limit = (frame_bytes > 9'(HEADER_BYTES)) ? 8'(HEADER_BYTES) : frame_bytes[7:0];
    walk_launch.long_frame = frame_bytes > 9'(HEADER_BYTES);
    walk_launch.rule = from_hold ? held_rule : rule_now;

    // tags
    type0 = {window[8*12 +: 8], window[8*13 +: 8]};
    type1 = {window[8*16 +: 8], window[8*17 +: 8]};
    type2 = {window[8*20 +: 8], window[8*21 +: 8]};
    if (is_vlan(type0) && is_vlan(type1)) begin
      walk_launch.tags = 2'd2;
      walk_launch.ethertype = type2;
    end else if (is_vlan(type0)) begin
      walk_launch.tags = 2'd1;
      walk_launch.ethertype = type1;
    end else begin
      walk_launch.tags = 2'd0;
      walk_launch.ethertype = type0;
    end
    l2_finish = 9'd14 + {5'd0, walk_launch.tags, 2'b00};
    walk_launch.l2_ok = {1'b0, walk_launch.limit} >= l2_finish;
    walk_launch.is_8023 = walk_launch.ethertype < 16'h0600;
    walk_launch.mpls = walk_launch.ethertype == 16'h8847 || walk_launch.ethertype == 16'h8848;
    walk_launch.type_v4 = walk_launch.ethertype == 16'h0800;
    walk_launch.type_v6 = walk_launch.ethertype == 16'h86DD;

    // MPLS stack: bottom-of-stack bit of the label k places after the tags
    for (int label = 0; label < 6; label++) begin
      bottom[label] = window[8*(16+4*label)];
    end
    found = 1'b0;
    depth = 3'd0;
    for (int label = 3; label >= 0; label--) begin
      if (bottom[32'(walk_launch.tags) + label]) begin
        found = 1'b1;
        depth = 3'(label + 1);
      end
    end
    stack_end = {2'b00, walk_launch.tags} + {1'b0, depth};
    walk_launch.l3_quad = walk_launch.mpls ? stack_end[2:0] : {1'b0, walk_launch.tags};
    walk_launch.l3_ok = walk_launch.l2_ok
                      & (~walk_launch.mpls
                         | (found & ({1'b0, walk_launch.limit} >= 9'd14 + {3'd0, stack_end, 2'b00})));
  end

  // STAGE 1: OUTER IP
  logic           stage1_valid;
  walk_t          stage1;
  select_t        stage1_select;
  logic [511:0]   stage1_first;
  walk_t          walk_ip;

  parse_stage #(.WIDTH ($bits(walk_t) + $bits(select_t) + 512)) u_stage1 (
    .clk (clk), .rst_n (rst_n), .scan_enable (scan_enable),
    .valid_in (launch), .data_in ({walk_launch, select_launch, first_now}),
    .valid_out (stage1_valid), .data_out ({stage1, stage1_select, stage1_first})
  );

  always_comb begin
    logic [1023:0]  window;
    logic [7:0]     ip [10];
    logic [8:0]     l3;
    logic [3:0]     ihl;
    logic [7:0]     protocol;
    logic           want_v4;
    logic           want_v6;
    logic           fragment_free;

    window = window_of(stage1_first, delay[0].data);
    walk_ip = stage1;
    for (int index = 0; index < 10; index++) begin
      ip[index] = pick(window, 14 + index, 4, 0, 6, {4'd0, stage1.l3_quad});
    end
    l3 = 9'd14 + {4'd0, stage1.l3_quad, 2'b00};
    ihl = ip[0][3:0];
    want_v4 = stage1.mpls ? ip[0][7:4] == 4'd4 : stage1.type_v4;
    want_v6 = stage1.mpls ? ip[0][7:4] == 4'd6 : stage1.type_v6;
    walk_ip.v4 = stage1.l3_ok & want_v4 & (ip[0][7:4] == 4'd4) & (ihl >= 4'd5)
               & (l3 + {3'd0, ihl, 2'b00} <= {1'b0, stage1.limit});
    walk_ip.v6 = stage1.l3_ok & want_v6 & (ip[0][7:4] == 4'd6) & (l3 + 9'd40 <= {1'b0, stage1.limit});
    walk_ip.ip_first = ip[0];
    walk_ip.ip_total = {ip[2], ip[3]};
    walk_ip.ip_payload = {ip[4], ip[5]};
    walk_ip.ip_fragment = {ip[6], ip[7]};
    walk_ip.l4_quad = {2'b00, stage1.l3_quad} + (walk_ip.v4 ? {1'b0, ihl} : 5'd10);
    protocol = walk_ip.v4 ? ip[9] : ip[6];
    fragment_free = ~walk_ip.v4 | ({ip[6][5:0], ip[7]} == 14'd0);
    walk_ip.try_udp = (walk_ip.v4 | walk_ip.v6) & fragment_free & (protocol == 8'd17);
    walk_ip.try_tcp = (walk_ip.v4 | walk_ip.v6) & fragment_free & (protocol == 8'd6);
  end

  // HEADER MATCH, BYTE COMPARE
  // Bytes 64 and up reach the parser one cycle after launch, so the compare starts in stage 1 and its result
  // is reduced and folded into apply in stage 2.
  logic [3:0][7:0] differ_next;      // masked bits that disagree
  logic [3:0]     outside_next;       // masked byte beyond the window or the frame

  always_comb begin
    logic [1023:0]  window;
    logic [1023:0]  shifted;
    logic [7:0]     reach;

    // A plain shift builds all 1024 bits, so the window is shifted one offset bit at a time and only the bytes
    // that later steps can still bring down are kept.
    window = window_of(stage1_first, delay[0].data);
    shifted = window;
    for (int step = 6; step >= 0; step--) begin
      for (int place = 0; place < 128; place++) begin
        if (place >= 3 + (1 << step)) begin
          shifted[8*place +: 8] = 8'h00;
        end else if (stage1_select.offset[step] && place + (1 << step) < 128) begin
          shifted[8*place +: 8] = shifted[8*(place+(1<<step)) +: 8];
        end
      end
    end
    // offset + index >= limit, with the subtraction on the limit side, away from the offset's fan-out
    for (int index = 0; index < 4; index++) begin
      reach = stage1.limit - 8'(index);
      differ_next[index] = (shifted[8*index +: 8] ^ stage1_select.match[index]) & stage1_select.mask[index];
      outside_next[index] = (stage1_select.mask[index] != 8'h00)
                          & ((stage1.limit < 8'(index)) | (stage1_select.offset >= {8'd0, reach}));
    end
  end

  // STAGE 2: OUTER UDP OR TCP AND TUNNEL
  logic           stage2_valid;
  walk_t          stage2;
  logic [511:0]   stage2_first;
  logic [3:0][7:0] stage2_differ;
  logic [3:0]     stage2_outside;
  walk_t          walk_l4;

  parse_stage #(.WIDTH ($bits(walk_t) + 36 + 512)) u_stage2 (
    .clk (clk), .rst_n (rst_n), .scan_enable (scan_enable),
    .valid_in (stage1_valid), .data_in ({walk_ip, differ_next, outside_next, stage1_first}),
    .valid_out (stage2_valid), .data_out ({stage2, stage2_differ, stage2_outside, stage2_first})
  );

  always_comb begin
    logic [1023:0]  window;
    logic [7:0]     l4 [20];
    logic [7:0]     tunnel [4];
    logic [9:0]     l4_start;
    logic [9:0]     limit;
    logic [3:0]     data_offset;
    logic [15:0]    port;
    logic [5:0]     options;

    window = window_of(stage2_first, delay[1].data);
    walk_l4 = stage2;
    walk_l4.rule.apply = stage2.rule.apply & ~|stage2_differ & ~|stage2_outside;
    for (int index = 0; index < 20; index++) begin
      l4[index] = pick(window, 14 + index, 4, 5, 21, {2'd0, stage2.l4_quad});
    end
    for (int index = 0; index < 4; index++) begin
      tunnel[index] = pick(window, 22 + index, 4, 5, 21, {2'd0, stage2.l4_quad});
    end
    l4_start = 10'd14 + {3'd0, stage2.l4_quad, 2'b00};
    limit = {2'b00, stage2.limit};
    data_offset = l4[12][7:4];
    walk_l4.udp = stage2.try_udp & (l4_start + 10'd8 <= limit);
    walk_l4.tcp = stage2.try_tcp & (data_offset >= 4'd5) & (l4_start + {4'd0, data_offset, 2'b00} <= limit);
    walk_l4.udp_length = {l4[4], l4[5]};
    walk_l4.udp_zero = {l4[6], l4[7]} == 16'd0;
    walk_l4.tcp_offset_byte = l4[12];
    walk_l4.urgent = {l4[18], l4[19]};
    walk_l4.l4_payload = walk_l4.udp ? 8'(l4_start + 10'd8) : 8'(l4_start + {4'd0, data_offset, 2'b00});

    // VXLAN or GENEVE after the outer UDP header
    port = {l4[2], l4[3]};
    options = tunnel[0][5:0];
    walk_l4.geneve = walk_l4.udp & (port == 16'd6081) & (tunnel[0][7:6] == 2'd0)
                   & (l4_start + 10'd16 + {2'd0, options, 2'b00} <= limit);
    walk_l4.tunnel = walk_l4.geneve | (walk_l4.udp & (port == 16'd4789) & (l4_start + 10'd16 <= limit));
    walk_l4.geneve_first = tunnel[0];
    walk_l4.inner_eth = walk_l4.tunnel & (~walk_l4.geneve | ({tunnel[2], tunnel[3]} == 16'h6558));
    walk_l4.eth_quad = {2'd0, stage2.l4_quad} + 7'd4 + (walk_l4.geneve ? {1'b0, options} : 7'd0);
  end

  // STAGE 3: INNER ETHERNET
  logic           stage3_valid;
  walk_t          stage3;
  logic [511:0]   stage3_first;
  walk_t          walk_eth;

  parse_stage #(.WIDTH ($bits(walk_t) + 512)) u_stage3 (
    .clk (clk), .rst_n (rst_n), .scan_enable (scan_enable),
    .valid_in (stage2_valid), .data_in ({walk_l4, stage2_first}),
    .valid_out (stage3_valid), .data_out ({stage3, stage3_first})
  );

  always_comb begin
    logic [1023:0]  window;
    logic [7:0]     eth [18];
    logic [10:0]    eth_start;
    logic [10:0]    limit;
    logic [15:0]    outer_type;
    logic [15:0]    inner_type;
    logic           has_tag;

    window = window_of(stage3_first, delay[2].data);
    walk_eth = stage3;
    for (int index = 12; index < 18; index++) begin
      eth[index] = pick(window, 14 + index, 4, 9, 28, stage3.eth_quad);
    end
    for (int index = 0; index < 12; index++) begin
      eth[index] = 8'h00;
    end
    eth_start = 11'd14 + {2'd0, stage3.eth_quad, 2'b00};
    limit = {3'b000, stage3.limit};
    outer_type = {eth[12], eth[13]};
    has_tag = is_vlan(outer_type);
    inner_type = has_tag ? {eth[16], eth[17]} : outer_type;
    walk_eth.il3_ok = stage3.inner_eth & (eth_start + 11'd14 <= limit) & (~has_tag | (eth_start + 11'd18 <= limit));
    walk_eth.il3_quad = 6'(stage3.eth_quad + 7'd7 + {6'd0, has_tag});
    walk_eth.itype_v4 = inner_type == 16'h0800;
    walk_eth.itype_v6 = inner_type == 16'h86DD;
  end

  // STAGE 4: INNER IP
  logic           stage4_valid;
  walk_t          stage4;
  logic [511:0]   stage4_first;
  walk_t          walk_iip;

  parse_stage #(.WIDTH ($bits(walk_t) + 512)) u_stage4 (
    .clk (clk), .rst_n (rst_n), .scan_enable (scan_enable),
    .valid_in (stage3_valid), .data_in ({walk_eth, stage3_first}),
    .valid_out (stage4_valid), .data_out ({stage4, stage4_first})
  );

  always_comb begin
    logic [1023:0]  window;
    logic [7:0]     ip [10];
    logic [8:0]     l3;
    logic [3:0]     ihl;
    logic [7:0]     protocol;
    logic           fragment_free;

    window = window_of(stage4_first, delay[3].data);
    walk_iip = stage4;
    for (int index = 0; index < 10; index++) begin
      ip[index] = pick(window, index, 4, 16, 31, {1'b0, stage4.il3_quad});
    end
    l3 = {1'b0, stage4.il3_quad, 2'b00};
    ihl = ip[0][3:0];
    walk_iip.iv4 = stage4.il3_ok & stage4.itype_v4 & (ip[0][7:4] == 4'd4) & (ihl >= 4'd5)
                 & (l3 + {3'd0, ihl, 2'b00} <= {1'b0, stage4.limit});
    walk_iip.iv6 = stage4.il3_ok & stage4.itype_v6 & (ip[0][7:4] == 4'd6) & (l3 + 9'd40 <= {1'b0, stage4.limit});
    walk_iip.iip_first = ip[0];
    // Written after iip_payload on purpose: Verilator 5.046 spills the next field's write into iip_total[4:0].
    walk_iip.iip_payload = {ip[4], ip[5]};
    walk_iip.iip_total = {ip[2], ip[3]};
    walk_iip.iip_fragment = {ip[6], ip[7]};
    walk_iip.il4_quad = stage4.il3_quad + (walk_iip.iv4 ? {2'b00, ihl} : 6'd10);
    protocol = walk_iip.iv4 ? ip[9] : ip[6];
    fragment_free = ~walk_iip.iv4 | ({ip[6][5:0], ip[7]} == 14'd0);
    walk_iip.itry_udp = (walk_iip.iv4 | walk_iip.iv6) & fragment_free & (protocol == 8'd17);
    walk_iip.itry_tcp = (walk_iip.iv4 | walk_iip.iv6) & fragment_free & (protocol == 8'd6);
  end

  // STAGE 5: INNER UDP OR TCP
  logic           stage5_valid;
  walk_t          stage5;
  logic [511:0]   stage5_first;
  walk_t          walk_il4;

  parse_stage #(.WIDTH ($bits(walk_t) + 512)) u_stage5 (
    .clk (clk), .rst_n (rst_n), .scan_enable (scan_enable),
    .valid_in (stage4_valid), .data_in ({walk_iip, stage4_first}),
    .valid_out (stage5_valid), .data_out ({stage5, stage5_first})
  );

  always_comb begin
    logic [1023:0]  window;
    logic [7:0]     l4 [20];
    logic [9:0]     l4_start;
    logic [3:0]     data_offset;

    window = window_of(stage5_first, delay[4].data);
    walk_il4 = stage5;
    for (int index = 0; index < 20; index++) begin
      l4[index] = pick(window, index, 4, 21, 31, {1'b0, stage5.il4_quad});
    end
    l4_start = {2'd0, stage5.il4_quad, 2'b00};
    data_offset = l4[12][7:4];
    walk_il4.iudp = stage5.itry_udp & (l4_start + 10'd8 <= {2'b00, stage5.limit});
    walk_il4.itcp = stage5.itry_tcp & (data_offset >= 4'd5)
                  & (l4_start + {4'd0, data_offset, 2'b00} <= {2'b00, stage5.limit});
    walk_il4.iudp_length = {l4[4], l4[5]};
    walk_il4.iudp_zero = {l4[6], l4[7]} == 16'd0;
    walk_il4.itcp_offset_byte = l4[12];
    walk_il4.iurgent = {l4[18], l4[19]};
    walk_il4.il4_payload = walk_il4.iudp ? 8'(l4_start + 10'd8) : 8'(l4_start + {4'd0, data_offset, 2'b00});
  end

  // STAGE 6: FIELD, SPANS AND REALIGNMENT
  logic           stage6_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  walk_t          stage6;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [511:0]   stage6_first;
  prep_t          prep_next;

  parse_stage #(.WIDTH ($bits(walk_t) + 512)) u_stage6 (
    .clk (clk), .rst_n (rst_n), .scan_enable (scan_enable),
    .valid_in (stage5_valid), .data_in ({walk_il4, stage5_first}),
    .valid_out (stage6_valid), .data_out ({stage6, stage6_first})
  );

  always_comb begin
    logic [7:0]     l3;
    logic [7:0]     l4;
    logic [7:0]     ii;
    logic [7:0]     il;
    logic [6:0][7:0] boundary;
    logic [6:0]     boundary_ok;
    logic [7:0]     position;
    logic           position_ok;
    logic [6:0]     count;
    logic [15:0]    word;
    logic [15:0]    mask;
    logic [15:0]    field_value;
    logic [15:0]    sum;
    logic [15:0]    placed;
    logic [1:0]     shift;
    logic           present;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]     offset;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0]     byte_enable;
    rule_fields_t   rule;

    rule = stage6.rule;
    l3 = 8'd14 + {3'd0, stage6.l3_quad, 2'b00};
    l4 = 8'd14 + {1'b0, stage6.l4_quad, 2'b00};
    ii = {stage6.il3_quad, 2'b00};
    il = {stage6.il4_quad, 2'b00};

    // boundaries
    boundary[0] = l3;
    boundary[1] = l4;
    boundary[2] = stage6.l4_payload;
    boundary[3] = 8'd14 + {stage6.eth_quad[5:0], 2'b00};
    boundary[4] = ii;
    boundary[5] = il;
    boundary[6] = stage6.il4_payload;
    boundary_ok[0] = stage6.l3_ok;
    boundary_ok[1] = stage6.v4 | stage6.v6;
    boundary_ok[2] = stage6.udp | stage6.tcp;
    boundary_ok[3] = stage6.tunnel;
    boundary_ok[4] = stage6.il3_ok;
    boundary_ok[5] = stage6.iv4 | stage6.iv6;
    boundary_ok[6] = stage6.iudp | stage6.itcp;
    position = 8'd0;
    position_ok = 1'b0;
    for (int code = 0; code < 7; code++) begin
      if (rule.boundary == 3'(code)) begin
        position = boundary[code];
        position_ok = boundary_ok[code];
      end
    end
    count = (rule.count > 7'd64) ? 7'd64 : rule.count;

    prep_next = '0;
    prep_next.multi = stage6.multi;
    prep_next.apply = rule.apply;
    prep_next.correct = rule.correct;
    prep_next.add = rule.add;
    // Zero unless the rule applies, so that the bytes of an unwritten rule never reach the length check.
    prep_next.min_length = rule.apply ? rule.min_length : 16'd0;
    prep_next.max_length = rule.apply ? rule.max_length : 16'd0;

    // realignment before the length is known
    prep_next.realign.op = REALIGN_NONE;
    if (rule.apply && rule.realign == 3'd1 && position_ok && count != 7'd0) begin
      prep_next.realign.op = REALIGN_INSERT;
    end
    if (rule.apply && rule.realign == 3'd2 && position_ok && count != 7'd0
        && (position < stage6.limit || stage6.long_frame)) begin
      prep_next.realign.op = REALIGN_DELETE;
    end
    if (rule.apply && rule.realign == 3'd3 && rule.length != 16'd0) begin
      prep_next.realign.op = REALIGN_TRUNCATE;
    end
    if (rule.apply && rule.realign == 3'd4) begin
      prep_next.realign.op = REALIGN_PAD;
    end
    if (prep_next.realign.op == REALIGN_INSERT || prep_next.realign.op == REALIGN_DELETE) begin
      prep_next.realign.position = position;
      prep_next.realign.count = count;
    end
    if (prep_next.realign.op == REALIGN_TRUNCATE) begin
      prep_next.realign.length = (rule.length > 16'd16383) ? 14'd16383 : rule.length[13:0];
    end
    if (prep_next.realign.op == REALIGN_PAD) begin
      prep_next.realign.length = (rule.length > 16'(MAX_FRAME_BYTES)) ? 14'(MAX_FRAME_BYTES) : rule.length[13:0];
    end
    prep_next.delete_finish = position + {1'b0, count};

    // chosen field
    present = 1'b0;
    offset = 8'd0;
    word = 16'd0;
    mask = 16'hFFFF;
    shift = 2'd0;
    case (rule.field)
      5'd1: begin present = stage6.l2_ok & stage6.is_8023; offset = 8'd12 + {4'd0, stage6.tags, 2'b00};
                  word = stage6.ethertype; end
      5'd2: begin present = stage6.v4; offset = l3; word = {stage6.ip_first, 8'h00}; mask = 16'h0F00; shift = 2'd2; end
      5'd3: begin present = stage6.v4; offset = l3 + 8'd2; word = stage6.ip_total; end
      5'd4: begin present = stage6.v4; offset = l3 + 8'd6; word = stage6.ip_fragment; mask = 16'h1FFF; end
      5'd5: begin present = stage6.v6; offset = l3 + 8'd4; word = stage6.ip_payload; end
      5'd6: begin present = stage6.udp; offset = l4 + 8'd4; word = stage6.udp_length; end
      5'd7: begin present = stage6.tcp; offset = l4 + 8'd12; word = {stage6.tcp_offset_byte, 8'h00};
                  mask = 16'hF000; shift = 2'd3; end
      5'd8: begin present = stage6.tcp; offset = l4 + 8'd18; word = stage6.urgent; end
      5'd9: begin present = stage6.geneve; offset = l4 + 8'd8; word = {stage6.geneve_first, 8'h00};
                  mask = 16'h3F00; shift = 2'd2; end
      5'd10: begin present = stage6.iv4; offset = ii; word = {stage6.iip_first, 8'h00}; mask = 16'h0F00; shift = 2'd2; end
      5'd11: begin present = stage6.iv4; offset = ii + 8'd2; word = stage6.iip_total; end
      5'd12: begin present = stage6.iv4; offset = ii + 8'd6; word = stage6.iip_fragment; mask = 16'h1FFF; end
      5'd13: begin present = stage6.iv6; offset = ii + 8'd4; word = stage6.iip_payload; end
      5'd14: begin present = stage6.iudp; offset = il + 8'd4; word = stage6.iudp_length; end
      5'd15: begin present = stage6.itcp; offset = il + 8'd12; word = {stage6.itcp_offset_byte, 8'h00};
                   mask = 16'hF000; shift = 2'd3; end
      5'd16: begin present = stage6.itcp; offset = il + 8'd18; word = stage6.iurgent; end
      default: begin present = 1'b0; end
    endcase
    field_value = (word & mask) >> {shift, 2'b00};
    sum = rule.add ? field_value + rule.value : rule.value;
    placed = (sum << {shift, 2'b00}) & mask;
    byte_enable = mask[7:0] == 8'h00 ? 2'b10 : 2'b11;
    prep_next.chosen.valid = rule.apply & present;
    prep_next.chosen.offset = offset[6:0];
    prep_next.chosen.byte_enable = byte_enable;
    prep_next.chosen.value = (word & ~mask) | placed;
    prep_next.chosen_value = placed;

    // span lengths
    if (stage6.v4) begin
      prep_next.span[0].start = l3;
      prep_next.span[0].length = stage6.ip_total;
      prep_next.span[0].offset = 7'(l3 + 8'd2);
      prep_next.span[0].chosen = rule.field == 5'd3;
    end else if (stage6.v6) begin
      prep_next.span[0].start = l3 + 8'd40;
      prep_next.span[0].length = stage6.ip_payload;
      prep_next.span[0].offset = 7'(l3 + 8'd4);
      prep_next.span[0].chosen = rule.field == 5'd5;
    end else begin
      prep_next.span[0].start = l3;
      prep_next.span[0].length = stage6.ethertype;
      prep_next.span[0].offset = 7'(8'd12 + {4'd0, stage6.tags, 2'b00});
      prep_next.span[0].chosen = rule.field == 5'd1;
    end
    prep_next.span[0].write = stage6.v4 | stage6.v6 | (stage6.l2_ok & stage6.is_8023);
    prep_next.span[1].start = l4;
    prep_next.span[1].length = stage6.udp_length;
    prep_next.span[1].offset = 7'(l4 + 8'd4);
    prep_next.span[1].chosen = rule.field == 5'd6;
    prep_next.span[1].write = stage6.udp;
    if (stage6.iv4) begin
      prep_next.span[2].start = ii;
      prep_next.span[2].length = stage6.iip_total;
      prep_next.span[2].offset = 7'(ii + 8'd2);
      prep_next.span[2].chosen = rule.field == 5'd11;
    end else begin
      prep_next.span[2].start = ii + 8'd40;
      prep_next.span[2].length = stage6.iip_payload;
      prep_next.span[2].offset = 7'(ii + 8'd4);
      prep_next.span[2].chosen = rule.field == 5'd13;
    end
    prep_next.span[2].write = stage6.iv4 | stage6.iv6;
    prep_next.span[3].start = il;
    prep_next.span[3].length = stage6.iudp_length;
    prep_next.span[3].offset = 7'(il + 8'd4);
    prep_next.span[3].chosen = rule.field == 5'd14;
    prep_next.span[3].write = stage6.iudp;
    for (int index = 0; index < 4; index++) begin
      prep_next.span[index].chosen = prep_next.span[index].chosen & prep_next.span[index].write & rule.apply;
      prep_next.span[index].write = prep_next.span[index].write & rule.apply & rule.correct
                                  & ~prep_next.span[index].chosen;
      prep_next.span[index].finish = {9'd0, prep_next.span[index].start} + {1'b0, prep_next.span[index].length};
    end

    // checksums
    prep_next.sum_present[0] = stage6.v4;
    prep_next.sum_start[0] = l3;
    prep_next.sum_offset[0] = l3 + 8'd10;
    prep_next.sum_udp[0] = 1'b0;
    prep_next.sum_present[1] = (stage6.udp & ~stage6.udp_zero) | stage6.tcp;
    prep_next.sum_start[1] = l4;
    prep_next.sum_offset[1] = stage6.udp ? l4 + 8'd6 : l4 + 8'd16;
    prep_next.sum_udp[1] = stage6.udp;
    prep_next.sum_present[2] = stage6.iv4;
    prep_next.sum_start[2] = ii;
    prep_next.sum_offset[2] = ii + 8'd10;
    prep_next.sum_udp[2] = 1'b0;
    prep_next.sum_present[3] = (stage6.iudp & ~stage6.iudp_zero) | stage6.itcp;
    prep_next.sum_start[3] = il;
    prep_next.sum_offset[3] = stage6.iudp ? il + 8'd6 : il + 8'd16;
    prep_next.sum_udp[3] = stage6.iudp;
    prep_next.header_finish_outer = l3 + {2'd0, stage6.ip_first[3:0], 2'b00};
    prep_next.header_finish_inner = ii + {2'd0, stage6.iip_first[3:0], 2'b00};
    prep_next.tcp = {stage6.itcp, stage6.tcp};
    prep_next.ipv6 = {stage6.iv6, stage6.v6};
    prep_next.ip_start = {ii, l3};
    prep_next.l4_start = {il, l4};
    for (int level = 0; level < 2; level++) begin
      prep_next.cover_chosen[level] = prep_next.span[2*level+(prep_next.tcp[level] ? 0 : 1)].chosen;
      prep_next.cover_start[level] = prep_next.span[2*level+(prep_next.tcp[level] ? 0 : 1)].start;
      prep_next.cover_length[level] = prep_next.span[2*level+(prep_next.tcp[level] ? 0 : 1)].length;
    end
  end

  // STAGE 7: COVERAGE
  logic           stage7_valid;
  prep_t          stage7;
  logic [511:0]   stage7_first;
  parse_result_t  result_next;

  parse_stage #(.WIDTH ($bits(prep_t) + 512)) u_stage7 (
    .clk (clk), .rst_n (rst_n), .scan_enable (scan_enable),
    .valid_in (stage6_valid), .data_in ({prep_next, stage6_first}),
    .valid_out (stage7_valid), .data_out ({stage7, stage7_first})
  );

  // Position of a received byte in the realigned frame; a deleted byte goes to the delete position
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [8:0] moved(input prep_t prep, input logic [7:0] position);
    logic [8:0] result;
    result = {1'b0, position};
    if (prep.realign.op == REALIGN_INSERT && position >= prep.realign.position) begin
      result = {1'b0, position} + {2'b00, prep.realign.count};
    end
    if (prep.realign.op == REALIGN_DELETE && position >= prep.realign.position) begin
      if (position >= prep.delete_finish) begin
        result = {1'b0, position} - {2'b00, prep.realign.count};
      end else begin
        result = {1'b0, prep.realign.position};
      end
    end
    return result;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    logic           insert;
    logic           delete;
    logic           truncate;
    logic [13:0]    cut;
    logic [16:0]    position;
    logic [16:0]    position_finish;
    logic [16:0]    reach;
    logic [16:0]    reach_less;
    logic [16:0]    reach_more;
    logic [16:0]    reach_moved;
    logic [16:0]    finish;
    logic [15:0]    length;
    logic           early;
    logic [7:0]     start;
    logic [8:0]     moved_ip;
    logic [8:0]     moved_l4;
    logic           span_index;
    logic [7:0]     header_finish;

    insert = stage7.realign.op == REALIGN_INSERT;
    delete = stage7.realign.op == REALIGN_DELETE;
    truncate = stage7.realign.op == REALIGN_TRUNCATE;
    cut = stage7.realign.length;
    position = {9'd0, stage7.realign.position};
    position_finish = {9'd0, stage7.delete_finish};

    result_next = '0;
    result_next.valid = stage7_valid;
    result_next.multi = stage7.multi;
    result_next.correct = stage7.apply & stage7.correct;
    result_next.realign = stage7.realign;
    result_next.swap = (insert | delete) & stage7.realign.count[0];
    result_next.delete_finish = stage7.delete_finish;
    result_next.chosen = stage7.chosen;
    result_next.min_length = stage7.min_length;
    result_next.max_length = stage7.max_length;

    for (int index = 0; index < 4; index++) begin
      result_next.span[index] = stage7.span[index];
      result_next.span[index].grows = insert & (stage7.span[index].start < stage7.realign.position)
                                    & ({9'd0, stage7.realign.position} <= stage7.span[index].finish);
    end

    for (int index = 0; index < 4; index++) begin
      start = stage7.sum_start[index];
      result_next.checksum[index].write = stage7.apply & stage7.correct & stage7.sum_present[index]
                                        & ~(delete & (start >= stage7.realign.position)
                                            & (start < stage7.delete_finish));
      result_next.checksum[index].udp = stage7.sum_udp[index];
      result_next.checksum[index].swap_back = result_next.swap & (start >= stage7.realign.position);
      result_next.checksum[index].offset = stage7.sum_offset[index][6:0];
      result_next.checksum[index].start = start;
    end

    // IPv4 header coverage
    for (int level = 0; level < 2; level++) begin
      header_finish = (level == 0) ? stage7.header_finish_outer : stage7.header_finish_inner;
      if (truncate && {6'd0, header_finish} > cut) begin
        result_next.checksum[2*level].finish = cut;
      end else begin
        result_next.checksum[2*level].finish = {6'd0, header_finish};
      end
    end

    // L4 coverage: a corrected span keeps its received bytes; a chosen span length ends the coverage where
    // the new value reaches in the realigned frame, taken back to received bytes. The IPv6 payload is counted
    // from the header's own start, so an insert at its first byte does not move the end of the packet.
    for (int level = 0; level < 2; level++) begin
      span_index = stage7.tcp[level] ? 1'b0 : 1'b1;
      start = stage7.cover_start[level];
      early = (start < stage7.realign.position)
            | (stage7.tcp[level] & stage7.ipv6[level] & (start == stage7.realign.position));
      length = stage7.cover_chosen[level] ? stage7.chosen_value : stage7.cover_length[level];
      reach = {9'd0, start} + {1'b0, length};
      reach_less = reach - {10'd0, stage7.realign.count};
      reach_more = reach + {10'd0, stage7.realign.count};
      reach_moved = position + {1'b0, length} + {10'd0, stage7.realign.count};
      // candidates side by side, so that only one choice follows the adders
      finish = reach;
      if (truncate) begin
        finish = (reach > {3'd0, cut}) ? {3'd0, cut} : reach;
      end else if (insert && early && (stage7.cover_chosen[level] || start == stage7.realign.position)) begin
        if (reach > position_finish) begin
          finish = reach_less;
        end else if (reach > position) begin
          finish = position;
        end
      end else if (delete && stage7.cover_chosen[level]) begin
        if (start < stage7.realign.position && reach > position) begin
          finish = reach_more;
        end else if (start >= stage7.realign.position && start < stage7.delete_finish) begin
          finish = (length == 16'd0) ? position : reach_moved;
        end
      end
      result_next.checksum[2*level+1].finish = (finish[16:14] != 3'd0) ? 14'd16383 : finish[13:0];

      // pseudo-header
      result_next.pseudo[level].tcp = stage7.tcp[level];
      result_next.pseudo[level].span = span_index;
      if (stage7.ipv6[level]) begin
        result_next.pseudo[level].address_start = stage7.ip_start[level] + 8'd8;
        result_next.pseudo[level].address_finish = stage7.ip_start[level] + 8'd40;
      end else begin
        result_next.pseudo[level].address_start = stage7.ip_start[level] + 8'd12;
        result_next.pseudo[level].address_finish = stage7.ip_start[level] + 8'd20;
      end
      moved_ip = moved(stage7, stage7.ip_start[level]) + (stage7.ipv6[level] ? 9'd40 : 9'd0);
      moved_l4 = moved(stage7, stage7.l4_start[level]);
      result_next.pseudo[level].adjust = stage7.tcp[level] ? 16'($signed({1'b0, moved_ip}) - $signed({1'b0, moved_l4}))
                                                           : 16'd0;
    end
  end

  // STAGE 8: RESULT
  logic           result_valid;
  parse_result_t  result;

  parse_stage #(.WIDTH ($bits(parse_result_t))) u_stage8 (
    .clk (clk), .rst_n (rst_n), .scan_enable (scan_enable),
    .valid_in (stage7_valid), .data_in (result_next),
    .valid_out (result_valid), .data_out (result)
  );

  // CONTEXT OF THE TAP
  // The first beat of a longer frame enters the tap one cycle after stage 7, so its result is taken from stage
  // 7; a one-beat frame reaches the tap one cycle later and takes its result from stage 8. The two never fall in
  // one cycle, and the context stays until the frame's last beat has left the tap.
  localparam int CONTEXT_BITS = $bits(parse_result_t);
  localparam int CONTEXT_PARTS = 4;
  localparam int PART_BITS = (CONTEXT_BITS + CONTEXT_PARTS - 1) / CONTEXT_PARTS;

  logic [CONTEXT_PARTS-1:0]                 take_first;     // copies of parse_first_valid, one per part
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CONTEXT_PARTS*PART_BITS-1:0]       context_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [CONTEXT_PARTS*PART_BITS-1:0]       result_bits;
  logic [CONTEXT_PARTS*PART_BITS-1:0]       next_bits;
  logic                                     context_load;
  logic                                     context_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_first <= '0;
    end else begin
      take_first <= {CONTEXT_PARTS{TWO_BEATS & stage6_valid & stage6.multi}};
    end
  end

  assign parse_first = stage7_first;
  assign parse_first_valid = take_first[0];
  assign context_load = take_first[0] | (result_valid & ~(TWO_BEATS & result.multi));
  assign result_bits = {{(CONTEXT_PARTS * PART_BITS - CONTEXT_BITS){1'b0}}, result};
  assign next_bits = {{(CONTEXT_PARTS * PART_BITS - CONTEXT_BITS){1'b0}}, result_next};

  for (genvar part = 0; part < CONTEXT_PARTS; part++) begin : context_part
    assign context_next[part*PART_BITS +: PART_BITS] = take_first[part] ? next_bits[part*PART_BITS +: PART_BITS]
                                                                        : result_bits[part*PART_BITS +: PART_BITS];
  end

  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (context_load),
    .test_enable (scan_enable),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    parse_context <= context_next[CONTEXT_BITS-1:0];
  end

endmodule

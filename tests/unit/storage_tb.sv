// Storage path test: rx port, configuration, rule table, frame buffer, descriptor FIFO, flush and egress reader.
`timescale 1ps/1ps
module storage_tb;
  import fi_pkg::*;
  import egress_pkg::*;

  localparam int CHAIN_DEPTH = 6;
  localparam int FRAMES_MAX = 4096;

  // TEST SELECTION
  string test_name;
  int    seed;
  int    frames_to_send;
  int    egress_stall_percent;
  int    rx_gap_percent;
  int    short_frames;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    frames_to_send = 300;
    egress_stall_percent = 30;
    rx_gap_percent = 10;
    short_frames = 0;
    case (test_name)
      "throughput": begin
        egress_stall_percent = 0;
        rx_gap_percent = 0;
        frames_to_send = 150;
      end
      "credits": begin
        egress_stall_percent = 97;
        rx_gap_percent = 50;
        short_frames = 1;
        frames_to_send = 200;
      end
      "port_reset_short", "gen_reset_short": begin
        short_frames = 1;
        egress_stall_percent = 0;
        rx_gap_percent = 0;
        frames_to_send = 3000;
      end
      default: begin
      end
    endcase
  end

  // CLOCKS AND RESETS
  logic gen_clk = 1'b0;
  logic port_clk = 1'b0;
  logic gen_rst_pin = 1'b0;
  logic port_rst_pin = 1'b0;
  logic gen_clock_run = 1'b1;                           // the generator clock stops low

  initial begin
    #($urandom_range(0, 900));
    forever begin
      #500;
      if (gen_clk || gen_clock_run) begin
        gen_clk = ~gen_clk;
      end
    end
  end

  initial begin
    #($urandom_range(0, 900));
    forever begin
      #470 port_clk = 1'b1;
      #471 port_clk = 1'b0;
    end
  end

  logic gen_rst_n;
  logic port_rst_n;

  reset_sync u_gen_reset (.clk(gen_clk), .rst_n_in(gen_rst_pin), .scan_mode(1'b0), .rst_n_out(gen_rst_n));
  reset_sync u_port_reset (.clk(port_clk), .rst_n_in(port_rst_pin), .scan_mode(1'b0), .rst_n_out(port_rst_n));

  // GENERATOR LINK
  logic         rx_valid = 1'b0;
  logic         rx_ready_flop;
  logic         rx_ready;
  logic [511:0] rx_data = '0;
  logic [63:0]  rx_keep = '0;
  logic         rx_last = 1'b0;
  logic [7:0]   rx_stream = '0;

  logic         gen_link_enable;
  logic         port_link_enable;

  assign rx_ready = rx_ready_flop & gen_link_enable;

  // DESIGN UNDER TEST, WIRED AS IN THE TOP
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
  ingress_beat_t chain_in;
  logic [8:0]    buffer_used;
  logic [4:0]    descriptors_used;
  logic          exit_beat;
  logic          exit_frame;
  logic          admit;
  logic          drain;
  logic          drained;
  logic          rule_write;
  logic          rule_clear;
  logic [7:0]    rule_index;
  logic [191:0]  rule_data;
  logic [191:0]  rule;
  logic          rule_valid;
  ingress_beat_t chain_out;
  edit_t         chain_edit;
  logic          push;
  descriptor_t   push_data;
  logic [8:0]    committed_pointer;
  logic          gen_pointer_rst_n;
  logic          port_pointer_rst_n;
  logic          port_flush_request;
  logic          port_flush_acknowledge;
  logic          descriptor_hold;
  logic          desc_valid;
  descriptor_t   desc_data;
  logic          desc_pop;
  logic          buffer_read_enable;
  logic [7:0]    buffer_read_address;
  logic [511:0]  buffer_read_data;
  logic [8:0]    buffer_read_pointer;

  rx_port u_rx_port (
    .clk (gen_clk), .rst_n (gen_rst_n), .scan_enable (1'b0),
    .rx_valid (rx_valid), .rx_ready (rx_ready_flop), .rx_data (rx_data), .rx_keep (rx_keep),
    .rx_last (rx_last), .rx_stream (rx_stream),
    .head_first (head_first), .head_last (head_last), .head_ethertype (head_ethertype),
    .head_keep (head_keep), .head_is_config (head_is_config),
    .stage_valid (stage_valid), .stage_first (stage_first), .stage_config (stage_config),
    .stage_stream (stage_stream), .stage_config_data (stage_config_data), .stage_config_keep (stage_config_keep),
    .out_beat (chain_in),
    .buffer_used (buffer_used), .descriptors_used (descriptors_used),
    .exit_beat (exit_beat), .exit_frame (exit_frame),
    .admit (admit), .drain (drain), .drained (drained)
  );

  config_decoder u_config_decoder (
    .head_first (head_first), .head_last (head_last), .head_ethertype (head_ethertype),
    .head_keep (head_keep), .head_is_config (head_is_config),
    .stage_config (stage_config), .stage_data (stage_config_data), .stage_keep (stage_config_keep),
    .rule_write (rule_write), .rule_clear (rule_clear), .rule_index (rule_index), .rule_data (rule_data)
  );

  rule_table u_rule_table (
    .clk (gen_clk), .rst_n (gen_rst_n), .scan_enable (1'b0),
    .rule_write (rule_write), .rule_clear (rule_clear), .rule_index (rule_index), .rule_data (rule_data),
    .read (stage_valid & stage_first), .read_index (stage_stream),
    .rule (rule), .rule_valid (rule_valid)
  );

  frame_buffer u_frame_buffer (
    .scan_enable (1'b0),
    .gen_clk (gen_clk), .gen_rst_n (gen_rst_n), .gen_pointer_rst_n (gen_pointer_rst_n),
    .write_valid (chain_out.valid), .write_last (chain_out.last), .write_abort (chain_out.abort),
    .write_bytes (chain_out.bytes[5:0]), .write_data (chain_out.data),
    .write_edit (chain_edit), .write_discard (drain),
    .push (push), .push_data (push_data), .committed_pointer (committed_pointer), .buffer_used (buffer_used),
    .port_clk (port_clk), .port_rst_n (port_rst_n), .port_pointer_rst_n (port_pointer_rst_n),
    .buffer_read_enable (buffer_read_enable), .buffer_read_address (buffer_read_address),
    .buffer_read_data (buffer_read_data), .buffer_read_pointer (buffer_read_pointer)
  );

  descriptor_fifo u_descriptor_fifo (
    .scan_enable (1'b0),
    .gen_clk (gen_clk), .gen_pointer_rst_n (gen_pointer_rst_n), .push (push), .push_data (push_data),
    .used (descriptors_used),
    .port_clk (port_clk), .port_pointer_rst_n (port_pointer_rst_n), .hold (descriptor_hold),
    .desc_valid (desc_valid), .desc_data (desc_data), .desc_pop (desc_pop)
  );

  flush_control u_flush_control (
    .scan_mode (1'b0),
    .gen_clk (gen_clk), .gen_rst_n (gen_rst_n), .gen_reset_pin (gen_rst_pin),
    .gen_pointer_rst_n (gen_pointer_rst_n), .drained (drained), .admit (admit), .drain (drain),
    .port_clk (port_clk), .port_rst_n (port_rst_n), .port_reset_pin (port_rst_pin),
    .port_pointer_rst_n (port_pointer_rst_n), .port_flush_request (port_flush_request),
    .port_flush_acknowledge (port_flush_acknowledge), .descriptor_hold (descriptor_hold),
    .gen_link_enable (gen_link_enable), .port_link_enable (port_link_enable)
  );

  logic                           beat_available;
  logic [511:0]                   beat_data;
  logic                           beat_pop;
  logic                           frame_valid;
  frame_params_t                  frame_params;
  logic                           frame_pop;
  logic                           writes_valid;
  field_write_t [WRITE_SLOTS-1:0] writes;
  logic                           writes_single;

  egress_reader u_egress_reader (
    .clk (port_clk), .rst_n (port_rst_n), .pointer_rst_n (port_pointer_rst_n), .scan_enable (1'b0),
    .desc_valid (desc_valid), .desc_data (desc_data), .desc_pop (desc_pop),
    .buffer_read_enable (buffer_read_enable), .buffer_read_address (buffer_read_address),
    .buffer_read_data (buffer_read_data), .buffer_read_pointer (buffer_read_pointer),
    .flush_request (port_flush_request), .flush_write_address (committed_pointer),
    .flush_acknowledge (port_flush_acknowledge),
    .beat_available (beat_available), .beat_data (beat_data), .beat_pop (beat_pop),
    .frame_valid (frame_valid), .frame_params (frame_params), .frame_pop (frame_pop),
    .writes_valid (writes_valid), .writes (writes), .writes_single (writes_single), .writes_pop (frame_pop)
  );

  assign exit_beat = chain_out.valid & ~chain_out.abort;
  assign exit_frame = chain_out.valid & chain_out.last;

  // FRAME CONTENT
  function automatic logic [511:0] beat_word(int id, int beat);
    logic [511:0] word;
    for (int k = 0; k < 64; k++) begin
      word[8*k +: 8] = 8'((id * 7 + beat * 13 + k * 3 + (id >> 8) * 5) & 255);
    end
    word[15:0] = 16'(id);
    word[23:16] = 8'(beat);
    word[111:96] = 16'h0008;
    return word;
  endfunction

  // A frame may carry the configuration EtherType in its first beat, and a whole write request in its second.
  logic        looks_config [FRAMES_MAX];
  logic [15:0] near_miss [FRAMES_MAX];

  function automatic logic [511:0] frame_word(int id, int beat);
    logic [511:0] word;
    word = beat_word(id, beat);
    if (looks_config[id] && beat < 2) begin
      word[111:96] = 16'hB588 ^ near_miss[id];
      word[119:112] = 8'h01;
      word[127:120] = 8'(id & 7);
    end
    return word;
  endfunction

  // EXPECTED STATE
  logic [191:0] model_rule [256];
  logic         model_valid [256];
  logic [191:0] expect_rule [FRAMES_MAX];
  logic         expect_valid [FRAMES_MAX];
  int           expect_beats [FRAMES_MAX];
  int           expect_last_bytes [FRAMES_MAX];
  logic         may_drop [FRAMES_MAX];
  int           delivery [$];
  logic         reset_window = 1'b0;
  int           errors = 0;
  int           delivered = 0;
  int           dropped_allowed = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t %s", $time, message);
  endtask

  // GENERATOR
  // One packet at a time: kinds 0 frame, 1 oversize, 2 malformed, 3 config write, 4 config clear,
  // 5 malformed config, 6 two-beat frame that carries the configuration EtherType, 7 one-beat frame
  // whose EtherType misses the configuration one by one bit.
  int          packet_kind;
  int          packet_beats;
  int          packet_bytes;
  int          packet_id;
  int          packet_beat;
  int          packet_stream;
  logic [511:0] packet_config;
  int          next_id = 1;
  int          sent_packets = 0;
  logic        packet_cut = 1'b0;
  longint      accepted_beats = 0;
  longint      offered_cycles = 0;
  logic        generator_run = 1'b0;
  logic        restart = 1'b0;

  task automatic choose_packet();
    int roll;
    roll = $urandom_range(0, 99);
    packet_stream = $urandom_range(0, 7);
    packet_beat = 0;
    packet_cut = 1'b0;
    if (test_name == "throughput") begin
      packet_kind = 0;
    end else if (roll < 8) begin
      packet_kind = 3;
    end else if (roll < 11) begin
      packet_kind = 4;
    end else if (roll < 17) begin
      packet_kind = 5;
    end else if (roll < 19 && !short_frames) begin
      packet_kind = 1;
    end else if (roll < 22) begin
      packet_kind = 2;
    end else if (roll < 25) begin
      packet_kind = 6;
    end else if (roll < 28) begin
      packet_kind = 7;
    end else begin
      packet_kind = 0;
    end
    case (packet_kind)
      0, 2: begin
        if (test_name == "throughput") begin
          packet_bytes = $urandom_range(64, 9216);
        end else if (short_frames) begin
          packet_bytes = $urandom_range(1, 64);
        end else if ($urandom_range(0, 3) == 0) begin
          packet_bytes = $urandom_range(8000, 9216);
        end else begin
          packet_bytes = $urandom_range(1, 1600);
        end
        packet_beats = (packet_bytes + 63) / 64;
      end
      1: begin
        packet_beats = $urandom_range(145, 150);
        packet_bytes = packet_beats * 64;
      end
      6: begin
        packet_beats = 2;
        packet_bytes = $urandom_range(65, 128);
      end
      7: begin
        packet_beats = 1;
        packet_bytes = $urandom_range(40, 64);
      end
      default: begin
        packet_beats = 1;
        packet_bytes = (packet_kind == 3) ? $urandom_range(40, 64) : $urandom_range(16, 64);
        if (packet_kind == 3 && $urandom_range(0, 3) == 0) packet_bytes = 40;
        if (packet_kind == 4 && $urandom_range(0, 3) == 0) packet_bytes = 16;
      end
    endcase
    packet_id = next_id;
    next_id++;
    looks_config[packet_id] = packet_kind == 6 || packet_kind == 7;
    near_miss[packet_id] = 16'h0001 << $urandom_range(0, 15);
    if (packet_kind == 6) near_miss[packet_id] = 16'd0;
    packet_config = '0;
    for (int k = 0; k < 64; k++) begin
      packet_config[8*k +: 8] = 8'($urandom);
    end
    packet_config[111:96] = 16'hB588;
    packet_config[119:112] = (packet_kind == 4) ? 8'h02 : 8'h01;
    // malformed: a write one byte short, a clear one byte short, a short write, an unknown opcode
    if (packet_kind == 5) begin
      case ($urandom_range(0, 3))
        0: packet_bytes = 39;
        1: begin
          packet_bytes = 15;
          packet_config[119:112] = 8'h02;
        end
        2: packet_bytes = $urandom_range(14, 38);
        default: begin
          packet_bytes = 64;
          packet_config[119:112] = 8'(3 + $urandom_range(0, 252));
        end
      endcase
    end
    packet_config[127:120] = 8'($urandom_range(0, 7));
  endtask

  function automatic logic [63:0] keep_of(int bytes);
    return (bytes >= 64) ? '1 : ((64'd1 << bytes) - 64'd1);
  endfunction

  task automatic drive_beat();
    logic last;
    last = packet_beat == packet_beats - 1;
    rx_valid <= 1'b1;
    rx_last <= last;
    rx_stream <= 8'(packet_stream);
    rx_keep <= last ? keep_of(packet_bytes - 64 * packet_beat) : '1;
    if (packet_kind == 2 && last) begin
      rx_keep <= keep_of(packet_bytes - 64 * packet_beat) & ~64'd1;
    end
    if (packet_kind >= 3 && packet_kind <= 5) begin
      rx_data <= packet_config;
    end else begin
      rx_data <= frame_word(packet_id, packet_beat);
    end
  endtask

  // Rule and delivery bookkeeping at the edge that takes a beat.
  task automatic beat_taken();
    logic first;
    logic last;
    first = packet_beat == 0;
    last = packet_beat == packet_beats - 1;
    accepted_beats++;
    if (first && (packet_kind <= 2 || packet_kind >= 6)) begin
      expect_rule[packet_id] = model_rule[packet_stream];
      expect_valid[packet_id] = model_valid[packet_stream];
      expect_beats[packet_id] = packet_beats;
      expect_last_bytes[packet_id] = packet_bytes - 64 * (packet_beats - 1);
      may_drop[packet_id] = reset_window;
    end
    if (reset_window) begin
      may_drop[packet_id] = 1'b1;
    end
    if (last) begin
      case (packet_kind)
        0, 6, 7: begin
          delivery.push_back(packet_id);
        end
        3: begin
          if (packet_bytes >= 40) begin
            model_rule[packet_config[127:120]] = packet_config[319:128];
            model_valid[packet_config[127:120]] = 1'b1;
          end
        end
        4: begin
          model_valid[packet_config[127:120]] = 1'b0;
        end
        default: begin
        end
      endcase
      sent_packets++;
    end
  endtask

  always @(posedge gen_clk) begin
    if (restart) begin
      rx_valid <= 1'b0;
      if (packet_beat > 0 && packet_beat < packet_beats) begin
        packet_cut = 1'b1;
      end
    end else if (generator_run) begin
      if (rx_valid) begin
        offered_cycles++;
      end
      if (rx_valid && rx_ready) begin
        beat_taken();
        packet_beat++;
        if (packet_beat == packet_beats) begin
          rx_valid <= 1'b0;
          if (sent_packets < frames_to_send) begin
            choose_packet();
            if ($urandom_range(0, 99) >= rx_gap_percent) begin
              drive_beat();
            end
          end
        end else if ($urandom_range(0, 99) >= rx_gap_percent) begin
          drive_beat();
        end else begin
          rx_valid <= 1'b0;
        end
      end else if (!rx_valid && sent_packets < frames_to_send) begin
        if (packet_cut || packet_beat == packet_beats) begin
          choose_packet();
        end
        if ($urandom_range(0, 99) >= rx_gap_percent) begin
          drive_beat();
        end
      end
    end
  end

  // STAND-IN INGRESS CHAIN
  // Checks the rule against the first beat. The edit sends the frame unchanged and carries its number in
  // the value of a write that is not valid.
  ingress_beat_t line [CHAIN_DEPTH];
  int            line_id [CHAIN_DEPTH];
  int            open_id;

  always @(posedge gen_clk) begin
    int id;
    if (!gen_rst_n) begin
      for (int k = 0; k < CHAIN_DEPTH; k++) begin
        line[k].valid <= 1'b0;
      end
    end else begin
      id = open_id;
      if (chain_in.valid && chain_in.first) begin
        id = int'(chain_in.data[15:0]);
        open_id = id;
        if (rule_valid !== expect_valid[id]) begin
          fail($sformatf("frame %0d rule valid %b, expected %b", id, rule_valid, expect_valid[id]));
        end else if (rule_valid && rule !== expect_rule[id]) begin
          fail($sformatf("frame %0d rule %h, expected %h", id, rule, expect_rule[id]));
        end
      end
      line[0] <= chain_in;
      line_id[0] <= id;
      for (int k = 1; k < CHAIN_DEPTH; k++) begin
        line[k] <= line[k - 1];
        line_id[k] <= line_id[k - 1];
      end
    end
  end

  assign chain_out = line[CHAIN_DEPTH - 1];

  always_comb begin
    int id;
    id = line_id[CHAIN_DEPTH - 1];
    chain_edit = '0;
    chain_edit.out_bytes = 14'(64 * (expect_beats[id] - 1) + expect_last_bytes[id]);
    chain_edit.writes[0].value = 16'(id);
  end


  // CREDIT CHECKS
  int most_beats = 0;
  int most_descriptors = 0;

  always @(posedge gen_clk) begin
    if (gen_rst_n) begin
      most_beats = (int'(9'(u_frame_buffer.u_buffer_writer.write_pointer - buffer_read_pointer)) > most_beats)
                 ? int'(9'(u_frame_buffer.u_buffer_writer.write_pointer - buffer_read_pointer)) : most_beats;
      most_descriptors = (int'(5'(u_descriptor_fifo.write_pointer - u_descriptor_fifo.read_pointer)) > most_descriptors)
                       ? int'(5'(u_descriptor_fifo.write_pointer - u_descriptor_fifo.read_pointer)) : most_descriptors;
    end
    if (gen_rst_n && chain_out.valid && !chain_out.abort) begin
      if (9'(u_frame_buffer.u_buffer_writer.write_pointer - buffer_read_pointer) >= 9'd256) begin
        fail("beat written over an unread beat");
      end
    end
    if (push && drain) begin
      fail("descriptor pushed while the port side is flushed");
    end
    if (push && 5'(u_descriptor_fifo.write_pointer - u_descriptor_fifo.read_pointer) >= 5'd16) begin
      fail("descriptor pushed into a full FIFO");
    end
  end

  // STAND-IN EGRESS CHAIN AND MAC
  // Beats leave straight from the reader while the top would let tx_valid through. A low reset pin drops the
  // open frame, as the MAC must.
  logic stall = 1'b0;
  logic egress_pause = 1'b0;
  logic mac_open = 1'b0;
  int   mac_id;
  int   mac_beat;
  int   mac_beats;
  int   started [$];                                    // frames popped for sending and not yet delivered

  assign beat_pop = beat_available & frame_valid & port_link_enable & ~stall;
  assign frame_pop = beat_pop & (mac_open ? (mac_beat + 1 == mac_beats) : (frame_params.input_beats == 8'd1));

  always @(posedge port_clk) begin
    int   id;
    logic [5:0] last_bytes;
    stall <= egress_pause || ($urandom_range(0, 99) < egress_stall_percent);
    last_bytes = frame_params.layout.last_bytes[5:0];

    if (!port_rst_n) begin
      started.delete();
    end else if (desc_pop && !port_flush_request) begin
      started.push_back(int'(desc_data.edit.writes[0].value));
    end

    if (!port_rst_pin) begin
      mac_open <= 1'b0;
    end else if (beat_pop && !mac_open) begin
      id = int'(beat_data[15:0]);
      if (beat_data[23:16] != 8'd0) begin
        fail($sformatf("frame %0d starts at its beat %0d", id, beat_data[23:16]));
      end else if (beat_data !== frame_word(id, 0)) begin
        fail($sformatf("frame %0d beat 0 data wrong", id));
      end
      if (frame_params.input_beats == 8'd1) begin
        frame_delivered(id, 1, last_bytes);
      end else begin
        mac_open <= 1'b1;
        mac_id <= id;
        mac_beat <= 1;
        mac_beats <= int'(frame_params.input_beats);
      end
    end else if (beat_pop) begin
      if (beat_data !== frame_word(mac_id, mac_beat)) begin
        fail($sformatf("frame %0d beat %0d data wrong", mac_id, mac_beat));
      end
      if (mac_beat + 1 == mac_beats) begin
        mac_open <= 1'b0;
        frame_delivered(mac_id, mac_beats, last_bytes);
      end else begin
        mac_beat <= mac_beat + 1;
      end
    end
  end

  task automatic frame_delivered(int id, int beats, logic [5:0] last_bytes);
    int skipped;
    if (beats != expect_beats[id] || last_bytes != 6'(expect_last_bytes[id])) begin
      fail($sformatf("frame %0d has %0d beats and %0d last bytes", id, beats, last_bytes));
    end
    skipped = 0;
    while (delivery.size() > 0 && delivery[0] != id) begin
      if (!may_drop[delivery[0]]) begin
        fail($sformatf("frame %0d lost", delivery[0]));
      end
      dropped_allowed++;
      void'(delivery.pop_front());
    end
    if (delivery.size() == 0) begin
      fail($sformatf("frame %0d delivered out of order or twice", id));
    end else begin
      void'(delivery.pop_front());
    end
    if (stale_check && may_drop[id]) begin
      fail($sformatf("frame %0d from before the reset left after the flush", id));
    end
    for (int k = 0; k < started.size(); k++) begin
      if (started[k] == id) begin
        started.delete(k);
        break;
      end
    end
    delivered++;
  endtask

  // Every frame taken before a reset may be dropped, and none of them may leave once the flush has begun,
  // except the frames that a generator reset finds started.
  logic stale_check = 1'b0;

  task automatic reset_begins();
    reset_window = 1'b1;
    stale_check = 1'b0;
    foreach (delivery[k]) begin
      may_drop[delivery[k]] = 1'b1;
    end
    if (packet_beat > 0) begin
      may_drop[packet_id] = 1'b1;
    end
  endtask

  task automatic flush_over();
    reset_window = 1'b0;
  endtask

  // A port reset cuts the frame being sent. A generator reset reaches the port side within four port edges,
  // and every frame popped for sending by then must still leave whole.
  task automatic stale_from_port_reset();
    wait (!port_rst_n);
    stale_check = 1'b1;
  endtask

  task automatic stale_from_generator_reset();
    repeat (4) @(posedge port_clk);
    foreach (started[k]) begin
      may_drop[started[k]] = 1'b0;
    end
    stale_check = 1'b1;
  endtask

  // RESET SCENARIOS
  task automatic both_reset(int cycles);
    gen_rst_pin = 1'b0;
    port_rst_pin = 1'b0;
    repeat (cycles) @(posedge gen_clk);
    #($urandom_range(0, 999));
    gen_rst_pin = 1'b1;
    #($urandom_range(0, 999));
    port_rst_pin = 1'b1;
  endtask

  task automatic wait_ready();
    int cycles;
    cycles = 0;
    while (!rx_ready_flop) begin
      @(posedge gen_clk);
      cycles++;
      if (cycles > 2000) begin
        fail("rx_ready stays low after the reset");
        $display("UNIT FAIL (%0d errors)", errors);
        $finish;
      end
    end
  endtask

  task automatic generator_reset();
    #($urandom_range(1, 998));
    reset_begins();
    gen_rst_pin = 1'b0;
    fork
      stale_from_generator_reset();
    join_none
    #1;
    if (rx_ready !== 1'b0) fail("rx_ready high in a generator reset");
    for (int k = 0; k < 256; k++) model_valid[k] = 1'b0;
    restart = 1'b1;
    repeat ($urandom_range(4, 12)) @(posedge gen_clk);
    #($urandom_range(1, 998));
    gen_rst_pin = 1'b1;
    restart = 1'b0;
    flush_over();
    wait_ready();
  endtask

  // Two generator cycles, with the first beat of a new packet offered as the pin rises.
  task automatic generator_reset_short(int phase);
    @(posedge gen_clk);
    #(phase);
    reset_begins();
    gen_rst_pin = 1'b0;
    fork
      stale_from_generator_reset();
    join_none
    #1;
    if (rx_ready !== 1'b0) fail("rx_ready high in a generator reset");
    for (int k = 0; k < 256; k++) model_valid[k] = 1'b0;
    restart = 1'b1;
    #(2 * 1000 - 1);
    gen_rst_pin = 1'b1;
    restart = 1'b0;
    flush_over();
    if (sent_packets < frames_to_send) begin
      choose_packet();
      drive_beat();
    end
    wait_ready();
  endtask

  task automatic port_reset(int port_cycles);
    int edges;
    #($urandom_range(1, 940));
    reset_begins();
    port_rst_pin = 1'b0;
    fork
      stale_from_port_reset();
    join_none
    edges = 0;
    while (rx_ready_flop && edges < 6) begin
      @(posedge gen_clk);
      edges++;
    end
    if (edges > 4) fail($sformatf("rx_ready took %0d edges to fall after the port reset", edges));
    repeat (port_cycles) @(posedge port_clk);
    #($urandom_range(1, 940));
    port_rst_pin = 1'b1;
    wait_ready();
    flush_over();
  endtask

  // Exactly two port cycles. The pin rises before rx_ready has fallen, so the fall is awaited alongside.
  task automatic port_reset_short(int phase);
    @(posedge port_clk);
    #(phase);
    reset_begins();
    port_rst_pin = 1'b0;
    fork
      stale_from_port_reset();
    join_none
    fork
      begin
        #(2 * 941);
        port_rst_pin = 1'b1;
      end
      begin
        int edges;
        edges = 0;
        while (rx_ready_flop && edges < 6) begin
          @(posedge gen_clk);
          edges++;
        end
        if (edges > 4) fail($sformatf("rx_ready took %0d edges to fall after the port reset", edges));
      end
    join
    wait_ready();
    flush_over();
  endtask

  // A port reset while the generator clock is stopped, which the generator side sees only once it runs again.
  task automatic port_reset_clock_stopped(int port_cycles);
    int edges;
    @(negedge gen_clk);
    gen_clock_run = 1'b0;
    repeat (3) @(posedge port_clk);
    #($urandom_range(1, 940));
    reset_begins();
    port_rst_pin = 1'b0;
    fork
      stale_from_port_reset();
    join_none
    repeat (port_cycles) @(posedge port_clk);
    #($urandom_range(1, 940));
    port_rst_pin = 1'b1;
    repeat (20) @(posedge port_clk);
    gen_clock_run = 1'b1;
    edges = 0;
    while (rx_ready_flop && edges < 6) begin
      @(posedge gen_clk);
      edges++;
    end
    if (edges > 4) fail($sformatf("rx_ready took %0d edges to fall once the generator clock ran again", edges));
    wait_ready();
    flush_over();
  endtask

  // MAIN SEQUENCE
  initial begin
    for (int k = 0; k < 256; k++) begin
      model_valid[k] = 1'b0;
      model_rule[k] = '0;
    end
    repeat (10) @(posedge port_clk);
    both_reset(10);
    wait_ready();
    @(posedge gen_clk);
    generator_run = 1'b1;

    case (test_name)
      "gen_reset": begin
        repeat (3) begin
          repeat ($urandom_range(300, 3000)) @(posedge gen_clk);
          generator_reset();
        end
      end
      "port_reset": begin
        repeat (3) begin
          repeat ($urandom_range(300, 3000)) @(posedge gen_clk);
          port_reset($urandom_range(4, 30));
        end
      end
      "port_reset_short": begin
        for (int k = 0; k < 8; k++) begin
          repeat ($urandom_range(150, 300)) @(posedge gen_clk);
          port_reset_short(k * 117 + $urandom_range(1, 100));
        end
      end
      "gen_reset_short": begin
        for (int k = 0; k < 8; k++) begin
          repeat ($urandom_range(150, 300)) @(posedge gen_clk);
          generator_reset_short(k * 125 + $urandom_range(1, 100));
        end
      end
      "port_reset_gen_stopped": begin
        repeat (3) begin
          repeat ($urandom_range(300, 3000)) @(posedge gen_clk);
          port_reset_clock_stopped($urandom_range(2, 10));
        end
      end
      "paused_gen_reset": begin
        repeat (1500) @(posedge gen_clk);
        egress_pause = 1'b1;
        repeat (200) @(posedge gen_clk);
        fork
          generator_reset();
          begin
            repeat (400) @(posedge port_clk);
            egress_pause = 1'b0;
          end
        join
      end
      "both_reset": begin
        repeat (2000) @(posedge gen_clk);
        #($urandom_range(1, 998));
        reset_begins();
        restart = 1'b1;
        for (int k = 0; k < 256; k++) model_valid[k] = 1'b0;
        fork
          stale_from_port_reset();
        join_none
        both_reset(12);
        restart = 1'b0;
        wait_ready();
        flush_over();
      end
      default: begin
      end
    endcase

    // drain
    fork
      begin
        wait (sent_packets >= frames_to_send && !rx_valid);
        repeat (3000) @(posedge port_clk);
      end
      begin
        repeat (4000000) @(posedge gen_clk);
        fail("watchdog");
      end
    join_any
    disable fork;

    while (delivery.size() > 0) begin
      if (!may_drop[delivery[0]]) fail($sformatf("frame %0d never left", delivery[0]));
      void'(delivery.pop_front());
    end
    if (test_name == "throughput") begin
      $display("FIGURE rx_beats_per_kcycle %0d", (accepted_beats * 1000) / offered_cycles);
      if (accepted_beats * 1000 / offered_cycles < 990) fail("throughput below 990 beats per 1,000 cycles");
    end
    $display("%s: %0d packets sent, %0d frames delivered, %0d dropped by resets, at most %0d beats and %0d descriptors stored",
             test_name, sent_packets, delivered, dropped_allowed, most_beats, most_descriptors);
    if (test_name == "credits" && most_descriptors != 16) fail("the descriptor FIFO never filled");
    if (delivered == 0) fail("nothing delivered");
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule


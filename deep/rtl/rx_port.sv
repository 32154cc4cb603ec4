// Generator link input stage, admission by credit, frame drops and the first beat's rule read request.
module rx_port (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_enable,

  // GENERATOR LINK
  input  logic                  rx_valid,
  output logic                  rx_ready,               // flop; the top gates it with the reset pin
  input  logic [511:0]          rx_data,
  input  logic [63:0]           rx_keep,
  input  logic                  rx_last,
  input  logic [7:0]            rx_stream,

  // CONFIGURATION RECOGNITION
  output logic                  head_first,
  output logic                  head_last,
  output logic [15:0]           head_ethertype,
  output logic [13:0]           head_keep,
  input  logic                  head_is_config,

  // FIRST STAGE, READ BY THE RULE TABLE AND THE CONFIGURATION DECODER
  output logic                  stage_valid,
  output logic                  stage_first,
  output logic                  stage_config,
  output logic [7:0]            stage_stream,
  output logic [319:112]        stage_config_data,      // bytes 14 to 39
  output logic [39:0]           stage_config_keep,

  // SECOND STAGE, INTO THE HEADER PARSER
  output fi_pkg::ingress_beat_t out_beat,

  // CREDITS
  input  logic [8:0]            buffer_used,            // beats written and not yet read, a cycle old
  input  logic [8:0]            descriptors_used,
  input  logic                  exit_beat,              // a data beat reaches the buffer write
  input  logic                  exit_frame,             // a last or abort beat reaches the buffer write

  // FLUSH
  input  logic                  admit,
  input  logic                  drain,
  output logic                  drained
);

  localparam int FRAME_ENTRIES = 256;          // one frame entry for every buffer beat

  // SKID BUFFER
  logic [1:0]   entry_valid;
  logic [1:0]   entry_valid_next;
  logic         write_slot;
  logic         read_slot;
  logic [584:0] entry [2];                              // data, keep, last, stream
  logic         accept;
  logic         pop;

  assign accept = rx_valid & rx_ready;

  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    logic         entry_clk;
    logic [584:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (accept & (write_slot == 1'(slot))),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {rx_data, rx_keep, rx_last, rx_stream};
    end

    assign entry[slot] = word;
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      entry_valid_next[slot] = entry_valid[slot];
      if (pop && read_slot == 1'(slot)) begin
        entry_valid_next[slot] = 1'b0;
      end
      if (accept && write_slot == 1'(slot)) begin
        entry_valid_next[slot] = 1'b1;
      end
    end
  end

  // Ready is registered, so it stays high only while a slot is left for the beat that may arrive with it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      rx_ready <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      write_slot <= write_slot ^ accept;
      read_slot <= read_slot ^ pop;
      rx_ready <= admit & ~(entry_valid_next[0] & entry_valid_next[1]);
    end
  end

  // HEAD OF THE SKID BUFFER
  logic         head_valid;
  logic [511:0] head_data;
  logic [63:0]  head_keep_all;
  logic [7:0]   head_stream;
  logic         frame_open;                             // a frame is in progress on rx
  logic         discard;                                // the rest of the rx frame is dropped
  logic         chain_open;                             // a frame has beats in the chain and no last yet
  logic [7:0]   frame_beats;

  assign head_valid = entry_valid[read_slot];
  assign {head_data, head_keep_all, head_last, head_stream} = entry[read_slot];
  assign head_first = ~frame_open;
  assign head_ethertype = head_data[111:96];
  assign head_keep = head_keep_all[13:0];

  // CREDITS
  // The sums are registered for timing, with and without one more beat and frame. Only the beat and the
  // frame that entered at the last edge can have raised them since, and the first stage shows whether they did.
  logic        exit_beat_seen;                          // the beat that buffer_used does not count yet
  logic [8:0]  flight_beats;
  logic [4:0]  flight_frames;
  logic [9:0]  beats_reserved;
  logic [9:0]  frames_reserved;
  logic        beat_room_one;
  logic        beat_room_two;
  logic        frame_room_one;
  logic        frame_room_two;
  logic        stage_last;
  logic        stage_abort;
  logic        credit;

  assign beats_reserved = {1'b0, buffer_used} + {1'b0, flight_beats} + {9'd0, exit_beat_seen};
  assign frames_reserved = {1'b0, descriptors_used} + {5'd0, flight_frames};

  always_ff @(posedge clk) begin
    exit_beat_seen <= exit_beat;
    beat_room_one <= beats_reserved < 10'(fi_pkg::BUFFER_BEATS);
    beat_room_two <= beats_reserved < 10'(fi_pkg::BUFFER_BEATS - 1);
    frame_room_one <= frames_reserved < 10'(FRAME_ENTRIES);
    frame_room_two <= frames_reserved < 10'(FRAME_ENTRIES - 1);
  end

  assign credit = ((stage_valid & ~stage_abort) ? beat_room_two : beat_room_one)
                & ((stage_valid & stage_last) ? frame_room_two : frame_room_one);

  // HEAD DECISION
  logic oversize;
  logic malformed;
  logic take_config;
  logic drop;
  logic forward;
  logic abort_marker;

  assign oversize = frame_beats == 8'(fi_pkg::MAX_FRAME_BEATS);
  assign malformed = head_last & ~head_keep_all[0];
  assign take_config = head_valid & head_is_config;
  assign drop = head_valid & ~head_is_config & (discard | drain | oversize | malformed);
  assign forward = head_valid & ~head_is_config & ~discard & ~drain & ~oversize & ~malformed & credit;
  assign pop = take_config | drop | forward;

  // A frame already partly in the chain is closed by an abort marker, so that the write side rewinds.
  assign abort_marker = chain_open & (drain | (head_valid & ~discard & (oversize | malformed)));

  // FRAME STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      discard <= 1'b0;
      chain_open <= 1'b0;
      frame_beats <= 8'd0;
    end else begin
      if (pop) begin
        frame_open <= ~head_last;
      end

      if (pop && head_last) begin
        discard <= 1'b0;
      end else if (abort_marker || (pop && (drain || oversize))) begin
        discard <= 1'b1;
      end

      if (abort_marker) begin
        chain_open <= 1'b0;
      end else if (forward) begin
        chain_open <= ~head_last;
      end

      if (pop && head_last) begin
        frame_beats <= 8'd0;
      end else if (pop && !oversize) begin
        frame_beats <= frame_beats + 8'd1;
      end
    end
  end

  // BEATS AND FRAMES IN FLIGHT
  logic frame_enters;

  assign frame_enters = abort_marker | (forward & head_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_beats <= 9'd0;
      flight_frames <= 5'd0;
    end else begin
      flight_beats <= flight_beats + {8'd0, forward} - {8'd0, exit_beat};
      flight_frames <= flight_frames + {4'd0, frame_enters} - {4'd0, exit_frame};
    end
  end

  assign drained = ~entry_valid[0] & ~entry_valid[1] & ~chain_open & (flight_beats == 9'd0) & (flight_frames == 5'd0);

  // FIRST STAGE
  logic [511:0] stage_data;
  logic [63:0]  stage_keep;
  logic         stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_config <= 1'b0;
    end else begin
      stage_valid <= forward | abort_marker;
      stage_config <= take_config;
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= head_first & ~abort_marker;
    stage_last <= head_last | abort_marker;
    stage_abort <= abort_marker;
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= head_data;
    stage_keep <= head_keep_all;
    stage_stream <= head_stream;
  end

  assign stage_config_data = stage_data[319:112];
  assign stage_config_keep = stage_keep[39:0];

  // LAST BEAT BYTE COUNT
  // The lowest clear bit of the keep ends the bytes; a full keep carries out into bit 64.
  logic [64:0] keep_end;
  logic [6:0]  keep_bytes;

  assign keep_end = {1'b1, ~stage_keep} & ({1'b0, stage_keep} + 65'd1);

  always_comb begin
    keep_bytes = 7'd0;
    for (int bit_index = 0; bit_index <= 64; bit_index++) begin
      keep_bytes = keep_bytes | (keep_end[bit_index] ? 7'(bit_index) : 7'd0);
    end
  end

  // SECOND STAGE
  logic         out_valid;
  logic         out_first;
  logic         out_last;
  logic         out_abort;
  logic [6:0]   out_bytes;
  logic [511:0] out_data;
  logic         out_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_first <= stage_first;
    out_last <= stage_last;
    out_abort <= stage_abort;
    out_bytes <= stage_abort ? 7'd0 : (stage_last ? keep_bytes : 7'd64);
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= stage_data;
  end

  assign out_beat = '{
    valid: out_valid,
    first: out_first,
    last:  out_last,
    abort: out_abort,
    bytes: out_bytes,
    data:  out_data
  };

endmodule

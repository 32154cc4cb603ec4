// Reads each stored frame from the buffer and queues its beats and edits for the port pipeline.
module egress_reader
  import fi_pkg::*;
  import egress_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            pointer_rst_n,
  input  logic                            scan_enable,

  // DESCRIPTOR STORE
  // Frames are contiguous in the buffer, so the read address already holds a frame's start
  // when its descriptor arrives, and the start field is not read.
  input  logic                            desc_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  descriptor_t                     desc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                            desc_pending,   // entries not yet popped, prefetched or not
  output logic                            desc_pop,

  // FRAME BUFFER
  output logic                            buffer_read_enable,
  output logic [7:0]                      buffer_read_address,
  input  logic [BEAT_BITS-1:0]            buffer_read_data,
  output logic [8:0]                      buffer_read_pointer,

  // FLUSH
  input  logic                            flush_request,
  input  logic [8:0]                      flush_write_address,
  output logic                            flush_acknowledge,

  // BEATS TO THE REALIGNER
  output logic                            beat_available,
  output logic [BEAT_BITS-1:0]            beat_data,
  input  logic                            beat_pop,

  // FRAME PARAMETERS
  output logic                            frame_valid,
  output frame_params_t                   frame_params,
  input  logic                            frame_pop,

  // FIELD WRITES
  output logic                            writes_valid,
  output field_write_t [WRITE_SLOTS-1:0]  writes,
  output logic                            writes_single,
  input  logic                            writes_pop
);

  localparam int PREFETCH_DEPTH = 3;
  localparam int FRAME_DEPTH = 4;
  localparam int WRITES_DEPTH = 3;
  localparam int WRITES_BITS = WRITE_SLOTS * $bits(field_write_t) + 1;

  typedef enum logic [1:0] {
    SEND,
    DRAIN,
    DISCARD,
    ACKNOWLEDGE
  } flush_state_t;

  flush_state_t state;
  flush_state_t state_next;

  logic [8:0]   read_position;      // next beat to read, with the wrap bit
  logic         frame_active;
  logic [7:0]   reads_left;
  logic [8:0]   frame_end;
  logic         sampled_valid;      // the macro sampled a real read at the last edge
  logic         arriving_valid;     // buffer_read_data holds a real beat

  logic [1:0]   prefetch_count;
  logic [BEAT_BITS-1:0] prefetch_head;
  logic [2:0]   frame_count;
  logic [1:0]   writes_count;

  // FRAME PARAMETERS FROM THE DESCRIPTOR
  // The edited length is recomputed from the stored entry on its way here, so the reader's own
  // registers take only short sums of the descriptor's fields.
  edit_t         edit;
  logic          truncate;
  logic          pad;
  logic [7:0]    output_beats;
  logic [7:0]    input_beats;
  logic [7:0]    last_output_beat;
  logic [7:0]    reads_after_first;
  frame_params_t params;

  assign edit = desc_data.edit;
  assign truncate = edit.realign.op == REALIGN_TRUNCATE;
  assign pad = edit.realign.op == REALIGN_PAD;
  assign output_beats = 8'((edit.out_bytes + 14'd63) >> 6);
  assign last_output_beat = 8'((edit.out_bytes - 14'd1) >> 6);

  // A truncated frame reads only the beats that it sends.
  assign input_beats = truncate ? output_beats : desc_data.beats;
  assign reads_after_first = truncate ? last_output_beat : desc_data.beats - 8'd1;

  always_comb begin
    params.input_beats = input_beats;
    params.output_beats = output_beats;
    params.layout.last_bytes = (edit.out_bytes[5:0] == 6'd0) ? 7'd64 : {1'b0, edit.out_bytes[5:0]};
    params.layout.inserts = edit.realign.op == REALIGN_INSERT;
    params.layout.deletes = edit.realign.op == REALIGN_DELETE;
    params.layout.edit_start = edit.realign.position;
    params.layout.edit_end = {1'b0, edit.realign.position} + {2'b00, edit.realign.count};
    params.layout.shift = params.layout.inserts ? 7'd64 - edit.realign.count : edit.realign.count;
    if (pad) begin
      params.layout.data_beat = desc_data.beats - 8'd1;
      params.layout.data_bytes = (desc_data.last_bytes == 6'd0) ? 7'd64 : {1'b0, desc_data.last_bytes};
    end else begin
      params.layout.data_beat = last_output_beat;
      params.layout.data_bytes = params.layout.last_bytes;
    end
  end

  // READ CREDIT
  // A read decided now reaches the prefetch FIFO three edges later, so it needs room
  // for every beat already stored or in flight, whatever the realigner pops meanwhile.
  logic [2:0] committed;
  logic       credit;
  logic       send_allowed;
  logic       pop_for_send;
  logic       read_now;

  assign committed = {1'b0, prefetch_count} + {2'b00, sampled_valid} + {2'b00, arriving_valid};
  assign credit = committed <= 3'd2;
  assign send_allowed = (state == SEND) && !flush_request && buffer_read_enable;
  assign pop_for_send = send_allowed && desc_valid && !frame_active && credit
                        && (frame_count < 3'(FRAME_DEPTH)) && (writes_count < 2'(WRITES_DEPTH));
  assign read_now = pop_for_send || (frame_active && credit && (reads_left != 8'd0));

  // Descriptors of frames dropped by a flush are popped without reading.
  assign desc_pop = pop_for_send || ((state == DISCARD) && desc_valid);

  // READ ADDRESS
  // The address always points at the next beat, so a frame's first beat is read on the
  // same edge as its descriptor is popped. After the last read the address moves to the
  // frame's end, which skips the beats that a truncation leaves unread. A frame truncated
  // to one read spends one idle cycle on that move.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_position <= buffer_read_pointer;
      frame_active <= 1'b0;
      reads_left <= '0;
      frame_end <= '0;
    end else if (pop_for_send) begin
      frame_active <= desc_data.beats != 8'd1;
      reads_left <= reads_after_first;
      frame_end <= read_position + {1'b0, desc_data.beats};
      read_position <= read_position + 9'd1;
    end else if (frame_active && (reads_left == 8'd0)) begin
      frame_active <= 1'b0;
      read_position <= frame_end;
    end else if (frame_active && credit) begin
      reads_left <= reads_left - 8'd1;
      if (reads_left == 8'd1) begin
        frame_active <= 1'b0;
        read_position <= frame_end;
      end else begin
        read_position <= read_position + 9'd1;
      end
    end else if ((state == DRAIN) && !frame_active) begin
      read_position <= flush_write_address;
    end
  end

  assign buffer_read_address = read_position[7:0];

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampled_valid <= 1'b0;
      arriving_valid <= 1'b0;
    end else begin
      sampled_valid <= read_now;
      arriving_valid <= sampled_valid;
    end
  end

  // BUFFER READ POINTER
  // Only the joint reset zeroes the pointer, because the generator side keeps using it
  // through a reset of the port domain alone.
  always_ff @(posedge clk) begin
    if (!pointer_rst_n) begin
      buffer_read_pointer <= '0;
    end else if (rst_n && (buffer_read_pointer != read_position)) begin
      buffer_read_pointer <= buffer_read_pointer + 9'd1;
    end
  end

  // FLUSH
  always_comb begin
    state_next = state;
    case (state)
      SEND: begin
        if (flush_request) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!frame_active) begin
          state_next = DISCARD;
        end
      end
      DISCARD: begin
        if (!desc_pending && (buffer_read_pointer == read_position)) begin
          state_next = ACKNOWLEDGE;
        end
      end
      ACKNOWLEDGE: begin
        if (!flush_request) begin
          state_next = SEND;
        end
      end
      default: begin
        state_next = SEND;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEND;
      flush_acknowledge <= 1'b0;
      buffer_read_enable <= 1'b0;
    end else begin
      state <= state_next;
      flush_acknowledge <= state_next == ACKNOWLEDGE;
      buffer_read_enable <= (state_next == SEND) || (state_next == DRAIN);
    end
  end

  // PREFETCH FIFO
  // An empty FIFO passes the arriving beat straight through.
  logic prefetch_empty;

  assign prefetch_empty = prefetch_count == 2'd0;

  gated_queue #(
    .WIDTH (BEAT_BITS),
    .DEPTH (PREFETCH_DEPTH)
  ) u_prefetch (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .push        (arriving_valid && !(beat_pop && prefetch_empty)),
    .push_data   (buffer_read_data),
    .pop         (beat_pop && !prefetch_empty),
    .head        (prefetch_head),
    .count       (prefetch_count)
  );

  assign beat_available = !prefetch_empty || arriving_valid;
  assign beat_data = prefetch_empty ? buffer_read_data : prefetch_head;

  // FRAME PARAMETER QUEUE
  gated_queue #(
    .WIDTH ($bits(frame_params_t)),
    .DEPTH (FRAME_DEPTH)
  ) u_frames (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .push        (pop_for_send),
    .push_data   (params),
    .pop         (frame_pop),
    .head        (frame_params),
    .count       (frame_count)
  );

  assign frame_valid = frame_count != 3'd0;

  // FIELD WRITE QUEUE
  logic [WRITES_BITS-1:0] writes_head;
  logic                   single;

  assign single = truncate ? (edit.out_bytes <= 14'd64) : (desc_data.beats == 8'd1);

  gated_queue #(
    .WIDTH (WRITES_BITS),
    .DEPTH (WRITES_DEPTH)
  ) u_writes (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .push        (pop_for_send),
    .push_data   ({edit.writes, single}),
    .pop         (writes_pop),
    .head        (writes_head),
    .count       (writes_count)
  );

  assign writes_valid = writes_count != 2'd0;
  assign writes = writes_head[WRITES_BITS-1:1];
  assign writes_single = writes_head[0];

endmodule

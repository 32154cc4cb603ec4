// Inserts, deletes, truncates and pads the bytes of each frame with a two-stage byte rotator.
module realigner
  import fi_pkg::*;
  import egress_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_enable,
  input  logic                 advance,        // the output port has room, every stage moves

  // FRAME PARAMETERS
  input  logic                 frame_valid,
  input  frame_params_t        frame_params,
  output logic                 frame_pop,

  // BEATS IN
  input  logic                 beat_available,
  output logic                 beat_pop,
  output logic [1:0]           beat_index,     // 0, 1, or 2 for any later beat
  input  logic [BEAT_BITS-1:0] window_beat,

  // BEATS OUT
  output logic                 out_valid,
  output logic [BEAT_BITS-1:0] out_data,
  output logic [6:0]           out_bytes,
  output logic                 out_last
);

  localparam int LANES = BEAT_BYTES;
  localparam int GROUPS = LANES / 8;
  localparam int COARSE_STEPS = 9;                // shifts of 0 to 64 bytes in steps of 8
  localparam int ROTATED_BYTES = LANES + 8;       // coarse result, enough for a fine shift of 7

  localparam logic [1:0] LEAD_BEHIND = 2'b11;     // window one beat behind the next output beat
  localparam logic [1:0] LEAD_LEVEL = 2'b00;
  localparam logic [1:0] LEAD_AHEAD = 2'b01;

  // WINDOW CONTROL
  // The window is the last two beats that entered the pipeline (earlier beat in the low
  // half). Its lead is its newest beat's index minus the next output beat's index. A
  // delete needs a lead of one from the beat that holds its position on, an insert never
  // allows more than zero, and the rest take zero or one. Once a frame's last real beat is
  // in, one more step, which may carry the next frame's first beat, lets the tail leave.
  //
  // The lead can only grow while an output beat is held back, which inside a frame would
  // leave tx_valid low. A delete frame therefore keeps the lead from its first output beat
  // on, wherever its position lies, and one that starts with an empty window waits for its
  // second beat.
  frame_layout_t frame;
  logic          frame_loaded;
  logic [7:0]    input_left;       // beats of the frame still to enter the window
  logic          input_done;
  logic          input_last;
  logic          window_done;      // the step past the last beat has been made
  logic [1:0]    lead;
  logic [7:0]    output_left;
  logic          output_done;
  logic          output_last;
  logic [7:0]    output_beat;
  logic [1:0]    next_index;
  logic          early_started;    // the next frame's first beat has entered the window

  logic       room;
  logic       step_real;
  logic       step_virtual;
  logic       early_pop;
  logic       step;
  logic [1:0] lead_after;
  logic       window_after;
  logic       emit;
  logic       finished;
  logic       load;
  logic       started;

  assign room = frame.inserts ? (lead == LEAD_BEHIND) : (lead != LEAD_AHEAD);

  assign step_real = frame_loaded && advance && !input_done && beat_available && (room || output_done);
  assign step_virtual = frame_loaded && advance && input_done && !window_done && !output_done && room;
  assign early_pop = step_virtual && beat_available;
  assign step = step_real || step_virtual;

  assign lead_after = (step && (lead != LEAD_AHEAD)) ? lead + 2'd1 : lead;
  assign window_after = window_done || step_virtual;
  assign emit = frame_loaded && advance && !output_done
                && (window_after || (lead_after == LEAD_AHEAD) || ((lead_after == LEAD_LEVEL) && !frame.deletes));

  assign finished = frame_loaded
                    && (output_done || (output_last && emit))
                    && (input_done || (input_last && step_real));
  assign load = (!frame_loaded || finished) && frame_valid;
  assign started = early_started || early_pop;

  assign frame_pop = load;
  assign beat_pop = step_real || early_pop;
  assign beat_index = step_real ? next_index : 2'd0;

  // The loop closes through flags that are compared one beat ahead, so the counters
  // themselves stay off the path from the decisions back to the registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_loaded <= 1'b0;
      input_left <= '0;
      input_done <= 1'b1;
      input_last <= 1'b0;
      window_done <= 1'b0;
      lead <= LEAD_BEHIND;
      output_left <= '0;
      output_done <= 1'b1;
      output_last <= 1'b0;
      output_beat <= '0;
      next_index <= '0;
      early_started <= 1'b0;
    end else if (load) begin
      frame_loaded <= 1'b1;
      input_left <= started ? frame_params.input_beats - 8'd1 : frame_params.input_beats;
      input_done <= started && (frame_params.input_beats == 8'd1);
      input_last <= started ? (frame_params.input_beats == 8'd2) : (frame_params.input_beats == 8'd1);
      window_done <= 1'b0;
      lead <= started ? LEAD_LEVEL : LEAD_BEHIND;
      output_left <= frame_params.output_beats;
      output_done <= 1'b0;
      output_last <= frame_params.output_beats == 8'd1;
      output_beat <= '0;
      next_index <= started ? 2'd1 : 2'd0;
      early_started <= 1'b0;
    end else begin
      if (finished) begin
        frame_loaded <= 1'b0;
      end
      if (step_real) begin
        input_left <= input_left - 8'd1;
        input_done <= input_last;
        input_last <= input_left == 8'd2;
        if (next_index != 2'd2) begin
          next_index <= next_index + 2'd1;
        end
      end
      window_done <= window_after;
      if (emit) begin
        lead <= (lead_after == LEAD_BEHIND) ? LEAD_BEHIND : lead_after - 2'd1;
        output_left <= output_left - 8'd1;
        output_done <= output_last;
        output_last <= output_left == 8'd2;
        output_beat <= output_beat + 8'd1;
      end else begin
        lead <= lead_after;
      end
      if (early_pop) begin
        early_started <= 1'b1;
      end
    end
  end

  logic frame_clk;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_enable),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame <= frame_params.layout;
  end

  // LANE LIMITS OF THE NEXT OUTPUT BEAT
  // Lanes below keep_end come from the beat at the same position, lanes from move_start on
  // are moved by the frame's shift, and lanes in between or from data_end on are zero.
  logic [6:0] keep_end;
  logic [6:0] move_start;
  logic [6:0] data_end;

  always_comb begin
    if (!(frame.inserts || frame.deletes) || (output_beat < {6'd0, frame.edit_start[7:6]})) begin
      keep_end = 7'd64;
    end else if (output_beat == {6'd0, frame.edit_start[7:6]}) begin
      keep_end = {1'b0, frame.edit_start[5:0]};
    end else begin
      keep_end = 7'd0;
    end

    if (!frame.inserts) begin
      move_start = keep_end;
    end else if (output_beat < {5'd0, frame.edit_end[8:6]}) begin
      move_start = 7'd64;
    end else if (output_beat == {5'd0, frame.edit_end[8:6]}) begin
      move_start = {1'b0, frame.edit_end[5:0]};
    end else begin
      move_start = 7'd0;
    end

    if (output_beat < frame.data_beat) begin
      data_end = 7'd64;
    end else if (output_beat == frame.data_beat) begin
      data_end = frame.data_bytes;
    end else begin
      data_end = 7'd0;
    end
  end

  // CONTROL STAGE
  logic       control_valid;
  logic       control_step;
  logic       control_low;
  logic [6:0] control_shift;
  logic [6:0] control_keep_end;
  logic [6:0] control_move_start;
  logic [6:0] control_data_end;
  logic [6:0] control_bytes;
  logic       control_last;
  logic       control_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_valid <= 1'b0;
      control_step <= 1'b0;
    end else if (advance) begin
      control_valid <= emit;
      control_step <= step;
    end
  end

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    control_low <= lead_after == LEAD_AHEAD;
    control_shift <= frame.shift;
    control_keep_end <= keep_end;
    control_move_start <= move_start;
    control_data_end <= data_end;
    control_bytes <= (output_left == 8'd1) ? frame.last_bytes : 7'd64;
    control_last <= output_left == 8'd1;
  end

  // WINDOW AND SHIFT COPIES
  // The window's low half takes the high half on every step. The high half is the rewrite
  // unit's output register, which loads only when a real beat arrives.
  logic [BEAT_BITS-1:0]                window_low;
  logic                                window_clk;
  logic                                select_valid;
  logic [COARSE_STEPS-1:0][COARSE_STEPS-1:0] coarse_select;   // one copy per group of eight lanes
  logic [GROUPS-1:0]                   low_select;
  logic [2:0]                          select_fine;
  logic [LANES-1:0]                    select_keep;
  logic [LANES-1:0]                    select_zero;
  logic [6:0]                          select_bytes;
  logic                                select_last;
  logic                                select_clk;
  logic [COARSE_STEPS-1:0]             coarse_decoded;
  logic [LANES-1:0]                    keep_mask;
  logic [LANES-1:0]                    zero_mask;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (advance && control_step),
    .test_enable (scan_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_low <= window_beat;
  end

  always_comb begin
    for (int step_index = 0; step_index < COARSE_STEPS; step_index++) begin
      coarse_decoded[step_index] = control_shift[6:3] == 4'(step_index);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      keep_mask[lane] = 7'(lane) < control_keep_end;
      zero_mask[lane] = ((7'(lane) >= control_keep_end) && (7'(lane) < control_move_start))
                        || (7'(lane) >= control_data_end);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else if (advance) begin
      select_valid <= control_valid;
    end
  end

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (advance && control_valid),
    .test_enable (scan_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int group = 0; group < COARSE_STEPS; group++) begin
      coarse_select[group] <= coarse_decoded;
    end
    low_select <= {GROUPS{control_low}};
    select_fine <= control_shift[2:0];
    select_keep <= keep_mask;
    select_zero <= zero_mask;
    select_bytes <= control_bytes;
    select_last <= control_last;
  end

  // COARSE ROTATION
  logic [2*BEAT_BYTES-1:0][7:0]   window_bytes;
  logic [ROTATED_BYTES-1:0][7:0]  coarse_bytes;
  logic [ROTATED_BYTES-1:0][7:0]  rotated_next;

  assign window_bytes = {window_beat, window_low};

  always_comb begin
    for (int position = 0; position < ROTATED_BYTES; position++) begin
      coarse_bytes[position] = 8'd0;
      for (int step_index = 0; step_index < COARSE_STEPS; step_index++) begin
        if ((position + 8 * step_index < 2 * BEAT_BYTES) && coarse_select[position / 8][step_index]) begin
          coarse_bytes[position] = coarse_bytes[position] | window_bytes[position + 8 * step_index];
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (select_keep[lane]) begin
        rotated_next[lane] = low_select[lane / 8] ? window_bytes[lane] : window_bytes[lane + BEAT_BYTES];
      end else begin
        rotated_next[lane] = coarse_bytes[lane];
      end
    end
    for (int position = LANES; position < ROTATED_BYTES; position++) begin
      rotated_next[position] = coarse_bytes[position];
    end
  end

  logic                            rotated_valid;
  logic [ROTATED_BYTES-1:0][7:0]   rotated;
  logic [GROUPS-1:0][7:0]          fine_select;              // one copy per group of eight lanes
  logic [LANES-1:0]                rotated_keep;
  logic [LANES-1:0]                rotated_zero;
  logic [6:0]                      rotated_bytes;
  logic                            rotated_last;
  logic                            rotated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotated_valid <= 1'b0;
    end else if (advance) begin
      rotated_valid <= select_valid;
    end
  end

  clock_gate u_rotated_gate (
    .clk         (clk),
    .enable      (advance && select_valid),
    .test_enable (scan_enable),
    .gated_clk   (rotated_clk)
  );

  always_ff @(posedge rotated_clk) begin
    rotated <= rotated_next;
    for (int group = 0; group < GROUPS; group++) begin
      fine_select[group] <= 8'd1 << select_fine;
    end
    rotated_keep <= select_keep;
    rotated_zero <= select_zero;
    rotated_bytes <= select_bytes;
    rotated_last <= select_last;
  end

  // FINE ROTATION AND MASKS
  logic [LANES-1:0][7:0] aligned_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      aligned_next[lane] = 8'd0;
      if (rotated_zero[lane]) begin
        aligned_next[lane] = 8'd0;
      end else if (rotated_keep[lane]) begin
        aligned_next[lane] = rotated[lane];
      end else begin
        for (int fine = 0; fine < 8; fine++) begin
          if (fine_select[lane / 8][fine]) begin
            aligned_next[lane] = aligned_next[lane] | rotated[lane + fine];
          end
        end
      end
    end
  end

  logic out_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= rotated_valid;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (advance && rotated_valid),
    .test_enable (scan_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= aligned_next;
    out_bytes <= rotated_bytes;
    out_last <= rotated_last;
  end

endmodule

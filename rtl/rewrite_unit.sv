// Writes the edited fields into the first two beats of each frame.
module rewrite_unit
  import fi_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_enable,
  input  logic                           advance,

  // BEATS IN
  input  logic                           beat_load,
  input  logic [1:0]                     beat_index,   // 0, 1, or 2 for any later beat
  input  logic [BEAT_BITS-1:0]           beat_data,

  // FIELD WRITES OF THE ARRIVING BEAT'S FRAME
  input  field_write_t [WRITE_SLOTS-1:0] writes,
  input  logic                           writes_single,
  output logic                           writes_pop,

  // BEAT OUT
  output logic [BEAT_BITS-1:0]           window_beat
);

  localparam int LANES = BEAT_BYTES;
  localparam int SLOT_BITS = $clog2(WRITE_SLOTS);

  // A frame's writes are done once its second beat, or its only beat, has arrived.
  assign writes_pop = beat_load && ((beat_index == 2'd1) || ((beat_index == 2'd0) && writes_single));

  // LANE DECODE
  // Each lane finds the write that covers it. Where two writes cover one byte, the higher
  // slot wins.
  logic [LANES-1:0]                lane_hit;
  logic [LANES-1:0][SLOT_BITS-1:0] lane_slot;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_hit[lane] = 1'b0;
      lane_slot[lane] = '0;
      for (int slot = 0; slot < WRITE_SLOTS; slot++) begin
        if (writes[slot].valid
            && (beat_index == {1'b0, writes[slot].offset[6]})
            && (writes[slot].offset[5:1] == 5'(lane / 2))
            && writes[slot].byte_enable[1 - lane % 2]) begin
          lane_hit[lane] = 1'b1;
          lane_slot[lane] = SLOT_BITS'(slot);
        end
      end
    end
  end

  // DECODE STAGE
  logic                                   decoded_valid;
  logic [BEAT_BITS-1:0]                   decoded_data;
  logic [LANES-1:0]                       decoded_hit;
  logic [LANES-1:0][SLOT_BITS-1:0]        decoded_slot;
  logic [WRITE_SLOTS-1:0][15:0]           decoded_value;
  logic                                   decoded_clk;
  logic                                   value_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
    end else if (advance) begin
      decoded_valid <= beat_load;
    end
  end

  clock_gate u_decoded_gate (
    .clk         (clk),
    .enable      (advance && beat_load),
    .test_enable (scan_enable),
    .gated_clk   (decoded_clk)
  );

  always_ff @(posedge decoded_clk) begin
    decoded_data <= beat_data;
    decoded_hit <= lane_hit;
    decoded_slot <= lane_slot;
  end

  // The values are needed only for the beats that the writes can reach.
  clock_gate u_value_gate (
    .clk         (clk),
    .enable      (advance && beat_load && (beat_index != 2'd2)),
    .test_enable (scan_enable),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    for (int slot = 0; slot < WRITE_SLOTS; slot++) begin
      decoded_value[slot] <= writes[slot].value;
    end
  end

  // MERGE STAGE
  logic [LANES-1:0][7:0] merged;
  logic [LANES-1:0][7:0] decoded_bytes;
  logic                  merged_clk;

  assign decoded_bytes = decoded_data;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (decoded_hit[lane]) begin
        merged[lane] = (lane % 2 == 0) ? decoded_value[decoded_slot[lane]][15:8] : decoded_value[decoded_slot[lane]][7:0];
      end else begin
        merged[lane] = decoded_bytes[lane];
      end
    end
  end

  clock_gate u_merged_gate (
    .clk         (clk),
    .enable      (advance && decoded_valid),
    .test_enable (scan_enable),
    .gated_clk   (merged_clk)
  );

  always_ff @(posedge merged_clk) begin
    window_beat <= merged;
  end

endmodule

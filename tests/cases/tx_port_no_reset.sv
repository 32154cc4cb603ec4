// Output register and skid buffer of the MAC link, with the reset of its valid flag left out.
module tx_port
  import fi_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_enable,
  input  logic                  port_rst_n_pin,   // raw reset pin, asynchronous

  // BEATS IN
  input  logic                  in_valid,
  input  logic [BEAT_BITS-1:0]  in_data,
  input  logic [6:0]            in_bytes,         // 1 to 64
  input  logic                  in_last,
  output logic                  ready,            // a beat offered in this cycle is taken

  // MAC LINK
  output logic                  tx_valid,
  output logic [BEAT_BITS-1:0]  tx_data,
  output logic [BEAT_BYTES-1:0] tx_keep,
  output logic                  tx_last,
  input  logic                  tx_ready
);

  typedef struct packed {
    logic [BEAT_BITS-1:0] data;
    logic [6:0]           bytes;
    logic                 last;
  } entry_t;

  logic       output_valid;
  logic       skid_write_slot;
  logic       skid_read_slot;
  logic [1:0] skid_count;
  logic       push;
  logic       taken;
  logic       output_free;
  logic       from_skid;
  logic       to_skid;
  logic [2:0] occupancy_next;
  entry_t     incoming;
  entry_t     skid_head;

  assign incoming = '{data: in_data, bytes: in_bytes, last: in_last};
  assign push = in_valid && ready;
  assign taken = output_valid && tx_ready;
  assign output_free = !output_valid || taken;
  assign from_skid = output_free && (skid_count != 2'd0);
  assign to_skid = push && !(output_free && (skid_count == 2'd0));
  assign occupancy_next = {2'b00, output_valid} + {1'b0, skid_count} + {2'b00, push} - {2'b00, taken};

  // SKID CONTROL
  // Ready is registered, so it must leave room for the beat that may arrive in the cycle
  // after it was computed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write_slot <= 1'b0;
      skid_read_slot <= 1'b0;
      skid_count <= '0;
      ready <= 1'b0;
    end else begin
      if (output_free) begin
        output_valid <= from_skid || push;
      end
      if (to_skid) begin
        skid_write_slot <= !skid_write_slot;
      end
      if (from_skid) begin
        skid_read_slot <= !skid_read_slot;
      end
      if (to_skid && !from_skid) begin
        skid_count <= skid_count + 2'd1;
      end else if (from_skid && !to_skid) begin
        skid_count <= skid_count - 2'd1;
      end
      ready <= occupancy_next <= 3'd2;
    end
  end

  // SKID ENTRIES
  entry_t skid [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_skid
    logic   skid_clk;
    entry_t stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (to_skid && (skid_write_slot == 1'(slot))),
      .test_enable (scan_enable),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      stored <= incoming;
    end

    assign skid[slot] = stored;
  end

  assign skid_head = skid[skid_read_slot];

  // OUTPUT REGISTER
  // The gate also opens in reset, so that the keep and last flops start known.
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (!rst_n || (output_free && (from_skid || push))),
    .test_enable (scan_enable),
    .gated_clk   (output_clk)
  );

  logic [BEAT_BYTES-1:0] incoming_keep;
  logic [BEAT_BYTES-1:0] skid_keep;

  // Both keep patterns are decoded before the late select from tx_ready.
  always_comb begin
    for (int lane = 0; lane < BEAT_BYTES; lane++) begin
      incoming_keep[lane] = 7'(lane) < in_bytes;
      skid_keep[lane] = 7'(lane) < skid_head.bytes;
    end
  end

  always_ff @(posedge output_clk) begin
    tx_data <= from_skid ? skid_head.data : in_data;
    if (!rst_n) begin
      tx_keep <= '0;
      tx_last <= 1'b0;
    end else begin
      tx_keep <= from_skid ? skid_keep : incoming_keep;
      tx_last <= from_skid ? skid_head.last : in_last;
    end
  end

  // The pin drops tx_valid within the cycle in which the reset is asserted.
  assign tx_valid = output_valid && port_rst_n_pin;

endmodule

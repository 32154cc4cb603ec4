// Fixed delay of the ingress beat stream.
module beat_delay_line
  import fi_pkg::*;
#(
  parameter int DEPTH = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_enable,
  input  ingress_beat_t               beat_in,
  output ingress_beat_t [DEPTH-1:0]   stage_out     // stage_out[k] is beat_in delayed by k + 1 cycles
);

  typedef struct packed {
    logic                   first;
    logic                   last;
    logic                   dropped;
    logic [6:0]             bytes;
    logic [BEAT_BITS-1:0]   data;
  } payload_t;

  logic [DEPTH:0] valid;
  payload_t [DEPTH:0] payload;

  assign valid[0] = beat_in.valid;
  assign payload[0] = '{first: beat_in.first, last: beat_in.last, dropped: beat_in.abort,
                        bytes: beat_in.bytes, data: beat_in.data};

  for (genvar index = 1; index <= DEPTH; index++) begin : register
    logic gated_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (valid[index-1]),
      .test_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[index] <= 1'b0;
      end else begin
        valid[index] <= valid[index-1];
      end
    end

    payload_t held;

    always_ff @(posedge gated_clk) begin
      held <= payload[index-1];
    end

    assign payload[index] = held;

    assign stage_out[index-1] = '{valid: valid[index], first: payload[index].first, last: payload[index].last,
                                  abort: payload[index].dropped, bytes: payload[index].bytes,
                                  data: payload[index].data};
  end

endmodule

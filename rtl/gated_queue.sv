// Register FIFO whose entries each load through their own clock gate.
module gated_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int INDEX_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_enable,
  input  logic                  push,         // never while full
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,          // never while empty
  output logic [WIDTH-1:0]      head,
  output logic [COUNT_BITS-1:0] count
);

  localparam logic [INDEX_BITS-1:0] LAST_SLOT = INDEX_BITS'(DEPTH - 1);

  logic [INDEX_BITS-1:0]       write_slot;
  logic [INDEX_BITS-1:0]       read_slot;
  logic [WIDTH-1:0]            entry [DEPTH];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_slot <= (write_slot == LAST_SLOT) ? '0 : write_slot + 1'b1;
      end
      if (pop) begin
        read_slot <= (read_slot == LAST_SLOT) ? '0 : read_slot + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // ENTRIES
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic             load;
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    assign load = push && (write_slot == INDEX_BITS'(slot));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[slot] = stored;
  end

  assign head = entry[read_slot];

endmodule

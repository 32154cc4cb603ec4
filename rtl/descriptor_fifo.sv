// Sixteen-entry descriptor FIFO from the generator clock to the port clock.
module descriptor_fifo (
  input  logic                 scan_enable,

  // GENERATOR SIDE
  input  logic                 gen_clk,
  input  logic                 gen_pointer_rst_n,      // both domains in reset
  input  logic                 push,
  input  fi_pkg::descriptor_t  push_data,
  output logic [4:0]           used,                    // entries not yet seen popped, for the credit

  // PORT SIDE
  input  logic                 port_clk,
  input  logic                 port_pointer_rst_n,     // both domains in reset
  input  logic                 hold,                    // hides the entries until a flush request
  output logic                 desc_valid,
  output fi_pkg::descriptor_t  desc_data,
  input  logic                 desc_pop
);

  localparam int WIDTH = $bits(fi_pkg::descriptor_t);

  // ENTRIES
  logic [4:0]       write_pointer;
  logic [4:0]       write_gray;
  logic [WIDTH-1:0] entry [16];

  for (genvar index = 0; index < 16; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk         (gen_clk),
      .enable      (push & (write_pointer[3:0] == 4'(index))),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign entry[index] = word;
  end

  // WRITE POINTER
  logic [4:0] write_next;

  assign write_next = write_pointer + 5'd1;

  always_ff @(posedge gen_clk) begin
    if (!gen_pointer_rst_n) begin
      write_pointer <= 5'd0;
      write_gray <= 5'd0;
    end else if (push) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // READ POINTER INTO THE GENERATOR CLOCK
  logic [4:0] read_gray;
  logic [4:0] read_gray_seen;
  logic [4:0] read_seen;
  logic [4:0] read_decoded;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_read_sync
    sync_cell u_sync (
      .clk      (gen_clk),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_seen[bit_index])
    );
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      read_decoded[bit_index] = ^(read_gray_seen >> bit_index);
    end
  end

  // An older read pointer only overstates the entries in use, so the extra register is safe.
  always_ff @(posedge gen_clk) begin
    read_seen <= read_decoded;
  end

  assign used = write_pointer - read_seen;

  // WRITE POINTER INTO THE PORT CLOCK
  logic [4:0] write_gray_seen;
  logic [4:0] read_pointer;
  logic [4:0] read_next;
  logic       pop;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_write_sync
    sync_cell u_sync (
      .clk      (port_clk),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_seen[bit_index])
    );
  end

  // READ SIDE
  assign desc_valid = (read_gray != write_gray_seen) & ~hold;
  assign desc_data = entry[read_pointer[3:0]];
  assign pop = desc_pop & desc_valid;
  assign read_next = read_pointer + 5'd1;

  always_ff @(posedge port_clk) begin
    if (!port_pointer_rst_n) begin
      read_pointer <= 5'd0;
      read_gray <= 5'd0;
    end else if (pop) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

endmodule

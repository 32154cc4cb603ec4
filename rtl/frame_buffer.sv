// Frame buffer of sixteen two-clock macros in two banks, with its write side and read register.
module frame_buffer (
  input  logic                  scan_enable,

  // GENERATOR SIDE
  input  logic                  gen_clk,
  input  logic                  gen_rst_n,
  input  logic                  gen_pointer_rst_n,
  input  logic                  write_valid,
  input  logic                  write_last,
  input  logic                  write_abort,
  input  logic [5:0]            write_bytes,
  input  logic [511:0]          write_data,
  input  fi_pkg::edit_t         write_edit,
  input  logic                  write_discard,
  output logic                  push,
  output fi_pkg::descriptor_t   push_data,
  output logic [8:0]            committed_pointer,
  output logic [8:0]            buffer_used,

  // PORT SIDE
  input  logic                  port_clk,
  input  logic                  port_rst_n,
  input  logic                  port_pointer_rst_n,
  input  logic                  buffer_read_enable,
  input  logic [7:0]            buffer_read_address,
  output logic [511:0]          buffer_read_data,
  input  logic [8:0]            buffer_read_pointer
);

  // WRITE SIDE
  logic       write_enable;
  logic [7:0] write_address;
  logic [8:0] read_seen;

  buffer_writer u_buffer_writer (
    .clk               (gen_clk),
    .rst_n             (gen_rst_n),
    .pointer_rst_n     (gen_pointer_rst_n),
    .beat_valid        (write_valid),
    .beat_last         (write_last),
    .beat_abort        (write_abort),
    .beat_bytes        (write_bytes),
    .edit              (write_edit),
    .discard           (write_discard),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .push              (push),
    .push_data         (push_data),
    .read_pointer      (read_seen),
    .committed_pointer (committed_pointer),
    .buffer_used       (buffer_used)
  );

  // MACROS
  // Column c holds bytes 8c to 8c+7 of a beat, and address bit 7 selects the bank.
  logic [511:0] bank_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [511:0] column_data;

    for (genvar column = 0; column < 8; column++) begin : g_col
      sram_128x64 u_sram (
        .write_clk     (gen_clk),
        .write_enable  (write_enable & (write_address[7] == 1'(bank))),
        .write_address (write_address[6:0]),
        .write_data    (write_data[64*column +: 64]),
        .read_clk      (port_clk),
        .read_enable   (buffer_read_enable & (buffer_read_address[7] == 1'(bank))),
        .read_address  (buffer_read_address[6:0]),
        .read_data     (column_data[64*column +: 64])
      );
    end

    assign bank_data[bank] = column_data;
  end

  // READ REGISTER
  logic read_pending;
  logic read_bank;
  logic read_clk;

  always_ff @(posedge port_clk) begin
    if (!port_rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= buffer_read_enable;
    end
  end

  always_ff @(posedge port_clk) begin
    read_bank <= buffer_read_address[7];
  end

  clock_gate u_read_gate (
    .clk         (port_clk),
    .enable      (read_pending),
    .test_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    buffer_read_data <= bank_data[read_bank];
  end

  // READ POINTER INTO THE GENERATOR CLOCK
  logic [8:0] read_gray;
  logic [8:0] read_gray_seen;
  logic [8:0] read_decoded;

  always_ff @(posedge port_clk) begin
    if (!port_pointer_rst_n) begin
      read_gray <= 9'd0;
    end else begin
      read_gray <= buffer_read_pointer ^ (buffer_read_pointer >> 1);
    end
  end

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_read_sync
    sync_cell u_sync (
      .clk      (gen_clk),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_seen[bit_index])
    );
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      read_decoded[bit_index] = ^(read_gray_seen >> bit_index);
    end
  end

  // An older read pointer only overstates the beats in use.
  always_ff @(posedge gen_clk) begin
    read_seen <= read_decoded;
  end

endmodule

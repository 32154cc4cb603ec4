// Store of 256 frame entries in two-clock macros, from the generator clock to the port clock.
module descriptor_store
  import fi_pkg::*;
(
  input  logic                 scan_enable,

  // GENERATOR SIDE
  input  logic                 gen_clk,
  input  logic                 gen_pointer_rst_n,      // both domains in reset
  input  logic                 push,
  /* verilator lint_off UNUSEDSIGNAL */
  input  descriptor_t          push_data,              // start, length and the write valid bits are not stored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]           used,                    // entries not yet seen popped, for the credit

  // PORT SIDE
  input  logic                 port_clk,
  input  logic                 port_rst_n,
  input  logic                 port_pointer_rst_n,     // both domains in reset
  input  logic                 hold,                    // hides the entries until a flush request
  output logic                 desc_valid,
  output descriptor_t          desc_data,
  output logic                 desc_pending,            // entries written and not yet popped
  input  logic                 desc_pop
);

  localparam int COLUMNS = 4;
  localparam int PREFETCH_DEPTH = 3;

  // ENTRY LAYOUT
  // Insert and delete use position and count, truncate and pad a length, so the two share one field. The edited
  // length is recomputed from the stored length on the port side.
  typedef struct packed {
    logic [5:0]             offset;     // byte offset / 2
    logic [1:0]             byte_enable;
    logic [15:0]            value;
  } entry_write_t;

  typedef struct packed {
    logic [7:0]             beats;
    logic [5:0]             last_bytes;
    realign_op_t            op;
    logic [14:0]            shape;      // {position, count}, or the length
    entry_write_t [WRITE_SLOTS-1:0] writes;
  } entry_t;

  localparam int ENTRY_BITS = $bits(entry_t);

  entry_t entry_in;

  always_comb begin
    entry_in.beats = push_data.beats;
    entry_in.last_bytes = push_data.last_bytes;
    entry_in.op = push_data.edit.realign.op;
    if (push_data.edit.realign.op == REALIGN_TRUNCATE || push_data.edit.realign.op == REALIGN_PAD) begin
      entry_in.shape = {1'b0, push_data.edit.realign.length};
    end else begin
      entry_in.shape = {push_data.edit.realign.position, push_data.edit.realign.count};
    end
    for (int slot = 0; slot < WRITE_SLOTS; slot++) begin
      entry_in.writes[slot].offset = push_data.edit.writes[slot].offset[6:1];
      entry_in.writes[slot].byte_enable = push_data.edit.writes[slot].byte_enable;
      entry_in.writes[slot].value = push_data.edit.writes[slot].value;
    end
  end

  // WRITE POINTER
  // The macro is written on the same edge as the Gray pointer moves. The synchronizer leaves more than one
  // port cycle before the port side can read the entry.
  logic [8:0] write_pointer;
  logic [8:0] write_gray;
  logic [8:0] write_next;

  assign write_next = write_pointer + 9'd1;

  always_ff @(posedge gen_clk) begin
    if (!gen_pointer_rst_n) begin
      write_pointer <= 9'd0;
      write_gray <= 9'd0;
    end else if (push) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // READ POINTER INTO THE GENERATOR CLOCK
  logic [8:0] read_gray;
  logic [8:0] read_gray_seen;
  logic [8:0] read_seen;
  logic [8:0] read_decoded;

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

  // An older read pointer only overstates the entries in use, so the extra register is safe.
  always_ff @(posedge gen_clk) begin
    read_seen <= read_decoded;
  end

  assign used = write_pointer - read_seen;

  // WRITE POINTER INTO THE PORT CLOCK
  logic [8:0] write_gray_seen;

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_write_sync
    sync_cell u_sync (
      .clk      (port_clk),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_seen[bit_index])
    );
  end

  // FETCH POINTER
  // The macros are given the address of the entry that the fetch pointer will hold after the next edge, so the
  // read data always belongs to the entry under the fetch pointer and one entry can be fetched in every cycle.
  // A port reset alone drops the prefetched entries and fetches again from the oldest one not popped.
  logic [8:0]   fetch_pointer;
  logic [8:0]   fetch_gray;
  logic [8:0]   fetch_next;
  logic [7:0]   fetch_address;
  logic [8:0]   read_pointer;
  logic         fetch;
  logic         entry_waiting;
  logic [1:0]   prefetch_count;

  assign entry_waiting = fetch_gray != write_gray_seen;
  assign fetch = entry_waiting && (prefetch_count < 2'(PREFETCH_DEPTH)) && port_rst_n;
  assign fetch_next = fetch_pointer + 9'd1;

  always_ff @(posedge port_clk) begin
    if (!port_pointer_rst_n) begin
      fetch_pointer <= 9'd0;
      fetch_gray <= 9'd0;
    end else if (!port_rst_n) begin
      fetch_pointer <= read_pointer;
      fetch_gray <= read_gray;
    end else if (fetch) begin
      fetch_pointer <= fetch_next;
      fetch_gray <= fetch_next ^ (fetch_next >> 1);
    end
  end

  always_comb begin
    fetch_address = fetch_pointer[7:0];
    if (!port_pointer_rst_n) begin
      fetch_address = 8'd0;
    end else if (!port_rst_n) begin
      fetch_address = read_pointer[7:0];
    end else if (fetch) begin
      fetch_address = fetch_next[7:0];
    end
  end

  // MACROS
  // Entry address bit 7 selects the bank. Column c holds entry bits 64c to 64c+63.
  logic [COLUMNS*64-1:0] entry_bits;
  logic [COLUMNS*64-1:0] bank_data [2];

  assign entry_bits = {{(COLUMNS * 64 - ENTRY_BITS){1'b0}}, entry_in};

  for (genvar bank = 0; bank < 2; bank++) begin : g_store_bank
    logic [COLUMNS*64-1:0] column_data;

    for (genvar column = 0; column < COLUMNS; column++) begin : g_store_column
      sram_128x64 u_sram (
        .write_clk     (gen_clk),
        .write_enable  (push & (write_pointer[7] == 1'(bank))),
        .write_address (write_pointer[6:0]),
        .write_data    (entry_bits[64*column +: 64]),
        .read_clk      (port_clk),
        .read_enable   (fetch_address[7] == 1'(bank)),
        .read_address  (fetch_address[6:0]),
        .read_data     (column_data[64*column +: 64])
      );
    end

    assign bank_data[bank] = column_data;
  end

  // PREFETCH FIFO
  // The bank multiplexer feeds the entry registers directly.
  logic [ENTRY_BITS-1:0] fetched;
  entry_t                head;
  logic                  pop;

  assign fetched = bank_data[fetch_pointer[7]][ENTRY_BITS-1:0];

  gated_queue #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (PREFETCH_DEPTH)
  ) u_prefetch (
    .clk         (port_clk),
    .rst_n       (port_rst_n),
    .scan_enable (scan_enable),
    .push        (fetch),
    .push_data   (fetched),
    .pop         (pop),
    .head        (head),
    .count       (prefetch_count)
  );

  // READ POINTER
  logic [8:0] read_next;

  assign desc_valid = (prefetch_count != 2'd0) & ~hold;
  assign pop = desc_pop & desc_valid;
  assign read_next = read_pointer + 9'd1;
  assign desc_pending = read_gray != write_gray_seen;

  always_ff @(posedge port_clk) begin
    if (!port_pointer_rst_n) begin
      read_pointer <= 9'd0;
      read_gray <= 9'd0;
    end else if (pop) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // ENTRY TO DESCRIPTOR
  logic [13:0] stored_bytes;
  logic        moves;
  logic        sized;

  assign stored_bytes = {head.beats - 8'(head.last_bytes != 6'd0), head.last_bytes};
  assign moves = head.op == REALIGN_INSERT || head.op == REALIGN_DELETE;
  assign sized = head.op == REALIGN_TRUNCATE || head.op == REALIGN_PAD;

  always_comb begin
    desc_data = '0;
    desc_data.beats = head.beats;
    desc_data.last_bytes = head.last_bytes;
    desc_data.edit.realign.op = head.op;
    if (moves) begin
      {desc_data.edit.realign.position, desc_data.edit.realign.count} = head.shape;
    end
    if (sized) begin
      desc_data.edit.realign.length = head.shape[13:0];
    end
    case (head.op)
      REALIGN_INSERT: desc_data.edit.out_bytes = stored_bytes + {7'd0, head.shape[6:0]};
      REALIGN_DELETE: desc_data.edit.out_bytes = stored_bytes - {7'd0, head.shape[6:0]};
      REALIGN_TRUNCATE, REALIGN_PAD: desc_data.edit.out_bytes = head.shape[13:0];
      default: desc_data.edit.out_bytes = stored_bytes;
    endcase
    for (int slot = 0; slot < WRITE_SLOTS; slot++) begin
      desc_data.edit.writes[slot].valid = |head.writes[slot].byte_enable;
      desc_data.edit.writes[slot].offset = {head.writes[slot].offset, 1'b0};
      desc_data.edit.writes[slot].byte_enable = head.writes[slot].byte_enable;
      desc_data.edit.writes[slot].value = head.writes[slot].value;
    end
  end

endmodule

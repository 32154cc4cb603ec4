// Write side of the frame buffer: beat placement, frame commit or rewind, and the descriptor push.
module buffer_writer (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pointer_rst_n,          // both domains in reset

  // END OF THE INGRESS CHAIN
  input  logic                  beat_valid,
  input  logic                  beat_last,
  input  logic                  beat_abort,
  input  logic [5:0]            beat_bytes,             // 0 means 64
  input  fi_pkg::edit_t         edit,                   // with the last beat
  input  logic                  discard,                // port-reset flush: frames end without a push

  // BUFFER WRITE
  output logic                  write_enable,
  output logic [7:0]            write_address,

  // DESCRIPTOR
  output logic                  push,
  output fi_pkg::descriptor_t   push_data,

  // POINTERS
  input  logic [8:0]            read_pointer,           // port side, as last seen here
  output logic [8:0]            committed_pointer,
  output logic [8:0]            buffer_used             // one cycle old
);

  logic [8:0] write_pointer;                            // next beat of the open frame
  logic [8:0] write_pointer_next;
  logic [7:0] frame_beats;                              // beats of the open frame, this one included
  logic       frame_end;
  logic       rewind;

  assign write_enable = beat_valid & ~beat_abort;
  assign frame_end = beat_valid & beat_last;
  assign push = frame_end & ~beat_abort & ~discard;
  assign rewind = frame_end & ~push;

  // POINTERS
  // A generator reset alone drops the open frame but keeps the committed frames, which the port side
  // still reads until the flush.
  always_comb begin
    write_pointer_next = write_pointer;
    if (!rst_n || rewind) begin
      write_pointer_next = committed_pointer;
    end else if (write_enable) begin
      write_pointer_next = write_pointer + 9'd1;
    end
  end

  // The macros get their own copy of the address, which keeps their sixteen loads off the pointer arithmetic.
  always_ff @(posedge clk) begin
    if (!pointer_rst_n) begin
      write_pointer <= 9'd0;
      write_address <= 8'd0;
      committed_pointer <= 9'd0;
    end else begin
      write_pointer <= write_pointer_next;
      write_address <= write_pointer_next[7:0];
      if (rst_n && push) begin
        committed_pointer <= write_pointer_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_end) begin
      frame_beats <= 8'd1;
    end else if (write_enable) begin
      frame_beats <= frame_beats + 8'd1;
    end
  end

  // DESCRIPTOR
  assign push_data = '{
    start:      committed_pointer[7:0],
    beats:      frame_beats,
    last_bytes: beat_bytes,
    edit:       edit
  };

  // The count is a cycle old, so the credit adds the beat written since.
  always_ff @(posedge clk) begin
    buffer_used <= write_pointer - read_pointer;
  end

endmodule

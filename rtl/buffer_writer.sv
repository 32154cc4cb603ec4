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
  output logic [8:0]            buffer_used
);

  logic [8:0] write_pointer;                            // next beat of the open frame
  logic [8:0] write_next;
  logic       frame_end;

  assign write_next = write_pointer + 9'd1;
  assign write_enable = beat_valid & ~beat_abort;
  assign write_address = write_pointer[7:0];
  assign frame_end = beat_valid & beat_last;
  assign push = frame_end & ~beat_abort & ~discard;

  // POINTERS
  // A generator reset alone drops the open frame but keeps the committed frames, which the port side
  // still reads until the flush.
  always_ff @(posedge clk) begin
    if (!pointer_rst_n) begin
      write_pointer <= 9'd0;
      committed_pointer <= 9'd0;
    end else if (!rst_n) begin
      write_pointer <= committed_pointer;
    end else if (frame_end && !push) begin
      write_pointer <= committed_pointer;
    end else if (push) begin
      write_pointer <= write_next;
      committed_pointer <= write_next;
    end else if (write_enable) begin
      write_pointer <= write_next;
    end
  end

  // DESCRIPTOR
  logic [7:0] frame_beats;

  assign frame_beats = write_next[7:0] - committed_pointer[7:0];

  assign push_data = '{
    start:      committed_pointer[7:0],
    beats:      frame_beats,
    last_bytes: beat_bytes,
    edit:       edit
  };

  assign buffer_used = write_pointer - read_pointer;

endmodule

// Shared types and sizes of the fault injector.
package fi_pkg;

  // BEAT AND STORE SIZES
  localparam int BEAT_BYTES = 64;
  localparam int BEAT_BITS = 512;
  localparam int BUFFER_BEATS = 256;
  localparam int MAX_FRAME_BEATS = 144;       // 9,216 bytes
  localparam int MAX_FRAME_BYTES = 9216;
  localparam int DESCRIPTOR_ENTRIES = 16;
  localparam int RULE_BITS = 192;
  localparam int WRITE_SLOTS = 9;

  // RULE LAYOUT (rule byte k in bits 8k+7:8k)
  typedef enum logic [2:0] {
    REALIGN_NONE     = 3'd0,
    REALIGN_INSERT   = 3'd1,
    REALIGN_DELETE   = 3'd2,
    REALIGN_TRUNCATE = 3'd3,
    REALIGN_PAD      = 3'd4
  } realign_op_t;

  // Beat from the rule read stage into the header parser. The pipeline never stalls.
  typedef struct packed {
    logic                   valid;
    logic                   first;
    logic                   last;
    logic                   abort;      // with last: the frame is dropped, this beat carries no byte
    logic [6:0]             bytes;      // 1 to 64 on the last beat, 64 before it
    logic [BEAT_BITS-1:0]   data;
  } ingress_beat_t;

  // One 16-bit write of the rewrite unit, in the frame as received
  typedef struct packed {
    logic                   valid;
    logic [6:0]             offset;     // even byte offset, below 128
    logic [1:0]             byte_enable;// [1] byte at offset, [0] byte at offset + 1
    logic [15:0]            value;      // [15:8] goes to byte offset
  } field_write_t;

  // Realignment command, already checked against the frame
  typedef struct packed {
    realign_op_t            op;         // NONE whenever the edit does not apply
    logic [7:0]             position;   // insert or delete position E
    logic [6:0]             count;      // 1 to 64, delete already clipped at the frame end
    logic [13:0]            length;     // truncate or pad length, pad at most 9,216
  } realign_t;

  // Edit that the descriptor builder hands to the buffer write side
  typedef struct packed {
    realign_t               realign;
    logic [13:0]            out_bytes;  // length of the edited frame
    field_write_t [WRITE_SLOTS-1:0] writes;
  } edit_t;

  // Descriptor that crosses to the port domain
  typedef struct packed {
    logic [7:0]             start;      // buffer beat address of the first beat
    logic [7:0]             beats;      // beats stored, 1 to 144
    logic [5:0]             last_bytes; // bytes in the last stored beat, 0 means 64
    edit_t                  edit;
  } descriptor_t;

endpackage

// Types shared by the modules of the egress chain.
package egress_pkg;

  // Byte layout of a sent frame, which the realigner keeps while the frame passes
  typedef struct packed {
    logic [6:0]             last_bytes;     // bytes in the last sent beat, 1 to 64
    logic                   inserts;
    logic                   deletes;
    logic [7:0]             edit_start;     // insert or delete position
    logic [8:0]             edit_end;       // first byte after the inserted zeros
    logic [6:0]             shift;          // window offset of the moved bytes, 0 to 64
    logic [7:0]             data_beat;      // last sent beat that holds frame bytes
    logic [6:0]             data_bytes;     // frame bytes in that beat, 1 to 64
  } frame_layout_t;

  // Frame parameters that the egress reader derives from a descriptor
  typedef struct packed {
    logic [7:0]             input_beats;    // beats read from the buffer, 1 to 144
    logic [7:0]             output_beats;   // beats sent, 1 to 145
    frame_layout_t          layout;
  } frame_params_t;

endpackage

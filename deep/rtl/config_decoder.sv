// Recognizes configuration packets and turns them into rule writes, clears, and suspends and resumes.
module config_decoder (
  // RECOGNITION AT THE SKID BUFFER HEAD
  input  logic         head_first,
  input  logic         head_last,
  input  logic [15:0]  head_ethertype,                 // bytes 12 and 13
  input  logic [13:0]  head_keep,
  output logic         head_is_config,

  // DECODE IN THE FIRST STAGE
  input  logic         stage_config,
  input  logic [319:112] stage_data,                   // bytes 14 to 39
  input  logic [39:0]  stage_keep,
  output logic         rule_write,
  output logic         rule_clear,
  output logic [7:0]   rule_index,
  output logic [fi_pkg::RULE_BITS-1:0] rule_data,
  output logic         rules_suspend_write,            // a well-formed suspend or resume packet
  output logic         rules_suspend                    // 1 suspends every rule, 0 resumes them
);

  localparam logic [7:0] OPCODE_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_CLEAR = 8'h02;
  localparam logic [7:0] OPCODE_SUSPEND = 8'h03;

  // Byte 12 is the high byte of the EtherType. A packet too short to hold bytes 12 and 13 is an ordinary frame.
  assign head_is_config = head_first & head_last & (head_ethertype[7:0] == 8'h88) & (head_ethertype[15:8] == 8'hB5) & (&head_keep);

  // OPCODE AND LENGTH
  logic [7:0] opcode;

  assign opcode = stage_data[119:112];
  assign rule_index = stage_data[127:120];
  assign rule_data = stage_data[128 +: fi_pkg::RULE_BITS];
  assign rule_write = stage_config & (opcode == OPCODE_WRITE) & (&stage_keep[39:0]);
  assign rule_clear = stage_config & (opcode == OPCODE_CLEAR) & (&stage_keep[15:0]);

  // SUSPEND AND RESUME
  // Byte 16 bit 0 suspends or resumes; its bits 7:1 are reserved, and a packet with any of them set is malformed.
  assign rules_suspend = stage_data[128];
  assign rules_suspend_write = stage_config & (opcode == OPCODE_SUSPEND) & (&stage_keep[16:0]) & ~|stage_data[135:129];

endmodule

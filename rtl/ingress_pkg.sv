// Types and helpers shared by the header parser, checksum unit and descriptor builder.
package ingress_pkg;

  import fi_pkg::*;

  // PIPELINE DEPTHS
  localparam int PARSE_DEPTH = 8;       // launch to parse result
  localparam int CHECKSUM_DEPTH = 3;    // tap, tree, accumulator
  localparam int BUILD_DEPTH = 3;       // after the accumulator: sum, checksums, outer checksum
  localparam int INGRESS_DEPTH = PARSE_DEPTH + CHECKSUM_DEPTH + BUILD_DEPTH;

  // RULE FIELDS THE CHAIN READS
  typedef struct packed {
    logic         apply;                // rule valid, enabled and free of reserved bits
    logic         correct;
    logic         add;
    logic [4:0]   field;
    logic [15:0]  value;
    logic [2:0]   realign;
    logic [2:0]   boundary;
    logic [6:0]   count;
    logic [15:0]  length;
    logic [15:0]  min_length;
    logic [15:0]  max_length;           // 0 for no upper limit
  } rule_fields_t;

  // SPAN LENGTH IN WRITE SLOTS 1 TO 4
  typedef struct packed {
    logic         write;
    logic         chosen;               // the rule's own field, written by slot 0
    logic         grows;                // an insert lands inside the span
    logic [6:0]   offset;
    logic [7:0]   start;
    logic [15:0]  length;
    logic [16:0]  finish;               // start + length
  } span_t;

  // CHECKSUM IN WRITE SLOTS 5 TO 8
  typedef struct packed {
    logic         write;
    logic         udp;
    logic         swap_back;            // header start moved by an odd count
    logic [6:0]   offset;
    logic [7:0]   start;
    logic [13:0]  finish;               // end of coverage, received bytes
  } checksum_t;

  // PSEUDO-HEADER OF AN L4 CHECKSUM
  typedef struct packed {
    logic         tcp;
    logic         span;                 // 0 IP length span, 1 UDP length span
    logic [15:0]  adjust;               // added to the span length for the TCP length
    logic [7:0]   address_start;
    logic [7:0]   address_finish;
  } pseudo_t;

  // PARSE RESULT OF ONE FRAME
  typedef struct packed {
    logic             valid;
    logic             multi;            // two beats or more; the first beat comes with the result
    logic             correct;
    realign_t         realign;          // checked against the window, not yet against the length
    logic             swap;             // insert or delete of an odd count
    logic [7:0]       delete_finish;    // position + count
    field_write_t     chosen;
    span_t [3:0]      span;             // outer length, outer UDP, inner length, inner UDP
    checksum_t [3:0]  checksum;         // outer IPv4, outer L4, inner IPv4, inner L4
    pseudo_t [1:0]    pseudo;           // outer L4, inner L4
    logic [15:0]      min_length;       // length window, checked once the length is known
    logic [15:0]      max_length;
  } parse_result_t;

  // ONE'S COMPLEMENT ARITHMETIC
  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] total;
    total = {1'b0, a} + {1'b0, b};
    return total[15:0] + {15'd0, total[16]};
  endfunction

  function automatic logic [15:0] swap_bytes(input logic [15:0] value);
    return {value[7:0], value[15:8]};
  endfunction

  // Words left after a number of carry-save levels
  function automatic int carry_save_words(input int inputs, input int levels);
    int count;
    count = inputs;
    for (int level = 0; level < levels; level++) begin
      if (count > 2) begin
        count = count - count / 3;
      end
    end
    return count;
  endfunction

endpackage

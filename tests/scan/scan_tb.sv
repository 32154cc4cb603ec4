// Shift run through every scan chain of the stitched netlist.
`timescale 1ps/1ps
module scan_tb;

  `include "chains.svh"

  localparam int PERIOD_PS = 5000;
  localparam int PORT_PHASE_PS = 1300;
  localparam int MARGIN = 64;                      // shifts past the longest chain in each half
  localparam int WINDOW = 256;                     // bits compared when a chain's output is identified

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) result = LENGTH[chain] > result ? LENGTH[chain] : result;
    return result;
  endfunction

  localparam int HALF = longest() + MARGIN;
  localparam int SHIFTS = 2 * HALF;

  // CLOCKS
  logic gen_clk = 1'b0;
  logic port_clk = 1'b0;

  always #(PERIOD_PS / 2) gen_clk = ~gen_clk;

  initial begin
    #PORT_PHASE_PS;
    forever #(PERIOD_PS / 2) port_clk = ~port_clk;
  end

  // DESIGN
  // Shift mode with both resets held inactive and the functional inputs quiet.
  logic              scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               rx_ready;
  wire               tx_valid;
  wire  [511:0]      tx_data;
  wire  [63:0]       tx_keep;
  wire               tx_last;

  fault_injector u_dut (
    .gen_clk     (gen_clk),
    .gen_rst_n   (1'b1),
    .rx_valid    (1'b0),
    .rx_ready    (rx_ready),
    .rx_data     (512'd0),
    .rx_keep     (64'd0),
    .rx_last     (1'b0),
    .rx_stream   (8'd0),
    .port_clk    (port_clk),
    .port_rst_n  (1'b1),
    .tx_valid    (tx_valid),
    .tx_ready    (1'b0),
    .tx_data     (tx_data),
    .tx_keep     (tx_keep),
    .tx_last     (tx_last),
    .scan_enable (scan_enable),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  `include "gates.svh"

  // PATTERNS
  // Each chain gets its own pseudo-random stream, so that a chain's output tells which input it came from and
  // after how many shifts.
  bit   pattern [CHAINS][SHIFTS];
  logic seen [CHAINS][SHIFTS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h9e3779b9 ^ (32'(chain + 1) * 32'h01000193);
      for (int step = 0; step < SHIFTS; step++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][step] = state[0];
      end
    end
  end

  // SHIFT
  // Inputs change and outputs are read at the falling edge of the chain's own clock. The bit driven at one
  // sample reaches the output LENGTH samples later.
  task automatic shift_domain(bit on_port_clock, int first, int last);
    for (int step = first; step < last; step++) begin
      if (on_port_clock) @(negedge port_clk);
      else @(negedge gen_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (ON_PORT_CLOCK[chain] == on_port_clock) begin
          seen[chain][step] = scan_out[chain];
          scan_in[chain] = pattern[chain][step];
        end
      end
    end
  endtask

  task automatic shift(int first, int last);
    fork
      shift_domain(1'b0, first, last);
      shift_domain(1'b1, first, last);
    join
  endtask

  // Both clocks are high from 1300 to 2500 ps after each gen_clk rising edge.
  task automatic count_gates(logic value, output int count);
    @(posedge gen_clk);
    #(PORT_PHASE_PS + 400);
    count = gates_at(value);
  endtask

  // CHECK
  int errors = 0;

  function automatic bit agrees(int chain, int source, int delay, bit inverted, int first);
    for (int step = first; step < SHIFTS; step++) begin
      if (seen[chain][step] !== (pattern[source][step - delay] ^ inverted)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // A failing output is compared with every input's stream at every delay over its last bits.
  function automatic string identify(int chain);
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = 0; delay <= SHIFTS - WINDOW; delay++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (agrees(chain, source, delay, 1'(inverted), SHIFTS - WINDOW)) begin
            return $sformatf("its last %0d bits are scan_in[%0d] after %0d shifts%s", WINDOW, source, delay,
                             inverted ? ", inverted" : "");
          end
        end
      end
    end
    return $sformatf("its last %0d bits match no scan input at any delay", WINDOW);
  endfunction

  function automatic void check_chain(int chain);
    int wrong = 0;
    int unknown = 0;
    int first_wrong = -1;
    for (int step = LENGTH[chain]; step < SHIFTS; step++) begin
      logic expected;
      expected = pattern[chain][step - LENGTH[chain]] ^ INVERTS[chain];
      if ($isunknown(seen[chain][step])) unknown++;
      if (seen[chain][step] !== expected) begin
        wrong++;
        if (first_wrong < 0) first_wrong = step;
      end
    end
    if (wrong == 0) begin
      $display("chain %2d  %s  %4d  %s  PASS", chain, ON_PORT_CLOCK[chain] ? "port_clk" : "gen_clk ",
               LENGTH[chain], INVERTS[chain] ? "inverts" : "true   ");
    end else begin
      errors++;
      $display("chain %2d  %s  %4d  %s  FAIL: %0d of %0d bits wrong (%0d unknown), the first at shift %0d; %s",
               chain, ON_PORT_CLOCK[chain] ? "port_clk" : "gen_clk ", LENGTH[chain],
               INVERTS[chain] ? "inverts" : "true   ", wrong, SHIFTS - LENGTH[chain], unknown, first_wrong,
               identify(chain));
    end
  endfunction

  initial begin
    int open_gates;
    int closed_gates;

    // From an unknown state, with the gate enables that the logic gives.
    shift(0, HALF);
    count_gates(1'b1, open_gates);
    if (open_gates != GATES) begin
      errors++;
      $display("ERROR %0d of %0d clock gates open in shift", open_gates, GATES);
    end

    // With every gate enable held low: the scan enable alone must open the gates.
    hold_enables_low();
    shift(HALF, SHIFTS);
    count_gates(1'b1, open_gates);
    if (open_gates != GATES) begin
      errors++;
      $display("ERROR %0d of %0d clock gates open in shift with their enables low", open_gates, GATES);
    end

    // The held enables must reach the gates, or the second half proves nothing.
    @(negedge gen_clk);
    scan_enable = 1'b0;
    count_gates(1'b0, closed_gates);
    if (closed_gates != GATES) begin
      errors++;
      $display("ERROR %0d of %0d clock gates closed with their enables held low and scan off", closed_gates, GATES);
    end

    $display("chain  clock     length  output   result");
    for (int chain = 0; chain < CHAINS; chain++) check_chain(chain);
    if (errors == 0) begin
      $display("SCAN-SIM PASS: %0d chains, %0d shifts each, %0d clock gates", CHAINS, SHIFTS, GATES);
    end else begin
      $display("SCAN-SIM FAIL: %0d errors", errors);
      $error("scan shift failed");
    end
    $finish;
  end

  initial begin
    #(longint'(SHIFTS + 100) * PERIOD_PS);
    $display("SCAN-SIM TIMEOUT");
    $fatal(1, "timed out");
  end

endmodule

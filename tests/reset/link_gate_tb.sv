// Resets of exactly two cycles (RESET_CYCLES) whose fall lands in the first stages' sampling window, on each side.
`timescale 1ps/1ps
module link_gate_tb #(
  parameter int RESET_CYCLES = 2        // each reset's length in cycles of its own clock
);

  localparam int GEN_PERIOD_PS = 1000;
  localparam int PORT_PERIOD_PS = 941;
  localparam int EARLY_PS = 5;             // each pin edge comes this long before a clock edge, or after it
  localparam int READY_LIMIT = 2000;       // gen_clk cycles from a release until rx_ready rises
  localparam int DELIVERY_CYCLES = 300;    // gen_clk cycles for a frame taken on rx to leave on tx
  localparam int STAMP_LSB = 112;          // bytes 14 to 17 of each frame carry its number

  // CLOCKS
  // gen_clk rises at every whole ns plus 0.5 ns.
  logic gen_clk = 1'b0;
  logic port_clk = 1'b0;

  always #(GEN_PERIOD_PS / 2) gen_clk = ~gen_clk;

  initial begin
    #237;
    forever begin
      #(PORT_PERIOD_PS / 2) port_clk = 1'b1;
      #(PORT_PERIOD_PS - PORT_PERIOD_PS / 2) port_clk = 1'b0;
    end
  end

  // PORTS
  logic         gen_rst_n = 1'b0;
  logic         port_rst_n = 1'b0;
  logic         rx_valid = 1'b0;
  logic         rx_ready;
  logic [511:0] rx_data = '0;
  logic [63:0]  rx_keep = '1;
  logic         rx_last = 1'b1;
  logic [7:0]   rx_stream = '0;
  logic         tx_valid;
  logic         tx_ready = 1'b1;
  logic [511:0] tx_data;
  logic [63:0]  tx_keep;
  logic         tx_last;
  logic [15:0]  scan_out;

  fault_injector u_dut (
    .gen_clk     (gen_clk),
    .gen_rst_n   (gen_rst_n),
    .rx_valid    (rx_valid),
    .rx_ready    (rx_ready),
    .rx_data     (rx_data),
    .rx_keep     (rx_keep),
    .rx_last     (rx_last),
    .rx_stream   (rx_stream),
    .port_clk    (port_clk),
    .port_rst_n  (port_rst_n),
    .tx_valid    (tx_valid),
    .tx_ready    (tx_ready),
    .tx_data     (tx_data),
    .tx_keep     (tx_keep),
    .tx_last     (tx_last),
    .scan_enable (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  int errors = 0;
  string case_name = "power-up";
  bit armed = 1'b0;                        // the outputs are judged from the end of the power-up reset

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t ps: %s: %s", $time, case_name, message);
  endfunction

  // FRAMES
  // One-beat frames of 64 bytes with an unparsed EtherType, each numbered, offered back to back. The offered
  // frame stays on rx until it is taken, through any reset.
  int offered = 1;
  int last_taken = 0;

  function automatic logic [511:0] frame(int number);
    logic [511:0] data;
    for (int word = 0; word < 16; word++) data[32 * word +: 32] = 32'h5A5A_0000 + 32'(word);
    data[111:96] = 16'hB688;
    data[STAMP_LSB +: 32] = 32'(number);
    return data;
  endfunction

  // GENERATOR SIDE
  // The window runs from the fall of the pin to the first edge at which the domain's logic is reset, inclusive.
  bit gen_window = 1'b0;
  bit gen_logic_reset_seen = 1'b0;

  always @(posedge gen_clk) begin
    bit taken;
    taken = rx_valid === 1'b1 && rx_ready === 1'b1;
    if (rx_valid === 1'b1 && $isunknown(rx_ready)) fail("rx_ready is unknown");
    if (taken && u_dut.gen_logic_rst_n !== 1'b1) fail($sformatf("frame %0d taken on rx while the generator logic is in reset", offered));
    if (gen_window && rx_ready !== 1'b0) begin
      fail($sformatf("rx_ready high before the generator logic was reset%s", taken ? $sformatf(", frame %0d taken", offered) : ""));
    end
    if (gen_window && u_dut.gen_logic_rst_n === 1'b0) begin
      gen_window = 1'b0;
      gen_logic_reset_seen = 1'b1;
    end
    if (taken) begin
      last_taken = offered;
      offered++;
      #250;
      rx_data = frame(offered);
    end
  end

  // PORT SIDE
  bit port_window = 1'b0;
  bit port_logic_reset_seen = 1'b0;
  int cut_frame = 0;                       // the frame on tx when the port reset fell
  int last_sent = 0;
  bit sent [int];

  always @(posedge port_clk) begin
    int number;
    if (armed && $isunknown(tx_valid)) fail("tx_valid is unknown");
    if (port_window && tx_valid !== 1'b0) fail("tx_valid high before the port logic was reset");
    if (tx_valid === 1'b1 && tx_ready === 1'b1) begin
      number = int'(tx_data[STAMP_LSB +: 32]);
      if ($isunknown(tx_data[STAMP_LSB +: 32]) || tx_last !== 1'b1 || tx_keep !== '1) begin
        fail($sformatf("tx beat is not a whole frame (last %b, keep %h)", tx_last, tx_keep));
      end else begin
        if (u_dut.port_logic_rst_n !== 1'b1) fail($sformatf("frame %0d taken on tx while the port logic is in reset", number));
        if (cut_frame != 0 && number == cut_frame) fail($sformatf("frame %0d, cut by the port reset, taken on tx", number));
        if (number <= last_sent) fail($sformatf("frame %0d sent after frame %0d", number, last_sent));
        last_sent = number;
        sent[number] = 1'b1;
      end
    end
    if (port_window && u_dut.port_logic_rst_n === 1'b0) begin
      port_window = 1'b0;
      port_logic_reset_seen = 1'b1;
    end
  end

  // FIRST STAGES
  // A first stage that resolves late is held at the pin's old value across the one edge that samples the fall.
  // Each case also says whether the domain's first stage takes the release one edge late. In the last case both
  // pin edges come just after the clock edges, so that every flop that samples the pin takes each of them late.
  typedef struct {
    string name;
    bit    link_late;
    bit    logic_late;
    bit    logic_release_late;
    bit    pin_after_edge;
  } reset_case_t;

  localparam int CASES = 6;
  reset_case_t cases [CASES] = '{
    '{"every first stage on time", 1'b0, 1'b0, 1'b0, 1'b0},
    '{"link stage late", 1'b1, 1'b0, 1'b0, 1'b0},
    '{"logic stage late", 1'b0, 1'b1, 1'b0, 1'b0},
    '{"both stages late", 1'b1, 1'b1, 1'b0, 1'b0},
    '{"logic stage late at both edges", 1'b0, 1'b1, 1'b1, 1'b0},
    '{"pin edges just after the clock edges", 1'b0, 1'b0, 1'b0, 1'b1}
  };

  task automatic wait_for_ready(string after);
    int cycles = 0;
    while (rx_ready !== 1'b1) begin
      @(posedge gen_clk);
      cycles++;
      if (cycles > READY_LIMIT) begin
        fail($sformatf("rx_ready stayed low %0d cycles after %s", READY_LIMIT, after));
        return;
      end
    end
    $display("INFO %s: rx_ready rose %0d gen_clk cycles after %s", case_name, cycles, after);
  endtask

  // Generator reset of exactly RESET_CYCLES cycles with frames flowing and the MAC always ready. The frame on offer when
  // the pin falls must be taken after the flush and leave on tx.
  task automatic generator_reset(reset_case_t reset_case);
    int waiting;
    case_name = {"generator reset, ", reset_case.name};
    tx_ready = 1'b1;
    repeat (100) @(posedge gen_clk);
    if (rx_ready !== 1'b1) fail("rx_ready low before the reset");

    #(reset_case.pin_after_edge ? GEN_PERIOD_PS + EARLY_PS : GEN_PERIOD_PS - EARLY_PS);
    waiting = offered;
    gen_window = 1'b1;
    gen_logic_reset_seen = 1'b0;
    gen_rst_n = 1'b0;
    if (reset_case.link_late) force u_dut.u_flush_control.u_gen_link_sync.stage1 = 1'b1;
    if (reset_case.logic_late) force u_dut.u_gen_reset.stage1 = 1'b1;
    #(EARLY_PS + 100);
    release u_dut.u_flush_control.u_gen_link_sync.stage1;
    release u_dut.u_gen_reset.stage1;

    #(RESET_CYCLES * GEN_PERIOD_PS - EARLY_PS - 100);
    gen_rst_n = 1'b1;
    if (reset_case.logic_release_late) force u_dut.u_gen_reset.stage1 = 1'b0;
    #(EARLY_PS + 100);
    release u_dut.u_gen_reset.stage1;

    wait_for_ready("the release");
    if (!gen_logic_reset_seen) fail("the generator logic was never reset");
    repeat (DELIVERY_CYCLES) @(posedge gen_clk);
    if (!sent.exists(waiting)) fail($sformatf("frame %0d, on offer at the reset, never left on tx", waiting));
    $display("INFO %s: frame %0d on offer at the reset, %0d frames taken, last sent %0d", case_name, waiting,
             last_taken, last_sent);
  endtask

  // Port reset of exactly RESET_CYCLES port cycles with the MAC stalled on a frame, which the reset cuts. The MAC is
  // ready again from the release on.
  task automatic port_reset(reset_case_t reset_case);
    int frames_before;
    case_name = {"port reset, ", reset_case.name};
    tx_ready = 1'b1;
    repeat (100) @(posedge gen_clk);
    @(posedge port_clk);
    #200;
    tx_ready = 1'b0;
    repeat (20) @(posedge port_clk);
    if (tx_valid !== 1'b1) fail("the MAC is not stalled on a frame");

    #(reset_case.pin_after_edge ? PORT_PERIOD_PS + EARLY_PS : PORT_PERIOD_PS - EARLY_PS);
    cut_frame = int'(tx_data[STAMP_LSB +: 32]);
    frames_before = last_sent;
    port_window = 1'b1;
    port_logic_reset_seen = 1'b0;
    port_rst_n = 1'b0;
    if (reset_case.link_late) force u_dut.u_flush_control.u_port_link_sync.stage1 = 1'b1;
    if (reset_case.logic_late) force u_dut.u_port_reset.stage1 = 1'b1;
    #(EARLY_PS + 100);
    release u_dut.u_flush_control.u_port_link_sync.stage1;
    release u_dut.u_port_reset.stage1;

    #(RESET_CYCLES * PORT_PERIOD_PS - EARLY_PS - 100);
    port_rst_n = 1'b1;
    tx_ready = 1'b1;
    if (reset_case.logic_release_late) force u_dut.u_port_reset.stage1 = 1'b0;
    #(EARLY_PS + 100);
    release u_dut.u_port_reset.stage1;

    repeat (8) @(posedge gen_clk);
    wait_for_ready("the release");
    if (!port_logic_reset_seen) fail("the port logic was never reset");
    repeat (DELIVERY_CYCLES) @(posedge gen_clk);
    if (last_sent == frames_before) fail("no frame left on tx after the reset");
    $display("INFO %s: frame %0d cut, frames %0d to %0d sent", case_name, cut_frame, frames_before, last_sent);
    cut_frame = 0;
  endtask

  initial begin
    // Power-up: both resets together for 12 cycles, then traffic.
    rx_data = frame(offered);
    repeat (12) @(posedge gen_clk);
    #410;
    gen_rst_n = 1'b1;
    #700;
    port_rst_n = 1'b1;
    wait_for_ready("the power-up reset");
    armed = 1'b1;
    #250;
    rx_valid = 1'b1;

    foreach (cases[index]) generator_reset(cases[index]);
    foreach (cases[index]) port_reset(cases[index]);

    case_name = "end";
    $display("INFO %0d frames taken on rx, last sent %0d", last_taken, last_sent);
    if (errors == 0) begin
      $display("RESET-SIM PASS");
    end else begin
      $display("RESET-SIM FAIL: %0d errors", errors);
      $error("a link took a transfer across a reset");
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("RESET-SIM TIMEOUT");
    $fatal(1, "timed out");
  end

endmodule

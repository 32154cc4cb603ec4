// Four-state run from an unknown start: the control outputs must be known after every reset.
`timescale 1ps/1ps
module reset_tb;

  localparam int GEN_PERIOD_PS = 1000;
  localparam int PORT_PERIOD_PS = 941;
  localparam int SETTLE_CYCLES = 4;      // after a release, before the outputs must be known
  localparam int READY_LIMIT = 2000;     // gen_clk cycles from a release until rx_ready rises
  localparam int TRAFFIC_CYCLES = 600;

  // CLOCKS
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
  // Resets and inputs start unknown, as at power-up, and are driven from the first reset on.
  logic         gen_rst_n;
  logic         port_rst_n;
  logic         rx_valid;
  logic         rx_ready;
  logic [511:0] rx_data;
  logic [63:0]  rx_keep;
  logic         rx_last;
  logic [7:0]   rx_stream;
  logic         tx_valid;
  logic         tx_ready;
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
  int unknown_count [string];

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endfunction

  // Only the first few samples of each unknown output are shown.
  function automatic void unknown(string signal, string value, string when);
    errors++;
    if (!unknown_count.exists(signal)) unknown_count[signal] = 0;
    unknown_count[signal]++;
    if (unknown_count[signal] <= 3) $display("ERROR %0t ps: %s is %s %s", $time, signal, value, when);
  endfunction

  // UNKNOWN OUTPUTS
  // Each side is checked on both edges of its clock and on every change, from a few cycles after the first
  // release of its reset on, so later resets are checked while asserted as well as after.
  bit gen_armed = 1'b0;
  bit port_armed = 1'b0;

  function automatic void check_gen_side(string when);
    if (!gen_armed) return;
    if ($isunknown(rx_ready)) unknown("rx_ready", $sformatf("%b", rx_ready), when);
    if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%b", scan_out), when);
  endfunction

  function automatic void check_port_side(string when);
    if (!port_armed) return;
    if ($isunknown(tx_valid)) unknown("tx_valid", $sformatf("%b", tx_valid), when);
    if ($isunknown(tx_last)) unknown("tx_last", $sformatf("%b", tx_last), when);
    if ($isunknown(tx_keep)) unknown("tx_keep", $sformatf("%h", tx_keep), when);
  endfunction

  always @(gen_clk) check_gen_side("at a gen_clk edge");
  always @(rx_ready or scan_out) check_gen_side("after a change");
  always @(port_clk) check_port_side("at a port_clk edge");
  always @(tx_valid or tx_last or tx_keep) check_port_side("after a change");

  // MAC
  int tx_beats = 0;
  int tx_frames = 0;

  always @(posedge port_clk) begin
    if (tx_valid === 1'b1 && tx_ready === 1'b1) begin
      tx_beats++;
      if (tx_last === 1'b1) tx_frames++;
    end
  end

  initial begin
    @(negedge gen_rst_n);
    forever begin
      @(posedge port_clk);
      #200;
      tx_ready = ($urandom % 4) != 0;
    end
  end

  // GENERATOR
  // Frames of 1 to 200 bytes with random contents. A generator reset ends the frame under way, and the next
  // one starts after the release. A port reset only stalls it.
  int rx_beats = 0;
  bit traffic_on = 1'b0;

  task automatic idle_inputs();
    rx_valid = 1'b0;
    rx_last = 1'b0;
    rx_data = '0;
    rx_keep = '0;
    rx_stream = '0;
  endtask

  task automatic send_frame();
    int length;
    int beats;
    length = 1 + $urandom % 200;
    beats = (length + 63) / 64;
    rx_stream = 8'($urandom);
    for (int beat = 0; beat < beats; beat++) begin
      int count;
      count = (beat == beats - 1) ? length - 64 * beat : 64;
      rx_valid = 1'b1;
      rx_last = beat == beats - 1;
      rx_keep = (count == 64) ? '1 : (64'd1 << count) - 64'd1;
      for (int word = 0; word < 16; word++) rx_data[32 * word +: 32] = $urandom;
      forever begin
        @(posedge gen_clk);
        if (gen_rst_n !== 1'b1) begin
          #250;
          idle_inputs();
          return;
        end
        if (rx_ready === 1'b1) break;
      end
      rx_beats++;
      #250;
    end
    idle_inputs();
  endtask

  initial begin
    wait (traffic_on);
    forever begin
      if (traffic_on && gen_rst_n === 1'b1) begin
        send_frame();
      end else begin
        @(posedge gen_clk);
        #250;
      end
    end
  end

  // RESET SEQUENCES
  // Both edges of each reset fall between clock edges. Each release is followed by traffic that must reach tx.
  // A port reset alone takes rx_ready down through a synchronizer, a few gen_clk cycles after the pin.
  task automatic wait_for_ready(string after, bit falls_late);
    int cycles = 0;
    if (falls_late) begin
      while (rx_ready !== 1'b0 && cycles < 8) begin
        @(posedge gen_clk);
        cycles++;
      end
      if (rx_ready !== 1'b0) fail($sformatf("rx_ready did not fall after %s", after));
    end
    while (rx_ready !== 1'b1) begin
      @(posedge gen_clk);
      cycles++;
      if (cycles > READY_LIMIT) begin
        fail($sformatf("rx_ready stayed low %0d cycles after %s", READY_LIMIT, after));
        return;
      end
    end
    $display("INFO rx_ready rose %0d gen_clk cycles after %s", cycles, after);
  endtask

  task automatic run_traffic(string after, bit falls_late = 1'b0);
    int frames_before;
    frames_before = tx_frames;
    wait_for_ready(after, falls_late);
    traffic_on = 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge gen_clk);
    if (tx_frames == frames_before) fail($sformatf("no frame left on tx after %s", after));
    $display("INFO %0d frames out after %s", tx_frames - frames_before, after);
  endtask

  task automatic arm_gen_side();
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge gen_clk);
        gen_armed = 1'b1;
        check_gen_side("once armed");
      end
    join_none
  endtask

  task automatic arm_port_side();
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge port_clk);
        port_armed = 1'b1;
        check_port_side("once armed");
      end
    join_none
  endtask

  initial begin
    // Power-up: both resets together, from an unknown state.
    repeat (3) @(posedge gen_clk);
    #300;
    gen_rst_n = 1'b0;
    port_rst_n = 1'b0;
    idle_inputs();
    tx_ready = 1'b1;
    repeat (12) @(posedge gen_clk);
    #410;
    gen_rst_n = 1'b1;
    arm_gen_side();
    #700;
    port_rst_n = 1'b1;
    arm_port_side();
    run_traffic("the power-up reset");

    // Generator reset alone, in mid-traffic.
    #130;
    gen_rst_n = 1'b0;
    repeat (3) @(posedge gen_clk);
    #620;
    gen_rst_n = 1'b1;
    run_traffic("a generator reset alone");

    // Port reset alone, in mid-traffic.
    #290;
    port_rst_n = 1'b0;
    repeat (3) @(posedge port_clk);
    #380;
    port_rst_n = 1'b1;
    run_traffic("a port reset alone", 1'b1);

    // Both again, in mid-traffic.
    #560;
    gen_rst_n = 1'b0;
    #330;
    port_rst_n = 1'b0;
    repeat (10) @(posedge gen_clk);
    #150;
    port_rst_n = 1'b1;
    #480;
    gen_rst_n = 1'b1;
    run_traffic("both resets in mid-traffic");

    if (!gen_armed || !port_armed) fail("a side was never checked");
    foreach (unknown_count[signal]) $display("ERROR %s unknown in %0d samples", signal, unknown_count[signal]);
    $display("INFO %0d beats in, %0d beats and %0d frames out", rx_beats, tx_beats, tx_frames);
    if (errors == 0) begin
      $display("RESET-SIM PASS");
    end else begin
      $display("RESET-SIM FAIL: %0d errors", errors);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("RESET-SIM TIMEOUT");
    $fatal(1, "timed out");
  end

endmodule

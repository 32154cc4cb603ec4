// Smoke test of the whole block: frames, configuration packets and drops from rx to tx.
`timescale 1ps/1ps
module top_smoke_tb;

  // CLOCKS AND RESETS
  logic gen_clk = 1'b0;
  logic port_clk = 1'b0;
  logic gen_rst_n = 1'b0;
  logic port_rst_n = 1'b0;

  always #500 gen_clk = ~gen_clk;

  initial begin
    #237;
    forever begin
      #470 port_clk = 1'b1;
      #471 port_clk = 1'b0;
    end
  end

  // PORTS
  logic         rx_valid = 1'b0;
  logic         rx_ready;
  logic [511:0] rx_data = '0;
  logic [63:0]  rx_keep = '0;
  logic         rx_last = 1'b0;
  logic [7:0]   rx_stream = '0;
  logic         tx_valid;
  logic         tx_ready = 1'b0;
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

  typedef byte unsigned bytes_t [$];

  int     errors = 0;
  int     frames_out = 0;
  bytes_t expected [$];

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t %s", $time, message);
  endtask

  // GENERATOR
  // Inputs change a quarter cycle after the edge, as from a real driver, to keep clear of the edge itself.
  task automatic send(bytes_t packet, int stream, logic bad_keep = 1'b0);
    int beats;
    beats = (packet.size() + 63) / 64;
    for (int beat = 0; beat < beats; beat++) begin
      int count;
      count = (beat == beats - 1) ? packet.size() - 64 * beat : 64;
      if (beat == 0) begin
        @(posedge gen_clk);
      end
      #250;
      rx_valid <= 1'b1;
      rx_last <= beat == beats - 1;
      rx_stream <= 8'(stream);
      rx_data <= '0;
      for (int k = 0; k < 64; k++) begin
        rx_data[8*k +: 8] <= (k < count) ? packet[64*beat + k] : 8'hEE;
      end
      rx_keep <= (count == 64) ? '1 : ((64'd1 << count) - 64'd1);
      if (bad_keep && beat == beats - 1) begin
        rx_keep <= ((64'd1 << count) - 64'd1) & ~64'd1;
      end
      @(posedge gen_clk);
      while (!rx_ready) begin
        @(posedge gen_clk);
      end
    end
    #250;
    rx_valid <= 1'b0;
    rx_last <= 1'b0;
  endtask

  function automatic bytes_t frame_bytes(int length, int seed);
    bytes_t frame;
    for (int k = 0; k < length; k++) begin
      frame.push_back(8'((k * 29 + seed * 7 + (k >> 8)) & 255));
    end
    // an 802.3 length below 0x0600, so that nothing past the Ethernet header is parsed
    if (length >= 14) begin
      frame[12] = 8'h00;
      frame[13] = 8'h2E;
    end
    return frame;
  endfunction

  function automatic bytes_t config_packet(int opcode, int index, bytes_t rule, int length);
    bytes_t packet;
    for (int k = 0; k < length; k++) begin
      packet.push_back(8'(k));
    end
    packet[12] = 8'h88;
    packet[13] = 8'hB5;
    packet[14] = 8'(opcode);
    packet[15] = 8'(index);
    for (int k = 0; k < rule.size() && 16 + k < length; k++) begin
      packet[16 + k] = rule[k];
    end
    return packet;
  endfunction

  // Enabled rule, stale mode, no field, and a truncate (3) or pad (4) to the given length.
  function automatic bytes_t length_rule(int realign, int length);
    bytes_t rule;
    for (int k = 0; k < 24; k++) rule.push_back(8'h00);
    rule[0] = 8'h01;
    rule[4] = 8'(realign);
    rule[5] = 8'h07;
    rule[8] = 8'(length >> 8);
    rule[9] = 8'(length & 255);
    return rule;
  endfunction

  task automatic frame(int length, int stream, int seed);
    bytes_t data;
    data = frame_bytes(length, seed);
    expected.push_back(data);
    send(data, stream);
  endtask

  // MAC
  bytes_t received;

  always @(posedge port_clk) begin
    tx_ready <= ($urandom_range(0, 9) != 0);
    if (tx_valid && tx_ready) begin
      for (int k = 0; k < 64; k++) begin
        if (tx_keep[k]) begin
          received.push_back(tx_data[8*k +: 8]);
        end else if (tx_data[8*k +: 8] != 8'h00) begin
          fail("byte outside the keep is not zero");
        end
      end
      if (tx_last) begin
        frames_out++;
        if (expected.size() == 0) begin
          fail($sformatf("unexpected frame of %0d bytes", received.size()));
        end else begin
          if (received != expected[0]) begin
            fail($sformatf("frame %0d differs: %0d bytes, expected %0d", frames_out, received.size(),
                           expected[0].size()));
          end
          void'(expected.pop_front());
        end
        received.delete();
      end
    end
  end

  // SEQUENCE
  initial begin
    bytes_t data;
    repeat (12) @(posedge port_clk);
    gen_rst_n = 1'b1;
    port_rst_n = 1'b1;
    while (!rx_ready) @(posedge gen_clk);

    // plain frames, no rule written
    frame(60, 1, 1);
    frame(64, 2, 2);
    frame(65, 3, 3);
    frame(1, 4, 4);
    frame(1500, 5, 5);
    frame(9216, 6, 6);

    // truncate and pad on stream 7
    send(config_packet(1, 7, length_rule(3, 100), 40), 0);
    data = frame_bytes(300, 7);
    send(data, 7);
    data = data[0:99];
    expected.push_back(data);
    send(config_packet(1, 7, length_rule(4, 200), 64), 0);
    data = frame_bytes(70, 8);
    send(data, 7);
    for (int k = 70; k < 200; k++) data.push_back(8'h00);
    expected.push_back(data);

    // a write one byte short changes nothing, a clear removes the rule
    send(config_packet(1, 7, length_rule(3, 20), 39), 0);
    data = frame_bytes(150, 9);
    send(data, 7);
    for (int k = 150; k < 200; k++) data.push_back(8'h00);
    expected.push_back(data);
    send(config_packet(2, 7, length_rule(3, 20), 16), 0);
    frame(150, 7, 10);

    // dropped: a frame of 145 beats and a last beat with keep bit 0 low
    send(frame_bytes(145 * 64, 11), 1);
    send(frame_bytes(130, 12), 1, 1'b1);

    // a two-beat frame with the configuration EtherType is an ordinary frame
    data = config_packet(1, 7, length_rule(3, 20), 100);
    expected.push_back(data);
    send(data, 2);
    frame(64, 3, 13);

    fork
      begin
        wait (expected.size() == 0);
        repeat (50) @(posedge port_clk);
      end
      begin
        repeat (200000) @(posedge port_clk);
        fail("watchdog");
      end
    join_any
    disable fork;

    if (expected.size() != 0) fail($sformatf("%0d frames never left", expected.size()));
    $display("%0d frames out", frames_out);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule

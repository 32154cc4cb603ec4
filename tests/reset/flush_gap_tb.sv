// Every frame sent across a port reset that a generator reset follows closely must be one taken whole, in order.
`timescale 1ps/1ps
module flush_gap_tb #(
  parameter bit WIDE_GAPS = 1'b0                 // gaps from 2.5 to 40 ns, to see how far the fault reaches
);

  localparam int GEN_PERIOD_PS = 1000;
  localparam int PORT_PERIOD_PS = 941;
  localparam int PORT_RESET_PS = 19600;
  localparam int GEN_RESET_PS = 8300;
  localparam int GAP_COUNT = 5;
  localparam int PHASES = 16;
  localparam int STALL_COUNT = 6;
  localparam int WRITE_PS = 17 * GEN_PERIOD_PS;  // last beat taken on rx to its buffer write, with room
  localparam int PAD_STREAM = 1;
  localparam int PAD_LENGTH = 250;               // longer than any frame offered
  localparam int TRAFFIC_BEFORE = 300;           // gen_clk cycles
  localparam int TRAFFIC_AFTER = 400;
  localparam int IDLE_MAX = 6;                   // gen_clk cycles between frames
  localparam int MAC_READY_PERCENT = 90;
  localparam int READY_LIMIT = 2000;             // gen_clk cycles
  localparam int DRAIN_LIMIT = 4000;             // port_clk cycles
  localparam int SHOWN_PER_RUN = 3;

  function automatic int gap_ps(int gap);
    if (WIDE_GAPS)
      case (gap)
        0: return 2500;
        1: return 4000;
        2: return 6000;
        3: return 8000;
        default: return 40000;
      endcase
    case (gap)
      0: return 1000;
      1: return 1350;
      2: return 1500;
      3: return 1750;
      default: return 2000;
    endcase
  endfunction

  // The MAC is held off for this many port_clk cycles before the port reset, so that the frames stored at the
  // reset and not yet read fill from none to about 14 beats of the buffer.
  function automatic int stall_cycles(int stall);
    return stall == 0 ? 0 : 8 + 4 * stall;
  endfunction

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
  logic         gen_rst_n = 1'b0;
  logic         port_rst_n = 1'b0;
  logic         rx_valid;
  logic         rx_ready;
  logic [511:0] rx_data;
  logic [63:0]  rx_keep;
  logic         rx_last;
  logic [7:0]   rx_stream;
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

  // FRAMES
  typedef enum int {MUST_LEAVE, MAY_LEAVE, MUST_NOT_LEAVE} fate_t;

  class frame_record;
    int         id;
    logic [7:0] data [$];                        // as offered
    logic [7:0] expected [$];                    // as it must leave
    int         beats_taken;
    longint     taken_ps;                        // edge that took the last beat
    fate_t      fate;
    bit         sent;
  endclass

  frame_record offered [$];
  frame_record taken [$];
  int          next_due = 0;
  int          frame_ids = 0;
  bit          rule_valid = 1'b0;
  bit          port_window = 1'b0;               // from a port reset until rx_ready is seen high again

  // RUN RESULTS
  int errors = 0;
  int run_errors = 0;
  int run_frames_out = 0;
  bit symptom_early;
  bit symptom_unoffered;
  bit symptom_other_beats;
  bit symptom_edit;
  bit symptom_dropped;
  bit symptom_order;
  bit symptom_missing;
  int failed_runs [GAP_COUNT];
  int early_runs [GAP_COUNT];
  int unoffered_runs [GAP_COUNT];
  int other_beats_runs [GAP_COUNT];
  int edit_runs [GAP_COUNT];
  int dropped_runs [GAP_COUNT];
  int order_runs [GAP_COUNT];
  int missing_runs [GAP_COUNT];

  function automatic void fail(string message);
    errors++;
    run_errors++;
    if (run_errors <= SHOWN_PER_RUN) $display("ERROR %0t ps: %s", $time, message);
  endfunction

  function automatic bit same_bytes(const ref logic [7:0] left [$], const ref logic [7:0] right [$]);
    if (left.size() != right.size()) return 1'b0;
    foreach (left[index]) if (left[index] !== right[index]) return 1'b0;
    return 1'b1;
  endfunction

  // RESET EVENTS
  // A port reset drops every frame accepted and not yet sent, a frame open on rx included. Frames completed
  // after its fall and before rx_ready rises again may leave or not. A generator reset alone may keep or drop
  // the waiting frames, and its rules become invalid.
  always @(negedge port_rst_n) begin
    foreach (offered[index]) begin
      if (offered[index].beats_taken > 0 && !offered[index].sent) offered[index].fate = MUST_NOT_LEAVE;
    end
    port_window = 1'b1;
  end

  always @(negedge gen_rst_n) begin
    foreach (taken[index]) begin
      if (!taken[index].sent && taken[index].fate == MUST_LEAVE) taken[index].fate = MAY_LEAVE;
    end
    rule_valid = 1'b0;
  end

  always @(posedge gen_clk) begin
    if (port_window && port_rst_n === 1'b1 && gen_rst_n === 1'b1 && rx_ready === 1'b1) port_window = 1'b0;
  end

  // MAC
  logic [7:0] tx_bytes [$];
  longint     tx_start_ps;
  bit         mac_stalled = 1'b0;

  always @(negedge port_rst_n) tx_bytes.delete();

  initial begin
    forever begin
      @(posedge port_clk);
      #200;
      tx_ready = !mac_stalled && ($urandom % 100) < MAC_READY_PERCENT;
    end
  end

  always @(posedge port_clk) begin
    if (port_rst_n === 1'b1 && tx_ready === 1'b1 && tx_valid === 1'b1) begin
      int count;
      count = 64;
      if (tx_bytes.size() == 0) tx_start_ps = $time;
      if (tx_last === 1'b1) begin
        count = 0;
        while (count < 64 && tx_keep[count] === 1'b1) count++;
        if (count == 0 || tx_keep !== (count == 64 ? {64{1'b1}} : (64'd1 << count) - 64'd1)) begin
          fail($sformatf("tx_keep %h on a last beat", tx_keep));
        end
      end else if (tx_keep !== {64{1'b1}}) begin
        fail($sformatf("tx_keep %h on a beat before the last", tx_keep));
      end
      for (int index = 0; index < count; index++) tx_bytes.push_back(tx_data[8 * index +: 8]);
      if (tx_last === 1'b1) begin
        frame_out(tx_bytes, tx_start_ps);
        tx_bytes.delete();
      end
    end else if (port_rst_n === 1'b1 && tx_ready === 1'b1 && $isunknown(tx_valid)) begin
      fail("tx_valid unknown");
    end
  end

  // SCOREBOARD
  // A frame out must be the next frame due, or a later one when every frame skipped may be dropped. It must
  // not start before the frame could have been written into the buffer.
  function automatic void frame_out(const ref logic [7:0] bytes [$], input longint start_ps);
    int found = -1;
    run_frames_out++;
    for (int index = next_due; index < taken.size(); index++) begin
      if (same_bytes(taken[index].expected, bytes)) begin
        found = index;
        break;
      end
    end

    if (found >= 0) begin
      for (int index = next_due; index < found; index++) begin
        if (taken[index].fate == MUST_LEAVE) begin
          symptom_order = 1'b1;
          fail($sformatf("frame %0d skipped: frame %0d left in its place", taken[index].id, taken[found].id));
        end
      end
      if (taken[found].fate == MUST_NOT_LEAVE) begin
        symptom_dropped = 1'b1;
        fail($sformatf("frame %0d left, which the port reset dropped", taken[found].id));
      end
      if (start_ps - taken[found].taken_ps < WRITE_PS) begin
        symptom_early = 1'b1;
        fail($sformatf("frame %0d left %0d ps after its last beat was taken, before it could be written",
                       taken[found].id, start_ps - taken[found].taken_ps));
      end
      taken[found].sent = 1'b1;
      next_due = found + 1;
      return;
    end

    for (int index = 0; index < next_due; index++) begin
      if (same_bytes(taken[index].expected, bytes)) begin
        symptom_order = 1'b1;
        fail($sformatf("frame %0d left again or out of order", taken[index].id));
        return;
      end
    end

    unknown_frame(bytes, start_ps);
  endfunction

  // A frame that was never offered as it left. It is described by the frame that was due when it started, by
  // the offered beat that its first beat repeats, and by the pad edit, which no frame of its length may carry.
  function automatic void unknown_frame(const ref logic [7:0] bytes [$], input longint start_ps);
    string due = "with no frame waiting";
    string content = "its first beat matches no beat offered";
    int    due_index = -1;
    bit    matched = 1'b0;
    int    first_count = bytes.size() < 64 ? bytes.size() : 64;

    for (int index = next_due; index < taken.size(); index++) begin
      if (taken[index].fate != MUST_NOT_LEAVE) begin
        due_index = index;
        break;
      end
    end
    if (due_index >= 0) begin
      longint wait_ps = start_ps - taken[due_index].taken_ps;
      due = $sformatf("%0d ps after the last beat of frame %0d (%0d bytes), the next due, was taken", wait_ps,
                      taken[due_index].id, taken[due_index].data.size());
      if (wait_ps < WRITE_PS) begin
        symptom_early = 1'b1;
        due = {due, ", before it could be written"};
      end
    end

    foreach (offered[frame]) begin
      int beats = (offered[frame].data.size() + 63) / 64;
      for (int beat = 0; beat < beats; beat++) begin
        bit same = 64 * beat + first_count <= offered[frame].data.size();
        for (int index = 0; same && index < first_count; index++) begin
          if (offered[frame].data[64 * beat + index] !== bytes[index]) same = 1'b0;
        end
        if (same) begin
          matched = 1'b1;
          content = $sformatf("its first beat is beat %0d of frame %0d (%0d bytes)", beat, offered[frame].id,
                              offered[frame].data.size());
          break;
        end
      end
      if (matched) break;
    end
    if (matched) symptom_other_beats = 1'b1;
    else symptom_unoffered = 1'b1;

    if (bytes.size() == PAD_LENGTH && (due_index < 0 || taken[due_index].expected.size() != PAD_LENGTH)) begin
      symptom_edit = 1'b1;
      content = {content, ", padded to the length of the rule of a frame taken before the resets"};
    end

    fail($sformatf("a frame of %0d bytes left that was not offered, %s; %s", bytes.size(), due, content));
  endfunction

  // GENERATOR
  int  rx_frames = 0;
  bit  traffic_on = 1'b0;
  bit  generator_busy = 1'b0;

  task automatic idle_inputs();
    rx_valid = 1'b0;
    rx_last = 1'b0;
    rx_data = '0;
    rx_keep = '0;
    rx_stream = '0;
  endtask

  // Returns 0 when a generator reset ends the wait, which abandons the beat.
  task automatic wait_taken(output bit taken_beat);
    taken_beat = 1'b0;
    forever begin
      @(posedge gen_clk);
      if (gen_rst_n !== 1'b1) begin
        #250;
        idle_inputs();
        return;
      end
      if (rx_ready === 1'b1) break;
    end
    taken_beat = 1'b1;
  endtask

  // Byte 12 is never 0x88, so no frame reads as a configuration packet, and the frames carry no header that
  // the parser knows.
  task automatic send_frame(int stream, int length);
    frame_record frame = new();
    int beats = (length + 63) / 64;
    bit taken_beat;
    frame.id = frame_ids++;
    for (int index = 0; index < length; index++) frame.data.push_back(8'($urandom));
    frame.data[12] = 8'h90;
    offered.push_back(frame);

    rx_stream = 8'(stream);
    for (int beat = 0; beat < beats; beat++) begin
      int count = beat == beats - 1 ? length - 64 * beat : 64;
      rx_valid = 1'b1;
      rx_last = beat == beats - 1;
      rx_keep = count == 64 ? '1 : (64'd1 << count) - 64'd1;
      rx_data = '0;
      for (int index = 0; index < count; index++) rx_data[8 * index +: 8] = frame.data[64 * beat + index];
      wait_taken(taken_beat);
      if (!taken_beat) return;

      if (beat == 0) begin
        frame.fate = port_window ? MAY_LEAVE : MUST_LEAVE;
        frame.expected = frame.data;
        if (rule_valid && stream == PAD_STREAM) begin
          while (frame.expected.size() < PAD_LENGTH) frame.expected.push_back(8'h00);
        end
      end
      frame.beats_taken++;
      if (beat == beats - 1) begin
        frame.taken_ps = $time;
        taken.push_back(frame);
        rx_frames++;
      end
      #250;
    end
    idle_inputs();
  endtask

  // Rule PAD_STREAM: enabled, stale, no field, pad to PAD_LENGTH bytes.
  task automatic send_rule();
    bit taken_beat;
    rx_valid = 1'b1;
    rx_last = 1'b1;
    rx_keep = (64'd1 << 40) - 64'd1;
    rx_stream = '0;
    rx_data = '0;
    rx_data[8 * 12 +: 8] = 8'h88;
    rx_data[8 * 13 +: 8] = 8'hB5;
    rx_data[8 * 14 +: 8] = 8'h01;
    rx_data[8 * 15 +: 8] = 8'(PAD_STREAM);
    rx_data[8 * 16 +: 8] = 8'h01;
    rx_data[8 * 20 +: 8] = 8'h04;
    rx_data[8 * 21 +: 8] = 8'h07;
    rx_data[8 * 24 +: 8] = 8'(PAD_LENGTH >> 8);
    rx_data[8 * 25 +: 8] = 8'(PAD_LENGTH);
    wait_taken(taken_beat);
    if (!taken_beat) begin
      fail("the rule was not taken");
      return;
    end
    rule_valid = 1'b1;
    #250;
    idle_inputs();
  endtask

  // Frames of 20 to 200 bytes on streams 0 and 1 while traffic is on, a few idle cycles apart. After a
  // generator reset the next frame is offered in the first cycle after the release.
  initial begin
    idle_inputs();
    forever begin
      if (traffic_on && gen_rst_n === 1'b1) begin
        generator_busy = 1'b1;
        send_frame($urandom % 2, 20 + $urandom % 181);
        generator_busy = 1'b0;
        repeat ($urandom % (IDLE_MAX + 1)) begin
          @(posedge gen_clk);
          #250;
        end
      end else begin
        @(posedge gen_clk);
        #250;
      end
    end
  end

  // RUNS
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
  endtask

  // The frame under way is left to a later reset when rx_ready does not come back.
  task automatic wait_generator_idle();
    int cycles = 0;
    while (generator_busy) begin
      if (cycles == READY_LIMIT) begin
        symptom_missing = 1'b1;
        fail($sformatf("rx_ready stayed low %0d cycles with a frame offered", READY_LIMIT));
        return;
      end
      @(posedge gen_clk);
      cycles++;
    end
  endtask

  task automatic wait_drained();
    int cycles = 0;
    forever begin
      int missing = -1;
      for (int index = next_due; index < taken.size(); index++) begin
        if (taken[index].fate == MUST_LEAVE && !taken[index].sent) begin
          missing = index;
          break;
        end
      end
      if (missing < 0) break;
      if (cycles >= DRAIN_LIMIT) begin
        symptom_missing = 1'b1;
        fail($sformatf("frame %0d (%0d bytes) had not left %0d port cycles after the traffic stopped",
                       taken[missing].id, taken[missing].data.size(), DRAIN_LIMIT));
        break;
      end
      @(posedge port_clk);
      cycles++;
    end
    repeat (100) @(posedge port_clk);
  endtask

  // Each run starts from both resets together, which clear all state, writes the pad rule and sends frames on
  // both streams. The MAC stalls before the port reset, which falls at a phase of gen_clk that the run sets, and
  // the generator reset falls the gap after its release.
  task automatic run(int gap, int stall, int phase);
    longint port_release_ps;
    longint gen_fall_ps;
    int frames_before;
    run_errors = 0;
    run_frames_out = 0;
    {symptom_early, symptom_unoffered, symptom_other_beats, symptom_edit} = '0;
    {symptom_dropped, symptom_order, symptom_missing} = '0;

    @(posedge gen_clk);
    #300;
    gen_rst_n = 1'b0;
    port_rst_n = 1'b0;
    offered.delete();
    taken.delete();
    next_due = 0;
    rule_valid = 1'b0;
    repeat (12) @(posedge gen_clk);
    #410;
    gen_rst_n = 1'b1;
    port_rst_n = 1'b1;
    wait_for_ready("the reset of both domains");
    @(posedge gen_clk);
    #250;
    send_rule();

    frames_before = rx_frames;
    traffic_on = 1'b1;
    repeat (TRAFFIC_BEFORE) @(posedge gen_clk);
    mac_stalled = 1'b1;
    repeat (stall_cycles(stall)) @(posedge port_clk);
    @(posedge gen_clk);
    #(phase * GEN_PERIOD_PS / PHASES + 60);
    port_rst_n = 1'b0;
    mac_stalled = 1'b0;
    #(PORT_RESET_PS);
    port_rst_n = 1'b1;
    port_release_ps = $time;
    #(gap_ps(gap));
    gen_rst_n = 1'b0;
    gen_fall_ps = $time;
    #(GEN_RESET_PS);
    gen_rst_n = 1'b1;

    wait_for_ready("the generator reset");
    repeat (TRAFFIC_AFTER) @(posedge gen_clk);
    traffic_on = 1'b0;
    wait_generator_idle();
    wait_drained();

    if (run_errors > 0) begin
      failed_runs[gap]++;
      early_runs[gap] += symptom_early;
      unoffered_runs[gap] += symptom_unoffered;
      other_beats_runs[gap] += symptom_other_beats;
      edit_runs[gap] += symptom_edit;
      dropped_runs[gap] += symptom_dropped;
      order_runs[gap] += symptom_order;
      missing_runs[gap] += symptom_missing;
    end
    $display("RUN gap %0d ps, stall %0d, phase %0d (port_rst_n rose at %0d ps, gen_rst_n fell %0d ps later): %s, %0d frames in, %0d out",
             gap_ps(gap), stall_cycles(stall), phase, port_release_ps, gen_fall_ps - port_release_ps,
             run_errors == 0 ? "pass" : $sformatf("FAIL (%0d errors)", run_errors), rx_frames - frames_before,
             run_frames_out);
  endtask

  initial begin
    for (int gap = 0; gap < GAP_COUNT; gap++) begin
      for (int stall = 0; stall < STALL_COUNT; stall++) begin
        for (int phase = 0; phase < PHASES; phase++) run(gap, stall, phase);
      end
    end

    for (int gap = 0; gap < GAP_COUNT; gap++) begin
      $display("INFO gap %0d ps: %0d of %0d runs failed (sent before written %0d, not offered %0d, beats of another frame %0d, another frame's pad %0d, dropped frame sent %0d, order %0d, stuck or missing %0d)",
               gap_ps(gap), failed_runs[gap], STALL_COUNT * PHASES, early_runs[gap], unoffered_runs[gap], other_beats_runs[gap],
               edit_runs[gap], dropped_runs[gap], order_runs[gap], missing_runs[gap]);
    end
    if (errors == 0) begin
      $display("FLUSH-GAP-SIM PASS");
    end else begin
      $display("FLUSH-GAP-SIM FAIL: %0d errors", errors);
      $error("frames sent that were not taken as offered");
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("FLUSH-GAP-SIM TIMEOUT");
    $fatal(1, "timed out");
  end

endmodule

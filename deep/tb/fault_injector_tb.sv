// Self-checking testbench of the fault injector, driven by the reference model's vectors.
`timescale 1ns/1ps

module fault_injector_tb;

  // SIZES
  localparam int RECORDS = 8192;
  localparam int BEATS = 8192;
  localparam int OUT_EXPLICIT = 3;
  localparam real SAMPLE_NS = 0.010;         // handshakes are sampled this long before each rising edge
  localparam longint PORT_PERIOD_PS = 941;   // 1.0625 GHz
  localparam longint PORT_HIGH_PS = 470;
  localparam longint WIRE_OVERHEAD = 24;     // FCS, preamble and minimum gap, in bytes
  localparam int LINE_CREDIT_PER_CYCLE = 800;// 50 GB/s at 1.0625 GHz is 800/17 bytes a cycle
  localparam int LINE_CREDIT_PER_BYTE = 17;

  // LATENCY
  // INGRESS_CYCLES is the plan's figure of that name: gen_clk cycles from the edge that takes a frame's last
  // beat on rx to the edge that writes it into the buffer.
  localparam int INGRESS_CYCLES = 17;
  localparam int LATENCY_LIMIT = 12;         // port cycles from the buffer write, no delete in beat 0
  localparam int LATENCY_LIMIT_DELETE = 13;  // with a delete in beat 0

  // THROUGHPUT GOALS
  localparam int LINE_RATE_GOAL_PERMILLE = 998;
  localparam int JUMBO_MIX_GOAL_PER_KCYCLE = 1000;

  // GENERATOR RESET OUTCOME
  // The port side holds up to 11 frames that it has started to read and that have not reached the MAC: 3 behind the
  // egress reader's queues, a delete frame's beat in the realigner's window, and one beat each in the realigner's
  // four output stages, the tx register and the two skid entries. It can start one more in the 3 port cycles that
  // the reset takes to reach it. Behind a paused MAC the tx register and skid entries always fill and the egress
  // reader takes 3 more, while the output stages keep whatever gaps the frames arrived with.
  localparam int GEN_RESET_KEPT_LIMIT = 12;
  localparam int GEN_RESET_KEPT_PAUSED = 6;      // at least, with the MAC paused and one-beat frames waiting
  localparam int GEN_RESET_QUIET_CYCLES = 64;    // port cycles of pause and of storage before the paused case
  localparam int GEN_RESET_PAUSE_AFTER = 4;      // pause cycles left at the reset, covering its 3 port edges
  localparam int GEN_RESETS = 256;

  // PORT RESET OUTCOME
  localparam int PORT_RESET_READY_CYCLES = 4;    // gen_clk cycles from the fall of port_rst_n to rx_ready low

  // ITEM KINDS
  localparam int PACKET = 1;
  localparam int GEN_RESET = 2;
  localparam int PORT_RESET = 3;
  localparam int MAC = 4;
  localparam int WAIT = 5;

  // PACKET FLAGS
  localparam int FLAG_LATENCY = 'h01;
  localparam int FLAG_DELETE_IN_BEAT0 = 'h02;
  localparam int FLAG_RX_GAPS = 'h04;
  localparam int FLAG_LINE_RATE = 'h08;
  localparam int FLAG_KEEP_JUNK = 'h10;
  localparam int FLAG_DELETES_INTO_HEADER = 'h20;
  localparam int FLAG_BACK_TO_BACK = 'h40;        // first beat in the cycle after the previous item's last
  localparam int FLAG_RX_WINDOW = 'h80;           // rx cycles counted for the jumbo mix figure

  // LAST-BEAT KEEP
  localparam int KEEP_EXACT = 0;
  localparam int KEEP_JUNK_ABOVE = 1;
  localparam int KEEP_EMPTY_LAST = 2;
  localparam int KEEP_ALL_BUT_FIRST = 3;

  // RESET TRIGGERS
  localparam int TRIGGER_NOW = 0;
  localparam int TRIGGER_RX_BEATS = 1;
  localparam int TRIGGER_TX_BEATS = 2;
  localparam int TRIGGER_TX_PAUSED = 3;

  // MAC MODES
  localparam int MAC_READY = 0;
  localparam int MAC_RANDOM = 1;
  localparam int MAC_LINE_RATE = 2;
  localparam int MAC_PAUSE = 3;

  // PORTS
  logic         gen_clk = 1'b0;
  logic         gen_rst_n = 1'b0;
  logic         rx_valid = 1'b0;
  wire          rx_ready;
  logic [511:0] rx_data = '0;
  logic [63:0]  rx_keep = '0;
  logic         rx_last = 1'b0;
  logic [7:0]   rx_stream = '0;
  logic         port_clk = 1'b0;
  logic         port_rst_n = 1'b0;
  wire          tx_valid;
  logic         tx_ready = 1'b0;
  wire  [511:0] tx_data;
  wire  [63:0]  tx_keep;
  wire          tx_last;
  logic         scan_enable = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  fault_injector dut (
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
    .scan_enable (scan_enable),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // VECTORS
  logic [127:0] records [RECORDS];
  logic [511:0] beats [BEATS];
  int           item_count;
  int           expected_count;

  // BOOKKEEPING PER ITEM AND PER EXPECTED FRAME
  longint       item_last_ps [RECORDS];        // edge that took the last beat
  bit           item_started [RECORDS];
  bit           item_done [RECORDS];
  int           item_expected [RECORDS];       // expected frame of the item, or -1
  int           expected_before [RECORDS];     // expected frames of the items before it
  bit           expected_absent [RECORDS];
  bit           expected_droppable [RECORDS];
  bit           expected_seen [RECORDS];
  int           next_expected = 0;

  // RUN SETTINGS
  string        test_name;
  string        vector_source = "tb";       // eco for the vectors of release 1.1, deep for those of release 2.0
  int unsigned  seed = 1;
  real          gen_period_ns = 1.0;
  longint       gen_period_ps;
  longint       port_phase_ps = 237;
  longint       port_first_edge_ps;
  real          gen_drive_ns;
  int           errors = 0;
  int           max_errors = 10;
  bit           verbose = 1'b0;
  bit           init_done = 1'b0;
  bit           items_done = 1'b0;

  // EVENTS AND SHARED STATE
  event         gen_sample;
  event         port_sample;
  bit           tx_trigger_fired = 1'b0;
  longint       last_progress_ps = 0;
  int           current_item = -1;

  // REPORTING

  // The time is copied to a variable first, because Verilator truncates $realtime to whole units when it
  // stands inside an expression.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // Failures past max_errors are counted but not shown; the run goes on, so that its figures still come out.
  function automatic void fail(string message);
    errors++;
    if (errors <= max_errors) $display("BENCH FAIL %0d ps test=%s: %s", now_ps(), test_name, message);
    if (errors == max_errors) $display("BENCH FAIL further failures are counted and not shown");
  endfunction

  // Port edges at or before time t; the port clock's rising edges are at port_first_edge_ps + k x 941 ps.
  function automatic longint port_edges_until(longint t);
    if (t < port_first_edge_ps) return 0;
    return (t - port_first_edge_ps) / PORT_PERIOD_PS + 1;
  endfunction

  // The gen_clk edge that writes a frame's last beat into the buffer, from the edge that took it on rx
  function automatic longint write_edge_ps(longint rx_edge_ps);
    return rx_edge_ps + INGRESS_CYCLES * gen_period_ps;
  endfunction

  // PAYLOAD AND HASH (as the reference model forms them)

  function automatic logic [63:0] mix64(logic [63:0] value);
    value = value + 64'h9E3779B97F4A7C15;
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  function automatic logic [511:0] payload_beat(logic [31:0] payload_seed, int beat);
    logic [511:0] result;
    for (int word = 0; word < 8; word++) begin
      result[64*word +: 64] = mix64({payload_seed, 32'(beat * 8 + word)});
    end
    return result;
  endfunction

  function automatic logic [63:0] hash_beat(logic [63:0] hash, logic [511:0] data);
    for (int word = 0; word < 8; word++) begin
      hash = (hash ^ data[64*word +: 64]) * 64'h9E3779B97F4A7C15;
      hash = hash ^ (hash >> 29);
    end
    return hash;
  endfunction

  // RANDOM NUMBERS
  // A bench-owned xorshift keeps the stimulus the same in every simulator.
  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // The MAC keeps its own sequence, so that its pattern does not depend on the order in which simulators
  // run the two clock domains' processes.
  int unsigned mac_random_state = 32'h6C078965;

  function automatic int unsigned next_mac_random();
    mac_random_state ^= mac_random_state << 13;
    mac_random_state ^= mac_random_state >> 17;
    mac_random_state ^= mac_random_state << 5;
    return mac_random_state;
  endfunction

  function automatic logic [511:0] random_beat();
    logic [511:0] result;
    for (int word = 0; word < 16; word++) result[32*word +: 32] = next_random();
    return result;
  endfunction

  // CLOCKS
  // Periods of 1,000 ps and 941 ps share no factor, so the phase between the clocks walks through every
  // value in 1 ps steps over the run.
  bit gen_clock_stop = 1'b0;                 // gen_clk is held low from its next falling edge

  initial begin : gen_clock
    real half;
    wait (gen_period_ps > 0);
    half = gen_period_ns / 2.0;
    forever begin
      if (gen_clock_stop) wait (!gen_clock_stop);
      #(half - SAMPLE_NS);
      -> gen_sample;
      #(SAMPLE_NS);
      gen_clk = 1'b1;
      #(half);
      gen_clk = 1'b0;
    end
  end

  initial begin : port_clock
    wait (gen_period_ps > 0);
    #(port_phase_ps * 1ps);
    forever begin
      #((PORT_PERIOD_PS - PORT_HIGH_PS) * 1ps - SAMPLE_NS * 1ns);
      -> port_sample;
      #(SAMPLE_NS);
      port_clk = 1'b1;
      #(PORT_HIGH_PS * 1ps);
      port_clk = 1'b0;
    end
  end

  // RX DRIVER HELPERS

  task automatic gen_drive_point();
    @(posedge gen_clk);
    #(gen_drive_ns);
  endtask

  task automatic port_drive_point();
    @(posedge port_clk);
    #0.300;
  endtask

  task automatic drive_idle();
    logic [511:0] junk;
    junk = random_beat();
    rx_valid = 1'b0;
    rx_data = junk;
    rx_keep = junk[511:448];
    rx_last = junk[0];
    rx_stream = junk[15:8];
  endtask

  // Waits for the beat on the bus to be taken; returns at the next drive point.
  task automatic wait_taken(output longint edge_ps);
    bit taken;
    do begin
      @(gen_sample);
      taken = (rx_valid === 1'b1) && (rx_ready === 1'b1) && (gen_rst_n === 1'b1);
      edge_ps = now_ps() + longint'(SAMPLE_NS * 1000.0);
      #(SAMPLE_NS);
      #(gen_drive_ns);
    end while (!taken);
    last_progress_ps = edge_ps;
  endtask

  function automatic logic [63:0] last_keep(int bytes, int style);
    logic [63:0] exact;
    logic [63:0] junk;
    junk = {next_random(), next_random()};
    exact = (bytes >= 64) ? '1 : ((64'd1 << bytes) - 64'd1);
    case (style)
      KEEP_EXACT: return exact;
      KEEP_JUNK_ABOVE: return (bytes >= 63) ? exact : (exact | (junk & ~((64'd1 << (bytes + 1)) - 64'd1)));
      KEEP_EMPTY_LAST: return junk & ~64'd1;
      KEEP_ALL_BUT_FIRST: return ~64'd1;
      default: begin
        fail($sformatf("unknown keep style %0d", style));
        return exact;
      end
    endcase
  endfunction

  // RESET SEQUENCES

  // With cut set the caller is at a drive point with a beat on the bus, and the reset falls in this cycle.
  task automatic gen_reset_pulse(int assert_ps, int hold, int release_ps, bit cut);
    bit was_ready;
    if (cut) begin
      #(assert_ps * 1ps - gen_drive_ns * 1ns);
    end else begin
      @(posedge gen_clk);
      #(assert_ps * 1ps);
    end
    was_ready = (rx_ready === 1'b1);
    gen_rst_n = 1'b0;
    note_gen_reset();
    #0.001;
    if (rx_ready !== 1'b0) fail("rx_ready did not fall at once on gen_rst_n");
    if (cut && !(rx_valid === 1'b1 && was_ready)) $display("NOTE gen_rst_n fell with no transfer under way");
    drive_idle();
    repeat (hold) @(posedge gen_clk);
    #(release_ps * 1ps);
    gen_rst_n = 1'b1;
    note_gen_release();
  endtask

  task automatic port_reset_pulse(int assert_ps, int hold, int release_ps);
    bit was_busy;
    @(posedge port_clk);
    #(assert_ps * 1ps);
    was_busy = (tx_valid === 1'b1) && (tx_ready === 1'b1);
    port_rst_n = 1'b0;
    note_port_reset();
    #0.001;
    if (tx_valid !== 1'b0) fail("tx_valid did not fall at once on port_rst_n");
    if (!was_busy) $display("NOTE port_rst_n fell with no transfer under way");
    repeat (hold) @(posedge port_clk);
    #(release_ps * 1ps);
    port_rst_n = 1'b1;
    note_port_release();
  endtask

  // Only a domain's own clock has to run through its reset, so a port reset may begin and end while gen_clk is
  // stopped. The flush needs gen_clk, so its time limit counts from the restart.
  task automatic port_reset_clock_stopped(int assert_ps, int hold, int release_ps, int stopped_cycles);
    gen_clock_stop = 1'b1;
    @(negedge gen_clk);
    port_reset_pulse(assert_ps, hold, release_ps);
    repeat (stopped_cycles) @(posedge port_clk);
    gen_clock_stop = 1'b0;
    port_release_ps = now_ps();
  endtask

  task automatic port_reset_item(logic [127:0] record);
    int stopped_cycles = int'(record[31:16]);
    if (stopped_cycles > 0)
      port_reset_clock_stopped(int'(record[79:64]), int'(record[95:80]), int'(record[63:48]), stopped_cycles);
    else
      port_reset_pulse(int'(record[79:64]), int'(record[95:80]), int'(record[63:48]));
  endtask

  // RESET BOOKKEEPING
  // A generator reset may drop frames taken before it, and the frames that it keeps must be the oldest of those
  // waiting. A port reset must drop every frame taken whole before it and not yet sent, and the frame open on rx;
  // frames with beats taken during its flush may go.
  longint gen_assert_ps = -1;
  int     kept_after_gen_reset = 0;               // frames taken before a generator reset that started after it
  int     kept_most = 0;                          // most frames kept by one generator reset
  int     gen_resets = 0;
  longint gen_reset_ps [GEN_RESETS];
  int     gen_reset_kept [GEN_RESETS];
  int     gen_reset_dropped [GEN_RESETS];         // first expected frame that the reset dropped, or -1
  bit     gen_reset_paused [GEN_RESETS];          // the paused case, with its least count
  int     gen_reset_violations = 0;
  int     first_gen_reset [RECORDS];              // first and last reset that found the frame waiting, plus 1
  int     last_gen_reset [RECORDS];
  bit     gen_flush_pending = 1'b0;
  int     gen_flush_idle_cycles = 0;
  longint port_release_ps = -1;
  bit     port_reset_active = 1'b0;
  bit     port_flush_pending = 1'b0;
  int     port_reset_samples = 0;
  bit     port_rx_ready_fell = 1'b0;
  bit     rx_ready_release_failed = 1'b0;

  function automatic void note_gen_reset();
    int reset = gen_resets;
    bit counted = reset < GEN_RESETS;
    gen_assert_ps = now_ps();
    if (counted) begin
      gen_reset_ps[reset] = gen_assert_ps;
      gen_reset_kept[reset] = 0;
      gen_reset_dropped[reset] = -1;
      gen_reset_paused[reset] = paused_case(gen_assert_ps);
    end else begin
      gen_reset_violation($sformatf("more than %0d generator resets in one run", GEN_RESETS));
    end
    for (int index = next_expected; index < expected_count; index++) begin
      int source = int'(records[1 + item_count + index][111:96]);
      if (source <= current_item) begin
        expected_droppable[index] = 1'b1;
        if (counted && item_done[source]) begin
          if (first_gen_reset[index] == 0) first_gen_reset[index] = reset + 1;
          last_gen_reset[index] = reset + 1;
        end
      end
    end
    gen_resets++;
    gen_flush_pending = 1'b0;
  endfunction

  // A port reset drops frames that a generator reset had kept, so the paused case's count no longer applies to a
  // reset whose kept frames had not all left.
  function automatic void gen_reset_cut_by_port_reset();
    for (int reset = 0; reset < gen_resets && reset < GEN_RESETS; reset++) begin
      if (gen_reset_paused[reset] && gen_reset_kept[reset] < GEN_RESET_KEPT_PAUSED) begin
        $display("NOTE port_rst_n fell before the frames kept by generator reset %0d had left; its count is not checked",
                 reset);
        gen_reset_paused[reset] = 1'b0;
      end
    end
  endfunction

  function automatic void note_gen_release();
    gen_flush_pending = 1'b1;
    gen_flush_idle_cycles = 0;
  endfunction

  function automatic void note_port_reset();
    for (int index = next_expected; index < expected_count; index++) begin
      int source = int'(records[1 + item_count + index][111:96]);
      if (item_done[source] || item_started[source]) expected_absent[index] = 1'b1;
    end
    port_reset_active = 1'b1;
    port_flush_pending = 1'b1;
    port_reset_samples = 0;
    port_rx_ready_fell = 1'b0;
    rx_ready_release_failed = 1'b0;
    tx_discard_open_frame();
    gen_reset_cut_by_port_reset();
  endfunction

  function automatic void note_port_release();
    port_release_ps = now_ps();
    port_reset_active = 1'b0;
  endfunction

  // MAC CONTROL
  int     mac_mode = MAC_READY;
  int     mac_ready_per_256 = 128;
  bit     pause_armed = 1'b0;
  bit     pause_active = 1'b0;
  int     pause_frames_min = 0;
  longint pause_start_frames = 0;
  longint pause_start_ps = -1;
  longint rx_frames_taken = 0;                    // last beats taken on rx
  int     pause_after_beats = 0;
  int     pause_cycles = 0;
  int     pause_frame_beats = 0;
  bit     pause_frame_started = 1'b0;
  int     line_credit = 0;
  bit     tx_trigger_armed = 1'b0;
  int     tx_trigger_beats = 0;
  int     tx_trigger_frame_beats = 0;
  bit     tx_trigger_frame_started = 1'b0;

  function automatic void pause_started();
    pause_active = 1'b1;
    pause_start_frames = rx_frames_taken;
    pause_start_ps = now_ps();
  endfunction

  // A pause with a frame count must see at least that many frames taken whole on rx, which the stores hold while
  // nothing leaves.
  function automatic void pause_ended();
    longint taken = rx_frames_taken - pause_start_frames;
    if (pause_frames_min == 0) return;
    $display("INFO %0d frames taken on rx while the MAC was paused, at least %0d expected", taken, pause_frames_min);
    if (taken < pause_frames_min)
      fail($sformatf("%0d frames taken on rx while the MAC was paused, fewer than %0d", taken, pause_frames_min));
    pause_frames_min = 0;
  endfunction

  initial begin : mac_driver
    wait (init_done);
    forever begin
      port_drive_point();
      if (pause_active) begin
        if (pause_cycles > 0) pause_cycles--;
        if (pause_cycles == 0) begin
          pause_active = 1'b0;
          pause_ended();
        end
      end
      if (mac_mode == MAC_LINE_RATE) begin
        line_credit += LINE_CREDIT_PER_CYCLE;
        if (line_credit > 64 * LINE_CREDIT_PER_BYTE) line_credit = 64 * LINE_CREDIT_PER_BYTE;
      end
      case (mac_mode)
        MAC_RANDOM: tx_ready = (next_mac_random() % 256) < mac_ready_per_256;
        MAC_LINE_RATE: tx_ready = line_credit > 0;
        default: tx_ready = 1'b1;
      endcase
      if (pause_active) tx_ready = 1'b0;
    end
  end

  // TX MONITOR
  bit           frame_open = 1'b0;
  int           out_beats = 0;
  int           out_bytes = 0;
  logic [63:0]  out_hash = '0;
  logic [511:0] out_first [OUT_EXPLICIT];
  longint       out_first_ps = 0;
  bit           held_valid = 1'b0;                 // tx_valid high and not taken at the last edge
  logic [576:0] held_beat;
  int           frames_out = 0;
  int           frames_cut = 0;
  int           gaps_in_frames = 0;
  bit           gap_in_frame = 1'b0;                // the open frame has had a gap, reported once

  // FIGURES
  int           latency_worst [2] = '{-1, -1};
  int           latency_best [2] = '{1 << 30, 1 << 30};
  int           latency_count [2] = '{0, 0};
  bit           latency_phase_seen [2][16];
  longint       line_first_ps = -1;
  longint       line_last_start_ps = -1;
  longint       line_bytes_before_last = 0;
  longint       line_bytes_last = 0;
  int           starve_bound = 0;
  longint       gen_cycles = 0;
  longint       rx_valid_cycles = 0;
  longint       rx_taken_cycles = 0;
  longint       window_valid_cycles = 0;
  longint       window_taken_cycles = 0;

  function automatic void tx_discard_open_frame();
    if (frame_open) begin
      frames_cut++;
      $display("NOTE tx frame cut by port_rst_n after %0d beats", out_beats);
    end
    frame_open = 1'b0;
    out_beats = 0;
    held_valid = 1'b0;
  endfunction

  // The paused case of the interface notes. The MAC has held tx_ready low for the quiet time and keeps it low
  // through the reset's first port edges, no frame is open on tx, and the oldest waiting frames were each taken
  // whole at least the quiet time before and are one beat long on rx and on tx. A reset that finds frames that an
  // earlier one may have dropped is left out, because the bench cannot yet tell which of them are waiting.
  function automatic bit paused_case(longint now);
    longint quiet_ps = GEN_RESET_QUIET_CYCLES * PORT_PERIOD_PS;
    int found = 0;
    if (!pause_active || pause_cycles < GEN_RESET_PAUSE_AFTER || frame_open) return 1'b0;
    if (pause_start_ps < 0 || now - pause_start_ps < quiet_ps + PORT_PERIOD_PS) return 1'b0;
    for (int index = next_expected; index < expected_count && found < GEN_RESET_KEPT_PAUSED; index++) begin
      logic [127:0] entry = records[1 + item_count + index];
      int source = int'(entry[111:96]);
      logic [127:0] item = records[1 + source];
      if (expected_absent[index]) continue;
      if (expected_droppable[index] || !item_done[source] || item_last_ps[source] > now - quiet_ps) return 1'b0;
      if (rx_beat_count(item) != 1 || int'(entry[127:112]) > 64) return 1'b0;
      found++;
    end
    return found == GEN_RESET_KEPT_PAUSED;
  endfunction

  function automatic void gen_reset_violation(string message);
    gen_reset_violations++;
    fail(message);
  endfunction

  // Frames skipped on tx before the expected frame index were dropped, each by the first generator reset that found
  // it waiting. The frame itself is kept by every reset that found it waiting, and none of them may have dropped an
  // earlier frame.
  function automatic void gen_reset_outcome(int skipped_from, int index);
    bit kept = 1'b0;
    for (int skipped = skipped_from; skipped < index; skipped++) begin
      int reset = first_gen_reset[skipped] - 1;
      if (reset >= 0 && !expected_absent[skipped] && gen_reset_dropped[reset] < 0) gen_reset_dropped[reset] = skipped;
    end
    for (int reset = first_gen_reset[index] - 1; reset >= 0 && reset < last_gen_reset[index]; reset++) begin
      if (out_first_ps > gen_reset_ps[reset]) begin
        if (gen_reset_dropped[reset] >= 0) begin
          gen_reset_violation($sformatf("frame out %0d is expected frame %0d (item %0d), kept by generator reset %0d after it dropped expected frame %0d (item %0d)",
                                        frames_out, index, item_of(index), reset, gen_reset_dropped[reset],
                                        item_of(gen_reset_dropped[reset])));
        end
        gen_reset_kept[reset]++;
        kept = 1'b1;
      end
    end
    if (kept) kept_after_gen_reset++;
  endfunction

  function automatic string beat_bytes(logic [511:0] data, int first, int count);
    string text = "";
    for (int k = first; k < first + count && k < 64; k++) text = {text, $sformatf("%02x", data[8*k +: 8])};
    return text;
  endfunction

  function automatic void report_mismatch(int index);
    logic [127:0] entry = records[1 + item_count + index];
    int length = int'(entry[127:112]);
    int source = int'(entry[111:96]);
    int pointer = int'(entry[95:80]);
    int explicit_beats = int'(entry[79:72]);
    string where = "";
    for (int beat = 0; beat < explicit_beats && beat < out_beats && where == ""; beat++) begin
      for (int k = 0; k < 64; k++) begin
        if (beats[pointer + beat][8*k +: 8] !== out_first[beat][8*k +: 8]) begin
          int from = (k >= 4) ? k - 4 : 0;
          where = $sformatf("first difference at byte %0d: expected %s, seen %s (from byte %0d)", 64 * beat + k,
                            beat_bytes(beats[pointer + beat], from, 12), beat_bytes(out_first[beat], from, 12),
                            64 * beat + from);
          break;
        end
      end
    end
    if (where == "") where = (length == out_bytes) ? "bytes past the first 192 differ" : "first bytes agree";
    if (verbose) begin
      for (int beat = 0; beat < explicit_beats && beat < out_beats; beat++) begin
        $display("INFO expected beat %0d %s", beat, beat_bytes(beats[pointer + beat], 0, 64));
        $display("INFO seen     beat %0d %s", beat, beat_bytes(out_first[beat], 0, 64));
      end
    end
    if ((int'(records[1 + source][95:88]) & FLAG_DELETES_INTO_HEADER) != 0)
      where = {where, "; its rule deletes bytes of an IP, UDP or TCP header"};
    fail($sformatf("frame out %0d differs from expected frame %0d (item %0d): length expected %0d, seen %0d; %s",
                   frames_out, index, source, length, out_bytes, where));
  endfunction

  function automatic bit frame_matches(int index);
    logic [127:0] entry = records[1 + item_count + index];
    return (int'(entry[127:112]) == out_bytes) && (entry[63:0] == out_hash);
  endfunction

  function automatic void frame_done();
    int index = next_expected;
    if (verbose) $display("INFO %0d ps frame out %0d: %0d bytes in %0d beats", now_ps(), frames_out, out_bytes, out_beats);
    while (index < expected_count) begin
      if (expected_absent[index]) begin
        index++;
      end else if (frame_matches(index)) begin
        break;
      end else if (expected_droppable[index]) begin
        index++;
      end else begin
        break;
      end
    end
    if (index >= expected_count) begin
      fail($sformatf("frame out %0d of %0d bytes was not expected", frames_out, out_bytes));
    end else if (!frame_matches(index)) begin
      // A frame that matches a later expected one means that the frames between were lost; the check then
      // goes on from there rather than comparing every later frame with its predecessor.
      int later = index + 1;
      while (later < expected_count && !frame_matches(later)) later++;
      if (later < expected_count) begin
        fail($sformatf("frame out %0d is expected frame %0d (item %0d); expected frame %0d (item %0d) and %0d more before it are missing",
                       frames_out, later, item_of(later), index, item_of(index), later - index - 1));
        for (int lost = index; lost < later; lost++) expected_droppable[lost] = 1'b1;
        gen_reset_outcome(next_expected, later);
        expected_seen[later] = 1'b1;
        next_expected = later + 1;
        frame_accounted(later);
      end else begin
        report_mismatch(index);
        expected_droppable[index] = 1'b1;
        next_expected = index + 1;
      end
    end else begin
      gen_reset_outcome(next_expected, index);
      expected_seen[index] = 1'b1;
      next_expected = index + 1;
      frame_accounted(index);
    end
    frames_out++;
  endfunction

  // Latency and line-rate figures of a frame that matched
  function automatic void frame_accounted(int index);
    logic [127:0] entry = records[1 + item_count + index];
    int source = int'(entry[111:96]);
    logic [127:0] item = records[1 + source];
    int flags = int'(item[95:88]);
    if ((flags & FLAG_LATENCY) != 0) begin
      int group = ((flags & FLAG_DELETE_IN_BEAT0) != 0) ? 1 : 0;
      longint written_ps = write_edge_ps(item_last_ps[source]);
      int cycles = int'(port_edges_until(out_first_ps) - port_edges_until(written_ps));
      longint phase = (written_ps - port_first_edge_ps) % PORT_PERIOD_PS;
      if (phase < 0) phase += PORT_PERIOD_PS;
      latency_phase_seen[group][int'(phase * 16 / PORT_PERIOD_PS)] = 1'b1;
      latency_count[group]++;
      if (cycles > latency_worst[group]) latency_worst[group] = cycles;
      if (cycles < latency_best[group]) latency_best[group] = cycles;
    end
    if ((flags & FLAG_LINE_RATE) != 0) begin
      if (line_first_ps < 0) line_first_ps = out_first_ps;
      line_bytes_before_last += line_bytes_last;
      line_bytes_last = longint'(out_bytes) + WIRE_OVERHEAD;
      line_last_start_ps = out_first_ps;
    end
  endfunction

  function automatic int next_candidate();
    int index = next_expected;
    while (index < expected_count && expected_absent[index]) index++;
    return index;
  endfunction

  function automatic int item_of(int index);
    return (index < expected_count) ? int'(records[1 + item_count + index][111:96]) : -1;
  endfunction

  function automatic void check_starvation(longint edge_ps);
    int index = next_expected;
    while (index < expected_count && expected_absent[index]) index++;
    if (index < expected_count) begin
      int source = int'(records[1 + item_count + index][111:96]);
      if (item_done[source]) begin
        longint waited = port_edges_until(edge_ps) - port_edges_until(write_edge_ps(item_last_ps[source]));
        if (waited > longint'(starve_bound)) begin
          fail($sformatf("MAC ready and idle while expected frame %0d (item %0d) was stored %0d port cycles ago",
                         index, source, waited));
        end
      end
    end
  endfunction

  initial begin : tx_monitor
    wait (init_done);
    forever begin
      longint edge_ps;
      bit taken;
      @(port_sample);
      edge_ps = now_ps() + longint'(SAMPLE_NS * 1000.0);

      // IN RESET
      if (port_rst_n !== 1'b1) begin
        if (tx_valid !== 1'b0) fail("tx_valid high while port_rst_n is low");
        tx_discard_open_frame();
        continue;
      end

      // FORMAT AND HOLD
      if (tx_valid !== 1'b0 && tx_valid !== 1'b1) fail("tx_valid unknown");
      if (tx_ready === 1'b1 && mac_mode == MAC_LINE_RATE && tx_valid !== 1'b1 && !frame_open && starve_bound > 0)
        check_starvation(edge_ps);
      if (held_valid) begin
        if (tx_valid !== 1'b1) fail("tx_valid fell before its beat was taken");
        else if ({tx_last, tx_keep, tx_data} !== held_beat) fail("tx beat changed before it was taken");
      end
      if (tx_valid === 1'b1 && $isunknown({tx_last, tx_keep, tx_data})) fail("tx beat has unknown bits");
      if (frame_open && tx_ready === 1'b1 && tx_valid !== 1'b1) begin
        if (!gap_in_frame) begin
          gaps_in_frames++;
          fail($sformatf("gap inside frame out %0d (next expected frame %0d, item %0d) after beat %0d with the MAC ready",
                         frames_out, next_candidate(), item_of(next_candidate()), out_beats));
        end
        gap_in_frame = 1'b1;
      end
      taken = (tx_valid === 1'b1) && (tx_ready === 1'b1);
      held_valid = (tx_valid === 1'b1) && (tx_ready !== 1'b1);
      held_beat = {tx_last, tx_keep, tx_data};
      if (gen_flush_pending && !frame_open && tx_valid !== 1'b1) gen_flush_idle_cycles++;
      if (!taken) continue;

      // BEAT
      last_progress_ps = edge_ps;
      if (!frame_open) begin
        frame_open = 1'b1;
        gap_in_frame = 1'b0;
        out_beats = 0;
        out_bytes = 0;
        out_hash = '0;
        out_first_ps = edge_ps;
        if (pause_armed) pause_frame_started = 1'b1;
        if (tx_trigger_armed) tx_trigger_frame_started = 1'b1;
      end
      if (tx_last !== 1'b1 && tx_keep !== '1) fail($sformatf("tx_keep %h on a beat before the last", tx_keep));
      if (tx_last === 1'b1 && (tx_keep == '0 || ((tx_keep + 64'd1) & tx_keep) != '0))
        fail($sformatf("tx_keep %h on a last beat is not contiguous from byte 0", tx_keep));
      for (int k = 0; k < 64; k++) begin
        if (tx_keep[k] !== 1'b1 && tx_data[8*k +: 8] !== 8'h00) begin
          fail($sformatf("byte %0d of a tx beat is not enabled and not zero", k));
          break;
        end
      end
      if (out_beats < OUT_EXPLICIT) out_first[out_beats] = tx_data;
      out_hash = hash_beat(out_hash, tx_data);
      out_beats++;
      out_bytes += (tx_last === 1'b1) ? $countones(tx_keep) : 64;
      if (mac_mode == MAC_LINE_RATE)
        line_credit -= LINE_CREDIT_PER_BYTE * (((tx_last === 1'b1) ? $countones(tx_keep) : 64)
                                               + ((tx_last === 1'b1) ? int'(WIRE_OVERHEAD) : 0));

      // TRIGGERS ON TX BEATS
      if (pause_armed && pause_frame_started) begin
        pause_frame_beats++;
        if (pause_frame_beats >= pause_after_beats) begin
          if (verbose) $display("INFO %0d ps MAC pauses for %0d cycles", now_ps(), pause_cycles);
          pause_armed = 1'b0;
          pause_started();
        end
      end
      if (tx_trigger_armed && tx_trigger_frame_started) begin
        tx_trigger_frame_beats++;
        if (tx_trigger_frame_beats >= tx_trigger_beats) begin
          tx_trigger_armed = 1'b0;
          tx_trigger_fired = 1'b1;
        end
      end

      if (tx_last === 1'b1) begin
        frame_open = 1'b0;
        frame_done();
      end
    end
  end

  // GEN-SIDE CHECKS
  initial begin : gen_monitor
    wait (init_done);
    forever begin
      @(gen_sample);
      gen_cycles++;

      // PORT RESET: RX_READY LOW WITHIN 4 CYCLES, BACK WITHIN 300 PORT CYCLES OF THE RELEASE
      // The samples count gen_clk edges whatever gen_rst_n holds, and rx_ready may still rise in the first 3 of
      // them, as when a generator reset's flush ends just after port_rst_n falls. A reset of 2 port cycles ends
      // before the 4 gen_clk cycles do, so rx_ready is only required to have been low once in them.
      if (port_flush_pending) begin
        port_reset_samples++;
        if (rx_ready !== 1'b1) port_rx_ready_fell = 1'b1;
        else if (port_reset_active && port_reset_samples > PORT_RESET_READY_CYCLES)
          fail($sformatf("rx_ready high while port_rst_n is low, %0d gen_clk cycles after it fell", port_reset_samples - 1));
        if (!port_rx_ready_fell && port_reset_samples > PORT_RESET_READY_CYCLES) begin
          fail("rx_ready still high 4 gen_clk cycles after port_rst_n fell");
          port_rx_ready_fell = 1'b1;
        end
        if (port_rx_ready_fell && !port_reset_active && rx_ready === 1'b1 && port_reset_samples > PORT_RESET_READY_CYCLES)
          port_flush_pending = 1'b0;
        else if (!port_reset_active && !rx_ready_release_failed
                 && now_ps() - port_release_ps > 300 * PORT_PERIOD_PS) begin
          fail("rx_ready still low 300 port cycles after port_rst_n rose");
          rx_ready_release_failed = 1'b1;
        end
      end

      if (gen_rst_n !== 1'b1) begin
        if (rx_ready !== 1'b0) fail("rx_ready high while gen_rst_n is low");
        continue;
      end
      if (rx_ready !== 1'b0 && rx_ready !== 1'b1) fail("rx_ready unknown");
      // Throughput counts from the first beat taken, so that the wait for rx_ready after power-up is left out.
      if (rx_valid === 1'b1 && (rx_taken_cycles > 0 || rx_ready === 1'b1)) begin
        rx_valid_cycles++;
        if (rx_ready === 1'b1) rx_taken_cycles++;
      end
      if (rx_valid === 1'b1 && rx_ready === 1'b1 && rx_last === 1'b1) rx_frames_taken++;
      if (rx_valid === 1'b1 && current_item >= 0 && (int'(records[1 + current_item][95:88]) & FLAG_RX_WINDOW) != 0) begin
        window_valid_cycles++;
        if (rx_ready === 1'b1) window_taken_cycles++;
      end

      // GENERATOR RESET: RX_READY BACK WITHIN 300 PORT CYCLES OF IDLE TX
      if (gen_flush_pending) begin
        if (rx_ready === 1'b1) gen_flush_pending = 1'b0;
        else if (gen_flush_idle_cycles > 300) begin
          fail("rx_ready still low 300 idle port cycles after gen_rst_n rose");
          gen_flush_pending = 1'b0;
        end
      end
    end
  end

  // RX DRIVER

  function automatic int rx_beat_count(logic [127:0] record);
    int length = int'(record[119:104]);
    int keep_style = int'(record[87:80]);
    if (keep_style == KEEP_EMPTY_LAST || keep_style == KEEP_ALL_BUT_FIRST) return length / 64 + 1;
    return (length == 0) ? 1 : (length + 63) / 64;
  endfunction

  task automatic send_packet(int item, int trigger_kind, int trigger_beats, logic [127:0] reset_item);
    logic [127:0] record = records[1 + item];
    int length = int'(record[119:104]);
    int stream = int'(record[103:96]);
    int flags = int'(record[95:88]);
    int keep_style = int'(record[87:80]);
    int gap = int'(record[79:64]);
    int pointer = int'(record[63:48]);
    int explicit_beats = int'(record[47:40]);
    logic [31:0] payload_seed = record[31:0];
    int beat_count = rx_beat_count(record);
    longint edge_ps;

    current_item = item;
    repeat (gap) begin
      drive_idle();
      gen_drive_point();
    end
    for (int beat = 0; beat < beat_count; beat++) begin
      bit last = (beat == beat_count - 1);
      if ((flags & FLAG_RX_GAPS) != 0 && beat > 0) begin
        while (next_random() % 4 == 0) begin
          drive_idle();
          gen_drive_point();
        end
      end
      rx_valid = 1'b1;
      rx_data = (beat < explicit_beats) ? beats[pointer + beat] : payload_beat(payload_seed, beat);
      rx_last = last;
      rx_stream = (beat == 0) ? 8'(stream) : 8'(next_random());
      if (last) rx_keep = last_keep(length - 64 * beat, keep_style);
      else rx_keep = ((flags & FLAG_KEEP_JUNK) != 0) ? {next_random(), next_random()} : '1;

      // A generator reset cuts the frame with this beat on the bus.
      if (trigger_kind == TRIGGER_RX_BEATS && beat == trigger_beats && int'(reset_item[127:120]) == GEN_RESET) begin
        gen_reset_pulse(int'(reset_item[79:64]), int'(reset_item[95:80]), int'(reset_item[63:48]), 1'b1);
        return;
      end

      wait_taken(edge_ps);
      if (beat == 0 && (flags & FLAG_BACK_TO_BACK) != 0) check_back_to_back(item, edge_ps);
      item_started[item] = 1'b1;
      if (port_flush_pending && item_expected[item] >= 0) expected_droppable[item_expected[item]] = 1'b1;
      if (last) begin
        item_last_ps[item] = edge_ps;
        item_done[item] = 1'b1;
        if (verbose) $display("INFO %0d ps item %0d taken", edge_ps, item);
      end
      if (trigger_kind == TRIGGER_RX_BEATS && beat + 1 == trigger_beats && int'(reset_item[127:120]) == PORT_RESET) begin
        fork
          port_reset_item(reset_item);
        join_none
      end
    end
    drive_idle();
  endtask

  // A flagged item tests an order that holds only at one cycle's distance from the previous packet, so the case
  // counts only when nothing came between them on rx.
  function automatic void check_back_to_back(int item, longint edge_ps);
    longint cycles;
    if (item == 0 || int'(records[item][127:120]) != PACKET || !item_done[item - 1]) begin
      fail($sformatf("item %0d is flagged back to back, and item %0d is not a packet taken whole", item, item - 1));
      return;
    end
    cycles = (edge_ps - item_last_ps[item - 1] + gen_period_ps / 2) / gen_period_ps;
    if (cycles != 1)
      fail($sformatf("item %0d: first beat taken %0d gen_clk cycles after the last beat of item %0d, not 1",
                     item, cycles, item - 1));
  endfunction

  task automatic run_reset(logic [127:0] record);
    int kind = int'(record[127:120]);
    int trigger = int'(record[119:112]);
    int count = int'(record[111:96]);
    int hold = int'(record[95:80]);
    int assert_ps = int'(record[79:64]);
    int release_ps = int'(record[63:48]);
    int delay = int'(record[47:32]);
    int waited = 0;
    case (trigger)
      TRIGGER_TX_BEATS: begin
        tx_trigger_beats = count;
        tx_trigger_frame_beats = 0;
        tx_trigger_frame_started = 1'b0;
        tx_trigger_fired = 1'b0;
        tx_trigger_armed = 1'b1;
        while (!tx_trigger_fired && waited < 20000) begin
          @(port_sample);
          #0.001;
          waited++;
        end
      end
      TRIGGER_TX_PAUSED: begin
        while (!pause_active && waited < 20000) begin
          @(posedge port_clk);
          waited++;
        end
        repeat (delay) @(posedge gen_clk);
      end
      TRIGGER_NOW: repeat (delay) @(posedge gen_clk);
      default: fail($sformatf("item %0d has unknown reset trigger %0d", current_item, trigger));
    endcase
    if (waited >= 20000) fail($sformatf("item %0d: the tx event that starts the reset never came", current_item));
    if (kind == GEN_RESET) gen_reset_pulse(assert_ps, hold, release_ps, 1'b0);
    else port_reset_item(record);
    if (kind == PORT_RESET) gen_drive_point();
  endtask

  // All frames before the item are out, dropped, or may be dropped and nothing is coming.
  task automatic wait_drained(int item);
    int quiet = 0;
    forever begin
      int index;
      bit only_optional = 1'b1;
      @(posedge port_clk);
      for (index = next_expected; index < expected_before[item]; index++) begin
        if (!expected_absent[index] && !expected_droppable[index]) only_optional = 1'b0;
      end
      if (next_expected >= expected_before[item]) break;
      quiet = (tx_valid === 1'b1 || frame_open) ? 0 : quiet + 1;
      if (only_optional && quiet > 400) break;
    end
    gen_drive_point();
  endtask

  task automatic run_wait(int item);
    logic [127:0] record = records[1 + item];
    int idle = int'(record[111:96]);
    int phase_bin = int'(record[95:88]);
    int bin_count = int'(record[87:80]);
    wait_drained(item);
    repeat (idle) gen_drive_point();
    if (phase_bin != 255 && item + 1 < item_count) begin
      // Start when the edge that will write the next frame's last beat into the buffer falls in the wanted
      // phase bin.
      logic [127:0] next = records[2 + item];
      int next_beats = (int'(next[119:104]) + 63) / 64;
      for (int tries = 0; tries < 400; tries++) begin
        longint edge_ps = write_edge_ps(now_ps() - longint'(gen_drive_ns * 1000.0) + gen_period_ps * next_beats);
        longint phase = (edge_ps - port_first_edge_ps) % PORT_PERIOD_PS;
        if (phase < 0) phase += PORT_PERIOD_PS;
        if (int'(phase * bin_count / PORT_PERIOD_PS) == phase_bin) break;
        gen_drive_point();
      end
    end
  endtask

  task automatic run_mac(logic [127:0] record);
    int mode = int'(record[119:112]);
    if (verbose) $display("INFO %0d ps MAC mode %0d", now_ps(), mode);
    if (mode == MAC_PAUSE) begin
      pause_after_beats = int'(record[103:88]);
      pause_cycles = int'(record[87:72]);
      pause_frame_beats = 0;
      pause_frame_started = 1'b0;
      pause_frames_min = int'(record[71:56]);
      if (pause_after_beats == 0) pause_started();
      else pause_armed = 1'b1;
    end else begin
      mac_mode = mode;
      mac_ready_per_256 = int'(record[111:104]);
      line_credit = 0;
      if (mode == MAC_LINE_RATE) starve_bound = (latency_worst[0] > 0) ? latency_worst[0] + 1 : 40;
    end
  endtask

  initial begin : rx_driver
    int item;
    wait (init_done);
    gen_drive_point();
    item = 0;
    while (item < item_count) begin
      automatic logic [127:0] record = records[1 + item];
      case (int'(record[127:120]))
        PACKET: send_packet(item, -1, 0, '0);
        GEN_RESET, PORT_RESET: begin
          current_item = item;
          if (int'(record[119:112]) == TRIGGER_RX_BEATS) begin
            send_packet(item + 1, TRIGGER_RX_BEATS, int'(record[111:96]), record);
            item++;
          end else begin
            run_reset(record);
          end
        end
        MAC: run_mac(record);
        WAIT: run_wait(item);
        default: fail($sformatf("item %0d has unknown kind %0d", item, record[127:120]));
      endcase
      item++;
    end
    drive_idle();
    items_done = 1'b1;
  end

  // WATCHDOG
  initial begin : watchdog
    wait (init_done);
    forever begin
      #1000;
      if (now_ps() - last_progress_ps > 40_000_000) begin
        fail($sformatf("no transfer on rx or tx for 40 us: item %0d, rx_valid %b, rx_ready %b, tx_valid %b, tx_ready %b, tx frame open %b",
                       current_item, rx_valid, rx_ready, tx_valid, tx_ready, frame_open));
        finish_run();
      end
      if (now_ps() > 400_000_000) begin
        fail("run longer than 400 us");
        finish_run();
      end
    end
  end

  // END OF RUN

  function automatic void finish_run();
    int missing = 0;
    for (int index = 0; index < expected_count; index++) begin
      if (!expected_seen[index] && !expected_absent[index] && !expected_droppable[index]) begin
        if (missing < 5) begin
          fail($sformatf("expected frame %0d (item %0d) never came out", index,
                         int'(records[1 + item_count + index][111:96])));
        end
        missing++;
      end
    end
    if (missing > 5) fail($sformatf("%0d expected frames missing in all", missing));
    $display("INFO test=%s frames out %0d, cut %0d, expected %0d, frames with a gap %0d, gen_clk cycles %0d",
             test_name, frames_out, frames_cut, expected_count, gaps_in_frames, gen_cycles);
    $display("FIGURE cycles %0d", gen_cycles);
    check_gen_resets();
    $display("INFO rx beats taken %0d in %0d cycles with rx_valid high", rx_taken_cycles, rx_valid_cycles);
    if (test_name == "workload")
      $display("FIGURE rx_beats_per_kcycle %0d", (rx_valid_cycles > 0) ? rx_taken_cycles * 1000 / rx_valid_cycles : 0);
    if (test_name == "throughput") begin
      longint per_kcycle = (window_valid_cycles > 0) ? window_taken_cycles * 1000 / window_valid_cycles : 0;
      $display("INFO jumbo mix: rx beats taken %0d in %0d cycles with rx_valid high", window_taken_cycles,
               window_valid_cycles);
      $display("FIGURE jumbo_mix_beats_per_kcycle %0d", per_kcycle);
      if (per_kcycle < JUMBO_MIX_GOAL_PER_KCYCLE)
        fail($sformatf("%0d beats taken on rx per 1,000 cycles with rx_valid high, fewer than %0d", per_kcycle,
                       JUMBO_MIX_GOAL_PER_KCYCLE));
    end
    for (int group = 0; group < 2; group++) begin
      int phases = 0;
      int limit = LATENCY_LIMIT;
      string kind = "";
      if (group == 1) begin
        limit = LATENCY_LIMIT_DELETE;
        kind = " with a delete in beat 0";
      end
      for (int bin = 0; bin < 16; bin++) phases += latency_phase_seen[group][bin];
      if (latency_count[group] > 0) begin
        $display("INFO first-beat latency%s: %0d to %0d port cycles after the buffer write of the last beat, %0d frames, %0d of 16 phase bins",
                 kind, latency_best[group], latency_worst[group], latency_count[group], phases);
      end
      if (test_name == "latency" && phases < 16)
        fail($sformatf("first-beat latency%s seen in %0d of 16 phase bins", kind, phases));
      if (test_name == "latency" && latency_worst[group] > limit)
        fail($sformatf("first-beat latency%s is %0d port cycles, more than %0d", kind, latency_worst[group], limit));
    end
    if (test_name == "latency") begin
      $display("FIGURE egress_latency_cycles %0d",
               (latency_worst[1] > latency_worst[0]) ? latency_worst[1] : latency_worst[0]);
    end
    if ((test_name == "linerate" || test_name == "throughput") && line_last_start_ps > line_first_ps
        && line_first_ps >= 0) begin
      // Bytes on the wire over what 50 GB/s carries in the same time, first frame to the start of the last.
      longint permille = line_bytes_before_last * 1000 * 1000 / (50 * (line_last_start_ps - line_first_ps));
      $display("INFO starvation bound %0d port cycles", starve_bound);
      $display("FIGURE line_rate_permille %0d", permille);
      if (permille < LINE_RATE_GOAL_PERMILLE)
        fail($sformatf("line rate %0d permille, less than %0d", permille, LINE_RATE_GOAL_PERMILLE));
    end else if (test_name == "linerate" || test_name == "throughput") begin
      fail("no line-rate window: fewer than two line-rate frames came out");
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    if (gen_reset_violations > 0) $error("%0d generator reset outcomes differ from the interface notes", gen_reset_violations);
    $finish;
  endfunction

  function automatic void check_gen_resets();
    int paused = 0;
    for (int reset = 0; reset < gen_resets && reset < GEN_RESETS; reset++) begin
      string paused_note = "";
      string dropped_note = "";
      if (gen_reset_paused[reset]) paused_note = " in the paused case";
      if (gen_reset_dropped[reset] >= 0)
        dropped_note = $sformatf(", first dropped expected frame %0d", gen_reset_dropped[reset]);
      $display("INFO generator reset %0d at %0d ps: %0d frames kept%s%s", reset, gen_reset_ps[reset],
               gen_reset_kept[reset], paused_note, dropped_note);
      if (gen_reset_kept[reset] > kept_most) kept_most = gen_reset_kept[reset];
      if (gen_reset_kept[reset] > GEN_RESET_KEPT_LIMIT)
        gen_reset_violation($sformatf("generator reset %0d kept %0d frames, more than %0d", reset,
                                      gen_reset_kept[reset], GEN_RESET_KEPT_LIMIT));
      if (gen_reset_paused[reset]) begin
        paused++;
        if (gen_reset_kept[reset] < GEN_RESET_KEPT_PAUSED)
          gen_reset_violation($sformatf("generator reset %0d kept %0d frames in the paused case, fewer than %0d", reset,
                                        gen_reset_kept[reset], GEN_RESET_KEPT_PAUSED));
      end
    end
    if (gen_resets > 0)
      $display("INFO frames taken before a generator reset that started on tx after it: %0d, at most %0d for one reset, %0d resets in the paused case",
               kept_after_gen_reset, kept_most, paused);
    if (test_name == "gen_reset" && vector_source == "deep" && paused == 0)
      gen_reset_violation("no generator reset in the paused case, so its least count went unchecked");
  endfunction

  // MAIN
  initial begin : main
    bit header_ok;
    string vector_base;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("port_phase_ps=%d", port_phase_ps));
    void'($value$plusargs("period_ns=%f", gen_period_ns));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("vectors=%s", vector_source));
    verbose = $test$plusargs("verbose");
    random_state = 32'h2545F491 ^ (seed * 32'h9E3779B1);
    mac_random_state = 32'h6C078965 ^ (seed * 32'h85EBCA6B);
    if (random_state == 0) random_state = 1;
    if (mac_random_state == 0) mac_random_state = 1;
    gen_drive_ns = gen_period_ns * 0.3;

    // VECTORS
    for (int index = 0; index < RECORDS; index++) records[index] = '0;
    vector_base = {vector_source, "/vectors/", test_name};
    $readmemh({vector_base, ".rec.hex"}, records);
    $readmemh({vector_base, ".beat.hex"}, beats);
    header_ok = (records[0][127:96] == 32'h46490001);
    item_count = int'(records[0][95:80]);
    expected_count = int'(records[0][79:64]);
    if (!header_ok || item_count == 0 || 1 + item_count + expected_count > RECORDS) begin
      $display("BENCH FAIL test=%s: no usable vectors at %s", test_name, vector_base);
      $finish;
    end
    for (int bin = 0; bin < 16; bin++) begin
      latency_phase_seen[0][bin] = 1'b0;
      latency_phase_seen[1][bin] = 1'b0;
    end
    for (int index = 0; index < RECORDS; index++) begin
      item_expected[index] = -1;
      item_started[index] = 1'b0;
      item_done[index] = 1'b0;
      expected_absent[index] = 1'b0;
      expected_droppable[index] = 1'b0;
      expected_seen[index] = 1'b0;
      first_gen_reset[index] = 0;
      last_gen_reset[index] = 0;
    end
    for (int index = 0; index < expected_count; index++) begin
      item_expected[int'(records[1 + item_count + index][111:96])] = index;
    end
    begin
      automatic int count = 0;
      for (int index = 0; index < item_count; index++) begin
        expected_before[index] = count;
        if (item_expected[index] >= 0) count = item_expected[index] + 1;
      end
    end
    $display("INFO test=%s: %0d items, %0d frames expected, gen_clk %0.3f ns, port_clk %0d ps, phase %0d ps",
             test_name, item_count, expected_count, gen_period_ns, PORT_PERIOD_PS, port_phase_ps);

    // POWER-UP RESET
    // Both resets are held together for 16 cycles of the slower clock and released between edges.
    gen_period_ps = longint'(gen_period_ns * 1000.0);
    port_first_edge_ps = port_phase_ps + PORT_PERIOD_PS - PORT_HIGH_PS;
    drive_idle();
    repeat (16) @(posedge gen_clk);
    #(gen_period_ns * 0.45);
    gen_rst_n = 1'b1;
    @(posedge port_clk);
    #0.45;
    port_rst_n = 1'b1;
    repeat (4) @(posedge gen_clk);
    last_progress_ps = now_ps();
    init_done = 1'b1;

    wait (items_done);
    forever begin
      automatic bit outstanding = 1'b0;
      @(posedge port_clk);
      for (int index = next_expected; index < expected_count; index++) begin
        if (!expected_seen[index] && !expected_absent[index] && !expected_droppable[index]) outstanding = 1'b1;
      end
      if (!outstanding && !frame_open) break;
    end
    repeat (300) @(posedge port_clk);
    finish_run();
  end

endmodule

// Unit testbench of the egress chain against a behavioral buffer and descriptor FIFO.
// Run from the repository root:
//   $ verilator --binary --timing -Wno-fatal --timescale 1ps/1ps --top-module egress_chain_tb \
//       -f tests/unit/egress_chain.f --Mdir build/egress_chain && build/egress_chain/Vegress_chain_tb +seed=1
`timescale 1ps/1ps

module egress_chain_tb;
  import fi_pkg::*;
  import egress_pkg::*;

  localparam int PERIOD = 941;
  localparam int DESCRIPTOR_DELAY = 3;      // cycles from the last write to desc_valid

  // CLOCK AND RESETS
  logic clk = 1'b0;
  logic rst_n;
  logic pointer_rst_n = 1'b0;
  logic port_rst_n_pin = 1'b0;
  logic scan_enable = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  reset_sync u_port_reset (
    .clk       (clk),
    .rst_n_in  (port_rst_n_pin),
    .scan_mode (1'b0),
    .rst_n_out (rst_n)
  );

  // The top gates tx_valid with the pin and with the synchronized reset, so that a short
  // pulse cannot reopen the link before the chain has been reset.
  logic port_link_enable;

  assign port_link_enable = port_rst_n_pin && rst_n;

  // CHAIN
  logic                           desc_valid;
  descriptor_t                    desc_data;
  logic                           desc_pop;
  logic                           buffer_read_enable;
  logic [7:0]                     buffer_read_address;
  logic [BEAT_BITS-1:0]           buffer_read_data;
  logic [8:0]                     buffer_read_pointer;
  logic                           flush_request = 1'b0;
  logic [8:0]                     flush_write_address = '0;
  logic                           flush_acknowledge;
  logic                           beat_available;
  logic [BEAT_BITS-1:0]           beat_data;
  logic                           beat_pop;
  logic [1:0]                     beat_index;
  logic                           frame_valid;
  frame_params_t                  frame_params;
  logic                           frame_pop;
  logic                           writes_valid;
  field_write_t [WRITE_SLOTS-1:0] writes;
  logic                           writes_single;
  logic                           writes_pop;
  logic [BEAT_BITS-1:0]           window_beat;
  logic                           advance;
  logic                           aligned_valid;
  logic [BEAT_BITS-1:0]           aligned_data;
  logic [6:0]                     aligned_bytes;
  logic                           aligned_last;
  logic                           tx_valid;
  logic [BEAT_BITS-1:0]           tx_data;
  logic [BEAT_BYTES-1:0]          tx_keep;
  logic                           tx_last;
  logic                           tx_ready = 1'b0;

  egress_reader u_egress_reader (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pointer_rst_n       (pointer_rst_n),
    .scan_enable         (scan_enable),
    .desc_valid          (desc_valid),
    .desc_data           (desc_data),
    .desc_pop            (desc_pop),
    .buffer_read_enable  (buffer_read_enable),
    .buffer_read_address (buffer_read_address),
    .buffer_read_data    (buffer_read_data),
    .buffer_read_pointer (buffer_read_pointer),
    .flush_request       (flush_request),
    .flush_write_address (flush_write_address),
    .flush_acknowledge   (flush_acknowledge),
    .beat_available      (beat_available),
    .beat_data           (beat_data),
    .beat_pop            (beat_pop),
    .frame_valid         (frame_valid),
    .frame_params        (frame_params),
    .frame_pop           (frame_pop),
    .writes_valid        (writes_valid),
    .writes              (writes),
    .writes_single       (writes_single),
    .writes_pop          (writes_pop)
  );

  rewrite_unit u_rewrite_unit (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (scan_enable),
    .advance       (advance),
    .beat_load     (beat_pop),
    .beat_index    (beat_index),
    .beat_data     (beat_data),
    .writes        (writes),
    .writes_single (writes_single),
    .writes_pop    (writes_pop),
    .window_beat   (window_beat)
  );

  realigner u_realigner (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_enable    (scan_enable),
    .advance        (advance),
    .frame_valid    (frame_valid),
    .frame_params   (frame_params),
    .frame_pop      (frame_pop),
    .beat_available (beat_available),
    .beat_pop       (beat_pop),
    .beat_index     (beat_index),
    .window_beat    (window_beat),
    .out_valid      (aligned_valid),
    .out_data       (aligned_data),
    .out_bytes      (aligned_bytes),
    .out_last       (aligned_last)
  );

  tx_port u_tx_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_enable    (scan_enable),
    .port_rst_n_pin (port_link_enable),
    .in_valid       (aligned_valid),
    .in_data        (aligned_data),
    .in_bytes       (aligned_bytes),
    .in_last        (aligned_last),
    .ready          (advance),
    .tx_valid       (tx_valid),
    .tx_data        (tx_data),
    .tx_keep        (tx_keep),
    .tx_last        (tx_last),
    .tx_ready       (tx_ready)
  );

  // FRAMES
  class frame_item;
    int            id;
    byte unsigned  received[$];
    byte unsigned  expected[$];
    descriptor_t   descriptor;
    int            popped_cycle;
  endclass

  int cycle = 0;
  int errors = 0;
  int next_id = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Writes and realignment as the interface specification defines them.
  function automatic void compute_expected(frame_item frame);
    byte unsigned edited[$];
    field_write_t [WRITE_SLOTS-1:0] writes_applied;
    realign_t realign;
    int length;
    int position;
    int count;

    edited = frame.received;
    length = frame.received.size();
    writes_applied = frame.descriptor.edit.writes;
    for (int slot = 0; slot < WRITE_SLOTS; slot++) begin
      int offset;
      offset = int'(writes_applied[slot].offset);
      if (writes_applied[slot].valid) begin
        if (writes_applied[slot].byte_enable[1] && offset < length) edited[offset] = writes_applied[slot].value[15:8];
        if (writes_applied[slot].byte_enable[0] && offset + 1 < length) edited[offset + 1] = writes_applied[slot].value[7:0];
      end
    end

    realign = frame.descriptor.edit.realign;
    position = int'(realign.position);
    count = int'(realign.count);
    frame.expected.delete();
    case (realign.op)
      REALIGN_INSERT: begin
        for (int index = 0; index < position; index++) frame.expected.push_back(edited[index]);
        for (int index = 0; index < count; index++) frame.expected.push_back(8'd0);
        for (int index = position; index < length; index++) frame.expected.push_back(edited[index]);
      end
      REALIGN_DELETE: begin
        for (int index = 0; index < position; index++) frame.expected.push_back(edited[index]);
        for (int index = position + count; index < length; index++) frame.expected.push_back(edited[index]);
      end
      REALIGN_TRUNCATE: begin
        for (int index = 0; index < int'(realign.length); index++) frame.expected.push_back(edited[index]);
      end
      REALIGN_PAD: begin
        frame.expected = edited;
        while (frame.expected.size() < int'(realign.length)) frame.expected.push_back(8'd0);
      end
      default: begin
        frame.expected = edited;
      end
    endcase
  endfunction

  // KINDS OF EDIT
  typedef enum int {
    MIXED,        // any operation, random writes
    SHRINKING,    // no operation, delete or truncate
    DELETING,     // delete that keeps the beat count
    SHORT_DELETE, // 96-byte frames, 10 bytes deleted at byte 14
    LATE_DELETE,  // delete at byte 64 or later, often across a beat boundary or of 64 bytes
    GROWING,      // insert that adds an output beat
    PLAIN         // no edit at all
  } workload_t;

  function automatic int random_length(int limit);
    int choice;
    choice = $urandom_range(0, 9);
    if (choice < 5) return $urandom_range(1, 200);
    if (choice < 8) return $urandom_range(1, 700);
    return $urandom_range(1, limit);
  endfunction

  function automatic frame_item make_frame(workload_t workload, int length_limit);
    frame_item frame;
    int length;
    int beats;
    realign_t realign;
    int operation;

    frame = new();
    frame.id = next_id++;
    length = (workload == SHORT_DELETE) ? 96 : random_length(length_limit);
    if (workload == DELETING) begin
      // Long enough that a delete near the start cannot remove a whole beat.
      beats = $urandom_range(2, 6);
      length = 64 * (beats - 1) + $urandom_range(40, 64);
    end
    if (workload == LATE_DELETE) begin
      beats = $urandom_range(2, 8);
      length = 64 * (beats - 1) + $urandom_range((beats == 2) ? 2 : 1, 64);
    end
    for (int index = 0; index < length; index++) frame.received.push_back(8'($urandom));
    beats = (length + 63) / 64;

    frame.descriptor = '0;
    frame.descriptor.beats = 8'(beats);
    frame.descriptor.last_bytes = 6'(length % 64);

    if (workload == MIXED || workload == SHRINKING) begin
      for (int slot = 0; slot < WRITE_SLOTS; slot++) begin
        if ($urandom_range(0, 2) == 0 && length >= 2) begin
          int limit;
          limit = (length < 128) ? length : 128;
          frame.descriptor.edit.writes[slot].valid = 1'b1;
          frame.descriptor.edit.writes[slot].offset = 7'(2 * $urandom_range(0, (limit - 2) / 2));
          frame.descriptor.edit.writes[slot].byte_enable = 2'($urandom_range(1, 3));
          frame.descriptor.edit.writes[slot].value = 16'($urandom);
        end
      end
    end

    realign = '0;
    realign.op = REALIGN_NONE;
    operation = $urandom_range(0, 4);
    case (workload)
      MIXED: ;
      SHRINKING: operation = (operation < 2) ? 0 : (operation < 4) ? 2 : 3;
      DELETING: operation = 2;
      SHORT_DELETE: operation = 5;
      LATE_DELETE: operation = 6;
      GROWING: operation = 7;
      default: operation = 0;
    endcase
    case (operation)
      1: begin
        realign.op = REALIGN_INSERT;
        realign.position = 8'($urandom_range(0, (length < 255) ? length : 255));
        realign.count = 7'($urandom_range(1, 64));
      end
      2: begin
        if (length >= 2) begin
          int position;
          int limit;
          limit = (workload == DELETING) ? 30 : 255;
          position = $urandom_range(0, ((length - 1) < limit) ? length - 1 : limit);
          if (position == 0) position = 1;
          realign.op = REALIGN_DELETE;
          realign.position = 8'(position);
          realign.count = 7'($urandom_range(1, (workload == DELETING) ? 8 : 64));
          if (int'(realign.position) + int'(realign.count) > length) begin
            realign.count = 7'(length - int'(realign.position));
          end
        end
      end
      3: begin
        if (length >= 2) begin
          realign.op = REALIGN_TRUNCATE;
          realign.length = 14'($urandom_range(1, length - 1));
        end
      end
      4: begin
        if (length < MAX_FRAME_BYTES) begin
          realign.op = REALIGN_PAD;
          if ($urandom_range(0, 7) == 0) begin
            realign.length = 14'(MAX_FRAME_BYTES);
          end else begin
            realign.length = 14'($urandom_range(length + 1, (length + 300 < MAX_FRAME_BYTES) ? length + 300 : MAX_FRAME_BYTES));
          end
        end
      end
      5: begin
        realign.op = REALIGN_DELETE;
        realign.position = 8'd14;
        realign.count = 7'd10;
      end
      6: begin
        int position;
        int count;
        position = $urandom_range(64, ((length - 1) < 255) ? length - 1 : 255);
        if ($urandom_range(0, 3) == 0) position = 64 * (position / 64);
        case ($urandom_range(0, 3))
          0: count = 64;
          1: count = (position % 64 == 0) ? 64 : $urandom_range(65 - position % 64, 64);
          default: count = $urandom_range(1, 64);
        endcase
        if (position + count > length) count = length - position;
        realign.op = REALIGN_DELETE;
        realign.position = 8'(position);
        realign.count = 7'(count);
      end
      7: begin
        realign.op = REALIGN_INSERT;
        realign.position = 8'($urandom_range(0, (length < 255) ? length : 255));
        realign.count = 7'($urandom_range((length % 64 == 0) ? 1 : 65 - length % 64, 64));
      end
      default: ;
    endcase
    frame.descriptor.edit.realign = realign;
    compute_expected(frame);
    frame.descriptor.edit.out_bytes = 14'(frame.expected.size());
    return frame;
  endfunction

  // FRAME BUFFER MODEL
  logic [BEAT_BITS-1:0] buffer [256];
  logic [BEAT_BITS-1:0] macro_data;

  always @(posedge clk) begin
    macro_data <= buffer_read_enable ? buffer[buffer_read_address] : 'x;
    buffer_read_data <= macro_data;
  end

  // WRITER AND DESCRIPTOR FIFO MODEL
  // Beats are written one per cycle into slots that the read pointer has passed, and the
  // descriptor becomes visible a few cycles after the last beat, as through the synchronizer.
  frame_item pending[$];        // waiting to be written
  frame_item stored[$];         // descriptor pushed, not yet popped
  int        visible_cycle[$];
  frame_item sent[$];           // popped for sending, awaiting output
  logic [8:0] write_pointer = '0;
  int        beat_in_frame = 0;
  logic      writer_enable = 1'b1;
  logic      rst_n_seen = 1'b0;
  logic      hold_descriptors = 1'b0;

  // The FIFO's outputs change just after the edge, as they would behind its registers.
  always @(posedge clk) begin
    #1;
    desc_valid <= (stored.size() != 0) && (visible_cycle[0] <= cycle) && rst_n_seen && !hold_descriptors;
    desc_data <= (stored.size() != 0) ? stored[0].descriptor : '0;
  end


  logic burst_writes = 1'b0;      // whole frames in one cycle, so that the reader never waits

  always @(posedge clk) begin
    if (pending.size() != 0 && writer_enable && stored.size() < DESCRIPTOR_ENTRIES) begin
      frame_item frame;
      int beats;
      int first;
      int last;
      frame = pending[0];
      beats = int'(frame.descriptor.beats);
      first = beat_in_frame;
      last = burst_writes ? beats - 1 : beat_in_frame;
      if (int'(9'(write_pointer - buffer_read_pointer)) + (last - first + 1) <= 256) begin
        if (first == 0) frame.descriptor.start = write_pointer[7:0];
        for (int beat_number = first; beat_number <= last; beat_number++) begin
          logic [BEAT_BITS-1:0] beat;
          logic [7:0] slot;
          for (int lane = 0; lane < BEAT_BYTES; lane++) begin
            int index;
            index = 64 * beat_number + lane;
            beat[8 * lane +: 8] = (index < frame.received.size()) ? frame.received[index] : 8'($urandom);
          end
          slot = write_pointer[7:0] + 8'(beat_number - first);
          buffer[slot] <= beat;
        end
        write_pointer <= write_pointer + 9'(last - first + 1);
        if (last + 1 == beats) begin
          beat_in_frame <= 0;
          void'(pending.pop_front());
          stored.push_back(frame);
          visible_cycle.push_back(cycle + DESCRIPTOR_DELAY);
        end else begin
          beat_in_frame <= last + 1;
        end
      end
    end
  end

  // DESCRIPTOR POPS
  logic [8:0] last_pointer;

  always @(posedge clk) begin
    last_pointer <= buffer_read_pointer;
    if (desc_pop) begin
      if (!desc_valid) fail("desc_pop without desc_valid");
      if (flush_request || flush_acknowledge || u_egress_reader.state != 2'd0) begin
        void'(stored.pop_front());
        void'(visible_cycle.pop_front());
      end else begin
        if (buffer_read_address != stored[0].descriptor.start)
          fail($sformatf("frame %0d read from %0d, stored at %0d", stored[0].id, buffer_read_address, stored[0].descriptor.start));
        stored[0].popped_cycle = cycle;
        sent.push_back(stored[0]);
        void'(stored.pop_front());
        void'(visible_cycle.pop_front());
      end
    end
    if (pointer_rst_n && buffer_read_pointer != last_pointer && buffer_read_pointer != last_pointer + 9'd1)
      fail("buffer_read_pointer moved by more than one");
    if (pointer_rst_n && 9'(write_pointer - buffer_read_pointer) > 9'd256)
      fail("buffer_read_pointer passed the write pointer");
  end

  // KNOWN CONTROL OUTPUTS
  always @(posedge clk) begin
    if (rst_n_seen && rst_n) begin
      if ($isunknown({desc_pop, buffer_read_enable, buffer_read_address, buffer_read_pointer, flush_acknowledge}))
        fail("unknown control output towards the buffer or the descriptor FIFO");
      if ($isunknown({tx_valid, tx_keep, tx_last}))
        fail("unknown control output towards the MAC");
    end
  end

  // MAC MODEL AND CHECKER
  int          ready_percent = 100;
  byte unsigned received_bytes[$];
  int          frames_checked = 0;
  int          beats_taken = 0;
  logic        frame_open = 1'b0;       // a beat of the frame has been taken, its last has not
  int          gaps = 0;

  always @(posedge clk) begin
    #1;
    tx_ready <= ($urandom_range(1, 100) <= ready_percent);
  end

  // The MAC cannot take an underrun, so tx_valid must stay high from a frame's first beat to
  // its last whenever tx_ready is high.
  logic in_gap = 1'b0;

  always @(posedge clk) begin
    if (!port_rst_n_pin) begin
      frame_open <= 1'b0;
      in_gap <= 1'b0;
    end else begin
      if (frame_open && tx_ready && !tx_valid) begin
        if (!in_gap) begin
          gaps++;
          fail($sformatf("tx_valid low inside a frame with tx_ready high, after %0d bytes (%0d frames checked)",
                         received_bytes.size(), frames_checked));
        end
        in_gap <= 1'b1;
      end
      if (tx_valid) in_gap <= 1'b0;
      if (tx_valid && tx_ready) frame_open <= !tx_last;
    end
  end

  always @(posedge clk) begin
    if (tx_valid && tx_ready) begin
      int bytes;
      beats_taken++;
      bytes = 0;
      while (bytes < BEAT_BYTES && tx_keep[bytes]) bytes++;
      for (int lane = bytes; lane < BEAT_BYTES; lane++) begin
        if (tx_keep[lane]) fail("tx_keep not contiguous");
        if (tx_data[8 * lane +: 8] != 8'd0) fail($sformatf("byte %0d not enabled but not zero", lane));
      end
      if (!tx_last && bytes != BEAT_BYTES) fail("tx_keep not all ones before the last beat");
      if (bytes == 0) fail("beat without bytes");
      for (int lane = 0; lane < bytes; lane++) received_bytes.push_back(tx_data[8 * lane +: 8]);
      if (tx_last) begin
        frame_item frame;
        if (sent.size() == 0) begin
          fail("frame sent that was never popped");
        end else begin
          frame = sent.pop_front();
          if (received_bytes.size() != frame.expected.size()) begin
            fail($sformatf("frame %0d: %0d bytes, expected %0d (op %0d)", frame.id, received_bytes.size(), frame.expected.size(), frame.descriptor.edit.realign.op));
          end else begin
            for (int index = 0; index < received_bytes.size(); index++) begin
              if (received_bytes[index] != frame.expected[index]) begin
                fail($sformatf("frame %0d byte %0d: %02x, expected %02x (op %0d position %0d count %0d length %0d)",
                               frame.id, index, received_bytes[index], frame.expected[index],
                               frame.descriptor.edit.realign.op, frame.descriptor.edit.realign.position,
                               frame.descriptor.edit.realign.count, frame.received.size()));
                break;
              end
            end
          end
          frames_checked++;
        end
        received_bytes.delete();
      end
    end
  end

  // HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Steps past the next edge, after every register and model has moved.
  task automatic step();
    @(posedge clk);
    #2;
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while ((pending.size() != 0 || stored.size() != 0 || sent.size() != 0) && waited < limit) begin
      step();
      waited++;
    end
    if (waited >= limit) fail($sformatf("not idle after %0d cycles: %0d pending, %0d stored, %0d sent", limit, pending.size(), stored.size(), sent.size()));
    wait_cycles(20);
  endtask

  task automatic queue_frames(workload_t workload, int count, int length_limit);
    for (int index = 0; index < count; index++) pending.push_back(make_frame(workload, length_limit));
  endtask

  // Measures cycles from the first beat taken to the last while the buffer stays full.
  task automatic run_stored(workload_t workload, int count, string name);
    int start_cycle;
    int beats_before;
    int output_beats;
    int input_beats;
    int cycles;
    ready_percent = 100;
    output_beats = 0;
    input_beats = 0;
    for (int index = 0; index < count; index++) begin
      frame_item frame;
      frame = make_frame(workload, 600);
      pending.push_back(frame);
      output_beats += (frame.expected.size() + 63) / 64;
      input_beats += int'(frame.descriptor.beats);
    end
    burst_writes = 1'b1;
    hold_descriptors = 1'b1;
    while (stored.size() < DESCRIPTOR_ENTRIES && pending.size() != 0) step();
    beats_before = beats_taken;
    hold_descriptors = 1'b0;
    while (beats_taken == beats_before) step();
    start_cycle = cycle;
    while (beats_taken - beats_before < output_beats) step();
    cycles = cycle - start_cycle + 1;
    $display("%s: %0d frames, %0d input beats, %0d output beats, %0d cycles", name, count, input_beats, output_beats, cycles);
    if (cycles > ((output_beats > input_beats) ? output_beats : input_beats))
      fail($sformatf("%s: %0d cycles for %0d input and %0d output beats", name, cycles, input_beats, output_beats));
    burst_writes = 1'b0;
    wait_idle(5000);
  endtask

  task automatic measure_latency(workload_t workload, int expected, string name);
    frame_item frame;
    int visible;
    int rise;
    ready_percent = 100;
    frame = make_frame(workload, 60);
    if (workload == DELETING) begin
      frame.descriptor.edit.realign.position = 8'd20;
      compute_expected(frame);
      frame.descriptor.edit.out_bytes = 14'(frame.expected.size());
    end
    pending.push_back(frame);
    do step(); while (!desc_valid);
    visible = cycle;
    do step(); while (!tx_valid);
    rise = cycle;
    $display("%s: tx_valid %0d edges after desc_valid rose", name, rise - visible);
    if (rise - visible != expected) fail($sformatf("%s: latency %0d, expected %0d", name, rise - visible, expected));
    wait_idle(2000);
  endtask

  // Frames one at a time, each starting with the chain empty.
  task automatic run_isolated(workload_t workload, int count, string name);
    int checked_before;
    checked_before = frames_checked;
    for (int index = 0; index < count; index++) begin
      pending.push_back(make_frame(workload, 600));
      wait_idle(2000);
    end
    $display("%s: %0d frames checked, %0d gaps in all so far", name, frames_checked - checked_before, gaps);
  endtask

  // Flush with frames in every state: sent, popped, stored and still being written.
  task automatic run_flush();
    int sent_before;
    ready_percent = 15;
    queue_frames(MIXED, 40, 2000);
    wait_cycles(300);
    writer_enable = 1'b0;
    // The generator side stops on a frame boundary; its committed pointer is the flush target.
    while (beat_in_frame != 0) begin
      writer_enable = 1'b1;
      @(posedge clk);
      writer_enable = 1'b0;
    end
    @(posedge clk);
    flush_write_address <= write_pointer;
    flush_request <= 1'b1;
    sent_before = sent.size();
    while (!flush_acknowledge) @(posedge clk);
    if (buffer_read_pointer != flush_write_address) fail("flush acknowledged before the pointer reached the write address");
    if (stored.size() != 0) fail("flush acknowledged with descriptors left");
    wait_cycles(3);
    flush_request <= 1'b0;
    while (flush_acknowledge) @(posedge clk);
    pending.delete();
    ready_percent = 60;
    $display("flush: %0d frames were sending, %0d frames checked so far", sent_before, frames_checked);
    writer_enable = 1'b1;
    queue_frames(MIXED, 20, 2000);
    wait_idle(40000);
  endtask

  // Port reset in mid-traffic, followed by the flush that the generator side requests.
  task automatic run_port_reset();
    ready_percent = 80;
    queue_frames(MIXED, 40, 2000);
    wait_cycles(400);
    writer_enable = 1'b0;
    while (beat_in_frame != 0) begin
      writer_enable = 1'b1;
      @(posedge clk);
      writer_enable = 1'b0;
    end
    #(PERIOD / 3);
    port_rst_n_pin = 1'b0;
    #1;
    if (tx_valid) fail("tx_valid high after port_rst_n fell");
    @(posedge clk);
    @(posedge clk);
    flush_request <= 1'b1;
    flush_write_address <= write_pointer;
    wait_cycles(6);
    // Everything not yet sent is dropped, including the frame that was cut.
    sent.delete();
    received_bytes.delete();
    port_rst_n_pin = 1'b1;
    while (!flush_acknowledge) @(posedge clk);
    if (buffer_read_pointer != flush_write_address) fail("flush after reset ended off the write address");
    pending.delete();
    flush_request <= 1'b0;
    while (flush_acknowledge) @(posedge clk);
    // A descriptor visible in the first cycle of normal operation.
    writer_enable = 1'b1;
    queue_frames(MIXED, 20, 2000);
    wait_idle(40000);
  endtask

  // A port reset of two and a half cycles ends before the synchronized reset has cleared the
  // chain. The flush follows once the port side runs again, as the generator side requests it.
  task automatic run_short_port_reset();
    int waited;
    ready_percent = 30;
    queue_frames(MIXED, 40, 2000);
    wait_cycles(300);
    writer_enable = 1'b0;
    while (beat_in_frame != 0) begin
      writer_enable = 1'b1;
      @(posedge clk);
      writer_enable = 1'b0;
    end
    ready_percent = 100;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!(frame_open && tx_valid) && waited < 20000);
    if (waited >= 20000) fail("no frame under way for the short port reset");
    #(PERIOD / 5);
    hold_descriptors = 1'b1;
    port_rst_n_pin = 1'b0;
    #1;
    if (tx_valid) fail("tx_valid high after port_rst_n fell");
    @(posedge clk);
    @(posedge clk);
    #(PERIOD * 2 / 3);
    port_rst_n_pin = 1'b1;
    // Frames popped before the reset took hold are dropped with the one that was cut.
    sent.delete();
    received_bytes.delete();
    wait_cycles(4);
    if (!rst_n) fail("port logic still in reset 4 cycles after port_rst_n rose");
    flush_write_address <= write_pointer;
    flush_request <= 1'b1;
    hold_descriptors = 1'b0;
    while (!flush_acknowledge) @(posedge clk);
    if (buffer_read_pointer != flush_write_address) fail("flush after a short reset ended off the write address");
    pending.delete();
    flush_request <= 1'b0;
    while (flush_acknowledge) @(posedge clk);
    writer_enable = 1'b1;
    queue_frames(MIXED, 20, 2000);
    wait_idle(40000);
  endtask

  // SEQUENCE
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    wait_cycles(10);
    pointer_rst_n <= 1'b1;
    port_rst_n_pin = 1'b1;
    wait_cycles(2);
    rst_n_seen <= 1'b1;
    wait_cycles(5);

    measure_latency(PLAIN, 7, "latency without delete");
    measure_latency(DELETING, 8, "latency with a delete in beat 0");
    measure_latency(LATE_DELETE, 8, "latency with a delete past beat 0");

    run_isolated(LATE_DELETE, 100, "deletes past beat 0, one at a time");
    run_isolated(GROWING, 100, "inserts that add a beat, one at a time");
    ready_percent = 100;
    queue_frames(LATE_DELETE, 200, 600);
    queue_frames(GROWING, 200, 600);
    queue_frames(MIXED, 200, 600);
    wait_idle(200000);
    $display("deletes past beat 0 and growing inserts, queued: %0d frames checked, %0d gaps", frames_checked, gaps);

    ready_percent = 100;
    queue_frames(MIXED, 300, 9216);
    wait_idle(200000);
    $display("mixed, MAC always ready: %0d frames checked", frames_checked);

    ready_percent = 50;
    queue_frames(MIXED, 300, 3000);
    wait_idle(200000);
    $display("mixed, MAC ready half the time: %0d frames checked", frames_checked);

    ready_percent = 5;
    queue_frames(MIXED, 30, 300);
    wait_idle(200000);
    $display("mixed, MAC rarely ready: %0d frames checked", frames_checked);

    run_stored(PLAIN, 60, "throughput, plain frames");
    run_stored(SHRINKING, 60, "throughput, shrinking edits");
    run_stored(DELETING, 60, "throughput, deletes keeping the beat count");
    run_stored(SHORT_DELETE, 60, "throughput, 96-byte frames with a delete");
    run_stored(LATE_DELETE, 60, "throughput, deletes past beat 0");

    run_flush();
    run_port_reset();
    run_short_port_reset();

    $display("%0d frames checked, %0d gaps inside frames, %0d errors", frames_checked, gaps, errors);
    if (errors != 0) $error("egress chain unit test failed");
    $finish;
  end

  initial begin
    #(PERIOD * 3000000);
    $error("time-out");
    $finish;
  end

endmodule

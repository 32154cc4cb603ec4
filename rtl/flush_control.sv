// Reset crossing and the flush handshake that realigns the two sides after a reset of one domain.
module flush_control (
  input  logic       scan_mode,

  // GENERATOR SIDE
  input  logic       gen_clk,
  input  logic       gen_rst_n,                         // the domain's synchronized reset
  input  logic       gen_reset_pin,                     // raw
  output logic       gen_pointer_rst_n,
  input  logic       drained,
  output logic       admit,
  output logic       drain,
  output logic       gen_link_enable,                   // gates rx_ready

  // PORT SIDE
  input  logic       port_clk,
  input  logic       port_rst_n,
  input  logic       port_reset_pin,                    // raw
  output logic       port_pointer_rst_n,
  output logic       port_flush_request,                // synchronized, to the egress reader
  input  logic       port_flush_acknowledge,            // from the egress reader
  output logic       descriptor_hold,
  output logic       port_link_enable                   // gates tx_valid
);

  // LINK GATES
  // The pin stops transfers at once, and its synchronized copy keeps them stopped until the logic has been
  // reset. A reset of two cycles can end before the logic sees it, and the pin alone would then reopen the
  // link for one edge with the old state. Each gate has its own synchronizer, which asserts on the same edge
  // as the domain's, because the domain's reset net is too heavily loaded for the output budgets.
  logic gen_link_open;
  logic port_link_open;

  reset_sync u_gen_link_sync (
    .clk       (gen_clk),
    .rst_n_in  (gen_reset_pin),
    .scan_mode (scan_mode),
    .rst_n_out (gen_link_open)
  );

  reset_sync u_port_link_sync (
    .clk       (port_clk),
    .rst_n_in  (port_reset_pin),
    .scan_mode (scan_mode),
    .rst_n_out (port_link_open)
  );

  assign gen_link_enable = gen_reset_pin & gen_link_open;
  assign port_link_enable = port_reset_pin & port_link_open;

  // OTHER DOMAIN'S RESET
  logic port_alive;                                     // port reset released, as seen by the generator side
  logic gen_alive;                                      // generator reset released, as seen by the port side

  reset_sync u_port_reset_seen (
    .clk       (gen_clk),
    .rst_n_in  (port_reset_pin),
    .scan_mode (scan_mode),
    .rst_n_out (port_alive)
  );

  reset_sync u_gen_reset_seen (
    .clk       (port_clk),
    .rst_n_in  (gen_reset_pin),
    .scan_mode (scan_mode),
    .rst_n_out (gen_alive)
  );

  // Crossing pointers are zeroed only while both domains are in reset.
  assign gen_pointer_rst_n = gen_rst_n | port_alive;
  assign port_pointer_rst_n = port_rst_n | gen_alive;

  // GENERATOR SIDE
  // A generator reset starts in DRAIN, so that its own flush follows the same path as a port reset's.
  typedef enum logic [1:0] {
    DRAIN   = 2'd0,
    REQUEST = 2'd1,
    RELEASE = 2'd2,
    RUN     = 2'd3
  } flush_state_t;

  flush_state_t state;
  flush_state_t state_next;
  logic         flush_request;                          // the committed write pointer is held while high
  logic         port_acknowledge;
  logic         acknowledge_seen;
  logic         port_reset_held;                        // port reset not yet answered by a flush
  logic         port_reset_held_seen;

  sync_cell u_acknowledge_sync (
    .clk      (gen_clk),
    .data_in  (port_acknowledge),
    .data_out (acknowledge_seen)
  );

  // The pin's synchronizer is the fast path, and this level is the one that cannot be missed, even with
  // gen_clk stopped through the whole port reset.
  sync_cell u_port_reset_held_sync (
    .clk      (gen_clk),
    .data_in  (port_reset_held),
    .data_out (port_reset_held_seen)
  );

  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (!port_alive || port_reset_held_seen) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (port_alive && drained) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (!port_alive) begin
          state_next = DRAIN;
        end else if (acknowledge_seen) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (!port_alive) begin
          state_next = DRAIN;
        end else if (!acknowledge_seen) begin
          state_next = RUN;
        end
      end
    endcase
  end

  always_ff @(posedge gen_clk) begin
    if (!gen_rst_n) begin
      state <= DRAIN;
      flush_request <= 1'b0;
    end else begin
      state <= state_next;
      flush_request <= state_next == REQUEST;
    end
  end

  assign admit = (state == RUN) & port_alive & ~port_reset_held_seen;
  assign drain = state == DRAIN;

  // PORT SIDE
  // A flush is pending from the port side's own reset, or from a generator reset, until a whole
  // request and acknowledge have passed. The descriptors are hidden until the request arrives, and
  // the egress reader then pops them without reading.
  logic request_seen;
  logic flush_pending;

  sync_cell u_request_sync (
    .clk      (port_clk),
    .data_in  (flush_request),
    .data_out (request_seen)
  );

  // The held level falls once the acknowledge has risen, long before the acknowledge falls, so the generator
  // side has seen it low by the time it returns to RUN.
  always_ff @(posedge port_clk) begin
    if (!port_rst_n) begin
      port_reset_held <= 1'b1;
    end else if (port_acknowledge) begin
      port_reset_held <= 1'b0;
    end
  end

  always_ff @(posedge port_clk) begin
    if (!port_rst_n || !gen_alive) begin
      flush_pending <= 1'b1;
      port_acknowledge <= 1'b0;
    end else begin
      if (port_acknowledge && !request_seen) begin
        flush_pending <= 1'b0;
      end

      if (!request_seen) begin
        port_acknowledge <= 1'b0;
      end else if (flush_pending && port_flush_acknowledge) begin
        port_acknowledge <= 1'b1;
      end
    end
  end

  assign port_flush_request = request_seen & flush_pending;
  assign descriptor_hold = flush_pending & ~request_seen;

endmodule

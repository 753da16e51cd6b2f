// Configuration to symbol clock bridge

module nlc_cfg_bridge (
  input  logic scan_en,

  // Configuration side
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic sym_rst_flag,
  input  logic start,
  input  logic [2:0] start_opcode,
  input  logic [3:0] start_slice,
  input  logic [9:0] start_addr,
  input  logic [30:0] start_wdata,
  output logic link_up,
  output logic link_idle,
  output logic sym_busy,
  output logic finish,
  output logic abort,
  output logic result_error,
  output logic [63:0] result_data,

  // Symbol side
  input  logic sym_clk,
  input  logic sym_rst_n,
  input  logic sym_ready,
  output logic exec_valid,
  output logic [2:0] exec_opcode,
  output logic [3:0] exec_slice,
  output logic [9:0] exec_addr,
  output logic [30:0] exec_wdata,
  input  logic done,
  input  logic done_error,
  input  logic [63:0] done_data
);

  // Cycles of cfg_clk that the request stays low after a configuration reset
  localparam int QUIET_CYCLES = 4;

  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_LAUNCH,
    LINK_REQUEST,
    LINK_RELEASE
  } link_state_t;

  link_state_t link_state;
  logic request;
  logic acknowledge;
  logic acknowledge_seen;
  logic request_seen;
  logic status_busy;
  logic busy_seen;
  logic closing;
  logic [$clog2(QUIET_CYCLES + 1)-1:0] quiet_count;
  logic quiet;
  logic request_clock;
  logic armed;
  logic executing;
  logic discard;
  logic respond;
  logic take;
  logic exec_clock;
  logic result_clock;
  logic [2:0] request_opcode;
  logic [3:0] request_slice;
  logic [9:0] request_addr;
  logic [30:0] request_wdata;

  // Synchronize each handshake and the symbol reset status
  nlc_sync u_request_sync (
    .clk(sym_clk),
    .d(request),
    .q(request_seen)
  );

  nlc_sync u_acknowledge_sync (
    .clk(cfg_clk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  nlc_sync u_busy_sync (
    .clk(cfg_clk),
    .d(status_busy),
    .q(busy_seen)
  );

  // The symbol side counts as busy from the configuration clock edge after the reset flag
  // rises until the synchronized status has shown it busy and then ready again, so that a
  // request waiting or in flight when sym_rst_n falls is discarded at once and none is
  // launched into a symbol side that is entering its reset. The flag is sampled here and by
  // the port's ready register alone; every other register reads sym_busy.
  always_ff @(posedge cfg_clk) begin
    closing <= sym_rst_flag | closing & !busy_seen;
  end

  assign sym_busy = busy_seen | closing;

  // Configuration side handshake
  assign quiet = quiet_count == QUIET_CYCLES[$bits(quiet_count)-1:0];

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      link_state <= LINK_RELEASE;
      request <= 1'b0;
      quiet_count <= '0;
      link_up <= 1'b0;
    end else begin
      if (!quiet) begin
        quiet_count <= quiet_count + 1'b1;
      end
      case (link_state)
        LINK_IDLE: begin
          if (start) begin
            link_state <= LINK_LAUNCH;
          end
        end
        LINK_LAUNCH: begin
          if (sym_busy) begin
            link_state <= LINK_RELEASE;
          end else begin
            request <= 1'b1;
            link_state <= LINK_REQUEST;
          end
        end
        LINK_REQUEST: begin
          if (sym_busy | acknowledge_seen) begin
            request <= 1'b0;
            link_state <= LINK_RELEASE;
          end
        end
        default: begin
          if (quiet & !acknowledge_seen) begin
            link_state <= LINK_IDLE;
            link_up <= 1'b1;
          end
        end
      endcase
    end
  end

  assign link_idle = link_state == LINK_IDLE && !sym_busy;
  assign finish = link_state == LINK_REQUEST && acknowledge_seen && !sym_busy;
  assign abort = (link_state == LINK_LAUNCH || link_state == LINK_REQUEST) && sym_busy;

  // Request data, a cycle ahead of the request and stable while it is up
  nlc_clock_gate u_request_gate (
    .clk(cfg_clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_opcode <= start_opcode;
    request_slice <= start_slice;
    request_addr <= start_addr;
    request_wdata <= start_wdata;
  end

  // Symbol side status
  always_ff @(posedge sym_clk) begin
    status_busy <= !sym_ready;
  end

  // Symbol side handshake. After a reset or a dropped request the side waits to see the
  // request low, and a dropped transaction drains without an acknowledge.
  assign take = armed & request_seen & sym_ready & !executing & !acknowledge;

  always_ff @(posedge sym_clk) begin
    if (!sym_rst_n) begin
      armed <= 1'b0;
      executing <= 1'b0;
      discard <= 1'b0;
      respond <= 1'b0;
      acknowledge <= 1'b0;
      exec_valid <= 1'b0;
    end else begin
      exec_valid <= take;
      if (take) begin
        armed <= 1'b0;
        executing <= 1'b1;
        discard <= 1'b0;
      end else begin
        if (!request_seen) begin
          armed <= 1'b1;
        end
        if (executing & !request_seen) begin
          discard <= 1'b1;
        end
        if (done) begin
          executing <= 1'b0;
        end
      end
      respond <= done & !discard & request_seen;
      acknowledge <= request_seen & (acknowledge | respond);
    end
  end

  // Capture the request in the symbol clock
  nlc_clock_gate u_exec_gate (
    .clk(sym_clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(exec_clock)
  );

  always_ff @(posedge exec_clock) begin
    exec_opcode <= request_opcode;
    exec_slice <= request_slice;
    exec_addr <= request_addr;
    exec_wdata <= request_wdata;
  end

  // Hold the result for the configuration side, stable while the acknowledge is up
  nlc_clock_gate u_result_gate (
    .clk(sym_clk),
    .enable(done),
    .test_enable(scan_en),
    .gated_clk(result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_error <= done_error;
    result_data <= done_data;
  end

endmodule

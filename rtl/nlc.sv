// Uturuncu-NLC top level

module nlc
  import nlc_pkg::*;
(
  input  logic sym_clk,
  input  logic cfg_clk,
  input  logic sym_rst_n,
  input  logic cfg_rst_n,
  input  logic soft_in_valid,
  input  logic [32*POSITIONS-1:0] soft_in_data,
  output logic corr_out_valid,
  output logic [32*POSITIONS-1:0] corr_out_data,
  input  logic [63:0] ovl_lo_in,
  input  logic [63:0] ovl_hi_in,
  output logic [63:0] ovl_lo_out,
  output logic [63:0] ovl_hi_out,
  input  logic cfg_in_valid,
  input  logic [31:0] cfg_in_data,
  output logic cfg_in_ready,
  output logic cfg_out_valid,
  output logic [31:0] cfg_out_data,
  input  logic cfg_out_ready,
  input  logic scan_en,
  input  logic test_mode,
  // The top's own chains are stitched during implementation
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ALL_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [ALL_CHAINS-1:0] scan_out
);

  localparam int SOFT_WIDTH = 32 * LANES;
  localparam int DECISION_WIDTH = 8 * LANES;
  localparam int WINDOW_WIDTH = 8 * WINDOW;
  localparam int OVERLAP_WIDTH = 64;
  localparam int ROW_WIDTH = 2 * OVERLAP_WIDTH + SLICES * DECISION_WIDTH;

  // Resets
  logic sym_rst_pipe_n;
  logic sym_rst_core_n;
  logic sym_ready;
  logic cfg_rst_sync_n;

  // Symbol path, one entry per slice
  logic strip_rst_n [SLICES];
  logic valid_t1 [SLICES];
  logic [DECISION_WIDTH-1:0] decision_t1 [SLICES];
  logic [DECISION_WIDTH-1:0] decision_t2 [SLICES];
  logic [ROW_WIDTH-1:0] decision_row;
  logic [OVERLAP_WIDTH-1:0] overlap_lo;
  logic [OVERLAP_WIDTH-1:0] overlap_hi;
  logic win_valid [SLICES];
  logic [WINDOW_WIDTH-1:0] win_dec [SLICES];
  logic [SOFT_WIDTH-1:0] win_soft [SLICES];
  logic corr_valid [SLICES];
  logic [SOFT_WIDTH-1:0] corr_data [SLICES];
  logic corr_valid_t4 [SLICES];

  // Register bus, one hop per slice
  logic reg_valid [SLICES];
  logic request_in_valid [SLICES];
  logic [2:0] request_in_slice [SLICES];
  logic [1:0] request_in_op [SLICES];
  logic [9:0] request_in_addr [SLICES];
  logic [30:0] request_in_wdata [SLICES];
  logic response_in_valid [SLICES];
  logic [63:0] response_in_data [SLICES];
  logic request_valid [SLICES];
  logic [2:0] request_slice [SLICES];
  logic [1:0] request_op [SLICES];
  logic [9:0] request_addr [SLICES];
  logic [30:0] request_wdata [SLICES];
  logic rsp_valid [SLICES];
  logic [63:0] rsp_data [SLICES];
  logic response_valid [SLICES];
  logic [63:0] response_data [SLICES];
  logic bus_valid;
  logic [2:0] bus_slice;
  logic [1:0] bus_op;
  logic [9:0] bus_addr;
  logic [30:0] bus_wdata;
  logic [3:0] ovl_delay;

  // Bridge
  logic exec_valid;
  logic [2:0] exec_opcode;
  logic [3:0] exec_slice;
  logic [9:0] exec_addr;
  logic [30:0] exec_wdata;
  logic done;
  logic done_error;
  logic [63:0] done_data;
  logic start;
  logic [2:0] start_opcode;
  logic [3:0] start_slice;
  logic [9:0] start_addr;
  logic [30:0] start_wdata;
  logic link_up;
  logic link_idle;
  logic sym_busy;
  logic sym_rst_flag;
  logic finish;
  logic abort;
  logic result_error;
  logic [63:0] result_data;

  nlc_reset u_reset (
    .sym_clk(sym_clk),
    .cfg_clk(cfg_clk),
    .sym_rst_n(sym_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .sym_rst_pipe_n(sym_rst_pipe_n),
    .sym_rst_core_n(sym_rst_core_n),
    .sym_ready(sym_ready),
    .cfg_rst_sync_n(cfg_rst_sync_n),
    .sym_rst_flag(sym_rst_flag)
  );

  // Decisions of positions -8 to 39, position p at bits 8(p+8)+7:8(p+8)
  assign decision_row[OVERLAP_WIDTH-1:0] = overlap_lo;
  assign decision_row[ROW_WIDTH-1 -: OVERLAP_WIDTH] = overlap_hi;
  for (genvar s = 0; s < SLICES; s++) begin : g_row
    assign decision_row[OVERLAP_WIDTH + DECISION_WIDTH*s +: DECISION_WIDTH] = decision_t2[s];
  end

  // Overlap outputs from the two strips at each end
  assign ovl_lo_out = {decision_t1[1], decision_t1[0]};
  assign ovl_hi_out = {decision_t1[SLICES-1], decision_t1[SLICES-2]};

  nlc_overlap u_overlap_lo (
    .sym_clk(sym_clk),
    .scan_en(scan_en),
    .rst_n(strip_rst_n[0]),
    .advance(valid_t1[0]),
    .delay_setting(ovl_delay[1:0]),
    .ovl_in(ovl_lo_in),
    .selected(overlap_lo)
  );

  nlc_overlap u_overlap_hi (
    .sym_clk(sym_clk),
    .scan_en(scan_en),
    .rst_n(strip_rst_n[SLICES-1]),
    .advance(valid_t1[SLICES-1]),
    .delay_setting(ovl_delay[3:2]),
    .ovl_in(ovl_hi_in),
    .selected(overlap_hi)
  );

  // All slices correct in step, so the center strip's valid serves the pin
  assign corr_out_valid = corr_valid_t4[SLICES/2];

  // Drive the top's own chains low
  assign scan_out[ALL_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

  // Strip logic and register bus hop under each slice
  for (genvar s = 0; s < SLICES; s++) begin : g_strip

    // Chain the register bus from the center outward and the responses back
    if (s == SLICES/2 - 1 || s == SLICES/2) begin : g_center
      assign request_in_valid[s] = bus_valid;
      assign request_in_slice[s] = bus_slice;
      assign request_in_op[s] = bus_op;
      assign request_in_addr[s] = bus_addr;
      assign request_in_wdata[s] = bus_wdata;
    end else begin : g_outer
      localparam int INNER = s < SLICES/2 ? s + 1 : s - 1;
      assign request_in_valid[s] = request_valid[INNER];
      assign request_in_slice[s] = request_slice[INNER];
      assign request_in_op[s] = request_op[INNER];
      assign request_in_addr[s] = request_addr[INNER];
      assign request_in_wdata[s] = request_wdata[INNER];
    end

    if (s == 0 || s == SLICES - 1) begin : g_end
      assign response_in_valid[s] = 1'b0;
      assign response_in_data[s] = '0;
    end else begin : g_inner
      localparam int OUTER = s < SLICES/2 ? s - 1 : s + 1;
      assign response_in_valid[s] = response_valid[OUTER];
      assign response_in_data[s] = response_data[OUTER];
    end

    nlc_strip #(
      .INDEX(s)
    ) u_strip (
      .sym_clk(sym_clk),
      .scan_en(scan_en),
      .rst_pipe_n(sym_rst_pipe_n),
      .ready_pipe(sym_ready),
      .rst_n(strip_rst_n[s]),
      .soft_in_valid(soft_in_valid),
      .soft_in_data(soft_in_data[SOFT_WIDTH*s +: SOFT_WIDTH]),
      .valid_t1(valid_t1[s]),
      .decision_t1(decision_t1[s]),
      .decision_t2(decision_t2[s]),
      .window_t2(decision_row[DECISION_WIDTH*s +: WINDOW_WIDTH]),
      .win_valid(win_valid[s]),
      .win_dec(win_dec[s]),
      .win_soft(win_soft[s]),
      .corr_valid(corr_valid[s]),
      .corr_data(corr_data[s]),
      .corr_out_valid(corr_valid_t4[s]),
      .corr_out_data(corr_out_data[SOFT_WIDTH*s +: SOFT_WIDTH])
    );

    nlc_bus_hop #(
      .INDEX(s)
    ) u_bus (
      .sym_clk(sym_clk),
      .scan_en(scan_en),
      .rst_n(strip_rst_n[s]),
      .request_in_valid(request_in_valid[s]),
      .request_in_slice(request_in_slice[s]),
      .request_in_op(request_in_op[s]),
      .request_in_addr(request_in_addr[s]),
      .request_in_wdata(request_in_wdata[s]),
      .request_valid(reg_valid[s]),
      .request_out_valid(request_valid[s]),
      .request_out_slice(request_slice[s]),
      .request_out_op(request_op[s]),
      .request_out_addr(request_addr[s]),
      .request_out_wdata(request_wdata[s]),
      .response_valid(rsp_valid[s]),
      .response_data(rsp_data[s]),
      .response_in_valid(response_in_valid[s]),
      .response_in_data(response_in_data[s]),
      .response_out_valid(response_valid[s]),
      .response_out_data(response_data[s])
    );
  end

  // Slices, written out so that every instance keeps its placed name
  nlc_slice u_slice_0 (
    .sym_clk(sym_clk),
    .rst_n(strip_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[SLICE_CHAINS*0 +: SLICE_CHAINS]),
    .scan_out(scan_out[SLICE_CHAINS*0 +: SLICE_CHAINS]),
    .win_valid(win_valid[0]),
    .win_dec(win_dec[0]),
    .win_soft(win_soft[0]),
    .corr_valid(corr_valid[0]),
    .corr_data(corr_data[0]),
    .reg_valid(reg_valid[0]),
    .reg_op(request_op[0]),
    .reg_addr(request_addr[0]),
    .reg_wdata(request_wdata[0]),
    .rsp_valid(rsp_valid[0]),
    .rsp_data(rsp_data[0])
  );

  nlc_slice u_slice_1 (
    .sym_clk(sym_clk),
    .rst_n(strip_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[SLICE_CHAINS*1 +: SLICE_CHAINS]),
    .scan_out(scan_out[SLICE_CHAINS*1 +: SLICE_CHAINS]),
    .win_valid(win_valid[1]),
    .win_dec(win_dec[1]),
    .win_soft(win_soft[1]),
    .corr_valid(corr_valid[1]),
    .corr_data(corr_data[1]),
    .reg_valid(reg_valid[1]),
    .reg_op(request_op[1]),
    .reg_addr(request_addr[1]),
    .reg_wdata(request_wdata[1]),
    .rsp_valid(rsp_valid[1]),
    .rsp_data(rsp_data[1])
  );

  nlc_slice u_slice_2 (
    .sym_clk(sym_clk),
    .rst_n(strip_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[SLICE_CHAINS*2 +: SLICE_CHAINS]),
    .scan_out(scan_out[SLICE_CHAINS*2 +: SLICE_CHAINS]),
    .win_valid(win_valid[2]),
    .win_dec(win_dec[2]),
    .win_soft(win_soft[2]),
    .corr_valid(corr_valid[2]),
    .corr_data(corr_data[2]),
    .reg_valid(reg_valid[2]),
    .reg_op(request_op[2]),
    .reg_addr(request_addr[2]),
    .reg_wdata(request_wdata[2]),
    .rsp_valid(rsp_valid[2]),
    .rsp_data(rsp_data[2])
  );

  nlc_slice u_slice_3 (
    .sym_clk(sym_clk),
    .rst_n(strip_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[SLICE_CHAINS*3 +: SLICE_CHAINS]),
    .scan_out(scan_out[SLICE_CHAINS*3 +: SLICE_CHAINS]),
    .win_valid(win_valid[3]),
    .win_dec(win_dec[3]),
    .win_soft(win_soft[3]),
    .corr_valid(corr_valid[3]),
    .corr_data(corr_data[3]),
    .reg_valid(reg_valid[3]),
    .reg_op(request_op[3]),
    .reg_addr(request_addr[3]),
    .reg_wdata(request_wdata[3]),
    .rsp_valid(rsp_valid[3]),
    .rsp_data(rsp_data[3])
  );

  nlc_slice u_slice_4 (
    .sym_clk(sym_clk),
    .rst_n(strip_rst_n[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[SLICE_CHAINS*4 +: SLICE_CHAINS]),
    .scan_out(scan_out[SLICE_CHAINS*4 +: SLICE_CHAINS]),
    .win_valid(win_valid[4]),
    .win_dec(win_dec[4]),
    .win_soft(win_soft[4]),
    .corr_valid(corr_valid[4]),
    .corr_data(corr_data[4]),
    .reg_valid(reg_valid[4]),
    .reg_op(request_op[4]),
    .reg_addr(request_addr[4]),
    .reg_wdata(request_wdata[4]),
    .rsp_valid(rsp_valid[4]),
    .rsp_data(rsp_data[4])
  );

  nlc_slice u_slice_5 (
    .sym_clk(sym_clk),
    .rst_n(strip_rst_n[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[SLICE_CHAINS*5 +: SLICE_CHAINS]),
    .scan_out(scan_out[SLICE_CHAINS*5 +: SLICE_CHAINS]),
    .win_valid(win_valid[5]),
    .win_dec(win_dec[5]),
    .win_soft(win_soft[5]),
    .corr_valid(corr_valid[5]),
    .corr_data(corr_data[5]),
    .reg_valid(reg_valid[5]),
    .reg_op(request_op[5]),
    .reg_addr(request_addr[5]),
    .reg_wdata(request_wdata[5]),
    .rsp_valid(rsp_valid[5]),
    .rsp_data(rsp_data[5])
  );

  nlc_slice u_slice_6 (
    .sym_clk(sym_clk),
    .rst_n(strip_rst_n[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[SLICE_CHAINS*6 +: SLICE_CHAINS]),
    .scan_out(scan_out[SLICE_CHAINS*6 +: SLICE_CHAINS]),
    .win_valid(win_valid[6]),
    .win_dec(win_dec[6]),
    .win_soft(win_soft[6]),
    .corr_valid(corr_valid[6]),
    .corr_data(corr_data[6]),
    .reg_valid(reg_valid[6]),
    .reg_op(request_op[6]),
    .reg_addr(request_addr[6]),
    .reg_wdata(request_wdata[6]),
    .rsp_valid(rsp_valid[6]),
    .rsp_data(rsp_data[6])
  );

  nlc_slice u_slice_7 (
    .sym_clk(sym_clk),
    .rst_n(strip_rst_n[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[SLICE_CHAINS*7 +: SLICE_CHAINS]),
    .scan_out(scan_out[SLICE_CHAINS*7 +: SLICE_CHAINS]),
    .win_valid(win_valid[7]),
    .win_dec(win_dec[7]),
    .win_soft(win_soft[7]),
    .corr_valid(corr_valid[7]),
    .corr_data(corr_data[7]),
    .reg_valid(reg_valid[7]),
    .reg_op(request_op[7]),
    .reg_addr(request_addr[7]),
    .reg_wdata(request_wdata[7]),
    .rsp_valid(rsp_valid[7]),
    .rsp_data(rsp_data[7])
  );

  // Configuration
  nlc_regs u_regs (
    .sym_clk(sym_clk),
    .scan_en(scan_en),
    .rst_n(sym_rst_core_n),
    .exec_valid(exec_valid),
    .exec_opcode(exec_opcode),
    .exec_slice(exec_slice),
    .exec_addr(exec_addr),
    .exec_wdata(exec_wdata),
    .done(done),
    .done_error(done_error),
    .done_data(done_data),
    .bus_valid(bus_valid),
    .bus_slice(bus_slice),
    .bus_op(bus_op),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .west_valid(response_valid[SLICES/2-1]),
    .west_data(response_data[SLICES/2-1]),
    .east_valid(response_valid[SLICES/2]),
    .east_data(response_data[SLICES/2]),
    .ovl_delay(ovl_delay)
  );

  nlc_cfg_bridge u_bridge (
    .scan_en(scan_en),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_sync_n),
    .sym_rst_flag(sym_rst_flag),
    .start(start),
    .start_opcode(start_opcode),
    .start_slice(start_slice),
    .start_addr(start_addr),
    .start_wdata(start_wdata),
    .link_up(link_up),
    .link_idle(link_idle),
    .sym_busy(sym_busy),
    .finish(finish),
    .abort(abort),
    .result_error(result_error),
    .result_data(result_data),
    .sym_clk(sym_clk),
    .sym_rst_n(sym_rst_core_n),
    .sym_ready(sym_ready),
    .exec_valid(exec_valid),
    .exec_opcode(exec_opcode),
    .exec_slice(exec_slice),
    .exec_addr(exec_addr),
    .exec_wdata(exec_wdata),
    .done(done),
    .done_error(done_error),
    .done_data(done_data)
  );

  nlc_cfg_port u_cfg_port (
    .cfg_clk(cfg_clk),
    .rst_n(cfg_rst_sync_n),
    .scan_en(scan_en),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_data(cfg_in_data),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data(cfg_out_data),
    .cfg_out_ready(cfg_out_ready),
    .start(start),
    .start_opcode(start_opcode),
    .start_slice(start_slice),
    .start_addr(start_addr),
    .start_wdata(start_wdata),
    .link_up(link_up),
    .link_idle(link_idle),
    .sym_busy(sym_busy),
    .sym_rst_flag(sym_rst_flag),
    .finish(finish),
    .abort(abort),
    .result_error(result_error),
    .result_data(result_data)
  );

endmodule

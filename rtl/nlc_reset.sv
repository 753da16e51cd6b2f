// Reset synchronizers and ready counter

module nlc_reset (
  input  logic sym_clk,
  input  logic cfg_clk,
  input  logic sym_rst_n,
  input  logic cfg_rst_n,
  input  logic test_mode,
  output logic sym_rst_pipe_n,
  output logic sym_rst_core_n,
  output logic sym_ready,
  output logic cfg_rst_sync_n,
  output logic sym_rst_flag
);

  // A group at edge a+80 is the first one taken, a being the first edge that samples
  // sym_rst_n high. The count starts four edges after edge a, and sym_ready and the
  // strip's copy of it add two more, hence 80 - 6.
  localparam int READY_EDGE = 80;
  localparam int READY_COUNT = READY_EDGE - 6;

  logic sym_rst_synced_n;
  logic cfg_rst_synced_n;
  logic [$clog2(READY_COUNT + 1)-1:0] ready_count;

  nlc_sync u_sym_sync (
    .clk(sym_clk),
    .d(sym_rst_n),
    .q(sym_rst_synced_n)
  );

  nlc_sync u_cfg_sync (
    .clk(cfg_clk),
    .d(cfg_rst_n),
    .q(cfg_rst_synced_n)
  );

  // Bypass the synchronizers in test mode
  assign cfg_rst_sync_n = test_mode ? cfg_rst_n : cfg_rst_synced_n;

  // Symbol reset flag in the configuration clock. A low sym_rst_n sets both stages at once,
  // so that the configuration port closes before the symbol registers take the reset (at
  // the fourth sym_clk edge after the first that samples it low), and the flag's release
  // passes both stages. Test mode holds the set off.
  logic sym_flag_set_n;
  logic [1:0] sym_flag_stages;

  assign sym_flag_set_n = sym_rst_n | test_mode;

  always_ff @(posedge cfg_clk or negedge sym_flag_set_n) begin
    if (!sym_flag_set_n) begin
      sym_flag_stages <= 2'b11;
    end else begin
      sym_flag_stages <= {sym_flag_stages[0], 1'b0};
    end
  end

  assign sym_rst_flag = sym_flag_stages[1];

  // Register the symbol reset for the strips and the center logic
  always_ff @(posedge sym_clk) begin
    sym_rst_pipe_n <= test_mode ? sym_rst_n : sym_rst_synced_n;
    sym_rst_core_n <= sym_rst_pipe_n;
  end

  // Count to the first group
  always_ff @(posedge sym_clk) begin
    if (!sym_rst_core_n) begin
      ready_count <= '0;
      sym_ready <= 1'b0;
    end else if (!sym_ready) begin
      ready_count <= ready_count + 1'b1;
      sym_ready <= ready_count == READY_COUNT[$bits(ready_count)-1:0];
    end
  end

endmodule

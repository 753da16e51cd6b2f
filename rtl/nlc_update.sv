// Table update of one polarization
module nlc_update
  import nlc_pkg::*;
(
  input  logic                                        sym_clk,
  input  logic                                        scan_en,
  input  logic                                        reset,
  input  logic                                        clearing,
  input  logic [5:0]                                  clear_addr,
  input  logic [TABLES_PER_LANE-1:0][LANES-1:0][63:0] read_data,
  input  logic [TABLES_PER_LANE-1:0][LANES-1:0][5:0]  addr_s3,
  input  logic [LANES-1:0]                            lead_s3,
  input  logic                                        update_start,
  input  logic [LANES-1:0]                            lane_enable_s3,
  input  logic [LANES-1:0][1:0][8:0]                  residual_s7,
  input  logic [4:0]                                  step_size_s7,
  output logic [TABLES_PER_LANE-1:0][63:0]            write_word,
  output logic [TABLES_PER_LANE-1:0][5:0]             write_addr,
  output logic [TABLES_PER_LANE-1:0]                  write_enable,
  output logic [TABLES_PER_LANE-1:0][63:0]            write_word_prev,
  output logic [TABLES_PER_LANE-1:0][LANES-1:0]       forward_new_s4,
  output logic [TABLES_PER_LANE-1:0][LANES-1:0]       forward_old_s4,
  output logic [TABLES_PER_LANE-1:0][63:0]            lane0_word
);

  localparam int T = TABLES_PER_LANE;

  // Stages of the carried word: 0 S5, 1 S6, 2 S7, 3 U1, 4 U2
  localparam int STAGES = 5;
  localparam int MERGE_STAGE = STAGES - 1;

  // Update-valid bit from the read edge to U2
  logic update_valid_s4;
  logic [STAGES-1:0] update_valid;
  logic [LANES-1:0] lead_s4;
  logic [T-1:0][5:0] lead_addr_s4;

  always_ff @(posedge sym_clk) begin
    if (reset) begin
      update_valid_s4 <= 1'b0;
      update_valid <= '0;
    end else begin
      update_valid_s4 <= update_start;
      update_valid <= {update_valid[STAGES-2:0], update_valid_s4};
    end
  end

  always_ff @(posedge sym_clk) begin
    lead_s4 <= lead_s3;
  end

  for (genvar t = 0; t < T; t++) begin : g_table

    // Next write, loaded into the write register at the coming edge
    logic next_valid;
    logic [5:0] next_addr;
    logic [63:0] next_word;

    // Leading lane's address and word
    logic [LANES:0][5:0] lead_addr_mask;
    logic [LANES:0][63:0] lead_read_mask;
    logic [5:0] lead_addr;
    logic [LANES-1:0] lane_match_s4;
    logic lead_forward_new_s4;
    logic lead_forward_old_s4;
    logic [63:0] lead_word;

    assign lead_addr_mask[0] = '0;
    assign lead_read_mask[0] = '0;

    // Compare every lookup with the next and the current write, and with the leading lane
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign lead_addr_mask[l+1] = lead_addr_mask[l] | (addr_s3[t][l] & {6{lead_s3[l]}});
      assign lead_read_mask[l+1] = lead_read_mask[l] | (read_data[t][l] & {64{lead_s4[l]}});

      always_ff @(posedge sym_clk) begin
        forward_new_s4[t][l] <= next_valid && next_addr == addr_s3[t][l];
        forward_old_s4[t][l] <= write_enable[t] && write_addr[t] == addr_s3[t][l];
        lane_match_s4[l] <= lane_enable_s3[l] && addr_s3[t][l] == lead_addr;
      end
    end

    assign lead_addr = lead_addr_mask[LANES];

    always_ff @(posedge sym_clk) begin
      lead_addr_s4[t] <= lead_addr;
      lead_forward_new_s4 <= next_valid && next_addr == lead_addr;
      lead_forward_old_s4 <= write_enable[t] && write_addr[t] == lead_addr;
    end

    assign lead_word = lead_forward_new_s4 ? write_word[t] : (lead_forward_old_s4 ? write_word_prev[t] : lead_read_mask[LANES]);

    // Lane 0's word for a table word read
    assign lane0_word[t] = forward_new_s4[t][0] ? write_word[t] : (forward_old_s4[t][0] ? write_word_prev[t] : read_data[t][0]);

    // Carry the word to U2, replacing it with every write to its entry
    logic [STAGES-1:0][63:0] carried_word;
    logic [STAGES-1:0][5:0] carried_addr;
    logic [STAGES-1:0] carried_match;
    logic [MERGE_STAGE-2:0][LANES-1:0] lane_match;
    logic [1:0][10:0] residual_sum_u1;
    logic [4:0] step_size_u1;
    logic [1:0][34:0] merge_u2;

    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
      logic stage_clk;
      logic enable;
      logic [63:0] word_in;
      logic [5:0] addr_in;

      if (stage == 0) begin : g_first
        assign enable = update_valid_s4;
        assign word_in = lead_word;
        assign addr_in = lead_addr_s4[t];
      end else begin : g_next
        assign enable = update_valid[stage-1];
        assign word_in = carried_match[stage-1] ? write_word[t] : carried_word[stage-1];
        assign addr_in = carried_addr[stage-1];
      end

      nlc_clock_gate u_gate (
        .clk(sym_clk),
        .enable(enable),
        .test_enable(scan_en),
        .gated_clk(stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        carried_word[stage] <= word_in;
        carried_addr[stage] <= addr_in;
      end

      // Compare a cycle early so that the stage holds only the select
      always_ff @(posedge sym_clk) begin
        carried_match[stage] <= next_valid && next_addr == addr_in;
      end

      if (stage == 0) begin : g_lane_match_first
        always_ff @(posedge stage_clk) begin
          lane_match[stage] <= lane_match_s4;
        end
      end else if (stage < MERGE_STAGE - 1) begin : g_lane_match
        always_ff @(posedge stage_clk) begin
          lane_match[stage] <= lane_match[stage-1];
        end
      end else if (stage == MERGE_STAGE - 1) begin : g_sum
        // U1: sum the residuals of the lanes on the leading lane's entry
        for (genvar part = 0; part < 2; part++) begin : g_part
          logic [LANES:0][10:0] lane_sum;

          assign lane_sum[0] = '0;

          for (genvar l = 0; l < LANES; l++) begin : g_lane
            assign lane_sum[l+1] = lane_sum[l] + (lane_match[MERGE_STAGE-2][l] ? 11'(signed'(residual_s7[l][part])) : 11'd0);
          end

          always_ff @(posedge stage_clk) begin
            residual_sum_u1[part] <= lane_sum[LANES];
          end
        end

        always_ff @(posedge stage_clk) begin
          step_size_u1 <= step_size_s7;
        end
      end else begin : g_merge
        // U2: align the sum at accumulator bit 24 and shift by the step size, one shift for all lanes.
        // This equals the sum of the lanes' own steps because the step size never exceeds 24.
        for (genvar part = 0; part < 2; part++) begin : g_part
          always_ff @(posedge stage_clk) begin
            merge_u2[part] <= signed'({residual_sum_u1[part], 24'd0}) >>> step_size_u1;
          end
        end
      end
    end

    // U3: add to the carried word and saturate each part
    logic [63:0] base_word;

    assign base_word = carried_match[MERGE_STAGE] ? write_word[t] : carried_word[MERGE_STAGE];

    for (genvar part = 0; part < 2; part++) begin : g_part
      logic signed [35:0] total;

      assign total = 36'(signed'(base_word[32*part +: 32])) + 36'(signed'(merge_u2[part]));
      assign next_word[32*part +: 32] = total[35:31] == {5{total[35]}} ? total[31:0] : {total[35], {31{!total[35]}}};
    end

    assign next_valid = clearing || update_valid[MERGE_STAGE];
    assign next_addr = clearing ? clear_addr : carried_addr[MERGE_STAGE];

    // Write register, driving the four replicas with no logic between
    logic write_clk;

    nlc_clock_gate u_gate_write (
      .clk(sym_clk),
      .enable(next_valid),
      .test_enable(scan_en),
      .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_addr[t] <= next_addr;
      write_word[t] <= clearing ? '0 : next_word;
    end

    always_ff @(posedge sym_clk) begin
      if (reset) begin
        write_enable[t] <= 1'b0;
      end else begin
        write_enable[t] <= next_valid;
      end
    end

    // Keep the word written at the read edge, which the macro may not return
    logic previous_clk;

    nlc_clock_gate u_gate_previous (
      .clk(sym_clk),
      .enable(write_enable[t]),
      .test_enable(scan_en),
      .gated_clk(previous_clk)
    );

    always_ff @(posedge previous_clk) begin
      write_word_prev[t] <= write_word[t];
    end
  end

  // Check the write-back bound: every update is written exactly 7 cycles after its read edge, at its address.
  // The check starts with the first reset, since a netlist powers up in any state and the
  // top's reset reaches the slice four edges after power-up.
  logic bound_armed = 1'b0;

  always_ff @(posedge sym_clk) begin
    if (reset) begin
      bound_armed <= 1'b1;
    end
  end

  write_back_bound: assert property (@(posedge sym_clk) disable iff (reset || !bound_armed)
    $past(clearing) || (write_enable == {T{$past(update_valid_s4, 6)}} && (!$past(update_valid_s4, 6) || write_addr == $past(lead_addr_s4, 6))));

endmodule

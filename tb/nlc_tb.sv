// Top-level testbench of nlc
`timescale 1ns / 1ps

module nlc_tb;

  // Command codes of tests/cases
  localparam logic [7:0] SYM = 8'h01;
  localparam logic [7:0] SEND = 8'h02;
  localparam logic [7:0] EXPECT = 8'h03;
  localparam logic [7:0] EXPECT_FWD = 8'h04;
  localparam logic [7:0] WAIT_CFG = 8'h05;
  localparam logic [7:0] WAIT_CFG_CYCLES = 8'h06;
  localparam logic [7:0] WAIT_TX = 8'h07;
  localparam logic [7:0] SRST = 8'h08;
  localparam logic [7:0] CRST = 8'h09;
  localparam logic [7:0] OVL_LOOP = 8'h0A;
  localparam logic [7:0] READY = 8'h0B;
  localparam logic [7:0] LEAD_ZERO = 8'h0C;
  localparam logic [7:0] LOG = 8'h10;
  localparam logic [7:0] EVENT = 8'h20;
  localparam logic [7:0] END = 8'h7F;

  // Stimulus modes
  localparam int QAM = 0;
  localparam int CONSTANT = 1;
  localparam int FULL_SCALE = 2;
  localparam int EVERY = 0;
  localparam int NONE = 1;
  localparam int RANDOM = 2;
  localparam int GAPS = 3;

  localparam int COMMANDS = 1 << 16;
  localparam int GROUPS = 1 << 13;
  localparam int CORRECTED = 1 << 17;
  localparam int RESPONSES = 1 << 15;
  localparam int FORWARDS = 1 << 12;
  localparam int EPOCH_INFO = 1 << 11;

  // Requests of the configuration port run
  localparam logic [31:0] WRITE_OVL_DELAY = 32'h80F00000;
  localparam logic [31:0] READ_OVL_DELAY = 32'h81F00000;
  localparam logic [31:0] READ_STATUS = 32'h81F00400;
  localparam logic [31:0] WRITE_STEP_7 = 32'h80700000;
  localparam logic [31:0] READ_STEP_7 = 32'h81700000;
  localparam logic [31:0] RESPONSE_BIT = 32'h40000000;
  localparam logic [31:0] OVL_DELAY_WRITTEN = 32'h0000000A;
  localparam logic [31:0] OVL_DELAY_RESET = 32'h00000005;
  localparam logic [31:0] STEP_WRITTEN = 32'h00000003;
  localparam logic [31:0] STEP_RESET = 32'h00000008;
  localparam int PORT_PHASES = 10;
  localparam int PORT_OFFSETS = 6;
  localparam int PORT_HOLD = 6;
  localparam int PORT_TIMEOUT = 400;
  localparam int FLIGHT_PHASES = 4;
  localparam int FLIGHT_EDGES_OWN = 10;
  localparam int FLIGHT_EDGES_SLICE = 16;

  localparam int CHAINS = 76;
  localparam int FIRST_STEP = 10;
  localparam int CLEAR_CYCLES = 80;
  localparam int OUTPUT_LATENCY = 13;

  // Ports
  logic sym_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic sym_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic soft_in_valid = 1'b0;
  logic [1023:0] soft_in_data = '0;
  wire corr_out_valid;
  wire [1023:0] corr_out_data;
  logic [63:0] ovl_lo_drive = '0;
  logic [63:0] ovl_hi_drive = '0;
  logic loopback = 1'b0;
  wire [63:0] ovl_lo_out;
  wire [63:0] ovl_hi_out;
  wire [63:0] ovl_lo_in = loopback ? ovl_hi_out : ovl_lo_drive;
  wire [63:0] ovl_hi_in = loopback ? ovl_lo_out : ovl_hi_drive;
  logic cfg_in_valid = 1'b0;
  logic [31:0] cfg_in_data = '0;
  wire cfg_in_ready;
  wire cfg_out_valid;
  wire [31:0] cfg_out_data;
  logic cfg_out_ready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  nlc dut (
    .sym_clk(sym_clk),
    .cfg_clk(cfg_clk),
    .sym_rst_n(sym_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .soft_in_valid(soft_in_valid),
    .soft_in_data(soft_in_data),
    .corr_out_valid(corr_out_valid),
    .corr_out_data(corr_out_data),
    .ovl_lo_in(ovl_lo_in),
    .ovl_hi_in(ovl_hi_in),
    .ovl_lo_out(ovl_lo_out),
    .ovl_hi_out(ovl_hi_out),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_data(cfg_in_data),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data(cfg_out_data),
    .cfg_out_ready(cfg_out_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case files
  logic [63:0] commands [COMMANDS];
  logic [63:0] group_crc [GROUPS];
  logic [31:0] corrected_crc [CORRECTED];
  logic [71:0] expected [RESPONSES];
  logic [31:0] forwarded [FORWARDS];
  logic [31:0] epoch_info [EPOCH_INFO];
  string test_name;
  int variants = 1;
  int epochs = 1;
  int group_count = 0;
  int response_count = 0;
  int forward_count = 0;
  int watchdog_steps = 0;
  bit workload = 1'b0;

  // Clocks and edge counts
  real sym_period = 1.0;
  real cfg_period = 2.5;
  real cfg_offset = 0.0;
  int sym_edge = 0;
  int cfg_edge = 0;

  // Symbol side state
  logic [31:0] data_state = 32'h1;
  logic [31:0] valid_state = 32'h1;
  logic [31:0] junk_state = 32'h2545F491;
  int gap_left = 0;
  int stimulus_units [32][4];
  int taken_count = 0;
  int waiting_group = -1;
  int ready_edge = FIRST_STEP + 1 + CLEAR_CYCLES;
  int srst_edge = 1;
  int srst_release_step = FIRST_STEP;
  real srst_assert_time = 0.0;
  real srst_ready_time = 0.0;
  int due_step_q [$];
  int due_group_q [$];
  int overlap_step_q [$];
  logic [31:0] overlap_crc_q [$];
  int drive_step_q [$];
  logic [63:0] drive_lo_q [$];
  logic [63:0] drive_hi_q [$];
  logic [1023:0] last_data = '0;
  int outputs_seen = 0;
  int outputs_since_reset = 0;
  int first_output_step = 0;
  int last_output_step = 0;
  logic [63:0] mask = '1;
  int epoch = 0;
  int lead_zero_epochs = 0;

  // Configuration side state
  logic [31:0] tx_word_q [$];
  int tx_gap_q [$];
  bit tx_valid = 1'b0;
  logic [31:0] tx_data = '0;
  int tx_holdoff_edge = 0;
  bit ready_prev = 1'b0;
  int crst_request = 0;
  bit crst_active = 1'b1;
  int crst_count = 8;
  int crst_done = 0;
  int crst_assert_edge = 1;
  int crst_release_edge = 1 << 30;
  // Flush at the power-up reset too, since outputs taken before it acted mean nothing
  bit crst_flush = 1'b1;
  int flush_own = 0;
  int flush_fwd = 0;
  bit ready_wait = 1'b0;
  real release_time = 0.0;
  int ready_probability = 256;
  logic [31:0] ready_state = 32'h9E3779B9;
  logic [31:0] rx_words [4];
  int rx_count = 0;
  int rx_length = 0;
  bit stalled = 1'b0;
  logic [31:0] stalled_data = '0;
  int own_due = 0;
  int own_ptr = 0;
  int optional_limit = 0;
  int fwd_due = 0;
  int fwd_ptr = 0;

  // Configuration port run state
  bit port_run_selected = 1'b0;
  real port_close = 3.5;
  real port_fall = -1.0e9;
  real port_open = -1.0e9;
  real port_answer = 6.0;
  real port_offered = 0.0;
  logic [31:0] port_rx_q [$];
  real port_rx_time_q [$];
  int port_requests = 0;
  int port_early = 0;
  int port_discarded = 0;
  int port_answered = 0;
  int flight_requests = 0;
  int flight_before = 0;
  int flight_after = 0;
  int flight_discarded = 0;

  // Common tasks

  // $finish ends the run only after the current time step, so the caller is held here
  task automatic stop();
    $finish;
    wait (1'b0);
  endtask

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (run %s, symbol step %0d, cfg edge %0d, time %0t)", message, test_name, sym_edge,
             cfg_edge, $realtime);
    stop();
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] crc32(input logic [1023:0] data, input int bytes);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int index = 0; index < bytes; index++) begin
      crc = crc ^ {24'h0, data[8*index +: 8]};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic int packet_length(input logic [31:0] header);
    logic [2:0] opcode = header[26:24];
    if (!header[30]) return opcode == 3'd0 ? 2 : 1;
    if (opcode == 3'd1) return 2;
    if (opcode == 3'd2 || opcode == 3'd3) return 4;
    return 1;
  endfunction

  function automatic int first_variant();
    for (int variant = 0; variant < variants; variant++)
      if (mask[variant]) return variant;
    return 0;
  endfunction

  // Stimulus

  function automatic int point(input int position, input int polarization, input int part);
    if (position < 0 || position > 31) return 0;
    return stimulus_units[position][2*polarization + part];
  endfunction

  // complex a * b * conj(c), real part when part is 0
  function automatic int triplet_part(input int a_re, input int a_im, input int b_re, input int b_im,
                                      input int c_re, input int c_im, input int part);
    int ab_re = a_re * b_re - a_im * b_im;
    int ab_im = a_re * b_im + a_im * b_re;
    return part == 0 ? ab_re * c_re + ab_im * c_im : ab_im * c_re - ab_re * c_im;
  endfunction

  function automatic int distortion(input int position, input int polarization, input int part);
    int other = 1 - polarization;
    int p = position;
    int total;
    total = triplet_part(point(p+1, polarization, 0), point(p+1, polarization, 1),
                         point(p+1, polarization, 0), point(p+1, polarization, 1),
                         point(p+2, polarization, 0), point(p+2, polarization, 1), part);
    total += triplet_part(point(p-1, polarization, 0), point(p-1, polarization, 1),
                          point(p-1, polarization, 0), point(p-1, polarization, 1),
                          point(p-2, polarization, 0), point(p-2, polarization, 1), part);
    total += triplet_part(point(p+1, polarization, 0), point(p+1, polarization, 1),
                          point(p-1, other, 0), point(p-1, other, 1),
                          point(p, other, 0), point(p, other, 1), part);
    return total;
  endfunction

  task automatic make_group(input int mode, input int parameter_value, output logic [1023:0] data,
                            output logic [63:0] lo, output logic [63:0] hi);
    logic [31:0] words [28];
    logic [7:0] levels;
    int gain;
    int amplitude;
    int flat;
    int noise;
    int bend;
    int value;
    for (int index = 0; index < 28; index++) begin
      data_state = xorshift(data_state);
      words[index] = data_state;
    end
    for (int position = 0; position < 32; position++) begin
      levels = mode == CONSTANT ? parameter_value[7:0] : words[position >> 2][8*(position & 3) +: 8];
      for (int index = 0; index < 4; index++)
        stimulus_units[position][index] = 2 * int'(levels[2*index +: 2]) - 3;
    end
    gain = mode == QAM ? (parameter_value >> 4) & 15 : 0;
    amplitude = mode == QAM ? parameter_value & 15 : 4;
    data = '0;
    for (int position = 0; position < 32; position++) begin
      for (int index = 0; index < 4; index++) begin
        if (mode == FULL_SCALE) begin
          value = int'($signed(parameter_value[7:0]));
        end else begin
          flat = 4 * position + index;
          noise = ((int'(words[8 + (flat >> 3)][4*(flat & 7) +: 4]) - 8) * amplitude) >>> 3;
          bend = gain == 0 ? 0 : (distortion(position, index >> 1, index & 1) * gain) >>> 5;
          value = 16 * stimulus_units[position][index] + bend + noise;
          value = value > 127 ? 127 : value < -128 ? -128 : value;
        end
        data[32*position + 8*index +: 8] = value[7:0];
      end
    end
    lo = {words[25], words[24]};
    hi = {words[27], words[26]};
  endtask

  function automatic logic [1023:0] junk_data();
    logic [1023:0] data;
    for (int index = 0; index < 32; index++) begin
      junk_state = xorshift(junk_state);
      data[32*index +: 32] = junk_state;
    end
    return data;
  endfunction

  function automatic bit valid_pattern(input int mode, input int parameter_value, input int index);
    case (mode)
      EVERY: return 1'b1;
      NONE: return 1'b0;
      RANDOM: begin
        valid_state = xorshift(valid_state);
        return int'(valid_state & 32'hFF) < parameter_value;
      end
      GAPS: begin
        if (gap_left > 0) begin
          gap_left--;
          return 1'b0;
        end
        valid_state = xorshift(valid_state);
        gap_left = int'(valid_state % (parameter_value + 1));
        return 1'b1;
      end
      default: return index % parameter_value == 0;
    endcase
  endfunction

  // Symbol side of the main thread

  task automatic take_group(input int step, input int mode, input int parameter_value);
    logic [1023:0] data;
    logic [63:0] lo;
    logic [63:0] hi;
    int index = taken_count;
    make_group(mode, parameter_value, data, lo, hi);
    if (index >= group_count) fail($sformatf("group %0d taken, but the case has %0d", index, group_count));
    if (crc32(data, 128) != group_crc[index][63:32])
      fail($sformatf("stimulus of group %0d has CRC %h, the generator's %h", index, crc32(data, 128),
                     group_crc[index][63:32]));
    taken_count++;
    soft_in_valid = 1'b1;
    soft_in_data = data;
    overlap_step_q.push_back(step + 2);
    overlap_crc_q.push_back(group_crc[index][31:0]);
    if (!loopback) begin
      drive_step_q.push_back(step + 2);
      drive_lo_q.push_back(lo);
      drive_hi_q.push_back(hi);
    end
    if (waiting_group >= 0) begin
      due_step_q.push_back(step + 1 + OUTPUT_LATENCY);
      due_group_q.push_back(waiting_group);
    end
    waiting_group = index;
  endtask

  task automatic report_epoch();
    logic [31:0] info;
    string matched = "";
    bit lead_zero = 1'b1;
    if (epoch_info[epoch * variants] == 32'h0000FFFF) return;
    for (int variant = 0; variant < variants; variant++) begin
      if (!mask[variant]) continue;
      info = epoch_info[epoch * variants + variant];
      lead_zero &= info[31:16] != 16'hFFFF && info[15:8] == 8'd0 && info[0];
      if (info[31:16] == 16'hFFFF) matched = {matched, " settled"};
      else if (info[15:8] == 8'd7) matched = {matched, $sformatf(" +%0d", info[31:16])};
      else if (!info[0]) matched = {matched, $sformatf(" +%0d(lead %0d)", info[31:16], info[15:8])};
      else matched = {matched, $sformatf(" +%0d(lead %0d, entry shared)", info[31:16], info[15:8])};
    end
    if (lead_zero) lead_zero_epochs++;
    $display("epoch %0d: the request under traffic matches landing edges%s", epoch, matched);
  endtask

  task automatic symbol_reset(input int step, input int hold);
    sym_rst_n = 1'b0;
    srst_edge = step + 1;
    srst_release_step = step + hold;
    ready_edge = step + hold + 1 + CLEAR_CYCLES;
    srst_assert_time = $realtime;
    srst_ready_time = $realtime + sym_period / 2.0 + (hold + CLEAR_CYCLES) * sym_period;

    // Drop the outputs that the reset cuts off
    while (due_step_q.size() > 0 && due_step_q[$] > step) begin
      void'(due_step_q.pop_back());
      void'(due_group_q.pop_back());
    end
    overlap_step_q.delete();
    overlap_crc_q.delete();
    waiting_group = -1;
    optional_limit = own_due;
    outputs_since_reset = 0;

    report_epoch();
    epoch++;
    mask = '1;
  endtask

  // Configuration side of the main thread

  task automatic post_cfg_reset(input int hold);
    flush_own = own_due;
    flush_fwd = fwd_due;
    crst_request = hold;
  endtask

  function automatic bit own_settled();
    int pointer = own_ptr;
    logic [71:0] entry;
    while (pointer < own_due) begin
      entry = expected[first_variant() * response_count + pointer];
      if (!entry[64] && pointer >= optional_limit) return 1'b0;
      pointer += packet_length(entry[31:0]);
    end
    return 1'b1;
  endfunction

  function automatic bit cfg_idle();
    return tx_word_q.size() == 0 && !tx_valid && fwd_ptr >= fwd_due && own_settled();
  endfunction

  task automatic wait_cfg(input int timeout);
    int start = cfg_edge;
    while (!cfg_idle()) begin
      @(negedge cfg_clk);
      if (cfg_edge - start > timeout)
        fail($sformatf("no answer within %0d cfg cycles: %0d of %0d response words, %0d of %0d forwarded words, %0d words to send",
                       timeout, own_ptr, own_due, fwd_ptr, fwd_due, tx_word_q.size() + tx_valid));
    end
    @(negedge sym_clk);
  endtask

  task automatic log_text(inout int pc, input int count);
    string text = "";
    for (int index = 0; index < count; index++) begin
      text = {text, $sformatf("%s", commands[pc])};
      pc++;
    end
    $display("[%0t] %s: %s", $realtime, test_name, text);
  endtask

  // Commands

  task automatic execute(input logic [63:0] word, inout int pc, input bit in_segment);
    case (word[63:56])
      SEND: begin
        tx_word_q.push_back(word[31:0]);
        tx_gap_q.push_back(int'(word[47:40]));
      end
      EXPECT: own_due += int'(word[15:0]);
      EXPECT_FWD: fwd_due += int'(word[15:0]);
      SRST: symbol_reset(sym_edge, int'(word[15:0]));
      CRST: begin
        post_cfg_reset(int'(word[15:0]));
        if (word[16] && !in_segment) begin
          int done = crst_done + 1;
          while (crst_done < done) @(negedge cfg_clk);
          @(negedge sym_clk);
        end
      end
      OVL_LOOP: loopback = word[0];
      READY: ready_probability = int'(word[8:0]);
      LEAD_ZERO: begin
        if (lead_zero_epochs == 0)
          fail("no table word read landed while lane 0 led and another lane read its entry");
        $display("[%0t] %s: %0d table word reads landed while lane 0 led and another lane read its entry",
                 $realtime, test_name, lead_zero_epochs);
      end
      LOG: log_text(pc, int'(word[7:0]));
      default: fail($sformatf("command %h at %0d is not known", word, pc - 1));
    endcase
  endtask

  task automatic segment(input logic [63:0] header, inout int pc);
    int steps = int'(header[55:40]);
    int valid_mode = int'(header[39:36]);
    int valid_parameter = int'(header[35:28]);
    int data_mode = int'(header[27:24]);
    int data_parameter = int'(header[23:16]);
    int event_step [$];
    logic [63:0] event_word [$];
    int step;
    bit valid;
    for (int index = 0; index < int'(header[15:0]); index++) begin
      if (commands[pc][63:56] != EVENT) fail($sformatf("segment event expected at %0d", pc));
      event_step.push_back(int'(commands[pc][55:40]));
      event_word.push_back(commands[pc + 1]);
      pc += 2;
    end
    gap_left = 0;
    for (int index = 0; index < steps; index++) begin
      while (event_step.size() > 0 && event_step[0] == index) begin
        execute(event_word[0], pc, 1'b1);
        void'(event_step.pop_front());
        void'(event_word.pop_front());
      end
      step = sym_edge;
      valid = valid_pattern(valid_mode, valid_parameter, index);
      if (valid && step + 1 >= ready_edge) begin
        take_group(step, data_mode, data_parameter);
      end else begin
        // Offer groups that must be ignored before the clear ends
        soft_in_valid = valid;
        soft_in_data = junk_data();
      end
      @(negedge sym_clk);
    end
    soft_in_valid = 1'b0;
  endtask

  task automatic finish_run();
    if (taken_count != group_count) fail($sformatf("%0d groups taken, the case has %0d", taken_count, group_count));
    if (due_step_q.size() != 0) fail($sformatf("%0d corrected groups still due", due_step_q.size()));
    if (!own_settled() || own_due != response_count)
      fail($sformatf("%0d of %0d response words checked", own_ptr, response_count));
    if (fwd_ptr != forward_count) fail($sformatf("%0d of %0d forwarded words checked", fwd_ptr, forward_count));
    report_epoch();
    $display("%0d groups, %0d corrected groups checked, %0d response words, %0d forwarded words", taken_count,
             outputs_seen, own_ptr, fwd_ptr);
    if (workload)
      $display("FIGURE symbols_per_cycle %0.3f",
               32.0 * outputs_since_reset / real'(last_output_step - first_output_step + 1));
    $display("BENCH PASS");
    stop();
  endtask

  task automatic run_commands();
    int pc = 8;
    logic [63:0] word;
    forever begin
      word = commands[pc];
      pc++;
      case (word[63:56])
        SYM: segment(word, pc);
        WAIT_CFG: wait_cfg(int'(word[31:0]));
        WAIT_CFG_CYCLES: begin
          repeat (int'(word[31:0])) @(negedge cfg_clk);
          @(negedge sym_clk);
        end
        WAIT_TX: begin
          int start = cfg_edge;
          while (tx_word_q.size() > 0 || tx_valid) begin
            @(negedge cfg_clk);
            if (cfg_edge - start > 4000) fail("cfg_in_ready stayed low for 4000 cfg cycles");
          end
          @(negedge sym_clk);
        end
        END: finish_run();
        default: execute(word, pc, 1'b0);
      endcase
    end
  endtask

  // Symbol side monitor

  task automatic check_group(input int index, input int step);
    logic [31:0] seen = crc32(corr_out_data, 128);
    logic [63:0] matched = '0;
    for (int variant = 0; variant < variants; variant++)
      if (mask[variant] && corrected_crc[variant * group_count + index] == seen) matched[variant] = 1'b1;
    if (matched == '0) begin
      $display("corr_out_data of group %0d: %h", index, corr_out_data);
      fail($sformatf("group %0d output at step %0d has CRC %h, expected %h", index, step, seen,
                     corrected_crc[first_variant() * group_count + index]));
    end
    mask = matched;
  endtask

  task automatic symbol_monitor();
    int step;
    bit due;
    bit quiet;
    forever begin
      @(negedge sym_clk);
      step = sym_edge;
      if (step == srst_release_step) sym_rst_n = 1'b1;

      // Drive the overlap inputs as a neighbour would
      while (drive_step_q.size() > 0 && drive_step_q[0] <= step) begin
        ovl_lo_drive = drive_lo_q.pop_front();
        ovl_hi_drive = drive_hi_q.pop_front();
        void'(drive_step_q.pop_front());
      end

      // Check the corrected groups
      quiet = step >= srst_edge && step < srst_edge + 4;
      due = due_step_q.size() > 0 && due_step_q[0] == step;
      if (quiet) begin
        // Keep a group that still leaves while the reset is synchronized
        if (corr_out_valid === 1'b1) last_data = corr_out_data;
      end else begin
        if (corr_out_valid !== due)
          fail($sformatf("corr_out_valid is %b, expected %b", corr_out_valid, due));
        if (due) begin
          check_group(due_group_q[0], step);
          last_data = corr_out_data;
          outputs_seen++;
          if (step >= srst_edge) begin
            if (outputs_since_reset == 0) first_output_step = step;
            last_output_step = step;
            outputs_since_reset++;
          end
        end else if (outputs_seen > 0 && corr_out_data !== last_data) begin
          // The output register holds through a symbol reset and its clear as well
          fail("corr_out_data changed while corr_out_valid was low");
        end
      end
      while (due_step_q.size() > 0 && due_step_q[0] <= step) begin
        void'(due_step_q.pop_front());
        void'(due_group_q.pop_front());
      end

      // Check the overlap outputs
      while (overlap_step_q.size() > 1 && overlap_step_q[1] <= step) begin
        void'(overlap_step_q.pop_front());
        void'(overlap_crc_q.pop_front());
      end
      if (!quiet && overlap_step_q.size() > 0 && overlap_step_q[0] <= step
          && crc32({896'h0, ovl_hi_out, ovl_lo_out}, 16) != overlap_crc_q[0])
        fail($sformatf("ovl_lo_out %h, ovl_hi_out %h differ from the decisions of the last group", ovl_lo_out,
                       ovl_hi_out));

      // Decisions from before a reset must not reach the neighbours
      if (!quiet && step >= srst_edge && (overlap_step_q.size() == 0 || overlap_step_q[0] > step)
          && {ovl_hi_out, ovl_lo_out} !== 128'h0)
        fail($sformatf("ovl_lo_out %h, ovl_hi_out %h before the first group after the reset", ovl_lo_out,
                       ovl_hi_out));
    end
  endtask

  // Configuration side driver and monitor

  task automatic match_forwarded(input bit tolerant);
    bit same = fwd_ptr + rx_length <= fwd_due;
    for (int index = 0; index < rx_length && same; index++)
      same = forwarded[fwd_ptr + index] === rx_words[index];
    if (same) fwd_ptr += rx_length;
    else if (!tolerant)
      fail($sformatf("forwarded packet with header %h, expected %h (%0d of %0d words checked)", rx_words[0],
                     forwarded[fwd_ptr], fwd_ptr, fwd_due));
  endtask

  function automatic bit word_matches(input logic [71:0] entry, input logic [31:0] seen);
    return entry[66] || seen === entry[31:0] || (entry[65] && seen === entry[63:32]);
  endfunction

  task automatic match_response(input bit tolerant);
    logic [71:0] entry;
    logic [63:0] matched = '0;
    int length;
    bit same;
    forever begin
      if (own_ptr >= own_due) begin
        if (!tolerant) fail($sformatf("response %h was not asked for", rx_words[0]));
        return;
      end
      entry = expected[first_variant() * response_count + own_ptr];
      length = packet_length(entry[31:0]);
      if (word_matches(entry, rx_words[0]) && length == rx_length) break;
      if (entry[64] || own_ptr < optional_limit) begin
        own_ptr += length;
        continue;
      end
      if (!tolerant) fail($sformatf("response header %h, expected %h", rx_words[0], entry[31:0]));
      return;
    end
    for (int variant = 0; variant < variants; variant++) begin
      same = mask[variant];
      for (int index = 0; index < rx_length && same; index++)
        same = word_matches(expected[variant * response_count + own_ptr + index], rx_words[index]);
      matched[variant] = same;
    end
    if (matched == '0) begin
      if (tolerant) return;
      for (int index = 0; index < rx_length; index++)
        $display("response word %0d: %h, expected %h", index, rx_words[index],
                 expected[first_variant() * response_count + own_ptr + index]);
      fail($sformatf("response to request with header %h differs", rx_words[0]));
    end
    mask = matched;
    own_ptr += rx_length;
  endtask

  task automatic receive(input logic [31:0] word, input bit tolerant);
    if (word[31]) begin
      if (rx_count != 0 && !tolerant) fail($sformatf("header %h on cfg_out inside a packet", word));
      rx_count = 0;
      rx_length = packet_length(word);
    end else if (rx_count == 0) begin
      if (!tolerant) fail($sformatf("data word %h on cfg_out outside a packet", word));
      return;
    end
    rx_words[rx_count] = word;
    rx_count++;
    if (rx_count < rx_length) return;
    rx_count = 0;
    if (rx_words[0][30] && rx_words[0][29:27] == 3'd0) match_response(tolerant);
    else match_forwarded(tolerant);
  endtask

  task automatic cfg_side();
    int edge_count;
    bit quiet;
    bit in_reset;
    real edge_time;
    forever begin
      @(negedge cfg_clk);
      edge_count = cfg_edge;
      edge_time = $realtime - cfg_period / 2.0;

      // Retire the word taken at the last edge
      if (tx_valid && ready_prev) tx_valid = 1'b0;

      // Assert or release the configuration reset
      if (crst_active) begin
        crst_count--;
        if (crst_count == 0) begin
          cfg_rst_n = 1'b1;
          crst_active = 1'b0;
          crst_release_edge = edge_count + 1;
          release_time = $realtime + cfg_period / 2.0;
          ready_wait = 1'b1;
          crst_done++;
        end
      end else if (crst_request > 0) begin
        cfg_rst_n = 1'b0;
        crst_active = 1'b1;
        crst_count = crst_request;
        crst_request = 0;
        crst_assert_edge = edge_count + 1;
        crst_release_edge = 1 << 30;
        tx_holdoff_edge = edge_count + 5;
        crst_flush = 1'b1;
      end
      quiet = edge_count >= crst_assert_edge && edge_count < crst_assert_edge + 4;
      in_reset = edge_count >= crst_assert_edge + 4 && (crst_active || edge_count <= crst_release_edge);
      if (crst_flush && edge_count >= crst_assert_edge + 4) begin
        crst_flush = 1'b0;
        if (own_ptr < flush_own) own_ptr = flush_own;
        if (fwd_ptr < flush_fwd) fwd_ptr = flush_fwd;
        rx_count = 0;
        stalled = 1'b0;
      end

      // Offer the next word
      if (!tx_valid && edge_count >= tx_holdoff_edge && tx_word_q.size() > 0) begin
        if (tx_gap_q[0] > 0) begin
          tx_gap_q[0]--;
        end else begin
          tx_valid = 1'b1;
          tx_data = tx_word_q.pop_front();
          void'(tx_gap_q.pop_front());
        end
      end
      junk_state = xorshift(junk_state);
      cfg_in_valid = tx_valid;
      cfg_in_data = tx_valid ? tx_data : junk_state;

      // Check the outputs during resets
      if (in_reset && (cfg_in_ready !== 1'b0 || cfg_out_valid !== 1'b0))
        fail($sformatf("cfg_in_ready %b, cfg_out_valid %b during the configuration reset", cfg_in_ready,
                       cfg_out_valid));
      if (edge_time >= srst_assert_time + 6.0 * (sym_period + cfg_period) && edge_time < srst_ready_time
          && cfg_in_ready !== 1'b0)
        fail("cfg_in_ready is high while the symbol domain is in reset");
      if (ready_wait && cfg_in_ready === 1'b1) ready_wait = 1'b0;
      if (ready_wait && !crst_active && edge_count > crst_release_edge + 40 && release_time > srst_ready_time)
        fail("cfg_in_ready is still low 40 cycles after the configuration reset");

      // Check and take cfg_out
      if (!quiet && edge_count >= 4) begin
        if (cfg_out_valid !== 1'b1 && cfg_out_data !== 32'h0)
          fail($sformatf("cfg_out_data is %h while cfg_out_valid is low", cfg_out_data));
        if (stalled && (cfg_out_valid !== 1'b1 || cfg_out_data !== stalled_data))
          fail("cfg_out_valid or cfg_out_data changed before cfg_out_ready");
      end
      ready_state = xorshift(ready_state);
      cfg_out_ready = int'(ready_state & 32'hFF) < ready_probability;
      stalled = cfg_out_valid === 1'b1 && !cfg_out_ready;
      stalled_data = cfg_out_data;
      if (cfg_out_valid === 1'b1 && cfg_out_ready) receive(cfg_out_data, quiet);
      ready_prev = cfg_in_ready === 1'b1;
    end
  endtask

  // Configuration port across a symbol reset

  function automatic real port_fall_time(input real earliest, input int phase);
    real target = (0.223 + 0.25 * phase) * sym_period;
    real first_cfg = cfg_offset + cfg_period / 2.0;
    real fall;
    real after_cfg;
    int first = int'($ceil(earliest / sym_period));
    // A fall 0.024 or 0.274 cycles after a sym_clk edge gives ten phases 0.25 ns apart against cfg_clk
    for (int sym_index = first; sym_index < first + 10; sym_index++) begin
      for (int half = 0; half < 2; half++) begin
        fall = (sym_index + 0.5 + (half == 0 ? 0.024 : 0.274)) * sym_period;
        after_cfg = fall - first_cfg - cfg_period * $floor((fall - first_cfg) / cfg_period);
        if (after_cfg > target - 0.0005 && after_cfg < target + 0.0005) return fall;
      end
    end
    return -1.0;
  endfunction

  task automatic port_monitor();
    real since;
    forever begin
      @(posedge cfg_clk);
      since = $realtime - port_fall;
      if (since >= port_close && $realtime < port_open && cfg_in_ready !== 1'b0) begin
        if (cfg_in_valid)
          fail($sformatf("word %h taken %0.3f ns after sym_rst_n fell, while the symbol domain is in reset",
                         cfg_in_data, since));
        fail($sformatf("cfg_in_ready is %b %0.3f ns after sym_rst_n fell, while the symbol domain is in reset",
                       cfg_in_ready, since));
      end
      // A word taken here was first offered from the previous cfg_clk edge, since cfg_out_ready is held high.
      // That earlier edge is the one timed against the fall of sym_rst_n. Before the configuration reset is
      // first released the port's registers hold whatever they powered up with, so nothing is taken there.
      if (cfg_rst_n === 1'b1 && cfg_out_valid === 1'b1 && cfg_out_ready) begin
        port_rx_q.push_back(cfg_out_data);
        port_rx_time_q.push_back($realtime - cfg_period);
      end
    end
  endtask

  // Return at the cfg_clk edge that takes the word, with cfg_in_valid still high
  task automatic port_offer(input logic [31:0] word, output real taken);
    int start = cfg_edge;
    cfg_in_valid = 1'b1;
    cfg_in_data = word;
    forever begin
      @(posedge cfg_clk);
      if (cfg_in_ready === 1'b1) break;
      if (cfg_edge - start > PORT_TIMEOUT)
        fail($sformatf("word %h not taken within %0d cfg cycles", word, PORT_TIMEOUT));
    end
    taken = $realtime;
  endtask

  task automatic port_withdraw();
    @(negedge cfg_clk);
    junk_state = xorshift(junk_state);
    cfg_in_valid = 1'b0;
    cfg_in_data = junk_state;
  endtask

  task automatic port_send(input logic [31:0] word, output real taken);
    port_offer(word, taken);
    port_withdraw();
  endtask

  task automatic port_word(output logic [31:0] word, output real offered, input int start, input string request_name);
    while (port_rx_q.size() == 0) begin
      @(negedge cfg_clk);
      if (cfg_edge - start > PORT_TIMEOUT)
        fail($sformatf("no response to the %s within %0d cfg cycles", request_name, PORT_TIMEOUT));
    end
    word = port_rx_q.pop_front();
    offered = port_rx_time_q.pop_front();
  endtask

  // Leaves in port_offered the cfg_clk edge from which the header was offered
  task automatic port_response(output logic [31:0] header, output logic [31:0] data, input string request_name);
    int start = cfg_edge;
    real offered;
    port_word(header, port_offered, start, request_name);
    if (!header[31]) fail($sformatf("data word %h on cfg_out outside a packet", header));
    data = '0;
    if (packet_length(header) == 2) port_word(data, offered, start, request_name);
    else if (packet_length(header) != 1) fail($sformatf("response header %h, expected a one- or two-word packet", header));
  endtask

  task automatic port_trial(input int phase, input int offset);
    logic [31:0] header;
    logic [31:0] data;
    real fall;
    real taken;
    real status_taken;
    real since;
    bit early;
    string outcome;

    // Give OVL_DELAY a value that the reset must clear
    port_send(WRITE_OVL_DELAY, taken);
    port_send(OVL_DELAY_WRITTEN, taken);
    port_response(header, data, "OVL_DELAY write");
    if (header !== (WRITE_OVL_DELAY | RESPONSE_BIT))
      fail($sformatf("response header %h, expected %h", header, WRITE_OVL_DELAY | RESPONSE_BIT));
    repeat (2) @(negedge cfg_clk);

    // Reset at the phase and offer the read to the cfg_clk edge numbered offset after the fall
    fall = port_fall_time($realtime + cfg_period, phase);
    if (fall < 0.0) fail("no sym_rst_n fall time for the phase");
    #(fall - $realtime);
    port_fall = fall;
    port_open = 1.0e12;
    sym_rst_n = 1'b0;
    fork
      begin
        #(PORT_HOLD * sym_period);
        sym_rst_n = 1'b1;
        @(posedge sym_clk);
        port_open = $realtime + CLEAR_CYCLES * sym_period;
      end
      begin
        if (offset > 1) begin
          repeat (offset - 1) @(posedge cfg_clk);
          @(negedge cfg_clk);
        end
        port_send(READ_OVL_DELAY, taken);
        port_send(READ_STATUS, status_taken);
      end
    join
    since = taken - fall;
    early = since < port_close;
    port_requests++;
    if (early) port_early++;

    // Responses in request order
    port_response(header, data, "OVL_DELAY read");
    if (header === (READ_OVL_DELAY | RESPONSE_BIT)) begin
      if (early)
        fail($sformatf("OVL_DELAY read taken %0.3f ns after sym_rst_n fell is answered, but must be discarded",
                       since));
      if (data !== OVL_DELAY_RESET)
        fail($sformatf("OVL_DELAY read taken %0.3f ns after sym_rst_n fell returns %h, expected %h", since, data,
                       OVL_DELAY_RESET));
      port_answered++;
      outcome = $sformatf("answered with %h", data);
      port_response(header, data, "STATUS read");
    end else if (early) begin
      port_discarded++;
      outcome = "discarded";
    end else begin
      fail($sformatf("OVL_DELAY read taken %0.3f ns after sym_rst_n fell got no response, next header %h", since,
                     header));
    end
    if (header !== (READ_STATUS | RESPONSE_BIT) || data !== '0)
      fail($sformatf("STATUS read response %h %h, expected %h 00000000", header, data, READ_STATUS | RESPONSE_BIT));
    $display("[%0t] %s: fall %0.3f ns after cfg_clk, first edge %0d: taken at +%0.3f ns, edge a+80 at +%0.3f ns, %s",
             $realtime, test_name, (0.223 + 0.25 * phase) * sym_period, offset, since, port_open - fall,
             outcome);

    // Check that nothing else arrives
    repeat (4) @(negedge cfg_clk);
    if (port_rx_q.size() != 0) fail($sformatf("word %h on cfg_out that no request asked for", port_rx_q[0]));
  endtask

  task automatic flight_trial(input bit slice_read, input int phase, input int edges);
    logic [31:0] write_header;
    logic [31:0] read_header;
    logic [31:0] written;
    logic [31:0] reset_value;
    logic [31:0] header;
    logic [31:0] data;
    string request_name;
    real fall;
    real taken;
    real read_taken;
    real reread_taken;
    real since;
    string outcome;

    // Select the register
    if (slice_read) begin
      request_name = "slice 7 STEP read";
      write_header = WRITE_STEP_7;
      read_header = READ_STEP_7;
      written = STEP_WRITTEN;
      reset_value = STEP_RESET;
    end else begin
      request_name = "OVL_DELAY read";
      write_header = WRITE_OVL_DELAY;
      read_header = READ_OVL_DELAY;
      written = OVL_DELAY_WRITTEN;
      reset_value = OVL_DELAY_RESET;
    end

    // Give the register a value that the reset must clear
    port_send(write_header, taken);
    port_send(written, taken);
    port_response(header, data, "write");
    if (header !== (write_header | RESPONSE_BIT))
      fail($sformatf("response header %h, expected %h", header, write_header | RESPONSE_BIT));
    repeat (2) @(negedge cfg_clk);

    // Take the read, then drop sym_rst_n the given number of cfg cycles and the phase later
    port_offer(read_header, read_taken);
    fall = read_taken + edges * cfg_period + (0.223 + 0.25 * phase) * sym_period;
    fork
      port_withdraw();
      begin
        #(fall - $realtime);
        port_fall = fall;
        port_open = 1.0e12;
        sym_rst_n = 1'b0;
        #(PORT_HOLD * sym_period);
        sym_rst_n = 1'b1;
        @(posedge sym_clk);
        port_open = $realtime + CLEAR_CYCLES * sym_period;
      end
    join
    flight_requests++;

    // Read again, which the port takes once the symbol domain has left its reset
    port_send(read_header, reread_taken);

    // A response offered before the second read was taken belongs to the first
    port_response(header, data, request_name);
    since = port_offered - fall;
    if (port_offered < reread_taken) begin
      if (header !== (read_header | RESPONSE_BIT) || data !== written)
        fail($sformatf("%s taken %0.3f ns before sym_rst_n fell answered %h %h, expected %h %h", request_name,
                       fall - read_taken, header, data, read_header | RESPONSE_BIT, written));
      if (since > port_answer)
        fail($sformatf("%s taken %0.3f ns before sym_rst_n fell answered from the cfg_clk edge %0.3f ns after the fall",
                       request_name, fall - read_taken, since));
      if (since < 0.0) flight_before++;
      else flight_after++;
      outcome = $sformatf("answered from the edge %0.3f ns after the fall", since);
      port_response(header, data, {request_name, " after the reset"});
    end else begin
      flight_discarded++;
      outcome = "discarded";
    end
    if (header !== (read_header | RESPONSE_BIT) || data !== reset_value)
      fail($sformatf("%s after the reset answered %h %h, expected %h %h", request_name, header, data,
                     read_header | RESPONSE_BIT, reset_value));
    $display("[%0t] %s: %s taken %0.3f ns before sym_rst_n fell, %0.3f ns after cfg_clk: %s", $realtime, test_name,
             request_name, fall - read_taken, (0.223 + 0.25 * phase) * sym_period, outcome);

    // Check that nothing else arrives
    repeat (4) @(negedge cfg_clk);
    if (port_rx_q.size() != 0) fail($sformatf("word %h on cfg_out that no request asked for", port_rx_q[0]));
  endtask

  task automatic port_run();
    $display("[%0t] %s: %0d phases of the sym_rst_n fall, request offered in each of the %0d cfg cycles after it",
             $realtime, test_name, PORT_PHASES, PORT_OFFSETS);
    cfg_out_ready = 1'b1;
    repeat (8) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    sym_rst_n = 1'b1;
    for (int phase = 0; phase < PORT_PHASES; phase++)
      for (int offset = 1; offset <= PORT_OFFSETS; offset++)
        port_trial(phase, offset);
    if (port_answered + port_discarded != port_requests)
      fail($sformatf("%0d requests taken, %0d answered, %0d discarded", port_requests, port_answered,
                     port_discarded));
    $display("%0d requests after a symbol reset, %0d taken in the first %0.1f ns and %0d of those discarded, %0d answered",
             port_requests, port_early, port_close, port_discarded, port_answered);

    // Take a read in each of the cfg cycles before the fall
    // The slice read comes back later than OVL_DELAY, so its sweep starts further before the fall
    $display("[%0t] %s: %0d phases of the sym_rst_n fall, read taken in each of the %0d (OVL_DELAY) or %0d (slice 7 STEP) cfg cycles before it",
             $realtime, test_name, FLIGHT_PHASES, FLIGHT_EDGES_OWN, FLIGHT_EDGES_SLICE);
    for (int phase = 0; phase < FLIGHT_PHASES; phase++)
      for (int edges = 0; edges < FLIGHT_EDGES_OWN; edges++)
        flight_trial(1'b0, 3 * phase, edges);
    for (int phase = 0; phase < FLIGHT_PHASES; phase++)
      for (int edges = 0; edges < FLIGHT_EDGES_SLICE; edges++)
        flight_trial(1'b1, 3 * phase, edges);
    if (flight_before + flight_after + flight_discarded != flight_requests)
      fail($sformatf("%0d reads taken before a symbol reset, %0d answered, %0d discarded", flight_requests,
                     flight_before + flight_after, flight_discarded));
    if (flight_after + flight_discarded == 0) fail("no read was still waiting or executing when sym_rst_n fell");
    $display("%0d reads taken before a symbol reset, %0d answered before the fall, %0d after it within %0.1f ns, %0d discarded",
             flight_requests, flight_before, flight_after, port_answer, flight_discarded);
    $display("BENCH PASS");
    stop();
  endtask

  // Start

  initial begin
    logic [63:0] header [8];
    if (!$value$plusargs("test=%s", test_name)) fail("no +test=NAME");
    if (!$value$plusargs("period_ns=%f", sym_period)) sym_period = 1.0;
    cfg_period = 2.5 * sym_period;
    port_run_selected = test_name == "sym_reset_port";
    if (port_run_selected) begin
      // cfg_clk edges 0.301 and 0.801 ns after sym_clk edges
      cfg_offset = 0.551 * sym_period;
      // The flag takes up to 1 ns, and the ready register one cfg_clk cycle more
      port_close = 1.0 + cfg_period;
      // A result at the port within that time is offered from the next cfg_clk edge
      port_answer = port_close + cfg_period;
      watchdog_steps = (PORT_PHASES * PORT_OFFSETS + FLIGHT_PHASES * (FLIGHT_EDGES_OWN + FLIGHT_EDGES_SLICE)) * 1000;
    end else begin
      $readmemh({"tests/cases/", test_name, ".cmd"}, commands);
      $readmemh({"tests/cases/", test_name, ".grp"}, group_crc);
      $readmemh({"tests/cases/", test_name, ".corr"}, corrected_crc);
      $readmemh({"tests/cases/", test_name, ".rsp"}, expected);
      $readmemh({"tests/cases/", test_name, ".fwd"}, forwarded);
      $readmemh({"tests/cases/", test_name, ".var"}, epoch_info);
      for (int index = 0; index < 8; index++) header[index] = commands[index];
      if (header[0][63:32] !== 32'h4E4C4331) fail({"no case file tests/cases/", test_name, ".cmd"});
      variants = int'(header[1][63:48]);
      epochs = int'(header[1][47:32]);
      group_count = int'(header[1][31:0]);
      response_count = int'(header[2][63:32]);
      forward_count = int'(header[2][31:0]);
      cfg_offset = real'(header[3][63:32]) / 1000.0 * sym_period;
      watchdog_steps = int'(header[3][31:0]);
      data_state = header[4][63:32];
      valid_state = header[4][31:0];
      workload = header[5][0];
      if (variants < 1 || variants > 64 || group_count * variants > CORRECTED || response_count * variants > RESPONSES
          || forward_count > FORWARDS || epochs * variants > EPOCH_INFO || group_count > GROUPS)
        fail("case files exceed the bench's arrays");
      srst_ready_time = (FIRST_STEP + CLEAR_CYCLES + 0.5) * sym_period;
      $display("[%0t] %s: %0d groups, %0d response words, %0d forwarded words, %0d variants", $realtime, test_name,
               group_count, response_count, forward_count, variants);
    end

    // edges are counted where they are made, so a negedge always sees the count of the last posedge
    fork
      forever begin
        #(sym_period / 2.0);
        sym_clk = ~sym_clk;
        if (sym_clk) sym_edge++;
      end
      begin
        #(cfg_offset);
        forever begin
          #(cfg_period / 2.0);
          cfg_clk = ~cfg_clk;
          if (cfg_clk) cfg_edge++;
        end
      end
      if (!port_run_selected) symbol_monitor();
      if (!port_run_selected) cfg_side();
      if (port_run_selected) port_monitor();
      begin
        #(watchdog_steps * sym_period);
        fail($sformatf("watchdog after %0d symbol cycles", watchdog_steps));
      end
    join_none

    if (port_run_selected) port_run();
    repeat (FIRST_STEP) @(negedge sym_clk);
    run_commands();
  end

endmodule

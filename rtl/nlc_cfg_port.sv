// Configuration packet port

module nlc_cfg_port (
  input  logic cfg_clk,
  input  logic rst_n,
  input  logic scan_en,

  // Streams
  input  logic cfg_in_valid,
  input  logic [31:0] cfg_in_data,
  output logic cfg_in_ready,
  output logic cfg_out_valid,
  output logic [31:0] cfg_out_data,
  input  logic cfg_out_ready,

  // Bridge
  output logic start,
  output logic [2:0] start_opcode,
  output logic [3:0] start_slice,
  output logic [9:0] start_addr,
  output logic [30:0] start_wdata,
  input  logic link_up,
  input  logic link_idle,
  input  logic sym_busy,
  input  logic sym_rst_flag,
  input  logic finish,
  input  logic abort,
  input  logic result_error,
  input  logic [63:0] result_data
);

  localparam int BUFFER_WORDS = 4;

  typedef enum logic [1:0] {
    PORT_COLLECT,
    PORT_ISSUE,
    PORT_WAIT,
    PORT_SEND
  } port_state_t;

  port_state_t state;
  port_state_t state_next;
  logic in_valid;
  logic [31:0] in_word;
  logic in_clock;
  logic accept;
  logic consume;
  logic in_header;
  logic in_response;
  logic [2:0] in_hops;
  logic [2:0] in_opcode;
  logic [2:0] in_length;
  logic in_local;
  logic [31:0] in_header_out;
  logic open;
  logic local_request;
  logic [2:0] count;
  logic [2:0] length;
  logic [1:0] send_index;
  logic packet_done;
  logic out_free;
  logic send;
  logic [2:0] header_opcode;
  logic [2:0] response_length;
  logic [31:0] words [BUFFER_WORDS];
  logic [31:0] response_words [BUFFER_WORDS];
  logic [BUFFER_WORDS-1:0] word_load;
  logic [BUFFER_WORDS-1:0] word_clock;

  // Input register
  assign accept = cfg_in_valid & cfg_in_ready;
  assign consume = state == PORT_COLLECT && in_valid;

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept | in_valid & !consume;
    end
  end

  nlc_clock_gate u_in_gate (
    .clk(cfg_clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(in_clock)
  );

  always_ff @(posedge in_clock) begin
    in_word <= cfg_in_data;
  end

  // Read the header fields
  assign in_header = in_word[31];
  assign in_response = in_word[30];
  assign in_hops = in_word[29:27];
  assign in_opcode = in_word[26:24];

  // Words in a response: a register value, or a 64-bit value in three words
  function automatic logic [2:0] response_words_for(input logic [2:0] opcode);
    case (opcode)
      3'd1: return 3'd2;
      3'd2, 3'd3: return 3'd4;
      default: return 3'd1;
    endcase
  endfunction

  assign in_length = in_response ? response_words_for(in_opcode) : in_opcode == 3'd0 ? 3'd2 : 3'd1;
  assign in_local = !in_response && in_hops == 3'd0;

  // Count hops on a forwarded header when it is stored
  always_comb begin
    in_header_out = in_word;
    if (in_response && in_hops != 3'd7) begin
      in_header_out[29:27] = in_hops + 3'd1;
    end
    if (!in_response && in_hops != 3'd0) begin
      in_header_out[29:27] = in_hops - 3'd1;
    end
  end

  // Frame packets
  assign packet_done = consume && (in_header ? in_length == 3'd1 : open && count + 3'd1 == length);

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      count <= '0;
      length <= '0;
      local_request <= 1'b0;
    end else begin
      if (consume & in_header) begin
        open <= in_length != 3'd1;
        count <= 3'd1;
        length <= in_length;
        local_request <= in_local;
      end else if (consume & open) begin
        open <= !packet_done;
        count <= count + 3'd1;
      end
      if (finish) begin
        length <= response_length;
      end
    end
  end

  // Handle complete packets one at a time
  assign out_free = !cfg_out_valid | cfg_out_ready;
  assign send = state == PORT_SEND && out_free;
  assign start = state == PORT_ISSUE && link_idle;

  always_comb begin
    state_next = state;
    case (state)
      PORT_COLLECT: begin
        if (packet_done && (in_header ? in_local : local_request)) begin
          state_next = PORT_ISSUE;
        end else if (packet_done) begin
          state_next = PORT_SEND;
        end
      end
      PORT_ISSUE: begin
        if (sym_busy) begin
          state_next = PORT_COLLECT;
        end else if (link_idle) begin
          state_next = PORT_WAIT;
        end
      end
      PORT_WAIT: begin
        if (abort) begin
          state_next = PORT_COLLECT;
        end else if (finish) begin
          state_next = PORT_SEND;
        end
      end
      default: begin
        if (send && 3'(send_index) + 3'd1 == length) begin
          state_next = PORT_COLLECT;
        end
      end
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      state <= PORT_COLLECT;
      send_index <= '0;
      cfg_in_ready <= 1'b0;
    end else begin
      state <= state_next;
      if (state != PORT_SEND) begin
        send_index <= '0;
      end else if (send) begin
        send_index <= send_index + 2'd1;
      end
      // Closed at the first edge after the symbol reset flag rises, ahead of sym_busy
      cfg_in_ready <= state_next == PORT_COLLECT && link_up && !sym_busy && !sym_rst_flag;
    end
  end

  // Request fields for the bridge
  assign start_opcode = header_opcode;
  assign start_slice = words[0][23:20];
  assign start_addr = words[0][19:10];
  assign start_wdata = words[1][30:0];

  // Build the response in the buffer
  assign header_opcode = words[0][26:24];

  assign response_length = response_words_for(header_opcode);

  assign response_words[0] = {1'b1, 1'b1, 3'd0, words[0][26:10], 9'd0, result_error};
  assign response_words[1] = {1'b0, result_data[30:0]};
  assign response_words[2] = {1'b0, result_data[61:31]};
  assign response_words[3] = {1'b0, 29'd0, result_data[63:62]};

  // Packet buffer, one gated word each
  for (genvar w = 0; w < BUFFER_WORDS; w++) begin : g_word
    if (w == 0) begin : g_header
      assign word_load[w] = consume & in_header | finish;
    end else begin : g_data
      assign word_load[w] = consume & !in_header & open & count == 3'(w) | finish;
    end

    nlc_clock_gate u_word_gate (
      .clk(cfg_clk),
      .enable(word_load[w]),
      .test_enable(scan_en),
      .gated_clk(word_clock[w])
    );

    logic [31:0] word;

    always_ff @(posedge word_clock[w]) begin
      if (finish) begin
        word <= response_words[w];
      end else if (w == 0) begin
        word <= in_header_out;
      end else begin
        word <= in_word;
      end
    end

    assign words[w] = word;
  end

  // Output register, zero while idle
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      cfg_out_valid <= 1'b0;
      cfg_out_data <= '0;
    end else if (send) begin
      cfg_out_valid <= 1'b1;
      cfg_out_data <= words[send_index];
    end else if (cfg_out_ready) begin
      cfg_out_valid <= 1'b0;
      cfg_out_data <= '0;
    end
  end

endmodule

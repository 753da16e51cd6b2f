// Register bus hop

module nlc_bus_hop
  import nlc_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic sym_clk,
  input  logic scan_en,
  input  logic rst_n,

  // Request, inner side in and outer side out
  input  logic request_in_valid,
  input  logic [2:0] request_in_slice,
  input  logic [1:0] request_in_op,
  input  logic [9:0] request_in_addr,
  input  logic [30:0] request_in_wdata,
  output logic request_valid,
  output logic request_out_valid,
  output logic [2:0] request_out_slice,
  output logic [1:0] request_out_op,
  output logic [9:0] request_out_addr,
  output logic [30:0] request_out_wdata,

  // Response, from this slice or the outer side
  input  logic response_valid,
  input  logic [63:0] response_data,
  input  logic response_in_valid,
  input  logic [63:0] response_in_data,
  output logic response_out_valid,
  output logic [63:0] response_out_data
);

  logic addressed;
  logic passed;
  logic response_load;
  logic request_clock;
  logic response_clock;

  assign addressed = request_in_slice == 3'(INDEX);
  assign passed = INDEX != 0 && INDEX != SLICES - 1 && !addressed;
  assign response_load = response_valid | response_in_valid;

  // Pass valids on
  // An end hop has no outer hop, so its request_out_valid stays low and synthesis drops the
  // flop. Kept unread, it joined a scan chain, and the RTL comparison at sign-off took it
  // for part of a recoded bus_valid.
  always_ff @(posedge sym_clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_out_valid <= 1'b0;
      response_out_valid <= 1'b0;
    end else begin
      request_valid <= request_in_valid & addressed;
      request_out_valid <= request_in_valid & passed;
      response_out_valid <= response_load;
    end
  end

  // Hold the request; it also drives the slice's register port
  nlc_clock_gate u_request_gate (
    .clk(sym_clk),
    .enable(request_in_valid),
    .test_enable(scan_en),
    .gated_clk(request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_out_slice <= request_in_slice;
    request_out_op <= request_in_op;
    request_out_addr <= request_in_addr;
    request_out_wdata <= request_in_wdata;
  end

  // Merge the response toward the center
  nlc_clock_gate u_response_gate (
    .clk(sym_clk),
    .enable(response_load),
    .test_enable(scan_en),
    .gated_clk(response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_out_data <= response_valid ? response_data : response_in_data;
  end

endmodule

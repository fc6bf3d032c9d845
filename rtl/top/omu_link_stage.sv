// Link station

module omu_link_stage
  import omu_pkg::*;
(
  input  logic                  clk,

  // request link, toward the slice
  input  logic                  request_rst_n_in,
  input  logic [LANE_BITS-1:0]  request_lane0_in,
  input  logic [LANE_BITS-1:0]  request_lane1_in,
  output logic                  request_rst_n_out,
  output logic [LANE_BITS-1:0]  request_lane0_out,
  output logic [LANE_BITS-1:0]  request_lane1_out,

  // response link, toward the merge
  input  logic                  response_valid_in,
  input  logic [RSP_BITS-1:0]   response_data_in,
  input  logic [1:0]            response_credit_in,
  input  logic                  response_ready_in,
  input  logic                  response_idle_in,
  input  logic                  response_map_full_in,
  output logic                  response_valid_out,
  output logic [RSP_BITS-1:0]   response_data_out,
  output logic [1:0]            response_credit_out,
  output logic                  response_ready_out,
  output logic                  response_idle_out,
  output logic                  response_map_full_out
);

  // stations carry no reset: the crossbar register and the slices are held in reset long enough to flush them
  always_ff @(posedge clk) begin
    request_rst_n_out <= request_rst_n_in;
    request_lane0_out <= request_lane0_in;
    request_lane1_out <= request_lane1_in;
  end

  always_ff @(posedge clk) begin
    response_valid_out <= response_valid_in;
    response_data_out <= response_data_in;
    response_credit_out <= response_credit_in;
    response_ready_out <= response_ready_in;
    response_idle_out <= response_idle_in;
    response_map_full_out <= response_map_full_in;
  end

endmodule

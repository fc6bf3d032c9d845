// Slice request link input register

module omu_slice_in
  import omu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] req_lane0,
  input  logic [31:0] req_lane1,
  output logic        reset,
  output logic [1:0]  update_valid,
  output logic [1:0][17:0] update_voxel,
  output logic [1:0][2:0]  update_hits,
  output logic [1:0][2:0]  update_misses,
  output logic        query_valid,
  output logic        query_status,
  output logic [17:0] query_voxel,
  output logic        marker_valid,
  output logic [1:0]  marker_kind,
  output logic [55:0] marker_config,
  output logic        lanes_busy
);

  logic        rst_n_q;
  logic [31:0] lane0_q;
  logic [31:0] lane1_q;
  logic [1:0]  kind0;
  logic [1:0]  kind1;

  // Register the reset
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  // Register both lanes, empty while the pin reset is low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane0_q <= '0;
      lane1_q <= '0;
    end else begin
      lane0_q <= req_lane0;
      lane1_q <= req_lane1;
    end
  end

  assign kind0 = lane0_q[31:30];
  assign kind1 = lane1_q[31:30];

  // Decode updates
  assign update_valid[0] = (kind0 == LANE_UPDATE) & rst_n_q;
  assign update_valid[1] = (kind1 == LANE_UPDATE) & rst_n_q;
  assign update_voxel[0] = lane0_q[17:0];
  assign update_voxel[1] = lane1_q[17:0];
  assign update_hits[0] = lane0_q[20:18];
  assign update_hits[1] = lane1_q[20:18];
  assign update_misses[0] = lane0_q[23:21];
  assign update_misses[1] = lane1_q[23:21];

  // Peel off the first query lane
  always_comb begin
    query_valid = 1'b0;
    query_status = 1'b0;
    query_voxel = '0;
    if (kind0 == LANE_QUERY) begin
      query_valid = rst_n_q;
      query_status = lane0_q[18];
      query_voxel = lane0_q[17:0];
    end else if (kind1 == LANE_QUERY) begin
      query_valid = rst_n_q;
      query_status = lane1_q[18];
      query_voxel = lane1_q[17:0];
    end
  end

  // Decode markers, lane 0 only
  assign marker_valid = (kind0 == LANE_MARKER) & rst_n_q;
  assign marker_kind = lane0_q[29:28];
  assign marker_config = {lane0_q[27:0], lane1_q[27:0]};

  assign lanes_busy = update_valid[0] | update_valid[1] | marker_valid;

endmodule

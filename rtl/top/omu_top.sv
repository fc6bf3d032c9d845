// Aquamarine-OMU top level

module omu_top
  import omu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // ray stream
  input  logic          ray_valid,
  output logic          ray_ready,
  input  logic [127:0]  ray_data,

  // query port
  input  logic          qry_req_valid,
  output logic          qry_req_ready,
  input  logic [63:0]   qry_req_data,
  output logic          qry_rsp_valid,
  input  logic          qry_rsp_ready,
  output logic [63:0]   qry_rsp_data,

  // status
  output logic          stat_idle,
  output logic          stat_map_full,

  // scan
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // reset
  logic west_rst_n;
  logic reset;

  // ray input to setup
  logic                ray_in_valid;
  logic                ray_in_ready;
  logic                ray_max_range;
  logic signed [19:0]  ray_origin_x;
  logic signed [19:0]  ray_origin_y;
  logic signed [19:0]  ray_origin_z;
  logic signed [19:0]  ray_end_x;
  logic signed [19:0]  ray_end_y;
  logic signed [19:0]  ray_end_z;
  logic signed [11:0]  map_origin_x;
  logic signed [11:0]  map_origin_y;
  logic signed [11:0]  map_origin_z;
  logic                ray_in_empty;

  // markers
  logic                  marker_request;
  logic [LANE_BITS-1:0]  marker_lane0;
  logic [LANE_BITS-1:0]  marker_lane1;
  logic                  marker_sent;

  // setup to traversers
  logic [TRAVERSERS-1:0]  traverser_free;
  logic [TRAVERSERS-1:0]  traverser_load;
  logic [TRAVERSERS-1:0]  traverser_idle;
  logic signed [17:0]     setup_diff_xy;
  logic signed [17:0]     setup_diff_xz;
  logic signed [17:0]     setup_diff_yz;
  logic [15:0]            setup_magnitude_x;
  logic [15:0]            setup_magnitude_y;
  logic [15:0]            setup_magnitude_z;
  logic signed [9:0]      setup_cell_x;
  logic signed [9:0]      setup_cell_y;
  logic signed [9:0]      setup_cell_z;
  logic [2:0]             setup_step_on;
  logic [2:0]             setup_step_down;
  logic [8:0]             setup_count_x;
  logic [8:0]             setup_count_y;
  logic [8:0]             setup_count_z;
  logic                   setup_max_range;
  logic                   setup_empty;
  logic                   traversers_idle;

  // traversers to crossbar
  logic [TRAVERSERS-1:0]        update_valid;
  logic [TRAVERSERS-1:0][20:0]  update_cell;
  logic [TRAVERSERS-1:0]        update_hit;
  logic [TRAVERSERS-1:0]        update_grant;

  // queries
  logic         admit;
  logic         admit_status;
  logic [13:0]  admit_tag;
  logic [20:0]  admit_cell;
  logic         response_taken;

  // crossbar and slice state
  logic [SLICES-1:0][LANE_BITS-1:0]  crossbar_lane0;
  logic [SLICES-1:0][LANE_BITS-1:0]  crossbar_lane1;
  logic                              crossbar_busy;
  logic [SLICES-1:0][1:0]            credit_return;
  logic                              credits_full;
  logic                              slices_ready;
  logic                              slices_idle;
  logic                              slices_map_full;
  logic                              link_empty;

  // request link stations
  logic [SLICES-1:0]                 first_rst_n;
  logic [SLICES-1:0][LANE_BITS-1:0]  first_lane0;
  logic [SLICES-1:0][LANE_BITS-1:0]  first_lane1;
  logic [SLICES-1:0]                 slice_rst_n;
  logic [SLICES-1:0][LANE_BITS-1:0]  slice_lane0;
  logic [SLICES-1:0][LANE_BITS-1:0]  slice_lane1;

  // response link stations
  logic [SLICES-1:0]                 slice_valid;
  logic [SLICES-1:0][RSP_BITS-1:0]   slice_data;
  logic [SLICES-1:0][1:0]            slice_credit;
  logic [SLICES-1:0]                 slice_ready;
  logic [SLICES-1:0]                 slice_idle;
  logic [SLICES-1:0]                 slice_map_full;
  logic [SLICES-1:0]                 second_valid;
  logic [SLICES-1:0][RSP_BITS-1:0]   second_data;
  logic [SLICES-1:0][1:0]            second_credit;
  logic [SLICES-1:0]                 second_ready;
  logic [SLICES-1:0]                 second_idle;
  logic [SLICES-1:0]                 second_map_full;
  logic [SLICES-1:0]                 merge_valid;
  logic [SLICES-1:0][RSP_BITS-1:0]   merge_data;
  logic [SLICES-1:0][1:0]            merge_credit;
  logic [SLICES-1:0]                 merge_ready;
  logic [SLICES-1:0]                 merge_idle;
  logic [SLICES-1:0]                 merge_map_full;

  // scan chain between slices
  logic [SLICES:0][15:0]             scan_chain;

  omu_reset_stage u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .west_rst_n  (west_rst_n),
    .reset       (reset)
  );

  omu_ray_in u_ray_in (
    .clk              (clk),
    .rst_n            (rst_n),
    .reset            (reset),
    .scan_en          (scan_en),
    .ray_valid        (ray_valid),
    .ray_ready        (ray_ready),
    .ray_data         (ray_data),
    .slices_ready     (slices_ready),
    .ray_out_valid    (ray_in_valid),
    .ray_out_ready    (ray_in_ready),
    .ray_max_range    (ray_max_range),
    .ray_origin_x     (ray_origin_x),
    .ray_origin_y     (ray_origin_y),
    .ray_origin_z     (ray_origin_z),
    .ray_end_x        (ray_end_x),
    .ray_end_y        (ray_end_y),
    .ray_end_z        (ray_end_z),
    .map_origin_x     (map_origin_x),
    .map_origin_y     (map_origin_y),
    .map_origin_z     (map_origin_z),
    .setup_empty      (setup_empty),
    .traversers_idle  (traversers_idle),
    .credits_full     (credits_full),
    .slices_idle      (slices_idle),
    .link_empty       (link_empty),
    .marker_request   (marker_request),
    .marker_lane0     (marker_lane0),
    .marker_lane1     (marker_lane1),
    .marker_sent      (marker_sent),
    .empty            (ray_in_empty)
  );

  omu_ray_setup u_ray_setup (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .ray_valid       (ray_in_valid),
    .ray_ready       (ray_in_ready),
    .ray_max_range   (ray_max_range),
    .ray_origin_x    (ray_origin_x),
    .ray_origin_y    (ray_origin_y),
    .ray_origin_z    (ray_origin_z),
    .ray_end_x       (ray_end_x),
    .ray_end_y       (ray_end_y),
    .ray_end_z       (ray_end_z),
    .map_origin_x    (map_origin_x),
    .map_origin_y    (map_origin_y),
    .map_origin_z    (map_origin_z),
    .traverser_free  (traverser_free),
    .traverser_load  (traverser_load),
    .out_diff_xy     (setup_diff_xy),
    .out_diff_xz     (setup_diff_xz),
    .out_diff_yz     (setup_diff_yz),
    .out_magnitude_x     (setup_magnitude_x),
    .out_magnitude_y     (setup_magnitude_y),
    .out_magnitude_z     (setup_magnitude_z),
    .out_cell_x      (setup_cell_x),
    .out_cell_y      (setup_cell_y),
    .out_cell_z      (setup_cell_z),
    .out_step_on     (setup_step_on),
    .out_step_down   (setup_step_down),
    .out_count_x     (setup_count_x),
    .out_count_y     (setup_count_y),
    .out_count_z     (setup_count_z),
    .out_max_range   (setup_max_range),
    .empty           (setup_empty)
  );

  omu_dda u_dda_0 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .load_valid      (traverser_load[0]),
    .load_diff_xy    (setup_diff_xy),
    .load_diff_xz    (setup_diff_xz),
    .load_diff_yz    (setup_diff_yz),
    .load_magnitude_x    (setup_magnitude_x),
    .load_magnitude_y    (setup_magnitude_y),
    .load_magnitude_z    (setup_magnitude_z),
    .load_cell_x     (setup_cell_x),
    .load_cell_y     (setup_cell_y),
    .load_cell_z     (setup_cell_z),
    .load_step_on    (setup_step_on),
    .load_step_down  (setup_step_down),
    .load_count_x    (setup_count_x),
    .load_count_y    (setup_count_y),
    .load_count_z    (setup_count_z),
    .load_max_range  (setup_max_range),
    .pending_free    (traverser_free[0]),
    .idle            (traverser_idle[0]),
    .update_valid    (update_valid[0]),
    .update_cell     (update_cell[0]),
    .update_hit      (update_hit[0]),
    .update_grant    (update_grant[0])
  );

  omu_dda u_dda_1 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .load_valid      (traverser_load[1]),
    .load_diff_xy    (setup_diff_xy),
    .load_diff_xz    (setup_diff_xz),
    .load_diff_yz    (setup_diff_yz),
    .load_magnitude_x    (setup_magnitude_x),
    .load_magnitude_y    (setup_magnitude_y),
    .load_magnitude_z    (setup_magnitude_z),
    .load_cell_x     (setup_cell_x),
    .load_cell_y     (setup_cell_y),
    .load_cell_z     (setup_cell_z),
    .load_step_on    (setup_step_on),
    .load_step_down  (setup_step_down),
    .load_count_x    (setup_count_x),
    .load_count_y    (setup_count_y),
    .load_count_z    (setup_count_z),
    .load_max_range  (setup_max_range),
    .pending_free    (traverser_free[1]),
    .idle            (traverser_idle[1]),
    .update_valid    (update_valid[1]),
    .update_cell     (update_cell[1]),
    .update_hit      (update_hit[1]),
    .update_grant    (update_grant[1])
  );

  omu_dda u_dda_2 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .load_valid      (traverser_load[2]),
    .load_diff_xy    (setup_diff_xy),
    .load_diff_xz    (setup_diff_xz),
    .load_diff_yz    (setup_diff_yz),
    .load_magnitude_x    (setup_magnitude_x),
    .load_magnitude_y    (setup_magnitude_y),
    .load_magnitude_z    (setup_magnitude_z),
    .load_cell_x     (setup_cell_x),
    .load_cell_y     (setup_cell_y),
    .load_cell_z     (setup_cell_z),
    .load_step_on    (setup_step_on),
    .load_step_down  (setup_step_down),
    .load_count_x    (setup_count_x),
    .load_count_y    (setup_count_y),
    .load_count_z    (setup_count_z),
    .load_max_range  (setup_max_range),
    .pending_free    (traverser_free[2]),
    .idle            (traverser_idle[2]),
    .update_valid    (update_valid[2]),
    .update_cell     (update_cell[2]),
    .update_hit      (update_hit[2]),
    .update_grant    (update_grant[2])
  );

  omu_dda u_dda_3 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .load_valid      (traverser_load[3]),
    .load_diff_xy    (setup_diff_xy),
    .load_diff_xz    (setup_diff_xz),
    .load_diff_yz    (setup_diff_yz),
    .load_magnitude_x    (setup_magnitude_x),
    .load_magnitude_y    (setup_magnitude_y),
    .load_magnitude_z    (setup_magnitude_z),
    .load_cell_x     (setup_cell_x),
    .load_cell_y     (setup_cell_y),
    .load_cell_z     (setup_cell_z),
    .load_step_on    (setup_step_on),
    .load_step_down  (setup_step_down),
    .load_count_x    (setup_count_x),
    .load_count_y    (setup_count_y),
    .load_count_z    (setup_count_z),
    .load_max_range  (setup_max_range),
    .pending_free    (traverser_free[3]),
    .idle            (traverser_idle[3]),
    .update_valid    (update_valid[3]),
    .update_cell     (update_cell[3]),
    .update_hit      (update_hit[3]),
    .update_grant    (update_grant[3])
  );

  assign traversers_idle = (traverser_idle == '1);

  omu_xbar u_xbar (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .update_valid    (update_valid),
    .update_cell     (update_cell),
    .update_hit      (update_hit),
    .update_grant    (update_grant),
    .query_valid     (admit),
    .query_status    (admit_status),
    .query_cell      (admit_cell),
    .marker_request  (marker_request),
    .marker_lane0    (marker_lane0),
    .marker_lane1    (marker_lane1),
    .marker_sent     (marker_sent),
    .credit_return   (credit_return),
    .credits_full    (credits_full),
    .lane0           (crossbar_lane0),
    .lane1           (crossbar_lane1),
    .busy            (crossbar_busy)
  );

  omu_qry u_qry (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset           (reset),
    .qry_req_valid   (qry_req_valid),
    .qry_req_ready   (qry_req_ready),
    .qry_req_data    (qry_req_data),
    .slices_ready    (slices_ready),
    .marker_request  (marker_request),
    .admit           (admit),
    .admit_status    (admit_status),
    .admit_tag       (admit_tag),
    .admit_cell      (admit_cell),
    .response_taken  (response_taken)
  );

  // link stations and slices in floorplan order
  assign scan_chain[0] = scan_in;

  for (genvar s = 0; s < SLICES; s++) begin : g_link
    omu_link_stage u_first (
      .clk                    (clk),
      .request_rst_n_in       (west_rst_n),
      .request_lane0_in       (crossbar_lane0[s]),
      .request_lane1_in       (crossbar_lane1[s]),
      .request_rst_n_out      (first_rst_n[s]),
      .request_lane0_out      (first_lane0[s]),
      .request_lane1_out      (first_lane1[s]),
      .response_valid_in      (second_valid[s]),
      .response_data_in       (second_data[s]),
      .response_credit_in     (second_credit[s]),
      .response_ready_in      (second_ready[s]),
      .response_idle_in       (second_idle[s]),
      .response_map_full_in   (second_map_full[s]),
      .response_valid_out     (merge_valid[s]),
      .response_data_out      (merge_data[s]),
      .response_credit_out    (merge_credit[s]),
      .response_ready_out     (merge_ready[s]),
      .response_idle_out      (merge_idle[s]),
      .response_map_full_out  (merge_map_full[s])
    );

    omu_link_stage u_second (
      .clk                    (clk),
      .request_rst_n_in       (first_rst_n[s]),
      .request_lane0_in       (first_lane0[s]),
      .request_lane1_in       (first_lane1[s]),
      .request_rst_n_out      (slice_rst_n[s]),
      .request_lane0_out      (slice_lane0[s]),
      .request_lane1_out      (slice_lane1[s]),
      .response_valid_in      (slice_valid[s]),
      .response_data_in       (slice_data[s]),
      .response_credit_in     (slice_credit[s]),
      .response_ready_in      (slice_ready[s]),
      .response_idle_in       (slice_idle[s]),
      .response_map_full_in   (slice_map_full[s]),
      .response_valid_out     (second_valid[s]),
      .response_data_out      (second_data[s]),
      .response_credit_out    (second_credit[s]),
      .response_ready_out     (second_ready[s]),
      .response_idle_out      (second_idle[s]),
      .response_map_full_out  (second_map_full[s])
    );
  end

  omu_slice u_slice_0 (
    .clk           (clk),
    .rst_n         (slice_rst_n[0]),
    .req_lane0     (slice_lane0[0]),
    .req_lane1     (slice_lane1[0]),
    .rsp_valid     (slice_valid[0]),
    .rsp_data      (slice_data[0]),
    .rsp_credit    (slice_credit[0]),
    .rsp_ready     (slice_ready[0]),
    .rsp_idle      (slice_idle[0]),
    .rsp_map_full  (slice_map_full[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[0]),
    .scan_out      (scan_chain[1])
  );

  omu_slice u_slice_1 (
    .clk           (clk),
    .rst_n         (slice_rst_n[1]),
    .req_lane0     (slice_lane0[1]),
    .req_lane1     (slice_lane1[1]),
    .rsp_valid     (slice_valid[1]),
    .rsp_data      (slice_data[1]),
    .rsp_credit    (slice_credit[1]),
    .rsp_ready     (slice_ready[1]),
    .rsp_idle      (slice_idle[1]),
    .rsp_map_full  (slice_map_full[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[1]),
    .scan_out      (scan_chain[2])
  );

  omu_slice u_slice_2 (
    .clk           (clk),
    .rst_n         (slice_rst_n[2]),
    .req_lane0     (slice_lane0[2]),
    .req_lane1     (slice_lane1[2]),
    .rsp_valid     (slice_valid[2]),
    .rsp_data      (slice_data[2]),
    .rsp_credit    (slice_credit[2]),
    .rsp_ready     (slice_ready[2]),
    .rsp_idle      (slice_idle[2]),
    .rsp_map_full  (slice_map_full[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[2]),
    .scan_out      (scan_chain[3])
  );

  omu_slice u_slice_3 (
    .clk           (clk),
    .rst_n         (slice_rst_n[3]),
    .req_lane0     (slice_lane0[3]),
    .req_lane1     (slice_lane1[3]),
    .rsp_valid     (slice_valid[3]),
    .rsp_data      (slice_data[3]),
    .rsp_credit    (slice_credit[3]),
    .rsp_ready     (slice_ready[3]),
    .rsp_idle      (slice_idle[3]),
    .rsp_map_full  (slice_map_full[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[3]),
    .scan_out      (scan_chain[4])
  );

  omu_slice u_slice_4 (
    .clk           (clk),
    .rst_n         (slice_rst_n[4]),
    .req_lane0     (slice_lane0[4]),
    .req_lane1     (slice_lane1[4]),
    .rsp_valid     (slice_valid[4]),
    .rsp_data      (slice_data[4]),
    .rsp_credit    (slice_credit[4]),
    .rsp_ready     (slice_ready[4]),
    .rsp_idle      (slice_idle[4]),
    .rsp_map_full  (slice_map_full[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[4]),
    .scan_out      (scan_chain[5])
  );

  omu_slice u_slice_5 (
    .clk           (clk),
    .rst_n         (slice_rst_n[5]),
    .req_lane0     (slice_lane0[5]),
    .req_lane1     (slice_lane1[5]),
    .rsp_valid     (slice_valid[5]),
    .rsp_data      (slice_data[5]),
    .rsp_credit    (slice_credit[5]),
    .rsp_ready     (slice_ready[5]),
    .rsp_idle      (slice_idle[5]),
    .rsp_map_full  (slice_map_full[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[5]),
    .scan_out      (scan_chain[6])
  );

  omu_slice u_slice_6 (
    .clk           (clk),
    .rst_n         (slice_rst_n[6]),
    .req_lane0     (slice_lane0[6]),
    .req_lane1     (slice_lane1[6]),
    .rsp_valid     (slice_valid[6]),
    .rsp_data      (slice_data[6]),
    .rsp_credit    (slice_credit[6]),
    .rsp_ready     (slice_ready[6]),
    .rsp_idle      (slice_idle[6]),
    .rsp_map_full  (slice_map_full[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[6]),
    .scan_out      (scan_chain[7])
  );

  omu_slice u_slice_7 (
    .clk           (clk),
    .rst_n         (slice_rst_n[7]),
    .req_lane0     (slice_lane0[7]),
    .req_lane1     (slice_lane1[7]),
    .rsp_valid     (slice_valid[7]),
    .rsp_data      (slice_data[7]),
    .rsp_credit    (slice_credit[7]),
    .rsp_ready     (slice_ready[7]),
    .rsp_idle      (slice_idle[7]),
    .rsp_map_full  (slice_map_full[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[7]),
    .scan_out      (scan_chain[8])
  );

  assign scan_out = scan_chain[SLICES];

  omu_rsp_merge u_rsp_merge (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset           (reset),
    .scan_en         (scan_en),
    .link_valid      (merge_valid),
    .link_data       (merge_data),
    .link_credit     (merge_credit),
    .link_ready      (merge_ready),
    .link_idle       (merge_idle),
    .link_map_full   (merge_map_full),
    .admit           (admit),
    .admit_status    (admit_status),
    .admit_tag       (admit_tag),
    .admit_cell      (admit_cell),
    .credit_return   (credit_return),
    .slices_ready    (slices_ready),
    .slices_idle     (slices_idle),
    .map_full        (slices_map_full),
    .qry_rsp_valid   (qry_rsp_valid),
    .qry_rsp_ready   (qry_rsp_ready),
    .qry_rsp_data    (qry_rsp_data),
    .response_taken  (response_taken)
  );

  omu_status u_status (
    .clk              (clk),
    .reset            (reset),
    .ray_in_empty     (ray_in_empty),
    .setup_empty      (setup_empty),
    .traversers_idle  (traversers_idle),
    .crossbar_busy    (crossbar_busy),
    .credits_full     (credits_full),
    .slices_ready     (slices_ready),
    .slices_idle      (slices_idle),
    .slices_map_full  (slices_map_full),
    .link_empty       (link_empty),
    .stat_idle        (stat_idle),
    .stat_map_full    (stat_map_full)
  );

endmodule

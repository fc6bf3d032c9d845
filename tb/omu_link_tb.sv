// Aquamarine-OMU link latency bench

`timescale 1ns/1ps

module omu_link_tb;

  import omu_pkg::*;

  localparam int RECORDS = 256;
  localparam int TIMEOUT_CYCLES = 20000;
  localparam int QUERIES_PER_SLICE = 6;

  // design ports
  logic          clk;
  logic          rst_n;
  logic          ray_valid;
  logic          ray_ready;
  logic [127:0]  ray_data;
  logic          qry_req_valid;
  logic          qry_req_ready;
  logic [63:0]   qry_req_data;
  logic          qry_rsp_valid;
  logic          qry_rsp_ready;
  logic [63:0]   qry_rsp_data;
  logic          stat_idle;
  logic          stat_map_full;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  omu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ray_valid     (ray_valid),
    .ray_ready     (ray_ready),
    .ray_data      (ray_data),
    .qry_req_valid (qry_req_valid),
    .qry_req_ready (qry_req_ready),
    .qry_req_data  (qry_req_data),
    .qry_rsp_valid (qry_rsp_valid),
    .qry_rsp_ready (qry_rsp_ready),
    .qry_rsp_data  (qry_rsp_data),
    .stat_idle     (stat_idle),
    .stat_map_full (stat_map_full),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // probes at both ends of each link
  logic [SLICES-1:0][LANE_BITS-1:0] crossbar_lane;
  logic [SLICES-1:0][LANE_BITS-1:0] input_lane0;
  logic [SLICES-1:0][LANE_BITS-1:0] input_lane1;
  logic [SLICES-1:0]                arrival_valid;
  logic [SLICES-1:0][23:0]          arrival_update;
  logic [SLICES-1:0]                output_valid;
  logic [SLICES-1:0]                merge_valid;
  logic                             merge_store;
  logic [SLICES-1:0]                slice_reset_done;

  assign crossbar_lane = dut.crossbar_lane0;
  assign output_valid = dut.slice_valid;
  assign merge_valid = dut.u_rsp_merge.input_valid;
  assign merge_store = dut.u_rsp_merge.arrived;

  assign slice_reset_done[0] = dut.u_slice_0.u_in.rst_n_q;
  assign slice_reset_done[1] = dut.u_slice_1.u_in.rst_n_q;
  assign slice_reset_done[2] = dut.u_slice_2.u_in.rst_n_q;
  assign slice_reset_done[3] = dut.u_slice_3.u_in.rst_n_q;
  assign slice_reset_done[4] = dut.u_slice_4.u_in.rst_n_q;
  assign slice_reset_done[5] = dut.u_slice_5.u_in.rst_n_q;
  assign slice_reset_done[6] = dut.u_slice_6.u_in.rst_n_q;
  assign slice_reset_done[7] = dut.u_slice_7.u_in.rst_n_q;

  assign input_lane0[0] = dut.u_slice_0.u_in.lane0_q;
  assign input_lane0[1] = dut.u_slice_1.u_in.lane0_q;
  assign input_lane0[2] = dut.u_slice_2.u_in.lane0_q;
  assign input_lane0[3] = dut.u_slice_3.u_in.lane0_q;
  assign input_lane0[4] = dut.u_slice_4.u_in.lane0_q;
  assign input_lane0[5] = dut.u_slice_5.u_in.lane0_q;
  assign input_lane0[6] = dut.u_slice_6.u_in.lane0_q;
  assign input_lane0[7] = dut.u_slice_7.u_in.lane0_q;

  assign input_lane1[0] = dut.u_slice_0.u_in.lane1_q;
  assign input_lane1[1] = dut.u_slice_1.u_in.lane1_q;
  assign input_lane1[2] = dut.u_slice_2.u_in.lane1_q;
  assign input_lane1[3] = dut.u_slice_3.u_in.lane1_q;
  assign input_lane1[4] = dut.u_slice_4.u_in.lane1_q;
  assign input_lane1[5] = dut.u_slice_5.u_in.lane1_q;
  assign input_lane1[6] = dut.u_slice_6.u_in.lane1_q;
  assign input_lane1[7] = dut.u_slice_7.u_in.lane1_q;

  assign arrival_valid[0] = dut.u_slice_0.u_coalesce.arrival_update_q[0];
  assign arrival_valid[1] = dut.u_slice_1.u_coalesce.arrival_update_q[0];
  assign arrival_valid[2] = dut.u_slice_2.u_coalesce.arrival_update_q[0];
  assign arrival_valid[3] = dut.u_slice_3.u_coalesce.arrival_update_q[0];
  assign arrival_valid[4] = dut.u_slice_4.u_coalesce.arrival_update_q[0];
  assign arrival_valid[5] = dut.u_slice_5.u_coalesce.arrival_update_q[0];
  assign arrival_valid[6] = dut.u_slice_6.u_coalesce.arrival_update_q[0];
  assign arrival_valid[7] = dut.u_slice_7.u_coalesce.arrival_update_q[0];

  assign arrival_update[0] = {dut.u_slice_0.u_coalesce.arrival_misses_q[0], dut.u_slice_0.u_coalesce.arrival_hits_q[0],
                              dut.u_slice_0.u_coalesce.arrival_voxel_q[0]};
  assign arrival_update[1] = {dut.u_slice_1.u_coalesce.arrival_misses_q[0], dut.u_slice_1.u_coalesce.arrival_hits_q[0],
                              dut.u_slice_1.u_coalesce.arrival_voxel_q[0]};
  assign arrival_update[2] = {dut.u_slice_2.u_coalesce.arrival_misses_q[0], dut.u_slice_2.u_coalesce.arrival_hits_q[0],
                              dut.u_slice_2.u_coalesce.arrival_voxel_q[0]};
  assign arrival_update[3] = {dut.u_slice_3.u_coalesce.arrival_misses_q[0], dut.u_slice_3.u_coalesce.arrival_hits_q[0],
                              dut.u_slice_3.u_coalesce.arrival_voxel_q[0]};
  assign arrival_update[4] = {dut.u_slice_4.u_coalesce.arrival_misses_q[0], dut.u_slice_4.u_coalesce.arrival_hits_q[0],
                              dut.u_slice_4.u_coalesce.arrival_voxel_q[0]};
  assign arrival_update[5] = {dut.u_slice_5.u_coalesce.arrival_misses_q[0], dut.u_slice_5.u_coalesce.arrival_hits_q[0],
                              dut.u_slice_5.u_coalesce.arrival_voxel_q[0]};
  assign arrival_update[6] = {dut.u_slice_6.u_coalesce.arrival_misses_q[0], dut.u_slice_6.u_coalesce.arrival_hits_q[0],
                              dut.u_slice_6.u_coalesce.arrival_voxel_q[0]};
  assign arrival_update[7] = {dut.u_slice_7.u_coalesce.arrival_misses_q[0], dut.u_slice_7.u_coalesce.arrival_hits_q[0],
                              dut.u_slice_7.u_coalesce.arrival_voxel_q[0]};

  // settings
  real period_ns;
  int expected_latency;

  // records of lanes and responses in flight
  logic [LANE_BITS-1:0] request_lane [SLICES][RECORDS];
  int request_cycle [SLICES][RECORDS];
  int request_head [SLICES];
  int request_tail [SLICES];
  int response_cycle [SLICES][RECORDS];
  int response_head [SLICES];
  int response_tail [SLICES];
  int query_cycle [SLICES][RECORDS];
  int query_head [SLICES];
  int query_tail [SLICES];

  // measured latencies
  int request_min [SLICES];
  int request_max [SLICES];
  int request_count [SLICES];
  int response_min [SLICES];
  int response_max [SLICES];
  int response_count [SLICES];
  int query_min [SLICES];
  int query_max [SLICES];
  int query_count [SLICES];

  int cycle;
  int errors;
  int release_cycle;
  int reset_latency [SLICES];

  // Note one latency sample
  task automatic note(inout int low, inout int high, inout int count, input int latency);
    if (count == 0 || latency < low) begin
      low = latency;
    end
    if (count == 0 || latency > high) begin
      high = latency;
    end
    count++;
  endtask

  function automatic string range_text(input int low, input int high, input int count);
    if (count == 0) begin
      return "none";
    end
    if (low == high) begin
      return $sformatf("%0d", low);
    end
    return $sformatf("%0d-%0d", low, high);
  endfunction

  // Build a ray packet from voxel centres
  function automatic logic [127:0] ray_packet(input int origin_x, input int origin_y, input int origin_z,
                                              input int end_x, input int end_y, input int end_z);
    logic [127:0] packet;

    packet = '0;
    packet[127:126] = PACKET_RAY;
    packet[119:100] = 20'(origin_x * 256 + 128);
    packet[99:80] = 20'(origin_y * 256 + 128);
    packet[79:60] = 20'(origin_z * 256 + 128);
    packet[59:40] = 20'(end_x * 256 + 128);
    packet[39:20] = 20'(end_y * 256 + 128);
    packet[19:0] = 20'(end_z * 256 + 128);
    return packet;
  endfunction

  // clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    forever begin
      /* verilator lint_off ZERODLY */
      #(period_ns / 2.0);
      /* verilator lint_on ZERODLY */
      clk = ~clk;
    end
  end

  // link monitor
  always @(posedge clk) begin : monitor
    cycle = cycle + 1;

    // time each slice's own reset release from the release at the pin
    if (rst_n && release_cycle < 0) begin
      release_cycle = cycle;
    end
    for (int s = 0; s < SLICES; s++) begin
      if (release_cycle >= 0 && reset_latency[s] < 0 && slice_reset_done[s] === 1'b1) begin
        reset_latency[s] = cycle - release_cycle;
      end
    end

    if (rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        // record update lanes leaving the crossbar output register
        if (crossbar_lane[s][31:30] == LANE_UPDATE) begin
          request_lane[s][request_tail[s] % RECORDS] = crossbar_lane[s];
          request_cycle[s][request_tail[s] % RECORDS] = cycle;
          request_tail[s]++;
        end

        // match them in the arrival register of the input queue
        if (arrival_valid[s]) begin
          if (request_head[s] == request_tail[s]) begin
            $display("LINK ERROR: slice %0d input queue holds %h that never left the crossbar", s, arrival_update[s]);
            errors++;
          end else begin
            if (request_lane[s][request_head[s] % RECORDS][23:0] != arrival_update[s]) begin
              $display("LINK ERROR: slice %0d input queue holds %h, expected %h", s, arrival_update[s],
                       request_lane[s][request_head[s] % RECORDS][23:0]);
              errors++;
            end
            note(request_min[s], request_max[s], request_count[s], cycle - request_cycle[s][request_head[s] % RECORDS]);
            request_head[s]++;
          end
        end

        // record query lanes in the slice input register
        if (input_lane0[s][31:30] == LANE_QUERY || input_lane1[s][31:30] == LANE_QUERY) begin
          query_cycle[s][query_tail[s] % RECORDS] = cycle;
          query_tail[s]++;
        end

        // record responses in the slice output register
        if (output_valid[s]) begin
          if (query_head[s] == query_tail[s]) begin
            $display("LINK ERROR: slice %0d answered with no query", s);
            errors++;
          end else begin
            note(query_min[s], query_max[s], query_count[s], cycle - query_cycle[s][query_head[s] % RECORDS]);
            query_head[s]++;
          end
          response_cycle[s][response_tail[s] % RECORDS] = cycle;
          response_tail[s]++;
        end

        // match them in the merge input register, which fills the response store at this edge
        if (merge_valid[s]) begin
          if (response_head[s] == response_tail[s]) begin
            $display("LINK ERROR: merge input from slice %0d with no slice response", s);
            errors++;
          end else begin
            if (!merge_store) begin
              $display("LINK ERROR: merge store not written for slice %0d", s);
              errors++;
            end
            note(response_min[s], response_max[s], response_count[s], cycle + 1 - response_cycle[s][response_head[s] % RECORDS]);
            response_head[s]++;
          end
        end
      end
    end
  end

  // stimulus and table
  initial begin : stimulus
    int sent;
    int answered;
    int x;
    int y;
    int z;
    logic accepted;
    logic pass;

    if (!$value$plusargs("expect=%d", expected_latency)) begin
      expected_latency = LINK_LATENCY;
    end
    cycle = 0;
    errors = 0;
    release_cycle = -1;
    for (int s = 0; s < SLICES; s++) begin
      request_head[s] = 0;
      request_tail[s] = 0;
      response_head[s] = 0;
      response_tail[s] = 0;
      query_head[s] = 0;
      query_tail[s] = 0;
      request_count[s] = 0;
      response_count[s] = 0;
      query_count[s] = 0;
      request_min[s] = 0;
      request_max[s] = 0;
      response_min[s] = 0;
      response_max[s] = 0;
      query_min[s] = 0;
      query_max[s] = 0;
      reset_latency[s] = -1;
    end
    rst_n = 1'b0;
    ray_valid = 1'b0;
    ray_data = '0;
    qry_req_valid = 1'b0;
    qry_req_data = '0;
    qry_rsp_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // reset and wait for the slices
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    $display("link: reset released, waiting for ray_ready");
    while (ray_ready !== 1'b1) begin
      @(negedge clk);
      if (cycle > TIMEOUT_CYCLES) begin
        $display("LINK FAIL: ray_ready never rose");
        $finish;
      end
    end

    // Send rays along x through all eight slices. Drive at the falling edge,
    // where the registered ready already shows what the next rising edge samples.
    for (int index = 0; index < 4; index++) begin
      y = 10 + 32 * (index % 2);
      z = 10 + 32 * (index / 2);
      ray_valid = 1'b1;
      ray_data = ray_packet(2, y, z, 90, y + 1, z);
      do begin
        accepted = (ray_ready === 1'b1);
        @(negedge clk);
      end while (!accepted);
    end
    ray_valid = 1'b0;
    $display("link: 4 rays sent at cycle %0d", cycle);

    // query voxels of every slice, counting responses on the way
    sent = 0;
    answered = 0;
    for (int round = 0; round < QUERIES_PER_SLICE; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        x = 32 * (s % 2) + round;
        y = 32 * ((s / 2) % 2) + 3;
        z = 32 * (s / 4) + 5;
        qry_req_valid = 1'b1;
        qry_req_data = {1'b0, 1'b0, 14'(sent), 27'd0, 7'(z), 7'(y), 7'(x)};
        do begin
          accepted = (qry_req_ready === 1'b1);
          if (qry_rsp_valid === 1'b1) begin
            answered++;
          end
          @(negedge clk);
        end while (!accepted);
        sent++;
      end
    end
    qry_req_valid = 1'b0;
    $display("link: %0d queries sent at cycle %0d", sent, cycle);

    // wait for the responses and for idle
    while (answered < sent || stat_idle !== 1'b1) begin
      if (qry_rsp_valid === 1'b1) begin
        answered++;
      end
      @(negedge clk);
      if (cycle > TIMEOUT_CYCLES) begin
        $display("LINK FAIL: %0d of %0d responses, stat_idle %b at cycle %0d", answered, sent, stat_idle, cycle);
        $finish;
      end
    end
    repeat (20) @(negedge clk);

    // print the table
    pass = (errors == 0);
    $display("link latency in cycles, expected %0d on both links, %0d through the slice and one reset release time for all slices",
             expected_latency, SLICE_QUERY_LATENCY);
    $display("| slice | request | response | slice query | reset release | samples |");
    $display("| ----- | ------- | -------- | ----------- | ------------- | ------- |");
    for (int s = 0; s < SLICES; s++) begin
      $display("| %0d | %s | %s | %s | %0d | %0d / %0d / %0d |", s,
               range_text(request_min[s], request_max[s], request_count[s]),
               range_text(response_min[s], response_max[s], response_count[s]),
               range_text(query_min[s], query_max[s], query_count[s]),
               reset_latency[s], request_count[s], response_count[s], query_count[s]);
      if (reset_latency[s] < 0 || reset_latency[s] != reset_latency[0]) begin
        pass = 1'b0;
      end
      if (request_count[s] == 0 || request_min[s] != expected_latency || request_max[s] != expected_latency) begin
        pass = 1'b0;
      end
      if (response_count[s] == 0 || response_min[s] != expected_latency || response_max[s] != expected_latency) begin
        pass = 1'b0;
      end
      if (query_count[s] == 0 || query_min[s] != SLICE_QUERY_LATENCY || query_max[s] != SLICE_QUERY_LATENCY) begin
        pass = 1'b0;
      end
    end
    if (pass) begin
      $display("LINK PASS");
    end else begin
      $display("LINK FAIL: %0d link errors, or a latency off the expected value or not measured", errors);
    end
    $finish;
  end

endmodule

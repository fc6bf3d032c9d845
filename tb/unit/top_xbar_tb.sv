// Crossbar merge, lane limit and credit test

module top_xbar_tb;
  import omu_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;

  logic [TRAVERSERS-1:0]             update_valid = '0;
  logic [TRAVERSERS-1:0][20:0]       update_cell = '0;
  logic [TRAVERSERS-1:0]             update_hit = '0;
  logic [TRAVERSERS-1:0]             update_grant;
  logic                              query_valid = 1'b0;
  logic                              query_status = 1'b0;
  logic [20:0]                       query_cell = '0;
  logic                              marker_request = 1'b0;
  logic [LANE_BITS-1:0]              marker_lane0 = {LANE_MARKER, 30'h1234567};
  logic [LANE_BITS-1:0]              marker_lane1 = {LANE_NONE, 30'h0abcdef};
  logic                              marker_sent;
  logic [SLICES-1:0][1:0]            credit_return = '0;
  logic                              credits_full;
  logic [SLICES-1:0][LANE_BITS-1:0]  lane0;
  logic [SLICES-1:0][LANE_BITS-1:0]  lane1;
  logic                              busy;

  logic [TRAVERSERS-1:0]             update_grant_held = '0;

  int errors = 0;
  int lanes_sent = 0;
  int merges_seen = 0;
  int full_cycles = 0;
  int credit_stalls = 0;
  int markers = 0;
  int queries = 0;
  int outstanding[SLICES];
  int returning[SLICES][$];
  int waiting[TRAVERSERS];
  int longest_wait = 0;

  // expected lanes of the next output register
  int expected_hits[SLICES][int];
  int expected_misses[SLICES][int];
  bit expected_query[SLICES];
  logic [LANE_BITS-1:0] expected_query_lane;
  bit expected_marker;

  always #5 clk = !clk;

  omu_xbar dut (
    .clk             (clk),
    .reset           (reset),
    .update_valid    (update_valid),
    .update_cell     (update_cell),
    .update_hit      (update_hit),
    .update_grant    (update_grant),
    .query_valid     (query_valid),
    .query_status    (query_status),
    .query_cell      (query_cell),
    .marker_request  (marker_request),
    .marker_lane0    (marker_lane0),
    .marker_lane1    (marker_lane1),
    .marker_sent     (marker_sent),
    .credit_return   (credit_return),
    .credits_full    (credits_full),
    .lane0           (lane0),
    .lane1           (lane1),
    .busy            (busy)
  );

  function automatic logic [2:0] slice_of(logic [20:0] voxel);
    return {voxel[19], voxel[12], voxel[5]};
  endfunction

  function automatic int local_voxel(logic [20:0] voxel);
    return int'({voxel[20], voxel[13], voxel[6], voxel[18:14], voxel[11:7], voxel[4:0]});
  endfunction

  // pick a voxel from a small set so that voxels and slices collide often
  function automatic logic [20:0] pick_voxel();
    logic [20:0] voxel;
    voxel = 21'($urandom_range(0, 7)) * 21'h04a25;
    voxel[5] = 1'($urandom_range(0, 1));
    voxel[12] = 1'($urandom_range(0, 1));
    voxel[19] = ($urandom_range(0, 3) == 0);
    return voxel;
  endfunction

  // drive random traffic and work out what the output register must hold
  always @(posedge clk) begin
    #1;
    if (!reset) begin
      int per_slice[SLICES];
      int free_credits[SLICES];

      // return credits with a delay, as the slices do
      for (int s = 0; s < SLICES; s++) begin
        int count;
        count = 0;
        while (returning[s].size() != 0 && returning[s][0] == 0 && count < 2) begin
          void'(returning[s].pop_front());
          count++;
        end
        for (int n = 0; n < returning[s].size(); n++) begin
          if (returning[s][n] > 0) begin
            returning[s][n]--;
          end
        end
        credit_return[s] = 2'(count);
        outstanding[s] -= count;
      end

      // new requests: keep those that stalled, as a traverser does
      marker_request = ($urandom_range(0, 40) == 0);
      for (int k = 0; k < TRAVERSERS; k++) begin
        if (marker_request) begin
          update_valid[k] = 1'b0;
        end else if (!update_valid[k] || update_grant_held[k]) begin
          update_valid[k] = ($urandom_range(0, 9) < 8);
          update_cell[k] = pick_voxel();
          update_hit[k] = 1'($urandom_range(0, 1));
        end
      end
      query_valid = !marker_request && ($urandom_range(0, 5) == 0);
      query_status = ($urandom_range(0, 4) == 0);
      query_cell = pick_voxel();
    end
  end

  // sample grants just before the edge
  always @(negedge clk) begin
    if (!reset) begin
      for (int s = 0; s < SLICES; s++) begin
        expected_hits[s].delete();
        expected_misses[s].delete();
        expected_query[s] = query_valid && (query_status || slice_of(query_cell) == 3'(s));
      end
      expected_query_lane = {LANE_QUERY, 11'd0, query_status, 3'(local_voxel(query_cell) >> 15), 15'(local_voxel(query_cell))};
      expected_marker = marker_sent;
      if (marker_request && !marker_sent) begin
        credit_stalls++;
      end
      if (update_grant != '0 && marker_request) begin
        $error("update granted with a marker");
        errors++;
      end
      for (int k = 0; k < TRAVERSERS; k++) begin
        update_grant_held[k] = update_grant[k];
        if (update_valid[k] && update_grant[k]) begin
          int s;
          int voxel;
          s = int'(slice_of(update_cell[k]));
          voxel = local_voxel(update_cell[k]);
          if (update_hit[k]) begin
            expected_hits[s][voxel] = expected_hits[s].exists(voxel) ? expected_hits[s][voxel] + 1 : 1;
          end else begin
            expected_misses[s][voxel] = expected_misses[s].exists(voxel) ? expected_misses[s][voxel] + 1 : 1;
          end
          waiting[k] = 0;
        end else if (update_valid[k]) begin
          waiting[k]++;
          if (waiting[k] > longest_wait) begin
            longest_wait = waiting[k];
          end
        end
        // a traverser that loses to a voxel already granted to another must not stall
        for (int i = 0; i < TRAVERSERS; i++) begin
          if (i != k && update_valid[i] && update_valid[k] && update_cell[i] == update_cell[k] && update_grant[i] != update_grant[k]) begin
            $error("traversers %0d and %0d hold one voxel but only one is granted", i, k);
            errors++;
          end
        end
      end
    end
  end

  // check the output register against the grants of the cycle before
  always @(posedge clk) begin
    #2;
    if (!reset) begin
      int lanes_full;
      lanes_full = 0;
      for (int s = 0; s < SLICES; s++) begin
        logic [LANE_BITS-1:0] lanes[2];
        int updates;
        lanes[0] = lane0[s];
        lanes[1] = lane1[s];
        updates = 0;
        if (expected_marker) begin
          if (lane0[s] != marker_lane0 || lane1[s] != marker_lane1) begin
            $error("slice %0d: marker lanes %h %h", s, lane0[s], lane1[s]);
            errors++;
          end
          outstanding[s]++;
          returning[s].push_back($urandom_range(2, 30));
          if (s == 0) begin
            markers++;
          end
          continue;
        end
        if (expected_query[s]) begin
          if (lane0[s] != expected_query_lane) begin
            $error("slice %0d: lane 0 %h, expected query %h", s, lane0[s], expected_query_lane);
            errors++;
          end
          if (s == 0 || !query_status) begin
            queries++;
          end
        end
        if (lane1[s][31:30] != LANE_NONE && lane0[s][31:30] == LANE_NONE) begin
          $error("slice %0d: lane 1 used before lane 0", s);
          errors++;
        end
        for (int l = 0; l < 2; l++) begin
          if (lanes[l][31:30] == LANE_UPDATE) begin
            int voxel;
            int hits;
            int misses;
            voxel = int'(lanes[l][17:0]);
            hits = int'(lanes[l][20:18]);
            misses = int'(lanes[l][23:21]);
            updates++;
            if (hits + misses > 1) begin
              merges_seen++;
            end
            if (!expected_hits[s].exists(voxel) && !expected_misses[s].exists(voxel)) begin
              $error("slice %0d: lane for voxel %h that was not granted", s, voxel);
              errors++;
            end else begin
              int want_hits;
              int want_misses;
              want_hits = expected_hits[s].exists(voxel) ? expected_hits[s][voxel] : 0;
              want_misses = expected_misses[s].exists(voxel) ? expected_misses[s][voxel] : 0;
              if (hits != want_hits || misses != want_misses || lanes[l][29:24] != 6'd0) begin
                $error("slice %0d: voxel %h counts %0d %0d, expected %0d %0d", s, voxel, hits, misses, want_hits, want_misses);
                errors++;
              end
              expected_hits[s].delete(voxel);
              expected_misses[s].delete(voxel);
            end
            outstanding[s]++;
            returning[s].push_back($urandom_range(2, 30));
          end
        end
        if (expected_hits[s].size() != 0 || expected_misses[s].size() != 0) begin
          $error("slice %0d: granted updates missing from the lanes", s);
          errors++;
        end
        if (outstanding[s] > SLICE_CREDITS) begin
          $error("slice %0d: %0d updates outstanding, more than the credits", s, outstanding[s]);
          errors++;
        end
        if (updates + (expected_query[s] ? 1 : 0) == 2) begin
          lanes_full++;
        end
        lanes_sent += updates;
      end
      if (lanes_full != 0) begin
        full_cycles++;
      end
    end
  end

  initial begin
    int cycles;
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 20000;
    end
    for (int s = 0; s < SLICES; s++) begin
      outstanding[s] = 0;
    end
    for (int k = 0; k < TRAVERSERS; k++) begin
      waiting[k] = 0;
    end
    repeat (3) @(posedge clk);
    #1;
    reset = 1'b0;
    $display("top_xbar_tb: %0d cycles of random traffic", cycles);
    repeat (cycles) @(posedge clk);
    #3;
    $display("top_xbar_tb: %0d update lanes, %0d merged, %0d cycles with a full slice, %0d queries, %0d markers, %0d marker waits, longest stall %0d cycles", lanes_sent, merges_seen, full_cycles, queries, markers, credit_stalls, longest_wait);
    if (merges_seen == 0 || full_cycles == 0 || markers == 0 || credit_stalls == 0) begin
      $error("traffic did not reach every case");
      errors++;
    end
    if (longest_wait > 40) begin
      $error("a traverser waited %0d cycles", longest_wait);
      errors++;
    end
    if (errors == 0) begin
      $display("top_xbar_tb: PASS");
    end else begin
      $display("top_xbar_tb: FAIL with %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule

// Crossbar merge, queue, lane limit and credit test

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
  int cycle = 0;
  int lanes_sent = 0;
  int merges_seen = 0;
  int full_cycles = 0;
  int markers = 0;
  int marker_queue_waits = 0;
  int marker_credit_waits = 0;
  int queries = 0;
  int query_beside_update = 0;
  int grants_held_full = 0;
  int two_written = 0;
  int two_read = 0;
  int queue_full_cycles = 0;
  int resets_with_queued = 0;
  int outstanding[SLICES];
  int returning[SLICES][$];
  int hold_left[SLICES];
  int waiting[TRAVERSERS];
  int longest_wait = 0;

  // Model of each queue: the entries in order, and the grant cycle of each. Entries of one
  // grant cycle may leave in either order.
  logic [QUEUE_ENTRY_BITS-1:0] queued_entry[SLICES][$];
  int queued_cycle[SLICES][$];

  // expected contents of the next output register
  bit expectation_valid = 1'b0;
  bit expected_query[SLICES];
  int expected_reads[SLICES];
  logic [LANE_BITS-1:0] expected_query_lane;
  bit expected_marker;
  bit reset_seen = 1'b0;
  int lanes_last[SLICES];

  always #5 clk = !clk;

  omu_xbar dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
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

  function automatic bit queues_empty();
    for (int s = 0; s < SLICES; s++) begin
      if (queued_entry[s].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // clear the model as a reset does
  task automatic clear_model();
    for (int s = 0; s < SLICES; s++) begin
      queued_entry[s].delete();
      queued_cycle[s].delete();
      returning[s].delete();
      outstanding[s] = 0;
      hold_left[s] = 0;
      lanes_last[s] = 0;
    end
    for (int k = 0; k < TRAVERSERS; k++) begin
      waiting[k] = 0;
    end
    update_grant_held = '0;
    expectation_valid = 1'b0;
  endtask

  // drive random traffic
  always @(posedge clk) begin
    #1;
    cycle++;
    if (!reset) begin
      // return credits with a delay, as the slices do, and hold a slice's credits at times
      for (int s = 0; s < SLICES; s++) begin
        int count;
        count = 0;
        if (hold_left[s] > 0) begin
          hold_left[s]--;
        end else if ($urandom_range(0, 150) == 0) begin
          hold_left[s] = $urandom_range(10, 80);
        end
        while (hold_left[s] == 0 && returning[s].size() != 0 && returning[s][0] == 0 && count < 2) begin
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

      // Hold a marker request until it is sent, as the ray input does. Traversers are idle
      // behind a marker, but keep some requests to see that none is granted.
      if (marker_request && expected_marker) begin
        marker_request = 1'b0;
      end else if (!marker_request) begin
        marker_request = ($urandom_range(0, 60) == 0);
      end

      // new requests: keep those that stalled, as a traverser does
      for (int k = 0; k < TRAVERSERS; k++) begin
        if (marker_request && $urandom_range(0, 1) == 0) begin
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
    end else begin
      update_valid = '0;
      query_valid = 1'b0;
      marker_request = 1'b0;
      credit_return = '0;
    end
  end

  // check the grants just before the edge and work out the next output register
  always @(negedge clk) begin
    expectation_valid = 1'b0;
    if (!reset) begin
      int wanted[SLICES];
      int granted[SLICES];
      int hits[SLICES][int];
      int misses[SLICES][int];
      bit all_empty;
      bit credits_for_marker;

      // Check the marker against the model: every queue empty and at least 3 credits a slice
      // at the start of this cycle, that is, before last cycle's lanes
      all_empty = queues_empty();
      credits_for_marker = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        if (SLICE_CREDITS - outstanding[s] - int'(credit_return[s]) + lanes_last[s] < 3) begin
          credits_for_marker = 1'b0;
        end
      end
      if (marker_sent && !all_empty) begin
        $error("marker sent with updates still queued");
        errors++;
      end
      if (marker_sent != (marker_request && all_empty && credits_for_marker)) begin
        $error("marker sent %0d, expected %0d (queues empty %0d, credits %0d)", marker_sent, marker_request && all_empty && credits_for_marker, all_empty, credits_for_marker);
        errors++;
      end
      if (marker_request && !marker_sent) begin
        if (!all_empty) begin
          marker_queue_waits++;
        end else begin
          marker_credit_waits++;
        end
      end
      expected_marker = marker_sent;
      if (update_grant != '0 && marker_request) begin
        $error("update granted with a marker");
        errors++;
      end

      // count the distinct voxels that ask for each slice and those granted
      for (int s = 0; s < SLICES; s++) begin
        wanted[s] = 0;
        granted[s] = 0;
        hits[s].delete();
        misses[s].delete();
      end
      for (int k = 0; k < TRAVERSERS; k++) begin
        bit first_of_voxel;
        first_of_voxel = 1'b1;
        for (int i = 0; i < k; i++) begin
          if (update_valid[i] && update_cell[i] == update_cell[k]) begin
            first_of_voxel = 1'b0;
          end
        end
        if (update_valid[k] && first_of_voxel) begin
          wanted[slice_of(update_cell[k])]++;
          if (update_grant[k]) begin
            granted[slice_of(update_cell[k])]++;
          end
        end
      end

      // A slice takes as many voxels as ask, at most two, and no more than its queue held free
      // at the start of the cycle
      for (int s = 0; s < SLICES; s++) begin
        int room;
        int expected;
        room = SLICE_QUEUE_DEPTH - queued_entry[s].size();
        expected = marker_request ? 0 : ((wanted[s] < 2) ? wanted[s] : 2);
        if (expected > room) begin
          expected = room;
          grants_held_full++;
        end
        if (room == 0) begin
          queue_full_cycles++;
        end
        if (granted[s] != expected) begin
          $error("slice %0d: %0d voxels granted, expected %0d (%0d asked, %0d queued)", s, granted[s], expected, wanted[s], queued_entry[s].size());
          errors++;
        end
      end

      // Work out the next lanes of each slice from the entries queued before this cycle, its
      // credits and the lanes left by a query
      for (int s = 0; s < SLICES; s++) begin
        int credits_left;
        int lanes_left;
        expected_query[s] = query_valid && (query_status || slice_of(query_cell) == 3'(s));
        credits_left = SLICE_CREDITS - outstanding[s] - int'(credit_return[s]);
        lanes_left = expected_query[s] ? 1 : 2;
        expected_reads[s] = queued_entry[s].size();
        if (expected_reads[s] > credits_left) begin
          expected_reads[s] = credits_left;
        end
        if (expected_reads[s] > lanes_left) begin
          expected_reads[s] = lanes_left;
        end
        if (marker_sent) begin
          expected_reads[s] = 0;
        end
        if (expected_reads[s] == 2) begin
          two_read++;
        end
        if (expected_query[s] && expected_reads[s] == 1) begin
          query_beside_update++;
        end
      end
      expected_query_lane = {LANE_QUERY, 11'd0, query_status, 3'(local_voxel(query_cell) >> 15), 15'(local_voxel(query_cell))};

      // queue this cycle's grants with their merged counts
      for (int k = 0; k < TRAVERSERS; k++) begin
        update_grant_held[k] = update_grant[k];
        if (update_valid[k] && update_grant[k]) begin
          int s;
          int voxel;
          s = int'(slice_of(update_cell[k]));
          voxel = local_voxel(update_cell[k]);
          if (!hits[s].exists(voxel)) begin
            hits[s][voxel] = 0;
            misses[s][voxel] = 0;
          end
          if (update_hit[k]) begin
            hits[s][voxel]++;
          end else begin
            misses[s][voxel]++;
          end
          waiting[k] = 0;
        end else if (update_valid[k] && !marker_request) begin
          // count a stall only while the traverser's queue had room
          if (queued_entry[slice_of(update_cell[k])].size() < SLICE_QUEUE_DEPTH) begin
            waiting[k]++;
          end else begin
            waiting[k] = 0;
          end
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
      for (int s = 0; s < SLICES; s++) begin
        if (hits[s].size() == 2) begin
          two_written++;
        end
        foreach (hits[s][voxel]) begin
          queued_entry[s].push_back({3'(misses[s][voxel]), 3'(hits[s][voxel]), 18'(voxel)});
          queued_cycle[s].push_back(cycle);
        end
      end
      expectation_valid = 1'b1;
    end
  end

  // check the output register against the expectation of the cycle before
  always @(posedge clk) begin
    #2;
    if (reset) begin
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      // the first register after a reset holds nothing, with every queue empty
      reset_seen = 1'b0;
      if (lane0 != '0 || lane1 != '0 || busy || !credits_full) begin
        $error("after reset: lanes %h %h, busy %0d, credits full %0d", lane0, lane1, busy, credits_full);
        errors++;
      end
    end else if (expectation_valid) begin
      int lanes_full;
      bit register_busy;
      lanes_full = 0;
      register_busy = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        logic [LANE_BITS-1:0] lanes[2];
        int updates;
        lanes[0] = lane0[s];
        lanes[1] = lane1[s];
        updates = 0;
        lanes_last[s] = 0;
        if (expected_marker) begin
          if (lane0[s] != marker_lane0 || lane1[s] != marker_lane1) begin
            $error("slice %0d: marker lanes %h %h", s, lane0[s], lane1[s]);
            errors++;
          end
          outstanding[s]++;
          lanes_last[s] = 1;
          returning[s].push_back($urandom_range(2, 30));
          if (s == 0) begin
            markers++;
          end
          register_busy = 1'b1;
          continue;
        end
        if (expected_query[s]) begin
          register_busy = 1'b1;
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
            int found;
            updates++;
            register_busy = 1'b1;
            if (lanes[l][23:21] + lanes[l][20:18] > 1) begin
              merges_seen++;
            end
            // take the entry from the oldest grant cycle still queued
            found = -1;
            for (int n = 0; n < queued_entry[s].size() && queued_cycle[s][n] == queued_cycle[s][0]; n++) begin
              if (queued_entry[s][n] == lanes[l][23:0]) begin
                found = n;
              end
            end
            if (lanes[l][29:24] != 6'd0 || found < 0) begin
              $error("slice %0d: update lane %h is not the oldest queued update", s, lanes[l]);
              errors++;
            end else begin
              queued_entry[s].delete(found);
              queued_cycle[s].delete(found);
            end
            outstanding[s]++;
            lanes_last[s]++;
            returning[s].push_back($urandom_range(2, 30));
          end else if (lanes[l] != '0 && !(l == 0 && expected_query[s])) begin
            $error("slice %0d: lane %0d holds %h", s, l, lanes[l]);
            errors++;
          end
        end
        if (updates != expected_reads[s]) begin
          $error("slice %0d: %0d update lanes, expected %0d", s, updates, expected_reads[s]);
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

      // busy covers the output register and every queued update
      if (busy != (register_busy || !queues_empty())) begin
        $error("busy %0d, output register in use %0d, queues empty %0d", busy, register_busy, queues_empty());
        errors++;
      end
    end
  end

  initial begin
    int cycles;
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 20000;
    end
    clear_model();
    repeat (3) @(posedge clk);
    #3;
    reset = 1'b0;
    $display("top_xbar_tb: %0d cycles of random traffic, queues of %0d entries", cycles, SLICE_QUEUE_DEPTH);

    // reset once in mid-traffic, when some queue is full
    repeat (cycles / 2) @(posedge clk);
    wait (queue_full_cycles > 0);
    @(posedge clk);
    while (queues_empty()) begin
      @(posedge clk);
    end
    #3;
    $display("top_xbar_tb: reset at cycle %0d with updates queued", cycle);
    resets_with_queued++;
    reset = 1'b1;
    clear_model();
    repeat (2) @(posedge clk);
    #3;
    reset = 1'b0;
    repeat (cycles / 2) @(posedge clk);
    #3;
    $display("top_xbar_tb: %0d update lanes, %0d merged, %0d cycles with a full slice, %0d queries (%0d with an update beside)",
             lanes_sent, merges_seen, full_cycles, queries, query_beside_update);
    $display("top_xbar_tb: %0d slice cycles with a full queue, %0d grants held back by it, %0d cycles with two written, %0d with two read",
             queue_full_cycles, grants_held_full, two_written, two_read);
    $display("top_xbar_tb: %0d markers, %0d marker cycles waiting on a queue, %0d on credits, longest stall with room %0d cycles",
             markers, marker_queue_waits, marker_credit_waits, longest_wait);
    if (merges_seen == 0 || full_cycles == 0 || markers == 0 || marker_queue_waits == 0 || marker_credit_waits == 0
        || grants_held_full == 0 || two_written == 0 || two_read == 0 || query_beside_update == 0 || resets_with_queued == 0) begin
      $error("traffic did not reach every case");
      errors++;
    end
    if (longest_wait > 8) begin
      $error("a traverser waited %0d cycles with room in its queue", longest_wait);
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

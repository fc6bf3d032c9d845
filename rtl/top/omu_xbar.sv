// Update crossbar

module omu_xbar
  import omu_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  // traverser updates
  input  logic [TRAVERSERS-1:0]             update_valid,
  input  logic [TRAVERSERS-1:0][20:0]       update_cell,
  input  logic [TRAVERSERS-1:0]             update_hit,
  output logic [TRAVERSERS-1:0]             update_grant,

  // admitted query
  input  logic                              query_valid,
  input  logic                              query_status,
  input  logic [20:0]                       query_cell,

  // marker from the ray input
  input  logic                              marker_request,
  input  logic [LANE_BITS-1:0]              marker_lane0,
  input  logic [LANE_BITS-1:0]              marker_lane1,
  output logic                              marker_sent,

  // credit return from the response merge
  input  logic [SLICES-1:0][1:0]            credit_return,
  output logic                              credits_full,

  // crossbar output register
  output logic [SLICES-1:0][LANE_BITS-1:0]  lane0,
  output logic [SLICES-1:0][LANE_BITS-1:0]  lane1,
  output logic                              busy
);

  localparam int CREDIT_BITS = 5;

  logic [SLICES-1:0][CREDIT_BITS-1:0]       credits;
  logic [SLICES-1:0][1:0]                   used_last;
  logic                                     marker_last;
  logic [SLICES-1:0][CREDIT_BITS-1:0]       available;
  logic [SLICES-1:0][1:0]                   taken_last;
  logic [SLICES-1:0]                        no_credit;
  logic [SLICES-1:0]                        one_credit;
  logic [1:0]                               rotation;

  logic [TRAVERSERS-1:0][2:0]               target;
  logic [TRAVERSERS-1:0][TRAVERSERS-1:0]    same_voxel;
  logic [TRAVERSERS-1:0][TRAVERSERS-1:0]    same_slice;
  logic [TRAVERSERS-1:0][TRAVERSERS-1:0]    precedes;
  logic [TRAVERSERS-1:0][1:0]               order;
  logic [TRAVERSERS-1:0]                    leader;
  logic [TRAVERSERS-1:0][TRAVERSERS-1:0]    members;
  logic [TRAVERSERS-1:0][TRAVERSERS-1:0]    leaders_ahead;
  logic [TRAVERSERS-1:0]                    none_ahead;
  logic [TRAVERSERS-1:0]                    one_ahead;
  logic [TRAVERSERS-1:0]                    win;
  logic [TRAVERSERS-1:0][QUEUE_ENTRY_BITS-1:0] update_entry;
  logic [SLICES-1:0]                        query_here;
  logic [SLICES-1:0][1:0]                   budget;
  logic [SLICES-1:0][1:0]                   used;
  logic [SLICES-1:0]                        first_present;
  logic [SLICES-1:0]                        second_present;
  logic [SLICES-1:0][QUEUE_ENTRY_BITS-1:0]  first_entry;
  logic [SLICES-1:0][QUEUE_ENTRY_BITS-1:0]  second_entry;
  logic [LANE_BITS-1:0]                     query_lane;
  logic [2:0]                               query_target;
  logic                                     credits_for_marker;
  logic                                     output_busy;

  // slice queues
  logic [SLICES-1:0]                        queue_write_first;
  logic [SLICES-1:0]                        queue_write_second;
  logic [SLICES-1:0][QUEUE_ENTRY_BITS-1:0]  queue_head_first;
  logic [SLICES-1:0][QUEUE_ENTRY_BITS-1:0]  queue_head_second;
  logic [SLICES-1:0]                        queue_free_one;
  logic [SLICES-1:0]                        queue_free_two;
  logic [SLICES-1:0]                        queue_holds_one;
  logic [SLICES-1:0]                        queue_holds_two;
  logic [SLICES-1:0]                        read_one;
  logic [SLICES-1:0]                        read_two;
  logic                                     queues_empty;

  // decode each traverser's slice and compare voxels
  always_comb begin
    for (int j = 0; j < TRAVERSERS; j++) begin
      target[j] = {update_cell[j][19], update_cell[j][12], update_cell[j][5]};
      order[j] = 2'(j) - rotation;
    end
    for (int i = 0; i < TRAVERSERS; i++) begin
      for (int j = 0; j < TRAVERSERS; j++) begin
        same_voxel[i][j] = update_valid[i] && update_valid[j] && (update_cell[i] == update_cell[j]);
        same_slice[i][j] = (target[i] == target[j]);
        precedes[i][j] = (order[i] < order[j]);
      end
    end
  end

  // merge updates to one voxel into the lowest traverser that holds it
  always_comb begin
    for (int j = 0; j < TRAVERSERS; j++) begin
      leader[j] = update_valid[j];
      members[j] = '0;
      for (int i = 0; i < j; i++) begin
        if (same_voxel[i][j]) begin
          leader[j] = 1'b0;
        end
      end
      for (int k = j; k < TRAVERSERS; k++) begin
        members[j][k] = same_voxel[j][k];
      end
    end
  end

  // Count the ones among four flags in plain gates, which synthesis sizes for the sixteen queue
  // inputs that each count drives, where an adder cell drives them weakly
  function automatic logic [2:0] count_of(input logic [3:0] mask);
    logic all_four;
    logic at_least_two;
    all_four = &mask;
    at_least_two = (mask[0] & mask[1]) | (mask[0] & mask[2]) | (mask[0] & mask[3]) | (mask[1] & mask[2]) | (mask[1] & mask[3]) | (mask[2] & mask[3]);
    return {all_four, at_least_two & !all_four, ^mask};
  endfunction

  // reserve a lane for an admitted query
  assign query_target = {query_cell[19], query_cell[12], query_cell[5]};

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      query_here[s] = query_valid && (query_status || (query_target == 3'(s)));
    end
  end

  // Subtract last cycle's lanes from the credit count here, from registers, so the lanes read
  // this cycle end at a register rather than at the credit adder
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      available[s] = credits[s] - CREDIT_BITS'(used_last[s]) - CREDIT_BITS'(marker_last);
    end
  end

  // Tell no credit and one credit left by comparing the count with last cycle's lanes, 0 to 2,
  // rather than through the subtraction; a marker never shares a cycle with lanes
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      taken_last[s] = marker_last ? 2'd1 : used_last[s];
      no_credit[s] = (credits[s] == CREDIT_BITS'(taken_last[s]));
      one_credit[s] = (credits[s] == CREDIT_BITS'(taken_last[s]) + CREDIT_BITS'(1));
    end
  end

  // Grant up to two updates a slice while its queue has room. The room comes from registers
  // that do not count this cycle's reads, so a queue that is read this cycle may refuse a grant.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      if (queue_free_two[s]) begin
        budget[s] = 2'd2;
      end else if (queue_free_one[s]) begin
        budget[s] = 2'd1;
      end else begin
        budget[s] = 2'd0;
      end
    end
  end

  // Rank leaders of one slice in rotating order. Whether none or exactly one leader is ahead is
  // written in plain gates rather than as a count, since only those two ranks can win.
  always_comb begin
    for (int j = 0; j < TRAVERSERS; j++) begin
      for (int i = 0; i < TRAVERSERS; i++) begin
        leaders_ahead[j][i] = (i != j) && leader[i] && same_slice[i][j] && precedes[i][j];
      end
      none_ahead[j] = (leaders_ahead[j] == '0);
      one_ahead[j] = (leaders_ahead[j] != '0) && !((leaders_ahead[j][0] & leaders_ahead[j][1]) | (leaders_ahead[j][0] & leaders_ahead[j][2]) | (leaders_ahead[j][0] & leaders_ahead[j][3])
                                          | (leaders_ahead[j][1] & leaders_ahead[j][2]) | (leaders_ahead[j][1] & leaders_ahead[j][3]) | (leaders_ahead[j][2] & leaders_ahead[j][3]));
      win[j] = leader[j] && !marker_request && (none_ahead[j] ? (budget[target[j]] != 2'd0) : (one_ahead[j] && (budget[target[j]] == 2'd2)));
    end
  end

  // grant a leader that won and every traverser merged into it
  always_comb begin
    for (int j = 0; j < TRAVERSERS; j++) begin
      update_grant[j] = win[j];
      for (int i = 0; i < j; i++) begin
        if (same_voxel[i][j] && win[i]) begin
          update_grant[j] = 1'b1;
        end
      end
    end
  end

  // pack queue entries, the update lane without its kind and zero bits
  always_comb begin
    for (int j = 0; j < TRAVERSERS; j++) begin
      update_entry[j] = {count_of(members[j] & ~update_hit), count_of(members[j] & update_hit), update_cell[j][20], update_cell[j][13], update_cell[j][6], update_cell[j][18:14], update_cell[j][11:7], update_cell[j][4:0]};
    end
  end

  assign query_lane = {LANE_QUERY, 11'd0, query_status, query_cell[20], query_cell[13], query_cell[6], query_cell[18:14], query_cell[11:7], query_cell[4:0]};

  // Tell whether one or two voxels ask for each slice from the requests and the voxel compare
  // alone, which is shorter than through the leaders: any request to a slice means a first leader
  // there, and two requests to different voxels mean a second.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      first_present[s] = 1'b0;
      second_present[s] = 1'b0;
      for (int j = 0; j < TRAVERSERS; j++) begin
        if (update_valid[j] && (target[j] == 3'(s))) begin
          first_present[s] = 1'b1;
        end
        for (int i = 0; i < j; i++) begin
          if (update_valid[i] && update_valid[j] && (target[i] == 3'(s)) && (target[j] == 3'(s)) && !same_voxel[i][j]) begin
            second_present[s] = 1'b1;
          end
        end
      end
    end
  end

  // Select the first and second leader's entry of each slice. Only one leader of a slice can
  // have no leader ahead and only one exactly one, so the entries need no grant to pick them.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      first_entry[s] = '0;
      second_entry[s] = '0;
      for (int j = 0; j < TRAVERSERS; j++) begin
        if (leader[j] && (target[j] == 3'(s)) && none_ahead[j]) begin
          first_entry[s] = first_entry[s] | update_entry[j];
        end
        if (leader[j] && (target[j] == 3'(s)) && one_ahead[j]) begin
          second_entry[s] = second_entry[s] | update_entry[j];
        end
      end
    end
  end

  // write the winners into their slice's queue
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      queue_write_first[s] = first_present[s] && !marker_request && (budget[s] != 2'd0);
      queue_write_second[s] = second_present[s] && !marker_request && (budget[s] == 2'd2);
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    omu_slice_queue u_queue (
      .clk               (clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .write_first       (queue_write_first[s]),
      .write_second      (queue_write_second[s]),
      .first_entry       (first_entry[s]),
      .second_entry      (second_entry[s]),
      .read_count        (used[s]),
      .head_first        (queue_head_first[s]),
      .head_second       (queue_head_second[s]),
      .free_one          (queue_free_one[s]),
      .free_two          (queue_free_two[s]),
      .holds_one         (queue_holds_one[s]),
      .holds_two         (queue_holds_two[s])
    );
  end

  assign queues_empty = (queue_holds_one == '0);

  // Read up to two updates a slice into the output register, as far as the slice's credits and
  // the lanes left by a query allow. A marker goes only with every queue empty, so it never
  // shares a cycle with a read.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      read_one[s] = queue_holds_one[s] && !no_credit[s];
      read_two[s] = queue_holds_two[s] && !no_credit[s] && !one_credit[s] && !query_here[s];
      used[s] = {read_two[s], read_one[s] && !read_two[s]};
    end
  end

  // Send a marker to every slice at once, when a register saw at least 3 credits in every slice a
  // cycle before: that cycle's lanes took at most 2, so each slice still holds one for the marker.
  // The marker then starts at registers and does not wait on the credit count. It also waits until
  // every queue is empty, so no update of the frame before it is still queued; no update is
  // written into a queue while the marker is requested.
  always_ff @(posedge clk) begin
    if (reset) begin
      credits_for_marker <= 1'b1;
    end else begin
      credits_for_marker <= 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        if ((available[s] + CREDIT_BITS'(credit_return[s])) < CREDIT_BITS'(3)) begin
          credits_for_marker <= 1'b0;
        end
      end
    end
  end

  assign marker_sent = marker_request && credits_for_marker && queues_empty;

  // crossbar output register, with the queued entries rebuilt into update lanes
  always_ff @(posedge clk) begin
    if (reset) begin
      lane0 <= '0;
      lane1 <= '0;
      output_busy <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (marker_sent) begin
          lane0[s] <= marker_lane0;
          lane1[s] <= marker_lane1;
        end else if (query_here[s]) begin
          lane0[s] <= query_lane;
          lane1[s] <= read_one[s] ? {LANE_UPDATE, 6'd0, queue_head_first[s]} : '0;
        end else begin
          lane0[s] <= read_one[s] ? {LANE_UPDATE, 6'd0, queue_head_first[s]} : '0;
          lane1[s] <= read_two[s] ? {LANE_UPDATE, 6'd0, queue_head_second[s]} : '0;
        end
      end
      output_busy <= (read_one != '0) || query_valid || marker_sent;
    end
  end

  // Report the crossbar busy while any queue holds an update, so that the drain before a map
  // clear and the idle status wait for every queue to empty
  assign busy = output_busy || !queues_empty;

  // Count slice credits with last cycle's lanes; the count runs up to SLICE_CREDITS + 2 before
  // they are subtracted, which fits its 5 bits
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < SLICES; s++) begin
        credits[s] <= CREDIT_BITS'(SLICE_CREDITS);
      end
      used_last <= '0;
      marker_last <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        credits[s] <= available[s] + CREDIT_BITS'(credit_return[s]);
      end
      used_last <= used;
      marker_last <= marker_sent;
    end
  end

  always_comb begin
    credits_full = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      if (available[s] != CREDIT_BITS'(SLICE_CREDITS)) begin
        credits_full = 1'b0;
      end
    end
  end

  // rotate traverser priority every cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      rotation <= 2'd0;
    end else begin
      rotation <= rotation + 2'd1;
    end
  end

endmodule

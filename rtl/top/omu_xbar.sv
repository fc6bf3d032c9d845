// Update crossbar

module omu_xbar
  import omu_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,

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
  logic [TRAVERSERS-1:0][LANE_BITS-1:0]     update_lane;
  logic [SLICES-1:0]                        query_here;
  logic [SLICES-1:0][1:0]                   budget;
  logic [SLICES-1:0][1:0]                   used;
  logic [SLICES-1:0][LANE_BITS-1:0]         first_update;
  logic [SLICES-1:0][LANE_BITS-1:0]         second_update;
  logic [LANE_BITS-1:0]                     query_lane;
  logic [2:0]                               query_target;
  logic                                     credits_for_marker;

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

  // Count the ones among four flags in plain gates, which synthesis sizes for the sixteen lanes
  // that each count drives, where an adder cell drives them weakly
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

  // Subtract last cycle's lanes from the credit count here, from registers, so the lanes granted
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

  // allow two lanes a slice, fewer for a query or few credits
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      if (no_credit[s]) begin
        budget[s] = 2'd0;
      end else if (one_credit[s] || query_here[s]) begin
        budget[s] = 2'd1;
      end else begin
        budget[s] = 2'd2;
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

  // pack update lanes
  always_comb begin
    for (int j = 0; j < TRAVERSERS; j++) begin
      update_lane[j] = {LANE_UPDATE, 6'd0, count_of(members[j] & ~update_hit), count_of(members[j] & update_hit), update_cell[j][20], update_cell[j][13], update_cell[j][6], update_cell[j][18:14], update_cell[j][11:7], update_cell[j][4:0]};
    end
  end

  assign query_lane = {LANE_QUERY, 11'd0, query_status, query_cell[20], query_cell[13], query_cell[6], query_cell[18:14], query_cell[11:7], query_cell[4:0]};

  // select the first and second update of each slice
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      first_update[s] = '0;
      second_update[s] = '0;
      used[s] = 2'd0;
      for (int j = 0; j < TRAVERSERS; j++) begin
        if (win[j] && (target[j] == 3'(s)) && none_ahead[j]) begin
          first_update[s] = first_update[s] | update_lane[j];
        end
        if (win[j] && (target[j] == 3'(s)) && one_ahead[j]) begin
          second_update[s] = second_update[s] | update_lane[j];
        end
        if (win[j] && (target[j] == 3'(s))) begin
          used[s] = used[s] + 2'd1;
        end
      end
    end
  end

  // Send a marker to every slice at once, when a register saw at least 3 credits in every slice a
  // cycle before: that cycle's lanes took at most 2, so each slice still holds one for the marker.
  // The marker then starts at registers and does not wait on the credit count.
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

  assign marker_sent = marker_request && credits_for_marker;

  // crossbar output register
  always_ff @(posedge clk) begin
    if (reset) begin
      lane0 <= '0;
      lane1 <= '0;
      busy <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (marker_sent) begin
          lane0[s] <= marker_lane0;
          lane1[s] <= marker_lane1;
        end else if (query_here[s]) begin
          lane0[s] <= query_lane;
          lane1[s] <= first_update[s];
        end else begin
          lane0[s] <= first_update[s];
          lane1[s] <= second_update[s];
        end
      end
      busy <= (win != '0) || query_valid || marker_sent;
    end
  end

  // Count slice credits with last cycle's lanes; the count runs up to SLICE_CREDITS + 2 leaders_ahead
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

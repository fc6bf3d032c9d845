// Update crossbar with a queue for each slice, for the ceiling harness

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
  localparam int STORE = 4096;

  // Each slice's queue sits between the lane select and the output register. Winners enter it
  // whenever it has room, two a slice a cycle, with no credit check. The output register takes
  // up to two lanes a cycle from its head as the slice's credits allow, in the same cycle when the
  // queue was empty, so an empty queue adds no latency. A queue depth of 0 means unbounded.
  int                                       queue_depth;
  logic                                     marker_fault;
  longint                                   granted_lanes [SLICES];
  longint                                   sent_lanes [SLICES];
  longint                                   markers_checked;
  logic                                     marker_failed;
  logic [LANE_BITS-1:0]                     store [SLICES][STORE];
  int                                       queue_head [SLICES];
  int                                       queue_count [SLICES];
  logic [SLICES-1:0][12:0]                  occupancy;
  logic [SLICES-1:0]                        queue_empty;
  logic [SLICES-1:0][CREDIT_BITS-1:0]       available;
  logic [1:0]                               rotation;
  logic [SLICES-1:0][1:0]                   budget;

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
  logic [SLICES-1:0][1:0]                   used;
  logic [SLICES-1:0][LANE_BITS-1:0]         first_update;
  logic [SLICES-1:0][LANE_BITS-1:0]         second_update;
  logic [LANE_BITS-1:0]                     query_lane;
  logic [2:0]                               query_target;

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

  // Allow two winners a slice, fewer when the queue is nearly full
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      if (queue_depth == 0 || int'(occupancy[s]) + 2 <= queue_depth) begin
        budget[s] = 2'd2;
      end else if (int'(occupancy[s]) + 1 == queue_depth) begin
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

  // Send a marker only when every queue is empty and every slice holds a credit; the traversers
  // are idle by then, so no lane is granted beside it
  always_comb begin
    marker_sent = marker_request && ((queue_empty == '1) || marker_fault);
    for (int s = 0; s < SLICES; s++) begin
      if (available[s] == '0) begin
        marker_sent = 1'b0;
      end
    end
  end

  // Read the queue depth
  initial begin
    if (!$value$plusargs("queue_depth=%d", queue_depth)) begin
      queue_depth = 0;
    end
    if (queue_depth < 0 || queue_depth > STORE - 4) begin
      $display("BENCH FAIL: queue depth %0d out of range", queue_depth);
      $finish;
    end
    // The fault switch lets a marker pass queued updates, to see the marker check fail
    marker_fault = $test$plusargs("marker_fault");
    $display("xbar: queue ahead of each slice's output register, depth %0d (0 is unbounded)", queue_depth);
    if (marker_fault) begin
      $display("xbar: marker fault on, a marker may pass queued updates");
    end
  end

  // Check the marker rule: every update lane granted before a marker leaves before it
  always @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < SLICES; s++) begin
        granted_lanes[s] = 0;
        sent_lanes[s] = 0;
      end
      markers_checked = 0;
      marker_failed = 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (lane0[s][31:30] == LANE_MARKER) begin
          if (sent_lanes[s] != granted_lanes[s]) begin
            $display("BENCH FAIL: marker reached slice %0d's output register with %0d granted update lanes still queued",
                     s, granted_lanes[s] - sent_lanes[s]);
            marker_failed = 1'b1;
            $finish;
          end
          if (s == 0) begin
            markers_checked++;
          end
        end else begin
          sent_lanes[s] += longint'(lane0[s][31:30] == LANE_UPDATE) + longint'(lane1[s][31:30] == LANE_UPDATE);
        end
        granted_lanes[s] += longint'(used[s]);
      end
    end
  end

  final begin
    if (!marker_failed) begin
      $display("xbar: %0d markers sent, each after every update lane granted before it", markers_checked);
    end
  end

  // Queue the winners, fill the output register from the queue heads and count credits
  always @(posedge clk) begin
    logic any_lane;
    logic any_queued;

    if (reset) begin
      for (int s = 0; s < SLICES; s++) begin
        queue_head[s] = 0;
        queue_count[s] = 0;
        available[s] <= CREDIT_BITS'(SLICE_CREDITS);
      end
      occupancy <= '0;
      queue_empty <= '1;
      lane0 <= '0;
      lane1 <= '0;
      busy <= 1'b0;
    end else begin
      any_lane = 1'b0;
      any_queued = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        int credit;
        int taken;
        logic [LANE_BITS-1:0] out0;
        logic [LANE_BITS-1:0] out1;

        // Queue this cycle's winners behind the lanes already waiting
        if (used[s] != 2'd0) begin
          store[s][(queue_head[s] + queue_count[s]) % STORE] = first_update[s];
          queue_count[s]++;
        end
        if (used[s] == 2'd2) begin
          store[s][(queue_head[s] + queue_count[s]) % STORE] = second_update[s];
          queue_count[s]++;
        end
        if (queue_depth != 0 && queue_count[s] > queue_depth) begin
          $display("BENCH FAIL: queue of slice %0d holds %0d lanes, over its depth %0d", s, queue_count[s], queue_depth);
          $finish;
        end

        // Take lanes from the head as credits allow
        credit = int'(available[s]);
        taken = 0;
        out0 = '0;
        out1 = '0;
        if (marker_sent) begin
          out0 = marker_lane0;
          out1 = marker_lane1;
          taken = 1;
        end else if (query_here[s]) begin
          out0 = query_lane;
          if (queue_count[s] > 0 && credit >= 1) begin
            out1 = store[s][queue_head[s]];
            queue_head[s] = (queue_head[s] + 1) % STORE;
            queue_count[s]--;
            taken = 1;
          end
        end else begin
          if (queue_count[s] > 0 && credit >= 1) begin
            out0 = store[s][queue_head[s]];
            queue_head[s] = (queue_head[s] + 1) % STORE;
            queue_count[s]--;
            taken = 1;
          end
          if (queue_count[s] > 0 && credit >= 2) begin
            out1 = store[s][queue_head[s]];
            queue_head[s] = (queue_head[s] + 1) % STORE;
            queue_count[s]--;
            taken = 2;
          end
        end
        lane0[s] <= out0;
        lane1[s] <= out1;
        available[s] <= CREDIT_BITS'(credit - taken + int'(credit_return[s]));
        occupancy[s] <= 13'(queue_count[s]);
        queue_empty[s] <= (queue_count[s] == 0);
        any_lane |= (out0[31:30] != LANE_NONE) || (out1[31:30] != LANE_NONE);
        any_queued |= (queue_count[s] != 0);
      end
      busy <= any_lane || any_queued || (win != '0) || query_valid || marker_sent;
    end
  end

  // Report full credits only when every queue is empty as well
  always_comb begin
    credits_full = (queue_empty == '1);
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

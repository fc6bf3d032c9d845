// Descent contexts

module omu_descent
  import omu_pkg::*;
#(
  parameter int CONTEXTS = 16,
  localparam int PORTS = 5,
  localparam int CONTEXT_BITS = $clog2(CONTEXTS)
) (
  input  logic clk,
  input  logic reset,
  input  logic clear,

  // dispatch
  input  logic        dispatch_valid,
  input  logic [17:0] dispatch_voxel,
  input  logic        delta_valid,
  input  logic signed [19:0] dispatch_delta,
  input  logic        dispatch_sibling,
  input  logic [2:0]  dispatch_sibling_octant,
  input  logic signed [19:0] dispatch_sibling_delta,
  output logic [CONTEXTS-1:0] context_ready,
  output logic [CONTEXTS-1:0] context_ready_next,
  output logic        context_free,
  output logic        busy,

  // read requests
  output logic [CONTEXTS-1:0] request_valid,
  input  logic [CONTEXTS-1:0] request_grant,
  output logic [CONTEXTS-1:0] context_requesting,

  // pointers taken from reads shared with another context
  input  logic [PORTS-1:0] share_event,
  input  logic [CONTEXTS-1:0] share_hit,
  input  logic [PORTS-1:0][CONTEXT_BITS-1:0] share_event_context,
  input  logic [PORTS-1:0][10:0] share_next,

  // context fields
  output logic [CONTEXTS-1:0][10:0] context_target,
  output logic [CONTEXTS-1:0][2:0]  context_level,
  output logic [CONTEXTS-1:0][2:0]  context_octant,
  output logic [CONTEXTS-1:0][2:0]  context_next_octant,
  output logic [CONTEXTS-1:0][2:0]  context_parent_octant,
  output logic [CONTEXTS-1:0][19:0] context_delta,
  output logic [CONTEXTS-1:0]       context_sibling,
  output logic [CONTEXTS-1:0][2:0]  context_sibling_octant,
  output logic [CONTEXTS-1:0][19:0] context_sibling_delta,
  output logic [CONTEXTS-1:0][9:0]  context_parent,
  output logic [CONTEXTS-1:0][15:0] context_old,
  output logic [CONTEXTS-1:0][14:0] context_voxel,
  output logic [CONTEXTS-1:0]       context_locked,
  output logic [CONTEXTS-1:0]       context_active,

  // data cycle of each port
  input  logic [PORTS-1:0] data_descend,
  input  logic [PORTS-1:0][CONTEXT_BITS-1:0] data_context,
  input  logic [PORTS-1:0][2:0] data_level,
  input  logic [PORTS-1:0] data_conflict,
  input  logic [PORTS-1:0][CONTEXT_BITS-1:0] data_holder,
  input  logic [PORTS-1:0] data_pointer,
  input  logic [PORTS-1:0] data_cancel,
  input  logic [PORTS-1:0][9:0] data_next,

  // update results of each port
  input  logic [PORTS-1:0] result_valid,
  input  logic [PORTS-1:0][CONTEXT_BITS-1:0] result_context,
  input  logic [PORTS-1:0][1:0] result_kind,
  input  logic [PORTS-1:0][15:0] result_old,
  input  logic [PORTS-1:0][15:0] result_new,
  input  logic [PORTS-1:0][15:0] result_sibling_new,
  input  logic [PORTS-1:0] result_uniform,

  // completed writes of each port
  input  logic [PORTS-1:0] write_done,
  input  logic [PORTS-1:0][CONTEXT_BITS-1:0] write_context,

  // split and prune engines
  output logic [CONTEXTS-1:0] split_request,
  input  logic split_drop,
  input  logic [CONTEXT_BITS-1:0] split_drop_context,
  output logic [CONTEXTS-1:0] prune_request,
  input  logic [CONTEXTS-1:0] prune_accept,
  input  logic prune_done,
  input  logic [CONTEXT_BITS-1:0] prune_done_context
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_REQUEST,
    STATE_DATA,
    STATE_UPDATE,
    STATE_SPLIT,
    STATE_WRITE,
    STATE_PRUNE_REQUEST,
    STATE_PRUNE
  } state_t;


  state_t [CONTEXTS-1:0] state_q;
  logic [CONTEXTS-1:0][17:0] voxel_q;
  logic [CONTEXTS-1:0][19:0] delta_q;
  logic [CONTEXTS-1:0]       sibling_q;
  logic [CONTEXTS-1:0][2:0]  sibling_octant_q;
  logic [CONTEXTS-1:0][19:0] sibling_delta_q;
  logic [CONTEXTS-1:0][2:0]  level_q;
  logic [CONTEXTS-1:0][10:0] target_q;
  logic [CONTEXTS-1:0][9:0]  parent_q;
  logic [CONTEXTS-1:0][15:0] old_q;
  logic [CONTEXTS-1:0]       locked_q;
  logic [CONTEXTS-1:0]       uniform_q;
  logic [CONTEXTS-1:0]       waiting_q;
  logic [CONTEXTS-1:0][CONTEXT_BITS-1:0] holder_q;
  logic [CONTEXTS-1:0][2:0]  backoff_q;
  logic [CONTEXTS-1:0]       release_now;
  logic [CONTEXTS-1:0]       idle;
  logic [CONTEXT_BITS-1:0]   intake_index;
  logic [1:0][CONTEXT_BITS-1:0] delta_index_q;
  logic [CONTEXTS-1:0]       ready_q;

  // Cache of level-3 group indices by 4-voxel cube
  localparam int CACHE_ENTRIES = 64;
  logic [CACHE_ENTRIES-1:0]      cache_valid_q;
  logic [CACHE_ENTRIES-1:0][5:0] cache_tag_q;
  logic [CACHE_ENTRIES-1:0][9:0] cache_group_q;
  logic        fill_valid;
  logic [17:0] fill_voxel;
  logic [9:0]  fill_group;
  logic        fill_valid_q;
  logic [5:0]  fill_index_q;
  logic [5:0]  fill_tag_q;
  logic [9:0]  fill_group_q;
  logic [5:0]  lookup_index;
  logic        lookup_hit;
  logic [9:0]  lookup_group;

  // Give the octant of a local voxel at a level
  function automatic logic [2:0] octant(input logic [14:0] voxel, input logic [2:0] level);
    octant = '0;
    for (int l = 0; l <= LEVELS; l++) begin
      if (level == 3'(l)) begin
        octant = {voxel[14 - l], voxel[9 - l], voxel[4 - l]};
      end
    end
  endfunction

  // Place a 4-voxel cube in the cache: low cube bits pick the entry, the rest form its tag
  function automatic logic [5:0] cache_index(input logic [17:0] voxel);
    cache_index = {voxel[3], voxel[12], voxel[7], voxel[2], voxel[13], voxel[8]};
  endfunction

  function automatic logic [5:0] cache_tag(input logic [17:0] voxel);
    cache_tag = {voxel[17:15], voxel[14], voxel[9], voxel[4]};
  endfunction

  // Note each pointer read from a level-2 group. A pointer to a level-3 group is never
  // removed, because a prune frees only groups of single voxels, so an entry stays good
  // until the map is cleared.
  always_comb begin
    fill_valid = 1'b0;
    fill_voxel = '0;
    fill_group = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (data_descend[p] && !data_conflict[p] && data_pointer[p] && data_level[p] == 3'd2) begin
        fill_valid = 1'b1;
        fill_voxel = voxel_q[data_context[p]];
        fill_group = data_next[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      fill_valid_q <= 1'b0;
      cache_valid_q <= '0;
    end else begin
      fill_valid_q <= fill_valid;
      if (fill_valid_q) begin
        cache_valid_q[fill_index_q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_index_q <= cache_index(fill_voxel);
    fill_tag_q <= cache_tag(fill_voxel);
    fill_group_q <= fill_group;
    if (fill_valid_q) begin
      cache_tag_q[fill_index_q] <= fill_tag_q;
      cache_group_q[fill_index_q] <= fill_group_q;
    end
  end

  // Look up the dispatched voxel
  always_comb begin
    lookup_index = cache_index(dispatch_voxel);
    lookup_hit = cache_valid_q[lookup_index] & (cache_tag_q[lookup_index] == cache_tag(dispatch_voxel));
    lookup_group = cache_group_q[lookup_index];
  end

  // Pick the first idle context for a dispatch
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      idle[c] = state_q[c] == STATE_IDLE;
    end
    intake_index = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (idle[c]) begin
        intake_index = CONTEXT_BITS'(c);
      end
    end
  end

  // Follow each intake until its delta arrives
  always_ff @(posedge clk) begin
    delta_index_q[0] <= intake_index;
    delta_index_q[1] <= delta_index_q[0];
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic data_here;
    logic result_here;
    logic write_here;
    logic [PORTS-1:0] data_match;
    logic [PORTS-1:0] result_match;
    logic [PORTS-1:0] write_match;
    logic data_conflict_here;
    logic [CONTEXT_BITS-1:0] data_holder_here;
    logic data_pointer_here;
    logic [9:0] data_next_here;
    logic [1:0] result_kind_here;
    logic [15:0] result_old_here;
    logic [15:0] result_new_here;
    logic [15:0] result_sibling_new_here;
    logic result_uniform_here;
    logic holder_free;
    logic prune_unchanged;
    logic share_here;
    logic [10:0] share_next_here;

    // Collect the events of this context from every port
    always_comb begin
      data_conflict_here = 1'b0;
      data_holder_here = '0;
      data_pointer_here = 1'b0;
      data_next_here = '0;
      result_kind_here = '0;
      result_old_here = '0;
      result_new_here = '0;
      result_sibling_new_here = '0;
      result_uniform_here = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        data_match[p] = data_descend[p] & ~data_cancel[p] & (data_context[p] == CONTEXT_BITS'(c));
        result_match[p] = result_valid[p] & (result_context[p] == CONTEXT_BITS'(c));
        write_match[p] = write_done[p] & (write_context[p] == CONTEXT_BITS'(c));
        if (data_match[p]) begin
          data_conflict_here = data_conflict[p];
          data_holder_here = data_holder[p];
          data_pointer_here = data_pointer[p];
          data_next_here = data_next[p];
        end
        if (result_match[p]) begin
          result_kind_here = result_kind[p];
          result_old_here = result_old[p];
          result_new_here = result_new[p];
          result_sibling_new_here = result_sibling_new[p];
          result_uniform_here = result_uniform[p];
        end
      end
      share_here = share_hit[c];
      share_next_here = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (share_event[p] && share_event_context[p] == CONTEXT_BITS'(c)) begin
          share_next_here = share_next[p];
        end
      end
      data_here = |data_match;
      result_here = |result_match;
      write_here = |write_match;
      holder_free = ~locked_q[holder_q[c]] | (backoff_q[c] == 3'd7);
      // An unchanged leaf in a uniform group of single voxels can still be pruned
      prune_unchanged = result_uniform_here & (level_q[c] == 3'(LEVELS));
    end

    // Decide when the context lets go of its work
    always_comb begin
      release_now[c] = 1'b0;
      case (state_q[c])
        STATE_UPDATE: release_now[c] = result_here & (result_kind_here == RESULT_DONE) & ~prune_unchanged;
        STATE_SPLIT: release_now[c] = write_here | (split_drop & (split_drop_context == CONTEXT_BITS'(c)));
        STATE_WRITE: release_now[c] = write_here & ~(uniform_q[c] & (level_q[c] == 3'(LEVELS)));
        STATE_PRUNE_REQUEST: release_now[c] = ~prune_accept[c];
        STATE_PRUNE: release_now[c] = prune_done & (prune_done_context == CONTEXT_BITS'(c));
        default: release_now[c] = 1'b0;
      endcase
    end

    // Step the context
    always_ff @(posedge clk) begin
      if (reset) begin
        state_q[c] <= STATE_IDLE;
        locked_q[c] <= 1'b0;
        waiting_q[c] <= 1'b0;
      end else begin
        case (state_q[c])
          STATE_IDLE: begin
            if (dispatch_valid && intake_index == CONTEXT_BITS'(c)) begin
              state_q[c] <= STATE_REQUEST;
              voxel_q[c] <= dispatch_voxel;
              parent_q[c] <= '0;
              locked_q[c] <= 1'b0;
              waiting_q[c] <= 1'b0;
              // Start at the cached level-3 group, or else at the root
              if (lookup_hit) begin
                level_q[c] <= 3'd3;
                target_q[c] <= {1'b0, lookup_group};
              end else begin
                level_q[c] <= 3'd0;
                target_q[c] <= {3'd4, 5'd0, dispatch_voxel[17:15]};
              end
            end
          end
          STATE_REQUEST: begin
            if (waiting_q[c]) begin
              backoff_q[c] <= backoff_q[c] + 3'd1;
              if (holder_free) begin
                waiting_q[c] <= 1'b0;
              end
            end else if (share_here) begin
              // Follow a pointer that another context's read brought back; a leaf is read again
              if (share_next_here[10]) begin
                level_q[c] <= level_q[c] + 3'd1;
                target_q[c] <= {1'b0, share_next_here[9:0]};
                parent_q[c] <= target_q[c][9:0];
              end
            end else if (request_grant[c]) begin
              state_q[c] <= STATE_DATA;
              locked_q[c] <= 1'b1;
            end
          end
          STATE_DATA: begin
            if (data_here) begin
              if (data_conflict_here) begin
                // Drop data read under another context's lock and wait for it
                state_q[c] <= STATE_REQUEST;
                locked_q[c] <= 1'b0;
                waiting_q[c] <= 1'b1;
                holder_q[c] <= data_holder_here;
                backoff_q[c] <= 3'd0;
              end else if (data_pointer_here) begin
                // Stay waiting for data; the next cycle shows whether the fast read was granted
                level_q[c] <= level_q[c] + 3'd1;
                target_q[c] <= {1'b0, data_next_here};
                parent_q[c] <= target_q[c][9:0];
              end else if (ready_q[c]) begin
                state_q[c] <= STATE_UPDATE;
              end else begin
                // Read the leaf again once the delta has arrived
                state_q[c] <= STATE_REQUEST;
                locked_q[c] <= 1'b0;
              end
            end else if (request_grant[c]) begin
              // The fast read was not granted, and the read asked for in its place was
              locked_q[c] <= 1'b1;
            end else begin
              state_q[c] <= STATE_REQUEST;
              locked_q[c] <= 1'b0;
            end
          end
          STATE_UPDATE: begin
            if (result_here) begin
              case (result_kind_here)
                RESULT_SPLIT: begin
                  state_q[c] <= STATE_SPLIT;
                end
                RESULT_WRITE: begin
                  state_q[c] <= STATE_WRITE;
                  uniform_q[c] <= result_uniform_here;
                end
                default: begin
                  if (prune_unchanged) begin
                    state_q[c] <= STATE_PRUNE_REQUEST;
                  end else begin
                    state_q[c] <= STATE_IDLE;
                    locked_q[c] <= 1'b0;
                  end
                end
              endcase
            end
          end
          STATE_SPLIT: begin
            if (release_now[c]) begin
              state_q[c] <= STATE_IDLE;
              locked_q[c] <= 1'b0;
            end
          end
          STATE_WRITE: begin
            if (write_here) begin
              if (release_now[c]) begin
                state_q[c] <= STATE_IDLE;
                locked_q[c] <= 1'b0;
              end else begin
                state_q[c] <= STATE_PRUNE_REQUEST;
              end
            end
          end
          STATE_PRUNE_REQUEST: begin
            if (prune_accept[c]) begin
              state_q[c] <= STATE_PRUNE;
            end else begin
              state_q[c] <= STATE_IDLE;
              locked_q[c] <= 1'b0;
            end
          end
          STATE_PRUNE: begin
            if (release_now[c]) begin
              state_q[c] <= STATE_IDLE;
              locked_q[c] <= 1'b0;
            end
          end
          default: begin
            state_q[c] <= STATE_IDLE;
          end
        endcase
      end
    end

    // Take the delta two cycles after the voxel
    always_ff @(posedge clk) begin
      if (reset) begin
        ready_q[c] <= 1'b0;
      end else if (state_q[c] == STATE_IDLE && dispatch_valid && intake_index == CONTEXT_BITS'(c)) begin
        ready_q[c] <= 1'b0;
      end else if (delta_valid && delta_index_q[1] == CONTEXT_BITS'(c)) begin
        ready_q[c] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (delta_valid && delta_index_q[1] == CONTEXT_BITS'(c)) begin
        delta_q[c] <= dispatch_delta;
      end else if (state_q[c] == STATE_UPDATE && result_here) begin
        // Keep the new leaf for a split or a prune; the delta is no longer needed
        delta_q[c][15:0] <= result_new_here;
      end
    end

    // Take the gathered sibling with the delta, and keep its new leaf for a split
    always_ff @(posedge clk) begin
      if (delta_valid && delta_index_q[1] == CONTEXT_BITS'(c)) begin
        sibling_q[c] <= dispatch_sibling;
        sibling_octant_q[c] <= dispatch_sibling_octant;
        sibling_delta_q[c] <= dispatch_sibling_delta;
      end else if (state_q[c] == STATE_UPDATE && result_here) begin
        sibling_delta_q[c][15:0] <= result_sibling_new_here;
      end
    end

    // Keep the old leaf of every update result, for a split
    always_ff @(posedge clk) begin
      if (state_q[c] == STATE_UPDATE && result_here) begin
        old_q[c] <= result_old_here;
      end
    end

    // Drive the fields
    assign context_requesting[c] = (state_q[c] == STATE_REQUEST) & ~waiting_q[c] & ~share_here;
    // Ask again at once when a fast read brought no data, without a cycle in the request state
    assign request_valid[c] = context_requesting[c] | ((state_q[c] == STATE_DATA) & ~data_here);
    assign context_target[c] = target_q[c];
    assign context_level[c] = level_q[c];
    assign context_octant[c] = octant(voxel_q[c][14:0], level_q[c]);
    assign context_next_octant[c] = octant(voxel_q[c][14:0], level_q[c] + 3'd1);
    assign context_parent_octant[c] = octant(voxel_q[c][14:0], level_q[c] - 3'd1);
    assign context_delta[c] = delta_q[c];
    assign context_sibling[c] = sibling_q[c];
    assign context_sibling_octant[c] = sibling_octant_q[c];
    assign context_sibling_delta[c] = sibling_delta_q[c];
    assign context_ready[c] = ready_q[c];
    assign context_ready_next[c] = ready_q[c] | (delta_valid & (delta_index_q[1] == CONTEXT_BITS'(c)));
    assign context_parent[c] = parent_q[c];
    assign context_old[c] = old_q[c];
    assign context_voxel[c] = voxel_q[c][14:0];
    assign context_locked[c] = locked_q[c];
    assign context_active[c] = state_q[c] != STATE_IDLE;
    assign split_request[c] = state_q[c] == STATE_SPLIT;
    assign prune_request[c] = state_q[c] == STATE_PRUNE_REQUEST;
  end

  // Tell the window that a context is idle
  assign context_free = |idle;

  assign busy = |context_active;

endmodule

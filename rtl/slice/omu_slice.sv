// Map slice

module omu_slice
  import omu_pkg::*;
#(
  parameter int DESCENT_CONTEXTS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] req_lane0,
  input  logic [31:0] req_lane1,
  output logic        rsp_valid,
  output logic [15:0] rsp_data,
  output logic [1:0]  rsp_credit,
  output logic        rsp_ready,
  output logic        rsp_idle,
  output logic        rsp_map_full,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int CONTEXTS = DESCENT_CONTEXTS;
  localparam int PORTS = SLICE_PORTS;
  localparam int CONTEXT_BITS = $clog2(CONTEXTS);

  // Input register
  logic        reset;
  logic [1:0]  update_valid;
  logic [1:0][17:0] update_voxel;
  logic [1:0][2:0]  update_hits;
  logic [1:0][2:0]  update_misses;
  logic        query_valid;
  logic        query_status;
  logic [17:0] query_voxel;
  logic        marker_valid;
  logic [1:0]  marker_kind;
  logic [55:0] marker_config;
  logic        lanes_busy;

  // Configuration
  logic signed [13:0] hit_increment_q;
  logic signed [13:0] miss_increment_q;
  logic signed [13:0] clamp_max_q;
  logic signed [13:0] clamp_min_q;
  logic        clamp_inverted_q;
  logic signed [13:0] hull_low_q;
  logic signed [13:0] hull_high_q;
  logic        merge_exact_q;
  logic signed [13:0] config_max;
  logic signed [13:0] config_min;
  logic signed [13:0] base_low;
  logic signed [13:0] base_high;
  logic signed [15:0] hit_triple_q;
  logic signed [15:0] miss_triple_q;
  logic        marker_apply;
  logic [1:0]  marker_apply_kind;
  logic [55:0] marker_apply_config;
  logic        map_clear;

  // Window and contexts
  logic        dispatch_valid;
  logic [17:0] dispatch_voxel;
  logic signed [19:0] dispatch_delta;
  logic        dispatch_sibling;
  logic [2:0]  dispatch_sibling_octant;
  logic signed [19:0] dispatch_sibling_delta;
  logic        delta_valid;
  logic [CONTEXTS-1:0] context_ready;
  logic [CONTEXTS-1:0] context_ready_next;
  logic [PORTS-1:0]    fast_ready;
  logic [PORTS-1:0]    data_ready;
  logic [1:0]  credit;
  logic        window_busy;
  logic        context_free;
  logic        descent_busy;
  logic [CONTEXTS-1:0] request_valid;
  logic [CONTEXTS-1:0] request_grant;
  logic [CONTEXTS-1:0][10:0] context_target;
  logic [CONTEXTS-1:0][2:0]  context_level;
  logic [CONTEXTS-1:0][2:0]  context_octant;
  logic [CONTEXTS-1:0][2:0]  context_next_octant;
  logic [CONTEXTS-1:0][2:0]  context_parent_octant;
  logic [CONTEXTS-1:0][19:0] context_delta;
  logic [CONTEXTS-1:0]       context_sibling;
  logic [CONTEXTS-1:0][2:0]  context_sibling_octant;
  logic [CONTEXTS-1:0][19:0] context_sibling_delta;
  logic [CONTEXTS-1:0][9:0]  context_parent;
  logic [CONTEXTS-1:0][15:0] context_old;
  logic [CONTEXTS-1:0][14:0] context_voxel;
  logic [CONTEXTS-1:0]       context_locked;
  logic [CONTEXTS-1:0]       context_active;
  logic [CONTEXTS-1:0]       split_request;
  logic [CONTEXTS-1:0]       prune_request;
  logic [CONTEXTS-1:0]       prune_accept;
  logic [CONTEXTS-1:0]       context_requesting;
  logic [PORTS-1:0]          share_valid;
  logic [PORTS-1:0][CONTEXT_BITS-1:0] share_context;
  logic [PORTS-1:0][2:0]     share_octant;
  logic [PORTS-1:0][15:0]    share_entry;
  logic [PORTS-1:0]          share_take;
  logic [PORTS-1:0]          share_event_q;
  logic [PORTS-1:0][CONTEXT_BITS-1:0] share_event_context_q;
  logic [PORTS-1:0][10:0]    share_next_q;
  logic [CONTEXTS-1:0]       share_hit_q;

  // Ports
  logic [PORTS-1:0]        query_request_valid;
  logic [PORTS-1:0][7:0]   query_request_address;
  logic [PORTS-1:0][2:0]   query_request_octant;
  logic [PORTS-1:0]        memory_read;
  logic [PORTS-1:0]        memory_write;
  logic [PORTS-1:0][7:0]   memory_address;
  logic [PORTS-1:0]        write_from_split;
  logic [PORTS-1:0][127:0] memory_write_word;
  logic [PORTS-1:0][127:0] read_word;
  logic [PORTS-1:0]        grant_buffer;
  logic [PORTS-1:0]        grant_split_write;
  logic [PORTS-1:0]        grant_split_read;
  logic [PORTS-1:0]        grant_prune_read;
  logic [PORTS-1:0][CONTEXTS-1:0] grant_context;
  logic [PORTS-1:0]        tag_valid;
  logic [PORTS-1:0][1:0]   tag_owner;
  logic [PORTS-1:0][CONTEXT_BITS-1:0] tag_context;
  logic [PORTS-1:0]        tag_op;
  logic [PORTS-1:0][2:0]   tag_level;
  logic [PORTS-1:0][2:0]   tag_octant;
  logic [PORTS-1:0][7:0]   tag_address;
  logic [PORTS-1:0]        tag_orphan;
  logic [PORTS-1:0]        data_valid;
  logic [PORTS-1:0][1:0]   data_owner;
  logic [PORTS-1:0][CONTEXT_BITS-1:0] data_context;
  logic [PORTS-1:0][2:0]   data_level;
  logic [PORTS-1:0][15:0]  data_entry;
  logic [PORTS-1:0][10:0]  data_group;
  logic [PORTS-1:0]        data_descend;
  logic [PORTS-1:0]        data_pointer;
  logic [PORTS-1:0]        data_cancel;
  logic [PORTS-1:0]        data_conflict;
  logic [PORTS-1:0][CONTEXT_BITS-1:0] data_holder;
  logic [PORTS-1:0][19:0]  data_delta;
  logic [PORTS-1:0]        data_sibling;
  logic [PORTS-1:0][2:0]   data_sibling_octant;
  logic [PORTS-1:0][19:0]  data_sibling_delta;
  logic [PORTS-1:0]        fast_valid;
  logic [PORTS-1:0][9:0]   fast_group;
  logic [PORTS-1:0][2:0]   fast_level;
  logic [PORTS-1:0]        fast_modify;
  logic [PORTS-1:0][2:0]   fast_octant;
  logic [PORTS-1:0]        result_valid;
  logic [PORTS-1:0][CONTEXT_BITS-1:0] result_context;
  logic [PORTS-1:0][1:0]   result_kind;
  logic [PORTS-1:0][15:0]  result_old;
  logic [PORTS-1:0][15:0]  result_new;
  logic [PORTS-1:0][15:0]  result_sibling_new;
  logic [PORTS-1:0]        result_uniform;
  logic [PORTS-1:0]        prune_skipped;
  logic [PORTS-1:0]        buffer_pending;
  logic [PORTS-1:0][7:0]   buffer_address;
  logic [PORTS-1:0][127:0] buffer_word;
  logic [PORTS-1:0]        write_done_context;
  logic [PORTS-1:0]        write_done_prune;
  logic [PORTS-1:0][CONTEXT_BITS-1:0] write_context;
  logic [PORTS-1:0]        modify_free;
  logic [PORTS-1:0]        leaf_free;

  // Split engine
  logic        take_request;
  logic [2:0]  take_count;
  logic        take_ok;
  logic        take_full;
  logic [3:0][9:0] pool_groups;
  logic        split_write_valid;
  logic [10:0] split_write_group;
  logic [127:0] split_write_word;
  logic        split_read_valid;
  logic [10:0] split_read_group;
  logic [2:0]  split_read_octant;
  logic [2:0]  split_read_level;
  logic [CONTEXT_BITS-1:0] split_read_context;
  logic [15:0] split_entry;
  logic        split_drop;
  logic [CONTEXT_BITS-1:0] split_drop_context;
  logic        map_full;
  logic [4:0]  drops;

  // Prune engine
  logic        prune_read_valid;
  logic [10:0] prune_read_group;
  logic [2:0]  prune_read_octant;
  logic [15:0] prune_entry;
  logic        prune_locked;
  logic [10:0] prune_lock_group;
  logic [CONTEXT_BITS-1:0] prune_context;
  logic [10:0] prune_group;
  logic        prune_blocked;
  logic        prune_done;
  logic [CONTEXT_BITS-1:0] prune_done_context;
  logic        free_request;
  logic [9:0]  free_group;
  logic        free_ack;

  // Allocator
  logic        allocator_ready;
  logic        bitmap_enable;
  logic        bitmap_write;
  logic [4:0]  bitmap_address;
  logic [45:0] bitmap_write_data;
  logic [45:0] bitmap_read_data;

  // Query pipeline
  logic        response_valid;
  logic [15:0] response_data;

  assign scan_out = '0;

  omu_slice_in u_in (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_lane0     (req_lane0),
    .req_lane1     (req_lane1),
    .reset         (reset),
    .update_valid  (update_valid),
    .update_voxel  (update_voxel),
    .update_hits   (update_hits),
    .update_misses (update_misses),
    .query_valid   (query_valid),
    .query_status  (query_status),
    .query_voxel   (query_voxel),
    .marker_valid  (marker_valid),
    .marker_kind   (marker_kind),
    .marker_config (marker_config),
    .lanes_busy    (lanes_busy)
  );

  // Apply configuration markers
  assign map_clear = marker_apply & (marker_apply_kind == MARKER_CONFIG_CLEAR);

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_increment_q <= DEFAULT_HIT;
      miss_increment_q <= DEFAULT_MISS;
      clamp_max_q <= DEFAULT_CLAMP_MAX;
      clamp_min_q <= DEFAULT_CLAMP_MIN;
      clamp_inverted_q <= DEFAULT_CLAMP_MIN > DEFAULT_CLAMP_MAX;
      hit_triple_q <= 16'sd3 * 16'(DEFAULT_HIT);
      miss_triple_q <= 16'sd3 * 16'(DEFAULT_MISS);
    end else if (marker_apply && (marker_apply_kind == MARKER_CONFIG || marker_apply_kind == MARKER_CONFIG_CLEAR)) begin
      hit_increment_q <= marker_apply_config[55:42];
      miss_increment_q <= marker_apply_config[41:28];
      clamp_max_q <= marker_apply_config[27:14];
      clamp_min_q <= marker_apply_config[13:0];
      clamp_inverted_q <= signed'(marker_apply_config[13:0]) > signed'(marker_apply_config[27:14]);
      hit_triple_q <= 16'sd3 * 16'(signed'(marker_apply_config[55:42]));
      miss_triple_q <= 16'sd3 * 16'(signed'(marker_apply_config[41:28]));
    end
  end

  // Keep the range of values that the map can hold: 0 for an unknown leaf, and the limits of
  // every configuration since the last reset or clear. A value written under a minimum above the
  // maximum is the maximum. One clamp of a merged delta equals applying its updates one by one
  // only while that range lies inside the limits, or while every update gives the maximum.
  always_comb begin
    config_max = marker_apply_config[27:14];
    config_min = marker_apply_config[13:0];
    base_low = map_clear ? 14'sd0 : hull_low_q;
    base_high = map_clear ? 14'sd0 : hull_high_q;
  end

  // Update the range with the limits, in the same cycle, so that the first dispatch after a
  // marker sees it. A marker applies only with the window empty and every context idle, so no
  // dispatched entry sees the flag change.
  always_ff @(posedge clk) begin
    if (reset) begin
      // The default limits hold 0
      hull_low_q <= DEFAULT_CLAMP_MIN;
      hull_high_q <= DEFAULT_CLAMP_MAX;
      merge_exact_q <= 1'b1;
    end else if (marker_apply && (marker_apply_kind == MARKER_CONFIG || marker_apply_kind == MARKER_CONFIG_CLEAR)) begin
      if (config_min > config_max) begin
        hull_low_q <= (config_max < base_low) ? config_max : base_low;
      end else begin
        hull_low_q <= (config_min < base_low) ? config_min : base_low;
      end
      hull_high_q <= (config_max > base_high) ? config_max : base_high;
      merge_exact_q <= (config_min > config_max) | ((base_low >= config_min) & (base_high <= config_max));
    end
  end

  omu_coalesce #(
    .CONTEXTS (CONTEXTS)
  ) u_coalesce (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .update_valid        (update_valid),
    .update_voxel        (update_voxel),
    .update_hits         (update_hits),
    .update_misses       (update_misses),
    .marker_valid        (marker_valid),
    .marker_kind         (marker_kind),
    .marker_config       (marker_config),
    .hit_increment       (hit_increment_q),
    .miss_increment      (miss_increment_q),
    .hit_triple          (hit_triple_q),
    .miss_triple         (miss_triple_q),
    .merge_exact         (merge_exact_q),
    .dispatch_enable     (allocator_ready),
    .context_free        (context_free),
    .descent_busy        (descent_busy),
    .dispatch_valid      (dispatch_valid),
    .dispatch_voxel      (dispatch_voxel),
    .delta_valid         (delta_valid),
    .dispatch_delta      (dispatch_delta),
    .dispatch_sibling    (dispatch_sibling),
    .dispatch_sibling_octant (dispatch_sibling_octant),
    .dispatch_sibling_delta  (dispatch_sibling_delta),
    .marker_apply        (marker_apply),
    .marker_apply_kind   (marker_apply_kind),
    .marker_apply_config (marker_apply_config),
    .credit              (credit),
    .window_busy         (window_busy)
  );

  omu_descent #(
    .CONTEXTS (CONTEXTS)
  ) u_descent (
    .clk                   (clk),
    .reset                 (reset),
    .dispatch_valid        (dispatch_valid),
    .dispatch_voxel        (dispatch_voxel),
    .delta_valid           (delta_valid),
    .dispatch_delta        (dispatch_delta),
    .dispatch_sibling      (dispatch_sibling),
    .dispatch_sibling_octant (dispatch_sibling_octant),
    .dispatch_sibling_delta  (dispatch_sibling_delta),
    .clear                 (map_clear),
    .context_ready         (context_ready),
    .context_ready_next    (context_ready_next),
    .context_free          (context_free),
    .busy                  (descent_busy),
    .request_valid         (request_valid),
    .request_grant         (request_grant),
    .context_requesting    (context_requesting),
    .share_event           (share_event_q),
    .share_hit             (share_hit_q),
    .share_event_context   (share_event_context_q),
    .share_next            (share_next_q),
    .context_target        (context_target),
    .context_level         (context_level),
    .context_octant        (context_octant),
    .context_next_octant   (context_next_octant),
    .context_parent_octant (context_parent_octant),
    .context_delta         (context_delta),
    .context_sibling       (context_sibling),
    .context_sibling_octant (context_sibling_octant),
    .context_sibling_delta (context_sibling_delta),
    .context_parent        (context_parent),
    .context_old           (context_old),
    .context_voxel         (context_voxel),
    .context_locked        (context_locked),
    .context_active        (context_active),
    .data_descend          (data_descend),
    .data_context          (data_context),
    .data_level            (data_level),
    .data_conflict         (data_conflict),
    .data_holder           (data_holder),
    .data_pointer          (data_pointer),
    .data_cancel           (data_cancel),
    .data_next             (fast_group),
    .result_valid          (result_valid),
    .result_context        (result_context),
    .result_kind           (result_kind),
    .result_old            (result_old),
    .result_new            (result_new),
    .result_sibling_new    (result_sibling_new),
    .result_uniform        (result_uniform),
    .write_done            (write_done_context),
    .write_context         (write_context),
    .split_request         (split_request),
    .split_drop            (split_drop),
    .split_drop_context    (split_drop_context),
    .prune_request         (prune_request),
    .prune_accept          (prune_accept),
    .prune_done            (prune_done),
    .prune_done_context    (prune_done_context)
  );

  omu_hazard #(
    .CONTEXTS (CONTEXTS)
  ) u_hazard (
    .clk              (clk),
    .reset            (reset),
    .context_locked   (context_locked),
    .context_active   (context_active),
    .context_target   (context_target),
    .prune_locked     (prune_locked),
    .prune_lock_group (prune_lock_group),
    .prune_context    (prune_context),
    .prune_group      (prune_group),
    .data_valid       (data_valid),
    .data_owner       (data_owner),
    .data_context     (data_context),
    .data_group       (data_group),
    .data_conflict    (data_conflict),
    .data_holder      (data_holder),
    .prune_blocked    (prune_blocked),
    .context_requesting (context_requesting),
    .data_descend     (data_descend),
    .share_valid      (share_valid),
    .share_context    (share_context)
  );

  omu_query u_query (
    .clk             (clk),
    .reset           (reset),
    .query_valid     (query_valid),
    .query_status    (query_status),
    .query_voxel     (query_voxel),
    .map_full        (map_full),
    .drops           (drops),
    .request_valid   (query_request_valid),
    .request_address (query_request_address),
    .request_octant  (query_request_octant),
    .data_entry      (data_entry),
    .response_valid  (response_valid),
    .response_data   (response_data)
  );

  // Form the fast requests from each port's returning pointer
  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      fast_valid[q] = data_descend[q] & data_pointer[q];
      fast_group[q] = data_entry[q][9:0];
      fast_level[q] = data_level[q] + 3'd1;
      fast_modify[q] = data_level[q] == 3'(LEVELS - 1);
      fast_octant[q] = context_next_octant[data_context[q]];
      data_delta[q] = context_delta[data_context[q]];
      data_sibling[q] = context_sibling[data_context[q]];
      data_sibling_octant[q] = context_sibling_octant[data_context[q]];
      data_sibling_delta[q] = context_sibling_delta[data_context[q]];
      data_ready[q] = context_ready[data_context[q]];
      fast_ready[q] = context_ready_next[data_context[q]];
      share_octant[q] = context_octant[share_context[q]];
      share_take[q] = share_valid[q] & ~data_conflict[q] & (data_level[q] != 3'(LEVELS));
    end
  end

  // Pass a shared pointer to the waiting context in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      share_event_q <= '0;
      share_hit_q <= '0;
    end else begin
      share_event_q <= share_take;
      for (int c = 0; c < CONTEXTS; c++) begin
        share_hit_q[c] <= 1'b0;
        for (int q = 0; q < PORTS; q++) begin
          if (share_take[q] && share_context[q] == CONTEXT_BITS'(c)) begin
            share_hit_q[c] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    share_event_context_q <= share_context;
    for (int q = 0; q < PORTS; q++) begin
      share_next_q[q] <= {share_entry[q][15], share_entry[q][9:0]};
    end
  end

  // Collect grants over the ports
  always_comb begin
    request_grant = '0;
    for (int p = 0; p < PORTS; p++) begin
      request_grant = request_grant | grant_context[p];
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    omu_bank_arb #(
      .CONTEXTS (CONTEXTS),
      .PORT     (p)
    ) u_arb (
      .clk                (clk),
      .reset              (reset),
      .query_valid        (query_request_valid[p]),
      .query_address      (query_request_address[p]),
      .query_octant       (query_request_octant[p]),
      .buffer_pending     (buffer_pending[p]),
      .buffer_address     (buffer_address[p]),
      .split_write_valid  (split_write_valid),
      .split_write_group  (split_write_group),
      .split_read_valid   (split_read_valid),
      .split_read_group   (split_read_group),
      .split_read_octant  (split_read_octant),
      .split_read_level   (split_read_level),
      .split_read_context (split_read_context),
      .prune_read_valid   (prune_read_valid),
      .prune_read_group   (prune_read_group),
      .prune_read_octant  (prune_read_octant),
      .fast_valid         (fast_valid),
      .fast_group         (fast_group),
      .fast_level         (fast_level),
      .fast_modify        (fast_modify),
      .fast_octant        (fast_octant),
      .fast_context       (data_context),
      .fast_conflict      (data_conflict),
      .fast_ready         (fast_ready),
      .context_valid      (request_valid),
      .context_ready      (context_ready_next),
      .context_target     (context_target),
      .context_level      (context_level),
      .context_octant     (context_octant),
      .modify_free        (modify_free[p]),
      .leaf_free          (leaf_free[p]),
      .memory_read        (memory_read[p]),
      .memory_write       (memory_write[p]),
      .memory_address     (memory_address[p]),
      .write_from_split   (write_from_split[p]),
      .grant_query        (),
      .grant_buffer       (grant_buffer[p]),
      .grant_split_write  (grant_split_write[p]),
      .grant_split_read   (grant_split_read[p]),
      .grant_prune_read   (grant_prune_read[p]),
      .grant_fast         (),
      .grant_context      (grant_context[p]),
      .tag_valid          (tag_valid[p]),
      .tag_owner          (tag_owner[p]),
      .tag_context        (tag_context[p]),
      .tag_op             (tag_op[p]),
      .tag_level          (tag_level[p]),
      .tag_octant         (tag_octant[p]),
      .tag_address        (tag_address[p]),
      .tag_orphan         (tag_orphan[p])
    );

    omu_update #(
      .CONTEXTS (CONTEXTS),
      .PORT     (p)
    ) u_update (
      .clk                (clk),
      .reset              (reset),
      .scan_en            (scan_en),
      .grant_valid        (tag_valid[p]),
      .grant_owner        (tag_owner[p]),
      .grant_context      (tag_context[p]),
      .grant_op           (tag_op[p]),
      .grant_level        (tag_level[p]),
      .grant_octant       (tag_octant[p]),
      .grant_address      (tag_address[p]),
      .grant_orphan       (tag_orphan[p]),
      .read_word          (read_word[p]),
      .data_valid         (data_valid[p]),
      .data_owner         (data_owner[p]),
      .data_context       (data_context[p]),
      .data_level         (data_level[p]),
      .data_entry         (data_entry[p]),
      .data_group         (data_group[p]),
      .data_descend       (data_descend[p]),
      .data_pointer       (data_pointer[p]),
      .data_cancel        (data_cancel[p]),
      .data_conflict      (data_conflict[p]),
      .data_ready         (data_ready[p]),
      .data_delta         (data_delta[p]),
      .data_sibling       (data_sibling[p]),
      .data_sibling_octant (data_sibling_octant[p]),
      .data_sibling_delta (data_sibling_delta[p]),
      .share_octant       (share_octant[p]),
      .share_entry        (share_entry[p]),
      .clamp_max          (clamp_max_q),
      .clamp_min          (clamp_min_q),
      .clamp_inverted     (clamp_inverted_q),
      .prune_blocked      (prune_blocked),
      .split_entry        (split_entry),
      .prune_entry        (prune_entry),
      .result_valid       (result_valid[p]),
      .result_context     (result_context[p]),
      .result_kind        (result_kind[p]),
      .result_old         (result_old[p]),
      .result_new         (result_new[p]),
      .result_sibling_new (result_sibling_new[p]),
      .result_uniform     (result_uniform[p]),
      .prune_skipped      (prune_skipped[p]),
      .write_pending      (buffer_pending[p]),
      .write_address      (buffer_address[p]),
      .write_word         (buffer_word[p]),
      .write_grant        (grant_buffer[p]),
      .write_done_context (write_done_context[p]),
      .write_done_prune   (write_done_prune[p]),
      .write_context      (write_context[p]),
      .modify_free        (modify_free[p]),
      .leaf_free          (leaf_free[p])
    );

    assign memory_write_word[p] = write_from_split[p] ? split_write_word : buffer_word[p];
  end

  // Group banks
  omu_sram_256x128 u_bank_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (memory_read[0] | memory_write[0]),
    .write_enable (memory_write[0]),
    .address      (memory_address[0]),
    .write_data   (memory_write_word[0]),
    .read_data    (read_word[0])
  );

  omu_sram_256x128 u_bank_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (memory_read[1] | memory_write[1]),
    .write_enable (memory_write[1]),
    .address      (memory_address[1]),
    .write_data   (memory_write_word[1]),
    .read_data    (read_word[1])
  );

  omu_sram_256x128 u_bank_2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (memory_read[2] | memory_write[2]),
    .write_enable (memory_write[2]),
    .address      (memory_address[2]),
    .write_data   (memory_write_word[2]),
    .read_data    (read_word[2])
  );

  omu_sram_256x128 u_bank_3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (memory_read[3] | memory_write[3]),
    .write_enable (memory_write[3]),
    .address      (memory_address[3]),
    .write_data   (memory_write_word[3]),
    .read_data    (read_word[3])
  );

  // Root groups
  omu_root u_root (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .clear      (map_clear),
    .read       (memory_read[ROOT_PORT]),
    .write      (memory_write[ROOT_PORT]),
    .address    (memory_address[ROOT_PORT][2:0]),
    .write_word (memory_write_word[ROOT_PORT]),
    .read_word  (read_word[ROOT_PORT])
  );

  omu_split #(
    .CONTEXTS (CONTEXTS)
  ) u_split (
    .clk            (clk),
    .reset          (reset),
    .clear          (map_clear),
    .split_request  (split_request),
    .context_target (context_target),
    .context_level  (context_level),
    .context_voxel  (context_voxel),
    .context_old    (context_old),
    .context_delta  (context_delta),
    .context_sibling        (context_sibling),
    .context_sibling_octant (context_sibling_octant),
    .context_sibling_delta  (context_sibling_delta),
    .take_request   (take_request),
    .take_count     (take_count),
    .take_ok        (take_ok),
    .take_full      (take_full),
    .pool_groups    (pool_groups),
    .write_valid    (split_write_valid),
    .write_group    (split_write_group),
    .write_word     (split_write_word),
    .write_grant    (|grant_split_write),
    .read_valid     (split_read_valid),
    .read_group     (split_read_group),
    .read_octant    (split_read_octant),
    .read_level     (split_read_level),
    .read_context   (split_read_context),
    .read_grant     (|grant_split_read),
    .replace_entry  (split_entry),
    .write_done     (write_done_context),
    .write_context  (write_context),
    .drop           (split_drop),
    .drop_context   (split_drop_context),
    .map_full       (map_full),
    .drops          (drops)
  );

  omu_prune #(
    .CONTEXTS (CONTEXTS)
  ) u_prune (
    .clk                   (clk),
    .reset                 (reset),
    .clear                 (map_clear),
    .prune_request         (prune_request),
    .prune_accept          (prune_accept),
    .context_target        (context_target),
    .context_parent        (context_parent),
    .context_parent_octant (context_parent_octant),
    .context_delta         (context_delta),
    .read_valid            (prune_read_valid),
    .read_group            (prune_read_group),
    .read_octant           (prune_read_octant),
    .read_grant            (|grant_prune_read),
    .prune_entry           (prune_entry),
    .skipped               (|prune_skipped),
    .write_done            (|write_done_prune),
    .lock_valid            (prune_locked),
    .lock_group            (prune_lock_group),
    .prune_context         (prune_context),
    .prune_group           (prune_group),
    .done                  (prune_done),
    .done_context          (prune_done_context),
    .free_request          (free_request),
    .free_group            (free_group),
    .free_ack              (free_ack)
  );

  omu_alloc u_alloc (
    .clk               (clk),
    .reset             (reset),
    .clear             (map_clear),
    .ready             (allocator_ready),
    .take_request      (take_request),
    .take_count        (take_count),
    .take_ok           (take_ok),
    .take_full         (take_full),
    .pool_groups       (pool_groups),
    .free_request      (free_request),
    .free_group        (free_group),
    .free_ack          (free_ack),
    .bitmap_enable     (bitmap_enable),
    .bitmap_write      (bitmap_write),
    .bitmap_address    (bitmap_address),
    .bitmap_write_data (bitmap_write_data),
    .bitmap_read_data  (bitmap_read_data)
  );

  omu_sram_32x46 u_bitmap (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bitmap_enable),
    .write_enable (bitmap_write),
    .address      (bitmap_address),
    .write_data   (bitmap_write_data),
    .read_data    (bitmap_read_data)
  );

  omu_slice_out u_out (
    .clk            (clk),
    .reset          (reset),
    .response_valid (response_valid),
    .response_data  (response_data),
    .credit         (credit),
    .ready          (allocator_ready),
    .idle           (~window_busy & ~descent_busy & ~lanes_busy),
    .map_full       (map_full),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_credit     (rsp_credit),
    .rsp_ready      (rsp_ready),
    .rsp_idle       (rsp_idle),
    .rsp_map_full   (rsp_map_full)
  );

endmodule

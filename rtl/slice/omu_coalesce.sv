// Coalescing window and dispatch

module omu_coalesce
  import omu_pkg::*;
#(
  parameter int CONTEXTS = 16,
  localparam int ENTRIES = SLICE_CREDITS,
  localparam int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [1:0]  update_valid,
  input  logic [1:0][17:0] update_voxel,
  input  logic [1:0][2:0]  update_hits,
  input  logic [1:0][2:0]  update_misses,
  input  logic        marker_valid,
  input  logic [1:0]  marker_kind,
  input  logic [55:0] marker_config,
  input  logic signed [13:0] hit_increment,
  input  logic signed [13:0] miss_increment,
  input  logic signed [15:0] hit_triple,
  input  logic signed [15:0] miss_triple,
  input  logic        merge_exact,
  input  logic        dispatch_enable,
  input  logic        context_free,
  input  logic        descent_busy,
  output logic        dispatch_valid,
  output logic [17:0] dispatch_voxel,
  output logic        delta_valid,
  output logic signed [19:0] dispatch_delta,
  output logic        dispatch_sibling,
  output logic [2:0]  dispatch_sibling_octant,
  output logic signed [19:0] dispatch_sibling_delta,
  output logic        marker_apply,
  output logic [1:0]  marker_apply_kind,
  output logic [55:0] marker_apply_config,
  output logic [1:0]  credit,
  output logic        window_busy
);

  // Entry state
  logic [ENTRIES-1:0] entry_valid_q;
  logic [ENTRIES-1:0] entry_marker_q;
  logic [ENTRIES-1:0] entry_claimed_q;
  logic [ENTRIES-1:0] entry_open_q;
  logic [ENTRIES-1:0][4:0] entry_epoch_q;
  logic [ENTRIES-1:0][57:0] entry_payload_q;
  logic [ENTRIES-1:0][57:0] entry_payload_d;
  logic [1:0][ENTRIES-1:0] lane_select;
  logic [1:0][9:0] old_counts;
  logic [1:0][9:0] merged_counts;
  logic [1:0][57:0] lane_data;
  logic [ENTRIES-1:0] entry_write;

  // Epochs split the window at markers
  logic [4:0] arrival_epoch_q;
  logic [4:0] applied_epoch_q;

  // Arrival stage
  logic [1:0][ENTRIES-1:0] match_a;
  logic [1:0] arrival_update_q;
  logic [1:0][17:0] arrival_voxel_q;
  logic [1:0][2:0] arrival_hits_q;
  logic [1:0][2:0] arrival_misses_q;
  logic [1:0][ENTRIES-1:0] target_a;
  logic [1:0][ENTRIES-1:0] sibling_p;
  logic [1:0][1:0] older_p;
  logic [1:0][ENTRIES-1:0] arrival_sibling_q;
  logic [1:0][1:0] arrival_older_q;
  logic [1:0][ENTRIES-1:0] fresh_q;
  logic [1:0][ENTRIES-1:0] sibling_a;
  logic lanes_sibling;
  logic [1:0][ENTRIES-1:0] arrival_target_q;
  logic arrival_marker_q;
  logic [1:0] arrival_kind_q;
  logic [55:0] arrival_config_q;

  // Merge and allocation
  logic [ENTRIES-1:0] mergeable;
  logic merge0;
  logic merge1;
  logic [ENTRIES-1:0] target0;
  logic [ENTRIES-1:0] target1;
  logic [ENTRIES-1:0] free_entries;
  logic allocate0;
  logic allocate1;
  logic [ENTRIES-1:0] slot0;
  logic [ENTRIES-1:0] slot1;

  // Sibling pairs: two entries of one leaf group with different voxels
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;
  logic [PAIRS-1:0] pair_q;
  logic [ENTRIES-1:0][ENTRIES-1:0] siblings;
  logic [1:0][ENTRIES-1:0] new_siblings;
  logic [1:0][ENTRIES-1:0] new_entries;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] pending_d;
  logic [ENTRIES-1:0] partner_found_q;
  logic [ENTRIES-1:0][INDEX_BITS-1:0] partner_index_q;

  // Dispatch pipeline
  logic [ENTRIES-1:0] pending_q;
  logic [ENTRIES-1:0] markers_q;
  logic [ENTRIES-1:0] dispatchable;
  logic marker_read_q;
  logic dispatch_go;
  logic intake;
  logic [INDEX_BITS-1:0] dispatch_index;
  logic [ENTRIES-1:0] dispatch_pick;
  logic [57:0] dispatch_payload;
  logic [INDEX_BITS-1:0] sibling_index;
  logic sibling_found;
  logic [ENTRIES-1:0] sibling_pick;
  logic sibling_go;
  logic [57:0] sibling_payload;
  logic sibling_read_q;
  logic [INDEX_BITS-1:0] sibling_read_index_q;
  logic sibling_now;
  logic [2:0] sibling_octant_now;
  logic [4:0] sibling_hits_now;
  logic [4:0] sibling_misses_now;
  logic product_sibling_q;
  logic [2:0] product_sibling_octant_q;
  logic [4:0] product_sibling_hits_q;
  logic [4:0] product_sibling_misses_q;
  logic scaled_sibling_q;
  logic [2:0] scaled_sibling_octant_q;
  logic [19:0] sibling_sum_q;
  logic [19:0] sibling_carry_q;
  logic [2:0][19:0] sibling_hit_terms;
  logic [2:0][19:0] sibling_miss_terms;
  logic [1:0][19:0] sibling_hit_saved;
  logic [1:0][19:0] sibling_miss_saved;
  logic [1:0][19:0] sibling_first_saved;
  logic [1:0][19:0] sibling_all_saved;
  logic [INDEX_BITS-1:0] dispatch_start_q;
  logic read_valid_q;
  logic [INDEX_BITS-1:0] read_index_q;
  logic product_valid_q;
  logic [17:0] product_voxel_q;
  logic [4:0] product_hits_q;
  logic [4:0] product_misses_q;
  logic product_more_q;
  logic handover;
  logic unit_hit;
  logic unit_miss;
  logic [4:0] remaining_hits;
  logic [4:0] remaining_misses;
  logic [4:0] term_hits;
  logic [4:0] term_misses;
  logic scaled_valid_q;
  logic [19:0] partial_sum_q;
  logic [19:0] partial_carry_q;
  logic [2:0][19:0] hit_terms;
  logic [2:0][19:0] miss_terms;
  logic [1:0][19:0] hit_saved;
  logic [1:0][19:0] miss_saved;
  logic [1:0][19:0] first_saved;
  logic [1:0][19:0] all_saved;
  logic [57:0] read_payload;

  // Marker retirement
  logic marker_go;
  logic [INDEX_BITS-1:0] marker_index;

  // Credit return
  logic [5:0] credit_pending_q;
  logic [2:0] credit_incoming;
  logic [1:0] credit_out;

  // Find the lowest set bit
  function automatic logic [INDEX_BITS-1:0] first_set(input logic [ENTRIES-1:0] bits);
    first_set = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (bits[i]) begin
        first_set = INDEX_BITS'(i);
      end
    end
  endfunction

  // Keep only the lowest set bit, through a prefix OR of logarithmic depth
  function automatic logic [ENTRIES-1:0] lowest_one(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] below;
    below = bits << 1;
    for (int shift = 1; shift < ENTRIES; shift = shift * 2) begin
      below = below | (below << shift);
    end
    lowest_one = bits & ~below;
  endfunction

  // Keep only the highest set bit
  function automatic logic [ENTRIES-1:0] highest_one(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] above;
    above = bits >> 1;
    for (int shift = 1; shift < ENTRIES; shift = shift * 2) begin
      above = above | (above >> shift);
    end
    highest_one = bits & ~above;
  endfunction

  // Number the pair of entries i < j
  function automatic int pair_index(input int i, input int j);
    pair_index = i * ENTRIES - i * (i + 1) / 2 + (j - i - 1);
  endfunction

  // Split a voxel into its leaf group and its place in the group
  function automatic logic [14:0] leaf_group(input logic [17:0] voxel);
    leaf_group = {voxel[17:11], voxel[9:6], voxel[4:1]};
  endfunction

  function automatic logic [2:0] leaf_octant(input logic [17:0] voxel);
    leaf_octant = {voxel[10], voxel[5], voxel[0]};
  endfunction

  // Tell whether counts hold more than one update
  function automatic logic several(input logic [4:0] hits, input logic [4:0] misses);
    several = (|hits[4:1]) | (|misses[4:1]) | (hits[0] & misses[0]);
  endfunction

  // Tell whether two voxels share a leaf group but differ
  function automatic logic sibling_voxels(input logic [17:0] a, input logic [17:0] b);
    sibling_voxels = (leaf_group(a) == leaf_group(b)) & (leaf_octant(a) != leaf_octant(b));
  endfunction

  // Tell which entries can take a merge now
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      mergeable[i] = entry_valid_q[i] & ~entry_marker_q[i] & entry_open_q[i] & ~entry_claimed_q[i]
                     & (entry_payload_q[i][9:7] != 3'b111) & (entry_payload_q[i][4:2] != 3'b111);
    end
  end

  // Compare arriving voxels against the window and pick a merge target for each lane,
  // lane 0 from the bottom and lane 1 from the top. The same compare finds the entries of
  // the lane's leaf group with other voxels, and the lanes that reach the window at this edge.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        logic group_equal;
        logic octant_equal;
        group_equal = leaf_group(entry_payload_q[i][27:10]) == leaf_group(update_voxel[lane]);
        octant_equal = leaf_octant(entry_payload_q[i][27:10]) == leaf_octant(update_voxel[lane]);
        match_a[lane][i] = mergeable[i] & group_equal & octant_equal;
        sibling_p[lane][i] = entry_valid_q[i] & ~entry_marker_q[i] & group_equal & ~octant_equal;
      end
      for (int older = 0; older < 2; older++) begin
        older_p[lane][older] = sibling_voxels(update_voxel[lane], arrival_voxel_q[older]);
      end
    end
    target_a[0] = lowest_one(match_a[0]);
    target_a[1] = highest_one(match_a[1]);
  end

  // Register the arrival stage
  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_update_q <= '0;
      arrival_marker_q <= 1'b0;
    end else begin
      arrival_update_q <= update_valid;
      arrival_marker_q <= marker_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_voxel_q <= update_voxel;
    arrival_hits_q <= update_hits;
    arrival_misses_q <= update_misses;
    arrival_target_q <= target_a;
    arrival_sibling_q <= sibling_p;
    arrival_older_q <= older_p;
    fresh_q <= new_entries;
    arrival_kind_q <= marker_kind;
    arrival_config_q <= marker_config;
  end

  // Merge into the chosen targets if they can still take it
  always_comb begin
    target0 = arrival_target_q[0];
    target1 = arrival_target_q[1];
    merge0 = arrival_update_q[0] & (|(target0 & mergeable));
    merge1 = arrival_update_q[1] & (|(target1 & mergeable)) & ~(|(target0 & target1));
  end

  // Pick free entries, one from each end; with a single free entry only one lane can need it
  always_comb begin
    free_entries = ~entry_valid_q;
    slot0 = lowest_one(free_entries);
    slot1 = highest_one(free_entries);
    allocate0 = (arrival_update_q[0] & ~merge0) | arrival_marker_q;
    allocate1 = arrival_update_q[1] & ~merge1;
  end

  // Form one write for each lane: a new entry or a merge into an existing one
  always_comb begin
    lane_select[0] = merge0 ? target0 : (slot0 & {ENTRIES{allocate0}});
    lane_select[1] = merge1 ? target1 : (slot1 & {ENTRIES{allocate1}});
    old_counts = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (target0[i]) begin
        old_counts[0] = old_counts[0] | entry_payload_q[i][9:0];
      end
      if (target1[i]) begin
        old_counts[1] = old_counts[1] | entry_payload_q[i][9:0];
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      logic merge;
      merge = (lane == 0) ? merge0 : merge1;
      merged_counts[lane] = {old_counts[lane][9:5] + 5'(arrival_hits_q[lane]),
                             old_counts[lane][4:0] + 5'(arrival_misses_q[lane])};
      lane_data[lane] = {30'd0, arrival_voxel_q[lane], 2'd0, arrival_hits_q[lane], 2'd0, arrival_misses_q[lane]};
      if (merge) begin
        lane_data[lane][9:0] = merged_counts[lane];
      end
    end
    if (arrival_marker_q) begin
      lane_data[0] = {arrival_kind_q, arrival_config_q};
    end
  end

  // Steer the lane writes to the entries
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_write[i] = lane_select[0][i] | lane_select[1][i];
      entry_payload_d[i] = lane_select[0][i] ? lane_data[0] : lane_data[1];
    end
  end

  // Store payloads behind one clock gate per entry
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic gated_clk;

    omu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [57:0] payload_q;

    always_ff @(posedge gated_clk) begin
      payload_q <= entry_payload_d[i];
    end

    assign entry_payload_q[i] = payload_q;
  end

  // Complete each lane's siblings: entries written at the last edge were compared as lanes,
  // and entries freed since drop out
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        sibling_a[lane][i] = entry_valid_q[i]
                             & ((arrival_sibling_q[lane][i] & ~fresh_q[0][i] & ~fresh_q[1][i])
                                | (fresh_q[0][i] & arrival_older_q[lane][0])
                                | (fresh_q[1][i] & arrival_older_q[lane][1]));
      end
    end
    lanes_sibling = sibling_voxels(arrival_voxel_q[0], arrival_voxel_q[1]);
    new_siblings[0] = sibling_a[0] | (slot1 & {ENTRIES{allocate1 & lanes_sibling}});
    new_siblings[1] = sibling_a[1] | (slot0 & {ENTRIES{allocate0 & ~arrival_marker_q & lanes_sibling}});
  end

  // Mark the entries that take an update at this edge
  always_comb begin
    new_entries[0] = slot0 & {ENTRIES{allocate0 & ~arrival_marker_q}};
    new_entries[1] = slot1 & {ENTRIES{allocate1}};
  end

  // Write the pairs of each new update entry. A marker entry keeps stale pairs, which no
  // dispatch reads, because a marker is never a candidate.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (new_entries[0][i]) begin
          pair_q[pair_index(i, j)] <= new_siblings[0][j];
        end else if (new_entries[1][i]) begin
          pair_q[pair_index(i, j)] <= new_siblings[1][j];
        end else if (new_entries[0][j]) begin
          pair_q[pair_index(i, j)] <= new_siblings[0][i];
        end else if (new_entries[1][j]) begin
          pair_q[pair_index(i, j)] <= new_siblings[1][i];
        end
      end
    end
  end

  // Expand the pairs into a row of siblings for each entry
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j) begin
          siblings[i][j] = pair_q[pair_index(i, j)];
        end else if (j < i) begin
          siblings[i][j] = pair_q[pair_index(j, i)];
        end else begin
          siblings[i][j] = 1'b0;
        end
      end
    end
  end

  // Check the epochs; claims and frees are applied live on top of the registered checks
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      pending_d[i] = entry_valid_q[i] & ~entry_marker_q[i] & (entry_epoch_q[i] == applied_epoch_q);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= '0;
      markers_q <= '0;
    end else begin
      pending_q <= pending_d;
      for (int i = 0; i < ENTRIES; i++) begin
        markers_q[i] <= entry_valid_q[i] & entry_marker_q[i] & (entry_epoch_q[i] == applied_epoch_q);
      end
    end
  end

  // Choose each candidate's partner a cycle ahead, among unclaimed siblings of the applied
  // epoch. The dispatch checks the choice against its own set, so a partner claimed since is
  // skipped.
  assign candidate = pending_d & ~entry_claimed_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      partner_found_q[i] <= candidate[i] & (|(siblings[i] & candidate));
      partner_index_q[i] <= first_set(siblings[i] & candidate);
    end
  end

  // Select the next update to dispatch
  always_comb begin
    logic [ENTRIES-1:0] upper;
    for (int i = 0; i < ENTRIES; i++) begin
      upper[i] = INDEX_BITS'(i) >= dispatch_start_q;
    end
    // An entry that an arriving lane may merge into waits a cycle, because its payload is read now
    dispatchable = pending_q & entry_valid_q & ~entry_claimed_q & {ENTRIES{~marker_read_q}}
                   & ~(arrival_target_q[0] & {ENTRIES{arrival_update_q[0]}})
                   & ~(arrival_target_q[1] & {ENTRIES{arrival_update_q[1]}});
    // Hold the next update in the product register until a context is idle, and refill the
    // register in the cycle it hands its last update over
    intake = product_valid_q & context_free;
    handover = intake & ~product_more_q;
    dispatch_go = dispatch_enable & (~product_valid_q | handover) & (|dispatchable);
    if (|(dispatchable & upper)) begin
      dispatch_index = first_set(dispatchable & upper);
      dispatch_pick = lowest_one(dispatchable & upper);
    end else begin
      dispatch_index = first_set(dispatchable);
      dispatch_pick = lowest_one(dispatchable);
    end
    dispatch_payload = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      dispatch_payload = dispatch_payload | (entry_payload_q[i] & {58{dispatch_pick[i]}});
    end
  end

  // Gather the picked entry's chosen partner when a single dispatch could take it now. While
  // merged deltas are not exact, the partner waits for a dispatch of its own.
  always_comb begin
    logic [ENTRIES-1:0] sibling_select;
    sibling_index = '0;
    sibling_found = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      sibling_index = sibling_index | (partner_index_q[i] & {INDEX_BITS{dispatch_pick[i]}});
      sibling_found = sibling_found | (partner_found_q[i] & merge_exact & dispatch_pick[i]);
    end
    for (int i = 0; i < ENTRIES; i++) begin
      sibling_select[i] = sibling_index == INDEX_BITS'(i);
    end
    sibling_pick = sibling_select & dispatchable & {ENTRIES{sibling_found}};
    sibling_go = dispatch_go & (|sibling_pick);
  end

  // Read the partner's counts in the cycle after the claim, while its entry still holds them,
  // and keep them beside the product register until its handover
  always_comb begin
    sibling_payload = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (sibling_read_index_q == INDEX_BITS'(i)) begin
        sibling_payload = entry_payload_q[i];
      end
    end
    sibling_now = sibling_read_q | product_sibling_q;
    if (sibling_read_q) begin
      sibling_octant_now = leaf_octant(sibling_payload[27:10]);
      sibling_hits_now = sibling_payload[9:5];
      sibling_misses_now = sibling_payload[4:0];
    end else begin
      sibling_octant_now = product_sibling_octant_q;
      sibling_hits_now = product_sibling_hits_q;
      sibling_misses_now = product_sibling_misses_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_sibling_q <= 1'b0;
    end else if (intake) begin
      product_sibling_q <= 1'b0;
    end else if (sibling_read_q) begin
      product_sibling_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (sibling_read_q) begin
      product_sibling_octant_q <= sibling_octant_now;
      product_sibling_hits_q <= sibling_hits_now;
      product_sibling_misses_q <= sibling_misses_now;
    end
  end

  // Retire a marker once everything ahead of it has completed
  always_comb begin
    marker_index = first_set(markers_q);
    marker_go = (|markers_q) & ~(|pending_q) & ~read_valid_q & ~product_valid_q & ~scaled_valid_q & ~delta_valid
                & ~descent_busy & ~marker_read_q & ~marker_apply;
  end

  // Update entry state
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid_q <= '0;
      entry_marker_q <= '0;
      entry_claimed_q <= '0;
      entry_open_q <= '0;
      entry_epoch_q <= '0;
      arrival_epoch_q <= '0;
      applied_epoch_q <= '0;
      dispatch_start_q <= '0;
    end else begin
      // Close every open entry at a marker
      if (arrival_marker_q) begin
        entry_open_q <= '0;
        arrival_epoch_q <= arrival_epoch_q + 5'd1;
      end
      for (int i = 0; i < ENTRIES; i++) begin
        if ((allocate0 && slot0[i]) || (allocate1 && slot1[i])) begin
          entry_valid_q[i] <= 1'b1;
          entry_marker_q[i] <= allocate0 & slot0[i] & arrival_marker_q;
          entry_claimed_q[i] <= 1'b0;
          entry_open_q[i] <= ~(allocate0 & slot0[i] & arrival_marker_q);
          entry_epoch_q[i] <= arrival_epoch_q;
        end
      end
      // Claim the picked entry and its partner at the same edge
      for (int i = 0; i < ENTRIES; i++) begin
        if (dispatch_go && (dispatch_pick[i] || sibling_pick[i])) begin
          entry_claimed_q[i] <= 1'b1;
          entry_open_q[i] <= 1'b0;
        end
      end
      if (dispatch_go) begin
        dispatch_start_q <= (dispatch_start_q == INDEX_BITS'(ENTRIES - 1)) ? '0 : dispatch_start_q + 1'b1;
      end
      if (read_valid_q || marker_read_q) begin
        entry_valid_q[read_index_q] <= 1'b0;
      end
      if (sibling_read_q) begin
        entry_valid_q[sibling_read_index_q] <= 1'b0;
      end
      if (marker_read_q) begin
        applied_epoch_q <= applied_epoch_q + 5'd1;
      end
    end
  end

  // Read the entry through a compare per entry; an index past the last entry gives zero
  always_comb begin
    read_payload = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (read_index_q == INDEX_BITS'(i)) begin
        read_payload = entry_payload_q[i];
      end
    end
  end

  // Read the dispatched counts, reduce their six scaled terms to two in carry-save form, then add
  // the two, since synthesis builds each adder as a ripple chain. The delta reaches the context two
  // cycles after its intake, when a context that starts at its cached level-3 group first asks
  // for its leaf.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
      sibling_read_q <= 1'b0;
      product_valid_q <= 1'b0;
      scaled_valid_q <= 1'b0;
      delta_valid <= 1'b0;
    end else begin
      read_valid_q <= dispatch_go;
      sibling_read_q <= sibling_go;
      product_valid_q <= dispatch_go | (product_valid_q & ~handover);
      scaled_valid_q <= intake;
      delta_valid <= scaled_valid_q;
    end
  end

  // Give the terms of a count times an increment in radix 4: each pair of count bits picks 0, 1,
  // 2 or 3 times the increment
  function automatic logic [2:0][19:0] terms(input logic [4:0] count, input logic signed [13:0] increment,
                                              input logic signed [15:0] triple);
    logic [19:0] single;
    logic [19:0] three;
    single = {{6{increment[13]}}, increment};
    three = {{4{triple[15]}}, triple};
    case (count[1:0])
      2'd1: terms[0] = single;
      2'd2: terms[0] = single << 1;
      2'd3: terms[0] = three;
      default: terms[0] = '0;
    endcase
    case (count[3:2])
      2'd1: terms[1] = single << 2;
      2'd2: terms[1] = single << 3;
      2'd3: terms[1] = three << 2;
      default: terms[1] = '0;
    endcase
    terms[2] = count[4] ? (single << 4) : '0;
  endfunction

  // Reduce three terms to a sum and a carry word without carry propagation
  function automatic logic [1:0][19:0] carry_save(input logic [19:0] a, input logic [19:0] b, input logic [19:0] c);
    carry_save[0] = a ^ b ^ c;
    carry_save[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Hand over one update at a time while merged deltas are not exact: a hit while hits remain,
  // then the misses
  always_comb begin
    unit_hit = |product_hits_q;
    unit_miss = ~unit_hit & (|product_misses_q);
    remaining_hits = product_hits_q - 5'(unit_hit);
    remaining_misses = product_misses_q - 5'(unit_miss);
    term_hits = merge_exact ? product_hits_q : 5'(unit_hit);
    term_misses = merge_exact ? product_misses_q : 5'(unit_miss);
  end

  always_comb begin
    hit_terms = terms(term_hits, hit_increment, hit_triple);
    miss_terms = terms(term_misses, miss_increment, miss_triple);
    hit_saved = carry_save(hit_terms[0], hit_terms[1], hit_terms[2]);
    miss_saved = carry_save(miss_terms[0], miss_terms[1], miss_terms[2]);
    first_saved = carry_save(hit_saved[0], hit_saved[1], miss_saved[0]);
    all_saved = carry_save(first_saved[0], first_saved[1], miss_saved[1]);
    sibling_hit_terms = terms(sibling_hits_now, hit_increment, hit_triple);
    sibling_miss_terms = terms(sibling_misses_now, miss_increment, miss_triple);
    sibling_hit_saved = carry_save(sibling_hit_terms[0], sibling_hit_terms[1], sibling_hit_terms[2]);
    sibling_miss_saved = carry_save(sibling_miss_terms[0], sibling_miss_terms[1], sibling_miss_terms[2]);
    sibling_first_saved = carry_save(sibling_hit_saved[0], sibling_hit_saved[1], sibling_miss_saved[0]);
    sibling_all_saved = carry_save(sibling_first_saved[0], sibling_first_saved[1], sibling_miss_saved[1]);
  end

  always_ff @(posedge clk) begin
    read_index_q <= marker_go ? marker_index : dispatch_index;
    // Load the register whenever it holds nothing it still has to hand over; the enable then
    // starts at registers rather than at the dispatch choice
    if (!product_valid_q || handover) begin
      product_voxel_q <= dispatch_payload[27:10];
      product_hits_q <= dispatch_payload[9:5];
      product_misses_q <= dispatch_payload[4:0];
      product_more_q <= ~merge_exact & several(dispatch_payload[9:5], dispatch_payload[4:0]);
    end else if (intake) begin
      product_hits_q <= remaining_hits;
      product_misses_q <= remaining_misses;
      product_more_q <= several(remaining_hits, remaining_misses);
    end
    partial_sum_q <= all_saved[0];
    partial_carry_q <= all_saved[1];
    dispatch_delta <= signed'(partial_sum_q + partial_carry_q);
    sibling_read_index_q <= sibling_index;
  end

  // Scale the partner's counts with a second set of terms, so its delta reaches the context
  // with the first
  always_ff @(posedge clk) begin
    scaled_sibling_q <= sibling_now;
    scaled_sibling_octant_q <= sibling_octant_now;
    sibling_sum_q <= sibling_all_saved[0];
    sibling_carry_q <= sibling_all_saved[1];
    dispatch_sibling <= scaled_sibling_q;
    dispatch_sibling_octant <= scaled_sibling_octant_q;
    dispatch_sibling_delta <= signed'(sibling_sum_q + sibling_carry_q);
  end

  // Start a context with the voxel at once; its delta follows two cycles later
  assign dispatch_valid = intake;
  assign dispatch_voxel = product_voxel_q;

  // Read the marker's payload, then apply it
  always_ff @(posedge clk) begin
    if (reset) begin
      marker_read_q <= 1'b0;
      marker_apply <= 1'b0;
    end else begin
      marker_read_q <= marker_go;
      marker_apply <= marker_read_q;
    end
  end

  always_ff @(posedge clk) begin
    marker_apply_kind <= read_payload[57:56];
    marker_apply_config <= read_payload[55:0];
  end

  // Return credits, at most two a cycle
  always_comb begin
    // A gather frees two entries at once, so up to four credits can come in a cycle
    credit_incoming = 3'(merge0) + 3'(merge1) + 3'(read_valid_q) + 3'(marker_read_q) + 3'(sibling_read_q);
    credit_out = (credit_pending_q >= 6'd2) ? 2'd2 : credit_pending_q[1:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_pending_q <= '0;
    end else begin
      credit_pending_q <= credit_pending_q + 6'(credit_incoming) - 6'(credit_out);
    end
  end

  assign credit = credit_out;

  assign window_busy = (|entry_valid_q) | (|arrival_update_q) | arrival_marker_q | read_valid_q | product_valid_q
                       | scaled_valid_q | delta_valid | marker_read_q | marker_apply;

endmodule

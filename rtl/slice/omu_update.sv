// Port datapath: child select, saturating update and write-back

module omu_update
  import omu_pkg::*;
#(
  parameter int CONTEXTS = 16,
  parameter int PORT = 0,
  localparam int CONTEXT_BITS = $clog2(CONTEXTS)
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // read granted this cycle
  input  logic        grant_valid,
  input  logic [1:0]  grant_owner,
  input  logic [CONTEXT_BITS-1:0] grant_context,
  input  logic        grant_op,
  input  logic [2:0]  grant_level,
  input  logic [2:0]  grant_octant,
  input  logic [7:0]  grant_address,
  input  logic        grant_orphan,
  input  logic [127:0] read_word,

  // data cycle
  output logic        data_valid,
  output logic [1:0]  data_owner,
  output logic [CONTEXT_BITS-1:0] data_context,
  output logic [2:0]  data_level,
  output logic [15:0] data_entry,
  output logic [10:0] data_group,
  output logic        data_descend,
  output logic        data_pointer,
  output logic        data_cancel,
  input  logic        data_conflict,
  input  logic        data_ready,
  input  logic signed [19:0] data_delta,
  input  logic        data_sibling,
  input  logic [2:0]  data_sibling_octant,
  input  logic signed [19:0] data_sibling_delta,
  input  logic [2:0]  share_octant,
  output logic [15:0] share_entry,

  // update stage
  input  logic signed [13:0] clamp_max,
  input  logic signed [13:0] clamp_min,
  input  logic        clamp_inverted,
  input  logic        prune_blocked,
  input  logic [15:0] split_entry,
  input  logic [15:0] prune_entry,
  output logic        result_valid,
  output logic [CONTEXT_BITS-1:0] result_context,
  output logic [1:0]  result_kind,
  output logic [15:0] result_old,
  output logic [15:0] result_new,
  output logic [15:0] result_sibling_new,
  output logic        result_uniform,
  output logic        prune_skipped,

  // write buffer
  output logic        write_pending,
  output logic [7:0]  write_address,
  output logic [127:0] write_word,
  input  logic        write_grant,
  output logic        write_done_context,
  output logic        write_done_prune,
  output logic [CONTEXT_BITS-1:0] write_context,
  output logic        modify_free,
  output logic        leaf_free
);

  // Read tag
  logic        tag_valid_q;
  logic [1:0]  tag_owner_q;
  logic [CONTEXT_BITS-1:0] tag_context_q;
  logic        tag_op_q;
  logic [2:0]  tag_level_q;
  logic [2:0]  tag_octant_q;
  logic [7:0]  tag_address_q;
  logic        tag_orphan_q;
  logic        tag_modify;
  logic        leaf_cancel;

  // Data cycle
  logic [7:0][15:0] entries;
  logic [15:0] reference_entry;
  logic        others_equal;
  logic        sibling_here;
  logic        sibling_leaf;
  logic [15:0] sibling_entry;
  logic        update_load;
  logic        word_load;

  // Update stage
  logic        stage_valid_q;
  logic [1:0]  stage_owner_q;
  logic [CONTEXT_BITS-1:0] stage_context_q;
  logic        stage_op_q;
  logic [2:0]  stage_level_q;
  logic [2:0]  stage_octant_q;
  logic [7:0]  stage_address_q;
  logic [15:0] stage_entry_q;
  logic signed [19:0] stage_delta_q;
  logic        stage_commit_q;
  logic        stage_others_equal_q;
  logic [15:0] stage_reference_q;
  logic        stage_sibling_q;
  logic [2:0]  stage_sibling_octant_q;
  logic [15:0] stage_sibling_entry_q;
  logic signed [19:0] stage_sibling_delta_q;
  logic signed [20:0] sibling_sum;
  logic signed [20:0] sibling_value;
  logic signed [20:0] sibling_delta_wide;
  logic signed [13:0] sibling_clamped;
  logic [15:0] sibling_new;
  logic        sibling_place;
  logic        stage_modify;
  logic signed [20:0] sum;
  logic signed [20:0] value;
  logic signed [20:0] delta_wide;
  logic signed [20:0] max_wide;
  logic signed [20:0] min_wide;
  logic signed [13:0] clamped;
  logic [15:0] leaf_new;
  logic [15:0] replace_entry;
  logic [127:0] new_word;
  logic        changed;
  logic        buffer_load;

  // Write buffer
  logic        buffer_valid_q;
  logic [1:0]  buffer_owner_q;
  logic [CONTEXT_BITS-1:0] buffer_context_q;
  logic [7:0]  buffer_address_q;
  logic [127:0] buffer_word_q;

  // Register the read tag
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid_q <= 1'b0;
    end else begin
      tag_valid_q <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_owner_q <= grant_owner;
    tag_context_q <= grant_context;
    tag_op_q <= grant_op;
    tag_level_q <= grant_level;
    tag_octant_q <= grant_octant;
    tag_address_q <= grant_address;
    tag_orphan_q <= grant_orphan;
  end

  assign tag_modify = (tag_op_q == OP_REPLACE) | (tag_level_q == 3'(LEVELS));

  // Select the child entry, and the gathered sibling's entry where the word holds it
  always_comb begin
    logic [2:0] reference_octant;
    for (int i = 0; i < 8; i++) begin
      entries[i] = read_word[16 * i +: 16];
    end
    data_entry = entries[tag_octant_q];
    share_entry = entries[share_octant];
    sibling_here = data_sibling & (tag_owner_q == OWNER_CONTEXT) & (tag_op_q == OP_DESCEND);
    // The root port holds no groups of single voxels
    sibling_leaf = sibling_here & (tag_level_q == 3'(LEVELS)) & (PORT != ROOT_PORT);
    // A leaf above the last level covers the sibling as well
    sibling_entry = sibling_leaf ? entries[data_sibling_octant] : data_entry;
    // Compare the entries that no gathered child replaces with one of them
    reference_octant = 3'd2;
    if (tag_octant_q != 3'd0 && !(sibling_leaf && data_sibling_octant == 3'd0)) begin
      reference_octant = 3'd0;
    end else if (tag_octant_q != 3'd1 && !(sibling_leaf && data_sibling_octant == 3'd1)) begin
      reference_octant = 3'd1;
    end
    reference_entry = entries[reference_octant];
    others_equal = PORT != ROOT_PORT;
    for (int i = 0; i < 8; i++) begin
      if (3'(i) != tag_octant_q && !(sibling_leaf && 3'(i) == data_sibling_octant)
          && entries[i] != reference_entry) begin
        others_equal = 1'b0;
      end
    end
  end

  assign data_valid = tag_valid_q;
  assign data_owner = tag_owner_q;
  assign data_context = tag_context_q;
  assign data_level = tag_level_q;
  assign data_group = {3'(PORT), tag_address_q};
  // A leaf read can overlap the write-back of the word before it. When that write has still not
  // been granted at the end of the leaf's data cycle, the buffer cannot take the leaf's word, so
  // the read is dropped and its context asks again.
  assign leaf_cancel = tag_valid_q & (tag_op_q == OP_DESCEND) & (tag_level_q == 3'(LEVELS))
                       & buffer_valid_q & ~write_grant;

  // A read that followed a pointer from an invalid read is ignored
  assign data_descend = tag_valid_q & (tag_owner_q == OWNER_CONTEXT) & (tag_op_q == OP_DESCEND) & ~tag_orphan_q;
  assign data_cancel = leaf_cancel;
  assign data_pointer = data_entry[15] & (tag_level_q != 3'(LEVELS));

  // Send leaves, replacements and prunes to the update stage
  assign update_load = tag_valid_q & ((data_descend & ~leaf_cancel & ~data_conflict & ~data_pointer & data_ready)
                                      | ((tag_owner_q == OWNER_CONTEXT) & (tag_op_q == OP_REPLACE))
                                      | (tag_owner_q == OWNER_PRUNE));
  // Take every word read for a modification; the buffer is free in that cycle, and a word that
  // is not modified is never written
  assign word_load = tag_valid_q & tag_modify & ~leaf_cancel;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= update_load;
    end
  end

  always_ff @(posedge clk) begin
    stage_owner_q <= tag_owner_q;
    stage_context_q <= tag_context_q;
    stage_op_q <= tag_op_q;
    stage_level_q <= tag_level_q;
    stage_octant_q <= tag_octant_q;
    stage_address_q <= tag_address_q;
    stage_entry_q <= data_entry;
    stage_delta_q <= data_delta;
    stage_commit_q <= ~data_conflict;
    stage_others_equal_q <= others_equal;
    stage_reference_q <= reference_entry;
    stage_sibling_q <= sibling_here;
    stage_sibling_octant_q <= data_sibling_octant;
    stage_sibling_entry_q <= sibling_entry;
    stage_sibling_delta_q <= data_sibling_delta;
  end

  // Apply the saturating update
  always_comb begin
    value = {{7{stage_entry_q[13]}}, stage_entry_q[13:0]};
    delta_wide = {stage_delta_q[19], stage_delta_q};
    max_wide = {{7{clamp_max[13]}}, clamp_max};
    min_wide = {{7{clamp_min[13]}}, clamp_min};
    sum = value + delta_wide;
    // Clamp as min(max(sum, clamp_min), clamp_max). A minimum above the maximum leaves no sum
    // between them, and a sum below the minimum then also gives the maximum.
    if (sum > max_wide) begin
      clamped = clamp_max;
    end else if (sum < min_wide) begin
      clamped = clamp_inverted ? clamp_max : clamp_min;
    end else begin
      clamped = sum[13:0];
    end
    leaf_new = {1'b0, 1'b1, clamped};
    // Update the sibling with a second adder beside the first
    sibling_value = {{7{stage_sibling_entry_q[13]}}, stage_sibling_entry_q[13:0]};
    sibling_delta_wide = {stage_sibling_delta_q[19], stage_sibling_delta_q};
    sibling_sum = sibling_value + sibling_delta_wide;
    if (sibling_sum > max_wide) begin
      sibling_clamped = clamp_max;
    end else if (sibling_sum < min_wide) begin
      sibling_clamped = clamp_inverted ? clamp_max : clamp_min;
    end else begin
      sibling_clamped = sibling_sum[13:0];
    end
    sibling_new = {1'b0, 1'b1, sibling_clamped};
    changed = (leaf_new != stage_entry_q) | (stage_sibling_q & (sibling_new != stage_sibling_entry_q));
    sibling_place = stage_sibling_q & (stage_level_q == 3'(LEVELS)) & (PORT != ROOT_PORT);
    if (stage_owner_q == OWNER_PRUNE) begin
      replace_entry = prune_entry;
    end else if (stage_op_q == OP_REPLACE) begin
      replace_entry = split_entry;
    end else begin
      replace_entry = leaf_new;
    end
    // Place the entry by an octant compare; a variable part-select here was read by synthesis
    // as a shift of the narrow entry, which the netlist simulation misplaces
    for (int i = 0; i < 8; i++) begin
      if (stage_octant_q == 3'(i)) begin
        new_word[16 * i +: 16] = replace_entry;
      end else if (sibling_place && stage_sibling_octant_q == 3'(i)) begin
        new_word[16 * i +: 16] = sibling_new;
      end else begin
        new_word[16 * i +: 16] = buffer_word_q[16 * i +: 16];
      end
    end
  end

  assign stage_modify = (stage_op_q == OP_REPLACE) | (stage_level_q == 3'(LEVELS));

  // Report the outcome to the context
  assign result_valid = stage_valid_q & (stage_owner_q == OWNER_CONTEXT) & (stage_op_q == OP_DESCEND);
  assign result_context = stage_context_q;
  assign result_old = stage_entry_q;
  assign result_new = leaf_new;
  assign result_sibling_new = sibling_new;
  // Prune only when all eight new entries are equal
  assign result_uniform = stage_others_equal_q & (stage_reference_q == leaf_new)
                          & (~sibling_place | (stage_reference_q == sibling_new));

  always_comb begin
    if (!changed) begin
      result_kind = RESULT_DONE;
    end else if (stage_level_q == 3'(LEVELS)) begin
      result_kind = RESULT_WRITE;
    end else begin
      result_kind = RESULT_SPLIT;
    end
  end

  // Write back a changed leaf, a split pointer or a committed prune
  always_comb begin
    buffer_load = 1'b0;
    if (stage_valid_q) begin
      if (stage_owner_q == OWNER_PRUNE) begin
        buffer_load = stage_commit_q & ~prune_blocked;
      end else if (stage_op_q == OP_REPLACE) begin
        buffer_load = 1'b1;
      end else begin
        buffer_load = changed & (stage_level_q == 3'(LEVELS));
      end
    end
  end

  assign prune_skipped = stage_valid_q & (stage_owner_q == OWNER_PRUNE) & ~buffer_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid_q <= 1'b0;
    end else if (buffer_load) begin
      buffer_valid_q <= 1'b1;
    end else if (write_grant) begin
      buffer_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_load) begin
      buffer_owner_q <= stage_owner_q;
      buffer_context_q <= stage_context_q;
      buffer_address_q <= stage_address_q;
    end
  end

  // Hold the word to modify in the write buffer, behind a clock gate: it takes the read word in
  // the data cycle and the modified word in the update stage
  logic buffer_gated_clk;

  omu_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (word_load | buffer_load),
    .test_enable (scan_en),
    .gated_clk   (buffer_gated_clk)
  );

  always_ff @(posedge buffer_gated_clk) begin
    if (word_load) begin
      buffer_word_q <= read_word;
    end else begin
      buffer_word_q <= new_word;
    end
  end

  assign write_pending = buffer_valid_q;
  assign write_address = buffer_address_q;
  assign write_word = buffer_word_q;
  assign write_done_context = write_grant & (buffer_owner_q == OWNER_CONTEXT);
  assign write_done_prune = write_grant & (buffer_owner_q == OWNER_PRUNE);
  assign write_context = buffer_context_q;

  // Allow one replacement or prune in flight and nothing beside it, and start a leaf read in any
  // cycle after a data cycle that reads no word to modify
  assign modify_free = ~(tag_valid_q & tag_modify) & ~(stage_valid_q & stage_modify) & ~buffer_valid_q;
  assign leaf_free = ~(tag_valid_q & tag_modify);

endmodule

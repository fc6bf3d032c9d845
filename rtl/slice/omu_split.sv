// Split engine

module omu_split
  import omu_pkg::*;
#(
  parameter int CONTEXTS = 16,
  localparam int PORTS = SLICE_PORTS,
  localparam int CONTEXT_BITS = $clog2(CONTEXTS)
) (
  input  logic clk,
  input  logic reset,
  input  logic clear,

  // contexts waiting to split
  input  logic [CONTEXTS-1:0]       split_request,
  input  logic [CONTEXTS-1:0][10:0] context_target,
  input  logic [CONTEXTS-1:0][2:0]  context_level,
  input  logic [CONTEXTS-1:0][14:0] context_voxel,
  input  logic [CONTEXTS-1:0][15:0] context_old,
  input  logic [CONTEXTS-1:0][19:0] context_delta,
  input  logic [CONTEXTS-1:0]       context_sibling,
  input  logic [CONTEXTS-1:0][2:0]  context_sibling_octant,
  input  logic [CONTEXTS-1:0][19:0] context_sibling_delta,

  // allocator
  output logic        take_request,
  output logic [2:0]  take_count,
  input  logic        take_ok,
  input  logic        take_full,
  input  logic [3:0][9:0] pool_groups,

  // new group writes
  output logic         write_valid,
  output logic [10:0]  write_group,
  output logic [127:0] write_word,
  input  logic         write_grant,

  // parent read for the pointer
  output logic        read_valid,
  output logic [10:0] read_group,
  output logic [2:0]  read_octant,
  output logic [2:0]  read_level,
  output logic [CONTEXT_BITS-1:0] read_context,
  input  logic        read_grant,
  output logic [15:0] replace_entry,

  // completion
  input  logic [PORTS-1:0] write_done,
  input  logic [PORTS-1:0][CONTEXT_BITS-1:0] write_context,
  output logic        drop,
  output logic [CONTEXT_BITS-1:0] drop_context,
  output logic        map_full,
  output logic [4:0]  drops
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_TAKE,
    STATE_WRITE,
    STATE_READ,
    STATE_WAIT
  } state_t;

  state_t state_q;
  logic [CONTEXT_BITS-1:0] context_q;
  logic [10:0] group_q;
  logic [2:0]  level_q;
  logic [14:0] voxel_q;
  logic [15:0] old_q;
  logic [15:0] new_q;
  logic        sibling_q;
  logic [2:0]  sibling_octant_q;
  logic [15:0] sibling_new_q;
  logic [3:0][9:0] groups_q;
  logic [2:0]  write_level_q;
  logic [CONTEXT_BITS-1:0] pick;
  logic [1:0]  write_slot;
  logic [2:0]  write_octant;
  logic [15:0] special_entry;
  logic        done_here;
  logic [5:0]  drops_sum;

  // Give the octant of a local voxel at a level
  function automatic logic [2:0] octant(input logic [14:0] voxel, input logic [2:0] level);
    octant = '0;
    for (int l = 0; l <= LEVELS; l++) begin
      if (level == 3'(l)) begin
        octant = {voxel[14 - l], voxel[9 - l], voxel[4 - l]};
      end
    end
  endfunction

  // Pick the first waiting context
  always_comb begin
    pick = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (split_request[c]) begin
        pick = CONTEXT_BITS'(c);
      end
    end
  end

  // Build the new group at the current level
  always_comb begin
    write_slot = 2'(write_level_q - level_q - 3'd1);
    write_octant = octant(voxel_q, write_level_q);
    if (write_level_q == 3'(LEVELS)) begin
      special_entry = new_q;
    end else begin
      special_entry = {1'b1, 5'd0, groups_q[2'(write_slot + 2'd1)]};
    end
    // Place both gathered children in the group of single voxels
    for (int i = 0; i < 8; i++) begin
      if (write_octant == 3'(i)) begin
        write_word[16 * i +: 16] = special_entry;
      end else if (sibling_q && write_level_q == 3'(LEVELS) && sibling_octant_q == 3'(i)) begin
        write_word[16 * i +: 16] = sibling_new_q;
      end else begin
        write_word[16 * i +: 16] = old_q;
      end
    end
    write_group = {1'b0, groups_q[write_slot]};
  end

  assign take_request = state_q == STATE_TAKE;
  assign take_count = 3'(LEVELS) - level_q;
  assign write_valid = state_q == STATE_WRITE;
  assign read_valid = state_q == STATE_READ;
  assign read_group = group_q;
  assign read_octant = octant(voxel_q, level_q);
  assign read_level = level_q;
  assign read_context = context_q;
  assign replace_entry = {1'b1, 5'd0, groups_q[0]};
  assign drop = (state_q == STATE_TAKE) & take_full;
  assign drop_context = context_q;

  always_comb begin
    done_here = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (write_done[p] && write_context[p] == context_q) begin
        done_here = 1'b1;
      end
    end
  end

  // Step the engine
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= STATE_IDLE;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (|split_request) begin
            state_q <= STATE_TAKE;
            context_q <= pick;
            group_q <= context_target[pick];
            level_q <= context_level[pick];
            voxel_q <= context_voxel[pick];
            old_q <= context_old[pick];
            new_q <= context_delta[pick][15:0];
            sibling_q <= context_sibling[pick];
            sibling_octant_q <= context_sibling_octant[pick];
            sibling_new_q <= context_sibling_delta[pick][15:0];
          end
        end
        STATE_TAKE: begin
          if (take_ok) begin
            state_q <= STATE_WRITE;
            groups_q <= pool_groups;
            write_level_q <= 3'(LEVELS);
          end else if (take_full) begin
            state_q <= STATE_IDLE;
          end
        end
        STATE_WRITE: begin
          if (write_grant) begin
            if (write_level_q == level_q + 3'd1) begin
              state_q <= STATE_READ;
            end else begin
              write_level_q <= write_level_q - 3'd1;
            end
          end
        end
        STATE_READ: begin
          if (read_grant) begin
            state_q <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (done_here) begin
            state_q <= STATE_IDLE;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // Count dropped updates, one for each window entry, so two for a gather
  always_comb begin
    drops_sum = {1'b0, drops} + (sibling_q ? 6'd2 : 6'd1);
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      map_full <= 1'b0;
      drops <= '0;
    end else if (drop) begin
      map_full <= 1'b1;
      drops <= drops_sum[5] ? 5'd31 : drops_sum[4:0];
    end
  end

endmodule

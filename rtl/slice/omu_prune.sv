// Prune engine and quarantine

module omu_prune
  import omu_pkg::*;
#(
  parameter int CONTEXTS = 16,
  localparam int CONTEXT_BITS = $clog2(CONTEXTS)
) (
  input  logic clk,
  input  logic reset,
  input  logic clear,

  // contexts that wrote a uniform group
  input  logic [CONTEXTS-1:0]       prune_request,
  output logic [CONTEXTS-1:0]       prune_accept,
  input  logic [CONTEXTS-1:0][10:0] context_target,
  input  logic [CONTEXTS-1:0][9:0]  context_parent,
  input  logic [CONTEXTS-1:0][2:0]  context_parent_octant,
  input  logic [CONTEXTS-1:0][19:0] context_delta,

  // parent read and rewrite
  output logic        read_valid,
  output logic [10:0] read_group,
  output logic [2:0]  read_octant,
  input  logic        read_grant,
  output logic [15:0] prune_entry,
  input  logic        skipped,
  input  logic        write_done,

  // lock and hazard view
  output logic        lock_valid,
  output logic [10:0] lock_group,
  output logic [CONTEXT_BITS-1:0] prune_context,
  output logic [10:0] prune_group,

  // completion
  output logic        done,
  output logic [CONTEXT_BITS-1:0] done_context,

  // freed group back to the allocator
  output logic        free_request,
  output logic [9:0]  free_group,
  input  logic        free_ack
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_READ,
    STATE_WAIT
  } state_t;

  state_t state_q;
  logic [CONTEXT_BITS-1:0] context_q;
  logic [10:0] group_q;
  logic [9:0]  parent_q;
  logic [2:0]  octant_q;
  logic [15:0] entry_q;
  logic        quarantine_valid_q;
  logic [9:0]  quarantine_group_q;
  logic [4:0]  quarantine_count_q;
  logic [CONTEXT_BITS-1:0] pick;
  logic        accept;

  // Accept one prune when the engine and the quarantine are empty
  always_comb begin
    pick = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (prune_request[c]) begin
        pick = CONTEXT_BITS'(c);
      end
    end
    accept = (state_q == STATE_IDLE) & ~quarantine_valid_q & (|prune_request);
    prune_accept = '0;
    if (accept) begin
      prune_accept[pick] = 1'b1;
    end
  end

  assign read_valid = state_q == STATE_READ;
  assign read_group = {1'b0, parent_q};
  assign read_octant = octant_q;
  assign prune_entry = entry_q;
  assign lock_group = {1'b0, parent_q};
  assign prune_context = context_q;
  assign prune_group = group_q;
  assign done = (state_q == STATE_WAIT) & (skipped | write_done);
  assign done_context = context_q;
  assign free_request = quarantine_valid_q & (quarantine_count_q == 5'd0);
  assign free_group = quarantine_group_q;

  // Step the engine
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      state_q <= STATE_IDLE;
      lock_valid <= 1'b0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (accept) begin
            state_q <= STATE_READ;
            context_q <= pick;
            group_q <= context_target[pick];
            parent_q <= context_parent[pick];
            octant_q <= context_parent_octant[pick];
            entry_q <= context_delta[pick][15:0];
          end
        end
        STATE_READ: begin
          if (read_grant) begin
            state_q <= STATE_WAIT;
            lock_valid <= 1'b1;
          end
        end
        STATE_WAIT: begin
          if (skipped || write_done) begin
            state_q <= STATE_IDLE;
            lock_valid <= 1'b0;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // Hold a freed group out of use until no query can still read it
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      quarantine_valid_q <= 1'b0;
    end else if (state_q == STATE_WAIT && write_done) begin
      quarantine_valid_q <= 1'b1;
      quarantine_group_q <= group_q[9:0];
      quarantine_count_q <= 5'(QUARANTINE_CYCLES);
    end else if (quarantine_valid_q) begin
      if (quarantine_count_q != 5'd0) begin
        quarantine_count_q <= quarantine_count_q - 5'd1;
      end else if (free_ack) begin
        quarantine_valid_q <= 1'b0;
      end
    end
  end

endmodule

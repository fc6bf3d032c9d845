// Group lock table

module omu_hazard
  import omu_pkg::*;
#(
  parameter int CONTEXTS = 16,
  localparam int PORTS = SLICE_PORTS,
  localparam int CONTEXT_BITS = $clog2(CONTEXTS)
) (
  input  logic clk,
  input  logic reset,
  input  logic [CONTEXTS-1:0]       context_locked,
  input  logic [CONTEXTS-1:0]       context_active,
  input  logic [CONTEXTS-1:0][10:0] context_target,
  input  logic        prune_locked,
  input  logic [10:0] prune_lock_group,
  input  logic [CONTEXT_BITS-1:0] prune_context,
  input  logic [10:0] prune_group,
  input  logic [PORTS-1:0] data_valid,
  input  logic [PORTS-1:0][1:0] data_owner,
  input  logic [PORTS-1:0][CONTEXT_BITS-1:0] data_context,
  input  logic [PORTS-1:0][10:0] data_group,
  output logic [PORTS-1:0] data_conflict,
  output logic [PORTS-1:0][CONTEXT_BITS-1:0] data_holder,
  output logic prune_blocked,
  input  logic [CONTEXTS-1:0] context_requesting,
  input  logic [PORTS-1:0] data_descend,
  output logic [PORTS-1:0] share_valid,
  output logic [PORTS-1:0][CONTEXT_BITS-1:0] share_context
);

  // Check each returning read against every lock held by someone else
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [CONTEXTS-1:0] hits;
      for (int c = 0; c < CONTEXTS; c++) begin
        hits[c] = context_locked[c] & (context_target[c] == data_group[p])
                  & ~((data_owner[p] == OWNER_CONTEXT) & (data_context[p] == CONTEXT_BITS'(c)));
      end
      data_conflict[p] = data_valid[p] & ((|hits) | (prune_locked & (prune_lock_group == data_group[p]) & (data_owner[p] != OWNER_PRUNE)));
      data_holder[p] = prune_context;
      for (int c = CONTEXTS - 1; c >= 0; c--) begin
        if (hits[c]) begin
          data_holder[p] = CONTEXT_BITS'(c);
        end
      end
    end
  end

  // Find a context waiting for the word a port returns, to share the read. A context granted
  // its own read in the same cycle keeps that read and ignores the shared pointer.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [CONTEXTS-1:0] waiting;
      for (int c = 0; c < CONTEXTS; c++) begin
        waiting[c] = context_requesting[c] & (context_target[c] == data_group[p])
                     & (data_context[p] != CONTEXT_BITS'(c));
      end
      share_valid[p] = data_descend[p] & (|waiting);
      share_context[p] = '0;
      for (int c = CONTEXTS - 1; c >= 0; c--) begin
        if (waiting[c]) begin
          share_context[p] = CONTEXT_BITS'(c);
        end
      end
    end
  end

  // Block a prune while another context holds the group's index
  always_ff @(posedge clk) begin
    logic [CONTEXTS-1:0] holders;
    if (reset) begin
      prune_blocked <= 1'b0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        holders[c] = context_active[c] & (context_target[c] == prune_group) & (prune_context != CONTEXT_BITS'(c));
      end
      prune_blocked <= |holders;
    end
  end

endmodule

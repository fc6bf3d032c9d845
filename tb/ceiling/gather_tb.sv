// Gather count on the slice ceiling replay

`timescale 1ns/1ps

module gather_tb;

  import omu_pkg::*;

  localparam int ENTRIES = SLICE_CREDITS;
  localparam int LIMITS = 3;
  localparam int CHILDREN = 8;
  localparam logic [17:0] GROUP_MASK = 18'h3fbde;

  // The replay drives one real slice with the captured lanes; this bench only watches its window
  slice_ceiling_tb replay ();

  // Gather limits in children a descent: 2, 4 and the whole leaf group
  localparam int LIMIT [LIMITS] = '{2, 4, 8};

  // One walk per limit, each with its own entries marked as taken by an earlier gather
  logic [ENTRIES-1:0] absorbed [LIMITS];
  longint gathers [LIMITS];
  longint saved [LIMITS];
  longint late_merges [LIMITS];
  longint children [LIMITS][CHILDREN + 1];
  longint dispatches;
  longint raw_with_more;
  longint raw_candidates;
  longint context_cycles;
  longint active_cycles;
  longint first_cycle;
  longint last_cycle;
  longint cycle;

  initial begin
    dispatches = 0;
    raw_with_more = 0;
    raw_candidates = 0;
    context_cycles = 0;
    active_cycles = 0;
    first_cycle = -1;
    last_cycle = 0;
    cycle = 0;
    for (int k = 0; k < LIMITS; k++) begin
      absorbed[k] = '0;
      gathers[k] = 0;
      saved[k] = 0;
      late_merges[k] = 0;
      for (int c = 0; c <= CHILDREN; c++) begin
        children[k][c] = 0;
      end
    end
  end

  // Give the voxel of an entry
  function automatic logic [17:0] voxel_of(input int index);
    return replay.dut.u_coalesce.entry_payload_q[index][27:10];
  endfunction

  // Sample at the falling edge, when the cycle's choices have settled
  always @(negedge replay.clk) begin
    logic [ENTRIES-1:0] open;
    logic [ENTRIES-1:0] pick;
    logic [17:0] picked;
    int picked_index;
    int count;

    cycle++;
    if (replay.rst_n && replay.first_grant >= 0 && replay.end_cycle == 0) begin
      context_cycles += $countones(replay.dut.context_active);
      active_cycles++;
    end

    // Count merges into entries that a gather would already have claimed
    for (int k = 0; k < LIMITS; k++) begin
      if (replay.dut.u_coalesce.merge0 && (replay.dut.u_coalesce.target0 & absorbed[k]) != '0) begin
        late_merges[k]++;
      end
      if (replay.dut.u_coalesce.merge1 && (replay.dut.u_coalesce.target1 & absorbed[k]) != '0) begin
        late_merges[k]++;
      end
    end

    if (replay.rst_n && replay.dut.u_coalesce.dispatch_go) begin
      open = replay.dut.u_coalesce.dispatchable;
      pick = replay.dut.u_coalesce.dispatch_pick;
      picked_index = 0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (pick[i]) begin
          picked_index = i;
        end
      end
      picked = voxel_of(picked_index);
      dispatches++;
      if (first_cycle < 0) begin
        first_cycle = cycle;
      end
      last_cycle = cycle;

      // Count the candidates of the real dispatch with no earlier gather
      count = 0;
      begin
        logic [17:0] seen [$];
        // Variables of an always block are static, so empty the list first
        seen.delete();
        for (int i = 0; i < ENTRIES; i++) begin
          if (open[i] && !pick[i] && ((voxel_of(i) & GROUP_MASK) == (picked & GROUP_MASK)) && voxel_of(i) != picked) begin
            logic fresh;
            fresh = 1'b1;
            foreach (seen[n]) begin
              if (seen[n] == voxel_of(i)) fresh = 1'b0;
            end
            if (fresh) begin
              seen.push_back(voxel_of(i));
              count++;
            end
          end
        end
      end
      raw_candidates += count;
      raw_with_more += longint'(count > 0);

      // Walk each limit: a dispatch of an absorbed entry is saved, any other gathers
      for (int k = 0; k < LIMITS; k++) begin
        if (absorbed[k][picked_index]) begin
          saved[k]++;
          absorbed[k][picked_index] = 1'b0;
        end else begin
          logic [17:0] taken [$];
          taken.delete();
          taken.push_back(picked);
          for (int i = 0; i < ENTRIES; i++) begin
            if (taken.size() < LIMIT[k] && open[i] && !pick[i] && !absorbed[k][i]
                && ((voxel_of(i) & GROUP_MASK) == (picked & GROUP_MASK))) begin
              logic fresh;
              fresh = 1'b1;
              foreach (taken[n]) begin
                if (taken[n] == voxel_of(i)) fresh = 1'b0;
              end
              if (fresh) begin
                taken.push_back(voxel_of(i));
                absorbed[k][i] = 1'b1;
              end
            end
          end
          gathers[k]++;
          children[k][taken.size()]++;
        end
      end
    end

    // Forget the marks of entries allocated again
    for (int i = 0; i < ENTRIES; i++) begin
      if ((replay.dut.u_coalesce.allocate0 && replay.dut.u_coalesce.slot0[i])
          || (replay.dut.u_coalesce.allocate1 && replay.dut.u_coalesce.slot1[i])) begin
        for (int k = 0; k < LIMITS; k++) begin
          absorbed[k][i] = 1'b0;
        end
      end
    end
  end

  // Print the gather figures when the replay ends
  final begin
    $display("gather: %0d dispatches, %0d context cycles over %0d cycles", dispatches, context_cycles, active_cycles);
    $display("FIGURE gather_dispatches %0d", dispatches);
    $display("FIGURE gather_context_cycles_per_dispatch_x100 %0d", (context_cycles * 100) / dispatches);
    $display("FIGURE gather_raw_with_more_percent_x10 %0d", (raw_with_more * 1000) / dispatches);
    $display("FIGURE gather_raw_candidates_per_dispatch_x100 %0d", (raw_candidates * 100) / dispatches);
    for (int k = 0; k < LIMITS; k++) begin
      longint more;
      more = 0;
      for (int c = 2; c <= CHILDREN; c++) begin
        more += children[k][c];
      end
      $display("FIGURE gather_limit_%0d_gathers %0d", LIMIT[k], gathers[k]);
      $display("FIGURE gather_limit_%0d_saved %0d", LIMIT[k], saved[k]);
      $display("FIGURE gather_limit_%0d_late_merges %0d", LIMIT[k], late_merges[k]);
      $display("FIGURE gather_limit_%0d_with_more_percent_x10 %0d", LIMIT[k], (more * 1000) / gathers[k]);
      $display("FIGURE gather_limit_%0d_children %0d %0d %0d %0d", LIMIT[k], children[k][1], children[k][2],
               children[k][3], gathers[k] - children[k][1] - children[k][2] - children[k][3]);
      $display("FIGURE gather_limit_%0d_absorbed_percent_x10 %0d", LIMIT[k], (saved[k] * 1000) / dispatches);
    end
  end

endmodule

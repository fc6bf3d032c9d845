// Map slice unit testbench

module slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import omu_pkg::*;

  parameter int CONTEXTS = 16;

  logic        clk;
  logic        rst_n;
  logic [31:0] req_lane0;
  logic [31:0] req_lane1;
  logic        rsp_valid;
  logic [15:0] rsp_data;
  logic [1:0]  rsp_credit;
  logic        rsp_ready;
  logic        rsp_idle;
  logic        rsp_map_full;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  omu_slice #(
    .DESCENT_CONTEXTS (CONTEXTS)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_lane0    (req_lane0),
    .req_lane1    (req_lane1),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data),
    .rsp_credit   (rsp_credit),
    .rsp_ready    (rsp_ready),
    .rsp_idle     (rsp_idle),
    .rsp_map_full (rsp_map_full),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Clock
  initial begin
    clk = 1'b0;
    forever #0.588 clk = ~clk;
  end

  // Bench state
  int cycle;
  int credits;
  int errors;
  int checks;
  int prunes;

  // Behavioural map: bounds per voxel, counts since the last fold
  int lower [int];
  int upper [int];
  bit observed [int];
  int pending_hits [int];
  int pending_misses [int];
  int hit_increment;
  int miss_increment;
  int clamp_max;
  int clamp_min;
  int expected_drops;
  bit fill_mode;
  int fill_stored;
  int fill_dropped;

  // Voxels that lanes with no hit and no miss name; their reads are printed, not checked
  logic [15:0] recorded [int];
  logic [15:0] recorded_before [int];
  bit recorded_read [int];

  // Expected responses; a lane driven after the edge that follows negedge N is on the
  // pins in cycle N + 1, in the input register in cycle N + 2 and answered in cycle N + 14
  int expect_cycle [$];
  int expect_key [$];
  bit expect_status [$];

  // Watchdog
  initial begin
    #(1.176 * 400000);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $fatal(1, "watchdog");
  end

  // Number the cycles, count credits and check responses in the middle of each cycle
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (rst_n) begin
      credits = credits + int'(rsp_credit);
    end
    if (rsp_valid) begin
      if (expect_cycle.size() == 0) begin
        report_error($sformatf("response 0x%04h with none expected", rsp_data));
      end else begin
        int due;
        int key;
        bit status;
        due = expect_cycle.pop_front();
        key = expect_key.pop_front();
        status = expect_status.pop_front();
        if (due != cycle) begin
          report_error($sformatf("response in cycle %0d, expected in cycle %0d", cycle, due));
        end
        if (status) begin
          check_status(rsp_data);
        end else begin
          check_entry(key, rsp_data);
        end
      end
    end else if (expect_cycle.size() != 0 && expect_cycle[0] < cycle) begin
      report_error($sformatf("response due in cycle %0d missing", expect_cycle[0]));
      void'(expect_cycle.pop_front());
      void'(expect_key.pop_front());
      void'(expect_status.pop_front());
    end
  end

  // Count shared reads and bank accesses
  int shares;
  int merges;
  int bank_accesses [5];

  always @(negedge clk) begin
    merges = merges + int'(dut.u_coalesce.merge0) + int'(dut.u_coalesce.merge1);
    for (int p = 0; p < 5; p++) begin
      if (dut.share_event_q[p]) begin
        shares = shares + 1;
      end
      if (dut.memory_read[p] || dut.memory_write[p]) begin
        bank_accesses[p] = bank_accesses[p] + 1;
      end
    end
  end

  // Check each gather against the window's rules: the partner is in the picked entry's leaf
  // group with another voxel, and a single dispatch could take it in the same cycle
  int gathers;
  int gathered_splits;
  int gathered_prune_checks;
  int gathered_uniform;
  int gathered_kept;
  int gathered_drops;
  logic [17:0] gathered_voxels [2];

  function automatic logic [14:0] leaf_group(logic [17:0] voxel);
    return {voxel[17:11], voxel[9:6], voxel[4:1]};
  endfunction

  function automatic logic [2:0] leaf_octant(logic [17:0] voxel);
    return {voxel[10], voxel[5], voxel[0]};
  endfunction

  always @(negedge clk) begin
    if (rst_n && dut.u_coalesce.sibling_go) begin
      int pick;
      int partner;
      logic [17:0] first;
      logic [17:0] second;
      pick = int'(dut.u_coalesce.dispatch_index);
      partner = int'(dut.u_coalesce.sibling_index);
      first = dut.u_coalesce.entry_payload_q[pick][27:10];
      second = dut.u_coalesce.entry_payload_q[partner][27:10];
      gathers++;
      gathered_voxels[0] = first;
      gathered_voxels[1] = second;
      if (partner == pick || leaf_group(first) != leaf_group(second) || leaf_octant(first) == leaf_octant(second)) begin
        report_error($sformatf("gather of entries %0d (%05h) and %0d (%05h) outside one leaf group or on one voxel",
                               pick, first, partner, second));
      end
      if (!dut.u_coalesce.dispatchable[pick] || !dut.u_coalesce.dispatchable[partner]) begin
        report_error($sformatf("gather of entries %0d and %0d that a dispatch could not take", pick, partner));
      end
      if (dut.u_coalesce.entry_epoch_q[pick] != dut.u_coalesce.entry_epoch_q[partner]) begin
        report_error($sformatf("gather of entries %0d and %0d across a marker", pick, partner));
      end
    end
  end

  // Count gathers that meet a split or a prune check, and see that no claimed entry takes a merge
  logic [4:0] port_sibling;
  logic [4:0] port_checks_prune;
  logic [4:0] port_one_uniform;

  for (genvar p = 0; p < 5; p++) begin : g_port_probe
    assign port_sibling[p] = dut.g_port[p].u_update.stage_sibling_q;
    assign port_checks_prune[p] = dut.g_port[p].u_update.sibling_place & dut.g_port[p].u_update.stage_others_equal_q;
    assign port_one_uniform[p] = (dut.g_port[p].u_update.stage_reference_q == dut.g_port[p].u_update.leaf_new)
                                   | (dut.g_port[p].u_update.stage_reference_q == dut.g_port[p].u_update.sibling_new);
  end

  always @(negedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 5; p++) begin
        if (dut.result_valid[p] && port_sibling[p]) begin
          if (dut.result_kind[p] == RESULT_SPLIT) begin
            gathered_splits++;
          end
          // A check of either child alone would prune a kept group
          if (port_checks_prune[p]) begin
            gathered_prune_checks++;
            if (dut.result_uniform[p]) begin
              gathered_uniform++;
            end else if (port_one_uniform[p]) begin
              gathered_kept++;
            end
          end
        end
      end
      for (int i = 0; i < SLICE_CREDITS; i++) begin
        if (dut.u_coalesce.entry_claimed_q[i] && dut.u_coalesce.entry_valid_q[i]
            && ((dut.u_coalesce.merge0 && dut.u_coalesce.target0[i]) || (dut.u_coalesce.merge1 && dut.u_coalesce.target1[i]))) begin
          report_error($sformatf("merge into claimed entry %0d", i));
        end
      end
    end
  end

  // Count gathers dropped on a full map
  always @(negedge clk) begin
    if (rst_n && dut.u_split.drop && dut.u_split.sibling_q) begin
      gathered_drops++;
    end
  end

  // Check that a split never writes a uniform group of single voxels, which would need a prune
  always @(negedge clk) begin
    if (rst_n && dut.u_split.write_valid && |dut.grant_split_write && dut.u_split.write_level_q == 3'(LEVELS)) begin
      bit uniform;
      uniform = 1'b1;
      for (int i = 1; i < 8; i++) begin
        if (dut.split_write_word[16 * i +: 16] != dut.split_write_word[15:0]) begin
          uniform = 1'b0;
        end
      end
      if (uniform) begin
        report_error($sformatf("split wrote a uniform group 0x%032h", dut.split_write_word));
      end
    end
  end

  // Count prunes through the quarantine
  always @(negedge clk) begin
    if (dut.u_prune.state_q == 2'd2 && dut.u_prune.write_done) begin
      prunes = prunes + 1;
    end
  end

  function automatic void report_error(string text);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // Clamp as the specification writes it, min(max(v, clamp_min), clamp_max), which gives the
  // clamp maximum when the limits cross
  function automatic int clamp(int value);
    if (value < clamp_min) begin
      value = clamp_min;
    end
    if (value > clamp_max) begin
      value = clamp_max;
    end
    return value;
  endfunction

  function automatic int hits_first(int value, int hits, int misses);
    for (int i = 0; i < hits; i++) value = clamp(value + hit_increment);
    for (int i = 0; i < misses; i++) value = clamp(value + miss_increment);
    return value;
  endfunction

  function automatic int misses_first(int value, int hits, int misses);
    for (int i = 0; i < misses; i++) value = clamp(value + miss_increment);
    for (int i = 0; i < hits; i++) value = clamp(value + hit_increment);
    return value;
  endfunction

  // Fold pending counts into the bounds, as at a frame end
  function automatic void fold();
    foreach (pending_hits[key]) begin
      int low;
      int high;
      int h;
      int m;
      h = pending_hits[key];
      m = pending_misses[key];
      if (!lower.exists(key)) begin
        lower[key] = 0;
        upper[key] = 0;
      end
      low = hits_first(lower[key], h, m);
      if (misses_first(lower[key], h, m) < low) low = misses_first(lower[key], h, m);
      high = hits_first(upper[key], h, m);
      if (misses_first(upper[key], h, m) > high) high = misses_first(upper[key], h, m);
      lower[key] = low;
      upper[key] = high;
      observed[key] = 1'b1;
    end
    pending_hits.delete();
    pending_misses.delete();
  endfunction

  function automatic void forget_map();
    lower.delete();
    upper.delete();
    observed.delete();
    pending_hits.delete();
    pending_misses.delete();
    expected_drops = 0;
  endfunction

  function automatic void check_entry(int key, logic [15:0] entry);
    int value;
    checks++;
    if (recorded.exists(key)) begin
      recorded[key] = entry;
      recorded_read[key] = 1'b1;
      return;
    end
    if (fill_mode) begin
      if (entry == 16'h0000) begin
        fill_dropped++;
      end else if (entry == {2'b01, 14'(DEFAULT_HIT)}) begin
        fill_stored++;
      end else begin
        report_error($sformatf("filled voxel %05h reads 0x%04h", key, entry));
      end
      return;
    end
    if (!observed.exists(key)) begin
      if (entry != 16'h0000) begin
        report_error($sformatf("voxel %05h unknown but reads 0x%04h", key, entry));
      end
      return;
    end
    value = int'($signed(entry[13:0]));
    if (entry[15] != 1'b0 || entry[14] != 1'b1 || value < lower[key] || value > upper[key]) begin
      report_error($sformatf("voxel %05h reads 0x%04h (%0d), expected observed leaf in %0d..%0d",
                             key, entry, value, lower[key], upper[key]));
    end
  endfunction

  function automatic void check_status(logic [15:0] data);
    int drops;
    checks++;
    drops = (expected_drops > 31) ? 31 : expected_drops;
    if (data[15:6] != 0 || data[5] != (expected_drops != 0) || int'(data[4:0]) != drops) begin
      report_error($sformatf("status 0x%04h, expected map-full %0d drops %0d", data, expected_drops != 0, drops));
    end
  endfunction

  // Give a lane voxel from a subtree and local coordinates
  function automatic logic [17:0] voxel_of(int subtree, int z, int y, int x);
    return {3'(subtree), 5'(z), 5'(y), 5'(x)};
  endfunction

  // Move to just after the next rising edge, so that inputs change away from it
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  task automatic idle_cycle();
    req_lane0 = '0;
    req_lane1 = '0;
    step();
  endtask

  task automatic wait_credits(int need);
    while (credits < need) begin
      idle_cycle();
    end
  endtask

  // Send one or two updates in one cycle
  task automatic send_updates(logic [17:0] voxel0, int hits0, int misses0, bit two,
                              logic [17:0] voxel1, int hits1, int misses1);
    wait_credits(two ? 2 : 1);
    req_lane0 = {LANE_UPDATE, 6'd0, 3'(misses0), 3'(hits0), voxel0};
    req_lane1 = two ? {LANE_UPDATE, 6'd0, 3'(misses1), 3'(hits1), voxel1} : 32'd0;
    credits = credits - (two ? 2 : 1);
    pending_hits[int'(voxel0)] += hits0;
    pending_misses[int'(voxel0)] += misses0;
    if (two) begin
      pending_hits[int'(voxel1)] += hits1;
      pending_misses[int'(voxel1)] += misses1;
    end
    step();
    req_lane0 = '0;
    req_lane1 = '0;
  endtask

  task automatic send_update(logic [17:0] voxel, int hits, int misses);
    send_updates(voxel, hits, misses, 1'b0, '0, 0, 0);
  endtask

  // Send one or two lanes where a lane may carry no hit and no miss, which the request link
  // never does; such a lane, and any lane of a recorded voxel, leaves the bench's map as it is
  task automatic send_lanes(logic [17:0] voxel0, int hits0, int misses0, bit two,
                            logic [17:0] voxel1, int hits1, int misses1);
    wait_credits(two ? 2 : 1);
    req_lane0 = {LANE_UPDATE, 6'd0, 3'(misses0), 3'(hits0), voxel0};
    req_lane1 = two ? {LANE_UPDATE, 6'd0, 3'(misses1), 3'(hits1), voxel1} : 32'd0;
    credits = credits - (two ? 2 : 1);
    if (hits0 + misses0 != 0 && !recorded.exists(int'(voxel0))) begin
      pending_hits[int'(voxel0)] += hits0;
      pending_misses[int'(voxel0)] += misses0;
    end
    if (two && hits1 + misses1 != 0 && !recorded.exists(int'(voxel1))) begin
      pending_hits[int'(voxel1)] += hits1;
      pending_misses[int'(voxel1)] += misses1;
    end
    step();
    req_lane0 = '0;
    req_lane1 = '0;
  endtask

  // Send a marker; a configuration takes effect for later updates
  task automatic send_marker(int kind, int hit, int miss, int maximum, int minimum);
    wait_credits(1);
    req_lane0 = {LANE_MARKER, 2'(kind), 14'(hit), 14'(miss)};
    req_lane1 = {LANE_NONE, 2'd0, 14'(maximum), 14'(minimum)};
    credits = credits - 1;
    fold();
    if (kind == 1 || kind == 2) begin
      hit_increment = hit;
      miss_increment = miss;
      clamp_max = maximum;
      clamp_min = minimum;
    end
    if (kind == 2) begin
      forget_map();
    end
    step();
    req_lane0 = '0;
    req_lane1 = '0;
  endtask

  // Send a query in the current cycle, optionally beside an update on lane 1
  task automatic send_query(logic [17:0] voxel, bit status);
    req_lane0 = {LANE_QUERY, 11'd0, status, voxel};
    req_lane1 = '0;
    expect_cycle.push_back(cycle + 14);
    expect_key.push_back(int'(voxel));
    expect_status.push_back(status);
    step();
    req_lane0 = '0;
  endtask

  task automatic wait_responses();
    while (expect_cycle.size() != 0) begin
      idle_cycle();
    end
  endtask

  // Wait until the slice is idle with every credit back, then fold
  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 4) begin
      idle_cycle();
      if (rsp_idle && credits == SLICE_CREDITS) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    fold();
    if (rsp_map_full && !fill_mode && expected_drops == 0) begin
      report_error("map-full flag set unexpectedly");
    end
  endtask

  // Wait as wait_idle does, but stop the bench when the slice stays busy or keeps credits
  task automatic wait_idle_within(int limit, string what);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 4 && waited <= limit) begin
      idle_cycle();
      waited++;
      if (rsp_idle && credits == SLICE_CREDITS) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (quiet < 4) begin
      report_error($sformatf("%s: not idle %0d cycles after the last lane (idle %0d, %0d of %0d credits back)",
                             what, limit, rsp_idle, credits, SLICE_CREDITS));
      $display("BENCH FAIL");
      $finish;
    end else begin
      $display("  %s: idle with every credit back %0d cycles after the last lane", what, waited - 4);
      fold();
    end
  endtask

  // Name a leaf entry as a user reads it
  function automatic string entry_text(logic [15:0] entry);
    if (entry[15]) begin
      return $sformatf("pointer 0x%04h", entry);
    end
    if (!entry[14]) begin
      return $sformatf("unknown %0d", int'($signed(entry[13:0])));
    end
    return $sformatf("observed %0d", int'($signed(entry[13:0])));
  endfunction

  // Take a voxel out of the bench's map and read it from now on without a check
  function automatic void record_voxel(logic [17:0] voxel);
    int key;
    key = int'(voxel);
    recorded_before[key] = 16'h0000;
    if (observed.exists(key)) begin
      recorded_before[key] = {2'b01, 14'(lower[key])};
    end
    recorded[key] = 16'h0000;
    observed.delete(key);
    lower.delete(key);
    upper.delete(key);
  endfunction

  // Read every recorded voxel and print what it holds against what it held before its lanes
  task automatic show_recorded(string when);
    int keys [$];
    foreach (recorded[key]) begin
      keys.push_back(key);
      recorded_read[key] = 1'b0;
    end
    query_list(keys);
    foreach (recorded[key]) begin
      if (!recorded_read[key]) begin
        report_error($sformatf("recorded voxel %05h was not read", key));
      end else if (recorded[key] == recorded_before[key]) begin
        $display("  %s: voxel %05h reads %s, unchanged", when, key, entry_text(recorded[key]));
      end else begin
        $display("  %s: voxel %05h reads %s, changed from %s", when, key, entry_text(recorded[key]),
                 entry_text(recorded_before[key]));
      end
    end
  endtask

  // Query a list of voxels two at a time on opposite parities
  task automatic query_list(int keys [$]);
    int index;
    index = 0;
    while (index < keys.size()) begin
      send_query(18'(keys[index]), 1'b0);
      index++;
      if (index < keys.size()) begin
        send_query(18'(keys[index]), 1'b0);
        index++;
      end
      repeat (10) idle_cycle();
    end
    wait_responses();
  endtask

  task automatic query_all_known();
    int keys [$];
    foreach (observed[key]) begin
      keys.push_back(key);
    end
    query_list(keys);
  endtask

  task automatic query_status();
    send_query('0, 1'b1);
    wait_responses();
  endtask

  // Reset the slice and wait for it to be ready
  task automatic reset_slice(int cycles);
    int waited;
    rst_n = 1'b0;
    req_lane0 = '0;
    req_lane1 = '0;
    repeat (cycles) step();
    rst_n = 1'b1;
    expect_cycle.delete();
    expect_key.delete();
    expect_status.delete();
    credits = SLICE_CREDITS;
    hit_increment = int'(DEFAULT_HIT);
    miss_increment = int'(DEFAULT_MISS);
    clamp_max = int'(DEFAULT_CLAMP_MAX);
    clamp_min = int'(DEFAULT_CLAMP_MIN);
    forget_map();
    waited = 0;
    step();
    while (!rsp_ready) begin
      waited++;
      step();
    end
    $display("  ready %0d cycles after reset", waited);
    if (waited < BITMAP_WORDS) begin
      report_error($sformatf("ready after %0d cycles, before the bitmap was written", waited));
    end
  endtask

  // Read a word of a bank model
  function automatic logic [127:0] bank_word(int group);
    case (group / 256)
      0: return dut.u_bank_0.u_macro.mem[group % 256];
      1: return dut.u_bank_1.u_macro.mem[group % 256];
      2: return dut.u_bank_2.u_macro.mem[group % 256];
      default: return dut.u_bank_3.u_macro.mem[group % 256];
    endcase
  endfunction

  // Mark every group reachable below a word
  function automatic void walk(logic [127:0] word, int level, ref int owners [1024]);
    for (int i = 0; i < 8; i++) begin
      logic [15:0] entry;
      entry = word[16 * i +: 16];
      if (entry[15]) begin
        if (level >= LEVELS) begin
          report_error($sformatf("pointer %04h below the last level", entry));
        end else begin
          owners[int'(entry[9:0])]++;
          if (owners[int'(entry[9:0])] == 1) begin
            walk(bank_word(int'(entry[9:0])), level + 1, owners);
          end
        end
      end
    end
  endfunction

  // Check that every group is referenced once, free, pooled or quarantined, and never two of these
  task automatic check_groups();
    int owners [1024];
    int used;
    int free;
    while (dut.u_alloc.state_q != 2'd1 || dut.u_alloc.refill || dut.u_prune.quarantine_valid_q) begin
      idle_cycle();
    end
    foreach (owners[g]) owners[g] = 0;
    for (int r = 0; r < SUBTREES; r++) begin
      walk(dut.u_root.root_q[r], 0, owners);
    end
    used = 0;
    free = 0;
    for (int w = 0; w < BITMAP_WORDS; w++) begin
      logic [45:0] bits;
      bits = dut.u_bitmap.u_macro.mem[w];
      if (int'(bits[45:32]) != $countones(bits[31:0])) begin
        report_error($sformatf("bitmap word %0d counts %0d for %0d free flags", w, bits[45:32], $countones(bits[31:0])));
      end
      if (dut.u_alloc.summary_q[w] != (bits[31:0] != 0)) begin
        report_error($sformatf("bitmap summary bit %0d disagrees with its word", w));
      end
      for (int b = 0; b < 32; b++) begin
        if (bits[b]) begin
          owners[32 * w + b]++;
          free++;
        end
      end
    end
    for (int i = 0; i < int'(dut.u_alloc.pool_count_q); i++) begin
      owners[int'(dut.u_alloc.pool_groups[i])]++;
    end
    foreach (owners[g]) begin
      if (owners[g] != 1) begin
        report_error($sformatf("group %03h has %0d owners", g, owners[g]));
      end
    end
    $display("  groups: %0d free in the bitmap, %0d pooled, every group owned once", free, dut.u_alloc.pool_count_q);
  endtask

  // Occupy the contexts with updates that split fresh space in subtree 1, so that the window
  // holds what follows long enough for gathers to form
  task automatic crowd(int count, int round);
    for (int k = 0; k < count; k++) begin
      send_update(voxel_of(1, 16 + 2 * (k % 8), 16 + 2 * (k / 8) + 4 * (round % 4), 2 * (round / 4)), 1, 0);
    end
  endtask

  task automatic section(string name);
    $display("[%0d] %s", cycle, name);
  endtask

  // Say whether the last gather held both voxels; the slice may also apply them one by one
  task automatic show_gathered(logic [17:0] first, logic [17:0] second, int gathers_before);
    if (gathers != gathers_before && ((gathered_voxels[0] == first && gathered_voxels[1] == second)
                                      || (gathered_voxels[0] == second && gathered_voxels[1] == first))) begin
      $display("  voxels %05h and %05h gathered into one descent", first, second);
    end else begin
      $display("  voxels %05h and %05h applied in separate descents", first, second);
    end
  endtask

  // Random updates inside one subtree region, with queries of stable voxels beside them
  task automatic random_traffic(int count, int subtree, int span, int stable [$]);
    int last_query [2];
    int next_stable;
    last_query[0] = -100;
    last_query[1] = -100;
    next_stable = 0;
    for (int i = 0; i < count; i++) begin
      logic [17:0] voxel0;
      logic [17:0] voxel1;
      bit hit0;
      bit hit1;
      bit two;
      wait_credits(2);
      if (stable.size() != 0 && cycle - last_query[cycle % 2] >= 12) begin
        logic [17:0] voxel;
        voxel = voxel_of(subtree, $urandom_range(span - 1), $urandom_range(span - 1), $urandom_range(span - 1));
        last_query[cycle % 2] = cycle;
        req_lane0 = {LANE_UPDATE, 6'd0, 3'd1, 3'd0, voxel};
        req_lane1 = {LANE_QUERY, 12'd0, 18'(stable[next_stable])};
        credits = credits - 1;
        pending_misses[int'(voxel)] += 1;
        pending_hits[int'(voxel)] += 0;
        expect_cycle.push_back(cycle + 14);
        expect_key.push_back(stable[next_stable]);
        expect_status.push_back(1'b0);
        next_stable = (next_stable + 1) % stable.size();
        step();
        req_lane0 = '0;
        req_lane1 = '0;
        continue;
      end
      voxel0 = voxel_of(subtree, $urandom_range(span - 1), $urandom_range(span - 1), $urandom_range(span - 1));
      voxel1 = voxel_of(subtree, $urandom_range(span - 1), $urandom_range(span - 1), $urandom_range(span - 1));
      hit0 = $urandom_range(3) == 0;
      hit1 = $urandom_range(3) == 0;
      two = ($urandom_range(1) == 1) && (voxel1 != voxel0);
      send_updates(voxel0, hit0 ? 1 : 0, hit0 ? 0 : 1, two, voxel1, hit1 ? 1 : 0, hit1 ? 0 : 1);
      if ($urandom_range(3) == 0) begin
        idle_cycle();
      end
    end
  endtask

  initial begin
    int keys [$];
    int no_stable [$];
    cycle = 0;
    errors = 0;
    checks = 0;
    prunes = 0;
    shares = 0;
    merges = 0;
    foreach (bank_accesses[p]) bank_accesses[p] = 0;
    fill_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    req_lane0 = '0;
    req_lane1 = '0;
    $display("slice unit bench, %0d descent contexts", CONTEXTS);

    section("reset and ready");
    reset_slice(5);

    section("unknown voxel and empty status");
    query_list('{int'(voxel_of(0, 0, 0, 0)), int'(voxel_of(7, 31, 31, 31))});
    query_status();

    section("single hit and saturation");
    send_update(voxel_of(1, 3, 4, 5), 1, 0);
    wait_idle();
    query_list('{int'(voxel_of(1, 3, 4, 5)), int'(voxel_of(1, 3, 4, 4))});
    for (int i = 0; i < 6; i++) begin
      send_update(voxel_of(1, 3, 4, 5), 1, 0);
    end
    wait_idle();
    query_list('{int'(voxel_of(1, 3, 4, 5))});
    send_update(voxel_of(1, 3, 4, 5), 4, 0);
    send_update(voxel_of(1, 3, 4, 5), 4, 0);
    wait_idle();
    query_list('{int'(voxel_of(1, 3, 4, 5))});

    section("two updates in one fresh 16-cube, same cycle and back to back");
    send_updates(voxel_of(2, 0, 0, 0), 0, 1, 1'b1, voxel_of(2, 2, 1, 0), 0, 1);
    send_update(voxel_of(2, 3, 3, 3), 1, 0);
    send_update(voxel_of(2, 15, 15, 15), 0, 1);
    wait_idle();
    query_all_known();

    section("splits to full depth over a subtree");
    random_traffic(300, 3, 16, no_stable);
    random_traffic(100, 3, 32, no_stable);
    wait_idle();
    query_all_known();
    check_groups();

    section("repeated hits in a small region");
    random_traffic(800, 4, 4, no_stable);
    wait_idle();
    query_all_known();

    section("prune of a saturated 2-cube");
    for (int round = 0; round < 8; round++) begin
      for (int i = 0; i < 8; i++) begin
        send_update(voxel_of(5, 8 + i[2], 8 + i[1], 8 + i[0]), 0, 4);
      end
    end
    wait_idle();
    keys.delete();
    for (int i = 0; i < 8; i++) begin
      keys.push_back(int'(voxel_of(5, 8 + i[2], 8 + i[1], 8 + i[0])));
    end
    query_list(keys);
    $display("  prunes so far %0d", prunes);
    if (prunes == 0) begin
      report_error("no prune of the saturated 2-cube");
    end
    send_update(voxel_of(5, 9, 9, 9), 1, 0);
    wait_idle();
    query_list(keys);
    check_groups();

    section("two updates of one voxel on consecutive cycles beside a sibling");
    // Hold the contexts with splits elsewhere, so that the window fills and gathers form
    for (int round = 0; round < 8; round++) begin
      logic [17:0] first;
      logic [17:0] second;
      first = voxel_of(2, 20, 10 + 2 * round, 10);
      second = voxel_of(2, 20, 10 + 2 * round, 11);
      crowd(12, round);
      send_update(first, 0, 1);
      if (round[0]) begin
        send_updates(second, 1, 0, 1'b1, first, 0, 1);
      end else begin
        send_updates(first, 0, 1, 1'b1, second, 1, 0);
      end
      wait_idle();
      query_list('{int'(first), int'(second)});
    end

    section("gathers meeting a prune check");
    begin
      int prunes_before;
      int kept_before;
      int uniform_before;
      // Bring four 2-cubes to the lower limit, then lift child 0 of each to one miss above it
      for (int miss = 0; miss < 6; miss++) begin
        for (int cube = 0; cube < 4; cube++) begin
          for (int i = 0; i < 8; i++) begin
            send_update(voxel_of(4, 20 + i[2], 20 + i[1], 16 + 2 * cube + i[0]), 0, 1);
          end
        end
      end
      wait_idle();
      for (int cube = 0; cube < 4; cube++) begin
        send_update(voxel_of(4, 20, 20, 16 + 2 * cube), 1, 0);
      end
      wait_idle();
      for (int cube = 0; cube < 4; cube++) begin
        send_update(voxel_of(4, 20, 20, 16 + 2 * cube), 0, 2);
      end
      wait_idle();
      keys.delete();
      for (int cube = 0; cube < 4; cube++) begin
        for (int i = 0; i < 8; i++) begin
          keys.push_back(int'(voxel_of(4, 20 + i[2], 20 + i[1], 16 + 2 * cube + i[0])));
        end
      end
      query_list(keys);
      // Miss child 0 to the limit and hit child 2 in one cycle: no group may be pruned, and
      // both orders of the two lanes are sent
      prunes_before = prunes;
      kept_before = gathered_kept;
      crowd(12, 8);
      for (int cube = 0; cube < 4; cube++) begin
        if (cube[0]) begin
          send_updates(voxel_of(4, 20, 21, 16 + 2 * cube), 1, 0, 1'b1, voxel_of(4, 20, 20, 16 + 2 * cube), 0, 1);
        end else begin
          send_updates(voxel_of(4, 20, 20, 16 + 2 * cube), 0, 1, 1'b1, voxel_of(4, 20, 21, 16 + 2 * cube), 1, 0);
        end
      end
      wait_idle();
      query_list(keys);
      if (prunes != prunes_before) begin
        report_error("prune on a gather whose second child left the limit");
      end
      if (gathered_kept == kept_before) begin
        report_error("no miss to the limit met the prune check in one gather with a sibling's hit");
      end
      // Lift child 1 to child 2's value, take both to one miss above the limit, then miss both
      // in one cycle: all eight new entries are equal and the groups are pruned
      for (int cube = 0; cube < 4; cube++) begin
        send_update(voxel_of(4, 20, 20, 17 + 2 * cube), 1, 0);
      end
      wait_idle();
      for (int cube = 0; cube < 4; cube++) begin
        send_updates(voxel_of(4, 20, 20, 17 + 2 * cube), 0, 2, 1'b1, voxel_of(4, 20, 21, 16 + 2 * cube), 0, 2);
      end
      wait_idle();
      query_list(keys);
      prunes_before = prunes;
      uniform_before = gathered_uniform;
      crowd(12, 9);
      for (int cube = 0; cube < 4; cube++) begin
        send_updates(voxel_of(4, 20, 20, 17 + 2 * cube), 0, 1, 1'b1, voxel_of(4, 20, 21, 16 + 2 * cube), 0, 1);
      end
      wait_idle();
      query_list(keys);
      if (prunes == prunes_before || gathered_uniform == uniform_before) begin
        report_error("no prune on a gather that made the group uniform");
      end
      check_groups();
    end

    section("gathers meeting a split");
    begin
      int splits_before;
      splits_before = gathered_splits;
      crowd(12, 10);
      for (int round = 0; round < 4; round++) begin
        send_updates(voxel_of(6, 24 + 2 * round, 18, 18), 1, 0, 1'b1, voxel_of(6, 25 + 2 * round, 19, 18), 0, 2);
      end
      wait_idle();
      query_all_known();
      check_groups();
      if (gathered_splits == splits_before) begin
        report_error("no gather met a split");
      end
    end

    section("split and prune churn with frame ends");
    begin
      int prunes_before;
      prunes_before = prunes;
      for (int round = 0; round < 6; round++) begin
        for (int pass = 0; pass < 3; pass++) begin
          for (int i = 0; i < 8; i++) begin
            for (int cube = 0; cube < 4; cube++) begin
              send_updates(voxel_of(7, 2 * cube + i[2], 20 + i[1], 6 + i[0]), 0, 4, 1'b1,
                           voxel_of(7, 2 * cube + i[2], 22 + i[1], 6 + i[0]), 0, 4);
            end
          end
        end
        send_marker(0, 0, 0, 0, 0);
        for (int cube = 0; cube < 4; cube++) begin
          send_updates(voxel_of(7, 2 * cube, 20 + round[0], 6), 2, 0, 1'b1, voxel_of(7, 2 * cube + 1, 23, 7), 1, 1);
        end
        send_marker(0, 0, 0, 0, 0);
      end
      wait_idle();
      query_all_known();
      check_groups();
      $display("  %0d prunes in the churn", prunes - prunes_before);
      if (prunes - prunes_before < 8) begin
        report_error("too few prunes in the churn");
      end
    end

    section("queries on both parities against updates");
    random_traffic(600, 6, 8, '{int'(voxel_of(1, 3, 4, 5)), int'(voxel_of(5, 9, 9, 9)), int'(voxel_of(5, 8, 8, 8)),
                               int'(voxel_of(0, 0, 0, 0)), int'(voxel_of(3, 7, 7, 7))});
    wait_idle();
    wait_responses();
    query_all_known();

    section("mixed frames over several subtrees");
    send_marker(2, int'(DEFAULT_HIT), int'(DEFAULT_MISS), int'(DEFAULT_CLAMP_MAX), int'(DEFAULT_CLAMP_MIN));
    for (int frame = 0; frame < 12; frame++) begin
      for (int i = 0; i < 150; i++) begin
        logic [17:0] voxel0;
        logic [17:0] voxel1;
        voxel0 = voxel_of($urandom_range(7), 8 + $urandom_range(7), $urandom_range(7), 16 + $urandom_range(7));
        voxel1 = voxel_of($urandom_range(7), 8 + $urandom_range(7), $urandom_range(7), 16 + $urandom_range(7));
        if (voxel1 == voxel0) begin
          send_update(voxel0, $urandom_range(2), 1 + $urandom_range(2));
        end else begin
          send_updates(voxel0, $urandom_range(4), 0, 1'b1, voxel1, 0, 1 + $urandom_range(3));
        end
      end
      if (frame == 6) begin
        send_marker(1, 150, -70, 896, -512);
      end else begin
        send_marker(0, 0, 0, 0, 0);
      end
    end
    wait_idle();
    query_all_known();
    check_groups();

    section("update rate on split space");
    begin
      int start_cycle;
      int updates;
      start_cycle = cycle;
      updates = 0;
      for (int i = 0; i < 1000; i++) begin
        logic [17:0] voxel0;
        logic [17:0] voxel1;
        voxel0 = voxel_of($urandom_range(7), 8 + $urandom_range(7), $urandom_range(7), 16 + $urandom_range(7));
        voxel1 = voxel_of($urandom_range(7), 8 + $urandom_range(7), $urandom_range(7), 16 + $urandom_range(7));
        if (voxel1 == voxel0) begin
          send_update(voxel0, 0, 1);
          updates = updates + 1;
        end else begin
          send_updates(voxel0, 0, 1, 1'b1, voxel1, 0, 1);
          updates = updates + 2;
        end
      end
      wait_idle();
      $display("  %0d updates in %0d cycles, %0d per kilocycle", updates, cycle - start_cycle,
               1000 * updates / (cycle - start_cycle));
      query_all_known();
    end

    section("markers and configuration changes");
    send_update(voxel_of(0, 5, 5, 5), 1, 0);
    send_marker(0, 0, 0, 0, 0);
    send_update(voxel_of(0, 5, 5, 5), 0, 1);
    send_marker(1, 100, -50, 1500, -1000);
    send_update(voxel_of(0, 5, 5, 5), 2, 0);
    send_update(voxel_of(0, 5, 5, 6), 0, 3);
    send_marker(0, 0, 0, 0, 0);
    send_update(voxel_of(0, 5, 5, 6), 1, 0);
    wait_idle();
    query_list('{int'(voxel_of(0, 5, 5, 5)), int'(voxel_of(0, 5, 5, 6))});
    query_all_known();

    section("updates of values outside the clamp limits");
    begin
      logic [17:0] single;
      logic [17:0] pair [2];
      logic [17:0] unknown;
      logic [17:0] mixed;
      logic [17:0] raised [2];
      logic [17:0] crossed;
      int gathers_before;
      single = voxel_of(0, 10, 10, 10);
      pair[0] = voxel_of(0, 12, 10, 10);
      pair[1] = voxel_of(0, 12, 10, 11);
      unknown = voxel_of(0, 14, 10, 10);
      mixed = voxel_of(0, 16, 10, 10);
      raised[0] = voxel_of(0, 18, 10, 10);
      raised[1] = voxel_of(0, 18, 11, 10);
      crossed = voxel_of(0, 20, 10, 10);
      send_marker(2, int'(DEFAULT_HIT), int'(DEFAULT_MISS), int'(DEFAULT_CLAMP_MAX), int'(DEFAULT_CLAMP_MIN));
      wait_idle();
      while (!rsp_ready) idle_cycle();
      wait_idle();

      // Bring three voxels to +896, then narrow the clamp maximum to +500
      send_update(single, 4, 0);
      send_update(single, 1, 0);
      send_update(pair[0], 4, 0);
      send_update(pair[0], 1, 0);
      send_update(pair[1], 4, 0);
      send_update(pair[1], 1, 0);
      wait_idle();
      query_list('{int'(single), int'(pair[0]), int'(pair[1])});
      send_marker(1, 218, -102, 500, -512);
      $display("  one lane of 4 misses on +896 under clamp maximum +500, expecting 194");
      send_update(single, 0, 4);
      wait_idle();
      query_list('{int'(single)});
      $display("  4 misses each on two voxels of one leaf group at +896, in one cycle, expecting 194");
      gathers_before = gathers;
      crowd(12, 11);
      send_updates(pair[0], 0, 4, 1'b1, pair[1], 0, 4);
      wait_idle();
      query_list('{int'(pair[0]), int'(pair[1])});
      show_gathered(pair[0], pair[1], gathers_before);

      // Raise the clamp minimum above 0, so that an unknown voxel lies below it
      send_marker(1, 10, -5, 8191, 100);
      $display("  one lane of 3 hits on an unknown voxel under clamp minimum +100, expecting 120");
      send_update(unknown, 3, 0);
      $display("  one lane of 3 hits and a miss on an unknown voxel, expecting 115 to 130");
      send_update(mixed, 3, 1);
      wait_idle();
      query_list('{int'(unknown), int'(mixed)});
      $display("  the same two lanes on two unknown voxels of one leaf group, in one cycle");
      gathers_before = gathers;
      crowd(12, 12);
      send_updates(raised[0], 3, 0, 1'b1, raised[1], 3, 1);
      wait_idle();
      query_list('{int'(raised[0]), int'(raised[1])});
      show_gathered(raised[0], raised[1], gathers_before);

      // Cross the limits: every update gives the clamp maximum
      send_marker(1, 37, -21, -100, 100);
      $display("  a hit, then a miss in the next frame, with clamp minimum +100 over clamp maximum -100, expecting -100");
      send_update(crossed, 1, 0);
      wait_idle();
      query_list('{int'(crossed)});
      send_update(crossed, 0, 1);
      wait_idle();
      query_list('{int'(crossed)});
    end

    section("lanes with no hit and no miss under narrowed clamp limits");
    // The request link never carries such a lane, and the documents give no value for its
    // voxel. Each lane must return its credit and leave every other voxel as the real updates
    // give it one by one, so the slice must keep handing those over one at a time. The voxels
    // that such lanes name are read and printed, with no expected value.
    begin
      logic [17:0] high [2];
      logic [17:0] both;
      logic [17:0] beside;
      logic [17:0] saturated;
      logic [17:0] middle;
      logic [17:0] fresh;
      logic [17:0] sibling;
      logic [17:0] shared;
      logic [17:0] empty [4];
      high[0] = voxel_of(3, 4, 4, 4);
      high[1] = voxel_of(3, 4, 4, 5);
      both = voxel_of(3, 12, 4, 4);
      beside = voxel_of(3, 4, 5, 4);
      saturated = voxel_of(3, 10, 4, 4);
      middle = voxel_of(3, 6, 4, 4);
      fresh = voxel_of(3, 8, 4, 4);
      sibling = voxel_of(3, 4, 5, 5);
      shared = voxel_of(3, 14, 4, 4);
      send_marker(2, int'(DEFAULT_HIT), int'(DEFAULT_MISS), int'(DEFAULT_CLAMP_MAX), int'(DEFAULT_CLAMP_MIN));
      wait_idle();
      while (!rsp_ready) idle_cycle();
      wait_idle();

      // Bring five voxels to +896 and one to +218 under the default limits
      foreach (high[i]) begin
        send_update(high[i], 4, 0);
        send_update(high[i], 1, 0);
      end
      send_update(beside, 4, 0);
      send_update(beside, 1, 0);
      send_update(saturated, 4, 0);
      send_update(saturated, 1, 0);
      send_update(shared, 4, 0);
      send_update(shared, 1, 0);
      send_update(middle, 1, 0);
      wait_idle();
      query_all_known();
      record_voxel(beside);
      record_voxel(saturated);
      record_voxel(middle);
      record_voxel(fresh);
      record_voxel(sibling);
      record_voxel(shared);

      // Narrow the clamp maximum to +500, so that the slice hands updates over one at a time
      send_marker(1, 218, -102, 500, -512);
      $display("  4 misses on +896 beside a lane with no count in its leaf group, expecting 194");
      $display("  a hit and a miss on an unknown voxel beside a lane with no count, expecting 116");
      $display("  4 misses on +896 and a lane with no count of the same voxel one cycle later, 194 if it changes nothing");
      $display("  then 40 lanes with no count, then 2 misses on +896, expecting 398");
      crowd(12, 13);
      send_lanes(high[0], 0, 4, 1'b1, beside, 0, 0);
      send_lanes(sibling, 0, 0, 1'b1, both, 1, 1);
      send_lanes(shared, 0, 4, 1'b0, '0, 0, 0);
      send_lanes(shared, 0, 0, 1'b0, '0, 0, 0);
      send_lanes(middle, 0, 0, 1'b0, '0, 0, 0);
      empty = '{beside, middle, fresh, sibling};
      for (int i = 0; i < 20; i++) begin
        send_lanes(empty[i % 4], 0, 0, 1'b1, empty[(i + 1) % 4], 0, 0);
      end
      send_lanes(high[1], 0, 2, 1'b0, '0, 0, 0);
      send_marker(0, 0, 0, 0, 0);
      wait_idle_within(4000, "lanes with no count beside updates");
      query_all_known();
      show_recorded("beside updates");

      // Send a frame of such lanes alone
      for (int i = 0; i < 30; i++) begin
        send_lanes(empty[i % 4], 0, 0, 1'b1, saturated, 0, 0);
      end
      send_marker(0, 0, 0, 0, 0);
      wait_idle_within(4000, "lanes with no count alone");
      query_all_known();
      show_recorded("alone");
      check_groups();
      recorded.delete();
      recorded_before.delete();
      recorded_read.delete();
    end

    section("map clear");
    send_marker(2, int'(DEFAULT_HIT), int'(DEFAULT_MISS), int'(DEFAULT_CLAMP_MAX), int'(DEFAULT_CLAMP_MIN));
    wait_idle();
    while (!rsp_ready) idle_cycle();
    wait_idle();
    query_list('{int'(voxel_of(1, 3, 4, 5)), int'(voxel_of(3, 1, 1, 1)), int'(voxel_of(5, 9, 9, 9))});
    query_status();
    send_update(voxel_of(1, 3, 4, 5), 1, 0);
    wait_idle();
    query_list('{int'(voxel_of(1, 3, 4, 5))});

    section("map full");
    fill_mode = 1'b1;
    keys.delete();
    for (int i = 0; i < 1200; i++) begin
      logic [17:0] voxel;
      voxel = voxel_of(i % 8, 2 * ((i / 8) % 16), 2 * ((i / 128) % 16), 2 * ((i / 2048) % 16));
      keys.push_back(int'(voxel));
      send_update(voxel, 1, 0);
    end
    wait_idle();
    if (!rsp_map_full) begin
      report_error("map-full flag not set");
    end
    // Each dropped update leaves its voxel unknown
    foreach (keys[i]) begin
      observed.delete(keys[i]);
    end
    fill_mode = 1'b1;
    fill_stored = 0;
    fill_dropped = 0;
    query_list(keys);
    fill_mode = 1'b0;
    expected_drops = fill_dropped;
    $display("  %0d updates stored, %0d dropped", fill_stored, fill_dropped);
    if (fill_dropped == 0 || fill_stored > 1024) begin
      report_error("map-full run stored or dropped the wrong number of updates");
    end
    query_status();
    section("map clear after map full");
    send_marker(2, int'(DEFAULT_HIT), int'(DEFAULT_MISS), int'(DEFAULT_CLAMP_MAX), int'(DEFAULT_CLAMP_MIN));
    wait_idle();
    while (!rsp_ready) idle_cycle();
    if (rsp_map_full) begin
      report_error("map-full flag still set after a clear");
    end
    query_status();
    random_traffic(200, 2, 32, no_stable);
    wait_idle();
    query_all_known();

    section("drop count of gathered updates");
    // Fill a cleared map until its first drop, then drop sibling pairs: each dropped update
    // counts once, also where two are dropped in one descent
    send_marker(2, int'(DEFAULT_HIT), int'(DEFAULT_MISS), int'(DEFAULT_CLAMP_MAX), int'(DEFAULT_CLAMP_MIN));
    wait_idle();
    while (!rsp_ready) idle_cycle();
    fill_mode = 1'b1;
    keys.delete();
    begin
      int i;
      int drops_before;
      i = 0;
      while (!rsp_map_full) begin
        for (int k = 0; k < 8; k++) begin
          logic [17:0] voxel;
          voxel = voxel_of(i % 8, 2 * ((i / 8) % 16), 2 * ((i / 128) % 16), 2 * ((i / 2048) % 16));
          keys.push_back(int'(voxel));
          send_update(voxel, 1, 0);
          i++;
        end
        wait_idle();
      end
      drops_before = gathered_drops;
      for (int pair = 0; pair < 10; pair++) begin
        logic [17:0] first;
        logic [17:0] second;
        first = voxel_of(pair % 8, 2 * (pair / 8), 4, 10);
        second = voxel_of(pair % 8, 2 * (pair / 8), 4, 11);
        keys.push_back(int'(first));
        keys.push_back(int'(second));
        send_updates(first, 1, 0, 1'b1, second, 1, 0);
      end
      wait_idle();
      foreach (keys[k]) begin
        observed.delete(keys[k]);
      end
      fill_stored = 0;
      fill_dropped = 0;
      query_list(keys);
      fill_mode = 1'b0;
      expected_drops = fill_dropped;
      $display("  %0d updates stored, %0d dropped, %0d gathers dropped", fill_stored, fill_dropped,
               gathered_drops - drops_before);
      if (fill_dropped > 30 || gathered_drops == drops_before) begin
        report_error("the drop count run saturated or dropped no gather");
      end
      query_status();
    end
    send_marker(2, int'(DEFAULT_HIT), int'(DEFAULT_MISS), int'(DEFAULT_CLAMP_MAX), int'(DEFAULT_CLAMP_MIN));
    wait_idle();
    while (!rsp_ready) idle_cycle();

    section("reset in mid-traffic");
    fork
      begin
        random_traffic(300, 0, 32, no_stable);
      end
      begin
        repeat (150) step();
        rst_n = 1'b0;
      end
    join_any
    disable fork;
    reset_slice(3);
    query_list('{int'(voxel_of(0, 1, 1, 1)), int'(voxel_of(2, 2, 2, 2))});
    query_status();
    random_traffic(300, 0, 16, no_stable);
    wait_idle();
    query_all_known();

    check_groups();
    $display("bank accesses %0d %0d %0d %0d, root reads and writes %0d, shared reads %0d, merged updates %0d",
             bank_accesses[0], bank_accesses[1], bank_accesses[2], bank_accesses[3], bank_accesses[4], shares, merges);
    $display("checks %0d, errors %0d, prunes %0d, cycles %0d", checks, errors, prunes, cycle);
    $display("gathers %0d, gathered splits %0d, gathered prune checks %0d (%0d uniform, %0d kept for the second child)",
             gathers, gathered_splits, gathered_prune_checks, gathered_uniform, gathered_kept);
    // Every gather corner must have been reached
    if (gathers == 0 || gathered_splits == 0 || gathered_uniform == 0 || gathered_kept == 0) begin
      report_error("a gather corner was not reached");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

// Aquamarine-OMU top-level testbench

`timescale 1ns/1ps

module omu_top_tb;

  import omu_pkg::*;

  // case file sizes
  localparam int COMMAND_DEPTH = 1 << 18;
  localparam int CHECK_DEPTH = 1 << 20;

  // command codes
  localparam logic [3:0] OP_SEND = 4'd0;
  localparam logic [3:0] OP_CHECK = 4'd1;
  localparam logic [3:0] OP_MARK = 4'd2;
  localparam logic [3:0] OP_STATUS = 4'd3;
  localparam logic [3:0] OP_RESET = 4'd4;
  localparam logic [3:0] OP_END = 4'd5;
  localparam logic [3:0] OP_CHECK_NOW = 4'd6;
  localparam logic [3:0] OP_PACE = 4'd7;
  localparam logic [3:0] OP_TIMER_START = 4'd8;
  localparam logic [3:0] OP_TIMER_STOP = 4'd9;

  // bench timing, in clk cycles
  localparam int START_RESET_CYCLES = 10;
  localparam int IDLE_SETTLE_CYCLES = 16;
  localparam int RAY_LOOKAHEAD = 4;
  localparam int LONG_STALL_QUEUE = 20;
  localparam int TRAILING_CYCLES = 64;

  // A ready may still be high at the first edge that samples rst_n low, and at
  // the next one, because the design registers rst_n once and drives the
  // readies from registers. The bench holds its valids low in reset, so no
  // transfer can happen at those edges.
  localparam int RESET_GRACE_EDGES = 2;

  // After reset every slice writes its 32-word free bitmap before it reports
  // ready, so no ready can rise within that many edges of the release.
  localparam int READY_HOLD_EDGES = BITMAP_WORDS;

  // A query taken by an idle unit sits in the crossbar output register and in
  // the two stations of its request link, so stat_idle must read low for at
  // least that many cycles in a row (bus plan, Links and stations).
  localparam int LINK_BUSY_CYCLES = 3;
  localparam int LONE_QUERY_WINDOW = 16;

  // The design measures 1598 updates per kcycle on the workload at 8 contexts; the
  // floor lies 1% below it, so a change that only slows the unit fails the run.
  localparam int UPDATES_FLOOR_PER_KCYCLE = 1582;

  // Timed bursts carry the same traffic into different slices, moved by whole subvolumes.
  // The eight slices are one design behind links of equal latency, so each burst of a group
  // must keep stat_idle low for exactly as many cycles as the first burst of that group.
  localparam int TIMER_GROUPS = 256;
  localparam int TIMER_PHASES = 4;

  typedef struct packed {
    logic        mark;
    logic [7:0]  spacing;
    logic [31:0] line;
    logic [127:0] data;
  } packet_t;

  typedef struct packed {
    logic               status;
    logic               after_reset;
    logic [13:0]        tag;
    logic [20:0]        map_cell;
    logic               observed;
    logic signed [13:0] low;
    logic signed [13:0] high;
    logic [7:0]         full_set;
    logic [7:0]         full_clear;
    logic               drops_zero;
    logic               drops_saturated;
    logic [31:0]        line;
  } query_t;

  // design ports
  logic          clk;
  logic          rst_n;
  logic          ray_valid;
  logic          ray_ready;
  logic [127:0]  ray_data;
  logic          qry_req_valid;
  logic          qry_req_ready;
  logic [63:0]   qry_req_data;
  logic          qry_rsp_valid;
  logic          qry_rsp_ready;
  logic [63:0]   qry_rsp_data;
  logic          stat_idle;
  logic          stat_map_full;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  omu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ray_valid     (ray_valid),
    .ray_ready     (ray_ready),
    .ray_data      (ray_data),
    .qry_req_valid (qry_req_valid),
    .qry_req_ready (qry_req_ready),
    .qry_req_data  (qry_req_data),
    .qry_rsp_valid (qry_rsp_valid),
    .qry_rsp_ready (qry_rsp_ready),
    .qry_rsp_data  (qry_rsp_data),
    .stat_idle     (stat_idle),
    .stat_map_full (stat_map_full),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // settings
  string test_name;
  string case_dir;
  real period_ns;
  int gap_percent;
  int stall_percent;
  int long_stall_cycles;
  int contexts;
  int seed;
  int watchdog_cycles;
  int max_cycles;
  int updates_floor;

  // case data
  logic [131:0] commands [COMMAND_DEPTH];
  logic [63:0] checks [CHECK_DEPTH];
  int command_index;
  int check_index;
  int last_send_index;
  logic has_check_now;

  // traffic queues
  packet_t ray_queue [$];
  query_t query_queue [$];
  query_t expected [$];
  packet_t ray_current;
  query_t query_current;
  logic ray_pending;
  logic query_pending;
  logic [13:0] next_tag;

  // reset control
  int reset_request;
  int reset_left;
  logic after_reset_watch;
  logic after_reset_ray;
  logic failed;
  int release_cycle;

  // counters
  int cycle;
  int last_progress;
  int last_ray_cycle;
  int last_offer_cycle;
  int pace_cycles;
  int rays_sent;
  int rays_accepted;
  int queries_accepted;
  int responses_checked;
  int voxels_checked;
  int status_checked;
  int blocks_checked;
  int resets_done;
  int max_outstanding;
  string waiting_for;

  // planner stalls
  int long_stall_left;
  logic long_stall_done;
  int long_stall_blocked;
  int long_stall_accepted;
  int unsigned random_state;

  // lone query watch
  int lone_left;
  int lone_run;
  int lone_longest;
  int lone_checked;

  // throughput window
  logic mark_armed;
  logic mark_seen;
  logic window_open;
  logic window_closed;
  int window_start;
  int window_end;
  realtime window_start_time;
  realtime window_end_time;
  int mark_updates;

  // timed bursts
  logic timer_armed;
  logic timer_running;
  int timer_start;
  int timer_last_busy;
  int timer_bursts;
  int timer_cycles [TIMER_GROUPS];
  int timer_first_burst [TIMER_GROUPS];

  // reset tracking for the assertions
  logic sampled_low;
  int first_low_cycle;
  int last_low_cycle;
  logic reset_acted;
  logic prev_valid_ray;
  logic prev_ready_ray;
  logic [127:0] prev_data_ray;
  logic prev_valid_req;
  logic prev_ready_req;
  logic [63:0] prev_data_req;
  logic prev_valid_rsp;
  logic prev_ready_rsp;
  logic [63:0] prev_data_rsp;
  logic prev_rst_n;

  // Report one failure and stop the run
  task automatic fail(input string reason);
    if (failed) begin
      return;
    end
    failed = 1'b1;
    $display("BENCH FAIL: %s (cycle %0d, command %0d, test %s)", reason, cycle, command_index + 1, test_name);
    $error("%s", reason);
    $finish;
  endtask

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  // clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    forever begin
      /* verilator lint_off ZERODLY */
      #(period_ns / 2.0);
      /* verilator lint_on ZERODLY */
      clk = ~clk;
    end
  end

  // settings and case files
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end

    // set the per-run defaults
    gap_percent = 0;
    stall_percent = 0;
    long_stall_cycles = 0;
    if (test_name == "backpressure") begin
      gap_percent = 30;
      stall_percent = 30;
    end
    if (test_name == "queries") begin
      stall_percent = 20;
      long_stall_cycles = 500;
    end
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("long_stall=%d", long_stall_cycles));

    // The bench cannot read the design's DESCENT_CONTEXTS parameter, so the
    // figure is taken from +contexts=N and is 8, the design's setting, without it.
    if (!$value$plusargs("contexts=%d", contexts)) begin
      contexts = 8;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) begin
      watchdog_cycles = 20000;
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 4000000;
    end
    if (!$value$plusargs("updates_floor=%d", updates_floor)) begin
      updates_floor = UPDATES_FLOOR_PER_KCYCLE;
    end
    random_state = 32'h9e3779b9 ^ seed;
    if (random_state == 0) begin
      random_state = 1;
    end

    // set every bench variable, so no run starts from unknown values
    command_index = 0;
    check_index = 0;
    last_send_index = -1;
    has_check_now = 1'b0;
    ray_pending = 1'b0;
    query_pending = 1'b0;
    ray_current = '0;
    query_current = '0;
    next_tag = '0;
    reset_request = 0;
    reset_left = START_RESET_CYCLES;
    after_reset_watch = 1'b0;
    after_reset_ray = 1'b0;
    failed = 1'b0;
    release_cycle = 0;
    cycle = 0;
    last_progress = 0;
    last_ray_cycle = 0;
    last_offer_cycle = 0;
    pace_cycles = 0;
    rays_sent = 0;
    rays_accepted = 0;
    queries_accepted = 0;
    responses_checked = 0;
    voxels_checked = 0;
    status_checked = 0;
    blocks_checked = 0;
    resets_done = 0;
    max_outstanding = 0;
    waiting_for = "reset";
    long_stall_left = 0;
    long_stall_done = 1'b0;
    long_stall_blocked = 0;
    long_stall_accepted = 0;
    lone_left = 0;
    lone_run = 0;
    lone_longest = 0;
    lone_checked = 0;
    mark_armed = 1'b0;
    mark_seen = 1'b0;
    window_open = 1'b0;
    window_closed = 1'b0;
    window_start = 0;
    window_end = 0;
    window_start_time = 0;
    window_end_time = 0;
    mark_updates = 0;
    timer_armed = 1'b0;
    timer_running = 1'b0;
    timer_start = 0;
    timer_last_busy = 0;
    timer_bursts = 0;
    for (int group = 0; group < TIMER_GROUPS; group++) begin
      timer_cycles[group] = -1;
      timer_first_burst[group] = 0;
    end
    sampled_low = 1'b0;
    first_low_cycle = 0;
    last_low_cycle = 0;
    reset_acted = 1'b0;
    prev_valid_ray = 1'b0;
    prev_ready_ray = 1'b0;
    prev_data_ray = '0;
    prev_valid_req = 1'b0;
    prev_ready_req = 1'b0;
    prev_data_req = '0;
    prev_valid_rsp = 1'b0;
    prev_ready_rsp = 1'b0;
    prev_data_rsp = '0;
    prev_rst_n = 1'b0;

    // drive the ports quiet, in reset
    rst_n = 1'b0;
    ray_valid = 1'b0;
    ray_data = '0;
    qry_req_valid = 1'b0;
    qry_req_data = '0;
    qry_rsp_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // Fill both arrays with a marker first: a line the file does not reach
    // then reads as an unknown command or a malformed check line.
    for (int index = 0; index < COMMAND_DEPTH; index++) begin
      commands[index] = '1;
    end
    for (int index = 0; index < CHECK_DEPTH; index++) begin
      checks[index] = '1;
    end
    $readmemh({case_dir, "/", test_name, ".cmd.hex"}, commands);
    $readmemh({case_dir, "/", test_name, ".chk.hex"}, checks);
    if (commands[0] === '1) begin
      fail({"cannot read ", case_dir, "/", test_name, ".cmd.hex"});
    end

    // find the last ray packet, which ends the throughput window
    for (int index = 0; index < COMMAND_DEPTH; index++) begin
      if (commands[index][131:128] === OP_END) begin
        break;
      end
      if (commands[index][131:128] === OP_SEND) begin
        last_send_index = index;
      end
      if (commands[index][131:128] === OP_CHECK_NOW) begin
        has_check_now = 1'b1;
      end
    end

    $display("bench: test %s, period %0.3f ns, gaps %0d%%, planner stalls %0d%%, long stall %0d cycles, seed %0d",
             test_name, period_ns, gap_percent, stall_percent, long_stall_cycles, seed);
  end

  // edge work: handshakes, response checks and drivers
  always @(posedge clk) begin : edge_work
    query_t front;
    logic [15:0] entry;
    logic signed [13:0] value;
    logic [5:0] slice_status;
    logic progress;
    logic releasing;

    cycle = cycle + 1;
    progress = 1'b0;
    releasing = 1'b0;

    // follow stat_idle behind a lone query, and give up on other traffic
    if (lone_left > 0) begin
      if ((ray_valid && ray_ready) || (qry_req_valid && qry_req_ready) || !rst_n) begin
        lone_left = 0;
      end else begin
        lone_run = (stat_idle === 1'b0) ? lone_run + 1 : 0;
        if (lone_run > lone_longest) begin
          lone_longest = lone_run;
        end
        lone_left--;
        if (lone_left == 0) begin
          lone_checked++;
          if (lone_longest < LINK_BUSY_CYCLES) begin
            fail($sformatf("stat_idle was low for %0d cycles in a row behind a lone query, expected at least %0d",
                           lone_longest, LINK_BUSY_CYCLES));
          end
        end
      end
    end

    // follow stat_idle through a timed burst
    if (timer_running && stat_idle !== 1'b1) begin
      timer_last_busy = cycle;
    end

    // ray transfer
    if (ray_valid && ray_ready && rst_n) begin
      rays_accepted++;
      ray_pending = 1'b0;
      progress = 1'b1;
      last_ray_cycle = cycle;
      if (timer_armed) begin
        timer_armed = 1'b0;
        timer_running = 1'b1;
        timer_start = cycle;
        timer_last_busy = cycle;
      end
      if (ray_current.mark) begin
        window_open = 1'b1;
        window_start = cycle;
        window_start_time = $realtime;
      end
      if (after_reset_ray) begin
        $display("reset: first packet accepted %0d cycles after release", cycle - release_cycle);
        after_reset_ray = 1'b0;
      end
    end

    // query transfer
    if (qry_req_valid && qry_req_ready && rst_n) begin
      if (stat_idle === 1'b1 && expected.size() == 0 && !ray_pending && ray_queue.size() == 0 && query_queue.size() == 0) begin
        lone_left = LONE_QUERY_WINDOW;
        lone_run = 0;
        lone_longest = 0;
      end
      queries_accepted++;
      query_pending = 1'b0;
      progress = 1'b1;
      expected.push_back(query_current);
      if (expected.size() > max_outstanding) begin
        max_outstanding = expected.size();
      end
      if (long_stall_left > 0) begin
        long_stall_accepted++;
      end
      if (query_current.after_reset) begin
        $display("reset: first query accepted %0d cycles after release", cycle - release_cycle);
      end
    end

    // response transfer and check
    if (qry_rsp_valid && qry_rsp_ready && rst_n) begin
      progress = 1'b1;
      if (expected.size() == 0) begin
        fail($sformatf("response %h with no query outstanding", qry_rsp_data));
      end
      front = expected.pop_front();
      responses_checked++;
      if (qry_rsp_data[63] !== 1'b0 || qry_rsp_data[62] !== front.status) begin
        fail($sformatf("response kind bits %b, expected 0%b (tag %0d)", qry_rsp_data[63:62], front.status, front.tag));
      end
      if (qry_rsp_data[61:48] !== front.tag) begin
        fail($sformatf("response tag %0d, expected %0d: responses out of order or lost", qry_rsp_data[61:48], front.tag));
      end
      if (!front.status) begin
        entry = qry_rsp_data[47:32];
        value = entry[13:0];
        if (qry_rsp_data[20:0] !== front.map_cell) begin
          fail($sformatf("response cell %h, expected %h (tag %0d)", qry_rsp_data[20:0], front.map_cell, front.tag));
        end
        if (qry_rsp_data[31:21] !== '0) begin
          fail($sformatf("response bits 31:21 are %h, expected zero (tag %0d)", qry_rsp_data[31:21], front.tag));
        end
        if (!front.observed) begin
          if (entry !== 16'h0000) begin
            fail($sformatf("voxel x %0d y %0d z %0d reads %h, expected unobserved 0000 (check entry %0d)",
                           front.map_cell[6:0], front.map_cell[13:7], front.map_cell[20:14], entry, front.line));
          end
        end else begin
          if (entry[15:14] !== 2'b01) begin
            fail($sformatf("voxel x %0d y %0d z %0d reads %h, expected an observed leaf (check entry %0d)",
                           front.map_cell[6:0], front.map_cell[13:7], front.map_cell[20:14], entry, front.line));
          end
          if (value < front.low || value > front.high) begin
            fail($sformatf("voxel x %0d y %0d z %0d reads %0d, expected %0d to %0d (check entry %0d)",
                           front.map_cell[6:0], front.map_cell[13:7], front.map_cell[20:14], value, front.low, front.high, front.line));
          end
        end
        voxels_checked++;
      end else begin
        for (int slice = 0; slice < SLICES; slice++) begin
          slice_status = qry_rsp_data[6 * slice +: 6];
          if (front.full_set[slice] && slice_status[5] !== 1'b1) begin
            fail($sformatf("status: slice %0d map-full flag clear, expected set (status %h)", slice, qry_rsp_data[47:0]));
          end
          if (front.full_clear[slice] && slice_status[5] !== 1'b0) begin
            fail($sformatf("status: slice %0d map-full flag set, expected clear (status %h)", slice, qry_rsp_data[47:0]));
          end
          if (front.drops_saturated && front.full_set[slice] && slice_status[4:0] !== 5'd31) begin
            fail($sformatf("status: slice %0d drop count %0d, expected saturated at 31 (status %h)", slice, slice_status[4:0], qry_rsp_data[47:0]));
          end
          if (front.drops_zero && slice_status[4:0] !== 5'd0) begin
            fail($sformatf("status: slice %0d drop count %0d, expected 0 (status %h)", slice, slice_status[4:0], qry_rsp_data[47:0]));
          end
          if (slice_status[5] !== (slice_status[4:0] != 5'd0)) begin
            fail($sformatf("status: slice %0d map-full flag %b disagrees with drop count %0d", slice, slice_status[5], slice_status[4:0]));
          end
        end
        if (front.after_reset) begin
          $display("reset: status query after release answered clear");
          after_reset_watch = 1'b0;
        end
        status_checked++;
      end
    end

    // count watchdogs
    if (progress) begin
      last_progress = cycle;
    end
    if (cycle - last_progress > watchdog_cycles) begin
      fail($sformatf("watchdog: no transfer for %0d cycles while waiting for %s (rays %0d of %0d accepted, %0d queries outstanding, stat_idle %b, ray_ready %b, qry_req_ready %b)",
                     watchdog_cycles, waiting_for, rays_accepted, rays_sent, expected.size(), stat_idle, ray_ready, qry_req_ready));
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run exceeds %0d cycles", max_cycles));
    end

    // reset sequencing
    if (reset_request > 0) begin
      $display("reset: asserted at cycle %0d with %0d queries outstanding and %0d waiting, all dropped",
               cycle, expected.size(), query_queue.size());
      reset_left = reset_request;
      reset_request = 0;
      rst_n <= 1'b0;
      ray_pending = 1'b0;
      query_pending = 1'b0;
      ray_queue.delete();
      query_queue.delete();
      expected.delete();
      long_stall_left = 0;
    end else if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n <= 1'b1;
        releasing = 1'b1;
        release_cycle = cycle;
      end
    end

    // ray driver
    if (reset_left > 0 || reset_request > 0 || (!rst_n && !releasing)) begin
      ray_valid <= 1'b0;
    end else if (!ray_pending) begin
      if (ray_queue.size() > 0 && (releasing || !chance(gap_percent)) && cycle - last_offer_cycle >= int'(ray_queue[0].spacing)) begin
        ray_current = ray_queue.pop_front();
        ray_pending = 1'b1;
        last_offer_cycle = cycle;
        ray_valid <= 1'b1;
        ray_data <= ray_current.data;
      end else begin
        ray_valid <= 1'b0;
      end
    end

    // query driver
    if (reset_left > 0 || reset_request > 0 || (!rst_n && !releasing)) begin
      qry_req_valid <= 1'b0;
    end else if (!query_pending) begin
      if (query_queue.size() > 0 && (releasing || !chance(gap_percent))) begin
        query_current = query_queue.pop_front();
        query_current.tag = next_tag;
        next_tag = next_tag + 14'd1;
        query_pending = 1'b1;
        qry_req_valid <= 1'b1;
        qry_req_data <= {1'b0, query_current.status, query_current.tag, 27'd0, query_current.map_cell};
      end else begin
        qry_req_valid <= 1'b0;
      end
    end

    // Start the long planner stall once enough queries wait, and in a case
    // with CHECK_NOW blocks only while ray packets are also on their way.
    if (long_stall_cycles > 0 && !long_stall_done && query_queue.size() >= LONG_STALL_QUEUE
        && (!has_check_now || ray_pending || ray_queue.size() > 0)) begin
      long_stall_left = long_stall_cycles;
      long_stall_done = 1'b1;
      $display("planner: holds qry_rsp_ready low for %0d cycles with %0d queries waiting and ray packets in flight %b",
               long_stall_cycles, query_queue.size(), ray_pending || ray_queue.size() > 0);
    end
    if (long_stall_left > 0) begin
      long_stall_left--;
      if (!qry_req_ready) begin
        long_stall_blocked++;
      end
      qry_rsp_ready <= 1'b0;
      if (long_stall_left == 0) begin
        $display("planner: stall over, %0d queries accepted during it, query port blocked %0d cycles, %0d outstanding",
                 long_stall_accepted, long_stall_blocked, expected.size());
      end
    end else begin
      qry_rsp_ready <= !chance(stall_percent);
    end
  end

  // protocol assertions
  always @(posedge clk) begin : protocol
    // track reset episodes as the design samples them
    if (rst_n !== 1'b1) begin
      if (!sampled_low) begin
        first_low_cycle = cycle;
      end
      sampled_low = 1'b1;
      last_low_cycle = cycle;
    end else begin
      if (sampled_low) begin
        reset_acted = 1'b1;
      end
      sampled_low = 1'b0;
    end

    // no ready and no response in reset or while the bitmaps are written
    if (cycle - first_low_cycle >= RESET_GRACE_EDGES && cycle - last_low_cycle <= READY_HOLD_EDGES) begin
      assert (ray_ready === 1'b0)
        else fail($sformatf("ray_ready is %b at edge %0d after rst_n was first sampled low, %0d after it was last sampled low (%0d low)",
                            ray_ready, cycle - first_low_cycle, cycle - last_low_cycle, last_low_cycle - first_low_cycle + 1));
      assert (qry_req_ready === 1'b0)
        else fail($sformatf("qry_req_ready is %b at edge %0d after rst_n was first sampled low, %0d after it was last sampled low (%0d low)",
                            qry_req_ready, cycle - first_low_cycle, cycle - last_low_cycle, last_low_cycle - first_low_cycle + 1));
      assert (qry_rsp_valid === 1'b0)
        else fail($sformatf("qry_rsp_valid is %b at edge %0d after rst_n was first sampled low, %0d after it was last sampled low (%0d low)",
                            qry_rsp_valid, cycle - first_low_cycle, cycle - last_low_cycle, last_low_cycle - first_low_cycle + 1));
    end

    // accept nothing until the bitmaps are written, grace edges included
    if (rst_n === 1'b1 && cycle - last_low_cycle <= READY_HOLD_EDGES) begin
      assert (!(ray_valid === 1'b1 && ray_ready !== 1'b0))
        else fail($sformatf("ray packet accepted at edge %0d after rst_n was last sampled low, before the design came out of reset", cycle - last_low_cycle));
      assert (!(qry_req_valid === 1'b1 && qry_req_ready !== 1'b0))
        else fail($sformatf("query accepted at edge %0d after rst_n was last sampled low, before the design came out of reset", cycle - last_low_cycle));
    end

    // no unknown control output once reset has acted
    if (reset_acted) begin
      assert (!$isunknown({ray_ready, qry_req_ready, qry_rsp_valid, stat_idle, stat_map_full}))
        else fail($sformatf("unknown control output: ray_ready %b qry_req_ready %b qry_rsp_valid %b stat_idle %b stat_map_full %b",
                            ray_ready, qry_req_ready, qry_rsp_valid, stat_idle, stat_map_full));
      assert (!(qry_rsp_valid === 1'b1 && $isunknown(qry_rsp_data)))
        else fail($sformatf("unknown bits in qry_rsp_data %h", qry_rsp_data));
    end

    // hold a response until the planner takes it
    if (rst_n === 1'b1 && prev_rst_n === 1'b1 && prev_valid_rsp === 1'b1 && prev_ready_rsp === 1'b0) begin
      assert (qry_rsp_valid === 1'b1)
        else fail("qry_rsp_valid fell before the planner accepted the response");
      assert (qry_rsp_data === prev_data_rsp)
        else fail($sformatf("qry_rsp_data changed from %h to %h while waiting for qry_rsp_ready", prev_data_rsp, qry_rsp_data));
    end

    // hold the bench's own requests until accepted
    if (rst_n === 1'b1 && prev_rst_n === 1'b1 && prev_valid_ray === 1'b1 && prev_ready_ray === 1'b0) begin
      assert (ray_valid === 1'b1 && ray_data === prev_data_ray)
        else fail("bench dropped or changed ray_data before ray_ready");
    end
    if (rst_n === 1'b1 && prev_rst_n === 1'b1 && prev_valid_req === 1'b1 && prev_ready_req === 1'b0) begin
      assert (qry_req_valid === 1'b1 && qry_req_data === prev_data_req)
        else fail("bench dropped or changed qry_req_data before qry_req_ready");
    end

    prev_rst_n = rst_n;
    prev_valid_ray = ray_valid;
    prev_ready_ray = ray_ready;
    prev_data_ray = ray_data;
    prev_valid_req = qry_req_valid;
    prev_ready_req = qry_req_ready;
    prev_data_req = qry_req_data;
    prev_valid_rsp = qry_rsp_valid;
    prev_ready_rsp = qry_rsp_ready;
    prev_data_rsp = qry_rsp_data;
  end

  // Wait until every packet so far is accepted
  task automatic wait_rays_accepted();
    waiting_for = "ray packets to be accepted";
    while (ray_queue.size() > 0 || ray_pending || reset_left > 0 || reset_request > 0) begin
      @(negedge clk);
    end
  endtask

  // Wait for every packet and then for stat_idle
  task automatic wait_idle();
    wait_rays_accepted();
    waiting_for = "stat_idle";
    while (cycle < last_ray_cycle + IDLE_SETTLE_CYCLES || stat_idle !== 1'b1) begin
      @(negedge clk);
    end

    // close the throughput window after the last ray packet
    if (window_open && !window_closed && command_index > last_send_index) begin
      window_closed = 1'b1;
      window_end = cycle;
      window_end_time = $realtime;
    end
  endtask

  // Wait until every query is answered
  task automatic wait_responses();
    waiting_for = "query responses";
    while (query_queue.size() > 0 || query_pending || expected.size() > 0) begin
      @(negedge clk);
    end
  endtask

  // Queue every voxel of the next check block
  task automatic queue_check_block();
    query_t query;
    logic [63:0] line;
    int count;

    count = 0;
    do begin
      if (check_index >= CHECK_DEPTH) begin
        fail("check file ends inside a block");
      end
      line = checks[check_index];
      if ($isunknown(line) || line[33:21] !== '0) begin
        fail($sformatf("check entry %0d is malformed or missing: %h", check_index + 1, line));
      end
      query = '0;
      query.map_cell = line[20:0];
      query.observed = line[62];
      query.low = line[61:48];
      query.high = line[47:34];
      query.line = check_index + 1;
      if (!query.observed && (query.low != 0 || query.high != 0)) begin
        fail($sformatf("check entry %0d: unobserved voxel with bounds %0d to %0d", check_index + 1, query.low, query.high));
      end
      query_queue.push_back(query);
      check_index++;
      count++;
    end while (!line[63]);
    blocks_checked++;
    $display("check: block %0d, %0d voxels queued at cycle %0d", blocks_checked, count, cycle);
  endtask

  // Queue one status query
  task automatic queue_status(input logic [7:0] full_set, input logic [7:0] full_clear, input logic drops_zero,
                              input logic drops_saturated, input logic after_reset);
    query_t query;

    query = '0;
    query.status = 1'b1;
    query.after_reset = after_reset;
    query.full_set = full_set;
    query.full_clear = full_clear;
    query.drops_zero = drops_zero;
    query.drops_saturated = drops_saturated;
    query.line = command_index + 1;
    query_queue.push_back(query);
  endtask

  // Hold a timed burst to the first burst of its group
  task automatic check_burst(input int group, input int burst, input int cycles);
    if (timer_cycles[group] < 0) begin
      timer_cycles[group] = cycles;
      timer_first_burst[group] = burst;
      $display("timing: group %0d, burst %0d kept stat_idle low for %0d cycles", group, burst, cycles);
    end else if (cycles != timer_cycles[group]) begin
      fail($sformatf("timing: group %0d, burst %0d kept stat_idle low for %0d cycles, burst %0d of the same traffic in another slice for %0d",
                     group, burst, cycles, timer_first_burst[group], timer_cycles[group]));
    end else begin
      $display("timing: group %0d, burst %0d kept stat_idle low for %0d cycles, as burst %0d did",
               group, burst, cycles, timer_first_burst[group]);
    end
  endtask

  // Print the counters so far
  task automatic show_progress(input string what);
    $display("progress: %s at command %0d, cycle %0d: rays %0d accepted, queries %0d, responses %0d (voxels %0d, status %0d)",
             what, command_index + 1, cycle, rays_accepted, queries_accepted, responses_checked, voxels_checked, status_checked);
  endtask

  // Print the throughput figures
  task automatic show_figures();
    int window_cycles;
    int updates_per_kcycle;

    if (!window_closed) begin
      fail("throughput window never closed: no idle after the last ray packet");
    end
    window_cycles = window_end - window_start;
    if (window_cycles <= 0) begin
      fail("throughput window is empty");
    end
    $display("workload: %0d updates by the model in %0d cycles, from cycle %0d to %0d",
             mark_updates, window_cycles, window_start, window_end);
    updates_per_kcycle = int'((longint'(mark_updates) * 1000) / longint'(window_cycles));
    $display("FIGURE updates_per_kcycle %0d", updates_per_kcycle);
    $display("FIGURE descent_contexts %0d", contexts);
    $display("FIGURE cycles %0d", window_cycles);
    $display("FIGURE window_start_ns %0d", longint'(window_start_time));
    $display("FIGURE window_end_ns %0d", longint'(window_end_time));

    // Hold the throughput floor only at 8 contexts without ray gaps, where it was measured
    if (contexts != 8 || gap_percent != 0) begin
      $display("workload: throughput floor not checked, it holds for 8 contexts and no ray gaps (contexts %0d, gaps %0d%%)",
               contexts, gap_percent);
    end else if (updates_per_kcycle < updates_floor) begin
      fail($sformatf("throughput %0d updates per kcycle is below the floor of %0d", updates_per_kcycle, updates_floor));
    end else begin
      $display("workload: throughput %0d updates per kcycle meets the floor of %0d", updates_per_kcycle, updates_floor);
    end
  endtask

  // command sequencer
  initial begin : sequencer
    logic [131:0] command;
    logic [127:0] data;
    logic [3:0] op;
    int send_count;

    send_count = 0;

    // Start after the first rising edge, when every time-zero setting is done
    @(posedge clk);
    @(negedge clk);

    forever begin
      command = commands[command_index];
      op = command[131:128];
      data = command[127:0];
      if ($isunknown(command)) begin
        fail($sformatf("command line %0d is unknown", command_index + 1));
      end

      case (op)
        OP_SEND: begin
          waiting_for = "room in the ray queue";
          while (ray_queue.size() >= RAY_LOOKAHEAD || reset_left > 0 || reset_request > 0) begin
            @(negedge clk);
          end
          ray_queue.push_back('{mark: mark_armed, spacing: 8'(pace_cycles), line: command_index + 1, data: data});
          mark_armed = 1'b0;
          rays_sent++;
          send_count++;
          if (send_count % 5000 == 0) begin
            show_progress("sending");
          end
        end

        OP_CHECK: begin
          wait_idle();
          queue_check_block();
          wait_responses();
          show_progress("check block passed");
        end

        OP_CHECK_NOW: begin
          queue_check_block();
          show_progress("check block started without waiting");
        end

        OP_PACE: begin
          pace_cycles = int'(data[7:0]);
          show_progress($sformatf("ray packets at least %0d cycles apart", pace_cycles));
        end

        OP_TIMER_START: begin
          wait_idle();
          if (timer_running || timer_armed) begin
            fail("timed burst started inside another");
          end
          // Start on a fixed phase of four cycles after the reset release, so the crossbar
          // meets every burst with its arbitration in the same state
          while ((cycle - release_cycle) % TIMER_PHASES != 0) begin
            @(negedge clk);
          end
          timer_armed = 1'b1;
        end

        OP_TIMER_STOP: begin
          if (!timer_armed && !timer_running) begin
            fail("timed burst stopped without a start");
          end
          wait_idle();
          if (!timer_running) begin
            fail("timed burst has no ray packet");
          end
          timer_running = 1'b0;
          timer_bursts++;
          check_burst(int'(data[7:0]), int'(data[15:8]), timer_last_busy - timer_start + 1);
        end

        OP_MARK: begin
          if (mark_seen) begin
            fail("second MARK in one case");
          end
          mark_seen = 1'b1;
          mark_armed = 1'b1;
          mark_updates = data[31:0];
          show_progress($sformatf("mark, %0d model updates to come", mark_updates));
        end

        OP_STATUS: begin
          wait_idle();
          if (stat_map_full !== data[16]) begin
            fail($sformatf("stat_map_full is %b, expected %b", stat_map_full, data[16]));
          end
          queue_status(data[7:0], data[15:8], data[17], data[18], 1'b0);
          wait_responses();
          show_progress($sformatf("status passed (map full %b)", data[16]));
        end

        OP_RESET: begin
          if (data[7:0] == 0) begin
            fail("RESET with zero cycles");
          end
          wait_rays_accepted();
          reset_request = int'(data[7:0]);
          @(negedge clk);
          resets_done++;
          show_progress($sformatf("reset for %0d cycles in traffic", data[7:0]));

          // offer the next packet and a status query in the first cycle after reset
          if (commands[command_index + 1][131:128] === OP_SEND) begin
            command_index++;
            ray_queue.push_back('{mark: 1'b0, spacing: 8'(pace_cycles), line: command_index + 1, data: commands[command_index][127:0]});
            rays_sent++;
            after_reset_ray = 1'b1;
          end
          queue_status(8'h00, 8'hff, 1'b1, 1'b0, 1'b1);
          after_reset_watch = 1'b1;
          waiting_for = "the first transfers after reset";
          while (reset_left > 0 || after_reset_watch || after_reset_ray) begin
            @(negedge clk);
          end
        end

        OP_END: begin
          wait_idle();
          wait_responses();

          // see that no response follows the last one
          repeat (TRAILING_CYCLES) @(negedge clk);
          if (stat_idle !== 1'b1) begin
            fail("stat_idle fell after the end with no traffic");
          end
          if (long_stall_cycles > 0 && !long_stall_done) begin
            fail("the long planner stall never found enough queries waiting");
          end
          if (mark_seen) begin
            show_figures();
          end else if (test_name == "workload") begin
            fail("workload case has no MARK");
          end
          show_progress("end");
          $display("bench: %0d check blocks, %0d resets, most queries outstanding %0d, %0d lone queries watched, %0d timed bursts",
                   blocks_checked, resets_done, max_outstanding, lone_checked, timer_bursts);
          $display("BENCH PASS");
          $finish;
        end

        default: begin
          fail($sformatf("command line %0d has unknown op %0d", command_index + 1, op));
        end
      endcase
      command_index++;
    end
  end

endmodule

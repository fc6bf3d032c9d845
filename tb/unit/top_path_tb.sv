// End-to-end ray path test

module top_path_tb;
  import omu_pkg::*;
  import top_walk_pkg::*;

  logic          clk = 1'b0;
  logic          rst_n = 1'b1;
  logic          ray_valid = 1'b0;
  logic          ray_ready;
  logic [127:0]  ray_data = '0;
  logic          qry_req_valid = 1'b0;
  logic          qry_req_ready;
  logic [63:0]   qry_req_data = '0;
  logic          qry_rsp_valid;
  logic          qry_rsp_ready = 1'b1;
  logic [63:0]   qry_rsp_data;
  logic          stat_idle;
  logic          stat_map_full;
  logic [15:0]   scan_out;

  // configuration the reference holds
  int hit_increment;
  int miss_increment;
  int clamp_maximum;
  int clamp_minimum;
  int map_origin[3];

  // voxel bounds after the last marker, and counts since it
  typedef struct {
    int low;
    int high;
  } bounds_t;

  typedef struct {
    int hits;
    int misses;
  } counts_t;

  bounds_t known[int];
  counts_t segment[int];

  // queries in flight
  typedef struct {
    bit          status;
    logic [20:0] voxel;
    logic [13:0] tag;
  } query_t;

  query_t queries[$];
  int errors = 0;
  int voxels_checked = 0;
  int updates_emitted = 0;
  int tag_counter = 0;
  longint cycle = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  omu_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ray_valid      (ray_valid),
    .ray_ready      (ray_ready),
    .ray_data       (ray_data),
    .qry_req_valid  (qry_req_valid),
    .qry_req_ready  (qry_req_ready),
    .qry_req_data   (qry_req_data),
    .qry_rsp_valid  (qry_rsp_valid),
    .qry_rsp_ready  (qry_rsp_ready),
    .qry_rsp_data   (qry_rsp_data),
    .stat_idle      (stat_idle),
    .stat_map_full  (stat_map_full),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // count traverser updates
  always @(posedge clk) begin
    for (int k = 0; k < TRAVERSERS; k++) begin
      if (dut.update_valid[k] && dut.update_grant[k]) begin
        updates_emitted++;
      end
    end
  end

  function automatic int clamp(int value);
    if (value > clamp_maximum) begin
      return clamp_maximum;
    end
    if (value < clamp_minimum) begin
      return clamp_minimum;
    end
    return value;
  endfunction

  function automatic int apply_counts(int value, int first_count, int first_increment, int second_count, int second_increment);
    for (int n = 0; n < first_count; n++) begin
      value = clamp(value + first_increment);
    end
    for (int n = 0; n < second_count; n++) begin
      value = clamp(value + second_increment);
    end
    return value;
  endfunction

  // fold the counts since the last marker into the bounds
  function automatic void close_segment();
    foreach (segment[voxel]) begin
      bounds_t bounds;
      int candidates[4];
      if (known.exists(voxel)) begin
        bounds = known[voxel];
      end else begin
        bounds.low = 0;
        bounds.high = 0;
      end
      candidates[0] = apply_counts(bounds.low, segment[voxel].hits, hit_increment, segment[voxel].misses, miss_increment);
      candidates[1] = apply_counts(bounds.low, segment[voxel].misses, miss_increment, segment[voxel].hits, hit_increment);
      candidates[2] = apply_counts(bounds.high, segment[voxel].hits, hit_increment, segment[voxel].misses, miss_increment);
      candidates[3] = apply_counts(bounds.high, segment[voxel].misses, miss_increment, segment[voxel].hits, hit_increment);
      bounds.low = candidates[0];
      bounds.high = candidates[0];
      for (int n = 1; n < 4; n++) begin
        if (candidates[n] < bounds.low) begin
          bounds.low = candidates[n];
        end
        if (candidates[n] > bounds.high) begin
          bounds.high = candidates[n];
        end
      end
      known[voxel] = bounds;
    end
    segment.delete();
  endfunction

  task automatic send_packet(input logic [127:0] packet);
    ray_data = packet;
    ray_valid = 1'b1;
    do begin
      @(posedge clk);
    end while (!ray_ready);
    #1;
    ray_valid = 1'b0;
  endtask

  // send a ray between two map positions and record its updates
  task automatic send_ray(input longint start_position[3], input longint end_position[3], input bit range_flag);
    update_t updates[$];
    bit discarded;
    logic [127:0] packet;
    longint world;
    walk(start_position, end_position, range_flag, updates, discarded);
    packet = '0;
    packet[127:126] = PACKET_RAY;
    packet[125] = range_flag;
    for (int a = 0; a < 3; a++) begin
      world = start_position[a] + 256 * longint'(map_origin[a]);
      packet[119 - 20 * a -: 20] = 20'(world);
      world = end_position[a] + 256 * longint'(map_origin[a]);
      packet[59 - 20 * a -: 20] = 20'(world);
    end
    foreach (updates[n]) begin
      int voxel;
      voxel = int'(updates[n].voxel);
      if (!segment.exists(voxel)) begin
        segment[voxel].hits = 0;
        segment[voxel].misses = 0;
      end
      if (updates[n].hit) begin
        segment[voxel].hits++;
      end else begin
        segment[voxel].misses++;
      end
    end
    send_packet(packet);
  endtask

  task automatic send_frame_end();
    logic [127:0] packet;
    packet = '0;
    packet[127:126] = PACKET_FRAME_END;
    close_segment();
    send_packet(packet);
  endtask

  task automatic send_config(input int hit, input int miss, input int maximum, input int minimum, input int origin[3]);
    logic [127:0] packet;
    bit moved;
    packet = '0;
    packet[127:126] = PACKET_CONFIG;
    packet[125:112] = 14'(hit);
    packet[111:98] = 14'(miss);
    packet[97:84] = 14'(maximum);
    packet[83:70] = 14'(minimum);
    packet[69:58] = 12'(origin[0]);
    packet[57:46] = 12'(origin[1]);
    packet[45:34] = 12'(origin[2]);
    close_segment();
    moved = (origin[0] != map_origin[0]) || (origin[1] != map_origin[1]) || (origin[2] != map_origin[2]);
    hit_increment = hit;
    miss_increment = miss;
    clamp_maximum = maximum;
    clamp_minimum = minimum;
    for (int a = 0; a < 3; a++) begin
      map_origin[a] = origin[a];
    end
    if (moved) begin
      known.delete();
    end
    send_packet(packet);
  endtask

  // send a frame of short rays from a sensor at the corner common to all eight slices, or at the map's west edge
  task automatic send_frame(input int rays, input bit at_edge);
    longint sensor[3];
    longint start_position[3];
    longint end_position[3];
    for (int a = 0; a < 3; a++) begin
      sensor[a] = longint'($urandom_range(29 * 256, 35 * 256));
    end
    if (at_edge) begin
      sensor[0] = longint'($urandom_range(0, 511)) - 128;
    end
    for (int n = 0; n < rays; n++) begin
      int shape;
      shape = $urandom_range(0, 19);
      for (int a = 0; a < 3; a++) begin
        start_position[a] = sensor[a] + longint'($urandom_range(0, 255)) - 128;
        case (shape)
          0: end_position[a] = start_position[a] + ((a == n % 3) ? 65536 + longint'($urandom_range(0, 255)) : 300);
          1: end_position[a] = start_position[a];
          2: end_position[a] = (a == n % 3) ? start_position[a] + longint'($urandom_range(0, 6000)) - 3000 : start_position[a];
          3: end_position[a] = (sensor[a] & ~longint'(255)) + longint'($urandom_range(0, 16)) * 256 - 2048;
          default: end_position[a] = start_position[a] + longint'($urandom_range(0, 6000)) - 3000;
        endcase
      end
      send_ray(start_position, end_position, shape == 5);
    end
  endtask

  // send queries without waiting for responses
  task automatic send_query(input bit status, input logic [20:0] voxel);
    query_t query;
    query.status = status;
    query.voxel = voxel;
    query.tag = 14'(tag_counter);
    tag_counter++;
    queries.push_back(query);
    qry_req_data = {1'b0, status, query.tag, 27'd0, voxel};
    qry_req_valid = 1'b1;
    do begin
      @(posedge clk);
    end while (!qry_req_ready);
    #1;
    qry_req_valid = 1'b0;
  endtask

  // check each response against the bounds
  always @(posedge clk) begin
    if (rst_n && qry_rsp_valid && qry_rsp_ready) begin
      if (queries.size() == 0) begin
        $error("response with no query");
        errors++;
      end else begin
        query_t query;
        query = queries.pop_front();
        if (qry_rsp_data[61:48] != query.tag || qry_rsp_data[62] != query.status) begin
          $error("response tag %0d status %0d, expected %0d %0d", qry_rsp_data[61:48], qry_rsp_data[62], query.tag, query.status);
          errors++;
        end else if (query.status) begin
          if (qry_rsp_data[47:0] != 48'd0) begin
            $error("status response %h", qry_rsp_data[47:0]);
            errors++;
          end
        end else begin
          int voxel;
          int value;
          voxel = int'(query.voxel);
          value = int'($signed(qry_rsp_data[45:32]));
          if (qry_rsp_data[20:0] != query.voxel) begin
            $error("response cell %h, expected %h", qry_rsp_data[20:0], query.voxel);
            errors++;
          end
          if (!known.exists(voxel)) begin
            if (qry_rsp_data[47:32] != 16'h0000) begin
              $error("voxel %h: entry %h, expected unknown", query.voxel, qry_rsp_data[47:32]);
              errors++;
            end
          end else if (qry_rsp_data[47:46] != 2'b01 || value < known[voxel].low || value > known[voxel].high) begin
            $error("voxel %h: entry %h, expected observed in %0d..%0d", query.voxel, qry_rsp_data[47:32], known[voxel].low, known[voxel].high);
            errors++;
          end
          voxels_checked++;
        end
      end
    end
  end

  // wait for idle, then read back every known voxel and a few others
  task automatic check_map();
    int count;
    wait (stat_idle);
    count = 0;
    foreach (known[voxel]) begin
      send_query(1'b0, 21'(voxel));
      count++;
    end
    for (int n = 0; n < 50; n++) begin
      send_query(1'b0, 21'($urandom_range(0, 2097151)));
    end
    send_query(1'b1, 21'd0);
    wait (queries.size() == 0);
    $display("top_path_tb: cycle %0d, %0d voxels known, %0d checked so far, %0d errors", cycle, count, voxels_checked, errors);
  endtask

  initial begin
    int frames;
    int rays;
    int origin[3];
    longint window_start;
    int window_updates;
    if (!$value$plusargs("frames=%d", frames)) begin
      frames = 6;
    end
    if (!$value$plusargs("rays=%d", rays)) begin
      rays = 60;
    end
    fork
      begin
        repeat (2000000) @(posedge clk);
        $error("watchdog expired");
        $fatal(1);
      end
    join_none
    hit_increment = DEFAULT_HIT;
    miss_increment = DEFAULT_MISS;
    clamp_maximum = DEFAULT_CLAMP_MAX;
    clamp_minimum = DEFAULT_CLAMP_MIN;
    for (int a = 0; a < 3; a++) begin
      map_origin[a] = 0;
    end

    // reset
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    wait (ray_ready);
    @(posedge clk);
    #1;

    // frames with the default configuration
    window_start = cycle;
    window_updates = updates_emitted;
    for (int f = 0; f < frames; f++) begin
      send_frame(rays, f == 3);
      send_frame_end();
    end
    wait (stat_idle);
    $display("top_path_tb: %0d traverser updates in %0d cycles, %0d per kilocycle", updates_emitted - window_updates, cycle - window_start, (updates_emitted - window_updates) * 1000 / (cycle - window_start));
    check_map();

    // a configuration change in the middle of a frame
    send_frame(rays / 2, 1'b0);
    origin = '{0, 0, 0};
    send_config(300, -150, 1200, -900, origin);
    send_frame(rays / 2, 1'b0);
    send_frame_end();
    check_map();

    // a new map origin clears the map
    send_frame(rays / 2, 1'b0);
    origin = '{-3, 5, 2};
    send_config(218, -102, 896, -512, origin);
    send_frame(rays, 1'b0);
    send_frame_end();
    check_map();

    // reset in mid-frame, then a ray in the first cycle after reset
    fork
      begin
        send_frame(rays * 4, 1'b0);
      end
      begin
        repeat (300) @(posedge clk);
        #1;
      end
    join_any
    disable fork;
    $display("top_path_tb: reset in mid-frame at cycle %0d", cycle);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    known.delete();
    segment.delete();
    hit_increment = DEFAULT_HIT;
    miss_increment = DEFAULT_MISS;
    clamp_maximum = DEFAULT_CLAMP_MAX;
    clamp_minimum = DEFAULT_CLAMP_MIN;
    for (int a = 0; a < 3; a++) begin
      map_origin[a] = 0;
    end
    if (ray_ready || qry_req_ready || stat_idle) begin
      $error("ready or idle high in the first cycle after reset");
      errors++;
    end
    send_frame(rays / 2, 1'b1);
    if (dut.slice_ready != '1) begin
      $error("a ray was accepted before every slice was ready");
      errors++;
    end
    send_frame_end();
    check_map();

    // stat_map_full stays low without drops
    if (stat_map_full) begin
      $error("stat_map_full set with no drop");
      errors++;
    end

    if (errors == 0) begin
      $display("top_path_tb: PASS, %0d voxels checked", voxels_checked);
    end else begin
      $display("top_path_tb: FAIL with %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule

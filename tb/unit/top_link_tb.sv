// Link latency, query admission and response store test

module top_link_tb;
  import omu_pkg::*;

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

  longint cycle = 0;
  int errors = 0;

  // expected responses in request order
  logic [63:0] expected[$];

  // lane timestamps per slice
  longint crossbar_time[SLICES][$];
  longint pin_time[SLICES][$];
  longint slice_response_time[SLICES][$];
  longint merge_response_time[SLICES][$];
  longint round_trip_min = 1000;
  longint round_trip_max = 0;
  int request_latency[SLICES];
  int response_latency[SLICES];
  int reset_latency[SLICES];
  int responses_seen = 0;
  int admitted_while_stalled = 0;
  bit stalled = 1'b0;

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

  // record lanes at the crossbar output register and at the slice pins
  always @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (dut.crossbar_lane0[s][31:30] != LANE_NONE) begin
        crossbar_time[s].push_back(cycle);
      end
      if (dut.slice_lane0[s][31:30] != LANE_NONE) begin
        pin_time[s].push_back(cycle);
      end
      if (dut.slice_valid[s]) begin
        slice_response_time[s].push_back(cycle);
      end
      if (dut.u_rsp_merge.input_valid[s]) begin
        merge_response_time[s].push_back(cycle);
      end
    end
  end

  // record transfers at the ports
  longint last_accept = 0;
  longint last_response = 0;
  longint last_reset_cycle = 0;

  always @(posedge clk) begin
    if (rst_n && qry_req_valid && qry_req_ready) begin
      last_accept <= cycle;
    end
    if (rst_n && qry_rsp_valid && qry_rsp_ready) begin
      last_response <= cycle;
    end
  end

  // no output is unknown once the first reset has acted
  bit outputs_checked = 1'b0;

  always @(posedge clk) begin
    if (outputs_checked && $isunknown({ray_ready, qry_req_ready, qry_rsp_valid, qry_rsp_data, stat_idle, stat_map_full})) begin
      $error("an output is unknown after reset: ready %b %b response %b idle %b full %b data %h", ray_ready, qry_req_ready, qry_rsp_valid, stat_idle, stat_map_full, qry_rsp_data);
      errors++;
    end
  end

  // count admissions while the planner stalls
  always @(posedge clk) begin
    if (stalled && dut.admit) begin
      admitted_while_stalled++;
    end
  end

  // no two queries of one slice on one cycle parity within 16 cycles
  longint last_query[SLICES][2];

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      last_query[s][0] = -100;
      last_query[s][1] = -100;
    end
  end

  always @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (dut.crossbar_lane0[s][31:30] == LANE_QUERY) begin
        if (cycle - last_query[s][cycle % 2] < 16) begin
          $error("slice %0d: queries %0d cycles apart on one parity", s, cycle - last_query[s][cycle % 2]);
          errors++;
        end
        last_query[s][cycle % 2] = cycle;
      end
      if (dut.crossbar_lane1[s][31:30] == LANE_QUERY) begin
        $error("slice %0d: query on lane 1", s);
        errors++;
      end
    end
  end

  // check responses in request order
  always @(posedge clk) begin
    if (rst_n && qry_rsp_valid && qry_rsp_ready) begin
      if (expected.size() == 0) begin
        $error("response %h with none expected", qry_rsp_data);
        errors++;
      end else begin
        logic [63:0] want;
        want = expected.pop_front();
        if (qry_rsp_data !== want) begin
          $error("response %h, expected %h", qry_rsp_data, want);
          errors++;
        end
        responses_seen++;
      end
    end
  end


  // Reset hold. Each word of a response link is followed from the slice output register through
  // the two stations to the merge input register, and marked stale when the slice loaded it while a
  // reset was on its way to that slice: sampled at the pin, or low at the west register, at the first
  // station or at the slice pin. A word loaded under the slice's own reset is clear. The top must
  // never take a stale word, which it does at every edge where its own reset is low. By count, a
  // reset sampled at edge 0 reaches the slice pins at edge 2, the slice's output register is cleared
  // at edge 4 and its last stale word leaves the merge input register at edge 7, while the top's
  // reset, held for 12 cycles after the last low sample, ends at edge 14 at the earliest. The
  // check runs for resets started at every cycle of the traffic below and for resets in a row.
  localparam int WORD_BITS = 22;

  logic [SLICES-1:0]                  fresh_output = '0;
  logic [SLICES-1:0]                  fresh_link [LINK_LATENCY-1];
  logic [SLICES-1:0][WORD_BITS-1:0]   word_link [LINK_LATENCY-1];
  bit                                 hold_checks_on = 1'b0;
  int                                 stale_taken = 0;
  int                                 fresh_taken = 0;

  initial begin
    for (int k = 0; k < LINK_LATENCY - 1; k++) begin
      fresh_link[k] = '0;
      word_link[k] = '0;
    end
  end

  // the slices' own reset at their output registers
  function automatic logic [SLICES-1:0] output_reset();
    return {dut.u_slice_7.u_out.reset, dut.u_slice_6.u_out.reset, dut.u_slice_5.u_out.reset, dut.u_slice_4.u_out.reset,
            dut.u_slice_3.u_out.reset, dut.u_slice_2.u_out.reset, dut.u_slice_1.u_out.reset, dut.u_slice_0.u_out.reset};
  endfunction

  function automatic logic [WORD_BITS-1:0] pin_word(int s);
    return {dut.slice_valid[s], dut.slice_data[s], dut.slice_credit[s], dut.slice_ready[s], dut.slice_idle[s], dut.slice_map_full[s]};
  endfunction

  function automatic logic [WORD_BITS-1:0] merge_word(int s);
    return {dut.u_rsp_merge.input_valid[s], dut.u_rsp_merge.input_data[s], dut.u_rsp_merge.input_credit[s],
            dut.u_rsp_merge.input_ready[s], dut.u_rsp_merge.input_idle[s], dut.u_rsp_merge.input_map_full[s]};
  endfunction

  always @(posedge clk) begin
    logic [SLICES-1:0] clearing;
    logic [SLICES-1:0] on_its_way;
    if (dut.reset === 1'b1) begin
      hold_checks_on = 1'b1;
    end
    clearing = output_reset();
    for (int s = 0; s < SLICES; s++) begin
      on_its_way[s] = !rst_n || !dut.west_rst_n || !dut.first_rst_n[s] || !dut.slice_rst_n[s];
    end

    // check the words that the merge holds at this edge
    for (int s = 0; s < SLICES && hold_checks_on; s++) begin
      if (merge_word(s) !== word_link[LINK_LATENCY - 2][s]) begin
        $error("slice %0d: merge input %h, but the link model holds %h", s, merge_word(s), word_link[LINK_LATENCY - 2][s]);
        errors++;
      end
      if (dut.reset === 1'b0) begin
        if (!fresh_link[LINK_LATENCY - 2][s]) begin
          $error("slice %0d: the top takes a response word sent before the slice's reset, %0d cycles after the reset pin", s, cycle - last_reset_cycle);
          stale_taken++;
          errors++;
        end else begin
          fresh_taken++;
        end
      end
    end

    // move the words one register on
    for (int k = LINK_LATENCY - 2; k > 0; k--) begin
      fresh_link[k] = fresh_link[k - 1];
      word_link[k] = word_link[k - 1];
    end
    fresh_link[0] = fresh_output;
    for (int s = 0; s < SLICES; s++) begin
      word_link[0][s] = pin_word(s);
      if (clearing[s]) begin
        fresh_output[s] = 1'b1;
      end else if (on_its_way[s]) begin
        fresh_output[s] = 1'b0;
      end
    end
  end

  // voxel cell in slice s
  function automatic logic [20:0] slice_cell(int s, int salt);
    logic [6:0] x;
    logic [6:0] y;
    logic [6:0] z;
    x = 7'(salt * 5);
    y = 7'(salt * 11 + 3);
    z = 7'(salt * 7 + 1);
    x[5] = s[0];
    y[5] = s[1];
    z[5] = s[2];
    return {z, y, x};
  endfunction

  // send one query and expect its response
  task automatic send_query(input bit status, input logic [13:0] tag, input logic [20:0] voxel);
    qry_req_data = {1'b0, status, tag, 27'd0, voxel};
    qry_req_valid = 1'b1;
    do begin
      @(posedge clk);
    end while (!qry_req_ready);
    #1;
    qry_req_valid = 1'b0;
    if (status) begin
      expected.push_back({2'b01, tag, 48'd0});
    end else begin
      expected.push_back({2'b00, tag, 16'h0000, 11'd0, voxel});
    end
  endtask

  // measure each slice's link latency with one query
  task automatic measure_links();
    for (int s = 0; s < SLICES; s++) begin
      crossbar_time[s] = {};
      pin_time[s] = {};
      slice_response_time[s] = {};
      merge_response_time[s] = {};
    end
    for (int s = 0; s < SLICES; s++) begin
      longint accepted;
      longint answered;
      send_query(1'b0, 14'(100 + s), slice_cell(s, s));
      wait (expected.size() == 0);
      @(posedge clk);
      #1;
      accepted = last_accept;
      answered = last_response;
      if (answered - accepted < round_trip_min) begin
        round_trip_min = answered - accepted;
      end
      if (answered - accepted > round_trip_max) begin
        round_trip_max = answered - accepted;
      end
      if (crossbar_time[s].size() != 1 || pin_time[s].size() != 1 || slice_response_time[s].size() != 1 || merge_response_time[s].size() != 1) begin
        $error("slice %0d: expected one lane and one response, saw %0d %0d %0d %0d", s, crossbar_time[s].size(), pin_time[s].size(), slice_response_time[s].size(), merge_response_time[s].size());
        errors++;
      end else begin
        request_latency[s] = int'(pin_time[s][0] - crossbar_time[s][0]) + 2;
        response_latency[s] = int'(merge_response_time[s][0] - slice_response_time[s][0]) + 1;
        $display("top_link_tb: slice %0d request link %0d cycles, slice answer %0d cycles after its input register, response link %0d cycles, round trip %0d cycles", s, request_latency[s], int'(slice_response_time[s][0] - pin_time[s][0]) - 1, response_latency[s], int'(answered - accepted));
        if (request_latency[s] != LINK_LATENCY) begin
          $error("slice %0d: request link %0d cycles", s, request_latency[s]);
          errors++;
        end
        if (response_latency[s] != LINK_LATENCY) begin
          $error("slice %0d: response link %0d cycles", s, response_latency[s]);
          errors++;
        end
        if (slice_response_time[s][0] - pin_time[s][0] - 1 != SLICE_QUERY_LATENCY) begin
          $error("slice %0d: answered %0d cycles after its input register", s, slice_response_time[s][0] - pin_time[s][0] - 1);
          errors++;
        end
      end
    end
  endtask

  // reset pulse: check ready drops at once and the staged reset reaches every slice together
  task automatic reset_pulse(input int length);
    int seen[SLICES];
    rst_n = 1'b0;
    last_reset_cycle = cycle;
    @(posedge clk);
    #1;
    for (int s = 0; s < SLICES; s++) begin
      seen[s] = -1;
    end
    if (ray_ready || qry_req_ready || qry_rsp_valid) begin
      $error("ready or response valid high in the first cycle of reset");
      errors++;
    end
    for (int n = 0; n < length + 4; n++) begin
      if (n == length - 1) begin
        rst_n = 1'b1;
      end
      for (int s = 0; s < SLICES; s++) begin
        if (seen[s] < 0 && !dut.slice_rst_n[s]) begin
          seen[s] = n;
        end
      end
      if (ray_ready || qry_req_ready || qry_rsp_valid) begin
        $error("ready or response valid high %0d cycles into a reset of %0d cycles", n + 1, length);
        errors++;
      end
      @(posedge clk);
      #1;
    end
    for (int s = 0; s < SLICES; s++) begin
      reset_latency[s] = seen[s] + 1;
      if (seen[s] != seen[0]) begin
        $error("slice %0d: staged reset %0d cycles, slice 0 %0d", s, seen[s], seen[0]);
        errors++;
      end
    end
    $display("top_link_tb: staged reset reaches every slice pin %0d cycles after the reset pin is sampled", seen[0] + 1);
    if (seen[0] + 1 != 3) begin
      $error("staged reset takes %0d stages, the request link 3", seen[0] + 1);
      errors++;
    end
  endtask

  // ray packet between two random map cells, in world units with the default origin
  function automatic logic [127:0] random_ray();
    logic [127:0] packet;
    packet = '0;
    packet[127:126] = PACKET_RAY;
    for (int a = 0; a < 3; a++) begin
      packet[119 - 20 * a -: 20] = 20'($urandom_range(0, 127) * 256 + 128);
      packet[59 - 20 * a -: 20] = 20'($urandom_range(0, 127) * 256 + 128);
    end
    return packet;
  endfunction

  // keep rays and queries coming until stopped
  task automatic send_traffic();
    fork
      forever begin
        ray_data = random_ray();
        ray_valid = 1'b1;
        do begin
          @(posedge clk);
        end while (!ray_ready);
        #1;
        ray_valid = 1'b0;
      end
      forever begin
        send_query($urandom_range(0, 5) == 0, 14'($urandom_range(0, 16383)), slice_cell($urandom_range(0, SLICES - 1), $urandom_range(0, 127)));
        repeat ($urandom_range(0, 3)) @(posedge clk);
        #1;
      end
    join
  endtask

  // wait for idle with every credit back
  task automatic wait_idle(input int phase);
    int waited;
    waited = 0;
    while (!stat_idle && waited < 4000) begin
      @(posedge clk);
      #1;
      waited++;
    end
    if (!stat_idle || !dut.credits_full) begin
      $error("phase %0d: no idle with every credit back after the reset, idle %b credits full %b", phase, stat_idle, dut.credits_full);
      errors++;
    end
  endtask

  // wait for ready, checking it rises only after every slice is ready
  task automatic wait_ready();
    while (!(ray_ready && qry_req_ready)) begin
      @(posedge clk);
      #1;
      if ((ray_ready || qry_req_ready) && (dut.slice_ready != '1)) begin
        $error("ready high before every slice is ready");
        errors++;
      end
    end
  endtask

  initial begin
    fork
      begin
        repeat (200000) @(posedge clk);
        $error("watchdog expired");
        $fatal(1);
      end
    join_none

    // reset and first measurement
    repeat (3) @(posedge clk);
    #1;
    reset_pulse(5);
    outputs_checked = 1'b1;
    wait_ready();
    $display("top_link_tb: ready at cycle %0d", cycle);
    measure_links();

    // back-to-back queries to one slice and to all slices
    $display("top_link_tb: back-to-back queries");
    for (int n = 0; n < 40; n++) begin
      send_query(1'b0, 14'(1000 + n), slice_cell(3, n));
    end
    for (int n = 0; n < 40; n++) begin
      send_query(n % 9 == 0, 14'(2000 + n), slice_cell(n % SLICES, n));
    end
    wait (expected.size() == 0);
    repeat (4) @(posedge clk);
    #1;

    // planner stalls for 500 cycles while queries keep coming
    $display("top_link_tb: response port held for 500 cycles");
    stalled = 1'b1;
    qry_rsp_ready = 1'b0;
    fork
      begin
        for (int n = 0; n < 48; n++) begin
          send_query(n % 7 == 0, 14'(3000 + n), slice_cell(n % SLICES, n + 7));
        end
      end
      begin
        repeat (500) @(posedge clk);
        #1;
        if (admitted_while_stalled != QUERY_CREDITS) begin
          $error("%0d queries admitted while the planner stalled, expected %0d", admitted_while_stalled, QUERY_CREDITS);
          errors++;
        end
        $display("top_link_tb: %0d queries admitted while stalled", admitted_while_stalled);
        stalled = 1'b0;
        while (expected.size() != 0) begin
          qry_rsp_ready = ($urandom_range(0, 2) != 0);
          @(posedge clk);
          #1;
        end
        qry_rsp_ready = 1'b1;
      end
    join
    wait (expected.size() == 0);

    // reset in mid-traffic and a query in the first cycle after
    $display("top_link_tb: reset with queries in flight");
    fork
      begin
        for (int n = 0; n < 10; n++) begin
          send_query(1'b0, 14'(4000 + n), slice_cell(n % SLICES, n));
        end
      end
      begin
        repeat (12) @(posedge clk);
        #1;
      end
    join_any
    disable fork;
    qry_req_valid = 1'b0;
    expected = {};
    reset_pulse(1);
    wait_ready();
    reset_pulse(3);
    qry_req_valid = 1'b1;
    qry_req_data = {1'b0, 1'b0, 14'd5000, 27'd0, slice_cell(5, 1)};
    wait_ready();
    @(posedge clk);
    #1;
    qry_req_valid = 1'b0;
    expected.push_back({2'b00, 14'd5000, 16'h0000, 11'd0, slice_cell(5, 1)});
    wait (expected.size() == 0);

    // resets at every cycle phase of the traffic, some in a row
    $display("top_link_tb: resets at every phase of ray and query traffic");
    for (int phase = 0; phase < 48; phase++) begin
      fork
        begin
          fork
            send_traffic();
          join_none
          repeat (60 + phase) @(posedge clk);
          #1;
          disable fork;
        end
      join
      ray_valid = 1'b0;
      qry_req_valid = 1'b0;
      expected = {};
      reset_pulse(1 + phase % 4);
      if (phase % 3 == 0) begin
        repeat (phase % 16) @(posedge clk);
        #1;
        reset_pulse(1 + phase % 2);
      end
      wait_ready();
      wait_idle(phase);
    end
    $display("top_link_tb: %0d response words taken after a reset, %0d of them stale", fresh_taken + stale_taken, stale_taken);
    if (fresh_taken == 0) begin
      $error("the reset hold check never saw a word taken");
      errors++;
    end
    measure_links();

    repeat (20) @(posedge clk);
    if (expected.size() != 0) begin
      $error("%0d responses missing", expected.size());
      errors++;
    end
    $display("top_link_tb: %0d responses checked, round trip %0d to %0d cycles from the request transfer to the response transfer", responses_seen, round_trip_min, round_trip_max);
    if (errors == 0) begin
      $display("top_link_tb: PASS");
    end else begin
      $display("top_link_tb: FAIL with %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule

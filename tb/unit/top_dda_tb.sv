// Ray setup and traverser test

module top_dda_tb;
  import omu_pkg::*;
  import top_walk_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;
  longint cycle = 0;

  // setup inputs
  logic                ray_valid = 1'b0;
  logic                ray_ready;
  logic                ray_max_range = 1'b0;
  logic signed [19:0]  ray_origin [3];
  logic signed [19:0]  ray_end [3];
  logic signed [11:0]  map_origin [3];

  // setup to traversers
  logic [TRAVERSERS-1:0]  traverser_free;
  logic [TRAVERSERS-1:0]  traverser_load;
  logic [TRAVERSERS-1:0]  traverser_idle;
  logic signed [17:0]     diff_xy;
  logic signed [17:0]     diff_xz;
  logic signed [17:0]     diff_yz;
  logic [15:0]            magnitude_x;
  logic [15:0]            magnitude_y;
  logic [15:0]            magnitude_z;
  logic signed [9:0]      cell_x;
  logic signed [9:0]      cell_y;
  logic signed [9:0]      cell_z;
  logic [2:0]             step_on;
  logic [2:0]             step_down;
  logic [8:0]             count_x;
  logic [8:0]             count_y;
  logic [8:0]             count_z;
  logic                   max_range;
  logic                   setup_empty;

  // traverser outputs
  logic [TRAVERSERS-1:0]        update_valid;
  logic [TRAVERSERS-1:0][20:0]  update_cell;
  logic [TRAVERSERS-1:0]        update_hit;
  logic [TRAVERSERS-1:0]        update_grant;

  typedef struct {
    int        number;
    bit        loads;
    update_t   updates[$];
  } ray_t;

  ray_t sent_rays[$];
  ray_t loaded_rays[TRAVERSERS][$];
  ray_t active_rays[TRAVERSERS];
  logic active_known[TRAVERSERS];

  int errors = 0;
  int rays_sent = 0;
  int rays_discarded = 0;
  int updates_checked = 0;
  int stall_percent = 30;
  int max_cells_seen = 0;

  // vectors from the reference model
  bit vector_mode = 1'b0;
  logic [163:0] vector_rays [0:19999];
  logic [31:0] vector_updates [0:2097151];
  int vector_position = 0;
  int model_mismatches = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  omu_ray_setup u_setup (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .ray_valid       (ray_valid),
    .ray_ready       (ray_ready),
    .ray_max_range   (ray_max_range),
    .ray_origin_x    (ray_origin[0]),
    .ray_origin_y    (ray_origin[1]),
    .ray_origin_z    (ray_origin[2]),
    .ray_end_x       (ray_end[0]),
    .ray_end_y       (ray_end[1]),
    .ray_end_z       (ray_end[2]),
    .map_origin_x    (map_origin[0]),
    .map_origin_y    (map_origin[1]),
    .map_origin_z    (map_origin[2]),
    .traverser_free  (traverser_free),
    .traverser_load  (traverser_load),
    .out_diff_xy     (diff_xy),
    .out_diff_xz     (diff_xz),
    .out_diff_yz     (diff_yz),
    .out_magnitude_x     (magnitude_x),
    .out_magnitude_y     (magnitude_y),
    .out_magnitude_z     (magnitude_z),
    .out_cell_x      (cell_x),
    .out_cell_y      (cell_y),
    .out_cell_z      (cell_z),
    .out_step_on     (step_on),
    .out_step_down   (step_down),
    .out_count_x     (count_x),
    .out_count_y     (count_y),
    .out_count_z     (count_z),
    .out_max_range   (max_range),
    .empty           (setup_empty)
  );

  for (genvar k = 0; k < TRAVERSERS; k++) begin : g_dda
    omu_dda u_dda (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (1'b0),
      .load_valid      (traverser_load[k]),
      .load_diff_xy    (diff_xy),
      .load_diff_xz    (diff_xz),
      .load_diff_yz    (diff_yz),
      .load_magnitude_x    (magnitude_x),
      .load_magnitude_y    (magnitude_y),
      .load_magnitude_z    (magnitude_z),
      .load_cell_x     (cell_x),
      .load_cell_y     (cell_y),
      .load_cell_z     (cell_z),
      .load_step_on    (step_on),
      .load_step_down  (step_down),
      .load_count_x    (count_x),
      .load_count_y    (count_y),
      .load_count_z    (count_z),
      .load_max_range  (max_range),
      .pending_free    (traverser_free[k]),
      .idle            (traverser_idle[k]),
      .update_valid    (update_valid[k]),
      .update_cell     (update_cell[k]),
      .update_hit      (update_hit[k]),
      .update_grant    (update_grant[k])
    );
  end

  // every copy of a traverser's load select equals !active || finish
  for (genvar k = 0; k < TRAVERSERS; k++) begin : g_select_check
    always @(posedge clk) begin
      if (!reset && (g_dda[k].u_dda.load_select !== {4{!g_dda[k].u_dda.active || g_dda[k].u_dda.finish}})) begin
        $error("traverser %0d: load select %b, but active %b finish %b", k, g_dda[k].u_dda.load_select, g_dda[k].u_dda.active, g_dda[k].u_dda.finish);
        errors++;
      end
    end
  end

  // pick a map position for one axis
  function automatic longint pick_position(input int style);
    case (style)
      0: return longint'($urandom_range(0, 32767));
      1: return longint'($urandom_range(0, 127)) * 256;
      2: return longint'($urandom_range(0, 32767)) - 16384;
      default: return longint'($urandom_range(0, 65535)) - 16384;
    endcase
  endfunction

  // send one ray through setup
  task automatic send_ray(input int number);
    longint start_position[3];
    longint end_position[3];
    longint world;
    int shape;
    int style;
    bit flag;
    bit discarded;
    ray_t ray;
    if (vector_mode) begin
      logic [163:0] line;
      line = vector_rays[number];
      for (int a = 0; a < 3; a++) begin
        map_origin[a] = line[161 - 12 * a -: 12];
        start_position[a] = longint'($signed(line[119 - 20 * a -: 20])) - 256 * longint'(map_origin[a]);
        end_position[a] = longint'($signed(line[59 - 20 * a -: 20])) - 256 * longint'(map_origin[a]);
      end
      flag = line[125];
    end else begin
      shape = $urandom_range(0, 9);
      style = $urandom_range(0, 3);
      flag = ($urandom_range(0, 3) == 0);
      for (int a = 0; a < 3; a++) begin
        start_position[a] = pick_position(style);
        case (shape)
          0: end_position[a] = start_position[a];
          1: end_position[a] = (a == number % 3) ? start_position[a] + longint'($urandom_range(0, 16000)) - 8000 : start_position[a];
          2: end_position[a] = (a == number % 3) ? start_position[a] : start_position[a] + longint'($urandom_range(0, 16000)) - 8000;
          3: end_position[a] = (start_position[a] & ~longint'(255)) + longint'($urandom_range(0, 40)) * 256 - 5120;
          4: end_position[a] = start_position[a] + longint'($urandom_range(0, 131071)) - 65535;
          5: end_position[a] = start_position[a] + ((a == 0) ? 65536 : 100);
          6: end_position[a] = start_position[a] + longint'($urandom_range(0, 600)) - 300;
          default: end_position[a] = start_position[a] + longint'($urandom_range(0, 30000)) - 15000;
        endcase
      end
    end
    walk(start_position, end_position, flag, ray.updates, discarded);
    if (vector_mode) begin
      take_model_updates(ray.updates, ray.updates, number);
    end
    ray.number = number;
    ray.loads = !discarded;
    for (int a = 0; a < 3; a++) begin
      if ((start_position[a] >>> 8) < 0 && (end_position[a] >>> 8) < 0) begin
        ray.loads = 1'b0;
      end
      if ((start_position[a] >>> 8) > 127 && (end_position[a] >>> 8) > 127) begin
        ray.loads = 1'b0;
      end
    end
    if (ray.updates.size() > max_cells_seen) begin
      max_cells_seen = ray.updates.size();
    end
    for (int a = 0; a < 3; a++) begin
      world = start_position[a] + 256 * longint'(map_origin[a]);
      ray_origin[a] = 20'(world);
      world = end_position[a] + 256 * longint'(map_origin[a]);
      ray_end[a] = 20'(world);
    end
    ray_max_range = flag;
    ray_valid = 1'b1;
    do begin
      @(posedge clk);
    end while (!ray_ready);
    #1;
    ray_valid = 1'b0;
    rays_sent++;
    if (discarded || ray.updates.size() == 0) begin
      rays_discarded++;
    end
    sent_rays.push_back(ray);
  endtask

  // replace the bench's own walk by the model's updates, after comparing the two
  task automatic take_model_updates(input update_t updates[$], output update_t result[$], input int number);
    update_t model[$];
    update_t update;
    int count;
    count = int'(vector_updates[vector_position]);
    vector_position++;
    for (int n = 0; n < count; n++) begin
      update.voxel = vector_updates[vector_position][20:0];
      update.hit = vector_updates[vector_position][21];
      model.push_back(update);
      vector_position++;
    end
    if (model.size() != updates.size()) begin
      $error("ray %0d: the model gives %0d updates, the bench's walk %0d", number, model.size(), updates.size());
      model_mismatches++;
    end else begin
      foreach (model[n]) begin
        if (model[n].voxel != updates[n].voxel || model[n].hit != updates[n].hit) begin
          $error("ray %0d: update %0d differs between the model and the bench's walk", number, n);
          model_mismatches++;
          break;
        end
      end
    end
    result = model;
  endtask

  function automatic bit start_seen(int k);
    case (k)
      0: return g_dda[0].u_dda.start;
      1: return g_dda[1].u_dda.start;
      2: return g_dda[2].u_dda.start;
      default: return g_dda[3].u_dda.start;
    endcase
  endfunction

  // random stalls of the crossbar
  always @(posedge clk) begin
    #1;
    for (int k = 0; k < TRAVERSERS; k++) begin
      update_grant[k] = ($urandom_range(0, 99) >= stall_percent);
    end
  end

  // check granted updates, then follow rays from setup to their traversers, in that order
  always @(posedge clk) begin
    check_updates();
    follow_rays();
  end

  task automatic check_updates();
    if (!reset) begin
      for (int k = 0; k < TRAVERSERS; k++) begin
        if (update_valid[k] && update_grant[k]) begin
          int found;
          found = -1;
          for (int i = 0; i < active_rays[k].updates.size(); i++) begin
            if (found < 0 && active_rays[k].updates[i].voxel == update_cell[k] && active_rays[k].updates[i].hit == update_hit[k]) begin
              found = i;
            end
          end
          if (found < 0) begin
            $error("traverser %0d: unexpected update cell %h hit %0d in ray %0d", k, update_cell[k], update_hit[k], active_rays[k].number);
            errors++;
          end else begin
            active_rays[k].updates.delete(found);
            updates_checked++;
          end
        end
      end
    end
  endtask

  task automatic follow_rays();
    if (!reset) begin
      for (int k = 0; k < TRAVERSERS; k++) begin
        if (start_seen(k)) begin
          if (active_rays[k].updates.size() != 0) begin
            $error("traverser %0d: ray %0d missed %0d updates", k, active_rays[k].number, active_rays[k].updates.size());
            errors++;
          end
          if (loaded_rays[k].size() == 0) begin
            $error("traverser %0d: started with no ray loaded", k);
            errors++;
          end else begin
            active_rays[k] = loaded_rays[k].pop_front();
          end
        end
      end
      for (int k = 0; k < TRAVERSERS; k++) begin
        if (traverser_load[k]) begin
          while (sent_rays.size() != 0 && !sent_rays[0].loads) begin
            void'(sent_rays.pop_front());
          end
          if (sent_rays.size() == 0) begin
            $error("traverser %0d: loaded a ray that setup should have dropped", k);
            errors++;
          end else begin
            loaded_rays[k].push_back(sent_rays.pop_front());
          end
        end
      end
    end
  endtask

  initial begin
    int rays;
    int seed;
    string vector_prefix;
    if (!$value$plusargs("rays=%d", rays)) begin
      rays = 4000;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 30;
    end
    if ($value$plusargs("vectors=%s", vector_prefix)) begin
      vector_mode = 1'b1;
      $readmemh({vector_prefix, ".rays.hex"}, vector_rays);
      $readmemh({vector_prefix, ".updates.hex"}, vector_updates);
      $display("top_dda_tb: rays and updates from %s", vector_prefix);
    end
    for (int a = 0; a < 3; a++) begin
      map_origin[a] = 12'sd0;
      ray_origin[a] = '0;
      ray_end[a] = '0;
    end
    repeat (4) @(posedge clk);
    #1;
    reset = 1'b0;
    $display("top_dda_tb: sending %0d rays, stall %0d%%", rays, stall_percent);
    for (int number = 0; number < rays; number++) begin
      if (number % 500 == 0) begin
        for (int a = 0; a < 3 && !vector_mode; a++) begin
          map_origin[a] = (number == 0) ? 12'sd0 : 12'($urandom_range(0, 255)) - 12'sd128;
        end
        wait (setup_empty && (traverser_idle == '1));
        #1;
        $display("top_dda_tb: %0d rays sent, %0d updates checked, map origin %0d %0d %0d", number, updates_checked, map_origin[0], map_origin[1], map_origin[2]);
      end
      send_ray(number);
    end
    wait (setup_empty && (traverser_idle == '1));
    repeat (4) @(posedge clk);
    for (int k = 0; k < TRAVERSERS; k++) begin
      if (active_rays[k].updates.size() != 0) begin
        $error("traverser %0d: ray %0d missed %0d updates", k, active_rays[k].number, active_rays[k].updates.size());
        errors++;
      end
    end
    while (sent_rays.size() != 0 && !sent_rays[0].loads) begin
      void'(sent_rays.pop_front());
    end
    if (sent_rays.size() != 0) begin
      $error("%0d rays never reached a traverser", sent_rays.size());
      errors++;
    end
    $display("top_dda_tb: %0d rays, %0d without updates, %0d updates checked, longest %0d", rays_sent, rays_discarded, updates_checked, max_cells_seen);
    if (vector_mode) begin
      $display("top_dda_tb: %0d rays where the model and the bench's walk differ", model_mismatches);
      errors += model_mismatches;
    end
    if (errors == 0) begin
      $display("top_dda_tb: PASS");
    end else begin
      $display("top_dda_tb: FAIL with %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule

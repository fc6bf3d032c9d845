// Ray setup pipeline

module omu_ray_setup
  import omu_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // ray from the input register
  input  logic                ray_valid,
  output logic                ray_ready,
  input  logic                ray_max_range,
  input  logic signed [19:0]  ray_origin_x,
  input  logic signed [19:0]  ray_origin_y,
  input  logic signed [19:0]  ray_origin_z,
  input  logic signed [19:0]  ray_end_x,
  input  logic signed [19:0]  ray_end_y,
  input  logic signed [19:0]  ray_end_z,
  input  logic signed [11:0]  map_origin_x,
  input  logic signed [11:0]  map_origin_y,
  input  logic signed [11:0]  map_origin_z,

  // ray to a traverser
  input  logic [TRAVERSERS-1:0]  traverser_free,
  output logic [TRAVERSERS-1:0]  traverser_load,
  output logic signed [17:0]     out_diff_xy,
  output logic signed [17:0]     out_diff_xz,
  output logic signed [17:0]     out_diff_yz,
  output logic [15:0]            out_magnitude_x,
  output logic [15:0]            out_magnitude_y,
  output logic [15:0]            out_magnitude_z,
  output logic signed [9:0]      out_cell_x,
  output logic signed [9:0]      out_cell_y,
  output logic signed [9:0]      out_cell_z,
  output logic [2:0]             out_step_on,
  output logic [2:0]             out_step_down,
  output logic [8:0]             out_count_x,
  output logic [8:0]             out_count_y,
  output logic [8:0]             out_count_z,
  output logic                   out_max_range,
  output logic                   empty
);

  // stage valid flags and advance enables
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;
  logic valid_5;
  logic ready_1;
  logic ready_2;
  logic ready_3;
  logic ready_4;
  logic ready_5;
  logic handoff;
  logic stage_1_clk;
  logic stage_2_clk;
  logic stage_3_clk;
  logic stage_4_clk;
  logic stage_5_clk;

  // stage 1: map positions and deltas
  logic signed [20:0] start_x_1;
  logic signed [20:0] start_y_1;
  logic signed [20:0] start_z_1;
  logic signed [12:0] end_cell_x_1;
  logic signed [12:0] end_cell_y_1;
  logic signed [12:0] end_cell_z_1;
  logic [11:0]        delta_low_x_1;
  logic [11:0]        delta_low_y_1;
  logic [11:0]        delta_low_z_1;
  logic [9:0]         delta_high_x_1;
  logic [9:0]         delta_high_y_1;
  logic [9:0]         delta_high_z_1;
  logic [9:0]         delta_high_less_x_1;
  logic [9:0]         delta_high_less_y_1;
  logic [9:0]         delta_high_less_z_1;
  logic signed [20:0] delta_x_1;
  logic signed [20:0] delta_y_1;
  logic signed [20:0] delta_z_1;
  logic               max_range_1;
  logic signed [20:0] start_x_map;
  logic signed [20:0] start_y_map;
  logic signed [20:0] start_z_map;
  logic signed [20:0] end_x_map;
  logic signed [20:0] end_y_map;
  logic signed [20:0] end_z_map;

  // stage 2: magnitudes, signs, distances, counts
  logic [15:0]        magnitude_x_2;
  logic [15:0]        magnitude_y_2;
  logic [15:0]        magnitude_z_2;
  logic [8:0]         distance_x_2;
  logic [8:0]         distance_y_2;
  logic [8:0]         distance_z_2;
  logic [2:0]         step_on_2;
  logic [2:0]         step_down_2;
  logic [8:0]         count_x_2;
  logic [8:0]         count_y_2;
  logic [8:0]         count_z_2;
  logic signed [9:0]  cell_x_2;
  logic signed [9:0]  cell_y_2;
  logic signed [9:0]  cell_z_2;
  logic               max_range_2;
  logic signed [12:0] start_cell_x;
  logic signed [12:0] start_cell_y;
  logic signed [12:0] start_cell_z;
  logic [20:0]        absolute_x;
  logic [20:0]        absolute_y;
  logic [20:0]        absolute_z;
  logic               too_long;
  logic               outside_map;
  logic signed [13:0] span_x;
  logic signed [13:0] span_y;
  logic signed [13:0] span_z;
  logic [13:0]        span_absolute_x;
  logic [13:0]        span_absolute_y;
  logic [13:0]        span_absolute_z;

  // stage 3: crossing differences as sum and carry words
  logic [1:0][24:0]   words_xy_3;
  logic [1:0][24:0]   words_xz_3;
  logic [1:0][24:0]   words_yz_3;
  logic [15:0]        magnitude_x_3;
  logic [15:0]        magnitude_y_3;
  logic [15:0]        magnitude_z_3;
  logic [2:0]         step_on_3;
  logic [2:0]         step_down_3;
  logic [8:0]         count_x_3;
  logic [8:0]         count_y_3;
  logic [8:0]         count_z_3;
  logic signed [9:0]  cell_x_3;
  logic signed [9:0]  cell_y_3;
  logic signed [9:0]  cell_z_3;
  logic               max_range_3;

  // stage 4: lower part of each difference, its carry and the upper words
  logic [4:0]         low_xy_4;
  logic [4:0]         low_xz_4;
  logic [4:0]         low_yz_4;
  logic               carry_xy_4;
  logic               carry_xz_4;
  logic               carry_yz_4;
  logic [1:0][11:0]   high_words_xy_4;
  logic [1:0][11:0]   high_words_xz_4;
  logic [1:0][11:0]   high_words_yz_4;
  logic [13:0]        low_sum_xy;
  logic [13:0]        low_sum_xz;
  logic [13:0]        low_sum_yz;
  logic [15:0]        magnitude_x_4;
  logic [15:0]        magnitude_y_4;
  logic [15:0]        magnitude_z_4;
  logic [2:0]         step_on_4;
  logic [2:0]         step_down_4;
  logic [8:0]         count_x_4;
  logic [8:0]         count_y_4;
  logic [8:0]         count_z_4;
  logic signed [9:0]  cell_x_4;
  logic signed [9:0]  cell_y_4;
  logic signed [9:0]  cell_z_4;
  logic               max_range_4;
  logic [11:0]        high_xy;
  logic [11:0]        high_xz;
  logic [11:0]        high_yz;

  // stage 5: crossing differences in units of 256
  logic signed [17:0] diff_xy_5;
  logic signed [17:0] diff_xz_5;
  logic signed [17:0] diff_yz_5;
  logic [15:0]        magnitude_x_5;
  logic [15:0]        magnitude_y_5;
  logic [15:0]        magnitude_z_5;
  logic [2:0]         step_on_5;
  logic [2:0]         step_down_5;
  logic [8:0]         count_x_5;
  logic [8:0]         count_y_5;
  logic [8:0]         count_z_5;
  logic signed [9:0]  cell_x_5;
  logic signed [9:0]  cell_y_5;
  logic signed [9:0]  cell_z_5;
  logic               max_range_5;

  // advance each stage when the next one can take its ray; a stage's clock runs only when it takes one
  assign handoff = valid_5 && (traverser_free != '0);
  assign ready_5 = !valid_5 || handoff;
  assign ready_4 = !valid_4 || ready_5;
  assign ready_3 = !valid_3 || ready_4;
  assign ready_2 = !valid_2 || ready_3;
  assign ready_1 = !valid_1 || ready_2;
  assign ray_ready = ready_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
    end else begin
      if (ready_1) begin
        valid_1 <= ray_valid;
      end
      if (ready_2) begin
        valid_2 <= valid_1 && !too_long && !outside_map;
      end
      if (ready_3) begin
        valid_3 <= valid_2;
      end
      if (ready_4) begin
        valid_4 <= valid_3;
      end
      if (ready_5) begin
        valid_5 <= valid_4;
      end
    end
  end

  // subtract the map origin
  assign start_x_map = $signed({ray_origin_x[19], ray_origin_x}) - $signed({map_origin_x, 8'd0});
  assign start_y_map = $signed({ray_origin_y[19], ray_origin_y}) - $signed({map_origin_y, 8'd0});
  assign start_z_map = $signed({ray_origin_z[19], ray_origin_z}) - $signed({map_origin_z, 8'd0});
  assign end_x_map = $signed({ray_end_x[19], ray_end_x}) - $signed({map_origin_x, 8'd0});
  assign end_y_map = $signed({ray_end_y[19], ray_end_y}) - $signed({map_origin_y, 8'd0});
  assign end_z_map = $signed({ray_end_z[19], ray_end_z}) - $signed({map_origin_z, 8'd0});

  omu_clock_gate u_stage_1_gate (
    .clk          (clk),
    .enable       (ready_1 && ray_valid),
    .test_enable  (scan_en),
    .gated_clk    (stage_1_clk)
  );

  always_ff @(posedge stage_1_clk) begin
    start_x_1 <= start_x_map;
    start_y_1 <= start_y_map;
    start_z_1 <= start_z_map;
    end_cell_x_1 <= end_x_map[20:8];
    end_cell_y_1 <= end_y_map[20:8];
    end_cell_z_1 <= end_z_map[20:8];
    delta_low_x_1 <= {1'b0, ray_end_x[10:0]} - {1'b0, ray_origin_x[10:0]};
    delta_low_y_1 <= {1'b0, ray_end_y[10:0]} - {1'b0, ray_origin_y[10:0]};
    delta_low_z_1 <= {1'b0, ray_end_z[10:0]} - {1'b0, ray_origin_z[10:0]};
    delta_high_x_1 <= {ray_end_x[19], ray_end_x[19:11]} - {ray_origin_x[19], ray_origin_x[19:11]};
    delta_high_y_1 <= {ray_end_y[19], ray_end_y[19:11]} - {ray_origin_y[19], ray_origin_y[19:11]};
    delta_high_z_1 <= {ray_end_z[19], ray_end_z[19:11]} - {ray_origin_z[19], ray_origin_z[19:11]};
    delta_high_less_x_1 <= {ray_end_x[19], ray_end_x[19:11]} - {ray_origin_x[19], ray_origin_x[19:11]} - 10'd1;
    delta_high_less_y_1 <= {ray_end_y[19], ray_end_y[19:11]} - {ray_origin_y[19], ray_origin_y[19:11]} - 10'd1;
    delta_high_less_z_1 <= {ray_end_z[19], ray_end_z[19:11]} - {ray_origin_z[19], ray_origin_z[19:11]} - 10'd1;
    max_range_1 <= ray_max_range;
  end

  // Join each ray delta: the lower 11 bits were subtracted apart from the upper ones, and their
  // borrow picks the upper difference with or without one taken off
  assign delta_x_1 = {delta_low_x_1[11] ? delta_high_less_x_1 : delta_high_x_1, delta_low_x_1[10:0]};
  assign delta_y_1 = {delta_low_y_1[11] ? delta_high_less_y_1 : delta_high_y_1, delta_low_y_1[10:0]};
  assign delta_z_1 = {delta_low_z_1[11] ? delta_high_less_z_1 : delta_high_z_1, delta_low_z_1[10:0]};

  // take magnitudes and discard long rays
  assign absolute_x = delta_x_1[20] ? 21'(-delta_x_1) : 21'(delta_x_1);
  assign absolute_y = delta_y_1[20] ? 21'(-delta_y_1) : 21'(delta_y_1);
  assign absolute_z = delta_z_1[20] ? 21'(-delta_z_1) : 21'(delta_z_1);
  assign too_long = (absolute_x[20:16] != 5'd0) || (absolute_y[20:16] != 5'd0) || (absolute_z[20:16] != 5'd0);

  // discard rays whose cell box misses the map
  assign start_cell_x = start_x_1[20:8];
  assign start_cell_y = start_y_1[20:8];
  assign start_cell_z = start_z_1[20:8];
  assign outside_map = ((start_cell_x < 0) && (end_cell_x_1 < 0))
                    || ((start_cell_y < 0) && (end_cell_y_1 < 0))
                    || ((start_cell_z < 0) && (end_cell_z_1 < 0))
                    || ((start_cell_x > 127) && (end_cell_x_1 > 127))
                    || ((start_cell_y > 127) && (end_cell_y_1 > 127))
                    || ((start_cell_z > 127) && (end_cell_z_1 > 127));

  // count the cell steps on each axis
  assign span_x = $signed({end_cell_x_1[12], end_cell_x_1}) - $signed({start_cell_x[12], start_cell_x});
  assign span_y = $signed({end_cell_y_1[12], end_cell_y_1}) - $signed({start_cell_y[12], start_cell_y});
  assign span_z = $signed({end_cell_z_1[12], end_cell_z_1}) - $signed({start_cell_z[12], start_cell_z});
  assign span_absolute_x = span_x[13] ? 14'(-span_x) : 14'(span_x);
  assign span_absolute_y = span_y[13] ? 14'(-span_y) : 14'(span_y);
  assign span_absolute_z = span_z[13] ? 14'(-span_z) : 14'(span_z);

  omu_clock_gate u_stage_2_gate (
    .clk          (clk),
    .enable       (ready_2 && valid_1),
    .test_enable  (scan_en),
    .gated_clk    (stage_2_clk)
  );

  always_ff @(posedge stage_2_clk) begin
    magnitude_x_2 <= absolute_x[15:0];
    magnitude_y_2 <= absolute_y[15:0];
    magnitude_z_2 <= absolute_z[15:0];
    step_on_2 <= {end_cell_z_1 != start_cell_z, end_cell_y_1 != start_cell_y, end_cell_x_1 != start_cell_x};
    step_down_2 <= {delta_z_1[20], delta_y_1[20], delta_x_1[20]};
    distance_x_2 <= delta_x_1[20] ? {1'b0, start_x_1[7:0]} : 9'd256 - {1'b0, start_x_1[7:0]};
    distance_y_2 <= delta_y_1[20] ? {1'b0, start_y_1[7:0]} : 9'd256 - {1'b0, start_y_1[7:0]};
    distance_z_2 <= delta_z_1[20] ? {1'b0, start_z_1[7:0]} : 9'd256 - {1'b0, start_z_1[7:0]};
    count_x_2 <= span_absolute_x[8:0];
    count_y_2 <= span_absolute_y[8:0];
    count_z_2 <= span_absolute_z[8:0];
    cell_x_2 <= start_cell_x[9:0];
    cell_y_2 <= start_cell_y[9:0];
    cell_z_2 <= start_cell_z[9:0];
    max_range_2 <= max_range_1;
  end

  // Add three words bit by bit into a sum word and a carry word
  function automatic logic [1:0][24:0] compress(input logic [24:0] first, input logic [24:0] second, input logic [24:0] third);
    logic [1:0][24:0] result;
    result[0] = first ^ second ^ third;
    result[1] = {(first[23:0] & second[23:0]) | (first[23:0] & third[23:0]) | (second[23:0] & third[23:0]), 1'b0};
    return result;
  endfunction

  // Multiply in carry-save form: one row per distance bit, reduced to a sum and a carry word whose
  // total equals the product modulo 2^25
  function automatic logic [1:0][24:0] multiply(input logic [8:0] distance, input logic [15:0] magnitude);
    logic [8:0][24:0] row;
    logic [1:0][24:0] level_a;
    logic [1:0][24:0] level_b;
    logic [1:0][24:0] level_c;
    logic [1:0][24:0] level_d;
    logic [1:0][24:0] level_e;
    logic [1:0][24:0] level_f;
    logic [1:0][24:0] level_g;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      row[bit_index] = distance[bit_index] ? (25'(magnitude) << bit_index) : 25'd0;
    end
    level_a = compress(row[0], row[1], row[2]);
    level_b = compress(row[3], row[4], row[5]);
    level_c = compress(row[6], row[7], row[8]);
    level_d = compress(level_a[0], level_a[1], level_b[0]);
    level_e = compress(level_b[1], level_c[0], level_c[1]);
    level_f = compress(level_d[0], level_d[1], level_e[0]);
    level_g = compress(level_f[0], level_f[1], level_e[1]);
    return level_g;
  endfunction

  // Subtract two carry-save products into a sum and a carry word, modulo 2^25, which is exact
  // because both products are below 2^24. The subtrahend's words are inverted, and the two ones that
  // complete their negation enter at the free bit 0 of each carry word.
  function automatic logic [1:0][24:0] difference(input logic [1:0][24:0] minuend, input logic [1:0][24:0] subtrahend);
    logic [1:0][24:0] level_a;
    logic [1:0][24:0] level_b;
    level_a = compress(minuend[0], minuend[1], ~subtrahend[0]);
    level_a[1][0] = 1'b1;
    level_b = compress(level_a[0], level_a[1], ~subtrahend[1]);
    level_b[1][0] = 1'b1;
    return level_b;
  endfunction

  // Compare crossings pairwise: the third axis' magnitude is a common positive factor of both crossings
  omu_clock_gate u_stage_3_gate (
    .clk          (clk),
    .enable       (ready_3 && valid_2),
    .test_enable  (scan_en),
    .gated_clk    (stage_3_clk)
  );

  always_ff @(posedge stage_3_clk) begin
    words_xy_3 <= difference(multiply(distance_y_2, magnitude_x_2), multiply(distance_x_2, magnitude_y_2));
    words_xz_3 <= difference(multiply(distance_z_2, magnitude_x_2), multiply(distance_x_2, magnitude_z_2));
    words_yz_3 <= difference(multiply(distance_z_2, magnitude_y_2), multiply(distance_y_2, magnitude_z_2));
    magnitude_x_3 <= magnitude_x_2;
    magnitude_y_3 <= magnitude_y_2;
    magnitude_z_3 <= magnitude_z_2;
    step_on_3 <= step_on_2;
    step_down_3 <= step_down_2;
    count_x_3 <= count_x_2;
    count_y_3 <= count_y_2;
    count_z_3 <= count_z_2;
    cell_x_3 <= cell_x_2;
    cell_y_3 <= cell_y_2;
    cell_z_3 <= cell_z_2;
    max_range_3 <= max_range_2;
  end

  // add the lower 13 bits of each difference
  assign low_sum_xy = 14'(words_xy_3[0][12:0]) + 14'(words_xy_3[1][12:0]);
  assign low_sum_xz = 14'(words_xz_3[0][12:0]) + 14'(words_xz_3[1][12:0]);
  assign low_sum_yz = 14'(words_yz_3[0][12:0]) + 14'(words_yz_3[1][12:0]);

  omu_clock_gate u_stage_4_gate (
    .clk          (clk),
    .enable       (ready_4 && valid_3),
    .test_enable  (scan_en),
    .gated_clk    (stage_4_clk)
  );

  always_ff @(posedge stage_4_clk) begin
    low_xy_4 <= low_sum_xy[12:8];
    low_xz_4 <= low_sum_xz[12:8];
    low_yz_4 <= low_sum_yz[12:8];
    carry_xy_4 <= low_sum_xy[13];
    carry_xz_4 <= low_sum_xz[13];
    carry_yz_4 <= low_sum_yz[13];
    high_words_xy_4 <= {words_xy_3[1][24:13], words_xy_3[0][24:13]};
    high_words_xz_4 <= {words_xz_3[1][24:13], words_xz_3[0][24:13]};
    high_words_yz_4 <= {words_yz_3[1][24:13], words_yz_3[0][24:13]};
    magnitude_x_4 <= magnitude_x_3;
    magnitude_y_4 <= magnitude_y_3;
    magnitude_z_4 <= magnitude_z_3;
    step_on_4 <= step_on_3;
    step_down_4 <= step_down_3;
    count_x_4 <= count_x_3;
    count_y_4 <= count_y_3;
    count_z_4 <= count_z_3;
    cell_x_4 <= cell_x_3;
    cell_y_4 <= cell_y_3;
    cell_z_4 <= cell_z_3;
    max_range_4 <= max_range_3;
  end

  // add the upper 12 bits with the carry
  assign high_xy = high_words_xy_4[0] + high_words_xy_4[1] + 12'(carry_xy_4);
  assign high_xz = high_words_xz_4[0] + high_words_xz_4[1] + 12'(carry_xz_4);
  assign high_yz = high_words_yz_4[0] + high_words_yz_4[1] + 12'(carry_yz_4);

  omu_clock_gate u_stage_5_gate (
    .clk          (clk),
    .enable       (ready_5 && valid_4),
    .test_enable  (scan_en),
    .gated_clk    (stage_5_clk)
  );

  // Keep bits 24:8 of each difference, in -65536 to 65535; its low 8 bits never change in the walk
  always_ff @(posedge stage_5_clk) begin
    diff_xy_5 <= 18'($signed({high_xy, low_xy_4}));
    diff_xz_5 <= 18'($signed({high_xz, low_xz_4}));
    diff_yz_5 <= 18'($signed({high_yz, low_yz_4}));
    magnitude_x_5 <= magnitude_x_4;
    magnitude_y_5 <= magnitude_y_4;
    magnitude_z_5 <= magnitude_z_4;
    step_on_5 <= step_on_4;
    step_down_5 <= step_down_4;
    count_x_5 <= count_x_4;
    count_y_5 <= count_y_4;
    count_z_5 <= count_z_4;
    cell_x_5 <= cell_x_4;
    cell_y_5 <= cell_y_4;
    cell_z_5 <= cell_z_4;
    max_range_5 <= max_range_4;
  end

  // hand the ray to the lowest free traverser
  assign traverser_load[0] = handoff && traverser_free[0];
  assign traverser_load[1] = handoff && traverser_free[1] && !traverser_free[0];
  assign traverser_load[2] = handoff && traverser_free[2] && (traverser_free[1:0] == 2'b00);
  assign traverser_load[3] = handoff && traverser_free[3] && (traverser_free[2:0] == 3'b000);

  assign out_diff_xy = diff_xy_5;
  assign out_diff_xz = diff_xz_5;
  assign out_diff_yz = diff_yz_5;
  assign out_magnitude_x = magnitude_x_5;
  assign out_magnitude_y = magnitude_y_5;
  assign out_magnitude_z = magnitude_z_5;
  assign out_cell_x = cell_x_5;
  assign out_cell_y = cell_y_5;
  assign out_cell_z = cell_z_5;
  assign out_step_on = step_on_5;
  assign out_step_down = step_down_5;
  assign out_count_x = count_x_5;
  assign out_count_y = count_y_5;
  assign out_count_z = count_z_5;
  assign out_max_range = max_range_5;
  assign empty = !(valid_1 || valid_2 || valid_3 || valid_4 || valid_5);

endmodule

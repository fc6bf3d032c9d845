// Voxel traverser

module omu_dda
  import omu_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // ray from setup
  input  logic                load_valid,
  input  logic signed [25:0]  load_diff_xy,
  input  logic signed [25:0]  load_diff_xz,
  input  logic signed [25:0]  load_diff_yz,
  input  logic [15:0]         load_magnitude_x,
  input  logic [15:0]         load_magnitude_y,
  input  logic [15:0]         load_magnitude_z,
  input  logic signed [9:0]   load_cell_x,
  input  logic signed [9:0]   load_cell_y,
  input  logic signed [9:0]   load_cell_z,
  input  logic [2:0]          load_step_on,
  input  logic [2:0]          load_step_down,
  input  logic [9:0]          load_steps,
  input  logic                load_max_range,
  output logic                pending_free,
  output logic                idle,

  // voxel update to the crossbar
  output logic                update_valid,
  output logic [20:0]         update_cell,
  output logic                update_hit,
  input  logic                update_grant
);

  // pending ray
  logic                pending_valid;
  logic signed [25:0]  pending_diff_xy;
  logic signed [25:0]  pending_diff_xz;
  logic signed [25:0]  pending_diff_yz;
  logic [15:0]         pending_magnitude_x;
  logic [15:0]         pending_magnitude_y;
  logic [15:0]         pending_magnitude_z;
  logic signed [9:0]   pending_cell_x;
  logic signed [9:0]   pending_cell_y;
  logic signed [9:0]   pending_cell_z;
  logic [2:0]          pending_step_on;
  logic [2:0]          pending_step_down;
  logic [9:0]          pending_steps;
  logic                pending_max_range;

  // active ray
  logic                active;
  logic signed [25:0]  diff_xy;
  logic signed [25:0]  diff_xz;
  logic signed [25:0]  diff_yz;
  logic [15:0]         magnitude_x;
  logic [15:0]         magnitude_y;
  logic [15:0]         magnitude_z;
  logic signed [9:0]   cell_x;
  logic signed [9:0]   cell_y;
  logic signed [9:0]   cell_z;
  logic [2:0]          step_on;
  logic [2:0]          step_down;
  logic [9:0]          remaining;
  logic                max_range;
  logic                entered;

  // gated clocks
  logic pending_clk;
  logic start_clk;
  logic walk_clk;

  // walk control
  logic in_map;
  logic last;
  logic emit;
  logic finish;
  logic advance;
  logic done;
  logic start;
  logic step;
  logic x_first;
  logic y_first;
  logic z_first;

  // candidate differences
  logic signed [25:0] diff_xy_after_x;
  logic signed [25:0] diff_xy_after_y;
  logic signed [25:0] diff_xz_after_x;
  logic signed [25:0] diff_xz_after_z;
  logic signed [25:0] diff_yz_after_y;
  logic signed [25:0] diff_yz_after_z;
  logic signed [25:0] diff_xy_next;
  logic signed [25:0] diff_xz_next;
  logic signed [25:0] diff_yz_next;
  logic signed [9:0]  cell_x_next;
  logic signed [9:0]  cell_y_next;
  logic signed [9:0]  cell_z_next;

  // classify the current cell
  assign in_map = (cell_x[9:7] == 3'd0) && (cell_y[9:7] == 3'd0) && (cell_z[9:7] == 3'd0);
  assign last = (remaining == 10'd0);
  assign emit = active && in_map && !(last && max_range);
  assign finish = active && (last || (entered && !in_map));
  assign advance = !emit || update_grant;
  assign done = finish && advance;
  assign start = pending_valid && (!active || done);
  assign step = active && !finish && advance;

  // choose the axis with the smallest crossing, ties to x then y
  assign x_first = step_on[0] && (!step_on[1] || !diff_xy[25]) && (!step_on[2] || !diff_xz[25]);
  assign y_first = step_on[1] && (!step_on[0] || diff_xy[25]) && (!step_on[2] || !diff_yz[25]);
  assign z_first = step_on[2] && !x_first && !y_first;

  // compute every candidate from registers, so the loop is one add and a select
  assign diff_xy_after_x = diff_xy - $signed({10'd0, magnitude_y});
  assign diff_xy_after_y = diff_xy + $signed({10'd0, magnitude_x});
  assign diff_xz_after_x = diff_xz - $signed({10'd0, magnitude_z});
  assign diff_xz_after_z = diff_xz + $signed({10'd0, magnitude_x});
  assign diff_yz_after_y = diff_yz - $signed({10'd0, magnitude_z});
  assign diff_yz_after_z = diff_yz + $signed({10'd0, magnitude_y});

  // select the stepped state
  assign diff_xy_next = x_first ? diff_xy_after_x : (y_first ? diff_xy_after_y : diff_xy);
  assign diff_xz_next = x_first ? diff_xz_after_x : (z_first ? diff_xz_after_z : diff_xz);
  assign diff_yz_next = y_first ? diff_yz_after_y : (z_first ? diff_yz_after_z : diff_yz);
  assign cell_x_next = x_first ? (step_down[0] ? cell_x - 10'sd1 : cell_x + 10'sd1) : cell_x;
  assign cell_y_next = y_first ? (step_down[1] ? cell_y - 10'sd1 : cell_y + 10'sd1) : cell_y;
  assign cell_z_next = z_first ? (step_down[2] ? cell_z - 10'sd1 : cell_z + 10'sd1) : cell_z;

  // pending ray register
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= load_valid || (pending_valid && !start);
    end
  end

  // pending ray clock
  omu_clock_gate u_pending_gate (
    .clk          (clk),
    .enable       (load_valid),
    .test_enable  (scan_en),
    .gated_clk    (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_diff_xy <= load_diff_xy;
    pending_diff_xz <= load_diff_xz;
    pending_diff_yz <= load_diff_yz;
    pending_magnitude_x <= load_magnitude_x;
    pending_magnitude_y <= load_magnitude_y;
    pending_magnitude_z <= load_magnitude_z;
    pending_cell_x <= load_cell_x;
    pending_cell_y <= load_cell_y;
    pending_cell_z <= load_cell_z;
    pending_step_on <= load_step_on;
    pending_step_down <= load_step_down;
    pending_steps <= load_steps;
    pending_max_range <= load_max_range;
  end

  // active ray state
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else begin
      active <= start || (active && !done);
    end
  end

  // clock the fixed ray fields at the start only
  omu_clock_gate u_start_gate (
    .clk          (clk),
    .enable       (start),
    .test_enable  (scan_en),
    .gated_clk    (start_clk)
  );

  always_ff @(posedge start_clk) begin
    magnitude_x <= pending_magnitude_x;
    magnitude_y <= pending_magnitude_y;
    magnitude_z <= pending_magnitude_z;
    step_on <= pending_step_on;
    step_down <= pending_step_down;
    max_range <= pending_max_range;
  end

  // clock the walk only when it starts or steps
  omu_clock_gate u_walk_gate (
    .clk          (clk),
    .enable       (start || step),
    .test_enable  (scan_en),
    .gated_clk    (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (start) begin
      diff_xy <= pending_diff_xy;
      diff_xz <= pending_diff_xz;
      diff_yz <= pending_diff_yz;
      cell_x <= pending_cell_x;
      cell_y <= pending_cell_y;
      cell_z <= pending_cell_z;
      remaining <= pending_steps;
      entered <= 1'b0;
    end else begin
      diff_xy <= diff_xy_next;
      diff_xz <= diff_xz_next;
      diff_yz <= diff_yz_next;
      cell_x <= cell_x_next;
      cell_y <= cell_y_next;
      cell_z <= cell_z_next;
      remaining <= remaining - 10'd1;
      entered <= entered || in_map;
    end
  end

  // outputs
  assign pending_free = !pending_valid;
  assign idle = !pending_valid && !active;
  assign update_valid = emit;
  assign update_cell = {cell_z[6:0], cell_y[6:0], cell_x[6:0]};
  assign update_hit = last;

endmodule

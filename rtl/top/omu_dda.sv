// Voxel traverser

module omu_dda
  import omu_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // ray from setup
  input  logic                load_valid,
  input  logic signed [17:0]  load_diff_xy,
  input  logic signed [17:0]  load_diff_xz,
  input  logic signed [17:0]  load_diff_yz,
  input  logic [15:0]         load_magnitude_x,
  input  logic [15:0]         load_magnitude_y,
  input  logic [15:0]         load_magnitude_z,
  input  logic signed [9:0]   load_cell_x,
  input  logic signed [9:0]   load_cell_y,
  input  logic signed [9:0]   load_cell_z,
  input  logic [2:0]          load_step_on,
  input  logic [2:0]          load_step_down,
  input  logic [8:0]          load_count_x,
  input  logic [8:0]          load_count_y,
  input  logic [8:0]          load_count_z,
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
  logic signed [17:0]  pending_diff_xy;
  logic signed [17:0]  pending_diff_xz;
  logic signed [17:0]  pending_diff_yz;
  logic [15:0]         pending_magnitude_x;
  logic [15:0]         pending_magnitude_y;
  logic [15:0]         pending_magnitude_z;
  logic signed [9:0]   pending_cell_x;
  logic signed [9:0]   pending_cell_y;
  logic signed [9:0]   pending_cell_z;
  logic [2:0]          pending_step_on;
  logic [2:0]          pending_step_down;
  logic [8:0]          pending_count_x;
  logic [8:0]          pending_count_y;
  logic [8:0]          pending_count_z;
  logic                pending_max_range;

  // active ray
  logic                active;
  logic [19:0]         diff_xy;
  logic [19:0]         diff_xz;
  logic [19:0]         diff_yz;
  logic [15:0]         magnitude_x;
  logic [15:0]         magnitude_y;
  logic [15:0]         magnitude_z;
  logic signed [9:0]   cell_x;
  logic signed [9:0]   cell_y;
  logic signed [9:0]   cell_z;
  logic [2:0]          step_on;
  logic [2:0]          step_down;
  logic [8:0]          count_x;
  logic [8:0]          count_y;
  logic [8:0]          count_z;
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
  logic [3:0] load_select;
  logic load_select_next;
  logic load_select_advanced;
  logic in_map_after_step;
  logic finish_after_step;
  logic [2:0] start_axis;
  logic [2:0] next_axis;
  logic [2:0] final_crossing;
  logic [2:0] step_on_next;
  logic one_step_left;

  // stepping axis, one copy for each group of state to keep each select's fan-out small; a
  // difference has one copy for its upper part and one for its lower part
  logic [2:0]       axis_for_cell;
  logic [2:0]       axis_for_count;
  logic [1:0][1:0]  axis_for_xy;
  logic [1:0][1:0]  axis_for_xz;
  logic [1:0][1:0]  axis_for_yz;

  // candidate differences
  logic [19:0] diff_xy_after_x;
  logic [19:0] diff_xy_after_y;
  logic [19:0] diff_xz_after_x;
  logic [19:0] diff_xz_after_z;
  logic [19:0] diff_yz_after_y;
  logic [19:0] diff_yz_after_z;
  logic [19:0] diff_xy_next;
  logic [19:0] diff_xz_next;
  logic [19:0] diff_yz_next;
  logic signed [9:0]  cell_x_next;
  logic signed [9:0]  cell_y_next;
  logic signed [9:0]  cell_z_next;

  // classify the current cell
  assign in_map = (cell_x[9:7] == 3'd0) && (cell_y[9:7] == 3'd0) && (cell_z[9:7] == 3'd0);
  assign last = (step_on == 3'b000);
  assign emit = active && in_map && !(last && max_range);
  assign finish = active && (last || (entered && !in_map));
  assign advance = !emit || update_grant;
  assign done = finish && advance;
  assign start = pending_valid && (!active || done);
  assign step = active && !finish && advance;

  // Choose the axis with the smallest crossing, ties to x then y, among the axes with crossings
  // left. The choice is made when the differences are loaded and kept in registers, so the loop's
  // wide selects start at a register.
  function automatic logic [2:0] first_axis(input logic [2:0] on, input logic below_xy, input logic below_xz, input logic below_yz);
    logic [2:0] axis;
    axis[0] = on[0] && (!on[1] || !below_xy) && (!on[2] || !below_xz);
    axis[1] = on[1] && (!on[0] || below_xy) && (!on[2] || !below_yz);
    axis[2] = on[2] && !axis[0] && !axis[1];
    return axis;
  endfunction

  // A walk difference is held as a signed upper part in bits 19:14 and two parts of 0 to 127 in
  // bits 13:7 and 6:0, worth upper * 4096 + middle * 64 + lower. Each step adds bit 6 of the middle
  // and of the lower part to the part above one step late, so no carry chain in the loop is longer
  // than 7 bits.
  function automatic logic [19:0] add_step(input logic [19:0] held, input logic [17:0] amount, input logic subtract);
    logic [17:0] operand;
    logic [6:0]  lower;
    logic [6:0]  middle;
    logic [5:0]  upper;
    operand = subtract ? ~amount : amount;
    lower = 7'(held[5:0]) + 7'(operand[5:0]) + 7'(subtract);
    middle = 7'(held[12:7]) + 7'(operand[11:6]) + 7'(held[6]);
    upper = held[19:14] + operand[17:12] + 6'(held[13]);
    return {upper, middle, lower};
  endfunction

  // Tell whether a held difference is below zero: the middle and lower parts add 0, 1 or 2 to the
  // upper part, 1 from a middle part of 64 or more or of 63 with a lower part of 64 or more, and 2
  // from a middle part of 127 with a lower part of 64 or more
  function automatic logic below_zero(input logic [19:0] held);
    logic one_up;
    logic two_up;
    one_up = held[13] || ((held[13:7] == 7'd63) && held[6]);
    two_up = (held[13:7] == 7'd127) && held[6];
    if (held[19:14] == 6'h3f) begin
      return !one_up;
    end else if (held[19:14] == 6'h3e) begin
      return !two_up;
    end else begin
      return held[19];
    end
  endfunction

  // Compute every candidate from registers, so the loop is one short add and a select. A difference
  // steps down only from zero or above and up only from below zero, by at most 65535, so it stays in
  // -65536 to 65535 and its upper part in -18 to 15.
  assign diff_xy_after_x = add_step(diff_xy, {2'd0, magnitude_y}, 1'b1);
  assign diff_xy_after_y = add_step(diff_xy, {2'd0, magnitude_x}, 1'b0);
  assign diff_xz_after_x = add_step(diff_xz, {2'd0, magnitude_z}, 1'b1);
  assign diff_xz_after_z = add_step(diff_xz, {2'd0, magnitude_x}, 1'b0);
  assign diff_yz_after_y = add_step(diff_yz, {2'd0, magnitude_z}, 1'b1);
  assign diff_yz_after_z = add_step(diff_yz, {2'd0, magnitude_y}, 1'b0);

  // select each part of a stepped difference by the axis copy that serves it
  function automatic logic [19:0] select_step(input logic [1:0][1:0] axis, input logic [19:0] first, input logic [19:0] second, input logic [19:0] held);
    logic [19:0] result;
    result[19:10] = axis[1][0] ? first[19:10] : (axis[1][1] ? second[19:10] : held[19:10]);
    result[9:0] = axis[0][0] ? first[9:0] : (axis[0][1] ? second[9:0] : held[9:0]);
    return result;
  endfunction

  // select the stepped state
  assign diff_xy_next = select_step(axis_for_xy, diff_xy_after_x, diff_xy_after_y, diff_xy);
  assign diff_xz_next = select_step(axis_for_xz, diff_xz_after_x, diff_xz_after_z, diff_xz);
  assign diff_yz_next = select_step(axis_for_yz, diff_yz_after_y, diff_yz_after_z, diff_yz);
  assign cell_x_next = axis_for_cell[0] ? (step_down[0] ? cell_x - 10'sd1 : cell_x + 10'sd1) : cell_x;
  assign cell_y_next = axis_for_cell[1] ? (step_down[1] ? cell_y - 10'sd1 : cell_y + 10'sd1) : cell_y;
  assign cell_z_next = axis_for_cell[2] ? (step_down[2] ? cell_z - 10'sd1 : cell_z + 10'sd1) : cell_z;

  // An axis leaves the choice with the step that takes its last crossing. Its flag is cleared from
  // its own count and the stepping axis, both registers, so the loop gains no more than the AND
  // at the choice's input.
  assign final_crossing = {count_z == 9'd1, count_y == 9'd1, count_x == 9'd1};
  assign step_on_next = step_on & ~(axis_for_count & final_crossing);
  assign one_step_left = ((step_on == 3'b001) && final_crossing[0])
                      || ((step_on == 3'b010) && final_crossing[1])
                      || ((step_on == 3'b100) && final_crossing[2]);

  // choose the first axis of a new ray and the axis after each step
  assign start_axis = first_axis(pending_step_on, pending_diff_xy[17], pending_diff_xz[17], pending_diff_yz[17]);
  assign next_axis = first_axis(step_on_next, below_zero(diff_xy_next), below_zero(diff_xz_next), below_zero(diff_yz_next));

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
    pending_count_x <= load_count_x;
    pending_count_y <= load_count_y;
    pending_count_z <= load_count_z;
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

  // tell from the cell before a step whether the stepped cell lies in the map, without its carry chain
  function automatic logic in_map_after(input logic signed [9:0] position, input logic moves, input logic down);
    if (!moves) begin
      return (position[9:7] == 3'd0);
    end else if (down) begin
      return ((position[9:7] == 3'd0) && (position[6:0] != 7'd0)) || (position == 10'sd128);
    end else begin
      return ((position[9:7] == 3'd0) && (position[6:0] != 7'd127)) || (position == -10'sd1);
    end
  endfunction

  assign in_map_after_step = in_map_after(cell_x, axis_for_cell[0], step_down[0])
                          && in_map_after(cell_y, axis_for_cell[1], step_down[1])
                          && in_map_after(cell_z, axis_for_cell[2], step_down[2]);
  assign finish_after_step = one_step_left || ((entered || in_map) && !in_map_after_step);

  // A clocked walk starts a ray exactly when none is active or the active one finishes. That
  // select is kept in four equal registers, one for each group of walk registers, so no wide fan-out
  // waits on the walk's state; the unit bench checks every copy against !active || finish. The
  // select for an advancing walk is worked out first, so the crossbar's grant picks it last.
  always_comb begin
    if (pending_valid && (!active || finish)) begin
      load_select_advanced = (pending_step_on == 3'b000);
    end else if (active && !finish) begin
      load_select_advanced = finish_after_step;
    end else begin
      load_select_advanced = load_select[0];
    end
  end

  assign load_select_next = advance ? load_select_advanced : load_select[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      load_select <= '1;
    end else begin
      load_select <= {4{load_select_next}};
    end
  end

  always_ff @(posedge walk_clk) begin
    if (load_select[0]) begin
      diff_xy <= {pending_diff_xy[17:12], 1'b0, pending_diff_xy[11:6], 1'b0, pending_diff_xy[5:0]};
      diff_xz <= {pending_diff_xz[17:12], 1'b0, pending_diff_xz[11:6], 1'b0, pending_diff_xz[5:0]};
    end else begin
      diff_xy <= diff_xy_next;
      diff_xz <= diff_xz_next;
    end
  end

  always_ff @(posedge walk_clk) begin
    if (load_select[1]) begin
      diff_yz <= {pending_diff_yz[17:12], 1'b0, pending_diff_yz[11:6], 1'b0, pending_diff_yz[5:0]};
      entered <= 1'b0;
    end else begin
      diff_yz <= diff_yz_next;
      entered <= entered || in_map;
    end
  end

  always_ff @(posedge walk_clk) begin
    if (load_select[2]) begin
      cell_x <= pending_cell_x;
      cell_y <= pending_cell_y;
      cell_z <= pending_cell_z;
    end else begin
      cell_x <= cell_x_next;
      cell_y <= cell_y_next;
      cell_z <= cell_z_next;
    end
  end

  always_ff @(posedge walk_clk) begin
    if (load_select[3]) begin
      axis_for_cell <= start_axis;
      axis_for_count <= start_axis;
      axis_for_xy <= {2{start_axis[1], start_axis[0]}};
      axis_for_xz <= {2{start_axis[2], start_axis[0]}};
      axis_for_yz <= {2{start_axis[2], start_axis[1]}};
      step_on <= pending_step_on;
      count_x <= pending_count_x;
      count_y <= pending_count_y;
      count_z <= pending_count_z;
    end else begin
      axis_for_cell <= next_axis;
      axis_for_count <= next_axis;
      axis_for_xy <= {2{next_axis[1], next_axis[0]}};
      axis_for_xz <= {2{next_axis[2], next_axis[0]}};
      axis_for_yz <= {2{next_axis[2], next_axis[1]}};
      step_on <= step_on_next;
      count_x <= count_x - 9'(axis_for_count[0]);
      count_y <= count_y - 9'(axis_for_count[1]);
      count_z <= count_z - 9'(axis_for_count[2]);
    end
  end

  // outputs
  assign pending_free = !pending_valid;
  assign idle = !pending_valid && !active;
  assign update_valid = emit;
  assign update_cell = {cell_z[6:0], cell_y[6:0], cell_x[6:0]};
  assign update_hit = last;

endmodule

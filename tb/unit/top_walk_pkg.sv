// Reference voxel walk for top tests

package top_walk_pkg;

  typedef struct {
    logic [20:0] voxel;
    logic        hit;
  } update_t;

  // reference walk, written from the voxel traversal rules
  function automatic void walk(input longint start_position[3], input longint end_position[3], input bit range_flag, ref update_t result[$], output bit discarded);
    longint delta[3];
    longint step[3];
    longint crossing[3];
    longint increment[3];
    longint position_cell[3];
    longint left[3];
    longint count;
    longint product;
    longint distance;
    longint fraction;
    int chosen;
    update_t update;
    bit in_map;
    discarded = 1'b0;
    result = {};
    for (int a = 0; a < 3; a++) begin
      delta[a] = end_position[a] - start_position[a];
      if (delta[a] >= 65536 || delta[a] <= -65536) begin
        discarded = 1'b1;
      end
    end
    if (discarded) begin
      return;
    end
    for (int a = 0; a < 3; a++) begin
      step[a] = (delta[a] > 0) ? 1 : ((delta[a] < 0) ? -1 : 0);
      crossing[a] = 0;
      increment[a] = 0;
      if (step[a] != 0) begin
        fraction = start_position[a] & 255;
        distance = (step[a] > 0) ? 256 - fraction : fraction;
        product = 1;
        for (int b = 0; b < 3; b++) begin
          if (b != a && delta[b] != 0) begin
            product = product * ((delta[b] < 0) ? -delta[b] : delta[b]);
          end
        end
        crossing[a] = distance * product;
        increment[a] = 256 * product;
      end
      position_cell[a] = start_position[a] >>> 8;
    end
    count = 0;
    for (int a = 0; a < 3; a++) begin
      longint span;
      span = (end_position[a] >>> 8) - position_cell[a];
      left[a] = (span < 0) ? -span : span;
      count = count + left[a];
    end
    for (longint n = 0; n <= count; n++) begin
      if (n > 0) begin
        chosen = -1;
        for (int a = 0; a < 3; a++) begin
          if (left[a] != 0 && (chosen < 0 || crossing[a] < crossing[chosen])) begin
            chosen = a;
          end
        end
        position_cell[chosen] = position_cell[chosen] + step[chosen];
        crossing[chosen] = crossing[chosen] + increment[chosen];
        left[chosen] = left[chosen] - 1;
      end
      in_map = 1'b1;
      for (int a = 0; a < 3; a++) begin
        if (position_cell[a] < 0 || position_cell[a] > 127) begin
          in_map = 1'b0;
        end
      end
      if (in_map && !(n == count && range_flag)) begin
        update.voxel = {7'(position_cell[2]), 7'(position_cell[1]), 7'(position_cell[0])};
        update.hit = (n == count);
        result.push_back(update);
      end
    end
  endfunction

endpackage

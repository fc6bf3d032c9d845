// Query pipeline

module omu_query
  import omu_pkg::*;
#(
  localparam int PORTS = SLICE_PORTS,
  localparam int STAGES = SLICE_QUERY_LATENCY - 1,
  localparam int READ_STAGES = 2 * LEVELS
) (
  input  logic clk,
  input  logic reset,
  input  logic        query_valid,
  input  logic        query_status,
  input  logic [17:0] query_voxel,
  input  logic        map_full,
  input  logic [4:0]  drops,
  output logic [PORTS-1:0] request_valid,
  output logic [PORTS-1:0][7:0] request_address,
  output logic [PORTS-1:0][2:0] request_octant,
  input  logic [PORTS-1:0][15:0] data_entry,
  output logic        response_valid,
  output logic [15:0] response_data
);

  // Stage 0 is the slice input register; stage k holds a query k cycles later
  logic        valid [0:STAGES];
  logic        done [0:STAGES];
  logic        issued [0:STAGES];
  logic [17:0] voxel [0:STAGES];
  logic [15:0] entry [0:STAGES];
  logic [2:0]  port [0:STAGES];
  logic [7:0]  address [0:STAGES];
  logic        valid_q [1:STAGES];
  logic        done_q [1:READ_STAGES];
  logic        issued_q [1:READ_STAGES+1];
  logic [17:0] voxel_q [1:READ_STAGES];
  logic [15:0] entry_q [1:STAGES];
  logic [2:0]  port_q [1:READ_STAGES+1];
  logic [7:0]  address_q [1:READ_STAGES];
  logic        requesting [0:STAGES];
  logic [15:0] returned [0:STAGES];
  logic        granted [0:STAGES];

  // Give the octant of a local voxel at a level
  function automatic logic [2:0] octant(input logic [14:0] local_voxel, input int level);
    octant = {local_voxel[14 - level], local_voxel[9 - level], local_voxel[4 - level]};
  endfunction

  // Select a port's field; a port number past the last port gives zero, never an unknown
  function automatic logic [7:0] port_address(input logic [PORTS-1:0][7:0] fields, input logic [2:0] index);
    port_address = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (index == 3'(p)) begin
        port_address = fields[p];
      end
    end
  endfunction

  function automatic logic [15:0] port_entry(input logic [PORTS-1:0][15:0] fields, input logic [2:0] index);
    port_entry = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (index == 3'(p)) begin
        port_entry = fields[p];
      end
    end
  endfunction

  // Present the new query and the registered stages
  always_comb begin
    for (int i = 1; i <= STAGES; i++) begin
      valid[i] = valid_q[i];
      entry[i] = entry_q[i];
      done[i] = 1'b1;
      issued[i] = 1'b0;
      voxel[i] = '0;
      port[i] = '0;
      address[i] = '0;
      if (i <= READ_STAGES) begin
        done[i] = done_q[i];
        voxel[i] = voxel_q[i];
        address[i] = address_q[i];
      end
      if (i <= READ_STAGES + 1) begin
        port[i] = port_q[i];
      end
      if (i <= READ_STAGES + 1 && i % 2 == 1) begin
        issued[i] = issued_q[i];
      end
    end
    valid[0] = query_valid;
    voxel[0] = query_voxel;
    issued[0] = 1'b0;
    port[0] = 3'(ROOT_PORT);
    address[0] = {5'd0, query_voxel[17:15]};
    if (query_status) begin
      done[0] = 1'b1;
      entry[0] = {10'd0, map_full, drops};
    end else begin
      done[0] = 1'b0;
      entry[0] = '0;
    end
  end

  // Request reads from the even stages, oldest first
  always_comb begin
    request_valid = '0;
    request_address = '0;
    request_octant = '0;
    for (int i = 0; i <= STAGES; i++) begin
      requesting[i] = 1'b0;
      granted[i] = 1'b0;
    end
    for (int i = 0; i <= 2 * LEVELS; i += 2) begin
      requesting[i] = valid[i] & ~done[i];
    end
    for (int i = 0; i <= 2 * LEVELS; i += 2) begin
      for (int p = 0; p < PORTS; p++) begin
        if (requesting[i] && port[i] == 3'(p)) begin
          request_valid[p] = 1'b1;
          request_address[p] = address[i];
          request_octant[p] = octant(voxel[i][14:0], i / 2);
        end
      end
    end
    for (int i = 2 * LEVELS; i >= 0; i -= 2) begin
      if (requesting[i]) begin
        granted[i] = port_address(request_address, port[i]) == address[i];
      end
    end
  end

  // Take each stage's entry from the port it read
  always_comb begin
    for (int i = 0; i <= STAGES; i++) begin
      returned[i] = port_entry(data_entry, port[i]);
    end
  end

  // Advance the stages
  always_ff @(posedge clk) begin
    for (int i = 1; i <= STAGES; i++) begin
      if (reset) begin
        valid_q[i] <= 1'b0;
      end else begin
        valid_q[i] <= valid[i - 1];
      end
    end
  end

  // Keep the read fields only as far as the stages that use them
  always_ff @(posedge clk) begin
    for (int i = 1; i <= STAGES; i++) begin
      if (issued[i - 1]) begin
        entry_q[i] <= returned[i - 1];
      end else begin
        entry_q[i] <= entry[i - 1];
      end
      if (i <= READ_STAGES) begin
        voxel_q[i] <= voxel[i - 1];
        if (issued[i - 1]) begin
          done_q[i] <= ~returned[i - 1][15];
          address_q[i] <= returned[i - 1][7:0];
        end else begin
          done_q[i] <= done[i - 1];
          address_q[i] <= address[i - 1];
        end
      end
      if (i <= READ_STAGES + 1) begin
        if (issued[i - 1]) begin
          port_q[i] <= {1'b0, returned[i - 1][9:8]};
        end else begin
          port_q[i] <= port[i - 1];
        end
      end
      if (i <= READ_STAGES + 1 && i % 2 == 1) begin
        issued_q[i] <= requesting[i - 1] & granted[i - 1];
      end
    end
  end

  assign response_valid = valid[STAGES];
  assign response_data = entry[STAGES];

endmodule

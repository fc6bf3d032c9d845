// Response merge

module omu_rsp_merge
  import omu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          reset,
  input  logic                          scan_en,

  // response links after the last station
  input  logic [SLICES-1:0]             link_valid,
  input  logic [SLICES-1:0][15:0]       link_data,
  input  logic [SLICES-1:0][1:0]        link_credit,
  input  logic [SLICES-1:0]             link_ready,
  input  logic [SLICES-1:0]             link_idle,
  input  logic [SLICES-1:0]             link_map_full,

  // admitted query
  input  logic                          admit,
  input  logic                          admit_status,
  input  logic [13:0]                   admit_tag,
  input  logic [20:0]                   admit_cell,

  // slice state
  output logic [SLICES-1:0][1:0]        credit_return,
  output logic                          slices_ready,
  output logic                          slices_idle,
  output logic                          map_full,

  // query response port
  output logic                          qry_rsp_valid,
  input  logic                          qry_rsp_ready,
  output logic [63:0]                   qry_rsp_data,
  output logic                          response_taken
);

  localparam int POINTER_BITS = $clog2(QUERY_CREDITS);

  // merge input register
  logic [SLICES-1:0]                    input_valid;
  logic [SLICES-1:0][15:0]              input_data;
  logic [SLICES-1:0][1:0]               input_credit;
  logic [SLICES-1:0]                    input_ready;
  logic [SLICES-1:0]                    input_idle;
  logic [SLICES-1:0]                    input_map_full;

  // response store, one entry per query credit
  logic [QUERY_CREDITS-1:0]             entry_status;
  logic [QUERY_CREDITS-1:0][13:0]       entry_tag;
  logic [QUERY_CREDITS-1:0][47:0]       entry_payload;
  logic [QUERY_CREDITS-1:0]             entry_filled;
  logic [POINTER_BITS-1:0]              reserve_pointer;
  logic [POINTER_BITS-1:0]              fill_pointer;
  logic [POINTER_BITS-1:0]              read_pointer;
  logic                                 arrived;
  logic [15:0]                          voxel_entry;
  logic [47:0]                          status_word;
  logic [QUERY_CREDITS-1:0]             reserve_here;
  logic [QUERY_CREDITS-1:0]             fill_here;
  logic [QUERY_CREDITS-1:0]             request_clk;
  logic [QUERY_CREDITS-1:0]             payload_clk;
  logic                                 output_clk;
  logic                                 output_free;
  logic                                 output_load;

  // register the response links
  always_ff @(posedge clk) begin
    input_valid <= link_valid;
    input_data <= link_data;
    input_credit <= link_credit;
    input_ready <= link_ready;
    input_idle <= link_idle;
    input_map_full <= link_map_full;
  end

  // slice state
  assign credit_return = input_credit;

  always_ff @(posedge clk) begin
    if (reset) begin
      slices_ready <= 1'b0;
      slices_idle <= 1'b0;
      map_full <= 1'b0;
    end else begin
      slices_ready <= (input_ready == '1);
      slices_idle <= (input_idle == '1);
      map_full <= (input_map_full != '0);
    end
  end

  // combine the responses of one cycle
  assign arrived = (input_valid != '0);

  always_comb begin
    voxel_entry = 16'd0;
    for (int s = 0; s < SLICES; s++) begin
      if (input_valid[s]) begin
        voxel_entry = voxel_entry | input_data[s];
      end
      status_word[6*s +: 6] = input_data[s][5:0];
    end
  end

  // reserve an entry at admission and fill it in request order
  always_ff @(posedge clk) begin
    if (reset) begin
      reserve_pointer <= '0;
      fill_pointer <= '0;
      entry_filled <= '0;
    end else begin
      if (admit) begin
        reserve_pointer <= reserve_pointer + POINTER_BITS'(1);
      end
      if (arrived) begin
        fill_pointer <= fill_pointer + POINTER_BITS'(1);
      end
      for (int e = 0; e < QUERY_CREDITS; e++) begin
        if (arrived && (fill_pointer == POINTER_BITS'(e))) begin
          entry_filled[e] <= 1'b1;
        end else if (output_load && (read_pointer == POINTER_BITS'(e))) begin
          entry_filled[e] <= 1'b0;
        end
      end
    end
  end

  // clock each entry only when it is reserved or filled
  for (genvar e = 0; e < QUERY_CREDITS; e++) begin : g_entry
    assign reserve_here[e] = admit && (reserve_pointer == POINTER_BITS'(e));
    assign fill_here[e] = arrived && (fill_pointer == POINTER_BITS'(e));

    omu_clock_gate u_request_gate (
      .clk          (clk),
      .enable       (reserve_here[e]),
      .test_enable  (scan_en),
      .gated_clk    (request_clk[e])
    );

    omu_clock_gate u_payload_gate (
      .clk          (clk),
      .enable       (reserve_here[e] || fill_here[e]),
      .test_enable  (scan_en),
      .gated_clk    (payload_clk[e])
    );

    logic         status;
    logic [13:0]  tag;
    logic [47:0]  payload;

    always_ff @(posedge request_clk[e]) begin
      status <= admit_status;
      tag <= admit_tag;
    end

    // An entry is never reserved and filled in one cycle, so the fill alone selects the data and
    // the admission drives only the clock gate
    always_ff @(posedge payload_clk[e]) begin
      if (!fill_here[e]) begin
        payload <= {27'd0, admit_cell};
      end else if (status) begin
        payload <= status_word;
      end else begin
        payload <= {voxel_entry, payload[31:0]};
      end
    end

    assign entry_status[e] = status;
    assign entry_tag[e] = tag;
    assign entry_payload[e] = payload;
  end

  // response output register; the planner's ready drives one clock gate, not every data bit
  assign output_free = !qry_rsp_valid || qry_rsp_ready;
  assign output_load = output_free && entry_filled[read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
    end else if (output_load) begin
      read_pointer <= read_pointer + POINTER_BITS'(1);
    end
  end

  // return the query credit a cycle after the planner takes the response, to keep the port's ready off the credit count
  always_ff @(posedge clk) begin
    if (reset) begin
      response_taken <= 1'b0;
    end else begin
      response_taken <= qry_rsp_valid && qry_rsp_ready;
    end
  end

  // drop the response valid in the first reset cycle
  always_ff @(posedge clk) begin
    if (!rst_n || reset) begin
      qry_rsp_valid <= 1'b0;
    end else if (output_free) begin
      qry_rsp_valid <= entry_filled[read_pointer];
    end
  end

  omu_clock_gate u_output_gate (
    .clk          (clk),
    .enable       (output_load || reset),
    .test_enable  (scan_en),
    .gated_clk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      qry_rsp_data <= '0;
    end else begin
      qry_rsp_data <= {1'b0, entry_status[read_pointer], entry_tag[read_pointer], entry_payload[read_pointer]};
    end
  end

endmodule

// Slice response link output register

module omu_slice_out (
  input  logic        clk,
  input  logic        reset,
  input  logic        response_valid,
  input  logic [15:0] response_data,
  input  logic [1:0]  credit,
  input  logic        ready,
  input  logic        idle,
  input  logic        map_full,
  output logic        rsp_valid,
  output logic [15:0] rsp_data,
  output logic [1:0]  rsp_credit,
  output logic        rsp_ready,
  output logic        rsp_idle,
  output logic        rsp_map_full
);

  // Register every response output
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      rsp_data <= '0;
      rsp_credit <= '0;
      rsp_ready <= 1'b0;
      rsp_idle <= 1'b0;
      rsp_map_full <= 1'b0;
    end else begin
      rsp_valid <= response_valid;
      rsp_data <= response_data;
      rsp_credit <= credit;
      rsp_ready <= ready;
      rsp_idle <= idle;
      rsp_map_full <= map_full;
    end
  end

endmodule

// Reset staging

module omu_reset_stage (
  input  logic  clk,
  input  logic  rst_n,
  output logic  west_rst_n,
  output logic  reset
);

  localparam int HOLD_CYCLES = 12;

  logic [3:0] hold;

  // register the reset pin at the west edge
  always_ff @(posedge clk) begin
    west_rst_n <= rst_n;
  end

  // Hold the top in reset until responses sent before the slices' reset have drained. The last
  // such word leaves the merge input register 7 edges after the pin is sampled low, well inside the
  // hold; the link unit bench checks this for resets at every cycle of traffic.
  always_ff @(posedge clk) begin
    if (!west_rst_n) begin
      hold <= 4'(HOLD_CYCLES);
    end else if (hold != 4'd0) begin
      hold <= hold - 4'd1;
    end
  end

  // enter reset on the first edge that samples the pin low, so a one-cycle pulse leaves no ready cycle
  always_ff @(posedge clk) begin
    reset <= !rst_n || !west_rst_n || (hold != 4'd0);
  end

endmodule

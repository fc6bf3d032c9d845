// Status outputs

module omu_status (
  input  logic  clk,
  input  logic  reset,
  input  logic  ray_in_empty,
  input  logic  setup_empty,
  input  logic  traversers_idle,
  input  logic  crossbar_busy,
  input  logic  credits_full,
  input  logic  slices_ready,
  input  logic  slices_idle,
  input  logic  slices_map_full,
  output logic  link_empty,
  output logic  stat_idle,
  output logic  stat_map_full
);

  logic [1:0] link_busy;

  // follow crossbar traffic through the two request stations
  always_ff @(posedge clk) begin
    if (reset) begin
      link_busy <= 2'b00;
    end else begin
      link_busy <= {link_busy[0], crossbar_busy};
    end
  end

  assign link_empty = !crossbar_busy && (link_busy == 2'b00);

  // status registers
  always_ff @(posedge clk) begin
    if (reset) begin
      stat_idle <= 1'b0;
      stat_map_full <= 1'b0;
    end else begin
      stat_idle <= ray_in_empty && setup_empty && traversers_idle && link_empty && credits_full && slices_ready && slices_idle;
      stat_map_full <= slices_map_full;
    end
  end

endmodule

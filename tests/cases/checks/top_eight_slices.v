module omu_top (clk,
    d,
    q);
 input clk;
 input [7:0] d;
 output [7:0] q;

 wire [7:0] slice_d;

 BUFx2_ASAP7_75t_L \u_input[0]  (.A(d[0]),
    .Y(slice_d[0]));
 BUFx2_ASAP7_75t_L \u_input[1]  (.A(d[1]),
    .Y(slice_d[1]));
 BUFx2_ASAP7_75t_R \u_input[2]  (.A(d[2]),
    .Y(slice_d[2]));
 BUFx2_ASAP7_75t_R \u_input[3]  (.A(d[3]),
    .Y(slice_d[3]));
 assign slice_d[7:4] = d[7:4];
 omu_slice u_slice_0 (.clk(clk), .d(slice_d[0]), .q(q[0]));
 omu_slice u_slice_1 (.clk(clk), .d(slice_d[1]), .q(q[1]));
 omu_slice u_slice_2 (.clk(clk), .d(slice_d[2]), .q(q[2]));
 omu_slice u_slice_3 (.clk(clk), .d(slice_d[3]), .q(q[3]));
 omu_slice u_slice_4 (.clk(clk), .d(slice_d[4]), .q(q[4]));
 omu_slice u_slice_5 (.clk(clk), .d(slice_d[5]), .q(q[5]));
 omu_slice u_slice_6 (.clk(clk), .d(slice_d[6]), .q(q[6]));
 omu_slice u_slice_7 (.clk(clk), .d(slice_d[7]), .q(q[7]));
endmodule

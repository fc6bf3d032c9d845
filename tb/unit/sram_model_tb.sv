// Memory model check

module sram_model_tb;

  logic         clk;
  logic         bank_enable;
  logic         bank_write;
  logic [7:0]   bank_address;
  logic [127:0] bank_write_data;
  logic [127:0] bank_read_data;
  logic         bitmap_enable;
  logic         bitmap_write;
  logic [4:0]   bitmap_address;
  logic [45:0]  bitmap_write_data;
  logic [45:0]  bitmap_read_data;
  int           errors;

  fakeram_256x128 u_bank (
    .rd_out  (bank_read_data),
    .addr_in (bank_address),
    .we_in   (bank_write),
    .wd_in   (bank_write_data),
    .clk     (clk),
    .ce_in   (bank_enable)
  );

  fakeram_32x46 u_bitmap (
    .rd_out  (bitmap_read_data),
    .addr_in (bitmap_address),
    .we_in   (bitmap_write),
    .wd_in   (bitmap_write_data),
    .clk     (clk),
    .ce_in   (bitmap_enable)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Write one word into both memories
  task automatic write_both(logic [7:0] address, logic [127:0] data);
    bank_enable <= 1'b1;
    bank_write <= 1'b1;
    bank_address <= address;
    bank_write_data <= data;
    bitmap_enable <= 1'b1;
    bitmap_write <= 1'b1;
    bitmap_address <= address[4:0];
    bitmap_write_data <= data[45:0];
    @(posedge clk);
    bank_enable <= 1'b0;
    bank_write <= 1'b0;
    bitmap_enable <= 1'b0;
    bitmap_write <= 1'b0;
  endtask

  // Read one word from both memories and compare it
  task automatic read_both(logic [7:0] address, logic [127:0] expected);
    bank_enable <= 1'b1;
    bank_write <= 1'b0;
    bank_address <= address;
    bitmap_enable <= 1'b1;
    bitmap_write <= 1'b0;
    bitmap_address <= address[4:0];
    @(posedge clk);
    bank_enable <= 1'b0;
    bitmap_enable <= 1'b0;
    @(negedge clk);
    if (bank_read_data !== expected) begin
      $display("ERROR bank word %0d reads %h, expected %h", address, bank_read_data, expected);
      errors++;
    end
    if (bitmap_read_data !== expected[45:0]) begin
      $display("ERROR bitmap word %0d reads %h, expected %h", address[4:0], bitmap_read_data, expected[45:0]);
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    bank_enable = 1'b0;
    bank_write = 1'b0;
    bitmap_enable = 1'b0;
    bitmap_write = 1'b0;
    bank_address = '0;
    bitmap_address = '0;
    bank_write_data = '0;
    bitmap_write_data = '0;
    @(posedge clk);

    $display("memory model check: a write must replace the word");
    write_both(8'd3, {4{32'hffff_ffff}});
    write_both(8'd3, {4{32'h1234_5678}});
    read_both(8'd3, {4{32'h1234_5678}});

    $display("memory model check: clearing bits, as an allocation does");
    write_both(8'd9, {4{32'hffff_ffff}});
    write_both(8'd9, {4{32'hffff_fffe}});
    read_both(8'd9, {4{32'hffff_fffe}});

    $display("memory model check: other words keep their data");
    read_both(8'd3, {4{32'h1234_5678}});

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule

// Root groups of the subtrees

module omu_root
  import omu_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         read,
  input  logic         write,
  input  logic [2:0]   address,
  input  logic [127:0] write_word,
  output logic [127:0] read_word
);

  logic [SUBTREES-1:0][127:0] root_q;
  logic [2:0] read_address_q;

  // Keep each root group behind its own clock gate
  for (genvar r = 0; r < SUBTREES; r++) begin : g_root
    logic enable;
    logic gated_clk;

    assign enable = (write & (address == 3'(r))) | clear | reset;

    omu_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [127:0] word_q;

    always_ff @(posedge gated_clk) begin
      if (reset || clear) begin
        word_q <= '0;
      end else begin
        word_q <= write_word;
      end
    end

    assign root_q[r] = word_q;
  end

  // Register the read address; the word is selected in the cycle after the read, as a bank returns it
  always_ff @(posedge clk) begin
    if (read) begin
      read_address_q <= address;
    end
  end

  assign read_word = root_q[read_address_q];

endmodule

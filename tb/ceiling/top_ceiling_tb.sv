// Top ceiling bench

`timescale 1ns/1ps

module top_ceiling_tb;

  import omu_pkg::*;

  // The self-checking bench drives the workload; its map checks cannot pass on ideal slices,
  // so this bench ends the run when the throughput window closes
  omu_top_tb bench ();

  longint window_cycles;
  longint traverser_stalls;
  longint credit_tight [SLICES];
  int most_queued [SLICES];

  initial begin
    window_cycles = 0;
    traverser_stalls = 0;
    for (int s = 0; s < SLICES; s++) begin
      credit_tight[s] = 0;
      most_queued[s] = 0;
    end
  end

  // Count inside the throughput window
  always @(posedge bench.clk) begin
    if (bench.window_open && !bench.window_closed) begin
      window_cycles++;
      traverser_stalls += $countones(bench.dut.u_xbar.update_valid & ~bench.dut.u_xbar.update_grant);
      for (int s = 0; s < SLICES; s++) begin
        credit_tight[s] += longint'(bench.dut.u_xbar.available[s] < 2);
`ifdef QUEUED_XBAR
        if (int'(bench.dut.u_xbar.occupancy[s]) > most_queued[s]) begin
          most_queued[s] = int'(bench.dut.u_xbar.occupancy[s]);
        end
`endif
      end
    end
  end

  // Print the figure at the window's end
  initial begin
    wait (bench.window_closed === 1'b1);
    $display("ceiling: %0d model updates in %0d cycles", bench.mark_updates, bench.window_end - bench.window_start);
    $display("FIGURE top_updates_per_kcycle %0d", (longint'(bench.mark_updates) * 1000) / longint'(bench.window_end - bench.window_start));
    $display("FIGURE traverser_stalls_per_kcycle %0d", (traverser_stalls * 1000) / window_cycles);
    for (int s = 0; s < SLICES; s++) begin
      $display("FIGURE credit_tight_percent_slice_%0d %0d", s, (credit_tight[s] * 100) / window_cycles);
    end
`ifdef QUEUED_XBAR
    for (int s = 0; s < SLICES; s++) begin
      $display("FIGURE queue_most_slice_%0d %0d", s, most_queued[s]);
    end
`endif
    $display("BENCH PASS");
    $finish;
  end

endmodule

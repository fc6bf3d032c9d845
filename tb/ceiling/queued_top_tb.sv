// Top-level bench with the crossbar's queues

`timescale 1ns/1ps

module queued_top_tb;

  import omu_pkg::*;

  // The self-checking bench drives the case and checks the map; this bench watches the queues
  omu_top_tb bench ();

  int most_queued [SLICES];
  longint window_cycles;
  longint traverser_stalls;

  initial begin
    window_cycles = 0;
    traverser_stalls = 0;
    for (int s = 0; s < SLICES; s++) begin
      most_queued[s] = 0;
    end
  end

  // Record each queue's largest occupancy inside the throughput window
  always @(posedge bench.clk) begin
    if (bench.window_open && !bench.window_closed) begin
      window_cycles++;
      traverser_stalls += $countones(bench.dut.u_xbar.update_valid & ~bench.dut.u_xbar.update_grant);
      for (int s = 0; s < SLICES; s++) begin
        if (int'(bench.dut.u_xbar.occupancy[s]) > most_queued[s]) begin
          most_queued[s] = int'(bench.dut.u_xbar.occupancy[s]);
        end
      end
    end
  end

  // Print the queue figures when the bench ends
  final begin
    if (window_cycles != 0) begin
      $display("FIGURE traverser_stalls_per_kcycle %0d", (traverser_stalls * 1000) / window_cycles);
    end
    for (int s = 0; s < SLICES; s++) begin
      $display("FIGURE queue_most_slice_%0d %0d", s, most_queued[s]);
    end
  end

endmodule

// Rate-limited slice for the top's ceiling

module omu_slice
  import omu_pkg::*;
#(
  parameter int DESCENT_CONTEXTS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] req_lane0,
  input  logic [31:0] req_lane1,
  output logic        rsp_valid,
  output logic [15:0] rsp_data,
  output logic [1:0]  rsp_credit,
  output logic        rsp_ready,
  output logic        rsp_idle,
  output logic        rsp_map_full,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // The window holds SLICE_CREDITS entries in arrival order. An entry may be served four cycles
  // after its lane reaches the pins, as in the real slice (input register, arrival stage, entry
  // valid, epoch check). A token bucket limits the service to the rate given in thousandths of
  // an entry a cycle, and the bucket holds at most the given depth in thousandths (2 tokens unless
  // told, since a depth of one token loses the fraction whenever it fills). A served entry is
  // freed in the next cycle and its credit leaves the output register two cycles after that, at
  // most two a cycle, as the real slice's credit counter does.
  localparam int ENTRIES = SLICE_CREDITS;
  localparam int SETTLE = 4;

  int rate;
  int depth;
  int drain;
  int marker_stall;
  int most_a_cycle;

  // Window entries in order, each with its kind and the first cycle it may be served
  logic entry_marker [$];
  longint entry_ready [$];

  longint cycle;
  int tokens;
  longint last_serve;
  longint resume;
  int read_count;
  int credit_pending;
  logic [31:0] in_lane0;
  logic [31:0] in_lane1;
  logic [31:0] arrival_lane0;
  logic [31:0] arrival_lane1;
  logic [5:0] ready_count;
  int most_entries;
  longint served_entries;

  assign scan_out = '0;
  assign rsp_valid = 1'b0;
  assign rsp_data = '0;
  assign rsp_map_full = 1'b0;

  // Read the service settings
  initial begin
    if (!$value$plusargs("slice_rate=%d", rate)) begin
      rate = 1000;
    end
    most_a_cycle = (rate > 1000) ? 2 : 1;
    if (!$value$plusargs("slice_bucket=%d", depth)) begin
      depth = 2000;
    end
    if (!$value$plusargs("slice_drain=%d", drain)) begin
      drain = 7;
    end
    marker_stall = 3;
    most_entries = 0;
    served_entries = 0;
  end

  // Move lanes in, serve entries and return credits, once a cycle
  always @(posedge clk) begin
    int served;
    int credit_out;
    logic idle_now;

    if (!rst_n) begin
      entry_marker.delete();
      entry_ready.delete();
      cycle = 0;
      tokens = 0;
      last_serve = -100;
      resume = 0;
      read_count = 0;
      credit_pending = 0;
      in_lane0 = '0;
      in_lane1 = '0;
      arrival_lane0 = '0;
      arrival_lane1 = '0;
      ready_count <= '0;
      rsp_ready <= 1'b0;
      rsp_credit <= '0;
      rsp_idle <= 1'b0;
    end else begin
      // Count the credit of last cycle's reads and send at most two
      credit_out = (credit_pending >= 2) ? 2 : credit_pending;
      credit_pending = credit_pending + read_count - credit_out;
      rsp_credit <= 2'(credit_out);

      // Serve entries at the head within the token budget
      tokens = tokens + rate;
      if (tokens > depth) begin
        tokens = depth;
      end
      served = 0;
      while (entry_marker.size() > 0 && entry_ready[0] <= cycle && cycle >= resume && served < most_a_cycle) begin
        if (entry_marker[0]) begin
          // Retire a marker once the updates ahead of it have left the contexts
          if (served == 0 && read_count == 0 && cycle - last_serve >= longint'(drain)) begin
            void'(entry_marker.pop_front());
            void'(entry_ready.pop_front());
            served = 1;
            resume = cycle + longint'(marker_stall);
          end
          break;
        end
        if (tokens < 1000) begin
          break;
        end
        void'(entry_marker.pop_front());
        void'(entry_ready.pop_front());
        tokens = tokens - 1000;
        served++;
        served_entries++;
        last_serve = cycle;
      end

      // Allocate the lanes of the arrival stage
      if (arrival_lane0[31:30] == LANE_MARKER) begin
        entry_marker.push_back(1'b1);
        entry_ready.push_back(cycle + 2);
      end else begin
        if (arrival_lane0[31:30] == LANE_UPDATE) begin
          entry_marker.push_back(1'b0);
          entry_ready.push_back(cycle + 2);
        end
        if (arrival_lane1[31:30] == LANE_UPDATE) begin
          entry_marker.push_back(1'b0);
          entry_ready.push_back(cycle + 2);
        end
      end
      if (entry_marker.size() + served > ENTRIES) begin
        $display("BENCH FAIL: limited slice window holds %0d entries, over %0d", entry_marker.size() + served, ENTRIES);
        $finish;
      end
      if (entry_marker.size() + served > most_entries) begin
        most_entries = entry_marker.size() + served;
      end

      // Tell idle when nothing is held and the contexts have finished
      idle_now = (entry_marker.size() == 0) && (served == 0) && (read_count == 0) && (credit_pending == 0)
                 && (in_lane0[31:30] == LANE_NONE) && (in_lane1[31:30] == LANE_NONE)
                 && (arrival_lane0[31:30] == LANE_NONE) && (arrival_lane1[31:30] == LANE_NONE)
                 && (cycle - last_serve >= longint'(drain));
      rsp_idle <= idle_now && (ready_count == 6'd40);

      // Advance the input register and the arrival stage
      read_count = served;
      arrival_lane0 = in_lane0;
      arrival_lane1 = in_lane1;
      in_lane0 = req_lane0;
      in_lane1 = req_lane1;

      // Report ready as the real slice does, after its bitmap is written
      if (ready_count != 6'd40) begin
        ready_count <= ready_count + 6'd1;
      end
      rsp_ready <= ready_count == 6'd40;
      cycle++;
    end
  end

endmodule

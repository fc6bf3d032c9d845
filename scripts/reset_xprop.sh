#!/usr/bin/env bash
# Control outputs after reset from all unknown

set -u
cd "$(dirname "$0")/.."
root=$(pwd)

# sources, which may come from another checkout for a trial
source_root=${XPROP_SOURCE_ROOT:-$root}
work=${XPROP_WORK:-build/reset_xprop}
simulator=${XPROP_SIMULATOR:-}

# take the four-state simulator command from the tool settings
if [ -z "$simulator" ] && [ -f tools/tools.mk ]; then
  simulator=$(make --no-print-directory -s -f tools/tools.mk -f - print-simulator <<'MAKE'
print-simulator:
	@echo $(SIM) sim $(SIM_OPTIONS)
MAKE
)
fi
if [ -z "$simulator" ]; then
  echo "reset_xprop: FAIL no simulator command in tools/tools.mk"
  exit 1
fi

# list the RTL of the top from its design description, then the cell and macro models
if ! listed=$(python3 - "$source_root" <<'PY'
import glob
import json
import os
import sys

source_root = sys.argv[1]
design = json.load(open(os.path.join(source_root, "designs/omu_top.json")))
for pattern in design["files"]:
    matches = sorted(glob.glob(os.path.join(source_root, pattern)))
    if not matches:
        sys.exit("reset_xprop: FAIL no file matches " + pattern)
    for path in matches:
        print(os.path.realpath(path))
for name in ["tb/unit/slice_cells.sv", "tb/macros/fakeram_256x128.v", "tb/macros/fakeram_32x46.v"]:
    print(os.path.realpath(os.path.join(source_root, name)))
PY
); then
  echo "reset_xprop: FAIL cannot list the sources"
  exit 1
fi
mapfile -t sources <<< "$listed"
for file in "${sources[@]}"; do
  if [ ! -s "$file" ]; then
    echo "reset_xprop: FAIL missing $file"
    exit 1
  fi
done
echo "reset_xprop: ${#sources[@]} source files from $source_root"

rm -rf "$work"
mkdir -p "$work"

# Write the bench
# Inputs that carry no valid are held unknown, so only reset can make the outputs known.
cat > "$work/reset_xprop_tb.sv" <<'SV'
`timescale 1ns/1ps

module reset_xprop_tb;

  localparam int RESET_CYCLES = 16;
  localparam int READY_TIMEOUT = 4000;
  localparam int IDLE_TIMEOUT = 4000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ray_valid = 1'b0;
  logic [127:0] ray_data = 'x;
  logic qry_req_valid = 1'b0;
  logic [63:0] qry_req_data = 'x;
  logic qry_rsp_ready = 1'b1;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 'x;
  wire ray_ready;
  wire qry_req_ready;
  wire qry_rsp_valid;
  wire [63:0] qry_rsp_data;
  wire stat_idle;
  wire stat_map_full;
  wire [15:0] scan_out;
  int cycle = 0;
  int unknown = 0;
  int responses = 0;
  bit checking = 1'b0;
  bit handshakes_low = 1'b0;

  omu_top dut (.*);

  // clock of the func mode
  always #0.588 clk = ~clk;

  // Check the control outputs in every cycle once reset has acted
  always @(negedge clk) begin
    cycle++;
    if (handshakes_low && (ray_ready !== 1'b0 || qry_req_ready !== 1'b0 || qry_rsp_valid !== 1'b0)) begin
      $display("reset_xprop: cycle %0d in reset: ray_ready %b qry_req_ready %b qry_rsp_valid %b, expected 0",
               cycle, ray_ready, qry_req_ready, qry_rsp_valid);
      unknown++;
    end
    if (checking && $isunknown({ray_ready, qry_req_ready, qry_rsp_valid, stat_idle, stat_map_full})) begin
      if (unknown < 10) begin
        $display("reset_xprop: cycle %0d: ray_ready %b qry_req_ready %b qry_rsp_valid %b stat_idle %b stat_map_full %b",
                 cycle, ray_ready, qry_req_ready, qry_rsp_valid, stat_idle, stat_map_full);
      end
      unknown++;
    end
    if (checking && qry_rsp_valid === 1'b1) begin
      responses++;
      if ($isunknown(qry_rsp_data)) begin
        $display("reset_xprop: cycle %0d: response data %h has unknown bits", cycle, qry_rsp_data);
        unknown++;
      end
    end
  end

  // send one query and wait for its acceptance
  task automatic send_query(input logic [63:0] data);
    @(negedge clk);
    qry_req_valid = 1'b1;
    qry_req_data = data;
    do @(posedge clk); while (qry_req_ready !== 1'b1);
    @(negedge clk);
    qry_req_valid = 1'b0;
    qry_req_data = 'x;
  endtask

  initial begin
    int waited;

    // Reset from all unknown; the handshake outputs fall on the first edge
    $display("reset_xprop: reset for %0d cycles", RESET_CYCLES);
    @(posedge clk);
    @(negedge clk);
    handshakes_low = 1'b1;
    repeat (RESET_CYCLES - 1) @(posedge clk);
    @(negedge clk);
    checking = 1'b1;
    rst_n = 1'b1;
    handshakes_low = 1'b0;
    $display("reset_xprop: reset released at cycle %0d", cycle);

    // wait for both readies
    waited = 0;
    while (!(ray_ready === 1'b1 && qry_req_ready === 1'b1) && waited < READY_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= READY_TIMEOUT) begin
      $error("reset_xprop: FAIL readies not high %0d cycles after reset", READY_TIMEOUT);
    end
    $display("reset_xprop: ready at cycle %0d", cycle);

    // one ray through the map, then a voxel query and a status query
    @(negedge clk);
    ray_valid = 1'b1;
    ray_data = {2'd0, 1'b0, 5'd0, 20'sd2560, 20'sd2560, 20'sd2560, 20'sd7680, 20'sd3840, 20'sd2560};
    do @(posedge clk); while (ray_ready !== 1'b1);
    @(negedge clk);
    ray_valid = 1'b0;
    ray_data = 'x;
    send_query({1'b0, 1'b0, 14'd1, 27'd0, 7'd10, 7'd10, 7'd10});
    send_query({1'b0, 1'b1, 14'd2, 48'd0});
    $display("reset_xprop: ray and queries sent by cycle %0d", cycle);

    // wait for idle and both responses
    waited = 0;
    while (!(stat_idle === 1'b1 && responses >= 2) && waited < IDLE_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= IDLE_TIMEOUT) begin
      $error("reset_xprop: FAIL not idle with two responses %0d cycles after the queries", IDLE_TIMEOUT);
    end
    repeat (50) @(posedge clk);
    $display("reset_xprop: idle at cycle %0d, %0d responses", cycle, responses);

    if (unknown == 0) begin
      $display("RESET XPROP PASS");
    end else begin
      $error("RESET XPROP FAIL: %0d unknown or wrong control output samples", unknown);
    end
    $finish;
  end

endmodule
SV

# Run from all unknown in four states
echo "reset_xprop: running the four-state simulator"
bench=$(realpath "$work/reset_xprop_tb.sv")
start=$(date +%s)
# shellcheck disable=SC2086
(cd "$work" && $simulator --top reset_xprop_tb "${sources[@]}" "$bench") \
  > "$work/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep '^reset_xprop:' "$work/run.log"
if [ "$status" -eq 0 ] && grep -q '^RESET XPROP PASS' "$work/run.log"; then
  echo "reset_xprop: PASS in $seconds s"
  exit 0
fi
grep -m 5 -i 'error' "$work/run.log"
echo "reset_xprop: FAIL (exit $status, see $work/run.log)"
exit 1

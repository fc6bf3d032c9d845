// Slice update queue

module omu_slice_queue
  import omu_pkg::*;
#(
  parameter int DEPTH = SLICE_QUEUE_DEPTH
)
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  // up to two updates in
  input  logic                         write_first,
  input  logic                         write_second,
  input  logic [QUEUE_ENTRY_BITS-1:0]  first_entry,
  input  logic [QUEUE_ENTRY_BITS-1:0]  second_entry,

  // up to two updates out
  input  logic [1:0]                   read_count,
  output logic [QUEUE_ENTRY_BITS-1:0]  head_first,
  output logic [QUEUE_ENTRY_BITS-1:0]  head_second,

  // occupancy, from registers
  output logic                         free_one,
  output logic                         free_two,
  output logic                         holds_one,
  output logic                         holds_two
);

  localparam int ROWS = DEPTH / 2;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int OCCUPANCY_BITS = $clog2(DEPTH + 1);

  if ((DEPTH % 2) != 0 || DEPTH < 8 || DEPTH > 32) begin : g_depth_check
    $error("omu_slice_queue: DEPTH %0d is not an even number from 8 to 32", DEPTH);
  end

  // Take the updates into a stage register first and write them into the rows a cycle later,
  // so the grant ends at one register instead of fanning out to every row. The head reads past
  // the rows into the stage, so an update can leave in the cycle after its grant.
  logic                                stage_clk;
  logic                                staged_first;
  logic                                staged_second;
  logic [QUEUE_ENTRY_BITS-1:0]         staged_first_entry;
  logic [QUEUE_ENTRY_BITS-1:0]         staged_second_entry;

  // Keep even and odd entries in two banks, so that the two entries written or read in one
  // cycle always lie in different banks and each bank has one write port and one read port.
  logic [ROW_BITS-1:0]                 write_row;
  logic                                write_bank;
  logic [ROW_BITS-1:0]                 read_row;
  logic                                read_bank;
  logic [ROW_BITS-1:0]                 write_row_after;
  logic [ROW_BITS-1:0]                 read_row_after;
  logic [1:0]                          bank_write;
  logic [1:0][ROW_BITS-1:0]            bank_write_row;
  logic [1:0][QUEUE_ENTRY_BITS-1:0]    bank_write_entry;
  logic [1:0][ROW_BITS-1:0]            bank_read_row;
  logic [1:0][QUEUE_ENTRY_BITS-1:0]    bank_read_entry;
  logic [1:0][ROWS-1:0][QUEUE_ENTRY_BITS-1:0] stored;
  logic [QUEUE_ENTRY_BITS-1:0]         row_first;
  logic [QUEUE_ENTRY_BITS-1:0]         row_second;

  // occupancy of the rows, and of the whole queue with the stage
  logic [OCCUPANCY_BITS-1:0]           rows_used;
  logic [OCCUPANCY_BITS-1:0]           occupancy;
  logic [2:0][OCCUPANCY_BITS-1:0]      rows_used_read;
  logic [2:0]                          rows_hold_one_read;
  logic [2:0]                          rows_hold_two_read;
  logic [2:0][3:0]                     rows_room_read;
  logic                                rows_hold_one;
  logic                                rows_hold_two;
  logic [3:0]                          rows_room;

  function automatic logic [ROW_BITS-1:0] row_after(input logic [ROW_BITS-1:0] row);
    return (row == ROW_BITS'(ROWS - 1)) ? '0 : row + ROW_BITS'(1);
  endfunction

  // stage register, clocked only when an update arrives
  omu_clock_gate u_stage_gate (
    .clk          (clk),
    .enable       (write_first),
    .test_enable  (scan_en),
    .gated_clk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged_first_entry <= first_entry;
    staged_second_entry <= second_entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      staged_first <= 1'b0;
      staged_second <= 1'b0;
    end else begin
      staged_first <= write_first;
      staged_second <= write_second;
    end
  end

  // steer the first staged update to the write pointer's bank, the second to the other
  assign write_row_after = row_after(write_row);
  assign read_row_after = row_after(read_row);
  assign bank_write[0] = write_bank ? staged_second : staged_first;
  assign bank_write[1] = write_bank ? staged_first : staged_second;
  assign bank_write_row[0] = write_bank ? write_row_after : write_row;
  assign bank_write_row[1] = write_row;
  assign bank_write_entry[0] = write_bank ? staged_second_entry : staged_first_entry;
  assign bank_write_entry[1] = write_bank ? staged_first_entry : staged_second_entry;

  // entry rows, each clocked only when written
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic                         row_write;
      logic                         row_clk;
      logic [QUEUE_ENTRY_BITS-1:0]  entry;

      assign row_write = bank_write[b] && (bank_write_row[b] == ROW_BITS'(r));

      omu_clock_gate u_gate (
        .clk          (clk),
        .enable       (row_write),
        .test_enable  (scan_en),
        .gated_clk    (row_clk)
      );

      always_ff @(posedge row_clk) begin
        entry <= bank_write_entry[b];
      end

      assign stored[b][r] = entry;
    end
  end

  // read the two oldest rows
  assign bank_read_row[0] = read_bank ? read_row_after : read_row;
  assign bank_read_row[1] = read_row;
  assign bank_read_entry[0] = stored[0][bank_read_row[0]];
  assign bank_read_entry[1] = stored[1][bank_read_row[1]];
  assign row_first = read_bank ? bank_read_entry[1] : bank_read_entry[0];
  assign row_second = read_bank ? bank_read_entry[0] : bank_read_entry[1];

  // continue into the stage where the rows run short
  assign head_first = rows_hold_one ? row_first : staged_first_entry;

  always_comb begin
    if (rows_hold_two) begin
      head_second = row_second;
    end else if (rows_hold_one) begin
      head_second = staged_first_entry;
    end else begin
      head_second = staged_second_entry;
    end
  end

  // At the edge the rows take the staged updates and lose the reads, so their new count is the
  // whole occupancy less the reads. Work it out with its flags for 0, 1 and 2 reads, from
  // registers alone, and pick one with the reads, which come late. Flag rows_room[k] tells that
  // the rows hold at most DEPTH - 1 - k entries.
  assign occupancy = rows_used + OCCUPANCY_BITS'(staged_first) + OCCUPANCY_BITS'(staged_second);

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      rows_used_read[r] = occupancy - OCCUPANCY_BITS'(r);
      rows_hold_one_read[r] = (int'(occupancy) - r >= 1);
      rows_hold_two_read[r] = (int'(occupancy) - r >= 2);
      for (int k = 0; k < 4; k++) begin
        rows_room_read[r][k] = (int'(occupancy) - r <= DEPTH - 1 - k);
      end
    end
  end

  // Tell the room and the entries of the whole queue from the row flags and the stage flags, a
  // few gates after the registers. The writes of a cycle then end at the stage flags alone and
  // pass no adder.
  always_comb begin
    if (staged_second) begin
      free_one = rows_room[2];
      free_two = rows_room[3];
      holds_one = 1'b1;
      holds_two = 1'b1;
    end else if (staged_first) begin
      free_one = rows_room[1];
      free_two = rows_room[2];
      holds_one = 1'b1;
      holds_two = rows_hold_one;
    end else begin
      free_one = rows_room[0];
      free_two = rows_room[1];
      holds_one = rows_hold_one;
      holds_two = rows_hold_two;
    end
  end

  // move the pointers and the counts
  always_ff @(posedge clk) begin
    if (reset) begin
      write_row <= '0;
      write_bank <= 1'b0;
      read_row <= '0;
      read_bank <= 1'b0;
      rows_used <= '0;
      rows_hold_one <= 1'b0;
      rows_hold_two <= 1'b0;
      rows_room <= '1;
    end else begin
      if (staged_second || (staged_first && write_bank)) begin
        write_row <= write_row_after;
      end
      if (staged_first && !staged_second) begin
        write_bank <= !write_bank;
      end
      if ((read_count == 2'd2) || ((read_count == 2'd1) && read_bank)) begin
        read_row <= read_row_after;
      end
      if (read_count == 2'd1) begin
        read_bank <= !read_bank;
      end
      rows_used <= rows_used_read[read_count];
      rows_hold_one <= rows_hold_one_read[read_count];
      rows_hold_two <= rows_hold_two_read[read_count];
      rows_room <= rows_room_read[read_count];
    end
  end

endmodule

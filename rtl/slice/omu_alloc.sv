// Free group allocator

module omu_alloc
  import omu_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,
  output logic        ready,

  // take groups for a split
  input  logic        take_request,
  input  logic [2:0]  take_count,
  output logic        take_ok,
  output logic        take_full,
  output logic [3:0][9:0] pool_groups,

  // return a group after quarantine
  input  logic        free_request,
  input  logic [9:0]  free_group,
  output logic        free_ack,

  // bitmap memory
  output logic        bitmap_enable,
  output logic        bitmap_write,
  output logic [4:0]  bitmap_address,
  output logic [45:0] bitmap_write_data,
  input  logic [45:0] bitmap_read_data
);

  typedef enum logic [1:0] {
    STATE_INIT,
    STATE_IDLE,
    STATE_READ
  } state_t;

  localparam logic [45:0] WORD_ALL_FREE = {14'd32, 32'hffff_ffff};

  state_t      state_q;
  logic [4:0]  init_address_q;
  logic [31:0] summary_q;
  logic [3:0][9:0] pool_q;
  logic [2:0]  pool_count_q;
  logic [1:0]  pool_head_q;
  logic [1:0]  pool_tail_q;
  logic [1:0]  next_bank_q;
  logic        operation_free_q;
  logic [4:0]  word_q;
  logic [4:0]  free_bit_q;

  logic [3:0]  bank_nonempty;
  logic [1:0]  pick_bank;
  logic [2:0]  pick_word;
  logic        refill;
  logic [4:0]  first_free;
  logic [31:0] clear_mask;
  logic [2:0]  pop_count;
  logic        push;
  logic [9:0]  push_group;

  // Find the bank and word to refill from
  always_comb begin
    logic [7:0] byte_bits;
    for (int b = 0; b < BANKS; b++) begin
      bank_nonempty[b] = |summary_q[8 * b +: 8];
    end
    pick_bank = next_bank_q;
    for (int offset = BANKS - 1; offset >= 0; offset--) begin
      if (bank_nonempty[2'(next_bank_q + 2'(offset))]) begin
        pick_bank = 2'(next_bank_q + 2'(offset));
      end
    end
    byte_bits = summary_q[8 * pick_bank +: 8];
    pick_word = '0;
    for (int w = 7; w >= 0; w--) begin
      if (byte_bits[w]) begin
        pick_word = 3'(w);
      end
    end
    refill = (pool_count_q < 3'd4) & (|summary_q);
  end

  // Find the first free group in the word read
  always_comb begin
    first_free = '0;
    for (int i = 31; i >= 0; i--) begin
      if (bitmap_read_data[i]) begin
        first_free = 5'(i);
      end
    end
    clear_mask = ~(32'd1 << first_free);
  end

  // Drive the bitmap
  always_comb begin
    bitmap_enable = 1'b0;
    bitmap_write = 1'b0;
    bitmap_address = '0;
    bitmap_write_data = '0;
    free_ack = 1'b0;
    push = 1'b0;
    push_group = {word_q, first_free};
    case (state_q)
      STATE_INIT: begin
        bitmap_enable = 1'b1;
        bitmap_write = 1'b1;
        bitmap_address = init_address_q;
        bitmap_write_data = WORD_ALL_FREE;
      end
      STATE_IDLE: begin
        if (free_request) begin
          bitmap_enable = 1'b1;
          bitmap_address = free_group[9:5];
        end else if (refill) begin
          bitmap_enable = 1'b1;
          bitmap_address = {pick_bank, pick_word};
        end
      end
      STATE_READ: begin
        bitmap_address = word_q;
        if (operation_free_q) begin
          bitmap_enable = 1'b1;
          bitmap_write = 1'b1;
          bitmap_write_data[31:0] = bitmap_read_data[31:0] | (32'd1 << free_bit_q);
          bitmap_write_data[45:32] = bitmap_read_data[45:32] + 14'd1;
          free_ack = 1'b1;
        end else if (|bitmap_read_data[31:0]) begin
          bitmap_enable = 1'b1;
          bitmap_write = 1'b1;
          bitmap_write_data[31:0] = bitmap_read_data[31:0] & clear_mask;
          bitmap_write_data[45:32] = bitmap_read_data[45:32] - 14'd1;
          push = 1'b1;
        end
      end
      default: begin
        bitmap_enable = 1'b0;
      end
    endcase
  end

  // Decide a take a cycle ahead; only pushes can happen in between, so the groups are still there
  always_ff @(posedge clk) begin
    logic asking;
    asking = take_request & ready & ~take_ok & ~take_full;
    if (reset || clear) begin
      take_ok <= 1'b0;
      take_full <= 1'b0;
    end else begin
      take_ok <= asking & (pool_count_q >= take_count);
      take_full <= asking & (pool_count_q < take_count) & ~(|summary_q) & (state_q == STATE_IDLE) & ~free_request;
    end
  end

  assign pop_count = take_ok ? take_count : 3'd0;
  // Present the pool from its head
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pool_groups[i] = pool_q[2'(pool_head_q + 2'(i))];
    end
  end

  // Step the allocator
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      state_q <= STATE_INIT;
      init_address_q <= '0;
      summary_q <= '0;
      pool_count_q <= '0;
      pool_head_q <= '0;
      pool_tail_q <= '0;
      next_bank_q <= '0;
      ready <= 1'b0;
      operation_free_q <= 1'b0;
    end else begin
      case (state_q)
        STATE_INIT: begin
          init_address_q <= init_address_q + 5'd1;
          if (init_address_q == 5'(BITMAP_WORDS - 1)) begin
            state_q <= STATE_IDLE;
            summary_q <= '1;
            ready <= 1'b1;
          end
        end
        STATE_IDLE: begin
          if (free_request) begin
            state_q <= STATE_READ;
            operation_free_q <= 1'b1;
            word_q <= free_group[9:5];
            free_bit_q <= free_group[4:0];
          end else if (refill) begin
            state_q <= STATE_READ;
            operation_free_q <= 1'b0;
            word_q <= {pick_bank, pick_word};
            next_bank_q <= pick_bank + 2'd1;
          end
        end
        STATE_READ: begin
          state_q <= STATE_IDLE;
          if (operation_free_q) begin
            summary_q[word_q] <= 1'b1;
          end else begin
            summary_q[word_q] <= |(bitmap_read_data[31:0] & clear_mask);
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase

      // Pop taken groups at the head and push new ones at the tail of the ring
      pool_count_q <= pool_count_q - pop_count + 3'(push);
      pool_head_q <= pool_head_q + 2'(pop_count);
      if (push) begin
        pool_q[pool_tail_q] <= push_group;
        pool_tail_q <= pool_tail_q + 2'd1;
      end
    end
  end

endmodule

// Query admission

module omu_qry
  import omu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset,

  // query request port
  input  logic         qry_req_valid,
  output logic         qry_req_ready,
  input  logic [63:0]  qry_req_data,
  input  logic         slices_ready,

  // lanes held for a marker
  input  logic         marker_request,

  // admitted query to the crossbar and the response merge
  output logic         admit,
  output logic         admit_status,
  output logic [13:0]  admit_tag,
  output logic [20:0]  admit_cell,

  // response accepted by the planner
  input  logic         response_taken
);

  localparam int SLOT_BITS = 3;
  localparam int CREDIT_BITS = $clog2(QUERY_CREDITS + 1);

  // skid queue of two requests
  logic         head_valid;
  logic [35:0]  head_data;
  logic         skid_valid;
  logic [35:0]  skid_data;
  logic [35:0]  request;
  logic         accept;
  logic         head_free;
  logic         head_valid_next;
  logic         skid_valid_next;

  // admission state
  logic                                  parity;
  logic [SLICES-1:0][1:0][SLOT_BITS-1:0] slot_timer;
  logic [CREDIT_BITS-1:0]                credits_used;
  logic                                  head_status;
  logic [SLICES-1:0]                     head_slices;
  logic [SLICES-1:0]                     slot_busy;
  logic [35:0]                           head_source;
  logic                                  slots_free;
  logic                                  credit_free;

  // keep the status flag, tag and cell
  assign request = {qry_req_data[62:48], qry_req_data[20:0]};

  // take a request only while out of reset
  assign accept = qry_req_valid && qry_req_ready && rst_n;

  assign head_free = !head_valid || admit;
  assign head_valid_next = head_free ? (skid_valid || accept) : 1'b1;
  assign skid_valid_next = head_free ? (skid_valid && accept) : (skid_valid || accept);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // decode a request's slices as it enters the head, so admission starts from registers
  function automatic logic [SLICES-1:0] slices_of(input logic [35:0] data);
    logic [SLICES-1:0] slices;
    for (int s = 0; s < SLICES; s++) begin
      slices[s] = data[35] || ({data[19], data[12], data[5]} == 3'(s));
    end
    return slices;
  endfunction

  assign head_source = skid_valid ? skid_data : request;

  // Load the skid register whenever it is empty or moves to the head, so its enable does not wait
  // for the port's valid; a request loaded without a transfer is never marked valid
  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= head_source;
      head_slices <= slices_of(head_source);
    end
    if (!skid_valid || head_free) begin
      skid_data <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || reset) begin
      qry_req_ready <= 1'b0;
    end else begin
      qry_req_ready <= slices_ready && !(head_valid_next && skid_valid_next);
    end
  end

  // admit when every target slice has no query on this cycle parity and a response slot is free
  assign head_status = head_data[35];

  always_comb begin
    slots_free = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      if (head_slices[s] && slot_busy[s]) begin
        slots_free = 1'b0;
      end
    end
  end

  assign credit_free = (credits_used != CREDIT_BITS'(QUERY_CREDITS));
  assign admit = head_valid && slots_free && credit_free && !marker_request;
  assign admit_status = head_status;
  assign admit_tag = head_data[34:21];
  assign admit_cell = head_data[20:0];

  // Hold a slot for 16 cycles so two queries of one parity never meet in a slice. Only the
  // timer of this cycle's parity changes, so the other parity's timer tells now whether a slice is
  // busy in the next cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      parity <= 1'b0;
      slot_timer <= '0;
      slot_busy <= '0;
    end else begin
      parity <= !parity;
      for (int s = 0; s < SLICES; s++) begin
        slot_busy[s] <= (slot_timer[s][!parity] != '0);
        if (admit && head_slices[s]) begin
          slot_timer[s][parity] <= SLOT_BITS'(7);
        end else if (slot_timer[s][parity] != '0) begin
          slot_timer[s][parity] <= slot_timer[s][parity] - SLOT_BITS'(1);
        end
      end
    end
  end

  // response credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credits_used <= '0;
    end else begin
      credits_used <= credits_used + CREDIT_BITS'(admit) - CREDIT_BITS'(response_taken);
    end
  end

endmodule

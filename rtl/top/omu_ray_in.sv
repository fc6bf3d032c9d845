// Ray stream input

module omu_ray_in
  import omu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  reset,
  input  logic                  scan_en,

  // ray stream port
  input  logic                  ray_valid,
  output logic                  ray_ready,
  input  logic [127:0]          ray_data,
  input  logic                  slices_ready,

  // ray to setup
  output logic                  ray_out_valid,
  input  logic                  ray_out_ready,
  output logic                  ray_max_range,
  output logic signed [19:0]    ray_origin_x,
  output logic signed [19:0]    ray_origin_y,
  output logic signed [19:0]    ray_origin_z,
  output logic signed [19:0]    ray_end_x,
  output logic signed [19:0]    ray_end_y,
  output logic signed [19:0]    ray_end_z,
  output logic signed [11:0]    map_origin_x,
  output logic signed [11:0]    map_origin_y,
  output logic signed [11:0]    map_origin_z,

  // drain state
  input  logic                  setup_empty,
  input  logic                  traversers_idle,
  input  logic                  credits_full,
  input  logic                  slices_idle,
  input  logic                  link_empty,

  // marker to the crossbar
  output logic                  marker_request,
  output logic [LANE_BITS-1:0]  marker_lane0,
  output logic [LANE_BITS-1:0]  marker_lane1,
  input  logic                  marker_sent,
  output logic                  empty
);

  // input queue of two packets
  logic          head_valid;
  logic [127:0]  head_data;
  logic          skid_valid;
  logic [127:0]  skid_data;
  logic          accept;
  logic          pop;
  logic          head_free;
  logic          head_valid_next;
  logic          skid_valid_next;
  logic          head_load;
  logic          skid_load;
  logic          head_clk;
  logic          skid_clk;

  // configuration in force
  logic signed [13:0]  hit_increment;
  logic signed [13:0]  miss_increment;
  logic signed [13:0]  clamp_maximum;
  logic signed [13:0]  clamp_minimum;

  // head decode
  logic [1:0]    head_kind;
  logic          head_ray;
  logic          head_marker;
  logic          head_config;
  logic          origin_change;
  logic          front_drained;
  logic          unit_drained;
  logic [1:0]    marker_kind;
  logic          marker_ready;

  assign head_kind = head_data[127:126];
  assign head_ray = head_valid && (head_kind == PACKET_RAY);
  assign head_config = head_valid && (head_kind == PACKET_CONFIG);
  assign head_marker = head_valid && ((head_kind == PACKET_CONFIG) || (head_kind == PACKET_FRAME_END));
  assign origin_change = (head_data[69:58] != map_origin_x) || (head_data[57:46] != map_origin_y) || (head_data[45:34] != map_origin_z);

  // take a packet only while out of reset
  assign accept = ray_valid && ray_ready && rst_n;

  // retire rays to setup, markers when sent, reserved packets at once
  assign pop = head_ray ? ray_out_ready : (head_marker ? marker_sent : head_valid);
  assign head_free = !head_valid || pop;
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

  // clock a packet register only when it takes a packet
  assign head_load = head_free && (skid_valid || accept);
  assign skid_load = accept && (skid_valid || !head_free);

  omu_clock_gate u_head_gate (
    .clk          (clk),
    .enable       (head_load),
    .test_enable  (scan_en),
    .gated_clk    (head_clk)
  );

  omu_clock_gate u_skid_gate (
    .clk          (clk),
    .enable       (skid_load),
    .test_enable  (scan_en),
    .gated_clk    (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= skid_valid ? skid_data : ray_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= ray_data;
  end

  // ready only when a slot stays free, out of reset, with every slice ready
  always_ff @(posedge clk) begin
    if (!rst_n || reset) begin
      ray_ready <= 1'b0;
    end else begin
      ray_ready <= slices_ready && !(head_valid_next && skid_valid_next);
    end
  end

  // ray fields
  assign ray_out_valid = head_ray;
  assign ray_max_range = head_data[125];
  assign ray_origin_x = head_data[119:100];
  assign ray_origin_y = head_data[99:80];
  assign ray_origin_z = head_data[79:60];
  assign ray_end_x = head_data[59:40];
  assign ray_end_y = head_data[39:20];
  assign ray_end_z = head_data[19:0];

  // wait for earlier rays, and for the whole unit before a map clear
  assign front_drained = setup_empty && traversers_idle;
  assign unit_drained = front_drained && credits_full && slices_idle && link_empty;

  always_comb begin
    if (!head_config) begin
      marker_kind = MARKER_FRAME_END;
    end else if (origin_change) begin
      marker_kind = MARKER_CONFIG_CLEAR;
    end else begin
      marker_kind = MARKER_CONFIG;
    end
  end

  assign marker_ready = head_marker && !marker_sent && ((marker_kind == MARKER_CONFIG_CLEAR) ? unit_drained : front_drained);

  always_ff @(posedge clk) begin
    if (reset) begin
      marker_request <= 1'b0;
    end else begin
      marker_request <= marker_ready;
    end
  end

  // marker lanes carry the new configuration, or the one in force at a frame end
  assign marker_lane0[31:30] = LANE_MARKER;
  assign marker_lane0[29:28] = marker_kind;
  assign marker_lane0[27:14] = head_config ? head_data[125:112] : hit_increment;
  assign marker_lane0[13:0] = head_config ? head_data[111:98] : miss_increment;
  assign marker_lane1[31:30] = LANE_NONE;
  assign marker_lane1[29:28] = 2'd0;
  assign marker_lane1[27:14] = head_config ? head_data[97:84] : clamp_maximum;
  assign marker_lane1[13:0] = head_config ? head_data[83:70] : clamp_minimum;

  // apply a configuration once its marker is sent
  always_ff @(posedge clk) begin
    if (reset) begin
      hit_increment <= DEFAULT_HIT;
      miss_increment <= DEFAULT_MISS;
      clamp_maximum <= DEFAULT_CLAMP_MAX;
      clamp_minimum <= DEFAULT_CLAMP_MIN;
      map_origin_x <= 12'sd0;
      map_origin_y <= 12'sd0;
      map_origin_z <= 12'sd0;
    end else if (marker_sent && head_config) begin
      hit_increment <= head_data[125:112];
      miss_increment <= head_data[111:98];
      clamp_maximum <= head_data[97:84];
      clamp_minimum <= head_data[83:70];
      map_origin_x <= head_data[69:58];
      map_origin_y <= head_data[57:46];
      map_origin_z <= head_data[45:34];
    end
  end

  assign empty = !head_valid && !skid_valid;

endmodule

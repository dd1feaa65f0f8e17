module ffa_rotator
  import ffa_pkg::*;
#(
  parameter int LANES = 16,
  localparam int HALVES = SEGMENT_BINS / LANES,
  localparam int HALF_BITS = HALVES > 1 ? $clog2(HALVES) : 1,
  localparam int SHIFT_BITS = $clog2(LANES)
) (
  input  logic                                   clk,
  input  logic [BANKS-1:0][SEGMENT_BITS-1:0]     rd_data_a,
  input  logic [BANKS-1:0][SEGMENT_BITS-1:0]     rd_data_b,
  input  logic                                   sel_load,
  input  logic [SELECT_COPIES-1:0]               sel_buffer,
  input  logic [SELECT_COPIES-1:0]               sel_bank,
  input  logic [HALF_BITS-1:0]                   sel_half,
  input  logic                                   sel_first,
  input  logic                                   rot_load,
  input  logic [SHIFT_BITS-1:0]                  rot_shift,
  input  logic [HALF_BITS-1:0]                   rot_half,
  input  logic                                   rot_held,
  output logic [LANES*VALUE_BITS-1:0]            seg_data,
  output logic [LANES-1:0][VALUE_BITS-1:0]       top,
  output logic [LANES-1:0][VALUE_BITS-1:0]       bottom_even,
  output logic [LANES-1:0][VALUE_BITS-1:0]       bottom_odd
);

  localparam int LANE_BITS = LANES * VALUE_BITS;

  logic [SEGMENT_BITS-1:0]            top_word;
  logic [SEGMENT_BITS-1:0]            bottom_word;
  logic [LANE_BITS-1:0]               bottom_now;
  logic [LANE_BITS-1:0]               bottom_prev;
  logic [LANE_BITS-1:0]               bottom_first;
  logic [LANE_BITS-1:0]               bottom_next;
  logic [2*LANE_BITS-1:0]             window;
  logic [LANE_BITS+VALUE_BITS-1:0]    shifted;
  logic [SEGMENT_BITS-1:0]            top_segment;
  logic [LANE_BITS-1:0]               top_part;

  // buffer and bank select, each group of bins by its own copy of the selects
  for (genvar bin = 0; bin < SEGMENT_BINS; bin++) begin : g_select
    localparam int COPY = bin * SELECT_COPIES / SEGMENT_BINS;
    logic [BANKS-1:0][VALUE_BITS-1:0] source;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign source[bank] = sel_buffer[COPY] ? rd_data_b[bank][bin*VALUE_BITS +: VALUE_BITS] : rd_data_a[bank][bin*VALUE_BITS +: VALUE_BITS];
    end

    assign top_word[bin*VALUE_BITS +: VALUE_BITS] = source[sel_bank[COPY]];
    assign bottom_word[bin*VALUE_BITS +: VALUE_BITS] = source[~sel_bank[COPY]];
  end

  if (HALVES > 1) begin : g_half
    assign bottom_now = bottom_word[sel_half*LANE_BITS +: LANE_BITS];
    assign top_part = top_segment[rot_half*LANE_BITS +: LANE_BITS];
  end else begin : g_whole
    logic unused_half;
    assign unused_half = ^{sel_half, rot_half};
    assign bottom_now = bottom_word;
    assign top_part = top_segment;
  end

  // one-cycle T and B delay, and the pair's first B segment
  always_ff @(posedge clk) begin
    if (sel_load) begin
      top_segment <= top_word;
      bottom_prev <= bottom_now;
    end
  end

  always_ff @(posedge clk) begin
    if (sel_load && sel_first) begin
      bottom_first <= bottom_now;
    end
  end

  // the scorer takes the delayed T path
  assign seg_data = top_part;

  // the pair's last output segment wraps to its first B segment
  assign bottom_next = rot_held ? bottom_first : bottom_now;
  assign window = {bottom_next, bottom_prev};
  assign shifted = (LANE_BITS+VALUE_BITS)'(window >> (rot_shift * VALUE_BITS));

  // row 2p takes shift k and row 2p+1 takes k+1
  always_ff @(posedge clk) begin
    if (rot_load) begin
      top <= top_part;
      bottom_even <= shifted[LANE_BITS-1:0];
      bottom_odd <= shifted[VALUE_BITS +: LANE_BITS];
    end
  end

endmodule

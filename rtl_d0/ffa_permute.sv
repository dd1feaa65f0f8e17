module ffa_permute
  import ffa_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                                 clk,
  input  logic                                 stage_load,
  input  logic                                 stage_swap,
  input  logic [LANES-1:0][VALUE_BITS-1:0]     sum_even,
  input  logic [LANES-1:0][VALUE_BITS-1:0]     sum_odd,
  input  logic                                 ld_valid,
  input  logic [BEAT_BITS-1:0]                 ld_beat,
  input  logic [SEGMENT_BINS*NORM_BITS-1:0]    ld_data,
  output logic [BANKS-1:0][SEGMENT_BITS-1:0]   wr_data
);

  localparam int HALVES = SEGMENT_BINS / LANES;
  localparam int LANE_BITS = LANES * VALUE_BITS;

  logic [SEGMENT_BITS-1:0]                ld_word;
  logic [SEGMENT_BITS-1:0]                even_word;
  logic [LANE_BITS-1:0]                   odd_word;
  logic [SELECT_COPIES-1:0][BANKS-1:0]    take_even;
  logic                                   unused_stage;

  // every beat writes one bank, and the sequencer's write enables pick it, so neither the beat nor the
  // stage's load strobe is needed here
  assign unused_stage = ^{stage_load, ld_beat};

  // sign-extended load segment
  always_comb begin
    for (int i = 0; i < SEGMENT_BINS; i++) begin
      ld_word[i*VALUE_BITS +: VALUE_BITS] = VALUE_BITS'(signed'(ld_data[i*NORM_BITS +: NORM_BITS]));
    end
  end

  // sums registered behind the adders. A load beat takes the even word, because loads and stages never
  // overlap. With fewer lanes every half of the bank sees the same sums, and only one half is written.
  always_ff @(posedge clk) begin
    even_word <= ld_valid ? ld_word : {HALVES{sum_even}};
    odd_word <= sum_odd;
  end

  // rows 2p and 2p+1 go to opposite banks, which swap with p[4]; each group of bins has its own copy of
  // the select, in place of one register fanning out to every bit
  always_ff @(posedge clk) begin
    for (int c = 0; c < SELECT_COPIES; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        take_even[c][b] <= ld_valid | (b[0] == stage_swap);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int bin = 0; bin < SEGMENT_BINS; bin++) begin
        wr_data[b][bin*VALUE_BITS +: VALUE_BITS] <= take_even[bin * SELECT_COPIES / SEGMENT_BINS][b]
          ? even_word[bin*VALUE_BITS +: VALUE_BITS]
          : odd_word[(bin % LANES)*VALUE_BITS +: VALUE_BITS];
      end
    end
  end

endmodule

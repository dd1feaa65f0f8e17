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

  logic                    ld_bank;
  logic [SEGMENT_BITS-1:0] ld_word;
  logic [SEGMENT_BITS-1:0] even_word;
  logic [SEGMENT_BITS-1:0] odd_word;

  // sign-extended load segment
  assign ld_bank = load_bank(ld_beat);

  always_comb begin
    for (int i = 0; i < SEGMENT_BINS; i++) begin
      ld_word[i*VALUE_BITS +: VALUE_BITS] = VALUE_BITS'(signed'(ld_data[i*NORM_BITS +: NORM_BITS]));
    end
  end

  // with fewer lanes every half of the bank sees the same sums, and only one half is written
  assign even_word = {HALVES{sum_even}};
  assign odd_word = {HALVES{sum_odd}};

  // rows 2p and 2p+1 go to opposite banks, which swap with p[4]
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (ld_valid && ld_bank == b[0]) begin
        wr_data[b] <= ld_word;
      end else if (stage_load) begin
        wr_data[b] <= (b[0] ^ stage_swap) ? odd_word : even_word;
      end
    end
  end

endmodule

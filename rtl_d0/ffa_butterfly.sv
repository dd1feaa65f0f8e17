module ffa_butterfly
  import ffa_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic [LANES-1:0][VALUE_BITS-1:0] top,
  input  logic [LANES-1:0][VALUE_BITS-1:0] bottom_even,
  input  logic [LANES-1:0][VALUE_BITS-1:0] bottom_odd,
  output logic [LANES-1:0][VALUE_BITS-1:0] sum_even,
  output logic [LANES-1:0][VALUE_BITS-1:0] sum_odd
);

  // sums of 64 rows of 10-bit values fit exactly in 16 bits
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      sum_even[j] = top[j] + bottom_even[j];
      sum_odd[j] = top[j] + bottom_odd[j];
    end
  end

endmodule

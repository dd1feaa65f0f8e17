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

  // sums of 64 rows of 10-bit values fit exactly in 16 bits, so no carry leaves the top bit
  for (genvar adder = 0; adder < 2 * LANES; adder++) begin : g_adder
    logic [VALUE_BITS-1:0] sum;

    ffa_prefix_adder #(
      .BITS (VALUE_BITS)
    ) u_add (
      .augend (top[adder % LANES]),
      .addend (adder < LANES ? bottom_even[adder % LANES] : bottom_odd[adder % LANES]),
      .sum    (sum)
    );

    if (adder < LANES) begin : g_even
      assign sum_even[adder] = sum;
    end else begin : g_odd
      assign sum_odd[adder - LANES] = sum;
    end
  end

endmodule

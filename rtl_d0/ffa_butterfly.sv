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
  localparam int LEVELS = $clog2(VALUE_BITS);
  localparam int CARRIES = VALUE_BITS - 1;
  localparam int STEPS = 2 * LEVELS - 1;

  // Brent-Kung carry tree: steps 1 to LEVELS combine spans of 1, 2, 4 and 8 bits upwards, the later
  // steps fill in the carries between them. The propagate and carry nets are kept, because synthesis
  // otherwise folds the tree back into a ripple of full adders wherever its estimate shows time to spare,
  // and placement then loses more than that estimate holds.
  for (genvar adder = 0; adder < 2 * LANES; adder++) begin : g_adder
    logic [VALUE_BITS-1:0]               augend;
    logic [VALUE_BITS-1:0]               addend;
    logic [VALUE_BITS-1:0]               sum;
    logic [STEPS-1:0][CARRIES-1:0]       group_propagate;
    (* keep *) logic [VALUE_BITS-1:0]    propagate;
    (* keep *) logic [STEPS:0][CARRIES-1:0] group_generate;

    assign augend = top[adder % LANES];
    assign addend = adder < LANES ? bottom_even[adder % LANES] : bottom_odd[adder % LANES];
    assign propagate = augend ^ addend;
    assign group_generate[0] = augend[CARRIES-1:0] & addend[CARRIES-1:0];
    assign group_propagate[0] = propagate[CARRIES-1:0];

    for (genvar step = 1; step <= STEPS; step++) begin : g_step
      localparam bit UP = step <= LEVELS;
      localparam int SPAN = UP ? 1 << (step - 1) : 1 << (STEPS - step);

      for (genvar i = 0; i < CARRIES; i++) begin : g_bit
        localparam bit NODE = UP ? (i + 1) % (2 * SPAN) == 0
                                 : (i + 1) % (2 * SPAN) == SPAN && i + 1 > 2 * SPAN;

        // the last step needs no group propagate
        if (NODE) begin : g_node
          assign group_generate[step][i] = group_generate[step-1][i]
                                         | (group_propagate[step-1][i] & group_generate[step-1][i-SPAN]);
          if (step < STEPS) begin : g_span
            assign group_propagate[step][i] = group_propagate[step-1][i] & group_propagate[step-1][i-SPAN];
          end
        end else begin : g_pass
          assign group_generate[step][i] = group_generate[step-1][i];
          if (step < STEPS) begin : g_span
            assign group_propagate[step][i] = group_propagate[step-1][i];
          end
        end
      end
    end

    assign sum = propagate ^ {group_generate[STEPS], 1'b0};

    if (adder < LANES) begin : g_even
      assign sum_even[adder] = sum;
    end else begin : g_odd
      assign sum_odd[adder - LANES] = sum;
    end
  end

endmodule

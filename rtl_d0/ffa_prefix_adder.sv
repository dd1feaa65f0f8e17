module ffa_prefix_adder #(
  parameter int BITS = 16
) (
  input  logic [BITS-1:0] augend,
  input  logic [BITS-1:0] addend,
  output logic [BITS-1:0] sum
);

  localparam int CARRIES = BITS - 1;
  localparam int LEVELS = $clog2(BITS);
  localparam int STEPS = 2 * LEVELS - 1;

  // Brent-Kung carry tree: steps 1 to LEVELS combine spans of 1, 2, 4 and 8 bits upwards, the later steps
  // fill in the carries between them. No carry leaves the top bit. The propagate and carry nets are kept,
  // because synthesis otherwise folds the tree back into a ripple of full adders wherever its estimate
  // shows time to spare, and placement then loses more than that estimate holds.
  logic [STEPS-1:0][CARRIES-1:0]       group_propagate;
  (* keep *) logic [BITS-1:0]          propagate;
  (* keep *) logic [STEPS:0][CARRIES-1:0] group_generate;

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

endmodule

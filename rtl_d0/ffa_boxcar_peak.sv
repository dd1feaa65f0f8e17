module ffa_boxcar_peak #(
  parameter int LANES = 16,
  parameter int WIDTH = 16,
  parameter int FIRST_LEVELS = 2,
  parameter int DELAY = 0
) (
  input  logic                        clk,
  input  logic [LANES-1:0][WIDTH-1:0] sums,
  input  logic                        take,
  input  logic                        first,
  input  logic [6-$clog2(LANES):0]    group,
  output logic [WIDTH-1:0]            best,
  output logic [6:0]                  best_phase
);

  localparam int LEVELS = $clog2(LANES);
  localparam int SPANS = $clog2(WIDTH);
  localparam logic [WIDTH-1:0] SIGN = {1'b1, {(WIDTH - 1){1'b0}}};

  // compare tree, two levels a stage after the first, the left input wins a tie
  for (genvar k = 0; k <= LEVELS; k++) begin : level
    logic [(LANES >> k)-1:0][WIDTH-1:0] value;

    if (k == 0) begin : leaf
      assign value = sums;
    end else begin : node
      localparam bit HELD = k >= FIRST_LEVELS && (k - FIRST_LEVELS) % 2 == 0;
      logic [(LANES >> k)-1:0][WIDTH-1:0] larger;
      logic [(LANES >> k)-1:0][k-1:0]     larger_index;
      logic [(LANES >> k)-1:0][k-1:0]     index;

      for (genvar j = 0; j < (LANES >> k); j++) begin : pair
        logic             right;
        logic [WIDTH-1:0] augend;
        logic [WIDTH-1:0] addend;

        // The right input is the larger where right + ~left, sign bits flipped, carries out. The carry
        // comes from a tree of kept nets, because synthesis otherwise ripples it through every bit.
        assign augend = level[k-1].value[2*j+1] ^ SIGN;
        assign addend = ~(level[k-1].value[2*j] ^ SIGN);

        for (genvar s = 0; s <= SPANS; s++) begin : span
          localparam int GROUPS = ((WIDTH - 1) >> s) + 1;
          (* keep *) logic [GROUPS-1:0] group_generate;
          logic [GROUPS-1:0]            group_propagate;

          if (s == 0) begin : bits
            assign group_generate = augend & addend;
            assign group_propagate = augend | addend;
          end else begin : groups
            localparam int BELOW = ((WIDTH - 1) >> (s - 1)) + 1;

            for (genvar g = 0; g < GROUPS; g++) begin : group
              if (2 * g + 1 < BELOW) begin : node
                assign group_generate[g] = span[s-1].group_generate[2*g+1]
                                         | (span[s-1].group_propagate[2*g+1] & span[s-1].group_generate[2*g]);
                assign group_propagate[g] = span[s-1].group_propagate[2*g+1] & span[s-1].group_propagate[2*g];
              end else begin : pass
                assign group_generate[g] = span[s-1].group_generate[2*g];
                assign group_propagate[g] = span[s-1].group_propagate[2*g];
              end
            end
          end
        end

        assign right = span[SPANS].group_generate[0];
        assign larger[j] = right ? level[k-1].value[2*j+1] : level[k-1].value[2*j];

        if (k == 1) begin : bottom
          assign larger_index[j] = right;
        end else begin : upper
          assign larger_index[j] = right ? {1'b1, level[k-1].node.index[2*j+1]} : {1'b0, level[k-1].node.index[2*j]};
        end
      end

      if (HELD) begin : held
        always_ff @(posedge clk) begin
          value <= larger;
          index <= larger_index;
        end
      end else begin : open
        assign value = larger;
        assign index = larger_index;
      end
    end
  end

  // line up with the other widths
  logic [DELAY:0][WIDTH-1:0]  late_value;
  logic [DELAY:0][LEVELS-1:0] late_index;

  assign late_value[0] = level[LEVELS].value[0];
  assign late_index[0] = level[LEVELS].node.index[0];

  if (DELAY > 0) begin : delay
    always_ff @(posedge clk) begin
      late_value[DELAY:1] <= late_value[DELAY-1:0];
      late_index[DELAY:1] <= late_index[DELAY-1:0];
    end
  end

  // running best over the groups of a row
  always_ff @(posedge clk) begin
    if (take && (first || $signed(late_value[DELAY]) > $signed(best))) begin
      best <= late_value[DELAY];
      best_phase <= {group, late_index[DELAY]};
    end
  end

endmodule

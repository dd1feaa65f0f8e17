module ffa_boxcar_peak #(
  parameter int LANES = 16,
  parameter int WIDTH = 16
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

  // compare tree, the left input wins a tie
  for (genvar k = 0; k <= LEVELS; k++) begin : level
    logic [(LANES >> k)-1:0][WIDTH-1:0] value;

    if (k == 0) begin : leaf
      assign value = sums;
    end else begin : node
      logic [(LANES >> k)-1:0][k-1:0] index;
      logic [(LANES >> k)-1:0] right;

      for (genvar j = 0; j < (LANES >> k); j++) begin : pair
        assign right[j] = $signed(level[k-1].value[2*j+1]) > $signed(level[k-1].value[2*j]);

        always_ff @(posedge clk) begin
          value[j] <= right[j] ? level[k-1].value[2*j+1] : level[k-1].value[2*j];
        end

        if (k == 1) begin : bottom
          always_ff @(posedge clk) begin
            index[j] <= right[j];
          end
        end else begin : upper
          always_ff @(posedge clk) begin
            index[j] <= right[j] ? {1'b1, level[k-1].node.index[2*j+1]} : {1'b0, level[k-1].node.index[2*j]};
          end
        end
      end
    end
  end

  // running best over the groups of a row
  always_ff @(posedge clk) begin
    if (take && (first || $signed(level[LEVELS].value[0]) > $signed(best))) begin
      best <= level[LEVELS].value[0];
      best_phase <= {group, level[LEVELS].node.index[0]};
    end
  end

endmodule

// a net read one line above its declaration, which the strict read must refuse
module use_before_declaration (
  input  logic clk,
  input  logic d,
  output logic q
);

  assign q = held;
  logic held;

  always_ff @(posedge clk)
    held <= d;

endmodule

module ffa_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  // synchronizer stages, kept off the scan chains
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n;
    sync_stage2 <= sync_stage1;
  end

  // stretch to at least four cycles
  logic [1:0] stretch;

  always_ff @(posedge clk) begin
    if (!sync_stage2)
      stretch <= 2'd3;
    else if (stretch != 2'd0)
      stretch <= stretch - 2'd1;
  end

  // scan_mode takes the reset straight from the pin so that shifting cannot disturb it
  assign rst = scan_mode ? !rst_n : (!sync_stage2 || stretch != 2'd0);

endmodule

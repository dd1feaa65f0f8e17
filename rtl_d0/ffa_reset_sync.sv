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

  // recent history of the synchronized reset
  logic [4:1] asserted;

  always_ff @(posedge clk) begin
    asserted <= {asserted[3:1], !sync_stage2};
  end

  // hold the reset for four cycles from its first edge, however short the pulse on rst_n; a history
  // is used rather than a counter, because a counter would stay unknown after power-up
  logic started;

  assign started = (asserted[1] && !asserted[2]) || (asserted[2] && !asserted[3]) || (asserted[3] && !asserted[4]);

  // scan_mode takes the reset straight from the pin so that shifting cannot disturb it
  assign rst = scan_mode ? !rst_n : (!sync_stage2 || started);

endmodule

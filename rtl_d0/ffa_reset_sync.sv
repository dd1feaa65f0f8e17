module ffa_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst,
  output logic rst_next
);

  // synchronizer stages, kept off the scan chains
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n;
    sync_stage2 <= sync_stage1;
  end

  // recent history of the synchronized reset
  logic [3:1] asserted;

  always_ff @(posedge clk) begin
    asserted <= {asserted[2:1], !sync_stage2};
  end

  // Hold the reset for four cycles from its first edge, however short the pulse on rst_n. A history is
  // used rather than a counter, because a counter would stay unknown after power-up. The internal reset is
  // a register loaded with its own next value, decoded from the inputs of the synchronizer and the history,
  // so that its wide net starts at a flop and the port registers can take the next value to fall at the
  // edge where the reset asserts.
  logic started_next;
  logic internal_next;
  logic internal;

  assign started_next = (!sync_stage2 && !asserted[1]) || (asserted[1] && !asserted[2]) || (asserted[2] && !asserted[3]);
  assign internal_next = !sync_stage1 || started_next;

  always_ff @(posedge clk) begin
    internal <= internal_next;
  end

  // scan_mode takes the reset straight from the pin so that shifting cannot disturb it. The bypass net is
  // kept, so that rst_n reaches nothing but its gate: synthesis may otherwise add the choice's consensus
  // term, which leaves rst_n a timed path to every reset flop although scan_mode is held at 0.
  (* keep *) logic bypass;

  assign bypass = scan_mode && !rst_n;
  assign rst = bypass || (!scan_mode && internal);
  assign rst_next = bypass || (!scan_mode && internal_next);

endmodule

module ffa_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst,
  output logic port_enable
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
  // used rather than a counter, because a counter would stay unknown after power-up. The stretch is a
  // register loaded with its next value, decoded from the second stage and the history, so that the reset
  // is the OR of two registers. The first stage feeds nothing but the second.
  logic started;

  always_ff @(posedge clk) begin
    started <= (!sync_stage2 && !asserted[1]) || (asserted[1] && !asserted[2]) || (asserted[2] && !asserted[3]);
  end

  // scan_mode takes the reset straight from the pin so that shifting cannot disturb it. The bypass net is
  // kept, so that rst_n reaches nothing but its gate: synthesis may otherwise add the choice's consensus
  // term, which leaves rst_n a timed path to every reset flop although scan_mode is held at 0.
  (* keep *) logic bypass;

  assign bypass = scan_mode && !rst_n;
  assign rst = bypass || (!scan_mode && (!sync_stage2 || started));

  // a copy of the inverted reset for the two port registers' gates, so that the wide reset net is not on
  // their paths to the pins
  assign port_enable = !bypass && (scan_mode || (sync_stage2 && !started));

endmodule

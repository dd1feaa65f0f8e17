`timescale 1ns/1ps

module scan_shift_tb;
  `include "chains.svh"

  localparam realtime PERIOD = 10.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic s_axis_tready;

  ffa_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (128'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // one 32-bit LFSR a chain, each from its own seed
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  int longest;
  int cycles;
  int mismatches [CHAINS];
  int compared [CHAINS];
  int unknown [CHAINS];
  int failed;
  logic expected;

  // every bit shifted in, kept until it is due at scan_out
  logic history [CHAINS][$];

  initial begin
    longest = 0;
    foreach (CHAIN_LENGTH[c]) if (CHAIN_LENGTH[c] > longest) longest = CHAIN_LENGTH[c];
    cycles = 2 * longest + 64;
    foreach (lfsr[c]) lfsr[c] = (32'h1ace_b00c ^ (32'h9e37_79b9 * (c + 1))) | 32'd1;

    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = lfsr[c][31];
        history[c].push_back(lfsr[c][31]);
        lfsr[c] = step(lfsr[c]);
      end

      // after k + 1 rising edges the bit driven CHAIN_LENGTH cycles ago is at scan_out
      @(posedge clk);
      #(PERIOD / 4);
      for (int c = 0; c < CHAINS; c++) begin
        if (k + 1 < CHAIN_LENGTH[c]) continue;
        expected = history[c].pop_front() ^ CHAIN_INVERTS[c];
        compared[c]++;
        if (scan_out[c] !== expected) begin
          if ($isunknown(scan_out[c])) unknown[c]++;
          mismatches[c]++;
          if (mismatches[c] <= 3)
            $display("scan: chain %0d cycle %0d scan_out %b, expected %b", c, k + 1, scan_out[c], expected);
        end
      end
    end

    // results by chain
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan: chain %0d length %0d %s, %0d bits compared, %0d wrong (%0d unknown)", c, CHAIN_LENGTH[c],
               CHAIN_INVERTS[c] ? "inverting" : "not inverting", compared[c], mismatches[c], unknown[c]);
      if (mismatches[c] != 0 || compared[c] < longest) failed++;
    end
    if (failed != 0) begin
      $error("scan: %0d of %0d chains shift wrongly", failed, CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("scan: %0d chains shifted %0d cycles at %0.1f ns", CHAINS, cycles, PERIOD);
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule

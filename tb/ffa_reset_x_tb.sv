module ffa_reset_x_tb;
  import ffa_model_pkg::*;

  logic clk = 1'b0;
  logic rst_n;

  logic [127:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic s_axis_tuser;
  logic s_axis_tlast;

  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic m_axis_tuser;
  logic m_axis_tlast;

  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  ffa_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #0.5 clk = ~clk;

  ffa_model model = new();

  function automatic logic [127:0] pattern(int beat);
    logic [127:0] data;
    for (int i = 0; i < 16; i++)
      data[8*i +: 8] = 8'((beat * 7 + i * 13) % 61 - 30);
    return data;
  endfunction

  int cycle = 0;
  int errors = 0;
  int beat = 0;
  bit checking = 0;
  bit during_reset = 0;
  int packets = 0;

  // control outputs low in reset and known after it
  always @(posedge clk) begin
    cycle++;
    if (during_reset && (^{s_axis_tready, m_axis_tvalid} === 1'bx || s_axis_tready || m_axis_tvalid)) begin
      errors++;
      $error("cycle %0d: s_axis_tready %b m_axis_tvalid %b in reset", cycle, s_axis_tready, m_axis_tvalid);
    end
    if (checking && ^{s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast} === 1'bx) begin
      errors++;
      $error("cycle %0d: unknown control output: s_axis_tready %b m_axis_tvalid %b m_axis_tuser %b m_axis_tlast %b",
             cycle, s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast);
    end
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      out_beat_t want;
      if (^m_axis_tdata === 1'bx) begin
        errors++;
        $error("cycle %0d: unknown m_axis_tdata %h", cycle, m_axis_tdata);
      end else if (model.expect_marker) begin
        if (!(m_axis_tuser && m_axis_tlast && m_axis_tdata == RESET_MARKER)) begin
          errors++;
          $error("cycle %0d: first beat %h is not the reset marker", cycle, m_axis_tdata);
        end
        model.expect_marker = 0;
      end else if (model.packet_q.size() == 0) begin
        errors++;
        $error("cycle %0d: unexpected beat %h", cycle, m_axis_tdata);
      end else begin
        want = model.packet_q.pop_front();
        if (want != {m_axis_tuser, m_axis_tlast, m_axis_tdata}) begin
          errors++;
          $error("cycle %0d: beat %h, expected %h", cycle, m_axis_tdata, want.data);
        end
        if (m_axis_tlast)
          packets++;
      end
    end
    if (checking && s_axis_tvalid && s_axis_tready === 1'b1) begin
      model.sample_beat(s_axis_tdata, s_axis_tlast);
      beat++;
      s_axis_tvalid <= (beat < BEATS);
      s_axis_tdata <= pattern(beat);
      s_axis_tlast <= (beat == BEATS - 1);
    end
  end

  initial begin
    int guard;
    rst_n = 1'bx;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // reset from an unknown start
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    during_reset = 1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    during_reset = 0;
    checking = 1;

    // one block
    s_axis_tdata = pattern(0);
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b1;
    guard = 0;
    while ((packets == 0 || model.packet_q.size() > 0) && guard < 20000) begin
      @(negedge clk);
      guard++;
    end
    if (packets != 1 || beat != BEATS) begin
      errors++;
      $error("%0d sample beats taken and %0d packets received in %0d cycles", beat, packets, guard);
    end

    if (errors == 0)
      $display("RESET X CHECK PASS");
    else
      $error("RESET X CHECK FAIL: %0d errors", errors);
    $finish;
  end

endmodule

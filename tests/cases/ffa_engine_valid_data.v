// the engine with m_axis_tdata held at zero while m_axis_tvalid is low, so that an equivalence claim
// from a reset compares the data only where a receiver reads it
module ffa_engine_valid_data (clk, rst_n, s_axis_tdata, s_axis_tvalid, s_axis_tready, s_axis_tuser,
  s_axis_tlast, m_axis_tdata, m_axis_tvalid, m_axis_tready, m_axis_tuser, m_axis_tlast, scan_en,
  scan_mode, scan_in, scan_out);

  input clk;
  input rst_n;

  input [127:0] s_axis_tdata;
  input s_axis_tvalid;
  output s_axis_tready;
  input s_axis_tuser;
  input s_axis_tlast;

  output [63:0] m_axis_tdata;
  output m_axis_tvalid;
  input m_axis_tready;
  output m_axis_tuser;
  output m_axis_tlast;

  input scan_en;
  input scan_mode;
  input [15:0] scan_in;
  output [15:0] scan_out;

  wire [63:0] engine_data;

  ffa_engine u_engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (engine_data),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  assign m_axis_tdata = engine_data & {64{m_axis_tvalid}};

endmodule

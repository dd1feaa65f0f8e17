module ffa_axis_out (
  input  logic        clk,
  input  logic        rst,

  input  logic        pkt_valid,
  output logic        pkt_ready,
  input  logic [63:0] pkt_data,
  input  logic        pkt_last,

  input  logic        rep_valid,
  output logic        rep_ready,
  input  logic [63:0] rep_data,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast
);

  localparam logic [63:0] RESET_MARKER = {8'h04, 56'd0};

  // source selection
  logic marker_pending;
  logic in_packet;
  logic last_was_reply;
  logic space;
  logic pick_marker;
  logic pick_packet;
  logic pick_reply;

  always_comb begin
    pick_marker = marker_pending;
    pick_packet = 1'b0;
    pick_reply  = 1'b0;
    if (!marker_pending) begin
      if (in_packet)
        pick_packet = pkt_valid;
      else if (pkt_valid && rep_valid)
        pick_packet = last_was_reply;
      else
        pick_packet = pkt_valid;
      pick_reply = rep_valid && !in_packet && !pick_packet;
    end
  end

  assign pkt_ready = space && pick_packet;
  assign rep_ready = space && pick_reply;

  logic        load;
  logic [63:0] load_data;
  logic        load_user;
  logic        load_last;

  assign load = space && (pick_marker || pick_packet || pick_reply);

  always_comb begin
    if (pick_marker) begin
      load_data = RESET_MARKER;
      load_user = 1'b1;
      load_last = 1'b1;
    end else if (pick_packet) begin
      load_data = pkt_data;
      load_user = 1'b0;
      load_last = pkt_last;
    end else begin
      load_data = rep_data;
      load_user = 1'b1;
      load_last = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_pending <= 1'b1;
      in_packet      <= 1'b0;
      last_was_reply <= 1'b0;
    end else if (load) begin
      marker_pending <= 1'b0;
      if (pick_packet)
        in_packet <= !pkt_last;
      if (!pick_marker)
        last_was_reply <= pick_reply;
    end
  end

  // skid buffer
  logic        out_valid;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_user;
  logic        skid_last;
  logic        drain;

  // the reset also gates the port so that it falls at the edge where the reset asserts
  assign m_axis_tvalid = out_valid && !rst;

  assign drain = !out_valid || m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid     <= 1'b0;
      skid_valid    <= 1'b0;
      space         <= 1'b0;
    end else begin
      if (drain)
        out_valid     <= skid_valid || load;
      if (skid_valid && drain)
        skid_valid <= 1'b0;
      else if (load && !drain)
        skid_valid <= 1'b1;
      space <= !(skid_valid && !drain) && !(load && !drain);
    end
  end

  // the flags are reset so that no control output is unknown while tvalid is low
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (drain) begin
      if (skid_valid) begin
        m_axis_tuser <= skid_user;
        m_axis_tlast <= skid_last;
      end else if (load) begin
        m_axis_tuser <= load_user;
        m_axis_tlast <= load_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain) begin
      if (skid_valid)
        m_axis_tdata <= skid_data;
      else if (load)
        m_axis_tdata <= load_data;
    end
    if (load && !drain) begin
      skid_data <= load_data;
      skid_user <= load_user;
      skid_last <= load_last;
    end
  end

endmodule

module ffa_axis_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_enable,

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

  logic        load;
  logic [63:0] load_data;
  logic        load_user;
  logic        load_last;

  assign rep_ready = space && pick_reply;
  assign load      = space && (pick_marker || pick_packet || pick_reply);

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

  logic marker_pending_next;
  logic in_packet_next;
  logic last_was_reply_next;

  always_comb begin
    marker_pending_next = marker_pending;
    in_packet_next      = in_packet;
    last_was_reply_next = last_was_reply;
    if (load) begin
      marker_pending_next = 1'b0;
      if (pick_packet)
        in_packet_next = !pkt_last;
      if (!pick_marker)
        last_was_reply_next = pick_reply;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_pending <= 1'b1;
      in_packet      <= 1'b0;
      last_was_reply <= 1'b0;
    end else begin
      marker_pending <= marker_pending_next;
      in_packet      <= in_packet_next;
      last_was_reply <= last_was_reply_next;
    end
  end

  // skid buffer, loaded with every beat whether or not the output register takes it too, so that its
  // enable does not wait for m_axis_tready
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_user;
  logic        skid_last;
  logic        waiting;
  logic        drain;
  logic        out_valid;
  logic [63:0] next_data;
  logic        next_user;
  logic        next_last;

  always_ff @(posedge clk) begin
    if (load) begin
      skid_data <= load_data;
      skid_user <= load_user;
      skid_last <= load_last;
    end
  end

  assign waiting   = skid_valid || load;
  assign next_data = skid_valid ? skid_data : load_data;
  assign next_user = skid_valid ? skid_user : load_user;
  assign next_last = skid_valid ? skid_last : load_last;

  // output stage: every m_axis output is a register, and m_axis_tready comes last, as the select of the
  // register inputs
  assign drain = !out_valid || m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      space      <= 1'b0;
    end else begin
      skid_valid <= !drain && waiting;
      space      <= drain || !waiting;
    end
  end

  // pkt_ready leaves out pkt_valid, which the list pairs with it anyway, and keeps the rest of its decode in
  // two registers loaded beside the state, so that only rep_valid passes a gate on its way to the list's
  // wide enable
  logic output_free;
  logic packet_favoured;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_free     <= 1'b0;
      packet_favoured <= 1'b0;
    end else begin
      output_free     <= (drain || !waiting) && !marker_pending_next;
      packet_favoured <= (drain || !waiting) && !marker_pending_next && (in_packet_next || last_was_reply_next);
    end
  end

  assign pkt_ready = packet_favoured || (output_free && !rep_valid);

  // The port's gate falls at the edge where the reset asserts. tvalid cannot take the next cycle's reset at
  // its register's input, because that reset is known only from the synchronizer's first stage.
  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else if (drain)
      out_valid <= waiting;
  end

  assign m_axis_tvalid = out_valid && port_enable;

  // the flags are reset so that no control output is unknown while tvalid is low
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (drain) begin
      m_axis_tuser <= next_user;
      m_axis_tlast <= next_last;
    end
  end

  always_ff @(posedge clk) begin
    if (drain)
      m_axis_tdata <= next_data;
  end

endmodule

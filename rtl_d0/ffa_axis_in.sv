module ffa_axis_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_enable,
  input  logic         port_open,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,

  output logic         smp_valid,
  input  logic         smp_ready,
  output logic [127:0] smp_data,
  output logic         smp_last,

  output logic         cfg_valid,
  input  logic         cfg_ready,
  output logic [127:0] cfg_data
);

  logic         head_valid;
  logic [127:0] head_data;
  logic         head_user;
  logic         head_last;

  logic         tail_valid;
  logic [127:0] tail_data;
  logic         tail_user;
  logic         tail_last;

  logic push;
  logic pop;
  logic head_load;
  logic head_valid_next;
  logic tail_valid_next;
  logic cfg_taken;

  // head routing; a sample beat waits one cycle after a configuration beat, so that the normalizer's copy
  // of the settings has caught up by beat 0
  assign smp_valid = head_valid && !head_user && !cfg_taken;
  assign smp_data  = head_data;
  assign smp_last  = head_last;
  assign cfg_valid = head_valid && head_user;
  assign cfg_data  = head_data;

  assign push = s_axis_tvalid && s_axis_tready;
  assign pop  = (cfg_valid && cfg_ready) || (smp_valid && smp_ready);

  assign head_load = !head_valid || pop;

  // occupancy
  always_comb begin
    head_valid_next = head_valid;
    tail_valid_next = tail_valid;
    if (head_load) begin
      head_valid_next = tail_valid || push;
      tail_valid_next = 1'b0;
    end else if (push) begin
      tail_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      cfg_taken  <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      cfg_taken  <= cfg_valid && cfg_ready;
    end
  end

  // tready is a register behind the reset's port gate. It takes port_open one cycle late, which only delays
  // its rise and fall by a cycle: a beat taken after the port shuts waits in the buffer like any other.
  logic ready;

  always_ff @(posedge clk) begin
    if (rst)
      ready <= 1'b0;
    else
      ready <= port_open && !(head_valid_next && tail_valid_next);
  end

  assign s_axis_tready = ready && port_enable;

  // the data registers load whenever their entry is free, from registers alone, so that s_axis_tvalid
  // reaches only the valid flags; the head takes the tail first so that beats keep their order
  always_ff @(posedge clk) begin
    if (head_load) begin
      if (tail_valid) begin
        head_data <= tail_data;
        head_user <= tail_user;
        head_last <= tail_last;
      end else begin
        head_data <= s_axis_tdata;
        head_user <= s_axis_tuser;
        head_last <= s_axis_tlast;
      end
    end
    if (head_valid && !tail_valid) begin
      tail_data <= s_axis_tdata;
      tail_user <= s_axis_tuser;
      tail_last <= s_axis_tlast;
    end
  end

endmodule

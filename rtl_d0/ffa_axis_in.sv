module ffa_axis_in (
  input  logic         clk,
  input  logic         rst,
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

  logic ready;
  logic push;
  logic pop;
  logic head_load;
  logic tail_load;

  // head routing
  assign smp_valid = head_valid && !head_user;
  assign smp_data  = head_data;
  assign smp_last  = head_last;
  assign cfg_valid = head_valid && head_user;
  assign cfg_data  = head_data;

  // the reset also gates the port so that it falls at the edge where the reset asserts
  assign s_axis_tready = ready && port_open && !rst;

  assign push = s_axis_tvalid && s_axis_tready;
  assign pop  = head_valid && (head_user ? cfg_ready : smp_ready);

  assign head_load = !head_valid || pop;
  assign tail_load = push && head_valid && !pop;

  // occupancy
  logic [1:0] count;
  logic [1:0] count_next;

  assign count      = {1'b0, head_valid} + {1'b0, tail_valid};
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid    <= 1'b0;
      tail_valid    <= 1'b0;
      ready         <= 1'b0;
    end else begin
      if (head_load)
        head_valid <= tail_valid || push;
      if (tail_load)
        tail_valid <= 1'b1;
      else if (pop)
        tail_valid <= 1'b0;
      ready         <= count_next < 2'd2;
    end
  end

  // head takes the tail first so that beats keep their order
  always_ff @(posedge clk) begin
    if (head_load) begin
      if (tail_valid) begin
        head_data <= tail_data;
        head_user <= tail_user;
        head_last <= tail_last;
      end else if (push) begin
        head_data <= s_axis_tdata;
        head_user <= s_axis_tuser;
        head_last <= s_axis_tlast;
      end
    end
    if (tail_load) begin
      tail_data <= s_axis_tdata;
      tail_user <= s_axis_tuser;
      tail_last <= s_axis_tlast;
    end
  end

endmodule

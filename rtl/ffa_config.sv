module ffa_config (
  input  logic            clk,
  input  logic            rst,

  input  logic            cfg_valid,
  output logic            cfg_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]    cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [7:0]      set_offset,
  output logic [7:0]      set_gain,
  output logic [15:0]     set_threshold,
  output logic [5:0][7:0] set_wgain,

  input  logic [15:0]     stat_blocks,
  input  logic [15:0]     stat_dropped,

  output logic            rep_valid,
  input  logic            rep_ready,
  output logic [63:0]     rep_data
);

  localparam logic [7:0]  OP_READ  = 8'h01;
  localparam logic [7:0]  OP_WRITE = 8'h02;

  localparam logic [7:0]  ADDR_ID        = 8'h00;
  localparam logic [7:0]  ADDR_STATUS    = 8'h01;
  localparam logic [7:0]  ADDR_OFFSET    = 8'h02;
  localparam logic [7:0]  ADDR_GAIN      = 8'h03;
  localparam logic [7:0]  ADDR_THRESHOLD = 8'h04;
  localparam logic [7:0]  ADDR_WGAIN0    = 8'h08;

  localparam logic [31:0] ENGINE_ID = 32'h4646_4101;

  localparam logic [1:0]  ST_DONE      = 2'd0;
  localparam logic [1:0]  ST_OPCODE    = 2'd1;
  localparam logic [1:0]  ST_ADDRESS   = 2'd2;
  localparam logic [1:0]  ST_READ_ONLY = 2'd3;

  localparam logic [5:0][7:0] WGAIN_RESET = {8'h03, 8'h04, 8'h06, 8'h08, 8'h0B, 8'h10};

  logic [7:0]  opcode;
  logic [7:0]  address;
  logic [15:0] write_data;

  assign opcode     = cfg_data[7:0];
  assign address    = cfg_data[15:8];
  assign write_data = cfg_data[47:32];

  logic accept;
  assign accept = cfg_valid && cfg_ready;

  // address decode
  logic       is_read;
  logic       is_write;
  logic       hit_id;
  logic       hit_status;
  logic       hit_offset;
  logic       hit_gain;
  logic       hit_threshold;
  logic       hit_wgain;
  logic [2:0] wgain_index;

  assign is_read       = opcode == OP_READ;
  assign is_write      = opcode == OP_WRITE;
  assign hit_id        = address == ADDR_ID;
  assign hit_status    = address == ADDR_STATUS;
  assign hit_offset    = address == ADDR_OFFSET;
  assign hit_gain      = address == ADDR_GAIN;
  assign hit_threshold = address == ADDR_THRESHOLD;
  assign wgain_index   = address[2:0];
  assign hit_wgain     = address[7:3] == ADDR_WGAIN0[7:3] && wgain_index < 3'd6;

  logic [1:0] status;

  always_comb begin
    if (!is_read && !is_write)
      status = ST_OPCODE;
    else if (!(hit_id || hit_status || hit_offset || hit_gain || hit_threshold || hit_wgain))
      status = ST_ADDRESS;
    else if (is_write && (hit_id || hit_status))
      status = ST_READ_ONLY;
    else
      status = ST_DONE;
  end

  logic do_write;
  assign do_write = accept && is_write && status == ST_DONE;

  // registers
  always_ff @(posedge clk) begin
    if (rst) begin
      set_offset    <= 8'h00;
      set_gain      <= 8'h10;
      set_threshold <= 16'h0400;
      set_wgain     <= WGAIN_RESET;
    end else if (do_write) begin
      if (hit_offset)
        set_offset <= write_data[7:0];
      if (hit_gain)
        set_gain <= write_data[7:0];
      if (hit_threshold)
        set_threshold <= write_data[15:0];
      for (int c = 0; c < 6; c++)
        if (hit_wgain && wgain_index == 3'(c))
          set_wgain[c] <= write_data[7:0];
    end
  end

  // reply value
  logic [7:0]  wgain_read;
  logic [31:0] value;

  always_comb begin
    wgain_read = 8'd0;
    for (int c = 0; c < 6; c++)
      if (wgain_index == 3'(c))
        wgain_read = set_wgain[c];
  end

  always_comb begin
    value = 32'd0;
    if (status == ST_DONE) begin
      if (hit_id)
        value = ENGINE_ID;
      else if (hit_status)
        value = {stat_dropped, stat_blocks};
      else if (is_write)
        value = {16'd0, hit_threshold ? write_data[15:8] : 8'd0, write_data[7:0]};
      else if (hit_offset)
        value = {24'd0, set_offset};
      else if (hit_gain)
        value = {24'd0, set_gain};
      else if (hit_threshold)
        value = {16'd0, set_threshold};
      else
        value = {24'd0, wgain_read};
    end
  end

  // reply fifo
  localparam int DEPTH = 4;

  logic [49:0] fifo_entry [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic        pop;

  assign pop        = rep_valid && rep_ready;
  assign count_next = count + {2'd0, accept} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      cfg_ready     <= 1'b0;
    end else begin
      if (accept)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      count     <= count_next;
      cfg_ready <= count_next < 3'(DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      fifo_entry[write_pointer] <= {status, opcode, address, value};
  end

  logic [49:0] head;
  assign head      = fifo_entry[read_pointer];
  assign rep_valid = count != 3'd0;
  assign rep_data  = {8'h03, 6'd0, head};

endmodule

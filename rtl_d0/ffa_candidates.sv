module ffa_candidates (
  input  logic        clk,
  input  logic        rst,

  input  logic        job_valid,
  output logic        job_ready,
  input  logic [15:0] job_block,
  input  logic [13:0] job_clips,
  input  logic [1:0]  job_flags,
  input  logic        job_dropped,

  input  logic        off_valid,
  input  logic [5:0]  off_row,
  input  logic [6:0]  off_phase,
  input  logic [2:0]  off_width,
  input  logic [15:0] off_sn,
  input  logic        score_done,

  output logic        pkt_valid,
  input  logic        pkt_ready,
  output logic [63:0] pkt_data,
  output logic        pkt_last
);

  localparam int ENTRIES = 16;

  // job state
  logic collecting;
  logic emitting;
  logic job_take;
  logic insert;
  logic pop;
  logic head_valid;

  assign job_ready = !collecting && !emitting;
  assign job_take = job_valid && job_ready;
  assign insert = collecting && off_valid;
  assign pop = emitting && pkt_ready && head_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      collecting <= 1'b0;
      emitting <= 1'b0;
    end else if (job_take) begin
      collecting <= !job_dropped;
      emitting <= job_dropped;
    end else if (collecting && score_done) begin
      collecting <= 1'b0;
      emitting <= 1'b1;
    end else if (emitting && pkt_ready && !head_valid) begin
      emitting <= 1'b0;
    end
  end

  // block record, held until the summary is taken
  logic [15:0] record_block;
  logic [13:0] record_clips;
  logic [1:0]  record_flags;
  logic [4:0]  count;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_block <= '0;
      record_clips <= '0;
      record_flags <= '0;
    end else if (job_take) begin
      record_block <= job_block;
      record_clips <= job_dropped ? 14'd0 : job_clips;
      record_flags <= job_flags;
    end
  end

  // sorted list, an offer goes behind every entry of equal s/n
  logic [ENTRIES:1] ahead;
  logic [15:0]      offer_info;

  assign offer_info = {off_row, off_phase, off_width};

  for (genvar i = 0; i < ENTRIES; i++) begin : entry
    logic        valid;
    logic [15:0] sn;
    logic [15:0] info;
    logic        before_valid;
    logic [15:0] before_sn;
    logic [15:0] before_info;
    logic        after_valid;
    logic [15:0] after_sn;
    logic [15:0] after_info;

    assign ahead[i+1] = valid && $signed(sn) >= $signed(off_sn);

    if (i == 0) begin : head
      assign before_valid = 1'b1;
      assign before_sn = off_sn;
      assign before_info = offer_info;
    end else begin : rest
      assign before_valid = ahead[i] ? 1'b1 : entry[i-1].valid;
      assign before_sn = ahead[i] ? off_sn : entry[i-1].sn;
      assign before_info = ahead[i] ? offer_info : entry[i-1].info;
    end

    if (i == ENTRIES - 1) begin : tail
      assign after_valid = 1'b0;
      assign after_sn = sn;
      assign after_info = info;
    end else begin : next
      assign after_valid = entry[i+1].valid;
      assign after_sn = entry[i+1].sn;
      assign after_info = entry[i+1].info;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else if (pop) begin
        valid <= after_valid;
      end else if (insert && !ahead[i+1]) begin
        valid <= before_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        sn <= after_sn;
        info <= after_info;
      end else if (insert && !ahead[i+1]) begin
        sn <= before_sn;
        info <= before_info;
      end
    end
  end

  assign head_valid = entry[0].valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (emitting && pkt_ready && !head_valid) begin
      count <= '0;
    end else if (insert && !entry[ENTRIES-1].valid) begin
      count <= count + 1'b1;
    end
  end

  // packet beats
  assign pkt_valid = emitting;
  assign pkt_last = emitting && !head_valid;
  assign pkt_data = head_valid ? {8'h01, 8'h00, record_block, entry[0].info, entry[0].sn}
                               : {8'h02, 6'd0, record_flags, record_block, 11'd0, count, 2'b00, record_clips};

endmodule

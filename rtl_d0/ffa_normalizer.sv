module ffa_normalizer (
  input  logic         clk,
  input  logic         rst,

  input  logic         load_enable,
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [127:0] smp_data,
  input  logic         smp_last,

  input  logic [7:0]   set_offset,
  input  logic [7:0]   set_gain,

  output logic         ld_valid,
  output logic [8:0]   ld_beat,
  output logic [159:0] ld_data,

  output logic         blk_start,
  output logic         blk_drop,
  output logic         blk_end_ok,
  output logic         blk_end_short,
  output logic         blk_end_long,
  output logic [23:0]  blk_sum,
  output logic [13:0]  blk_clips,
  output logic         busy
);

  localparam int N = 16;

  // framing
  logic [8:0] beat_count;
  logic       discard;
  logic       take;
  logic       active;
  logic       first_beat;
  logic       final_beat;
  logic       end_ok;
  logic       end_short;
  logic       end_long;

  assign smp_ready  = load_enable;
  assign take       = smp_valid && load_enable;
  assign active     = take && !discard;
  assign first_beat = beat_count == 9'd0;
  assign final_beat = beat_count == 9'd511;
  assign end_ok     = smp_last && final_beat;
  assign end_short  = smp_last && !final_beat;
  assign end_long   = !smp_last && final_beat;

  assign blk_start = active && first_beat;
  assign blk_drop  = active && (end_short || end_long);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
      discard    <= 1'b0;
    end else if (take) begin
      if (discard) begin
        if (smp_last)
          discard <= 1'b0;
      end else if (smp_last || final_beat) begin
        beat_count <= '0;
        discard    <= end_long;
      end else begin
        beat_count <= beat_count + 9'd1;
      end
    end
  end

  // settings of the block, taken at beat 0
  logic [7:0] block_offset;
  logic [7:0] block_gain;
  logic [7:0] offset_now;
  logic [7:0] gain_now;

  assign offset_now = first_beat ? set_offset : block_offset;
  assign gain_now   = first_beat ? set_gain : block_gain;

  always_ff @(posedge clk) begin
    if (active) begin
      block_offset <= offset_now;
      block_gain   <= gain_now;
    end
  end

  // beat tags along the pipeline
  typedef struct packed {
    logic       first;
    logic       end_ok;
    logic       end_short;
    logic       end_long;
    logic [8:0] beat;
  } tag_t;

  logic [6:1] valid;
  tag_t       tag [6:1];

  always_ff @(posedge clk) begin
    if (rst)
      valid <= '0;
    else
      valid <= {valid[5:1], active};
  end

  always_ff @(posedge clk) begin
    tag[1] <= '{first: first_beat, end_ok: end_ok, end_short: end_short, end_long: end_long, beat: beat_count};
    for (int s = 2; s <= 6; s++)
      tag[s] <= tag[s-1];
  end

  // subtract offset
  logic signed [8:0] difference [N];
  logic [7:0]        gain_1;

  always_ff @(posedge clk) begin
    gain_1 <= gain_now;
    for (int i = 0; i < N; i++)
      difference[i] <= 9'(signed'(smp_data[8*i +: 8])) - 9'(signed'(offset_now));
  end

  // multiply by gain, one partial product per gain nibble
  logic signed [12:0] product_low [N];
  logic signed [12:0] product_high [N];

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      product_low[i]  <= 13'(difference[i]) * 13'(signed'({1'b0, gain_1[3:0]}));
      product_high[i] <= 13'(difference[i]) * 13'(signed'({1'b0, gain_1[7:4]}));
    end
  end

  // add the halves with the rounding constant, so that bits 16:4 are already floor((p + 8) / 16)
  logic signed [16:0] product [N];

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++)
      product[i] <= {product_high[i], 4'd0} + 17'(product_low[i]) + 17'sd8;
  end

  // clip
  logic signed [12:0] rounded [N];
  logic [9:0]         clipped [N];
  logic [N-1:0]       clip_next;
  logic [N-1:0]       clip;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      rounded[i] = product[i][16:4];
      if (!rounded[i][12] && rounded[i][11:9] != 3'b000) begin
        clipped[i]   = 10'h1ff;
        clip_next[i] = 1'b1;
      end else if (rounded[i][12] && rounded[i][11:9] != 3'b111) begin
        clipped[i]   = 10'h200;
        clip_next[i] = 1'b1;
      end else begin
        clipped[i]   = rounded[i][9:0];
        clip_next[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++)
      ld_data[10*i +: 10] <= clipped[i];
    clip <= clip_next;
  end

  assign ld_valid = valid[4];
  assign ld_beat  = tag[4].beat;

  // block sum and clip count, two adder levels then the accumulator
  logic signed [11:0] quad_sum [4];
  logic [2:0]         quad_clips [4];
  logic signed [13:0] beat_sum;
  logic [4:0]         beat_clips;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      quad_sum[k]   <= 12'(signed'(ld_data[40*k +: 10]))      + 12'(signed'(ld_data[40*k + 10 +: 10]))
                     + 12'(signed'(ld_data[40*k + 20 +: 10])) + 12'(signed'(ld_data[40*k + 30 +: 10]));
      quad_clips[k] <= 3'(clip[4*k]) + 3'(clip[4*k+1]) + 3'(clip[4*k+2]) + 3'(clip[4*k+3]);
    end
  end

  always_ff @(posedge clk) begin
    beat_sum   <= 14'(quad_sum[0]) + 14'(quad_sum[1]) + 14'(quad_sum[2]) + 14'(quad_sum[3]);
    beat_clips <= 5'(quad_clips[0]) + 5'(quad_clips[1]) + 5'(quad_clips[2]) + 5'(quad_clips[3]);
  end

  always_ff @(posedge clk) begin
    if (valid[6]) begin
      blk_sum   <= (tag[6].first ? 24'sd0 : blk_sum) + 24'(beat_sum);
      blk_clips <= (tag[6].first ? 14'd0 : blk_clips) + 14'(beat_clips);
    end
  end

  // block events follow the last beat's sum
  always_ff @(posedge clk) begin
    if (rst) begin
      blk_end_ok    <= 1'b0;
      blk_end_short <= 1'b0;
      blk_end_long  <= 1'b0;
    end else begin
      blk_end_ok    <= valid[6] && tag[6].end_ok;
      blk_end_short <= valid[6] && tag[6].end_short;
      blk_end_long  <= valid[6] && tag[6].end_long;
    end
  end

  assign busy = |valid;

endmodule

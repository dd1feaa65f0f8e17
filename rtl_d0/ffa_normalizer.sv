module ffa_normalizer (
  input  logic         clk,
  input  logic         clk_root,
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

  typedef logic [23:0] word_t;

  // three words into two of the same sum, without carry propagation (modulo 2^24)
  function automatic word_t [1:0] add3(input word_t a, input word_t b, input word_t c);
    return {word_t'((a & b | a & c | b & c) << 1), word_t'(a ^ b ^ c)};
  endfunction

  // nine words into two: 9, 6, 4, 3, 2
  function automatic word_t [1:0] compress9(input word_t [8:0] words);
    word_t [5:0] level1;
    word_t [3:0] level2;
    word_t [2:0] level3;
    for (int k = 0; k < 3; k++)
      level1[2*k +: 2] = add3(words[3*k], words[3*k+1], words[3*k+2]);
    for (int k = 0; k < 2; k++)
      level2[2*k +: 2] = add3(level1[3*k], level1[3*k+1], level1[3*k+2]);
    level3[1:0] = add3(level2[0], level2[1], level2[2]);
    level3[2]   = level2[3];
    return add3(level3[0], level3[1], level3[2]);
  endfunction

  // sixteen words into eight: 16, 11, 8
  function automatic word_t [7:0] reduce16(input word_t [15:0] words);
    word_t [10:0] level1;
    word_t [7:0]  level2;
    for (int k = 0; k < 5; k++)
      level1[2*k +: 2] = add3(words[3*k], words[3*k+1], words[3*k+2]);
    level1[10] = words[15];
    for (int k = 0; k < 3; k++)
      level2[2*k +: 2] = add3(level1[3*k], level1[3*k+1], level1[3*k+2]);
    level2[7:6] = level1[10:9];
    return level2;
  endfunction

  // eleven words into two: 11, 8, 6, 4, 3, 2
  function automatic word_t [1:0] compress11(input word_t [10:0] words);
    word_t [7:0] level1;
    word_t [5:0] level2;
    word_t [3:0] level3;
    word_t [2:0] level4;
    for (int k = 0; k < 3; k++)
      level1[2*k +: 2] = add3(words[3*k], words[3*k+1], words[3*k+2]);
    level1[7:6] = words[10:9];
    for (int k = 0; k < 2; k++)
      level2[2*k +: 2] = add3(level1[3*k], level1[3*k+1], level1[3*k+2]);
    level2[5:4] = level1[7:6];
    for (int k = 0; k < 2; k++)
      level3[2*k +: 2] = add3(level2[3*k], level2[3*k+1], level2[3*k+2]);
    level4[1:0] = add3(level3[0], level3[1], level3[2]);
    level4[2]   = level3[3];
    return add3(level4[0], level4[1], level4[2]);
  endfunction

  // framing
  logic [8:0] beat_count;
  logic       first_beat;
  logic       discard;
  logic       take;
  logic       active;
  logic       final_beat;
  logic       end_ok;
  logic       end_short;
  logic       end_long;
  logic       block_ended;

  // One cycle is left free after a beat with tlast that ends a block, so that the settings of the next block
  // are copied and the block sum is cleared before its beat 0. The sequencer leaves more than that, so the
  // gap costs nothing. A long block is followed by discarded beats, which start nothing.
  assign smp_ready  = load_enable && !block_ended;
  assign take       = smp_valid && smp_ready;
  assign active     = take && !discard;
  assign final_beat = beat_count == 9'd511;
  assign end_ok     = smp_last && final_beat;
  assign end_short  = smp_last && !final_beat;
  assign end_long   = !smp_last && final_beat;

  assign blk_start = active && first_beat;
  assign blk_drop  = active && (end_short || end_long);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count  <= '0;
      first_beat  <= 1'b1;
      discard     <= 1'b0;
      block_ended <= 1'b0;
    end else begin
      block_ended <= active && smp_last;
      if (take) begin
        if (discard) begin
          if (smp_last)
            discard <= 1'b0;
        end else if (smp_last || final_beat) begin
          beat_count <= '0;
          first_beat <= 1'b1;
          discard    <= end_long;
        end else begin
          beat_count <= beat_count + 9'd1;
          first_beat <= 1'b0;
        end
      end
    end
  end

  // Settings of the block, copied from the configuration registers while no block is open and held from
  // beat 0, so that no lane waits for a select. The copy is current at beat 0 because the input interface
  // holds a sample beat back for one cycle after every configuration beat. It runs on the ungated clock,
  // because the normalizer's branch opens only at the edge that takes beat 0 and would miss a write made
  // while it was shut. The gain has a copy for each pair of lanes.
  localparam int PAIRS = N / 2;

  logic [7:0]            block_offset;
  logic [PAIRS-1:0][7:0] block_gain;

  always_ff @(posedge clk_root) begin
    if (first_beat) begin
      block_offset <= set_offset;
      block_gain   <= {PAIRS{set_gain}};
    end
  end

  // beat tags along the pipeline
  logic [6:1]      valid;
  logic [4:1][8:0] beat_tag;
  logic [6:1][2:0] end_tag;

  always_ff @(posedge clk) begin
    if (rst)
      valid <= '0;
    else
      valid <= {valid[5:1], active};
  end

  always_ff @(posedge clk) begin
    beat_tag <= {beat_tag[3:1], beat_count};
    end_tag  <= {end_tag[5:1], {end_ok, end_short, end_long}};
  end

  // subtract offset
  logic signed [8:0] difference [N];

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++)
      difference[i] <= 9'(signed'(smp_data[8*i +: 8])) - 9'(signed'(block_offset));
  end

  // multiply by gain in carry-save form. Row j is d * g[j] taken as the unsigned d + 256, whose sign bit
  // is inverted, and the constant word pays back 255 * 256 and adds the rounding constant 8, so that bits
  // 16:4 of the two words' sum are floor((p + 8) / 16).
  localparam word_t PRODUCT_CONSTANT = 24'h010108;

  // In this order of rows the carry word is zero in bits 4:0 and 16 for every d and g, so bits 3:0 of the
  // sum word carry nothing upward and neither they nor those carry bits are kept.
  logic [16:4] product_sum [N];
  logic [15:5] product_carry [N];

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      word_t [8:0] rows;
      word_t [1:0] reduced;
      for (int j = 0; j < 8; j++) begin
        logic gain_bit;
        gain_bit = block_gain[i/2][j];
        rows[j]  = word_t'({!(gain_bit && difference[i][8]), difference[i][7:0] & {8{gain_bit}}}) << j;
      end
      rows[8] = PRODUCT_CONSTANT;
      reduced = compress9(rows);
      product_sum[i]   <= reduced[0][16:4];
      product_carry[i] <= reduced[1][15:5];
    end
  end

  // resolve bits 13:4 here and the top three bits, without their carry in, beside them; a stage without a
  // beat is set to zero, for the block sum below
  logic [10:0] rounded_low [N];
  logic [2:0]  rounded_high [N];

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (valid[2]) begin
        rounded_low[i]  <= {1'b0, product_sum[i][13:4]} + {1'b0, product_carry[i][13:5], 1'b0};
        rounded_high[i] <= product_sum[i][16:14] + {1'b0, product_carry[i][15:14]};
      end else begin
        rounded_low[i]  <= '0;
        rounded_high[i] <= '0;
      end
    end
  end

  // carry into the top bits, then clip
  logic signed [12:0] rounded [N];
  logic [9:0]         clipped [N];
  logic [N-1:0]       clip;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      rounded[i] = {rounded_high[i] + 3'(rounded_low[i][10]), rounded_low[i][9:0]};
      if (!rounded[i][12] && rounded[i][11:9] != 3'b000) begin
        clipped[i] = 10'h1ff;
        clip[i]    = 1'b1;
      end else if (rounded[i][12] && rounded[i][11:9] != 3'b111) begin
        clipped[i] = 10'h200;
        clip[i]    = 1'b1;
      end else begin
        clipped[i] = rounded[i][9:0];
        clip[i]    = 1'b0;
      end
    end
  end

  assign ld_valid = valid[4];
  assign ld_beat  = beat_tag[4];

  // Block sum and clip count. Each value y enters as the unsigned y + 512, and a constant word takes 16 * 512
  // back every cycle. A stage without a beat has zero values, so it adds nothing and the sum needs no enable.
  // The values are reduced to eight words beside the clip, added to the block's total in carry-save form,
  // and the total is resolved in 8-bit pieces over the last two cycles. Bits that are always zero in the
  // eight words are not kept.
  logic [82:0] beat_words;
  logic [10:0] clip_words;

  always_ff @(posedge clk) begin
    word_t [15:0] values;
    word_t [15:0] clips;
    word_t [7:0]  value_words;
    word_t [7:0]  clip_count_words;
    for (int i = 0; i < N; i++) begin
      ld_data[10*i +: 10] <= clipped[i];
      values[i] = word_t'({!clipped[i][9], clipped[i][8:0]});
      clips[i]  = word_t'(clip[i]);
    end
    value_words      = reduce16(values);
    clip_count_words = reduce16(clips);
    beat_words <= {value_words[7][9:0], value_words[6][10:1], value_words[5][10:1], value_words[4][10:0],
                   value_words[3][11:2], value_words[2][10:0], value_words[1][10:1], value_words[0][10:0]};
    clip_words <= {clip_count_words[7][0], clip_count_words[6][1], clip_count_words[5][1],
                   clip_count_words[4][1:0], clip_count_words[3][2], clip_count_words[2][1:0],
                   clip_count_words[1][1], clip_count_words[0][1:0]};
  end

  // The total is cleared as its last beat's sum is read, which the free cycle after a block allows, so that
  // the first beat finds it empty without a select.
  localparam word_t SUM_CONSTANT = 24'hffe000;

  logic        block_closing;
  logic [23:0] total_sum;
  logic [23:1] total_carry;
  logic [13:0] count_sum;
  logic [13:1] count_carry;

  assign block_closing = valid[5] && end_tag[5] != 3'b000;

  always_ff @(posedge clk) begin
    word_t [10:0] values;
    word_t [10:0] clips;
    word_t [1:0]  reduced_values;
    word_t [1:0]  reduced_clips;
    values[0]  = word_t'(beat_words[10:0]);
    values[1]  = word_t'({beat_words[20:11], 1'b0});
    values[2]  = word_t'(beat_words[31:21]);
    values[3]  = word_t'({beat_words[41:32], 2'b0});
    values[4]  = word_t'(beat_words[52:42]);
    values[5]  = word_t'({beat_words[62:53], 1'b0});
    values[6]  = word_t'({beat_words[72:63], 1'b0});
    values[7]  = word_t'(beat_words[82:73]);
    values[8]  = word_t'(total_sum);
    values[9]  = word_t'({total_carry, 1'b0});
    values[10] = SUM_CONSTANT;
    clips[0]   = word_t'(clip_words[1:0]);
    clips[1]   = word_t'({clip_words[2], 1'b0});
    clips[2]   = word_t'(clip_words[4:3]);
    clips[3]   = word_t'({clip_words[5], 2'b0});
    clips[4]   = word_t'(clip_words[7:6]);
    clips[5]   = word_t'({clip_words[8], 1'b0});
    clips[6]   = word_t'({clip_words[9], 1'b0});
    clips[7]   = word_t'(clip_words[10]);
    clips[8]   = word_t'(count_sum);
    clips[9]   = word_t'({count_carry, 1'b0});
    clips[10]  = '0;
    reduced_values = compress11(values);
    reduced_clips  = compress11(clips);
    if (rst || block_closing) begin
      total_sum   <= '0;
      total_carry <= '0;
      count_sum   <= '0;
      count_carry <= '0;
    end else begin
      total_sum   <= reduced_values[0][23:0];
      total_carry <= reduced_values[1][23:1];
      count_sum   <= reduced_clips[0][13:0];
      count_carry <= reduced_clips[1][13:1];
    end
  end

  // the middle piece is all ones exactly where its two words are complements, which needs no carry
  logic [8:0] sum_low;
  logic [8:0] sum_middle;
  logic       middle_full;
  logic [7:0] sum_high;
  logic [7:0] clips_low;
  logic [6:0] clips_high;

  always_ff @(posedge clk) begin
    if (valid[5]) begin
      sum_low     <= {1'b0, total_sum[7:0]} + {1'b0, total_carry[7:1], 1'b0};
      sum_middle  <= {1'b0, total_sum[15:8]} + {1'b0, total_carry[15:8]};
      middle_full <= (total_sum[15:8] ^ total_carry[15:8]) == 8'hff;
      sum_high    <= total_sum[23:16] + total_carry[23:16];
      clips_low   <= {1'b0, count_sum[6:0]} + {1'b0, count_carry[6:1], 1'b0};
      clips_high  <= count_sum[13:7] + count_carry[13:7];
    end
  end

  // the carry into the top piece skips the middle one where that is all ones
  always_ff @(posedge clk) begin
    if (valid[6]) begin
      blk_sum[7:0]   <= sum_low[7:0];
      blk_sum[15:8]  <= sum_middle[7:0] + 8'(sum_low[8]);
      blk_sum[23:16] <= sum_high + 8'(sum_middle[8] || (sum_low[8] && middle_full));
      blk_clips      <= {clips_high + 7'(clips_low[7]), clips_low[6:0]};
    end
  end

  // block events follow the last beat's sum
  always_ff @(posedge clk) begin
    if (rst) begin
      blk_end_ok    <= 1'b0;
      blk_end_short <= 1'b0;
      blk_end_long  <= 1'b0;
    end else begin
      blk_end_ok    <= valid[6] && end_tag[6][2];
      blk_end_short <= valid[6] && end_tag[6][1];
      blk_end_long  <= valid[6] && end_tag[6][0];
    end
  end

  assign busy = |valid;

endmodule

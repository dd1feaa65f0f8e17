module ffa_control
  import ffa_pkg::*;
#(
  parameter int LANES = 16,
  localparam int HALVES = SEGMENT_BINS / LANES,
  localparam int HALF_BITS = HALVES > 1 ? $clog2(HALVES) : 1,
  localparam int SHIFT_BITS = $clog2(LANES),
  localparam int SUBSEGMENTS = SEGMENTS * HALVES,
  localparam int SUB_BITS = $clog2(SUBSEGMENTS)
) (
  input  logic                                  clk,
  input  logic                                  rst,

  // sample beats between the input interface and the normalizer
  input  logic                                  smp_valid,
  input  logic                                  smp_ready,
  input  logic                                  smp_last,
  output logic                                  load_enable,
  output logic                                  port_open,

  // normalizer
  input  logic                                  ld_valid,
  input  logic [BEAT_BITS-1:0]                  ld_beat,
  input  logic                                  blk_end_ok,
  input  logic                                  blk_end_short,
  input  logic                                  blk_end_long,
  input  logic [SUM_BITS-1:0]                   blk_sum,
  input  logic [CLIP_BITS-1:0]                  blk_clips,

  // configuration
  input  logic [SN_BITS-1:0]                    set_threshold,
  input  logic [WIDTHS-1:0][GAIN_BITS-1:0]      set_wgain,
  output logic [15:0]                           stat_blocks,
  output logic [15:0]                           stat_dropped,

  // buffers
  output logic [BUFFER_MACROS-1:0]              buf_a_rd_en,
  output logic [BANKS-1:0][ADDR_BITS-1:0]       buf_a_rd_addr,
  output logic [BUFFER_MACROS-1:0]              buf_a_wr_en,
  output logic [BANKS-1:0][ADDR_BITS-1:0]       buf_a_wr_addr,
  output logic [BUFFER_MACROS-1:0]              buf_b_rd_en,
  output logic [BANKS-1:0][ADDR_BITS-1:0]       buf_b_rd_addr,
  output logic [BUFFER_MACROS-1:0]              buf_b_wr_en,
  output logic [BANKS-1:0][ADDR_BITS-1:0]       buf_b_wr_addr,

  // rotator and permutation
  output logic                                  sel_load,
  output logic [SELECT_COPIES-1:0]              sel_buffer,
  output logic [SELECT_COPIES-1:0]              sel_bank,
  output logic [HALF_BITS-1:0]                  sel_half,
  output logic                                  sel_first,
  output logic                                  rot_load,
  output logic [SHIFT_BITS-1:0]                 rot_shift,
  output logic [HALF_BITS-1:0]                  rot_half,
  output logic                                  rot_held,
  output logic                                  perm_load,
  output logic                                  perm_swap,

  // scorer
  output logic                                  score_start,
  output logic [SN_BITS-1:0]                    score_threshold,
  output logic [WIDTHS-1:0][GAIN_BITS-1:0]      score_wgain,
  output logic [SUM_BITS-1:0]                   score_sum,
  output logic                                  seg_valid,
  output logic [ROW_BITS-1:0]                   seg_row,
  output logic [SUB_BITS-1:0]                   seg_index,
  input  logic                                  score_done,
  input  logic                                  score_busy,

  // candidate list
  output logic                                  job_valid,
  input  logic                                  job_ready,
  output logic [BLOCK_BITS-1:0]                 job_block,
  output logic [CLIP_BITS-1:0]                  job_clips,
  output logic [1:0]                            job_flags,
  output logic                                  job_dropped,

  // clock-gate enables
  output logic                                  cg_norm_en,
  output logic                                  cg_path_en,
  output logic                                  cg_score_en,
  output logic                                  cg_cand_en,
  output logic                                  cg_sram_a_en,
  output logic                                  cg_sram_b_en
);

  localparam int HALF_SHIFT = $clog2(HALVES);
  localparam int SLOTS = PAIRS * SUBSEGMENTS;
  localparam int PIPE = 6;
  localparam int STAGE_CYCLES = SLOTS + PIPE;
  localparam int COUNT_BITS = $clog2(STAGE_CYCLES);
  localparam int TAIL = 4;
  localparam int SCORE_BITS = ROW_BITS + SUB_BITS;

  typedef enum logic [2:0] {
    EMPTY,
    LOADING,
    LOADED,
    FOLDING,
    FOLDED,
    SCORING
  } buffer_state_t;

  typedef struct packed {
    logic                  fold;
    logic                  score;
    logic                  buffer;
    logic [ROW_BITS-1:0]   row;
    logic [SUB_BITS-1:0]   sub;
    logic [SUB_BITS-1:0]   bottom_sub;
    logic [SHIFT_BITS-1:0] shift;
  } slot_t;

  function automatic logic [SUB_BITS-1:0] sub_segment(input logic [SUB_BITS-1:0] sub);
    return sub >> HALF_SHIFT;
  endfunction

  function automatic logic [HALF_BITS-1:0] sub_half(input logic [SUB_BITS-1:0] sub);
    return HALF_BITS'(sub % SUB_BITS'(HALVES));
  endfunction

  function automatic logic [BUFFER_MACROS-1:0] macro_mask(input logic bank, input logic [HALF_BITS-1:0] half);
    for (int m = 0; m < BUFFER_MACROS; m++) begin
      macro_mask[m] = (m / BANK_MACROS == int'(bank)) && ((m % BANK_MACROS) * HALVES / BANK_MACROS == int'(half));
    end
  endfunction

  // sample beat framing, mirrored at acceptance so that loading stops on the closing beat
  logic                  accept;
  logic                  last_beat;
  logic                  block_begin;
  logic                  block_close;
  logic                  close_short;
  logic                  close_long;
  logic                  discard_end;
  logic [BEAT_BITS-1:0]  beat_count;
  logic                  discard;
  logic [BEAT_BITS-1:0]  beat_count_next;
  logic                  discard_next;
  logic                  final_beat;

  assign accept = smp_valid & smp_ready;
  assign last_beat = smp_last | final_beat;
  assign block_begin = accept & ~discard & (beat_count == '0);
  assign block_close = accept & ~discard & last_beat;
  assign close_short = block_close & smp_last & ~final_beat;
  assign close_long = block_close & ~smp_last;
  assign discard_end = accept & discard & smp_last;

  always_comb begin
    beat_count_next = beat_count;
    if (accept && !discard) begin
      beat_count_next = last_beat ? '0 : beat_count + 1'b1;
    end
    discard_next = discard;
    if (close_long) begin
      discard_next = 1'b1;
    end else if (discard_end) begin
      discard_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
      discard <= 1'b0;
      final_beat <= 1'b0;
    end else begin
      beat_count <= beat_count_next;
      discard <= discard_next;
      final_beat <= beat_count_next == BEAT_BITS'(BEATS - 1);
    end
  end

  // block numbers and status counters
  logic [BLOCK_BITS-1:0] block_count;
  logic [BLOCK_BITS-1:0] current_block;
  logic [15:0]           drop_count;

  // the beat strobes arrive late, so they only enable counters whose increments are already formed
  always_ff @(posedge clk) begin
    if (rst) begin
      block_count <= '0;
      drop_count <= '0;
    end else begin
      if (block_begin) begin
        block_count <= block_count + 1'b1;
      end
      if (close_short || close_long) begin
        drop_count <= drop_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_begin) begin
      current_block <= block_count;
    end
  end

  assign stat_blocks = block_count;
  assign stat_dropped = drop_count;

  // buffer roles
  buffer_state_t [1:0]   state;
  logic                  load_select;
  logic                  can_start;
  logic                  any_folded;
  logic                  folded_pick;

  logic                  fold_active;
  logic                  fold_buffer;
  logic [2:0]            fold_stage;
  logic [COUNT_BITS-1:0] fold_count;
  logic                  fold_start;
  logic                  fold_pick;
  logic                  fold_finish;

  logic                  score_reading;
  logic                  score_buffer;
  logic [SCORE_BITS-1:0] score_count;
  logic                  score_finish;
  logic                  scoring;

  logic                  drop_pending;
  logic                  drop_sent;
  logic [BLOCK_BITS-1:0] drop_block;
  logic [1:0]            drop_flags;

  logic                  job_score;
  logic                  job_drop;
  logic                  job_accept;

  assign any_folded = (state[0] == FOLDED) | (state[1] == FOLDED);
  assign folded_pick = state[1] == FOLDED;

  assign can_start = (state[load_select] == EMPTY)
                   & (state[~load_select] != LOADED)
                   & (state[~load_select] != FOLDING)
                   & ~drop_pending;

  assign fold_pick = state[1] == LOADED;
  assign fold_start = ~fold_active
                    & (((state[0] == LOADED) & (state[1] == EMPTY)) | ((state[1] == LOADED) & (state[0] == EMPTY)));
  assign fold_finish = fold_active & (fold_stage == 3'(STAGES - 1)) & (fold_count == COUNT_BITS'(STAGE_CYCLES - 1));
  assign score_finish = score_reading & (score_count == '1);

  // a drop's summary waits behind every earlier block
  assign job_score = any_folded & ~scoring;
  assign job_drop = drop_pending & ~drop_sent & ~any_folded;
  assign job_valid = (job_score | job_drop) & cg_cand_en;
  assign job_accept = job_valid & job_ready;

  // sample acceptance, dropped one cycle after every accepted beat outside a block
  logic load_allowed;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_allowed <= 1'b0;
    end else begin
      load_allowed <= (beat_count_next != '0) | discard_next | (can_start & ~accept);
    end
  end

  // the sample port stays shut through the stages, but takes beats ahead of a dropped block's summary
  always_ff @(posedge clk) begin
    if (rst) begin
      port_open <= 1'b0;
    end else begin
      port_open <= (beat_count_next != '0) | discard_next | can_start | drop_pending;
    end
  end

  // an idle normalizer stays gated until a beat is offered, at the cost of one cycle
  assign load_enable = load_allowed & cg_norm_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_select <= 1'b0;
    end else if (blk_end_ok) begin
      load_select <= ~load_select;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= {EMPTY, EMPTY};
    end else begin
      for (int x = 0; x < 2; x++) begin
        case (state[x])
          EMPTY: begin
            if (block_begin && load_select == x[0]) begin
              state[x] <= LOADING;
            end
          end
          LOADING: begin
            if (load_select == x[0]) begin
              if (blk_end_ok) begin
                state[x] <= LOADED;
              end else if (blk_end_short || blk_end_long) begin
                state[x] <= EMPTY;
              end
            end
          end
          LOADED: begin
            if (fold_start && fold_pick == x[0]) begin
              state[x] <= FOLDING;
            end
          end
          FOLDING: begin
            if (fold_finish && fold_buffer == x[0]) begin
              state[x] <= FOLDED;
            end
          end
          FOLDED: begin
            if (job_accept && !job_drop && folded_pick == x[0]) begin
              state[x] <= SCORING;
            end
          end
          default: begin
            if (score_finish && score_buffer == x[0]) begin
              state[x] <= EMPTY;
            end
          end
        endcase
      end
    end
  end

  // block records, kept with their buffers
  logic [1:0][BLOCK_BITS-1:0]               record_block;
  logic [1:0][SN_BITS-1:0]                  record_threshold;
  logic [1:0][WIDTHS-1:0][GAIN_BITS-1:0]    record_wgain;
  logic [1:0][SUM_BITS-1:0]                 record_sum;
  logic [1:0][CLIP_BITS-1:0]                record_clips;

  always_ff @(posedge clk) begin
    if (block_begin) begin
      record_block[load_select] <= block_count;
      record_threshold[load_select] <= set_threshold;
      record_wgain[load_select] <= set_wgain;
    end
    if (blk_end_ok) begin
      record_sum[load_select] <= blk_sum;
      record_clips[load_select] <= blk_clips;
    end
  end

  // dropped block summary
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_pending <= 1'b0;
      drop_sent <= 1'b0;
    end else if (close_short || close_long) begin
      drop_pending <= 1'b1;
      drop_sent <= 1'b0;
    end else if (job_accept && job_drop) begin
      drop_sent <= 1'b1;
    end else if (drop_sent && job_ready) begin
      drop_pending <= 1'b0;
      drop_sent <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (close_short || close_long) begin
      drop_block <= block_begin ? block_count : current_block;
      drop_flags <= {close_long, close_short};
    end
  end

  assign job_dropped = job_drop;
  assign job_block = job_drop ? drop_block : record_block[folded_pick];
  assign job_clips = job_drop ? '0 : record_clips[folded_pick];
  assign job_flags = job_drop ? drop_flags : 2'b00;

  // six stages
  always_ff @(posedge clk) begin
    if (rst) begin
      fold_active <= 1'b0;
      fold_stage <= '0;
      fold_count <= '0;
    end else if (fold_start) begin
      fold_active <= 1'b1;
      fold_stage <= '0;
      fold_count <= '0;
    end else if (fold_active) begin
      if (fold_count == COUNT_BITS'(STAGE_CYCLES - 1)) begin
        fold_count <= '0;
        fold_stage <= fold_stage + 1'b1;
        fold_active <= fold_stage != 3'(STAGES - 1);
      end else begin
        fold_count <= fold_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fold_buffer <= 1'b0;
    end else if (fold_start) begin
      fold_buffer <= fold_pick;
    end
  end

  // scoring reads
  always_ff @(posedge clk) begin
    if (rst) begin
      score_reading <= 1'b0;
      score_count <= '0;
      scoring <= 1'b0;
      score_start <= 1'b0;
    end else begin
      score_start <= job_accept & ~job_drop;
      if (job_accept && !job_drop) begin
        score_reading <= 1'b1;
        score_count <= '0;
      end else if (score_reading) begin
        score_reading <= ~score_finish;
        score_count <= score_count + 1'b1;
      end
      if (job_accept && !job_drop) begin
        scoring <= 1'b1;
      end else if (score_done) begin
        scoring <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      score_buffer <= 1'b0;
    end else if (job_accept && !job_drop) begin
      score_buffer <= folded_pick;
    end
  end

  // the record stays in place until the buffer is loaded again, long after scoring
  assign score_threshold = record_threshold[score_buffer];
  assign score_wgain = record_wgain[score_buffer];
  assign score_sum = record_sum[score_buffer];

  // slot of this cycle
  logic                  fold_read;
  logic [4:0]            pair;
  logic [SUB_BITS-1:0]   sub;
  logic [4:0]            pair_shift;
  logic [SUB_BITS-1:0]   bottom_sub;
  logic                  source;
  logic [ADDR_BITS-1:0]  top_addr;
  logic [ADDR_BITS-1:0]  bottom_addr;
  logic [ROW_BITS-1:0]   score_row;
  logic [SUB_BITS-1:0]   score_sub;
  slot_t                 slot_now;
  slot_t [PIPE:1]        pipe;

  assign fold_read = fold_active & (fold_count < COUNT_BITS'(SLOTS));
  assign pair = fold_count[SUB_BITS +: 5];
  assign sub = fold_count[SUB_BITS-1:0];
  assign pair_shift = pair & ((5'd1 << fold_stage) - 5'd1);
  assign bottom_sub = sub + SUB_BITS'(pair_shift >> SHIFT_BITS);
  assign source = fold_buffer ^ fold_stage[0];
  assign top_addr = {1'b0, pair[4:1], 3'(sub_segment(sub))};
  assign bottom_addr = {1'b1, pair[4:1], 3'(sub_segment(bottom_sub))};
  assign score_row = score_count[SUB_BITS +: ROW_BITS];
  assign score_sub = score_count[SUB_BITS-1:0];

  always_comb begin
    slot_now.fold = fold_read;
    slot_now.score = score_reading;
    slot_now.buffer = fold_active ? source : score_buffer;
    slot_now.row = fold_active ? {1'b0, pair} : score_row;
    slot_now.sub = fold_active ? sub : score_sub;
    slot_now.bottom_sub = bottom_sub;
    slot_now.shift = pair_shift[SHIFT_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe <= '0;
    end else begin
      pipe[1] <= slot_now;
      for (int d = 2; d <= PIPE; d++) begin
        pipe[d] <= pipe[d-1];
      end
    end
  end

  // controls leave registers, decoded one cycle ahead because each drives a whole word of selects
  always_ff @(posedge clk) begin
    if (rst) begin
      sel_load <= 1'b0;
      rot_load <= 1'b0;
      seg_valid <= 1'b0;
      perm_load <= 1'b0;
    end else begin
      sel_load <= pipe[2].fold | pipe[2].score;
      rot_load <= pipe[3].fold;
      seg_valid <= pipe[3].score;
      perm_load <= pipe[4].fold;
    end
  end

  // read data registered, select and delay; the selects are copied so that each group of bins in
  // the rotator has a register of its own nearby, in place of one net across the band
  always_ff @(posedge clk) begin
    sel_buffer <= {SELECT_COPIES{pipe[2].buffer}};
    sel_bank <= {SELECT_COPIES{pipe[2].fold ? pipe[2].row[0] : position_bank(pipe[2].row)}};
    sel_half <= sub_half(pipe[2].bottom_sub);
    sel_first <= pipe[2].sub == '0;
  end

  // rotation, and the scored segment
  always_ff @(posedge clk) begin
    rot_shift <= pipe[3].shift;
    rot_half <= sub_half(pipe[3].sub);
    rot_held <= pipe[3].sub == SUB_BITS'(SUBSEGMENTS - 1);
    seg_row <= pipe[3].row;
    seg_index <= pipe[3].sub;
  end

  // bank swap, copied again beside the permutation's output register
  always_ff @(posedge clk) begin
    perm_swap <= pipe[4].row[4];
  end

  // requests to the buffer ports
  logic [1:0][BUFFER_MACROS-1:0]          rd_en;
  logic [1:0][BANKS-1:0][ADDR_BITS-1:0]   rd_addr;
  logic [1:0][BUFFER_MACROS-1:0]          wr_en;
  logic [1:0][BANKS-1:0][ADDR_BITS-1:0]   wr_addr;
  logic [ADDR_BITS-1:0]                   write_addr;
  logic                                   ld_write;
  logic                                   ld_write_buffer;
  logic [BEAT_BITS-1:0]                   ld_write_beat;
  logic                                   ld_bank;
  logic [ADDR_BITS-1:0]                   ld_addr;
  logic                                   score_bank;
  logic [ADDR_BITS-1:0]                   score_addr;

  // a load beat is written a cycle after it leaves the normalizer, as the permutation registers it once
  // more on its way to the banks
  always_ff @(posedge clk) begin
    if (rst) begin
      ld_write <= 1'b0;
    end else begin
      ld_write <= ld_valid;
    end
  end

  always_ff @(posedge clk) begin
    ld_write_buffer <= load_select;
    ld_write_beat <= ld_beat;
  end

  assign write_addr = {pipe[PIPE].row[4:0], 3'(sub_segment(pipe[PIPE].sub))};
  assign ld_bank = load_bank(ld_write_beat);
  assign ld_addr = load_address(ld_write_beat);
  assign score_bank = position_bank(score_row);
  assign score_addr = position_address(score_row, 3'(sub_segment(score_sub)));

  always_comb begin
    rd_en = '0;
    rd_addr = '0;
    wr_en = '0;
    wr_addr = '0;
    for (int x = 0; x < 2; x++) begin
      if (fold_read && source == x[0]) begin
        rd_en[x] = macro_mask(pair[0], sub_half(sub)) | macro_mask(~pair[0], sub_half(bottom_sub));
        rd_addr[x][pair[0]] = top_addr;
        rd_addr[x][~pair[0]] = bottom_addr;
      end
      if (score_reading && score_buffer == x[0]) begin
        rd_en[x] = macro_mask(score_bank, sub_half(score_sub));
        rd_addr[x][score_bank] = score_addr;
      end
      if (pipe[PIPE].fold && pipe[PIPE].buffer != x[0]) begin
        wr_en[x] = macro_mask(1'b0, sub_half(pipe[PIPE].sub)) | macro_mask(1'b1, sub_half(pipe[PIPE].sub));
        wr_addr[x] = {write_addr, write_addr};
      end
      if (ld_write && ld_write_buffer == x[0]) begin
        wr_en[x] = macro_mask(ld_bank, '0) | macro_mask(ld_bank, HALF_BITS'(HALVES - 1));
        wr_addr[x][ld_bank] = ld_addr;
      end
    end
  end

  assign buf_a_rd_en = rd_en[0];
  assign buf_a_rd_addr = rd_addr[0];
  assign buf_a_wr_en = wr_en[0];
  assign buf_a_wr_addr = wr_addr[0];
  assign buf_b_rd_en = rd_en[1];
  assign buf_b_rd_addr = rd_addr[1];
  assign buf_b_wr_en = wr_en[1];
  assign buf_b_wr_addr = wr_addr[1];

  // clock-gate enables, open while reset and for a few cycles after the last activity
  logic       norm_busy;
  logic       path_busy;
  logic       score_active;
  logic       cand_busy;
  logic [2:0] norm_tail;
  logic [2:0] path_tail;
  logic [2:0] score_tail;
  logic [2:0] cand_tail;

  assign norm_busy = (smp_valid & load_allowed) | (beat_count != '0) | discard
                   | (state[0] == LOADING) | (state[1] == LOADING) | ld_valid;
  assign path_busy = norm_busy | ld_write | fold_start | fold_active | score_reading | job_accept
                   | pipe[1].fold | pipe[2].fold | pipe[3].fold | pipe[4].fold | pipe[5].fold | pipe[6].fold
                   | pipe[1].score | pipe[2].score | pipe[3].score | pipe[4].score;
  assign score_active = job_accept | scoring | score_busy;
  assign cand_busy = job_score | job_drop | ~job_ready | scoring | drop_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      norm_tail <= 3'(TAIL);
      path_tail <= 3'(TAIL);
      score_tail <= 3'(TAIL);
      cand_tail <= 3'(TAIL);
      cg_norm_en <= 1'b1;
      cg_path_en <= 1'b1;
      cg_score_en <= 1'b1;
      cg_cand_en <= 1'b1;
      cg_sram_a_en <= 1'b1;
      cg_sram_b_en <= 1'b1;
    end else begin
      norm_tail <= norm_busy ? 3'(TAIL) : norm_tail - 3'(norm_tail != '0);
      path_tail <= path_busy ? 3'(TAIL) : path_tail - 3'(path_tail != '0);
      score_tail <= score_active ? 3'(TAIL) : score_tail - 3'(score_tail != '0);
      cand_tail <= cand_busy ? 3'(TAIL) : cand_tail - 3'(cand_tail != '0);
      cg_norm_en <= norm_busy | (beat_count_next != '0) | discard_next | (norm_tail != '0);
      cg_path_en <= path_busy | (path_tail != '0);
      cg_score_en <= score_active | (score_tail != '0);
      cg_cand_en <= cand_busy | (cand_tail != '0);
      cg_sram_a_en <= (rd_en[0] != '0) | (wr_en[0] != '0);
      cg_sram_b_en <= (rd_en[1] != '0) | (wr_en[1] != '0);
    end
  end

endmodule

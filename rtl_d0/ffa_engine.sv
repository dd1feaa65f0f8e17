module ffa_engine
  import ffa_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int HALVES = SEGMENT_BINS / LANES;
  localparam int HALF_BITS = HALVES > 1 ? $clog2(HALVES) : 1;
  localparam int SHIFT_BITS = $clog2(LANES);
  localparam int SUB_BITS = $clog2(BINS / LANES);

  // chains are stitched after the floorplan
  logic unused_scan;

  assign scan_out = '0;
  assign unused_scan = ^scan_in;

  // reset
  logic rst;
  logic port_enable;

  ffa_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst),
    .port_enable (port_enable)
  );

  // root clock gates
  logic cg_norm_en;
  logic cg_path_en;
  logic cg_score_en;
  logic cg_cand_en;
  logic cg_sram_a_en;
  logic cg_sram_b_en;
  logic clk_norm;
  logic clk_path;
  logic clk_score;
  logic clk_cand;
  logic clk_sram_a;
  logic clk_sram_b;

  ffa_clock_gate u_cg_norm (
    .clk         (clk),
    .enable      (cg_norm_en),
    .test_enable (scan_en),
    .gclk        (clk_norm)
  );

  ffa_clock_gate u_cg_path (
    .clk         (clk),
    .enable      (cg_path_en),
    .test_enable (scan_en),
    .gclk        (clk_path)
  );

  ffa_clock_gate u_cg_score (
    .clk         (clk),
    .enable      (cg_score_en),
    .test_enable (scan_en),
    .gclk        (clk_score)
  );

  ffa_clock_gate u_cg_cand (
    .clk         (clk),
    .enable      (cg_cand_en),
    .test_enable (scan_en),
    .gclk        (clk_cand)
  );

  ffa_clock_gate u_cg_sram_a (
    .clk         (clk),
    .enable      (cg_sram_a_en),
    .test_enable (scan_en),
    .gclk        (clk_sram_a)
  );

  ffa_clock_gate u_cg_sram_b (
    .clk         (clk),
    .enable      (cg_sram_b_en),
    .test_enable (scan_en),
    .gclk        (clk_sram_b)
  );

  // input interface
  logic         smp_valid;
  logic         smp_ready;
  logic [127:0] smp_data;
  logic         smp_last;
  logic         cfg_valid;
  logic         cfg_ready;
  logic [127:0] cfg_data;

  logic         port_open;

  ffa_axis_in u_in (
    .clk           (clk),
    .rst           (rst),
    .port_enable   (port_enable),
    .port_open     (port_open),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .smp_last      (smp_last),
    .cfg_valid     (cfg_valid),
    .cfg_ready     (cfg_ready),
    .cfg_data      (cfg_data)
  );

  // configuration
  logic [7:0]                         set_offset;
  logic [7:0]                         set_gain;
  logic [SN_BITS-1:0]                 set_threshold;
  logic [WIDTHS-1:0][GAIN_BITS-1:0]   set_wgain;
  logic [15:0]                        stat_blocks;
  logic [15:0]                        stat_dropped;
  logic                               rep_valid;
  logic                               rep_ready;
  logic [63:0]                        rep_data;

  ffa_config u_cfg (
    .clk           (clk),
    .rst           (rst),
    .cfg_valid     (cfg_valid),
    .cfg_ready     (cfg_ready),
    .cfg_data      (cfg_data),
    .set_offset    (set_offset),
    .set_gain      (set_gain),
    .set_threshold (set_threshold),
    .set_wgain     (set_wgain),
    .stat_blocks   (stat_blocks),
    .stat_dropped  (stat_dropped),
    .rep_valid     (rep_valid),
    .rep_ready     (rep_ready),
    .rep_data      (rep_data)
  );

  // normalizer
  logic                               load_enable;
  logic                               ld_valid;
  logic [BEAT_BITS-1:0]               ld_beat;
  logic [SEGMENT_BINS*NORM_BITS-1:0]  ld_data;
  logic                               blk_start;
  logic                               blk_drop;
  logic                               blk_end_ok;
  logic                               blk_end_short;
  logic                               blk_end_long;
  logic [SUM_BITS-1:0]                blk_sum;
  logic [CLIP_BITS-1:0]               blk_clips;
  logic                               norm_busy;
  logic                               unused_norm;

  ffa_normalizer u_norm (
    .clk           (clk_norm),
    .clk_root      (clk),
    .rst           (rst),
    .load_enable   (load_enable),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .smp_last      (smp_last),
    .set_offset    (set_offset),
    .set_gain      (set_gain),
    .ld_valid      (ld_valid),
    .ld_beat       (ld_beat),
    .ld_data       (ld_data),
    .blk_start     (blk_start),
    .blk_drop      (blk_drop),
    .blk_end_ok    (blk_end_ok),
    .blk_end_short (blk_end_short),
    .blk_end_long  (blk_end_long),
    .blk_sum       (blk_sum),
    .blk_clips     (blk_clips),
    .busy          (norm_busy)
  );

  // the sequencer mirrors the framing at acceptance
  assign unused_norm = blk_start ^ blk_drop ^ norm_busy;

  // sequencer
  logic [BUFFER_MACROS-1:0]           buf_a_rd_en;
  logic [BANKS-1:0][ADDR_BITS-1:0]    buf_a_rd_addr;
  logic [BUFFER_MACROS-1:0]           buf_a_wr_en;
  logic [BANKS-1:0][ADDR_BITS-1:0]    buf_a_wr_addr;
  logic [BUFFER_MACROS-1:0]           buf_b_rd_en;
  logic [BANKS-1:0][ADDR_BITS-1:0]    buf_b_rd_addr;
  logic [BUFFER_MACROS-1:0]           buf_b_wr_en;
  logic [BANKS-1:0][ADDR_BITS-1:0]    buf_b_wr_addr;
  logic                               sel_load;
  logic [SELECT_COPIES-1:0]           sel_buffer;
  logic [SELECT_COPIES-1:0]           sel_bank;
  logic [HALF_BITS-1:0]               sel_half;
  logic                               sel_first;
  logic                               rot_load;
  logic [SHIFT_BITS-1:0]              rot_shift;
  logic [HALF_BITS-1:0]               rot_half;
  logic                               rot_held;
  logic                               perm_load;
  logic                               perm_swap;
  logic                               score_start;
  logic [SN_BITS-1:0]                 score_threshold;
  logic [WIDTHS-1:0][GAIN_BITS-1:0]   score_wgain;
  logic [SUM_BITS-1:0]                score_sum;
  logic                               seg_valid;
  logic [ROW_BITS-1:0]                seg_row;
  logic [SUB_BITS-1:0]                seg_index;
  logic                               score_done;
  logic                               score_busy;
  logic                               job_valid;
  logic                               job_ready;
  logic [BLOCK_BITS-1:0]              job_block;
  logic [CLIP_BITS-1:0]               job_clips;
  logic [1:0]                         job_flags;
  logic                               job_dropped;

  ffa_control #(
    .LANES (LANES)
  ) u_ctrl (
    .clk             (clk),
    .rst             (rst),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready),
    .smp_last        (smp_last),
    .load_enable     (load_enable),
    .port_open       (port_open),
    .ld_valid        (ld_valid),
    .ld_beat         (ld_beat),
    .blk_end_ok      (blk_end_ok),
    .blk_end_short   (blk_end_short),
    .blk_end_long    (blk_end_long),
    .blk_sum         (blk_sum),
    .blk_clips       (blk_clips),
    .set_threshold   (set_threshold),
    .set_wgain       (set_wgain),
    .stat_blocks     (stat_blocks),
    .stat_dropped    (stat_dropped),
    .buf_a_rd_en     (buf_a_rd_en),
    .buf_a_rd_addr   (buf_a_rd_addr),
    .buf_a_wr_en     (buf_a_wr_en),
    .buf_a_wr_addr   (buf_a_wr_addr),
    .buf_b_rd_en     (buf_b_rd_en),
    .buf_b_rd_addr   (buf_b_rd_addr),
    .buf_b_wr_en     (buf_b_wr_en),
    .buf_b_wr_addr   (buf_b_wr_addr),
    .sel_load        (sel_load),
    .sel_buffer      (sel_buffer),
    .sel_bank        (sel_bank),
    .sel_half        (sel_half),
    .sel_first       (sel_first),
    .rot_load        (rot_load),
    .rot_shift       (rot_shift),
    .rot_half        (rot_half),
    .rot_held        (rot_held),
    .perm_load       (perm_load),
    .perm_swap       (perm_swap),
    .score_start     (score_start),
    .score_threshold (score_threshold),
    .score_wgain     (score_wgain),
    .score_sum       (score_sum),
    .seg_valid       (seg_valid),
    .seg_row         (seg_row),
    .seg_index       (seg_index),
    .score_done      (score_done),
    .score_busy      (score_busy),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_block       (job_block),
    .job_clips       (job_clips),
    .job_flags       (job_flags),
    .job_dropped     (job_dropped),
    .cg_norm_en      (cg_norm_en),
    .cg_path_en      (cg_path_en),
    .cg_score_en     (cg_score_en),
    .cg_cand_en      (cg_cand_en),
    .cg_sram_a_en    (cg_sram_a_en),
    .cg_sram_b_en    (cg_sram_b_en)
  );

  // ping-pong buffers
  logic [BANKS-1:0][SEGMENT_BITS-1:0] wr_data;
  logic [BANKS-1:0][SEGMENT_BITS-1:0] rd_data_a;
  logic [BANKS-1:0][SEGMENT_BITS-1:0] rd_data_b;

  ffa_buffer u_buf_a (
    .clk       (clk_path),
    .clk_macro (clk_sram_a),
    .rst       (rst),
    .rd_en     (buf_a_rd_en),
    .rd_addr   (buf_a_rd_addr),
    .wr_en     (buf_a_wr_en),
    .wr_addr   (buf_a_wr_addr),
    .wr_data   (wr_data),
    .rd_data   (rd_data_a)
  );

  ffa_buffer u_buf_b (
    .clk       (clk_path),
    .clk_macro (clk_sram_b),
    .rst       (rst),
    .rd_en     (buf_b_rd_en),
    .rd_addr   (buf_b_rd_addr),
    .wr_en     (buf_b_wr_en),
    .wr_addr   (buf_b_wr_addr),
    .wr_data   (wr_data),
    .rd_data   (rd_data_b)
  );

  // stage datapath
  logic [LANES*VALUE_BITS-1:0]        seg_data;
  logic [LANES-1:0][VALUE_BITS-1:0]   top;
  logic [LANES-1:0][VALUE_BITS-1:0]   bottom_even;
  logic [LANES-1:0][VALUE_BITS-1:0]   bottom_odd;
  logic [LANES-1:0][VALUE_BITS-1:0]   sum_even;
  logic [LANES-1:0][VALUE_BITS-1:0]   sum_odd;

  ffa_rotator #(
    .LANES (LANES)
  ) u_rot (
    .clk         (clk_path),
    .rd_data_a   (rd_data_a),
    .rd_data_b   (rd_data_b),
    .sel_load    (sel_load),
    .sel_buffer  (sel_buffer),
    .sel_bank    (sel_bank),
    .sel_half    (sel_half),
    .sel_first   (sel_first),
    .rot_load    (rot_load),
    .rot_shift   (rot_shift),
    .rot_half    (rot_half),
    .rot_held    (rot_held),
    .seg_data    (seg_data),
    .top         (top),
    .bottom_even (bottom_even),
    .bottom_odd  (bottom_odd)
  );

  ffa_butterfly #(
    .LANES (LANES)
  ) u_bfly (
    .top         (top),
    .bottom_even (bottom_even),
    .bottom_odd  (bottom_odd),
    .sum_even    (sum_even),
    .sum_odd     (sum_odd)
  );

  ffa_permute #(
    .LANES (LANES)
  ) u_perm (
    .clk        (clk_path),
    .stage_load (perm_load),
    .stage_swap (perm_swap),
    .sum_even   (sum_even),
    .sum_odd    (sum_odd),
    .ld_valid   (ld_valid),
    .ld_beat    (ld_beat),
    .ld_data    (ld_data),
    .wr_data    (wr_data)
  );

  // scorer and candidate list
  logic                               off_valid;
  logic [ROW_BITS-1:0]                off_row;
  logic [BIN_BITS-1:0]                off_phase;
  logic [2:0]                         off_width;
  logic [SN_BITS-1:0]                 off_sn;

  ffa_scorer #(
    .LANES (LANES)
  ) u_score (
    .clk         (clk_score),
    .rst         (rst),
    .score_start (score_start),
    .threshold   (score_threshold),
    .wgain       (score_wgain),
    .block_sum   (score_sum),
    .score_busy  (score_busy),
    .score_done  (score_done),
    .seg_valid   (seg_valid),
    .seg_row     (seg_row),
    .seg_index   (seg_index),
    .seg_data    (seg_data),
    .off_valid   (off_valid),
    .off_row     (off_row),
    .off_phase   (off_phase),
    .off_width   (off_width),
    .off_sn      (off_sn)
  );

  logic                               pkt_valid;
  logic                               pkt_ready;
  logic [63:0]                        pkt_data;
  logic                               pkt_last;

  ffa_candidates u_cand (
    .clk         (clk_cand),
    .rst         (rst),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job_block   (job_block),
    .job_clips   (job_clips),
    .job_flags   (job_flags),
    .job_dropped (job_dropped),
    .off_valid   (off_valid),
    .off_row     (off_row),
    .off_phase   (off_phase),
    .off_width   (off_width),
    .off_sn      (off_sn),
    .score_done  (score_done),
    .pkt_valid   (pkt_valid),
    .pkt_ready   (pkt_ready),
    .pkt_data    (pkt_data),
    .pkt_last    (pkt_last)
  );

  // output interface
  ffa_axis_out u_out (
    .clk           (clk),
    .rst           (rst),
    .port_enable   (port_enable),
    .pkt_valid     (pkt_valid),
    .pkt_ready     (pkt_ready),
    .pkt_data      (pkt_data),
    .pkt_last      (pkt_last),
    .rep_valid     (rep_valid),
    .rep_ready     (rep_ready),
    .rep_data      (rep_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast)
  );

endmodule

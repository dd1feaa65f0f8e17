module ffa_scorer #(
  parameter int LANES = 16
) (
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         score_start,
  input  logic [15:0]                  threshold,
  input  logic [5:0][7:0]              wgain,
  input  logic [23:0]                  block_sum,
  output logic                         score_busy,
  output logic                         score_done,

  input  logic                         seg_valid,
  input  logic [5:0]                   seg_row,
  input  logic [$clog2(128/LANES)-1:0] seg_index,
  input  logic [LANES*16-1:0]          seg_data,

  output logic                         off_valid,
  output logic [5:0]                   off_row,
  output logic [6:0]                   off_phase,
  output logic [2:0]                   off_width,
  output logic [15:0]                  off_sn
);

  localparam int SEGMENTS = 128 / LANES;
  localparam int GROUP_BITS = $clog2(SEGMENTS);
  localparam int KEPT = 32 / LANES;
  localparam int KEPT_BITS = $clog2(KEPT);
  localparam int WINDOW = (KEPT + 1) * LANES;
  localparam int LEVELS = $clog2(LANES);
  localparam int STEPS = 6;

  // block record
  logic [15:0]     record_threshold;
  logic [5:0][7:0] record_wgain;
  logic [23:0]     record_sum;

  always_ff @(posedge clk) begin
    if (score_start) begin
      record_threshold <= threshold;
      record_wgain <= wgain;
      record_sum <= block_sum;
    end
  end

  // -S for the offsets. It follows the record a cycle late, long before the first row ends.
  logic [24:0] negative_sum;

  always_ff @(posedge clk) begin
    negative_sum <= -25'($signed(record_sum));
  end

  // input register
  logic                      in_valid;
  logic [5:0]                in_row;
  logic [GROUP_BITS-1:0]     in_index;
  logic [LANES-1:0][15:0]    in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= seg_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_row <= seg_row;
    in_index <= seg_index;
    in_data <= seg_data;
  end

  // first segments of the row for the wrap
  logic [KEPT-1:0][LANES-1:0][15:0] kept;

  always_ff @(posedge clk) begin
    if (in_valid && in_index < GROUP_BITS'(KEPT)) begin
      kept[in_index[KEPT_BITS-1:0]] <= in_data;
    end
  end

  // wrap groups follow the last segment of a row
  // Wrap group j loads kept segment j into the window no later than the edge at
  // which the next row's segment j overwrites it, so one set of kept segments
  // is enough and no ping-pong copy is held.
  logic                 last_segment;
  logic                 issue_segment;
  logic                 wrap_active;
  logic [KEPT_BITS-1:0] wrap_slot;
  logic [5:0]           wrap_row;

  assign last_segment = in_valid && in_index == GROUP_BITS'(SEGMENTS - 1);
  assign issue_segment = in_valid && in_index >= GROUP_BITS'(KEPT);

  always_ff @(posedge clk) begin
    if (rst) begin
      wrap_active <= 1'b0;
    end else if (last_segment) begin
      wrap_active <= 1'b1;
    end else if (wrap_slot == KEPT_BITS'(KEPT - 1)) begin
      wrap_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    wrap_slot <= wrap_active ? wrap_slot + 1'b1 : '0;
    if (last_segment) begin
      wrap_row <= in_row;
    end
  end

  // window of one phase group and the 32 bins after it
  logic [WINDOW-1:0][15:0] window;

  always_ff @(posedge clk) begin
    if (wrap_active) begin
      window <= {kept[wrap_slot], window[WINDOW-1:LANES]};
    end else if (issue_segment && in_index == GROUP_BITS'(KEPT)) begin
      window <= {in_data, kept};
    end else if (issue_segment) begin
      window <= {in_data, window[WINDOW-1:LANES]};
    end
  end

  // Width c is summed in stage c/2 and its peak starts there with two compare levels after
  // a register, one after an adder. The peaks are then delayed so that width c reaches its
  // running best BASE + c cycles after the window, one width a cycle.
  function automatic int first_levels(input int c);
    return c % 2 == 0 ? 2 : 1;
  endfunction

  function automatic int peak_cycle(input int c);
    int cycle;
    cycle = c / 2;
    for (int k = 1; k <= LEVELS; k++) begin
      if (k >= first_levels(c) && (k - first_levels(c)) % 2 == 0) begin
        cycle++;
      end
    end
    return cycle;
  endfunction

  function automatic int base_cycle();
    int base;
    base = 0;
    for (int c = 0; c < 6; c++) begin
      if (peak_cycle(c) - c > base) begin
        base = peak_cycle(c) - c;
      end
    end
    return base;
  endfunction

  localparam int BASE = base_cycle();
  localparam int TAGS = BASE + 7;

  // group tags along the chain
  logic [TAGS-1:0]                 tag_valid;
  logic [TAGS-1:0][GROUP_BITS-1:0] tag_group;
  logic [TAGS-1:0][5:0]            tag_row;
  logic [TAGS-1:0]                 tag_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAGS-2:0], wrap_active || issue_segment};
    end
  end

  always_ff @(posedge clk) begin
    tag_group[TAGS-1:1] <= tag_group[TAGS-2:0];
    tag_row[TAGS-1:1] <= tag_row[TAGS-2:0];
    if (wrap_active) begin
      tag_group[0] <= GROUP_BITS'(SEGMENTS - KEPT) + GROUP_BITS'(wrap_slot);
      tag_row[0] <= wrap_row;
    end else begin
      tag_group[0] <= in_index - GROUP_BITS'(KEPT);
      tag_row[0] <= in_row;
    end
  end

  for (genvar s = 0; s < TAGS; s++) begin : tag
    assign tag_last[s] = tag_valid[s] && tag_group[s] == GROUP_BITS'(SEGMENTS - 1);
  end

  // boxcar doubling chain, two adders a stage, and peak per width
  logic [5:0][20:0] peak_value;
  logic [5:0][6:0]  peak_phase;

  for (genvar c = 0; c < 6; c++) begin : width
    localparam int COUNT = LANES + 32 - (1 << c);
    localparam int HALF = (1 << c) / 2;
    logic [COUNT-1:0][15+c:0] box;
    logic [15+c:0]            best;

    if (c == 0) begin : samples
      assign box = window[COUNT-1:0];
    end else begin : sums
      logic [COUNT-1:0][15+c:0] total;

      // each sum has a prefix carry, whose nets synthesis keeps
      for (genvar i = 0; i < COUNT; i++) begin : position
        ffa_prefix_adder #(
          .BITS (16 + c)
        ) u_add (
          .augend ({width[c-1].box[i][14+c], width[c-1].box[i]}),
          .addend ({width[c-1].box[i+HALF][14+c], width[c-1].box[i+HALF]}),
          .sum    (total[i])
        );
      end

      if (c % 2 == 0) begin : held
        always_ff @(posedge clk) begin
          box <= total;
        end
      end else begin : open
        assign box = total;
      end
    end

    ffa_boxcar_peak #(
      .LANES        (LANES),
      .WIDTH        (16 + c),
      .FIRST_LEVELS (first_levels(c)),
      .DELAY        (BASE + c - peak_cycle(c))
    ) u_peak (
      .clk        (clk),
      .sums       (box[LANES-1:0]),
      .take       (tag_valid[c+BASE]),
      .first      (tag_group[c+BASE] == '0),
      .group      (tag_group[c+BASE]),
      .best       (best),
      .best_phase (peak_phase[c])
    );

    assign peak_value[c] = 21'($signed(best));
  end

  // width results of a row, one a cycle, width 1 first
  logic [STEPS-1:0]       step_valid;
  logic [STEPS-1:0][2:0]  step_width;
  logic [STEPS-1:0][5:0]  step_row;
  logic [STEPS-1:0][6:0]  step_phase;
  logic [20:0]            take_best;
  logic [29:0]            take_offset;
  logic [7:0]             take_gain;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= '0;
    end else begin
      step_valid[STEPS-1:1] <= step_valid[STEPS-2:0];
      step_valid[0] <= 1'b0;
      for (int c = 0; c < 6; c++) begin
        if (tag_last[c+BASE+1]) begin
          step_valid[0] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    step_width[STEPS-1:1] <= step_width[STEPS-2:0];
    step_row[STEPS-1:1] <= step_row[STEPS-2:0];
    step_phase[STEPS-1:1] <= step_phase[STEPS-2:0];
    for (int c = 0; c < 6; c++) begin
      if (tag_last[c+BASE+1]) begin
        step_width[0] <= 3'(c);
        step_row[0] <= tag_row[c+BASE+1];
        step_phase[0] <= peak_phase[c];
        take_best <= peak_value[c];
        take_offset <= 30'($signed(negative_sum)) <<< c;
        take_gain <= record_wgain[c];
      end
    end
  end

  // End-of-row sums, with kept carry trees as the boxcar's: e, the low half of the product, and its high
  // half, whose bit 0 brings in the low half's carry.
  localparam int ROW_BITS = 23;
  logic [2:0][ROW_BITS-1:0] row_augend;
  logic [2:0][ROW_BITS-1:0] row_addend;
  logic [2:0][ROW_BITS-1:0] row_total;

  for (genvar k = 0; k < 3; k++) begin : row_adder
    localparam int BITS = k == 0 ? ROW_BITS : 20;
    logic [BITS-1:0] sum;

    ffa_prefix_adder #(
      .BITS (BITS)
    ) u_add (
      .augend (row_augend[k][BITS-1:0]),
      .addend (row_addend[k][BITS-1:0]),
      .sum    (sum)
    );

    assign row_total[k] = ROW_BITS'(sum);
  end

  // e = 128 * best - w * S, whose low 7 bits are those of -w * S
  logic [29:0] excess;
  logic [7:0]  gain;

  assign row_augend[0] = 23'($signed(take_best));
  assign row_addend[0] = take_offset[29:7];

  always_ff @(posedge clk) begin
    excess <= {row_total[0], take_offset[6:0]};
    gain <= take_gain;
  end

  // e * G as eight rows, reduced to two rows by four levels of full adders
  function automatic logic [1:0][37:0] reduce(input logic [37:0] first, input logic [37:0] second,
                                              input logic [37:0] third);
    return {first ^ second ^ third, ((first & second) | (first & third) | (second & third)) << 1};
  endfunction

  logic [7:0][37:0] row;
  logic [1:0][37:0] level_one [2];
  logic [1:0][37:0] level_two [2];
  logic [1:0][37:0] level_three;
  logic [1:0][37:0] level_four;
  logic [37:0]      rows_sum;
  logic [37:0]      rows_carry;

  for (genvar j = 0; j < 8; j++) begin : term
    assign row[j] = gain[j] ? 38'($signed(excess)) << j : 38'd0;
  end

  assign level_one[0] = reduce(row[0], row[1], row[2]);
  assign level_one[1] = reduce(row[3], row[4], row[5]);
  assign level_two[0] = reduce(level_one[0][1], level_one[0][0], level_one[1][1]);
  assign level_two[1] = reduce(level_one[1][0], row[6], row[7]);
  assign level_three = reduce(level_two[0][1], level_two[0][0], level_two[1][1]);
  assign level_four = reduce(level_three[1], level_three[0], level_two[1][0]);

  always_ff @(posedge clk) begin
    rows_sum <= level_four[1];
    rows_carry <= level_four[0];
  end

  // floor(e * G / 2048), low half first
  logic [19:0] low_total;
  logic        low_carry;
  logic [7:0]  product_low;
  logic [18:0] high_sum;
  logic [18:0] high_carry;
  logic [26:0] product;

  assign row_augend[1] = ROW_BITS'(rows_sum[18:0]);
  assign row_addend[1] = ROW_BITS'(rows_carry[18:0]);
  assign low_total = row_total[1][19:0];

  always_ff @(posedge clk) begin
    low_carry <= low_total[19];
    product_low <= low_total[18:11];
    high_sum <= rows_sum[37:19];
    high_carry <= rows_carry[37:19];
  end

  assign row_augend[2] = ROW_BITS'({high_sum, low_carry});
  assign row_addend[2] = ROW_BITS'({high_carry, low_carry});

  always_ff @(posedge clk) begin
    product <= {row_total[2][19:1], product_low};
  end

  // saturate to 16 bits
  logic [15:0] score;
  logic        in_range;

  assign in_range = &product[26:15] || ~|product[26:15];

  always_ff @(posedge clk) begin
    if (in_range) begin
      score <= product[15:0];
    end else begin
      score <= product[26] ? 16'h8000 : 16'h7fff;
    end
  end

  // best width of the row, the smaller width on a tie
  logic        choice_done;
  logic [15:0] choice_score;
  logic [2:0]  choice_width;
  logic [6:0]  choice_phase;
  logic [5:0]  choice_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      choice_done <= 1'b0;
    end else begin
      choice_done <= step_valid[5] && step_width[5] == 3'd5;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid[5] && (step_width[5] == 3'd0 || $signed(score) > $signed(choice_score))) begin
      choice_score <= score;
      choice_width <= step_width[5];
      choice_phase <= step_phase[5];
    end
    choice_row <= step_row[5];
  end

  // offer
  always_ff @(posedge clk) begin
    if (rst) begin
      off_valid <= 1'b0;
      off_row <= '0;
      off_phase <= '0;
      off_width <= '0;
      off_sn <= '0;
    end else begin
      off_valid <= choice_done && $signed(choice_score) > $signed(record_threshold);
      if (choice_done) begin
        off_row <= choice_row;
        off_phase <= choice_phase;
        off_width <= choice_width;
        off_sn <= choice_score;
      end
    end
  end

  // end of the block
  logic offer_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_done <= 1'b0;
      score_done <= 1'b0;
      score_busy <= 1'b0;
    end else begin
      offer_done <= choice_done;
      score_done <= offer_done && off_row == 6'd63;
      if (score_start) begin
        score_busy <= 1'b1;
      end else if (score_done) begin
        score_busy <= 1'b0;
      end
    end
  end

endmodule

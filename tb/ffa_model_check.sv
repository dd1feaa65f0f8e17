module ffa_model_check;
  import ffa_model_pkg::*;

  int errors = 0;

  task automatic check(bit ok, string what);
    if (!ok) begin
      errors++;
      $display("CHECK FAIL: %s", what);
    end
  endtask

  function automatic row_list_t random_rows(ffa_rng rng, int count, int low, int high);
    row_list_t rows;
    row_t r;
    for (int i = 0; i < count; i++) begin
      for (int j = 0; j < BINS; j++)
        r[j] = rng.range(low, high);
      rows.push_back(r);
    end
    return rows;
  endfunction

  function automatic bit same_rows(row_list_t a, row_list_t b);
    if (a.size() != b.size())
      return 0;
    foreach (a[i])
      for (int j = 0; j < BINS; j++)
        if (a[i][j] != b[i][j])
          return 0;
    return 1;
  endfunction

  // fold shifts worked by hand from the recursion, indexed [drift][row]
  int shifts4 [4][4] = '{'{0, 0, 0, 0}, '{0, 0, 1, 1}, '{0, 1, 1, 2}, '{0, 1, 2, 3}};
  int shifts8 [8][8] = '{'{0, 0, 0, 0, 0, 0, 0, 0},
                         '{0, 0, 0, 0, 1, 1, 1, 1},
                         '{0, 0, 1, 1, 1, 1, 2, 2},
                         '{0, 0, 1, 1, 2, 2, 3, 3},
                         '{0, 1, 1, 2, 2, 3, 3, 4},
                         '{0, 1, 1, 2, 3, 4, 4, 5},
                         '{0, 1, 2, 3, 3, 4, 5, 6},
                         '{0, 1, 2, 3, 4, 5, 6, 7}};

  initial begin
    ffa_rng rng;
    ffa_model model;
    row_list_t rows;
    row_list_t folded;
    row_t r;
    row_t zero;
    bit clipped;
    int y;
    row_score_t s;
    logic [5:0][7:0] gains;

    rng = new(7);
    for (int j = 0; j < BINS; j++)
      zero[j] = 0;

    // shift tables
    for (int d = 0; d < 4; d++)
      for (int k = 0; k < 4; k++)
        check(fold_shift(k, d, 2) == shifts4[d][k], $sformatf("shift n=4 r=%0d d=%0d", k, d));
    for (int d = 0; d < 8; d++)
      for (int k = 0; k < 8; k++)
        check(fold_shift(k, d, 3) == shifts8[d][k], $sformatf("shift n=8 r=%0d d=%0d", k, d));
    check(fold_shift(63, 63, 6) == 63, "largest shift");

    // two rows by hand
    rows.delete();
    r = zero;
    r[0] = 3;
    r[127] = -2;
    rows.push_back(r);
    r = zero;
    r[1] = 5;
    r[0] = 7;
    rows.push_back(r);
    folded = fold(rows);
    check(folded[0][0] == 10 && folded[0][1] == 5 && folded[0][127] == -2, "n=2 drift 0");
    check(folded[1][0] == 8 && folded[1][127] == 5 && folded[1][1] == 0, "n=2 drift 1");

    // impulse in the last of four rows moves left by its shift
    rows.delete();
    for (int k = 0; k < 4; k++) begin
      r = zero;
      if (k == 3)
        r[5] = 9;
      rows.push_back(r);
    end
    folded = fold(rows);
    for (int d = 0; d < 4; d++)
      for (int j = 0; j < BINS; j++)
        check(folded[d][j] == ((j == 5 - shifts4[d][3]) ? 9 : 0), $sformatf("n=4 impulse d=%0d j=%0d", d, j));

    // recursion against the direct sum
    for (int trial = 0; trial < 4; trial++) begin
      rows = random_rows(rng, 4, -512, 511);
      check(same_rows(fold(rows), fold_direct(rows)), "n=4 random");
      rows = random_rows(rng, 8, -512, 511);
      check(same_rows(fold(rows), fold_direct(rows)), "n=8 random");
    end
    rows = random_rows(rng, 64, -512, 511);
    check(same_rows(fold(rows), fold_direct(rows)), "n=64 random");

    // sums at the 16-bit edges
    rows = random_rows(rng, 64, 511, 511);
    folded = fold(rows);
    check(folded[37][100] == 32704, "all 511");
    rows = random_rows(rng, 64, -512, -512);
    folded = fold(rows);
    check(folded[63][0] == -32768, "all -512");

    // normalizer by hand
    check(normalize(0, 0, 16, clipped) == 0 && !clipped, "norm 0");
    check(normalize(1, 0, 8, clipped) == 1, "norm half rounds up");
    check(normalize(-1, 0, 8, clipped) == 0, "norm minus half rounds up");
    check(normalize(-3, 0, 8, clipped) == -1, "norm -1.5");
    check(normalize(5, 2, 16, clipped) == 3, "norm offset");
    check(normalize(127, -128, 255, clipped) == 511 && clipped, "norm clip high");
    check(normalize(-128, 127, 255, clipped) == -512 && clipped, "norm clip low");
    check(normalize(-128, 127, 32, clipped) == -510 && !clipped, "norm -510");
    check(normalize(127, -128, 0, clipped) == 0 && !clipped, "norm gain 0");
    check(normalize(32, 0, 255, clipped) == 510 && !clipped, "norm 510");
    y = normalize(33, 0, 255, clipped);
    check(y == 511 && clipped, "norm 33 x 255 clips");

    // scoring by hand: one impulse of 64 at bin 127, block sum 64
    gains = {8'h10, 8'h10, 8'h10, 8'h10, 8'h10, 8'h10};
    r = zero;
    r[127] = 64;
    s = score_row(r, 64, gains);
    check(s.best_phase[0] == 127 && s.best_phase[1] == 126 && s.best_phase[2] == 124, "wrap phases");
    check(s.sn_width[0] == (127 * 64 * 16) / 2048 && s.width == 0 && s.phase == 127, "impulse sn");
    r = zero;
    r[0] = 64;
    s = score_row(r, 64, gains);
    check(s.best_phase[1] == 0 && s.best_phase[5] == 0, "lowest phase on tie across wrap");
    gains = {8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    s = score_row(r, 64, gains);
    check(s.sn == 0 && s.width == 0, "all widths tie");
    gains = {8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF};
    r = zero;
    r[10] = 32704;
    s = score_row(r, -4000000, gains);
    check(s.sn == 32767 && s.width == 0, "saturation");
    r = zero;
    r[10] = -1;
    s = score_row(r, -1, gains);
    check(s.sn_width[0] == 0, "floor of positive");

    // candidate list against a stable sort
    model = new();
    for (int trial = 0; trial < 50; trial++) begin
      candidate_t list [$];
      candidate_t all [$];
      int count;
      list.delete();
      all.delete();
      count = rng.range(0, 64);
      for (int d = 0; d < count; d++) begin
        candidate_t c;
        c = '{row: d, phase: 0, width: 0, sn: rng.range(0, 6)};
        model.offer(list, c);
        all.push_back(c);
      end
      // insertion sort, stable, largest first
      for (int i = 1; i < all.size(); i++)
        for (int k = i; k > 0 && all[k-1].sn < all[k].sn; k--) begin
          candidate_t t;
          t = all[k];
          all[k] = all[k-1];
          all[k-1] = t;
        end
      check(list.size() == ((count < 16) ? count : 16), "list size");
      foreach (list[i])
        check(list[i].row == all[i].row && list[i].sn == all[i].sn, "list order");
    end

    // registers and replies
    model = new();
    model.config_beat({64'd0, 32'h1234_5678, 16'd0, ADDR_ID, OP_READ});
    check(model.reply_q[0].data == {8'h03, 8'd0, 8'h01, 8'h00, 32'h4646_4101}, "read ID");
    model.config_beat({64'd0, 32'hFFFF_FF85, 16'd0, ADDR_OFFSET, OP_WRITE});
    check(model.reply_q[1].data == {8'h03, 8'd0, 8'h02, 8'h02, 32'h0000_0085}, "write OFFSET");
    model.config_beat({64'd0, 32'h0, 16'd0, ADDR_STATUS, OP_WRITE});
    check(model.reply_q[2].data == {8'h03, 8'd3, 8'h02, 8'h01, 32'h0}, "write STATUS");
    model.config_beat({64'd0, 32'h0, 16'd0, 8'h05, OP_READ});
    check(model.reply_q[3].data == {8'h03, 8'd2, 8'h01, 8'h05, 32'h0}, "unknown address");
    model.config_beat({64'd0, 32'h0, 16'd0, ADDR_GAIN, 8'h07});
    check(model.reply_q[4].data == {8'h03, 8'd1, 8'h07, 8'h03, 32'h0}, "unknown opcode");
    model.config_beat({64'd0, 32'h1_FFFF, 16'd0, ADDR_THRESHOLD, OP_WRITE});
    check(model.reply_q[5].data[31:0] == 32'h0000_FFFF, "threshold field");
    model.config_beat({64'd0, 32'h0, 16'd0, 8'h0D, OP_READ});
    check(model.reply_q[6].data[31:0] == 32'h3, "WGAIN5 reset value");

    // framing
    model = new();
    for (int b = 0; b < 300; b++)
      model.sample_beat('0, b == 299);
    check(model.packet_q.size() == 1 && model.packet_q[0].data == {8'h02, 6'd0, 2'b01, 16'd0, 11'd0, 5'd0, 16'd0},
          "short block summary");
    for (int b = 0; b < 512; b++)
      model.sample_beat({16{8'h80}}, 1'b0);
    check(model.packet_q.size() == 2 && model.packet_q[1].data[49:48] == 2'b10 && model.packet_q[1].data[47:32] == 1,
          "long block summary");
    for (int b = 0; b < 20; b++)
      model.sample_beat('0, b == 19);
    check(model.discarding == 0 && model.next_block == 2, "discard to tlast");
    for (int b = 0; b < 512; b++)
      model.sample_beat('0, b == 511);
    check(model.packet_q.size() == 3 && model.packet_q[2].data == {8'h02, 8'd0, 16'd2, 11'd0, 5'd0, 16'd0},
          "complete block of zeros");
    model.config_beat({64'd0, 32'h0, 16'd0, ADDR_STATUS, OP_READ});
    check(model.reply_q[0].data[31:0] == {16'd2, 16'd3}, "status counts");

    if (errors == 0)
      $display("MODEL CHECK PASS");
    else
      $display("MODEL CHECK FAIL: %0d errors", errors);
    $finish;
  end

endmodule

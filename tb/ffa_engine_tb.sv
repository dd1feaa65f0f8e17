module ffa_engine_tb;
  import ffa_model_pkg::*;

  typedef struct packed {
    logic user;
    logic last;
    logic [127:0] data;
  } in_beat_t;

  typedef struct {
    int beat;
    in_beat_t item;
  } insert_t;

  // clock, reset and ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;

  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic m_axis_tuser;
  logic m_axis_tlast;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ffa_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.943;
  longint cycle_limit = 100000;

  ffa_model model = new();
  ffa_rng rng = new(1);
  longint cycle = 0;
  realtime edge_time = 0;
  int errors = 0;
  bit finished = 0;

  // stimulus
  in_beat_t source_q [$];
  insert_t inserts [$];
  int source_gap_pct = 0;
  bit source_hold = 0;
  int sink_ready_pct = 100;
  bit sink_hold_low = 0;
  int block_x [ROWS][BINS];

  // reset window
  bit reset_window = 1;
  longint fall_cycle = 0;
  longint rise_cycle = -1;
  longint end_cycle = -1;
  int resets = 0;

  // output parser
  bit in_packet = 0;
  int packet_candidates = 0;
  logic [15:0] packet_block = '0;
  bit held = 0;
  logic [65:0] held_beat = '0;

  // counts
  longint beats_out = 0;
  longint packets_out = 0;
  longint replies_out = 0;
  longint samples_taken = 0;
  longint configs_taken = 0;
  longint complete_cycle [$];
  realtime complete_time [$];

  // clock from the run's period
  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  // reporting
  function automatic string describe(logic user, logic last, logic [63:0] data);
    string text;
    case (data[63:56])
      8'h01: text = $sformatf("candidate block %0d row %0d phase %0d width %0d sn %0d", data[47:32], data[31:26],
                              data[25:19], data[18:16], $signed(data[15:0]));
      8'h02: text = $sformatf("summary block %0d long %0d short %0d count %0d clips %0d", data[47:32], data[49],
                              data[48], data[20:16], data[15:0]);
      8'h03: text = $sformatf("reply status %0d opcode %0h address %0h value %08h", data[55:48], data[47:40],
                              data[39:32], data[31:0]);
      8'h04: text = "reset marker";
      default: text = $sformatf("unknown beat %016h", data);
    endcase
    return $sformatf("%s (tuser %0d tlast %0d)", text, user, last);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    $display("cycles %0d, samples %0d, configuration beats %0d, packets %0d, replies %0d, resets %0d", cycle,
             samples_taken, configs_taken, packets_out, replies_out, resets);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL: cycle %0d (%0.1f ns): %s", cycle, $realtime, text);
    if (errors >= 10)
      finish_run();
  endfunction

  // output checks
  function automatic void take_output();
    out_beat_t got;
    out_beat_t want;
    got = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    beats_out++;

    if (model.expect_marker) begin
      if (got != {2'b11, RESET_MARKER})
        fail($sformatf("first beat after reset is %s, not the reset marker", describe(got.user, got.last, got.data)));
      model.expect_marker = 0;
      in_packet = 0;
      return;
    end

    if (got.user) begin
      replies_out++;
      if (in_packet)
        fail($sformatf("%s inside the packet of block %0d", describe(got.user, got.last, got.data), packet_block));
      if (model.reply_q.size() == 0) begin
        fail($sformatf("unexpected %s", describe(got.user, got.last, got.data)));
        return;
      end
      want = model.reply_q.pop_front();
      if (got != want)
        fail($sformatf("got %s, expected %s", describe(got.user, got.last, got.data),
                       describe(want.user, want.last, want.data)));
      return;
    end

    if (!in_packet) begin
      packet_block = got.data[47:32];
      packet_candidates = 0;
    end else if (got.data[47:32] != packet_block) begin
      fail($sformatf("block number changes inside a packet: %s", describe(got.user, got.last, got.data)));
    end
    if (got.last) begin
      if (got.data[63:56] == 8'h02 && got.data[20:16] != packet_candidates)
        fail($sformatf("summary counts %0d candidates, packet has %0d", got.data[20:16], packet_candidates));
      in_packet = 0;
      packets_out++;
    end else begin
      in_packet = 1;
      packet_candidates++;
    end

    if (model.packet_q.size() == 0) begin
      fail($sformatf("unexpected %s", describe(got.user, got.last, got.data)));
      return;
    end
    want = model.packet_q.pop_front();
    if (got != want)
      fail($sformatf("got %s, expected %s", describe(got.user, got.last, got.data),
                     describe(want.user, want.last, want.data)));
  endfunction

  function automatic void take_input();
    int complete;
    in_beat_t item;
    if (source_q.size() == 0) begin
      fail("transfer on the sample port with nothing offered");
      return;
    end
    item = source_q.pop_front();
    if (item != {s_axis_tuser, s_axis_tlast, s_axis_tdata})
      fail("sample port beat differs from the offered one");
    if (s_axis_tuser) begin
      configs_taken++;
      model.config_beat(s_axis_tdata);
    end else begin
      samples_taken++;
      complete = model.events[EV_COMPLETE];
      model.sample_beat(s_axis_tdata, s_axis_tlast);
      if (model.events[EV_COMPLETE] != complete) begin
        complete_cycle.push_back(cycle);
        complete_time.push_back($realtime);
      end
    end
  endfunction

  // The internal reset asserts at the second edge after rst_n falls, since rst_n moves only at falling edges
  // here. It lasts four cycles, or until the second edge after rst_n rises if that comes later.
  function automatic void check_reset_window();
    longint k;
    if (!reset_window)
      return;
    k = cycle - fall_cycle;
    if (rise_cycle >= 0 && end_cycle < 0)
      end_cycle = (fall_cycle + 6 > rise_cycle + 2) ? fall_cycle + 6 : rise_cycle + 2;
    if (k >= 3 && (end_cycle < 0 || cycle <= end_cycle)) begin
      if (s_axis_tready)
        fail("s_axis_tready high while the internal reset is asserted");
      if (m_axis_tvalid)
        fail("m_axis_tvalid high while the internal reset is asserted");
    end
    if (end_cycle >= 0 && cycle > end_cycle) begin
      if (s_axis_tready)
        reset_window = 0;
      else if (cycle >= end_cycle + 4) begin
        fail("s_axis_tready not high within four cycles after the internal reset");
        reset_window = 0;
      end
    end
  endfunction

  function automatic bit reset_exempt();
    return reset_window && (cycle - fall_cycle) >= 3;
  endfunction

  // one clock edge of checks and stimulus
  task automatic step();
    if (s_axis_tvalid && s_axis_tready)
      take_input();

    if (held && !reset_exempt()) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid fell before its beat was taken");
      else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} != held_beat)
        fail("m_axis beat changed while it waited");
    end
    held = m_axis_tvalid && !m_axis_tready;
    held_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (m_axis_tvalid && m_axis_tready)
      take_output();

    if (reset_window && cycle == fall_cycle + 2)
      model.reset();

    // next sample port beat
    if (!(s_axis_tvalid && !s_axis_tready)) begin
      if (source_q.size() > 0 && !source_hold && !rng.chance(source_gap_pct)) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= source_q[0].data;
        s_axis_tuser <= source_q[0].user;
        s_axis_tlast <= source_q[0].last;
      end else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= {rng.next(), rng.next()};
        s_axis_tuser <= rng.chance(50);
        s_axis_tlast <= rng.chance(50);
      end
    end

    if (sink_hold_low)
      m_axis_tready <= 1'b0;
    else
      m_axis_tready <= rng.chance(sink_ready_pct);
  endtask

  always @(posedge clk) begin
    cycle++;
    edge_time = $realtime;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles", cycle_limit));
      finish_run();
    end

    check_reset_window();

    // nothing is judged or offered before the power-up reset has asserted, because the engine starts from any state
    if (cycle < 3) begin
      s_axis_tvalid <= 1'b0;
      m_axis_tready <= 1'b0;
    end else begin
      step();
    end
  end

  // both handshake outputs come from registers
  always @(s_axis_tready or m_axis_tvalid) begin
    if (cycle > 0 && $realtime != edge_time)
      fail("s_axis_tready or m_axis_tvalid changed away from a rising clock edge");
  end

  // stimulus helpers
  function automatic int clamp8(int value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  function automatic void fill(int value);
    foreach (block_x[r, j])
      block_x[r][j] = clamp8(value);
  endfunction

  function automatic void fill_noise(int amplitude, int dc);
    foreach (block_x[r, j])
      block_x[r][j] = clamp8(dc + rng.range(-amplitude, amplitude));
  endfunction

  // a pulse that folds to phase..phase+width-1 of the profile at this drift
  function automatic void add_pulse(int drift, int phase, int width, int amplitude);
    for (int r = 0; r < ROWS; r++)
      for (int i = 0; i < width; i++) begin
        int j;
        j = (phase + i + fold_shift(r, drift, 6)) % BINS;
        block_x[r][j] = clamp8(block_x[r][j] + amplitude);
      end
  endfunction

  function automatic in_beat_t config_item(logic [7:0] opcode, logic [7:0] addr, logic [31:0] value);
    in_beat_t item;
    item.user = 1'b1;
    item.last = rng.chance(50);
    item.data = {rng.next(), value, 16'(rng.next()), addr, opcode};
    return item;
  endfunction

  function automatic void push_config(logic [7:0] opcode, logic [7:0] addr, logic [31:0] value = 32'd0);
    source_q.push_back(config_item(opcode, addr, value));
  endfunction

  // widths 32 down to 1, as a packed list
  function automatic void push_wgains(logic [5:0][7:0] gains);
    for (int c = 0; c < WIDTHS; c++)
      push_config(OP_WRITE, ADDR_WGAIN0 + c, {24'd0, gains[c]});
  endfunction

  // a configuration beat placed ahead of sample beat 'beat' of the next pushed block
  function automatic void insert_config(int beat, logic [7:0] opcode, logic [7:0] addr, logic [31:0] value = 32'd0);
    inserts.push_back('{beat: beat, item: config_item(opcode, addr, value)});
  endfunction

  function automatic in_beat_t random_config();
    logic [7:0] known [10] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C};
    logic [7:0] settable [9] = '{8'h02, 8'h03, 8'h04, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D};
    logic [7:0] addr;
    logic [31:0] value;
    addr = settable[rng.range(0, 8)];
    value = 32'(rng.next());
    case (addr)
      ADDR_OFFSET:    value[7:0] = 8'(rng.range(-30, 30));
      ADDR_GAIN:      value[7:0] = 8'(rng.range(4, 48));
      ADDR_THRESHOLD: value[15:0] = 16'(rng.range(-100, 1500));
      default:        value[7:0] = 8'(rng.range(0, 40));
    endcase
    case (rng.range(0, 9))
      0, 1:    return config_item(OP_READ, known[rng.range(0, 9)], value);
      2:       return config_item(OP_READ, ADDR_STATUS, value);
      3, 4, 5: return config_item(OP_WRITE, addr, value);
      6:       return config_item(rng.chance(50) ? OP_READ : OP_WRITE, 8'(rng.range(14, 255)), value);
      7:       return config_item(OP_READ, 8'(rng.range(5, 7)), value);
      8:       return config_item(OP_WRITE, rng.chance(50) ? ADDR_ID : ADDR_STATUS, value);
      default: return config_item(rng.chance(50) ? 8'h00 : 8'(rng.range(3, 255)), addr, value);
    endcase
  endfunction

  // sample beats of block_x, tlast on 'tlast_beat', random data past beat 511
  function automatic void push_block(int tlast_beat = BEATS - 1, int beats = -1);
    if (beats < 0)
      beats = (tlast_beat >= 0) ? tlast_beat + 1 : BEATS;
    for (int b = 0; b < beats; b++) begin
      in_beat_t item;
      while (inserts.size() > 0 && inserts[0].beat <= b)
        source_q.push_back(inserts.pop_front().item);
      item.user = 1'b0;
      item.last = (b == tlast_beat);
      if (b < BEATS)
        for (int i = 0; i < 16; i++)
          item.data[8*i +: 8] = 8'(block_x[b / 8][16 * (b % 8) + i]);
      else
        item.data = {rng.next(), rng.next()};
      source_q.push_back(item);
    end
    while (inserts.size() > 0)
      source_q.push_back(inserts.pop_front().item);
  endfunction

  // the model's scores of block_x under the given settings
  function automatic void predict(settings_t s, output row_score_t scores [ROWS]);
    row_list_t rows;
    row_list_t profiles;
    row_t r;
    bit clipped;
    int sum;
    sum = 0;
    for (int i = 0; i < ROWS; i++) begin
      for (int j = 0; j < BINS; j++) begin
        r[j] = normalize(block_x[i][j], int'($signed(s.offset)), int'(s.gain), clipped);
        sum += r[j];
      end
      rows.push_back(r);
    end
    profiles = fold(rows);
    for (int d = 0; d < ROWS; d++)
      scores[d] = score_row(profiles[d], sum, s.wgain);
  endfunction

  // waiting, at falling edges
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_block_beat(int block, int beats);
    int guard;
    guard = 0;
    while (!(model.in_block && model.block_number == 16'(block) && model.beat >= beats)) begin
      @(negedge clk);
      guard++;
      if (guard > 50000) begin
        fail($sformatf("timeout waiting for load beat %0d", beats));
        return;
      end
    end
  endtask

  task automatic wait_source_left(int left = 0, int limit = 50000);
    int guard;
    guard = 0;
    while (source_q.size() > left) begin
      @(negedge clk);
      guard++;
      if (guard > limit) begin
        fail($sformatf("timeout: %0d beats still offered on the sample port", source_q.size()));
        return;
      end
    end
  endtask

  task automatic wait_drain(int limit = 50000);
    int guard;
    guard = 0;
    while (source_q.size() > 0 || model.packet_q.size() > 0 || model.reply_q.size() > 0 || model.expect_marker ||
           in_packet) begin
      @(negedge clk);
      guard++;
      if (guard > limit) begin
        fail($sformatf("timeout: %0d sample port beats, %0d packet beats, %0d replies outstanding%s",
                       source_q.size(), model.packet_q.size(), model.reply_q.size(),
                       model.expect_marker ? ", reset marker missing" : ""));
        return;
      end
    end
  endtask

  task automatic wait_candidates(int count, int limit = 50000);
    int guard;
    guard = 0;
    while (!(in_packet && packet_candidates >= count)) begin
      @(negedge clk);
      guard++;
      if (guard > limit) begin
        fail($sformatf("timeout waiting for %0d candidates of a packet", count));
        return;
      end
    end
  endtask

  task automatic pulse_reset(int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    reset_window = 1;
    fall_cycle = cycle;
    rise_cycle = -1;
    end_cycle = -1;
    resets++;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
    rise_cycle = cycle;
  endtask

  task automatic reset_then_offer(int low_cycles);
    source_hold = 1;
    fork
      pulse_reset(low_cycles);
      begin
        @(negedge rst_n);
        wait_cycles(3);
        source_hold = 0;
      end
    join
  endtask

  task automatic power_up();
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    rise_cycle = cycle;
  endtask

  function automatic void require_events(event_t list [$]);
    foreach (list[i])
      if (model.events[list[i]] == 0)
        fail($sformatf("the test never reached %s", list[i].name()));
  endfunction

  // sustained rate and power windows
  task automatic test_workload();
    realtime busy_start;
    realtime busy_end;
    realtime idle_start;
    longint quiet_beats;
    int blocks;
    blocks = 6;
    cycle_limit = 30000;
    power_up();
    push_config(OP_WRITE, ADDR_THRESHOLD, 32'd200);
    push_config(OP_READ, ADDR_ID);
    for (int k = 0; k < blocks; k++) begin
      fill_noise(24, 0);
      add_pulse(rng.range(0, 63), rng.range(0, 127), 1 << rng.range(0, 4), rng.range(6, 12));
      push_block();
    end
    wait_drain();
    if (complete_cycle.size() != blocks) begin
      fail($sformatf("%0d complete blocks, expected %0d", complete_cycle.size(), blocks));
      return;
    end
    $display("FIGURE block_cycles %0d",
             (complete_cycle[blocks-1] - complete_cycle[0] + (blocks - 1) / 2) / (blocks - 1));
    busy_start = complete_time[0];
    busy_end = complete_time[blocks-1];
    wait_cycles(200);
    idle_start = $realtime;
    quiet_beats = beats_out;
    wait_cycles(3000);
    if (beats_out != quiet_beats)
      fail("output during the idle window");
    $display("FIGURE busy_start_ns %0d", longint'(busy_start));
    $display("FIGURE busy_end_ns %0d", longint'(busy_end));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
  endtask

  // every row offered, one width's gain at a time, so the reported phases follow that width's boxcar maxima
  task automatic test_profiles();
    cycle_limit = 40000;
    sink_ready_pct = 90;
    power_up();
    push_config(OP_WRITE, ADDR_THRESHOLD, 32'h8000);
    push_config(OP_WRITE, ADDR_GAIN, 32'h20);
    for (int k = 0; k < 7; k++) begin
      for (int c = 0; c < WIDTHS; c++) begin
        int gain;
        gain = (k == 6) ? rng.range(1, 255) : (c == k) ? rng.range(1, 12) : 0;
        push_config(OP_WRITE, ADDR_WGAIN0 + c, 32'(gain));
      end
      fill_noise(127, 0);
      push_block();
    end
    wait_drain();
  endtask

  // random back-pressure, configuration beats inside blocks and during the stages
  task automatic test_stalls();
    cycle_limit = 80000;
    power_up();
    push_config(OP_WRITE, ADDR_THRESHOLD, 32'd300);
    for (int k = 0; k < 8; k++) begin
      int count;
      fill_noise(rng.range(5, 40), rng.range(-20, 20));
      add_pulse(rng.range(0, 63), rng.range(0, 127), 1 << rng.range(0, 5), rng.range(4, 20));
      count = rng.range(1, 4);
      for (int i = 0; i < count; i++) begin
        int beat;
        beat = (i + 1) * 100 + rng.range(0, 90);
        inserts.push_back('{beat: beat, item: random_config()});
      end
      push_block();
      count = rng.range(1, 3);
      for (int i = 0; i < count; i++)
        source_q.push_back(random_config());
    end
    fork
      begin
        while (source_q.size() > 0 || model.packet_q.size() > 0) begin
          source_gap_pct = rng.range(0, 60);
          sink_ready_pct = rng.chance(20) ? 0 : rng.range(20, 100);
          wait_cycles(rng.range(20, 400));
        end
        source_gap_pct = 0;
        sink_ready_pct = 100;
      end
      wait_drain(80000);
    join
    require_events('{EV_STATUS_READ, EV_REPLY_ERROR});
  endtask

  // reset alone in each phase, each followed by a transfer in the first cycle after it
  task automatic test_resets();
    int low;
    cycle_limit = 60000;
    low = (seed % 2) ? 6 : 1;
    sink_ready_pct = (seed % 2) ? 100 : 70;
    power_up();

    // mid-load of block 1 while block 0 is scored, upstream streaming on
    push_config(OP_WRITE, ADDR_THRESHOLD, 32'd200);
    fill_noise(30, 5);
    add_pulse(9, 100, 4, 15);
    push_block();
    fill_noise(30, -5);
    push_block();
    fill_noise(20, 0);
    add_pulse(40, 3, 2, 20);
    push_block();
    wait_block_beat(1, 200);
    pulse_reset(low);
    wait_drain();
    if (model.events[EV_SHORT] == 0)
      fail("the stream cut by reset did not end as a short block");

    // mid-stage, 300 cycles after the last beat, where the port refuses beats
    push_config(OP_WRITE, ADDR_THRESHOLD, 32'd100);
    fill_noise(25, 0);
    add_pulse(20, 60, 8, 10);
    push_block();
    wait_source_left();
    wait_cycles(300);
    if (s_axis_tready)
      fail("s_axis_tready high 300 cycles after the last beat of a block, in the stages");
    source_hold = 1;
    push_config(OP_READ, ADDR_STATUS);
    reset_then_offer(low);
    wait_drain();

    // mid-scoring with nothing loading, after six stages of at least 256 cycles
    push_config(OP_WRITE, ADDR_THRESHOLD, 32'd0);
    fill_noise(25, 0);
    push_block();
    wait_source_left();
    wait_cycles(1800);
    if (model.packet_q.size() == 0 || in_packet)
      fail("the reset did not land before the packet");
    source_hold = 1;
    fill_noise(25, 0);
    add_pulse(33, 127, 2, 12);
    push_block();
    reset_then_offer(low);
    wait_drain();

    // mid-emission with m_axis_tready low inside a packet
    push_config(OP_WRITE, ADDR_THRESHOLD, 32'h8000);
    fill_noise(25, 0);
    push_block();
    wait_source_left();
    wait_candidates(3);
    sink_hold_low = 1;
    wait_cycles(40);
    if (!in_packet || !m_axis_tvalid)
      fail("the reset did not land inside a packet");
    source_hold = 1;
    push_config(OP_READ, ADDR_THRESHOLD);
    reset_then_offer(low);
    sink_hold_low = 0;
    wait_drain();

    // a single-cycle pulse while idle, then two blocks
    wait_cycles(100);
    source_hold = 1;
    push_config(OP_WRITE, ADDR_THRESHOLD, 32'd150);
    fill_noise(30, 0);
    add_pulse(50, 10, 16, 8);
    push_block();
    fill_noise(30, 0);
    push_block();
    reset_then_offer(1);
    wait_drain();
    if (resets != 5)
      fail("not every reset was applied");
  endtask

  // tlast early, late and missing, and short blocks behind a block in scoring
  task automatic test_framing();
    cycle_limit = 60000;
    source_gap_pct = (seed % 2) ? 0 : 10;
    sink_ready_pct = (seed % 2) ? 100 : 60;
    power_up();
    push_config(OP_WRITE, ADDR_THRESHOLD, 32'd0);

    // short block followed at once by a complete one
    fill_noise(20, 0);
    push_block(300);
    fill_noise(20, 0);
    add_pulse(7, 20, 4, 10);
    push_block();

    // late tlast with a status read among the discarded beats
    fill_noise(20, 0);
    insert_config(BEATS + 10, OP_READ, ADDR_STATUS);
    push_block(600, 601);
    push_config(OP_READ, ADDR_STATUS);

    // missing tlast, so the next block is discarded up to its tlast
    fill_noise(20, 0);
    push_block(-1);
    fill_noise(20, 0);
    push_block();
    fill_noise(20, 0);
    add_pulse(60, 70, 1, 25);
    push_block();

    // short blocks while the block before them is scored
    fill_noise(20, 0);
    push_block(0, 1);
    push_block(49, 50);
    push_config(OP_READ, ADDR_STATUS);
    push_block(BEATS - 2, BEATS - 1);
    fill_noise(20, 3);
    add_pulse(31, 64, 32, 4);
    push_block();
    push_config(OP_READ, ADDR_STATUS);
    wait_drain();
    require_events('{EV_SHORT, EV_LONG, EV_DISCARDED, EV_STATUS_READ});
  endtask

  // limits of the arithmetic and every tie rule
  task automatic test_extremes();
    row_score_t scores [ROWS];
    settings_t s;
    cycle_limit = 60000;
    power_up();

    // uniform blocks: every row ties at S/N 0
    push_config(OP_WRITE, ADDR_THRESHOLD, 32'd0);
    fill(-128);
    push_block();
    fill(127);
    push_block();

    // profile sums at both 16-bit ends, every sample clipped
    push_config(OP_WRITE, ADDR_OFFSET, 32'h80);
    push_config(OP_WRITE, ADDR_GAIN, 32'hFF);
    fill(127);
    push_block();
    push_config(OP_WRITE, ADDR_OFFSET, 32'h7F);
    fill(-128);
    push_block();

    // gain 0 zeroes the block, so no row reaches a threshold of 1
    push_config(OP_WRITE, ADDR_GAIN, 32'h00);
    push_config(OP_WRITE, ADDR_THRESHOLD, 32'd1);
    fill_noise(127, 0);
    push_block();

    // largest gains saturate the S/N
    push_config(OP_WRITE, ADDR_OFFSET, 32'h00);
    push_config(OP_WRITE, ADDR_GAIN, 32'hFF);
    push_wgains({6{8'hFF}});
    push_config(OP_WRITE, ADDR_THRESHOLD, 32'h7FFF);
    fill(-128);
    add_pulse(0, 0, 1, 255);
    add_pulse(17, 90, 40, 255);
    push_block();

    // one impulse gives every row the same S/N, and widths 1 and 2 tie through their gains
    push_config(OP_WRITE, ADDR_GAIN, 32'h10);
    push_config(OP_WRITE, ADDR_THRESHOLD, 32'h8000);
    push_wgains({8'h00, 8'h00, 8'h00, 8'h00, 8'h08, 8'h08});
    fill(0);
    block_x[63][3] = 100;
    push_block();

    // the same at width 8, where windows holding the impulse at phases 0 to 3 also wrap
    push_wgains({8'h00, 8'h00, 8'h10, 8'h00, 8'h00, 8'h00});
    push_block();

    // small random samples: many equal S/N values in a full list
    push_wgains({6{8'h10}});
    push_config(OP_WRITE, ADDR_OFFSET, 32'hFF);
    push_config(OP_WRITE, ADDR_GAIN, 32'h01);
    fill_noise(3, 0);
    push_block();
    push_config(OP_WRITE, ADDR_GAIN, 32'h10);
    push_config(OP_WRITE, ADDR_OFFSET, 32'h00);
    fill_noise(1, 0);
    push_block();

    // threshold at the largest S/N
    push_config(OP_WRITE, ADDR_THRESHOLD, 32'h7FFF);
    push_config(OP_WRITE, ADDR_GAIN, 32'h30);
    push_config(OP_WRITE, ADDR_WGAIN0, 32'hFF);
    fill_noise(2, 0);
    add_pulse(45, 64, 1, 120);
    push_block();

    // largest excess, at width 32 alone
    // Every row clips to 511 in bins 0 to 31 and to -512 elsewhere, so row 0 reaches e = 201,129,984. A width
    // gain of 3 puts the whole product 3e, which is past 2^29, into the multiplier's lowest partial sum.
    push_config(OP_WRITE, ADDR_GAIN, 32'hFF);
    push_config(OP_WRITE, ADDR_THRESHOLD, 32'd1);
    push_wgains({8'h03, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    fill(-128);
    for (int r = 0; r < ROWS; r++)
      for (int j = 0; j < 32; j++)
        block_x[r][j] = 127;
    s = model.settings;
    s.offset = 8'h00;
    s.gain = 8'hFF;
    s.threshold = 16'd1;
    s.wgain = {8'h03, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    predict(s, scores);
    if (scores[0].width != 5 || scores[0].sn != 32767 || scores[0].best[5] != 32 * 32704)
      fail($sformatf("largest excess: row 0 predicts width %0d S/N %0d, width 32 best %0d", scores[0].width,
                     scores[0].sn, scores[0].best[5]));
    push_block();
    wait_drain(80000);
    require_events('{EV_CLIP, EV_PHASE_TIE, EV_WIDTH_TIE, EV_SN_SATURATED, EV_LIST_BEHIND_EQUAL,
                     EV_LIST_FULL_ENTER, EV_LIST_FULL_REJECT_EQUAL, EV_LIST_FULL_REJECT_SMALLER, EV_BELOW_THRESHOLD,
                     EV_PROFILE_MAX, EV_PROFILE_MIN, EV_EMPTY_PACKET});
  endtask

  // review cases: settings per block, phase wrap, long output stall, reset in output, full reply queue
  task automatic test_review();
    row_score_t scores [ROWS];
    settings_t s;
    longint blocks_before;
    int complete;
    cycle_limit = 60000;
    power_up();

    // two back-to-back blocks with different DC and new settings between them
    push_config(OP_WRITE, ADDR_THRESHOLD, 32'd300);
    fill_noise(30, 40);
    add_pulse(12, 30, 4, 12);
    push_block();
    push_config(OP_WRITE, ADDR_THRESHOLD, 32'd100);
    push_config(OP_WRITE, ADDR_GAIN, 32'h18);
    push_config(OP_WRITE, ADDR_WGAIN0 + 2, 32'h20);
    push_config(OP_WRITE, ADDR_OFFSET, 32'd10);
    fill_noise(30, -30);
    add_pulse(44, 90, 8, 10);
    insert_config(256, OP_WRITE, ADDR_GAIN, 32'h08);
    insert_config(300, OP_WRITE, ADDR_THRESHOLD, 32'h8000);
    push_block();
    fill_noise(30, 0);
    push_block();
    wait_drain();

    // pulse across phases 127 and 0, unlike data in the next row
    push_config(OP_WRITE, ADDR_THRESHOLD, 32'd0);
    push_config(OP_WRITE, ADDR_GAIN, 32'h10);
    push_config(OP_WRITE, ADDR_OFFSET, 32'd0);
    push_config(OP_WRITE, ADDR_WGAIN0 + 2, 32'h08);
    fill_noise(6, 0);
    add_pulse(5, 126, 4, 30);
    add_pulse(6, 0, 8, -8);
    add_pulse(6, 40, 2, 25);
    add_pulse(63, 120, 16, 12);
    add_pulse(62, 4, 4, 14);
    s = model.settings;
    s.threshold = 16'd0;
    s.gain = 8'h10;
    s.offset = 8'd0;
    s.wgain[2] = 8'h08;
    predict(s, scores);
    if (scores[5].phase != 126 || scores[5].width != 2)
      fail($sformatf("wrap case: row 5 predicts phase %0d width %0d", scores[5].phase, scores[5].width));
    if (scores[63].phase + (1 << scores[63].width) <= BINS)
      fail("wrap case: row 63 does not wrap");
    push_block();
    wait_drain();

    // output held off for 6,000 cycles while blocks and commands keep arriving, so replies and packets
    // wait together at packet boundaries
    push_config(OP_WRITE, ADDR_THRESHOLD, 32'h8000);
    sink_hold_low = 1;
    complete = model.events[EV_COMPLETE];
    for (int k = 0; k < 5; k++) begin
      fill_noise(20, k);
      add_pulse(8 * k, 16 * k, 2, 15);
      push_block();
      push_config(OP_READ, ADDR_STATUS);
      push_config(OP_WRITE, ADDR_WGAIN0 + k, 32'h10 + k);
    end
    wait_cycles(6000);
    $display("long stall: %0d blocks taken, %0d beats left to offer, %0d packet beats waiting",
             model.events[EV_COMPLETE] - complete, source_q.size(), model.packet_q.size());
    if (model.events[EV_COMPLETE] - complete > 3)
      fail("the engine holds more than three blocks while its output is stalled");
    sink_hold_low = 0;
    wait_drain();

    // reset while candidates wait, then a block with no candidate
    push_config(OP_WRITE, ADDR_THRESHOLD, 32'h8000);
    fill_noise(20, 0);
    push_block();
    wait_source_left();
    wait_candidates(5);
    sink_ready_pct = 30;
    wait_cycles(5);
    if (!in_packet)
      fail("the reset did not land in candidate output");
    pulse_reset(4);
    sink_ready_pct = 100;
    blocks_before = packets_out;
    fill(5);
    push_block();
    wait_drain();
    if (packets_out != blocks_before + 1 || packet_candidates != 0)
      fail("the block after the reset did not give its summary alone");

    // more commands than the engine can answer while its output is held
    sink_hold_low = 1;
    for (int a = 0; a < 16; a++)
      push_config(OP_READ, (a < 5) ? 8'(a) : ADDR_WGAIN0 + 8'(a % 6));
    wait_cycles(200);
    if (source_q.size() == 0)
      fail("every command was taken while the output was held, so the reply queue never filled");
    sink_hold_low = 0;
    wait_drain();
    require_events('{EV_WRAP, EV_EMPTY_PACKET});
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    $display("test %s seed %0d", test_name, seed);
    case (test_name)
      "workload": test_workload();
      "profiles": test_profiles();
      "stalls":   test_stalls();
      "resets":   test_resets();
      "framing":  test_framing();
      "extremes": test_extremes();
      "review":   test_review();
      default:    fail($sformatf("no test named %s", test_name));
    endcase
    wait_cycles(20);
    if (beats_out == 0)
      fail("no output beat at all");
    finish_run();
  end

endmodule

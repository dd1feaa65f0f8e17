package ffa_model_pkg;

  localparam int ROWS = 64;
  localparam int BINS = 128;
  localparam int WIDTHS = 6;
  localparam int BEATS = 512;
  localparam int LIST_SIZE = 16;

  localparam logic [31:0] ID_VALUE = 32'h4646_4101;
  localparam logic [63:0] RESET_MARKER = {8'h04, 56'd0};

  localparam logic [7:0] OP_READ = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_OFFSET = 8'h02;
  localparam logic [7:0] ADDR_GAIN = 8'h03;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h04;
  localparam logic [7:0] ADDR_WGAIN0 = 8'h08;

  localparam logic [7:0] STATUS_DONE = 8'd0;
  localparam logic [7:0] STATUS_OPCODE = 8'd1;
  localparam logic [7:0] STATUS_ADDRESS = 8'd2;
  localparam logic [7:0] STATUS_READ_ONLY = 8'd3;

  typedef int row_t [BINS];
  typedef row_t row_list_t [$];

  typedef struct packed {
    logic user;
    logic last;
    logic [63:0] data;
  } out_beat_t;

  typedef struct packed {
    logic [7:0] offset;
    logic [7:0] gain;
    logic [15:0] threshold;
    logic [5:0][7:0] wgain;
  } settings_t;

  typedef struct {
    int row;
    int phase;
    int width;
    int sn;
  } candidate_t;

  typedef struct {
    int width;
    int phase;
    int sn;
    int best [WIDTHS];
    int best_phase [WIDTHS];
    int sn_width [WIDTHS];
  } row_score_t;

  // events that directed tests must reach
  typedef enum int {
    EV_CLIP,
    EV_PHASE_TIE,
    EV_WIDTH_TIE,
    EV_WRAP,
    EV_SN_SATURATED,
    EV_LIST_BEHIND_EQUAL,
    EV_LIST_FULL_ENTER,
    EV_LIST_FULL_REJECT_EQUAL,
    EV_LIST_FULL_REJECT_SMALLER,
    EV_BELOW_THRESHOLD,
    EV_PROFILE_MAX,
    EV_PROFILE_MIN,
    EV_COMPLETE,
    EV_SHORT,
    EV_LONG,
    EV_DISCARDED,
    EV_EMPTY_PACKET,
    EV_STATUS_READ,
    EV_REPLY_ERROR,
    EV_COUNT
  } event_t;

  // pseudo-random numbers that do not depend on the simulator's generator
  class ffa_rng;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      if (state == 0)
        state = 64'd1;
      void'(next());
    endfunction

    function logic [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int range(int low, int high);
      logic [63:0] value;
      value = next();
      return low + int'(value[62:31] % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // normalizer
  function automatic int normalize(int x, int offset, int gain, output bit clipped);
    int p;
    int q;
    p = (x - offset) * gain;
    q = (p + 8) >>> 4;
    clipped = (q < -512) || (q > 511);
    if (q < -512)
      return -512;
    if (q > 511)
      return 511;
    return q;
  endfunction

  function automatic void add_rotated(input row_t a, input row_t b, input int shift, output row_t y);
    for (int j = 0; j < BINS; j++)
      y[j] = a[j] + b[(j + shift) % BINS];
  endfunction

  // shift of row r in the fold at drift d, for a list of 2^levels rows
  function automatic int fold_shift(int r, int d, int levels);
    int shift;
    shift = 0;
    for (int i = 0; i < levels; i++)
      if ((r >> (levels - 1 - i)) & 1)
        shift += ((d >> i) + 1) / 2;
    return shift;
  endfunction

  // direct shift-and-add form, used to check the recursion
  function automatic row_list_t fold_direct(row_list_t rows);
    row_list_t result;
    row_t y;
    int levels;
    levels = $clog2(rows.size());
    for (int d = 0; d < rows.size(); d++) begin
      for (int j = 0; j < BINS; j++)
        y[j] = 0;
      for (int r = 0; r < rows.size(); r++)
        for (int j = 0; j < BINS; j++)
          y[j] += rows[r][(j + fold_shift(r, d, levels)) % BINS];
      result.push_back(y);
    end
    return result;
  endfunction

  // The folding recursion in natural order is a class method, because the simulator takes no recursive package
  // function.
  class ffa_fold;
    static function row_list_t fold(row_list_t rows);
      row_list_t a;
      row_list_t b;
      row_list_t result;
      row_t y;
      int m;
      if (rows.size() == 1)
        return rows;
      m = rows.size() / 2;
      a = fold(rows[0:m-1]);
      b = fold(rows[m:rows.size()-1]);
      for (int k = 0; k < m; k++) begin
        add_rotated(a[k], b[k], k, y);
        result.push_back(y);
        add_rotated(a[k], b[k], k + 1, y);
        result.push_back(y);
      end
      return result;
    endfunction
  endclass

  function automatic row_list_t fold(row_list_t rows);
    return ffa_fold::fold(rows);
  endfunction

  function automatic int clamp16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  // boxcar scan of one profile
  function automatic row_score_t score_row(row_t profile, int block_sum, logic [5:0][7:0] wgain);
    row_score_t result;
    for (int c = 0; c < WIDTHS; c++) begin
      int w;
      int box;
      int best;
      int phase;
      longint e;
      w = 1 << c;
      best = 0;
      phase = 0;
      for (int p = 0; p < BINS; p++) begin
        box = 0;
        for (int i = 0; i < w; i++)
          box += profile[(p + i) % BINS];
        if (p == 0 || box > best) begin
          best = box;
          phase = p;
        end
      end
      e = 128 * longint'(best) - longint'(w) * longint'(block_sum);
      result.best[c] = best;
      result.best_phase[c] = phase;
      result.sn_width[c] = clamp16((e * longint'(wgain[c])) >>> 11);
      if (c == 0 || result.sn_width[c] > result.sn) begin
        result.width = c;
        result.phase = phase;
        result.sn = result.sn_width[c];
      end
    end
    return result;
  endfunction

  function automatic logic [63:0] candidate_beat(logic [15:0] block, candidate_t entry);
    return {8'h01, 8'h00, block, 6'(entry.row), 7'(entry.phase), 3'(entry.width), 16'(entry.sn)};
  endfunction

  function automatic logic [63:0] summary_beat(logic [15:0] block, bit long_block, bit short_block,
                                               int count, int clips);
    return {8'h02, 6'd0, long_block, short_block, block, 11'd0, 5'(count), 16'(clips)};
  endfunction

  function automatic logic [63:0] reply_beat(logic [7:0] status, logic [7:0] opcode, logic [7:0] addr,
                                             logic [31:0] value);
    return {8'h03, status, opcode, addr, (status == STATUS_DONE) ? value : 32'd0};
  endfunction

  function automatic settings_t reset_settings();
    settings_t s;
    s.offset = 8'h00;
    s.gain = 8'h10;
    s.threshold = 16'h0400;
    s.wgain[0] = 8'h10;
    s.wgain[1] = 8'h0B;
    s.wgain[2] = 8'h08;
    s.wgain[3] = 8'h06;
    s.wgain[4] = 8'h04;
    s.wgain[5] = 8'h03;
    return s;
  endfunction

  class ffa_model;

    // registers and counters
    settings_t settings;
    logic [15:0] blocks_started;
    logic [15:0] blocks_dropped;
    logic [15:0] next_block;

    // framing
    bit in_block;
    bit discarding;
    int beat;

    // block being loaded
    logic [15:0] block_number;
    settings_t block_settings;
    int samples [ROWS][BINS];
    int block_sum;
    int block_clips;

    // expected output
    out_beat_t packet_q [$];
    out_beat_t reply_q [$];
    bit expect_marker;

    // results of the last complete block
    row_list_t last_profiles;
    row_score_t last_scores [ROWS];
    int last_sum;

    int events [EV_COUNT];

    function new();
      reset();
      foreach (events[i])
        events[i] = 0;
    endfunction

    function void reset();
      settings = reset_settings();
      blocks_started = 0;
      blocks_dropped = 0;
      next_block = 0;
      in_block = 0;
      discarding = 0;
      beat = 0;
      packet_q.delete();
      reply_q.delete();
      expect_marker = 1;
    endfunction

    function void note(event_t e, int count = 1);
      events[e] += count;
    endfunction

    function logic [31:0] register_value(logic [7:0] addr, output bit known);
      known = 1;
      case (addr)
        ADDR_ID:        return ID_VALUE;
        ADDR_STATUS:    return {blocks_dropped, blocks_started};
        ADDR_OFFSET:    return {24'd0, settings.offset};
        ADDR_GAIN:      return {24'd0, settings.gain};
        ADDR_THRESHOLD: return {16'd0, settings.threshold};
        8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D:
          return {24'd0, settings.wgain[addr - ADDR_WGAIN0]};
        default: begin
          known = 0;
          return 32'd0;
        end
      endcase
    endfunction

    function void write_register(logic [7:0] addr, logic [31:0] value);
      case (addr)
        ADDR_OFFSET:    settings.offset = value[7:0];
        ADDR_GAIN:      settings.gain = value[7:0];
        ADDR_THRESHOLD: settings.threshold = value[15:0];
        8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D:
          settings.wgain[addr - ADDR_WGAIN0] = value[7:0];
        default: ;
      endcase
    endfunction

    // configuration beat, in stream order
    function void config_beat(logic [127:0] data);
      logic [7:0] opcode;
      logic [7:0] addr;
      logic [31:0] value;
      logic [7:0] status;
      bit known;
      opcode = data[7:0];
      addr = data[15:8];
      value = register_value(addr, known);
      if (opcode != OP_READ && opcode != OP_WRITE)
        status = STATUS_OPCODE;
      else if (!known)
        status = STATUS_ADDRESS;
      else if (opcode == OP_WRITE && (addr == ADDR_ID || addr == ADDR_STATUS))
        status = STATUS_READ_ONLY;
      else
        status = STATUS_DONE;
      if (status == STATUS_DONE && opcode == OP_WRITE) begin
        write_register(addr, data[63:32]);
        value = register_value(addr, known);
      end
      if (status != STATUS_DONE)
        note(EV_REPLY_ERROR);
      if (status == STATUS_DONE && addr == ADDR_STATUS)
        note(EV_STATUS_READ);
      reply_q.push_back({1'b1, 1'b1, reply_beat(status, opcode, addr, value)});
    endfunction

    // sample beat, in stream order
    function void sample_beat(logic [127:0] data, bit last);
      int row;
      bit clipped;
      if (discarding) begin
        note(EV_DISCARDED);
        if (last)
          discarding = 0;
        return;
      end

      if (!in_block) begin
        in_block = 1;
        beat = 0;
        block_number = next_block;
        next_block++;
        blocks_started++;
        block_settings = settings;
        block_sum = 0;
        block_clips = 0;
      end

      row = beat / 8;
      for (int i = 0; i < 16; i++) begin
        int y;
        y = normalize(int'($signed(data[8*i +: 8])), int'($signed(block_settings.offset)),
                      int'(block_settings.gain), clipped);
        samples[row][16 * (beat % 8) + i] = y;
        block_sum += y;
        if (clipped) begin
          block_clips++;
          note(EV_CLIP);
        end
      end

      if (last && beat < BEATS - 1) begin
        in_block = 0;
        blocks_dropped++;
        note(EV_SHORT);
        note(EV_EMPTY_PACKET);
        packet_q.push_back({1'b0, 1'b1, summary_beat(block_number, 1'b0, 1'b1, 0, 0)});
      end else if (beat == BEATS - 1 && !last) begin
        in_block = 0;
        discarding = 1;
        blocks_dropped++;
        note(EV_LONG);
        note(EV_EMPTY_PACKET);
        packet_q.push_back({1'b0, 1'b1, summary_beat(block_number, 1'b1, 1'b0, 0, 0)});
      end else if (beat == BEATS - 1) begin
        in_block = 0;
        note(EV_COMPLETE);
        finish_block();
      end else begin
        beat++;
      end
    endfunction

    // transform, scoring and the packet of a complete block
    function void finish_block();
      row_list_t rows;
      row_t r;
      candidate_t list [$];
      for (int i = 0; i < ROWS; i++) begin
        for (int j = 0; j < BINS; j++)
          r[j] = samples[i][j];
        rows.push_back(r);
      end
      last_profiles = fold(rows);
      last_sum = block_sum;

      foreach (last_profiles[d])
        for (int j = 0; j < BINS; j++) begin
          if (last_profiles[d][j] == 32704)
            note(EV_PROFILE_MAX);
          if (last_profiles[d][j] == -32768)
            note(EV_PROFILE_MIN);
        end

      for (int d = 0; d < ROWS; d++) begin
        row_score_t s;
        s = score_row(last_profiles[d], block_sum, block_settings.wgain);
        last_scores[d] = s;
        note_score(last_profiles[d], s);
        if (s.sn >= int'($signed(block_settings.threshold)))
          offer(list, '{row: d, phase: s.phase, width: s.width, sn: s.sn});
        else
          note(EV_BELOW_THRESHOLD);
      end

      foreach (list[i])
        packet_q.push_back({1'b0, 1'b0, candidate_beat(block_number, list[i])});
      packet_q.push_back({1'b0, 1'b1, summary_beat(block_number, 1'b0, 1'b0, list.size(), block_clips)});
      if (list.size() == 0)
        note(EV_EMPTY_PACKET);
    endfunction

    function void note_score(row_t profile, row_score_t s);
      int w;
      int box;
      w = 1 << s.width;
      if (s.phase + w > BINS)
        note(EV_WRAP);
      if (s.sn == 32767)
        note(EV_SN_SATURATED);
      for (int c = s.width + 1; c < WIDTHS; c++)
        if (s.sn_width[c] == s.sn)
          note(EV_WIDTH_TIE);
      for (int p = s.phase + 1; p < BINS; p++) begin
        box = 0;
        for (int i = 0; i < w; i++)
          box += profile[(p + i) % BINS];
        if (box == s.best[s.width]) begin
          note(EV_PHASE_TIE);
          break;
        end
      end
    endfunction

    // sorted candidate list
    function void offer(ref candidate_t list [$], input candidate_t entry);
      int place;
      if (list.size() == LIST_SIZE) begin
        if (entry.sn == list[LIST_SIZE-1].sn) begin
          note(EV_LIST_FULL_REJECT_EQUAL);
          return;
        end
        if (entry.sn < list[LIST_SIZE-1].sn) begin
          note(EV_LIST_FULL_REJECT_SMALLER);
          return;
        end
      end
      place = list.size();
      for (int i = 0; i < list.size(); i++)
        if (list[i].sn < entry.sn) begin
          place = i;
          break;
        end
      if (place > 0 && list[place-1].sn == entry.sn)
        note(EV_LIST_BEHIND_EQUAL);
      list.insert(place, entry);
      if (list.size() > LIST_SIZE) begin
        void'(list.pop_back());
        note(EV_LIST_FULL_ENTER);
      end
    endfunction

  endclass

endpackage

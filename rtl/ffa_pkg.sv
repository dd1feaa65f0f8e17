package ffa_pkg;

  // block shape
  localparam int BINS = 128;
  localparam int ROW_BITS = 6;
  localparam int BIN_BITS = 7;
  localparam int BEATS = 512;
  localparam int BEAT_BITS = 9;

  // stored values
  localparam int NORM_BITS = 10;
  localparam int VALUE_BITS = 16;

  // buffer organization
  localparam int SEGMENTS = 8;
  localparam int SEGMENT_BINS = 16;
  localparam int SEGMENT_BITS = SEGMENT_BINS * VALUE_BITS;
  localparam int BANKS = 2;

  // copies of the buffer and bank selects, one for each group of two bins
  localparam int SELECT_COPIES = 8;
  localparam int BANK_MACROS = 4;
  localparam int BUFFER_MACROS = BANKS * BANK_MACROS;
  localparam int WORD_BITS = 64;
  localparam int ADDR_BITS = 8;

  // transform
  localparam int STAGES = 6;
  localparam int PAIRS = 32;

  // scoring
  localparam int WIDTHS = 6;
  localparam int GAIN_BITS = 8;
  localparam int SUM_BITS = 24;
  localparam int CLIP_BITS = 14;
  localparam int BLOCK_BITS = 16;
  localparam int SN_BITS = 16;

  function automatic logic [ROW_BITS-1:0] bitreverse6(input logic [ROW_BITS-1:0] row);
    for (int i = 0; i < ROW_BITS; i++) begin
      bitreverse6[i] = row[ROW_BITS-1-i];
    end
  endfunction

  // bank of a stored row position
  function automatic logic position_bank(input logic [ROW_BITS-1:0] position);
    return ^(position & 6'b100001);
  endfunction

  // word address of a row segment inside its bank
  function automatic logic [ADDR_BITS-1:0] position_address(input logic [ROW_BITS-1:0] position,
                                                            input logic [2:0] segment);
    return {5'(position >> 1), segment};
  endfunction

  // load beat b writes row b/8 at position bitreverse6(row), segment b mod 8
  function automatic logic load_bank(input logic [BEAT_BITS-1:0] beat);
    return position_bank(bitreverse6(6'(beat >> 3)));
  endfunction

  function automatic logic [ADDR_BITS-1:0] load_address(input logic [BEAT_BITS-1:0] beat);
    return position_address(bitreverse6(6'(beat >> 3)), 3'(beat));
  endfunction

endpackage

package nadir_pkg;

  // frame layout
  localparam int FRAME_WORDS = 4096;
  localparam int MARKER_POS = 0;
  localparam int PILOT_POS = 8;
  localparam int PILOT_LAST = 53;
  localparam int HEADER_POS = 54;
  localparam int HEADER_LAST = 63;
  localparam int PAYLOAD_POS = 64;
  localparam int PAYLOAD_PAIRS = 2016;
  localparam int PATTERN_SYMBOLS = 108;
  localparam int PATTERN_WORDS = 54;

  // deskew
  localparam int READ_POINT = 14;
  localparam int OVERFLOW_LEVEL = 28;
  localparam int DRAIN_LEVEL = 20;
  localparam int JOIN_WINDOW = 16;

  // deinterleaver
  localparam int BRANCHES = 12;
  localparam int DEPTH_MAX = 46;

  // alignment pattern: PRBS7 (x^7 + x^6 + 1) from all ones, two bits a symbol, first bit high
  function automatic logic [2*PATTERN_SYMBOLS-1:0] pattern_table();
    logic [6:0] state;
    logic next_bit;
    logic [2*PATTERN_SYMBOLS-1:0] table_bits;
    state = 7'h7f;
    table_bits = '0;
    for (int k = 0; k < PATTERN_SYMBOLS; k++) begin
      for (int b = 1; b >= 0; b--) begin
        next_bit = state[6] ^ state[5];
        state = {state[5:0], next_bit};
        table_bits[2*k+b] = next_bit;
      end
    end
    return table_bits;
  endfunction

  localparam logic [2*PATTERN_SYMBOLS-1:0] PATTERN = pattern_table();

  function automatic logic [1:0] pattern_symbol(input int k);
    return PATTERN[2*k +: 2];
  endfunction

endpackage

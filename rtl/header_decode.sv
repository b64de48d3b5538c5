module header_decode
  import nadir_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [11:0]      in_pos,
  input  logic [7:0][15:0] in_slots,
  input  logic             live,
  output logic             header_valid,
  output logic             decoded,
  output logic [7:0]       header,
  output logic [1:0]       repetition,
  output logic [2:0]       code_rate
);

  localparam int LATENCY = 2;
  localparam int COPIES = 5;

  // hard decision, ties to the lowest slot
  function automatic logic [1:0] hard_symbol(input logic [3:0][15:0] slot);
    logic ge01;
    logic ge02;
    logic ge03;
    logic ge12;
    logic ge13;
    logic ge23;
    ge01 = slot[0] >= slot[1];
    ge02 = slot[0] >= slot[2];
    ge03 = slot[0] >= slot[3];
    ge12 = slot[1] >= slot[2];
    ge13 = slot[1] >= slot[3];
    ge23 = slot[2] >= slot[3];
    if (ge01 && ge02 && ge03) begin
      return 2'd0;
    end
    if (!ge01 && ge12 && ge13) begin
      return 2'd1;
    end
    if (!ge02 && !ge12 && ge23) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  // word decisions
  logic       word_valid;
  logic [3:0] word_index;
  logic [3:0] word_symbols;
  logic       in_header;

  assign in_header = in_valid && (in_pos >= 12'(HEADER_POS)) && (in_pos <= 12'(HEADER_LAST));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_index <= '0;
      word_symbols <= '0;
    end else begin
      word_valid <= in_header;
      word_index <= 4'(in_pos - 12'(HEADER_POS));
      word_symbols <= {hard_symbol(in_slots[3:0]), hard_symbol(in_slots[7:4])};
    end
  end

  // copies, first word carries h7..h4 and second h3..h0
  logic [COPIES-1:0][7:0] copy_bits;
  logic [COPIES-1:0][7:0] vote_bits;
  logic [7:0]             majority;
  logic                   last_word;

  assign last_word = word_valid && (word_index == 4'(HEADER_LAST - HEADER_POS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_bits <= '0;
    end else if (word_valid) begin
      for (int c = 0; c < COPIES; c++) begin
        if (word_index == 4'(2 * c)) begin
          copy_bits[c][7:4] <= word_symbols;
        end
        if (word_index == 4'(2 * c + 1)) begin
          copy_bits[c][3:0] <= word_symbols;
        end
      end
    end
  end

  always_comb begin
    vote_bits = copy_bits;
    vote_bits[COPIES-1][3:0] = word_symbols;
    for (int b = 0; b < 8; b++) begin
      int ones;
      ones = 0;
      for (int c = 0; c < COPIES; c++) begin
        ones += int'(vote_bits[c][b]);
      end
      majority[b] = ones >= 3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      decoded <= 1'b1;
      header <= '0;
      repetition <= '0;
      code_rate <= '0;
    end else begin
      header_valid <= last_word;

      // a frame with no active lane at pos 63 keeps the last decided header
      if (last_word) begin
        decoded <= live;
      end
      if (last_word && live) begin
        header <= majority;
        repetition <= (majority[1:0] == 2'd3) ? 2'd0 : majority[1:0];
        code_rate <= majority[4:2];
      end
    end
  end

endmodule

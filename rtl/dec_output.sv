module dec_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        released,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [1:0]  in_repetition,
  input  logic [2:0]  in_code_rate,
  input  logic        in_odd,
  input  logic [31:0] in_word,
  input  logic [7:0]  in_pair,
  output logic        dec_valid,
  output logic [15:0] dec_llr,
  output logic        dec_frame_start,
  output logic [2:0]  dec_code_rate
);

  // from the selected read word to the pins
  localparam int LATENCY = 2;
  localparam logic [1:0] REPEAT_1 = 2'd0;
  localparam logic [1:0] REPEAT_4 = 2'd2;

  logic shown;

  // at repetition 4 the even step carries both words of the pair
  assign shown = in_valid && released && !(in_repetition == REPEAT_4 && in_odd);

  // cycle pattern
  logic        upper_pending;
  logic [15:0] upper_llr;
  logic [2:0]  upper_code_rate;
  logic        cycle_valid;
  logic        cycle_first;
  logic [2:0]  cycle_code_rate;
  logic [15:0] cycle_llr;

  // steps are at least two cycles apart, so the second half of a word never
  // meets the next word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_pending <= 1'b0;
      upper_llr <= '0;
      upper_code_rate <= '0;
      cycle_valid <= 1'b0;
      cycle_first <= 1'b0;
      cycle_code_rate <= '0;
      cycle_llr <= '0;
    end else if (!released) begin
      upper_pending <= 1'b0;
      cycle_valid <= 1'b0;
      cycle_first <= 1'b0;
      cycle_code_rate <= '0;
      cycle_llr <= '0;
    end else if (shown) begin
      upper_pending <= in_repetition == REPEAT_1;
      upper_llr <= in_word[31:16];
      upper_code_rate <= in_code_rate;
      cycle_valid <= 1'b1;
      cycle_first <= in_first;
      cycle_code_rate <= in_code_rate;
      cycle_llr <= (in_repetition == REPEAT_4) ? {in_pair, in_word[7:0]} : in_word[15:0];
    end else if (upper_pending) begin
      upper_pending <= 1'b0;
      cycle_valid <= 1'b1;
      cycle_first <= 1'b0;
      cycle_code_rate <= upper_code_rate;
      cycle_llr <= upper_llr;
    end else begin
      cycle_valid <= 1'b0;
      cycle_first <= 1'b0;
      cycle_code_rate <= '0;
      cycle_llr <= '0;
    end
  end

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_llr <= '0;
      dec_frame_start <= 1'b0;
      dec_code_rate <= '0;
    end else if (cycle_valid && released) begin
      dec_valid <= 1'b1;
      dec_llr <= cycle_llr;
      dec_frame_start <= cycle_first;
      dec_code_rate <= cycle_code_rate;
    end else begin
      dec_valid <= 1'b0;
      dec_llr <= '0;
      dec_frame_start <= 1'b0;
      dec_code_rate <= '0;
    end
  end

endmodule

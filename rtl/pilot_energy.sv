module pilot_energy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [11:0] in_pos,
  input  logic        in_active,
  input  logic [63:0] in_slots,
  output logic        result_valid,
  output logic        result_complete,
  output logic [16:0] contrast,
  output logic [16:0] noise_energy
);

  import nadir_pkg::*;

  localparam int LATENCY = 4;
  localparam int PILOT_WORDS = PILOT_LAST - PILOT_POS + 1;

  // known symbol pair of every pilot position, indexed by pos[5:0]
  function automatic logic [255:0] pilot_table();
    logic [255:0] table_bits;
    table_bits = '0;
    for (int p = PILOT_POS; p <= PILOT_LAST; p++) begin
      table_bits[4*p +: 2] = pattern_symbol(2 * p);
      table_bits[4*p+2 +: 2] = pattern_symbol(2 * p + 1);
    end
    return table_bits;
  endfunction

  localparam logic [255:0] PILOT_TABLE = pilot_table();

  logic [7:0][7:0] corrected;
  logic            is_pilot;
  logic [3:0]      known;

  logic            a_pilot;
  logic            a_active;
  logic            a_first;
  logic            a_last;
  logic [7:0]      signal0;
  logic [7:0]      signal1;
  logic [9:0]      total0;
  logic [9:0]      total1;

  logic            b_pilot;
  logic            b_active;
  logic            b_first;
  logic            b_last;
  logic [8:0]      word_signal;
  logic [10:0]     word_noise;

  logic [14:0]     signal_base;
  logic [16:0]     noise_base;
  logic [5:0]      count_base;
  logic            c_last;
  logic [14:0]     signal_sum;
  logic [16:0]     noise_sum;
  logic [5:0]      active_words;
  logic [17:0]     margin;

  assign corrected = in_slots;
  assign is_pilot = in_valid && (in_pos >= 12'(PILOT_POS)) && (in_pos <= 12'(PILOT_LAST));
  assign known = PILOT_TABLE[4*in_pos[5:0] +: 4];

  // stage a: known slot and symbol totals
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_pilot <= 1'b0;
      a_active <= 1'b0;
      a_first <= 1'b0;
      a_last <= 1'b0;
      signal0 <= '0;
      signal1 <= '0;
      total0 <= '0;
      total1 <= '0;
    end else begin
      a_pilot <= is_pilot;
      a_active <= in_active;
      a_first <= in_pos == 12'(PILOT_POS);
      a_last <= in_pos == 12'(PILOT_LAST);
      signal0 <= corrected[known[1:0]];
      signal1 <= corrected[4 + known[3:2]];
      total0 <= 10'(corrected[0]) + 10'(corrected[1]) + 10'(corrected[2]) + 10'(corrected[3]);
      total1 <= 10'(corrected[4]) + 10'(corrected[5]) + 10'(corrected[6]) + 10'(corrected[7]);
    end
  end

  // stage b: word signal and noise, zero unless an active pilot word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_pilot <= 1'b0;
      b_active <= 1'b0;
      b_first <= 1'b0;
      b_last <= 1'b0;
      word_signal <= '0;
      word_noise <= '0;
    end else begin
      b_pilot <= a_pilot;
      b_active <= a_pilot && a_active;
      b_first <= a_pilot && a_first;
      b_last <= a_pilot && a_last;
      word_signal <= (a_pilot && a_active) ? 9'(signal0) + 9'(signal1) : 9'd0;
      word_noise <= (a_pilot && a_active) ? 11'(total0) + 11'(total1) - 11'(signal0) - 11'(signal1) : 11'd0;
    end
  end

  // stage c: sums over the pilot
  assign signal_base = b_first ? 15'd0 : signal_sum;
  assign noise_base = b_first ? 17'd0 : noise_sum;
  assign count_base = b_first ? 6'd0 : active_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_last <= 1'b0;
      signal_sum <= '0;
      noise_sum <= '0;
      active_words <= '0;
    end else begin
      c_last <= b_last;
      if (b_pilot) begin
        signal_sum <= signal_base + 15'(word_signal);
        noise_sum <= noise_base + 17'(word_noise);
        active_words <= count_base + 6'(b_active);
      end
    end
  end

  // stage d: C = max(0, 3 E_s - E_n)
  assign margin = 18'(signal_sum) + {2'd0, signal_sum, 1'b0} - 18'(noise_sum);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_complete <= 1'b0;
      contrast <= '0;
      noise_energy <= '0;
    end else begin
      result_valid <= c_last;
      if (c_last) begin
        result_complete <= active_words == 6'(PILOT_WORDS);
        contrast <= margin[17] ? 17'd0 : margin[16:0];
        noise_energy <= noise_sum;
      end
    end
  end

endmodule

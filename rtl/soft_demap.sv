module soft_demap
  import nadir_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             released,
  input  logic [5:0]       depth_m,
  input  logic             depth_m_written,
  input  logic [3:0]       llr_shift,
  input  logic             header_valid,
  input  logic [1:0]       header_repetition,
  input  logic [2:0]       header_code_rate,
  input  logic             header_decoded,
  input  logic             in_valid,
  input  logic [11:0]      in_pos,
  input  logic [7:0][15:0] in_slots,
  output logic [5:0]       depth_active,
  output logic             step_valid,
  output logic             step_first,
  output logic             step_restart,
  output logic [1:0]       step_repetition,
  output logic [2:0]       step_code_rate,
  output logic             word_valid,
  output logic [31:0]      word
);

  // latency from the pair's second lane word to the packed word; the step
  // strobe leads the word by one cycle so that the read can start early
  localparam int LATENCY = 4;
  localparam logic [1:0] REPEAT_2 = 2'd1;
  localparam logic [1:0] REPEAT_4 = 2'd2;

  logic payload_word;
  logic first_word;
  logic second_word;

  assign payload_word = in_valid && (in_pos >= 12'(PAYLOAD_POS));
  assign first_word = payload_word && !in_pos[0];
  assign second_word = payload_word && in_pos[0];

  // branch depth, taken at the first payload start after a write
  logic [12:0] depth_step;
  logic        depth_pending;
  logic        payload_start;

  assign payload_start = first_word && (in_pos == 12'(PAYLOAD_POS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth_active <= 6'(DEPTH_MAX);
      depth_step <= 13'(12 * DEPTH_MAX);
      depth_pending <= 1'b0;
    end else if (!released) begin
      depth_active <= depth_m;
      depth_step <= 13'(depth_m) * 13'd12;
      depth_pending <= 1'b0;
    end else if (payload_start && depth_pending) begin
      depth_active <= depth_m;
      depth_step <= 13'(depth_m) * 13'd12;
      depth_pending <= depth_m_written;
    end else if (depth_m_written) begin
      depth_pending <= 1'b1;
    end
  end

  // repetition of the last five frames, newest first, and whether each header was decoded
  logic [4:0][1:0] repetition_history;
  logic [4:0]      decoded_history;
  logic [2:0]      code_rate_current;
  logic [1:0]      frame_repetition;
  logic            frame_decoded;
  logic [2:0]      frame_code_rate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repetition_history <= '0;
      decoded_history <= '1;
      code_rate_current <= '0;
    end else if (header_valid) begin
      repetition_history <= {repetition_history[3:0], header_repetition};
      decoded_history <= {decoded_history[3:0], header_decoded};
      code_rate_current <= header_code_rate;
    end
  end

  // the header can be decided in the same cycle as the first pair completes
  assign frame_repetition = header_valid ? header_repetition : repetition_history[0];
  assign frame_decoded = header_valid ? header_decoded : decoded_history[0];
  assign frame_code_rate = header_valid ? header_code_rate : code_rate_current;

  // frames back to the entry frame of the next pair
  logic [3:0]  next_branch;
  logic [12:0] next_delay;
  logic [10:0] pair_index;
  logic [2:0]  frames_back;

  assign pair_index = in_pos[11:1] - 11'd32;

  always_comb begin
    frames_back = '0;
    if (!payload_start) begin
      for (int t = 0; t < 4; t++) begin
        if (next_delay > 13'(pair_index) + 13'(t * PAYLOAD_PAIRS)) begin
          frames_back = frames_back + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_branch <= '0;
      next_delay <= '0;
    end else if (second_word) begin
      if (in_pos == 12'(PAYLOAD_POS + 1)) begin
        next_branch <= 4'd1;
        next_delay <= depth_step;
      end else if (next_branch == 4'(BRANCHES - 1)) begin
        next_branch <= '0;
        next_delay <= '0;
      end else begin
        next_branch <= next_branch + 4'd1;
        next_delay <= next_delay + depth_step;
      end
    end
  end

  // first lane word of the pair
  logic [7:0][15:0] first_slots;
  logic [3:0][16:0] first_sum;
  logic [2:0]       pair_frames_back;
  logic             pair_first;
  logic             pair_restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_slots <= '0;
      first_sum <= '0;
      pair_frames_back <= '0;
      pair_first <= 1'b0;
      pair_restart <= 1'b0;
    end else if (first_word) begin
      first_slots <= in_slots;
      for (int v = 0; v < 4; v++) begin
        first_sum[v] <= 17'(in_slots[v]) + 17'(in_slots[4+v]);
      end
      pair_frames_back <= frames_back;
      pair_first <= payload_start;
      pair_restart <= payload_start && depth_pending && released;
    end
  end

  // repetition sums
  logic [1:0]       pair_repetition;
  logic             pair_decoded;
  logic [3:0][16:0] second_sum;
  logic [3:0][17:0] four_bits;
  logic [3:0][17:0] four_carries;

  always_comb begin
    pair_repetition = frame_repetition;
    pair_decoded = frame_decoded;
    for (int k = 1; k < 5; k++) begin
      if (pair_frames_back == 3'(k)) begin
        pair_repetition = repetition_history[k];
        pair_decoded = decoded_history[k];
      end
    end
  end

  // four-word sum as carry-save terms before a single adder
  always_comb begin
    for (int v = 0; v < 4; v++) begin
      second_sum[v] = 17'(in_slots[v]) + 17'(in_slots[4+v]);
      four_bits[v] = 18'(first_sum[v]) ^ 18'(in_slots[v]) ^ 18'(in_slots[4+v]);
      four_carries[v] = {(18'(first_sum[v]) & 18'(in_slots[v])) | (18'(first_sum[v]) & 18'(in_slots[4+v])) |
                         (18'(in_slots[v]) & 18'(in_slots[4+v]))} << 1;
    end
  end

  logic                  sum_valid;
  logic                  sum_first;
  logic                  sum_restart;
  logic [1:0]            sum_repetition;
  logic [2:0]            sum_code_rate;
  logic [3:0][3:0][17:0] sum_slots;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_restart <= 1'b0;
      sum_repetition <= '0;
      sum_code_rate <= '0;
      sum_slots <= '0;
    end else begin
      sum_valid <= second_word && released;
      if (second_word) begin
        sum_first <= pair_first;
        sum_restart <= pair_restart;
        sum_repetition <= frame_repetition;
        sum_code_rate <= frame_code_rate;
        sum_slots <= '0;

        // an entry frame without a decoded header is delivered as LLRs of 0
        if (pair_decoded) begin
          for (int v = 0; v < 4; v++) begin
            case (pair_repetition)
              REPEAT_2: begin
                sum_slots[0][v] <= 18'(first_sum[v]);
                sum_slots[1][v] <= 18'(second_sum[v]);
              end
              REPEAT_4: begin
                sum_slots[0][v] <= four_bits[v] + four_carries[v];
              end
              default: begin
                sum_slots[0][v] <= 18'(first_slots[v]);
                sum_slots[1][v] <= 18'(first_slots[4+v]);
                sum_slots[2][v] <= 18'(in_slots[v]);
                sum_slots[3][v] <= 18'(in_slots[4+v]);
              end
            endcase
          end
        end
      end
    end
  end

  // slot maxima per bit hypothesis
  logic                  max_valid;
  logic                  max_first;
  logic                  max_restart;
  logic [1:0]            max_repetition;
  logic [2:0]            max_code_rate;
  logic [3:0][3:0][17:0] max_slots;

  function automatic logic [17:0] larger(input logic [17:0] a, input logic [17:0] b);
    return (a >= b) ? a : b;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      max_valid <= 1'b0;
      max_first <= 1'b0;
      max_restart <= 1'b0;
      max_repetition <= '0;
      max_code_rate <= '0;
      max_slots <= '0;
    end else begin
      max_valid <= sum_valid && released;
      if (sum_valid) begin
        max_first <= sum_first;
        max_restart <= sum_restart;
        max_repetition <= sum_repetition;
        max_code_rate <= sum_code_rate;
        for (int u = 0; u < 4; u++) begin
          max_slots[u][0] <= larger(sum_slots[u][0], sum_slots[u][1]);
          max_slots[u][1] <= larger(sum_slots[u][2], sum_slots[u][3]);
          max_slots[u][2] <= larger(sum_slots[u][0], sum_slots[u][2]);
          max_slots[u][3] <= larger(sum_slots[u][1], sum_slots[u][3]);
        end
      end
    end
  end

  // max-log differences, b1 then b0 of each unique symbol
  logic signed [7:0][18:0] difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_first <= 1'b0;
      step_restart <= 1'b0;
      step_repetition <= '0;
      step_code_rate <= '0;
      difference <= '0;
    end else begin
      step_valid <= max_valid && released;
      if (max_valid) begin
        step_first <= max_first;
        step_restart <= max_restart;
        step_repetition <= max_repetition;
        step_code_rate <= max_code_rate;
        for (int u = 0; u < 4; u++) begin
          difference[2*u] <= signed'({1'b0, max_slots[u][0]}) - signed'({1'b0, max_slots[u][1]});
          difference[2*u+1] <= signed'({1'b0, max_slots[u][2]}) - signed'({1'b0, max_slots[u][3]});
        end
      end
    end
  end

  // shift, saturate and pack
  // the shifted value fits in four bits when every bit from shift + 3 up equals the sign, so
  // the range check works on the unshifted difference with a mask, beside the shift
  logic [18:0] high_mask;

  assign high_mask = 19'h7ffff << (llr_shift + 5'd3);

  function automatic logic [3:0] saturate(input logic signed [18:0] value, input logic [3:0] shift,
                                          input logic [18:0] mask);
    logic signed [18:0] shifted;
    logic               above;
    logic               below;
    shifted = value >>> shift;
    above = !value[18] && ((value & mask) != '0);
    below = value[18] && ((value | ~mask) != '1);
    if (above) begin
      return 4'sd7;
    end
    if (below) begin
      return -4'sd8;
    end
    return shifted[3:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word <= '0;
    end else begin
      word_valid <= step_valid && released;
      if (step_valid) begin
        for (int i = 0; i < 8; i++) begin
          word[4*i +: 4] <= saturate(difference[i], llr_shift, high_mask);
        end
      end
    end
  end

endmodule

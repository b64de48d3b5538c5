module combiner #(
  parameter int NUM_LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [5:0]                 default_weight,
  input  logic                       released,
  input  logic                       in_valid,
  input  logic [11:0]                in_pos,
  input  logic [NUM_LANES-1:0]       in_active,
  input  logic [NUM_LANES-1:0][63:0] in_slots,
  input  logic [NUM_LANES-1:0][5:0]  measured_weight,
  input  logic [NUM_LANES-1:0]       weight_pending,
  output logic                       weight_taken,
  output logic [NUM_LANES-1:0][5:0]  weight,
  output logic                       out_valid,
  output logic [11:0]                out_pos,
  output logic [7:0][15:0]           out_slots
);

  localparam int LATENCY = 3;

  logic                       frame_start;
  logic [NUM_LANES-1:0]       was_active;
  logic [NUM_LANES-1:0][5:0]  lane_weight;
  logic [NUM_LANES-1:0][5:0]  word_weight;

  logic                       w1_valid;
  logic [11:0]                w1_pos;
  logic [NUM_LANES-1:0][5:0]  w1_weight;
  logic [NUM_LANES-1:0][63:0] w1_slots;

  logic                       w2_valid;
  logic [11:0]                w2_pos;
  logic [NUM_LANES-1:0][7:0][13:0] weighted;

  logic [7:0][15:0]           lane_sum;

  assign frame_start = in_pos == 12'd0;

  // weight of this word per lane
  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      if (!in_active[k]) begin
        word_weight[k] = '0;
      end else if (!was_active[k]) begin
        word_weight[k] = default_weight;
      end else if (frame_start && weight_pending[k]) begin
        word_weight[k] = measured_weight[k];
      end else begin
        word_weight[k] = lane_weight[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      was_active <= '0;
      lane_weight <= '0;
      weight_taken <= 1'b0;
    end else begin
      weight_taken <= in_valid && frame_start;
      // a full search ends the lanes' activity without an inactive word, so the weights are
      // cleared here and the next release starts every lane at the default weight again
      if (!released) begin
        was_active <= '0;
        lane_weight <= '0;
      end else if (in_valid) begin
        was_active <= in_active;
        lane_weight <= word_weight;
      end
    end
  end

  assign weight = lane_weight;

  // stage w1: weight and sample registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w1_valid <= 1'b0;
      w1_pos <= '0;
      w1_weight <= '0;
      w1_slots <= '0;
    end else begin
      w1_valid <= in_valid;
      w1_pos <= in_pos;
      w1_weight <= word_weight;
      w1_slots <= in_slots;
    end
  end

  // stage w2: weight times sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w2_valid <= 1'b0;
      w2_pos <= '0;
      weighted <= '0;
    end else begin
      w2_valid <= w1_valid;
      w2_pos <= w1_pos;
      for (int k = 0; k < NUM_LANES; k++) begin
        for (int v = 0; v < 8; v++) begin
          weighted[k][v] <= 14'(w1_slots[k][8*v +: 8]) * 14'(w1_weight[k]);
        end
      end
    end
  end

  // lane sum
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      lane_sum[v] = '0;
      for (int k = 0; k < NUM_LANES; k++) begin
        lane_sum[v] = lane_sum[v] + 16'(weighted[k][v]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_pos <= '0;
      out_slots <= '0;
    end else begin
      out_valid <= w2_valid;
      out_pos <= w2_pos;
      out_slots <= lane_sum;
    end
  end

endmodule

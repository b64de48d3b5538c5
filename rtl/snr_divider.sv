module snr_divider #(
  parameter int NUM_LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [NUM_LANES-1:0]       measure_valid,
  input  logic [NUM_LANES-1:0]       measure_complete,
  input  logic [NUM_LANES-1:0][16:0] contrast,
  input  logic [NUM_LANES-1:0][16:0] noise_energy,
  input  logic                       weight_taken,
  input  logic                       released,
  output logic [NUM_LANES-1:0][7:0]  snr,
  output logic [NUM_LANES-1:0][5:0]  measured_weight,
  output logic [NUM_LANES-1:0]       weight_pending,
  output logic                       snr_done
);

  localparam int LANE_BITS = (NUM_LANES > 1) ? $clog2(NUM_LANES) : 1;
  localparam int QUOTIENT_BITS = 9;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    DIVIDE
  } state_t;

  state_t               state;
  logic [LANE_BITS-1:0] lane;
  logic [3:0]           step;
  logic [22:0]          remainder;
  logic [24:0]          divisor;
  logic [7:0]           quotient;
  logic                 fits;
  logic [22:0]          reduced;
  logic [8:0]           quotient_next;
  logic [7:0]           figure;
  logic                 last_lane;
  logic [16:0]          lane_noise;

  assign last_lane = lane == LANE_BITS'(NUM_LANES - 1);
  assign lane_noise = noise_energy[lane];

  // restoring division of 64 C by max(E_n, 1), one quotient bit per cycle from bit 8 down
  // bit 8 set means a quotient of 256 or more, which saturates to 255.
  assign fits = {2'd0, remainder} >= divisor;
  assign reduced = remainder - divisor[22:0];
  assign quotient_next = {quotient, fits};
  assign figure = quotient_next[8] ? 8'hff : quotient_next[7:0];

  // a frame with no complete pilot (the release frame) gives no report
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      lane <= '0;
      step <= '0;
      remainder <= '0;
      divisor <= '0;
      quotient <= '0;
      snr <= '0;
      measured_weight <= '0;
      weight_pending <= '0;
      snr_done <= 1'b0;
    end else begin
      snr_done <= 1'b0;

      if (weight_taken) begin
        weight_pending <= '0;
      end

      case (state)
        IDLE: begin
          if (|measure_valid) begin
            lane <= '0;
            state <= LOAD;
          end
        end

        LOAD: begin
          if (measure_complete[lane]) begin
            remainder <= {contrast[lane], 6'd0};
            divisor <= {(lane_noise == 17'd0) ? 17'd1 : lane_noise, 8'd0};
            quotient <= '0;
            step <= '0;
            state <= DIVIDE;
          end else begin
            snr[lane] <= '0;
            weight_pending[lane] <= 1'b0;
            if (last_lane) begin
              snr_done <= |measure_complete;
              state <= IDLE;
            end else begin
              lane <= lane + 1'b1;
            end
          end
        end

        DIVIDE: begin
          if (fits) begin
            remainder <= reduced;
          end
          divisor <= divisor >> 1;
          quotient <= quotient_next[7:0];
          step <= step + 4'd1;
          if (step == 4'(QUOTIENT_BITS - 1)) begin
            snr[lane] <= figure;
            measured_weight[lane] <= figure[7:2];
            weight_pending[lane] <= 1'b1;
            if (last_lane) begin
              snr_done <= |measure_complete;
              state <= IDLE;
            end else begin
              lane <= lane + 1'b1;
              state <= LOAD;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // a weight measured before a full search never reaches the lanes of the next release
      if (!released) begin
        weight_pending <= '0;
      end
    end
  end

endmodule

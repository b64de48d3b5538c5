module combine_path #(parameter int NUM_LANES = 4) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [11:0]                 gain_init,
  input  logic [7:0]                  gain_target,
  input  logic [2:0]                  gain_mu,
  input  logic [5:0]                  default_weight,
  input  logic                        released,
  input  logic                        in_valid,
  input  logic [11:0]                 in_pos,
  input  logic [NUM_LANES-1:0]        in_active,
  input  logic [NUM_LANES-1:0][63:0]  in_slots,
  output logic                        out_valid,
  output logic [11:0]                 out_pos,
  output logic [7:0][15:0]            out_slots,
  output logic [NUM_LANES-1:0][11:0]  gain,
  output logic [NUM_LANES-1:0][7:0]   snr,
  output logic [NUM_LANES-1:0][5:0]   weight,
  output logic                        snr_done,
  output logic                        pilot_end
);

  // gain 2, weight 2, lane sum 1
  localparam int LATENCY = 5;

  logic                        gain_valid1;
  logic                        gain_valid2;
  logic [11:0]                 gain_pos1;
  logic [11:0]                 gain_pos2;
  logic [NUM_LANES-1:0]        corrected_active;
  logic [NUM_LANES-1:0][63:0]  corrected;

  logic [NUM_LANES-1:0]        measure_valid;
  logic [NUM_LANES-1:0]        measure_complete;
  logic [NUM_LANES-1:0][16:0]  contrast;
  logic [NUM_LANES-1:0][16:0]  noise_energy;

  logic [NUM_LANES-1:0][5:0]   measured_weight;
  logic [NUM_LANES-1:0]        weight_pending;
  logic                        weight_taken;

  // valid and position beside the gain stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_valid1 <= 1'b0;
      gain_valid2 <= 1'b0;
      gain_pos1 <= '0;
      gain_pos2 <= '0;
    end else begin
      gain_valid1 <= in_valid;
      gain_valid2 <= gain_valid1;
      gain_pos1 <= in_pos;
      gain_pos2 <= gain_pos1;
    end
  end

  for (genvar k = 0; k < NUM_LANES; k++) begin : g_lane
    gain_loop u_gain (
      .clk         (clk),
      .rst_n       (rst_n),
      .gain_init   (gain_init),
      .released    (released),
      .gain_target (gain_target),
      .gain_mu     (gain_mu),
      .in_valid    (in_valid),
      .in_active   (in_active[k]),
      .in_slots    (in_slots[k]),
      .out_active  (corrected_active[k]),
      .out_slots   (corrected[k]),
      .gain        (gain[k])
    );

    pilot_energy u_pilot (
      .clk             (clk),
      .rst_n           (rst_n),
      .in_valid        (gain_valid2),
      .in_pos          (gain_pos2),
      .in_active       (corrected_active[k]),
      .in_slots        (corrected[k]),
      .result_valid    (measure_valid[k]),
      .result_complete (measure_complete[k]),
      .contrast        (contrast[k]),
      .noise_energy    (noise_energy[k])
    );
  end

  assign pilot_end = measure_valid[0];

  snr_divider #(.NUM_LANES(NUM_LANES)) u_divider (
    .clk              (clk),
    .rst_n            (rst_n),
    .measure_valid    (measure_valid),
    .measure_complete (measure_complete),
    .contrast         (contrast),
    .noise_energy     (noise_energy),
    .weight_taken     (weight_taken),
    .released         (released),
    .snr              (snr),
    .measured_weight  (measured_weight),
    .weight_pending   (weight_pending),
    .snr_done         (snr_done)
  );

  combiner #(.NUM_LANES(NUM_LANES)) u_combiner (
    .clk             (clk),
    .rst_n           (rst_n),
    .default_weight  (default_weight),
    .released        (released),
    .in_valid        (gain_valid2),
    .in_pos          (gain_pos2),
    .in_active       (corrected_active),
    .in_slots        (corrected),
    .measured_weight (measured_weight),
    .weight_pending  (weight_pending),
    .weight_taken    (weight_taken),
    .weight          (weight),
    .out_valid       (out_valid),
    .out_pos         (out_pos),
    .out_slots       (out_slots)
  );

endmodule

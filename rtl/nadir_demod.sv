module nadir_demod #(
  parameter int NUM_LANES = 4
) (
  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_clk2,
  input  logic        lane_clk3,
  input  logic [63:0] lane0_data,
  input  logic [63:0] lane1_data,
  input  logic [63:0] lane2_data,
  input  logic [63:0] lane3_data,
  input  logic        lane0_rst_n,
  input  logic        lane1_rst_n,
  input  logic        lane2_rst_n,
  input  logic        lane3_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [7:0]  cfg_in_data,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  output logic [7:0]  cfg_out_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,
  output logic [15:0] dec_llr,
  output logic        dec_valid,
  output logic        dec_frame_start,
  output logic [2:0]  dec_code_rate,
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // chains are stitched in layout
  assign scan_out = '0;

  // clocks
  logic                 clk;
  logic [3:0]           lane_clk_pin;
  logic [NUM_LANES-1:0] lane_clk;

  assign lane_clk_pin = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};

  clock_mux core_clock_mux (
    .clk0(core_clk),
    .clk1(test_clk),
    .sel(test_mode),
    .clk_out(clk)
  );

  for (genvar k = 0; k < NUM_LANES; k++) begin : g_lane_clock
    clock_mux lane_clock_mux (
      .clk0(lane_clk_pin[k]),
      .clk1(test_clk),
      .sel(test_mode),
      .clk_out(lane_clk[k])
    );
  end

  // resets
  logic                 rst_n;
  logic [3:0]           lane_rst_pin_n;
  logic [NUM_LANES-1:0] lane_rst_n;

  assign lane_rst_pin_n = {lane3_rst_n, lane2_rst_n, lane1_rst_n, lane0_rst_n};

  reset_sync core_reset_sync (
    .clk(clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_n)
  );

  // a core reset also restarts every lane write side
  for (genvar k = 0; k < NUM_LANES; k++) begin : g_lane_reset
    reset_sync lane_reset_sync (
      .clk(lane_clk[k]),
      .rst_in_n(lane_rst_pin_n[k] && core_rst_n),
      .test_mode(test_mode),
      .rst_out_n(lane_rst_n[k])
    );
  end

  // configuration
  logic        search_cmd;
  logic [3:0]  lane_enable;
  logic [1:0]  ref_lane;
  logic [5:0]  depth_m;
  logic        depth_m_written;
  logic [3:0]  llr_shift;
  logic [7:0]  gain_target;
  logic [2:0]  gain_mu;
  logic [11:0] gain_init;
  logic [6:0]  align_threshold;
  logic [5:0]  default_weight;

  // lane receive and deskew
  logic [3:0][63:0]              lane_data_pin;
  logic [NUM_LANES-1:0][63:0]    lane_data;
  logic                          comb_valid;
  logic [11:0]                   comb_pos;
  logic                          comb_match;
  logic                          d0_valid;
  logic [11:0]                   d0_pos;
  logic [NUM_LANES-1:0]          d0_active;
  logic [NUM_LANES-1:0][63:0]    d0_slots;
  logic                          released;
  logic                          bridge;
  logic                          header_live;
  logic [NUM_LANES-1:0]          aligned;
  logic [1:0]                    ref_used;
  logic [NUM_LANES-1:0]          drop_event;
  logic [NUM_LANES-1:0]          window_event;
  logic [NUM_LANES-1:0]          overflow_event;
  logic [NUM_LANES-1:0]          underflow_event;
  logic                          full_search_event;
  logic                          ref_moved_event;
  logic                          bridge_event;

  assign lane_data_pin = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_data = lane_data_pin[NUM_LANES-1:0];

  lane_receive #(
    .NUM_LANES(NUM_LANES)
  ) u_receive (
    .lane_clk(lane_clk),
    .lane_rst_n(lane_rst_n),
    .lane_data(lane_data),
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .lane_enable(lane_enable),
    .ref_lane(ref_lane),
    .search_cmd(search_cmd),
    .align_threshold(align_threshold),
    .comb_valid(comb_valid),
    .comb_pos(comb_pos),
    .comb_match(comb_match),
    .d0_valid(d0_valid),
    .d0_pos(d0_pos),
    .d0_active(d0_active),
    .d0_slots(d0_slots),
    .released(released),
    .bridge(bridge),
    .header_live(header_live),
    .aligned(aligned),
    .ref_used(ref_used),
    .drop_event(drop_event),
    .window_event(window_event),
    .overflow_event(overflow_event),
    .underflow_event(underflow_event),
    .full_search_event(full_search_event),
    .ref_moved_event(ref_moved_event),
    .bridge_event(bridge_event)
  );

  // gain, weights and lane sum
  logic                       combined_valid;
  logic [11:0]                combined_pos;
  logic [7:0][15:0]           combined_slots;
  logic [NUM_LANES-1:0][7:0]  snr;
  logic [NUM_LANES-1:0][5:0]  weight;
  logic                       snr_done;
  logic                       pilot_end;

  combine_path #(
    .NUM_LANES(NUM_LANES)
  ) u_combine (
    .clk(clk),
    .rst_n(rst_n),
    .gain_init(gain_init),
    .gain_target(gain_target),
    .gain_mu(gain_mu),
    .default_weight(default_weight),
    .released(released),
    .in_valid(d0_valid),
    .in_pos(d0_pos),
    .in_active(d0_active),
    .in_slots(d0_slots),
    .out_valid(combined_valid),
    .out_pos(combined_pos),
    .out_slots(combined_slots),
    .gain(),
    .snr(snr),
    .weight(weight),
    .snr_done(snr_done),
    .pilot_end(pilot_end)
  );

  // frame lock on the combined slots
  marker_detect #(
    .SAMPLE_W(16),
    .TAG_W(12)
  ) u_frame_lock (
    .clk(clk),
    .rst_n(rst_n),
    .clear(1'b0),
    .in_valid(combined_valid),
    .in_slots(combined_slots),
    .in_tag(combined_pos),
    .threshold(align_threshold),
    .out_valid(comb_valid),
    .out_tag(comb_pos),
    .match(comb_match),
    .match_count()
  );

  // header
  logic       header_valid;
  logic       header_decoded;
  logic [7:0] header;
  logic [1:0] header_repetition;
  logic [2:0] header_code_rate;

  header_decode u_header (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(combined_valid),
    .in_pos(combined_pos),
    .in_slots(combined_slots),
    .live(header_live),
    .header_valid(header_valid),
    .decoded(header_decoded),
    .header(header),
    .repetition(header_repetition),
    .code_rate(header_code_rate)
  );

  // demap
  logic [5:0]  depth_active;
  logic        step_valid;
  logic        step_first;
  logic        step_restart;
  logic [1:0]  step_repetition;
  logic [2:0]  step_code_rate;
  logic        word_valid;
  logic [31:0] word;

  soft_demap u_demap (
    .clk(clk),
    .rst_n(rst_n),
    .released(released),
    .depth_m(depth_m),
    .depth_m_written(depth_m_written),
    .llr_shift(llr_shift),
    .header_valid(header_valid),
    .header_repetition(header_repetition),
    .header_code_rate(header_code_rate),
    .header_decoded(header_decoded),
    .in_valid(combined_valid),
    .in_pos(combined_pos),
    .in_slots(combined_slots),
    .depth_active(depth_active),
    .step_valid(step_valid),
    .step_first(step_first),
    .step_restart(step_restart),
    .step_repetition(step_repetition),
    .step_code_rate(step_code_rate),
    .word_valid(word_valid),
    .word(word)
  );

  // deinterleaver and output
  logic        delayed_valid;
  logic        delayed_first;
  logic [1:0]  delayed_repetition;
  logic [2:0]  delayed_code_rate;
  logic        delayed_odd;
  logic [31:0] delayed_word;
  logic [7:0]  delayed_pair;

  deinterleaver u_deinterleaver (
    .clk(clk),
    .rst_n(rst_n),
    .released(released),
    .depth_active(depth_active),
    .step_valid(step_valid),
    .step_first(step_first),
    .step_restart(step_restart),
    .step_repetition(step_repetition),
    .step_code_rate(step_code_rate),
    .word_valid(word_valid),
    .word(word),
    .out_valid(delayed_valid),
    .out_first(delayed_first),
    .out_repetition(delayed_repetition),
    .out_code_rate(delayed_code_rate),
    .out_odd(delayed_odd),
    .out_word(delayed_word),
    .out_pair(delayed_pair)
  );

  dec_output u_output (
    .clk(clk),
    .rst_n(rst_n),
    .released(released),
    .in_valid(delayed_valid),
    .in_first(delayed_first),
    .in_repetition(delayed_repetition),
    .in_code_rate(delayed_code_rate),
    .in_odd(delayed_odd),
    .in_word(delayed_word),
    .in_pair(delayed_pair),
    .dec_valid(dec_valid),
    .dec_llr(dec_llr),
    .dec_frame_start(dec_frame_start),
    .dec_code_rate(dec_code_rate)
  );

  // status, lanes beyond NUM_LANES read as zero
  logic [NUM_LANES-1:0] active_mask;
  logic [3:0]           aligned_status;
  logic [3:0]           active_status;
  logic [3:0][7:0]      snr_status;
  logic [3:0][5:0]      weight_status;
  logic [3:0]           drop_status;
  logic [3:0]           window_status;
  logic [3:0]           overflow_status;
  logic [3:0]           underflow_status;

  // the lane activity travels with each word, so hold it between words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_mask <= '0;
    end else if (!released) begin
      active_mask <= '0;
    end else if (d0_valid) begin
      active_mask <= d0_active;
    end
  end

  always_comb begin
    aligned_status = '0;
    active_status = '0;
    snr_status = '0;
    weight_status = '0;
    drop_status = '0;
    window_status = '0;
    overflow_status = '0;
    underflow_status = '0;
    aligned_status[NUM_LANES-1:0] = aligned;
    active_status[NUM_LANES-1:0] = active_mask;
    snr_status[NUM_LANES-1:0] = snr;
    weight_status[NUM_LANES-1:0] = weight;
    drop_status[NUM_LANES-1:0] = drop_event;
    window_status[NUM_LANES-1:0] = window_event;
    overflow_status[NUM_LANES-1:0] = overflow_event;
    underflow_status[NUM_LANES-1:0] = underflow_event;
  end

  cfg_port #(
    .NUM_LANES(NUM_LANES)
  ) u_cfg (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(cfg_in_data),
    .in_valid(cfg_in_valid),
    .in_ready(cfg_in_ready),
    .out_data(cfg_out_data),
    .out_valid(cfg_out_valid),
    .out_ready(cfg_out_ready),
    .search_cmd(search_cmd),
    .lane_enable(lane_enable),
    .ref_lane(ref_lane),
    .depth_m(depth_m),
    .depth_m_written(depth_m_written),
    .llr_shift(llr_shift),
    .gain_target(gain_target),
    .gain_mu(gain_mu),
    .gain_init(gain_init),
    .align_threshold(align_threshold),
    .default_weight(default_weight),
    .released(released),
    .bridge(bridge),
    .aligned(aligned_status),
    .active(active_status),
    .ref_used(ref_used),
    .header(header),
    .snr(snr_status),
    .weight(weight_status),
    .snr_done(snr_done),
    .pilot_end(pilot_end),
    .header_done(header_valid),
    .drop_event(drop_status),
    .window_event(window_status),
    .overflow_event(overflow_status),
    .underflow_event(underflow_status),
    .full_search_event(full_search_event),
    .ref_moved_event(ref_moved_event),
    .bridge_event(bridge_event)
  );

endmodule

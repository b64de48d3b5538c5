`timescale 1ns/1ps

module nadir_demod_tb;

  // latency figures of the specification (P must be at most 3, L_FIX at most 16)
  localparam int P = 3;
  localparam int L_FIX = 15;
  localparam int R = 14;
  localparam int LATENCY_BOUND = 16;

  // a lane that lags the reference lane by up to HELD_LAG words is held at the release, one that lags
  // by LATE_LAG or more joins after it
  localparam int HELD_LAG = 4;
  localparam int LATE_LAG = 10;

  // a lane that lags by WINDOW_LAG words or more holds fewer words than it would skip when it is judged,
  // so it is out of the join window at every marker
  localparam int WINDOW_LAG = 14;
  localparam int RESET_SPAN_LIMIT = 50000;

  localparam int FRAME_WORDS = 4096;
  localparam int FRAME_SLOTS = FRAME_WORDS * 8;
  localparam int PAYLOAD_STEPS = 2016;
  localparam int FRAME_CORE_EDGES = 4400;
  localparam real LANE_NOMINAL_NS = 10.0;
  localparam real TEST_CLK_NS = 40.0;

  localparam int MAX_WORDS = 1 << 17;
  localparam int MAX_LINES = 1 << 17;
  localparam int MAX_PARAMS = 256;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_PIN_WORDS = MAX_FRAMES * FRAME_WORDS;
  localparam int READ_SLOTS = 4096;
  localparam int READ_PENDING_EDGES = 8;
  localparam int READY_AFTER_RESET_EDGES = 5;
  localparam int ERROR_LIMIT = 20;

  // A dark aperture gives its background level in every slot. Ties decide symbol 0, which the
  // 108-symbol pattern holds 29 times, far below any threshold that a case uses.
  localparam logic [63:0] DARK_WORD = {8{8'd24}};

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_LANE_EN = 6'h02;
  localparam logic [5:0] ADDR_REF_LANE = 6'h03;
  localparam logic [5:0] ADDR_DEPTH_M = 6'h04;
  localparam logic [5:0] ADDR_LLR_SHIFT = 6'h05;
  localparam logic [5:0] ADDR_GAIN_TARGET = 6'h06;
  localparam logic [5:0] ADDR_GAIN_MU = 6'h07;
  localparam logic [5:0] ADDR_GAIN_INIT_HI = 6'h08;
  localparam logic [5:0] ADDR_GAIN_INIT_LO = 6'h09;
  localparam logic [5:0] ADDR_ALIGN_THRESH = 6'h0A;
  localparam logic [5:0] ADDR_DEFAULT_WEIGHT = 6'h0B;
  localparam logic [5:0] ADDR_STATUS = 6'h10;
  localparam logic [5:0] ADDR_ACTIVE = 6'h11;
  localparam logic [5:0] ADDR_LANE_DROP = 6'h12;
  localparam logic [5:0] ADDR_LANE_FLOW = 6'h13;
  localparam logic [5:0] ADDR_EVENTS = 6'h14;
  localparam logic [5:0] ADDR_HEADER = 6'h15;
  localparam logic [5:0] ADDR_SNR1 = 6'h19;
  localparam logic [5:0] ADDR_WEIGHT0 = 6'h1C;

  localparam int BYTE_WRITE_ADDR = 0;
  localparam int BYTE_WRITE_DATA = 1;
  localparam int BYTE_READ = 2;
  localparam int BYTE_JUNK = 3;

  // pins
  logic [3:0] lane_clk = '0;
  logic [63:0] lane_data [4] = '{default: '0};
  logic [3:0] lane_rst_n = '0;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [7:0] cfg_in_data = '0;
  logic cfg_in_valid = 1'b0;
  wire cfg_in_ready;
  wire [7:0] cfg_out_data;
  wire cfg_out_valid;
  logic cfg_out_ready = 1'b1;
  wire [15:0] dec_llr;
  wire dec_valid;
  wire dec_frame_start;
  wire [2:0] dec_code_rate;
  logic test_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  nadir_demod dut (
    .lane_clk0(lane_clk[0]),
    .lane_clk1(lane_clk[1]),
    .lane_clk2(lane_clk[2]),
    .lane_clk3(lane_clk[3]),
    .lane0_data(lane_data[0]),
    .lane1_data(lane_data[1]),
    .lane2_data(lane_data[2]),
    .lane3_data(lane_data[3]),
    .lane0_rst_n(lane_rst_n[0]),
    .lane1_rst_n(lane_rst_n[1]),
    .lane2_rst_n(lane_rst_n[2]),
    .lane3_rst_n(lane_rst_n[3]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .dec_llr(dec_llr),
    .dec_valid(dec_valid),
    .dec_frame_start(dec_frame_start),
    .dec_code_rate(dec_code_rate),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  string case_name;
  int ppm = 0;
  int seed = 0;
  bit verbose = 1'b0;
  bit snr_floor = 1'b0;
  real core_period = 0.0;
  real lane_period = 0.0;
  real core_phase = 0.0;
  real lane_phase [4] = '{default: 0.0};
  real test_phase = 0.0;
  real watchdog_ns = 0.0;
  bit setup_done = 1'b0;

  // a netlist run gives the cell models' delay from clock to output, 0 for the RTL
  real clock_to_output = 0.0;
  real reset_fall_time = 0.0;

  // case files
  logic [63:0] lane_mem0 [MAX_WORDS];
  logic [63:0] lane_mem1 [MAX_WORDS];
  logic [63:0] lane_mem2 [MAX_WORDS];
  logic [63:0] lane_mem3 [MAX_WORDS];
  logic [19:0] expect_mem [MAX_LINES];
  logic [31:0] params [MAX_PARAMS];
  int words = 0;
  int case_m = 0;
  int llr_shift = 0;
  int gain_target = 0;
  int gain_mu = 0;
  int gain_init = 0;
  int align_threshold = 0;
  int default_weight = 0;
  int skew [4] = '{default: 0};
  int expect_lines = 0;
  int case_d = 0;
  int case_ref = 0;
  int frames = 0;
  int expect_frames = 0;
  int decoded_rate [MAX_FRAMES];
  int decoded_repeat [MAX_FRAMES];

  // fade bridges: frames whose header the last decided one stands for (or 0, decoded from dark
  // apertures), entry frames delivered as erasures, and frame starts timed by the bridged read rather
  // than by a lane's pins
  int kept_header [MAX_FRAMES];
  int erased_first = -1;
  int erased_last = -1;
  bit bridge_on = 1'b0;

  // a payload window that resembles the alignment pattern, ending at false_pos of false_frame on every lane
  int false_frame = -1;
  int false_pos = 0;

  // while the reference lane is in reset another lane paces the read, within one lane word
  int pace_lane = -1;

  // frames past fold_last repeat frames 2 to fold_last, so that the frame grid runs on past the files
  bit fold_stream = 1'b0;
  int fold_last = 0;

  // lane pins, with words dark_first to dark_last of each lane replaced by a dark word
  bit stream_on = 1'b0;
  int dark_first [4] = '{default: -1};
  int dark_last [4] = '{default: -1};
  int pin_word [4] = '{default: -1};
  real relock_offset [4] = '{default: 0.0};
  int captured [4] = '{default: 0};
  int capture_edge [4][MAX_PIN_WORDS];
  real capture_time [4][MAX_PIN_WORDS];

  // core clock
  int core_edges = 0;
  real last_edge_time = 0.0;
  bit monitor_on = 1'b0;
  int errors = 0;
  bit finishing = 1'b0;

  // configuration input
  typedef struct {
    logic [7:0] data;
    int kind;
    int id;
  } cfg_byte_t;

  typedef struct {
    logic [5:0] addr;
    int id;
    int accepted;
    bit started;
  } read_t;

  cfg_byte_t cfg_queue [$];
  read_t read_queue [$];
  int next_read_id = 0;
  logic [7:0] read_data [READ_SLOTS];
  bit read_done [READ_SLOTS];
  bit read_checked [READ_SLOTS];
  logic [7:0] read_expect [READ_SLOTS];
  logic [7:0] read_mask [READ_SLOTS];
  int bytes_taken = 0;
  int byte_edge = 0;
  int release_edge = 0;
  bit ready_checked_after_release = 1'b0;

  // configuration output
  logic [7:0] packet [8];
  int packet_length = 0;
  int packet_count = 0;
  bit packet_presented = 1'b0;
  bit held_valid = 1'b0;
  logic [7:0] held_data = '0;
  int ready_low_edge = 0;
  int stall_start_edge = 0;
  int stall_end_frame = 0;
  bit stall_started_report = 1'b0;
  int last_report_frame = 0;
  int report_gaps = 0;
  int reports_seen = 0;
  int report_mask = 0;
  int report_ref = 0;
  int report_window = 0;
  int pilot_then_drop = 0;
  int snr_free = 0;
  int release_frame = -1;
  int read_before_report = 0;
  int response_end_edge = 0;

  // reports since the last core reset, and whether cfg_out_ready fell ahead of the present one
  int reports_since_reset = 0;
  int report_end_edge = -1;
  bit stalled_before_start = 1'b0;

  // every report seen, with the edge of its first byte
  localparam int MAX_REPORTS = 256;
  int record_frame [MAX_REPORTS];
  logic [7:0] record_status [MAX_REPORTS];
  int record_start [MAX_REPORTS];
  int packet_start_edge = 0;

  // the last report offered, from an idle port if cfg_out_valid was low at the edge before
  bit valid_before = 1'b0;
  int offer_edge = -1;
  int offer_frame = -1;
  int offer_pos = -1;
  bit offer_idle = 1'b0;

  // decoder output
  int ref_lane = 0;
  bit silent = 1'b0;
  int expected_first = 0;
  int current_frame = 0;
  int frame_valid_count = 0;
  bit count_void = 1'b0;
  int d_cycles = 0;
  bit compare_enabled = 1'b0;
  bit lane_2_left_out = 1'b0;
  bit compare_on = 1'b0;
  bit compare_started = 1'b0;
  int expect_index = 0;
  bit overdue_reported = 1'b0;
  int frame_starts = 0;
  int k_min = 0;
  int k_max = 0;
  int k_count = 0;
  real lambda_min = 0.0;
  real lambda_max = 0.0;
  real start_time_last = 0.0;
  real throughput_ns = 0.0;
  int throughput_frames = 0;
  bit throughput_void = 1'b0;
  int llr_cycles [MAX_FRAMES] = '{default: 0};

  // helpers

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'($urandom % 1000000) / 1000000.0;
  endfunction

  function automatic int deinterleaver_delay(int m);
    int s;
    s = 12 * (11 * m + 1);
    return 2 * s + 64 * (s / PAYLOAD_STEPS);
  endfunction

  function automatic int file_frame(int frame);
    if (!fold_stream || frame <= fold_last) return frame;
    return 2 + (frame - 2) % (fold_last - 1);
  endfunction

  function automatic int file_index(int k, int g);
    int frame;
    int pos;
    if (!fold_stream || g < skew[k] + FRAME_WORDS * (fold_last + 1)) return g;
    frame = (g - skew[k]) / FRAME_WORDS;
    pos = (g - skew[k]) % FRAME_WORDS;
    return skew[k] + FRAME_WORDS * file_frame(frame) + pos;
  endfunction

  // symbol k of the 108-symbol alignment pattern, from the PRBS7 x^7 + x^6 + 1
  function automatic int pattern_symbol(int k);
    logic [6:0] state;
    logic [1:0] symbol;
    state = 7'h7F;
    for (int b = 0; b <= 2 * k + 1; b++) begin
      state = {state[5:0], state[6] ^ state[5]};
      if (b == 2 * k) symbol[1] = state[0];
      if (b == 2 * k + 1) symbol[0] = state[0];
    end
    return symbol;
  endfunction

  // Word i of the false window holds symbols 2i and 2i + 1 of the pattern, 52 of the 108 moved to
  // the next slot, so that the window matches 56 symbols.
  function automatic logic [63:0] false_word(int i);
    logic [63:0] word;
    int symbol;
    word = DARK_WORD;
    for (int half = 0; half < 2; half++) begin
      symbol = pattern_symbol(2 * i + half);
      if ((2 * i + half) * 41 % 108 < 52) symbol = (symbol + 1) % 4;
      word[32 * half + 8 * symbol +: 8] = 8'd96;
    end
    return word;
  endfunction

  function automatic logic [63:0] lane_word(int k, int g);
    int i;
    if (g >= dark_first[k] && g <= dark_last[k]) return DARK_WORD;
    i = g - word_index(k, false_frame, false_pos - 53);
    if (false_frame >= 0 && i >= 0 && i < 54) return false_word(i);
    i = file_index(k, g);
    if (i < 0 || i >= words) return '0;
    case (k)
      0: return lane_mem0[i];
      1: return lane_mem1[i];
      2: return lane_mem2[i];
      default: return lane_mem3[i];
    endcase
  endfunction

  // header as sent, with the code rate as decoded where the clean run shows it
  function automatic int frame_header(int frame);
    int f;
    int header;
    if (frame < 0) return -1;
    if (frame < MAX_FRAMES && kept_header[frame] >= 0) return kept_header[frame];
    f = file_frame(frame);
    if (f >= frames || f >= MAX_PARAMS - 16) return -1;
    header = params[16 + f] & 8'hFF;
    if (f < MAX_FRAMES && decoded_rate[f] >= 0) header = (header & 8'hE3) | (decoded_rate[f] << 2);
    if (f < MAX_FRAMES && decoded_repeat[f] >= 0 && frame_cycles(header) != frame_cycles(decoded_repeat[f]))
      header = (header & 8'hFC) | decoded_repeat[f];
    return header;
  endfunction

  function automatic int repetition(int header);
    case (header & 3)
      1: return 2;
      2: return 4;
      default: return 1;
    endcase
  endfunction

  function automatic int frame_cycles(int header);
    case (repetition(header))
      2: return PAYLOAD_STEPS;
      4: return PAYLOAD_STEPS / 2;
      default: return 2 * PAYLOAD_STEPS;
    endcase
  endfunction

  function automatic int word_index(int k, int frame, int pos);
    return skew[k] + FRAME_WORDS * frame + pos;
  endfunction

  function automatic int held_mask();
    int lag;
    int mask;
    mask = 0;
    for (int k = 0; k < 4; k++) begin
      lag = skew[k] - skew[ref_lane];
      if (lag >= WINDOW_LAG) continue;
      if (lag > HELD_LAG && lag < LATE_LAG)
        fail($sformatf("bench fault: lane %0d lags the reference lane %0d by %0d words, so its release is timing-dependent",
                       k, ref_lane, lag));
      if (lag <= HELD_LAG) mask |= 1 << k;
    end
    return mask;
  endfunction

  // lanes that can align with the reference lane, and lanes out of the join window
  function automatic int aligned_mask();
    int mask;
    mask = 0;
    for (int k = 0; k < 4; k++) if (skew[k] - skew[ref_lane] < WINDOW_LAG) mask |= 1 << k;
    return mask;
  endfunction

  function automatic int window_mask();
    return 4'hF & ~aligned_mask();
  endfunction

  function automatic int ref_frame_now();
    int g;
    g = captured[ref_lane] - 1 - skew[ref_lane];
    if (g < 0) return -1;
    return g / FRAME_WORDS;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("%0.3f ns ERROR [%s] %s", $realtime, test_name, message);
    if (errors >= ERROR_LIMIT && !finishing) finish_run();
  endfunction

  function automatic void finish_run();
    finishing = 1;
    $display("%0.3f ns [%s] %0d core cycles, %0d frame starts, K %0d to %0d, Lambda %0.3f to %0.3f ns",
             $realtime, test_name, core_edges, frame_starts, k_min, k_max, lambda_min, lambda_max);
    $display("FIGURE cycles %0d", core_edges);
    if (k_count > 0 && k_max - k_min > 1) begin
      errors++;
      $display("ERROR [%s] latency spread %0d core cycles, more than one", test_name, k_max - k_min);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $error("nadir_demod_tb: run %s failed", test_name);
    end
    $finish;
  endfunction

  // restarts and latency bookkeeping

  function automatic void begin_restart(int first_frame);
    silent = 1;
    expected_first = first_frame;
    count_void = 1;
    throughput_void = 1;
    if (compare_on) compare_on = 0;
    overdue_reported = 0;
  endfunction

  // a search command, with the release expected at the marker of the given frame
  task automatic search_command(int frame);
    cfg_write(ADDR_CTRL, 8'h03);
    cfg_drain();
    wait_edges(LATENCY_BOUND);
    begin_restart(frame);
    release_frame = frame;
    last_report_frame = -1;
  endtask

  function automatic int latest_frame(int e);
    int frame;
    int index;
    frame = -1;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      index = word_index(ref_lane, f, 65) + d_cycles + R - 1;
      if (index >= captured[ref_lane] || index >= MAX_PIN_WORDS) break;
      if (capture_edge[ref_lane][index] > e) break;
      frame = f;
    end
    return frame;
  endfunction

  function automatic void frame_start(int e);
    int frame;
    int index;
    int k;
    int header;
    int seen;
    real lambda;
    real ideal_lambda;
    if (silent) begin
      frame = latest_frame(e);
      if (expected_first >= 0 && frame != expected_first) begin
        fail($sformatf("first dec_frame_start after the restart at edge %0d fits frame %0d, expected frame %0d",
                       e, frame, expected_first));
        frame = expected_first;
      end
    end else begin
      frame = current_frame + 1;
      header = frame_header(current_frame);
      if (!count_void && header >= 0 && frame_valid_count != frame_cycles(header))
        fail($sformatf("frame %0d carried %0d valid cycles, expected %0d at repetition %0d",
                       current_frame, frame_valid_count, frame_cycles(header), repetition(header)));
    end
    frame_starts++;
    index = word_index(ref_lane, frame, 65) + d_cycles + R - 1;
    if (bridge_on) begin
      $display("%0.3f ns [%s] frame %0d delivered at edge %0d inside a fade bridge, timed by the bridged read",
               $realtime, test_name, frame, e);
    end else if (pace_lane >= 0 && frame >= 0 && index < captured[ref_lane]) begin
      seen = index - (R - 1);
      lambda = last_edge_time - (capture_time[ref_lane][seen] - lane_period);
      $display("%0.3f ns [%s] frame %0d delivered at edge %0d while lane %0d paces: K = %0d, Lambda = %0.3f ns",
               $realtime, test_name, frame, e, pace_lane, e - capture_edge[ref_lane][index], lambda);
      if (k_count > 0 && (lambda < lambda_min - lane_period || lambda > lambda_max + lane_period))
        fail($sformatf("frame %0d: Lambda = %0.3f ns while lane %0d paces, more than one lane word from %0.3f to %0.3f ns",
                       frame, lambda, pace_lane, lambda_min, lambda_max));
    end else if (frame < 0 || index >= captured[ref_lane]) begin
      fail($sformatf("dec_frame_start at edge %0d for frame %0d comes before lane %0d captured word %0d",
                     e, frame, ref_lane, index));
    end else begin
      k = e - capture_edge[ref_lane][index];
      seen = index - (R - 1);
      lambda = last_edge_time - (capture_time[ref_lane][seen] - lane_period);
      // In a netlist the write pointer leaves its flip-flop one clock-to-output delay after the
      // lane edge, and the P edges count from then.
      ideal_lambda = lambda - clock_to_output;
      $display("%0.3f ns [%s] frame %0d start at edge %0d: K = %0d (K - P = %0d), Lambda = %0.3f ns",
               $realtime, test_name, frame, e, k, k - P, lambda);
      if (k_count == 0 || k < k_min) k_min = k;
      if (k_count == 0 || k > k_max) k_max = k;
      if (k_count == 0 || lambda < lambda_min) lambda_min = lambda;
      if (k_count == 0 || lambda > lambda_max) lambda_max = lambda;
      k_count++;
      // K counts from the first core edge after the capture, and the write pointer moves one lane cycle
      // later, so one or two edges pass before the P edges of the specification start
      if (k < P + L_FIX + 1 || k > P + L_FIX + 2)
        fail($sformatf("frame %0d: K = %0d, expected %0d or %0d from P = %0d and L_FIX = %0d",
                       frame, k, P + L_FIX + 1, P + L_FIX + 2, P, L_FIX));
      if (k_max - k_min > 1)
        fail($sformatf("frame %0d: K = %0d, outside %0d to %0d by more than one core cycle", frame, k, k_min, k_max));
      if ($ceil((ideal_lambda - (R + 1) * lane_period) / core_period) != P + L_FIX)
        fail($sformatf("frame %0d: Lambda = %0.3f ns gives P + L_FIX = %0.0f core cycles, expected %0d",
                       frame, lambda, $ceil((ideal_lambda - (R + 1) * lane_period) / core_period), P + L_FIX));
      if (ideal_lambda > (R + 1) * lane_period + (P + LATENCY_BOUND) * core_period)
        fail($sformatf("frame %0d: Lambda = %0.3f ns, above (R + 1) T_lane + (P + 16) T_core", frame, lambda));
      if (lambda_max - lambda_min > core_period)
        fail($sformatf("frame %0d: Lambda spread %0.3f ns, more than one core period", frame, lambda_max - lambda_min));
    end
    if (!throughput_void) begin
      throughput_ns += last_edge_time - start_time_last;
      throughput_frames++;
    end
    start_time_last = last_edge_time;
    throughput_void = 0;
    current_frame = frame;
    frame_valid_count = 0;
    count_void = 0;
    silent = 0;
    expected_first = -1;
    overdue_reported = 0;
    if (compare_enabled && !compare_started) begin
      compare_started = 1;
      compare_on = 1;
      expect_index = 0;
    end
  endfunction

  // decoder output, sampled just ahead of each core edge

  function automatic void dec_monitor(int e);
    int header;
    int index;
    logic [19:0] seen;
    if (!dec_valid) begin
      if (dec_frame_start || dec_llr != 0 || dec_code_rate != 0)
        fail($sformatf("edge %0d: dec_valid low with dec_frame_start %0b, dec_code_rate %0d, dec_llr 0x%04h",
                       e, dec_frame_start, dec_code_rate, dec_llr));
    end else if (!core_rst_n) begin
      fail($sformatf("edge %0d: dec_valid high during core reset", e));
    end else begin
      if (dec_frame_start) begin
        frame_start(e);
      end else if (silent) begin
        fail($sformatf("edge %0d: dec_valid high before the first dec_frame_start after the restart", e));
        return;
      end
      frame_valid_count++;
      if (current_frame >= 0 && current_frame < MAX_FRAMES && dec_llr != 0) llr_cycles[current_frame]++;
      seen = {dec_frame_start, dec_code_rate, dec_llr};
      if (current_frame >= erased_first && current_frame <= erased_last && dec_llr != 0)
        fail($sformatf("edge %0d: dec_llr 0x%04h in entry frame %0d, which entered during a fade bridge",
                       e, dec_llr, current_frame));
      if (compare_on) begin
        if (expect_index < expect_lines) begin
          if (seen !== expect_mem[expect_index])
            fail($sformatf("output line %0d at edge %0d: expected frame_start %0b code_rate %0d llr 0x%04h, seen %0b %0d 0x%04h",
                           expect_index, e, expect_mem[expect_index][19], expect_mem[expect_index][18:16],
                           expect_mem[expect_index][15:0], seen[19], seen[18:16], seen[15:0]));
          expect_index++;
        end
      end else begin
        header = frame_header(current_frame);
        if (header >= 0 && dec_code_rate != header[4:2])
          fail($sformatf("edge %0d: dec_code_rate %0d in frame %0d, header gives %0d",
                         e, dec_code_rate, current_frame, header[4:2]));
      end
    end

    // a running output must deliver the next frame on time
    if (!silent && !bridge_on && current_frame >= 0 && k_count > 0 && !overdue_reported) begin
      index = word_index(ref_lane, current_frame + 1, 65) + d_cycles + R - 1;
      if (index < captured[ref_lane] && (fold_stream || index < words)
          && e > capture_edge[ref_lane][index] + k_max + 1) begin
        overdue_reported = 1;
        fail($sformatf("edge %0d: no dec_frame_start for frame %0d, due at edge %0d",
                       e, current_frame + 1, capture_edge[ref_lane][index] + k_max));
      end
    end
  endfunction

  // configuration output

  function automatic int first_unstarted_read();
    foreach (read_queue[i]) if (!read_queue[i].started) return i;
    return -1;
  endfunction

  function automatic string status_field(int b);
    case (b)
      7: return "released";
      6: return "report lost";
      5, 4: return $sformatf("reference lane bit %0d", b - 4);
      default: return $sformatf("lane %0d active", b);
    endcase
  endfunction

  function automatic void report_done(int e);
    logic [7:0] status;
    logic [7:0] expected;
    logic [7:0] care;
    string wrong;
    int pins_frame;
    int frame;
    int header;
    bit lost;
    status = packet[2];
    if (verbose)
      $display("%0.3f ns [%s] SNR report %02h %02h %02h %02h %02h %02h %02h", $realtime, test_name,
               packet[0], packet[1], packet[2], packet[3], packet[4], packet[5], packet[6]);
    // a lane dropped at pos 64 has a complete pilot in that frame and an SNR figure in its report
    for (int k = 0; k < 4; k++) begin
      if (snr_free[k]) continue;
      if (!status[k] && !pilot_then_drop[k] && packet[3 + k] != 0)
        fail($sformatf("edge %0d: SNR report gives snr%0d = 0x%02h for an inactive lane", e, k, packet[3 + k]));
      if ((status[k] || pilot_then_drop[k]) && snr_floor && packet[3 + k] == 0)
        fail($sformatf("edge %0d: SNR report gives snr%0d = 0 for an active lane whose pulse is well above its noise", e, k));
    end

    // the frame it reports, found by its header
    pins_frame = ref_frame_now();
    frame = -1;
    for (int f = pins_frame; f >= 0 && f >= pins_frame - report_window; f--) begin
      header = frame_header(f);
      if (header >= 0 && header[7:0] == packet[1]) begin
        frame = f;
        break;
      end
    end
    if (frame < 0) begin
      fail($sformatf("edge %0d: SNR report header 0x%02h matches none of frames %0d to %0d",
                     e, packet[1], pins_frame - report_window, pins_frame));
    end else if (frame == release_frame) begin
      fail($sformatf("edge %0d: SNR report for the release frame %0d, which has no complete pilot", e, frame));
    end else if (last_report_frame < 0 && release_frame >= 0 && frame != release_frame + 1) begin
      fail($sformatf("edge %0d: first SNR report after the release in frame %0d is for frame %0d, expected frame %0d",
                     e, release_frame, frame, release_frame + 1));
    end else if (last_report_frame >= 0) begin
      if (frame <= last_report_frame)
        fail($sformatf("edge %0d: SNR report for frame %0d after the report for frame %0d", e, frame, last_report_frame));
      else if (frame > last_report_frame + 1) begin
        report_gaps++;
        if (e - ready_low_edge > (frame - last_report_frame + 1) * FRAME_CORE_EDGES)
          fail($sformatf("edge %0d: SNR reports for frames %0d to %0d missing with cfg_out_ready high",
                         e, last_report_frame + 1, frame - 1));
      end
    end

    // From a release on every frame queues a report, so a gap after the last report seen means that
    // the report before this one was held and replaced. Across a release or a search the frames that
    // queued reports are not known, so a stall since the last report leaves the bit undecided.
    lost = frame >= 0 && last_report_frame >= 0 && frame > last_report_frame + 1;
    if (frame >= 0 && last_report_frame < 0 && reports_since_reset > 0 && stalled_before_start)
      fail($sformatf("edge %0d: bench fault, cfg_out_ready fell between the last report and the first one after the release in frame %0d, so report lost is undecided",
                     e, release_frame));

    // every status bit against its expectation, the mask and reference bits where the run gives them
    expected = {1'b1, lost, 2'(report_ref), 4'(report_mask)};
    care = {1'b1, frame >= 0, (report_ref >= 0) ? 2'b11 : 2'b00, (report_mask >= 0) ? 4'hF : 4'h0};
    wrong = "";
    for (int b = 7; b >= 0; b--)
      if (care[b] && status[b] !== expected[b])
        wrong = {wrong, $sformatf(", %s %0b where %0b is expected", status_field(b), status[b], expected[b])};
    if (wrong != "")
      fail($sformatf("edge %0d: SNR report for frame %0d with status 0x%02h%s", e, frame, status, wrong));

    if (reports_seen < MAX_REPORTS) begin
      record_frame[reports_seen] = frame;
      record_status[reports_seen] = status;
      record_start[reports_seen] = packet_start_edge;
    end
    reports_seen++;
    reports_since_reset++;
    report_end_edge = e;

    // after a stall over several reports only the newest one may remain
    if (frame >= 0 && stall_end_frame >= 0 && stall_started_report) begin
      stall_started_report = 0;
    end else if (frame >= 0 && stall_end_frame >= 0) begin
      if (frame < stall_end_frame - 1)
        fail($sformatf("edge %0d: SNR report for frame %0d after a stall that ended in frame %0d, a newer report had replaced it",
                       e, frame, stall_end_frame));
      stall_end_frame = -1;
    end
    if (frame >= 0) last_report_frame = frame;
  endfunction

  function automatic void packet_done(int e);
    read_t read;
    if (packet[0] == 8'h01) begin
      if (read_queue.size() == 0) begin
        fail($sformatf("edge %0d: read response with no read outstanding", e));
        return;
      end
      read = read_queue.pop_front();
      if (packet[1] !== {2'b00, read.addr})
        fail($sformatf("edge %0d: read response names address 0x%02h, the read was of 0x%02h", e, packet[1], read.addr));
      read_data[read.id] = packet[2];
      read_done[read.id] = 1;
      if (read_checked[read.id] && ((packet[2] ^ read_expect[read.id]) & read_mask[read.id]) != 0)
        fail($sformatf("edge %0d: read of 0x%02h gave 0x%02h, expected 0x%02h (mask 0x%02h)",
                       e, read.addr, packet[2], read_expect[read.id], read_mask[read.id]));
    end else if (packet[0] == 8'h02) begin
      report_done(e);
    end
  endfunction

  function automatic void cfg_out_monitor(int e);
    int index;
    if (!core_rst_n && cfg_out_valid) fail($sformatf("edge %0d: cfg_out_valid high during core reset", e));
    if (held_valid) begin
      if (!cfg_out_valid)
        fail($sformatf("edge %0d: cfg_out_valid fell before byte 0x%02h was taken", e, held_data));
      else if (cfg_out_data !== held_data)
        fail($sformatf("edge %0d: cfg_out_data changed from 0x%02h to 0x%02h while held", e, held_data, cfg_out_data));
    end
    if (packet_count > 0 && !cfg_out_valid)
      fail($sformatf("edge %0d: gap in a cfg_out packet after byte %0d of %0d", e, packet_count, packet_length));

    // the choice of packet is made when its first byte is offered
    if (cfg_out_valid && packet_count == 0 && !packet_presented) begin
      packet_presented = 1;
      if (cfg_out_data == 8'h02) begin
        offer_edge = e;
        offer_frame = ref_frame_now();
        offer_pos = captured[ref_lane] - 1 - word_index(ref_lane, offer_frame, 0);
        offer_idle = !valid_before;
      end
      index = first_unstarted_read();
      if (cfg_out_data == 8'h01) begin
        if (index < 0) fail($sformatf("edge %0d: read response offered with no read outstanding", e));
        else read_queue[index].started = 1;
      end else if (cfg_out_data == 8'h02) begin
        if (e == response_end_edge + 1) read_before_report++;
        if (index >= 0 && e - read_queue[index].accepted >= READ_PENDING_EDGES)
          fail($sformatf("edge %0d: SNR report offered while the response to the read of 0x%02h, accepted at edge %0d, was pending",
                         e, read_queue[index].addr, read_queue[index].accepted));
      end else begin
        fail($sformatf("edge %0d: cfg_out packet starts with 0x%02h", e, cfg_out_data));
      end
    end

    if (!cfg_out_ready) begin
      if (ready_low_edge != e - 1) stall_start_edge = e;
      ready_low_edge = e;
    end else if (ready_low_edge == e - 1 && e - stall_start_edge > 2 * FRAME_CORE_EDGES) begin
      stall_end_frame = ref_frame_now();
      stall_started_report = packet_count > 0 && packet[0] == 8'h02;
    end
    if (cfg_out_valid && cfg_out_ready) begin
      if (packet_count == 0) begin
        packet_length = (cfg_out_data == 8'h01) ? 3 : (cfg_out_data == 8'h02) ? 7 : 1;
        packet_start_edge = e;
        stalled_before_start = ready_low_edge > report_end_edge;
      end
      packet[packet_count] = cfg_out_data;
      packet_count++;
      if (packet_count == packet_length) begin
        if (packet[0] == 8'h01) response_end_edge = e;
        packet_done(e);
        packet_count = 0;
        packet_presented = 0;
      end
    end
    held_valid = cfg_out_valid && !cfg_out_ready;
    held_data = cfg_out_data;
    valid_before = cfg_out_valid;
  endfunction

  function automatic void clear_cfg_state();
    cfg_queue.delete();
    read_queue.delete();
    packet_count = 0;
    packet_presented = 0;
    held_valid = 0;
    valid_before = 0;
    last_report_frame = -1;
    reports_since_reset = 0;
    cfg_in_valid = 0;
    cfg_in_data = '0;
  endfunction

  // configuration input

  function automatic void cfg_drive();
    if (cfg_queue.size() != 0 && core_rst_n) begin
      cfg_in_valid = 1'b1;
      cfg_in_data = cfg_queue[0].data;
    end else begin
      cfg_in_valid = 1'b0;
      cfg_in_data = '0;
    end
  endfunction

  function automatic void cfg_in_monitor(int e);
    cfg_byte_t b;
    if (!core_rst_n && cfg_in_ready) fail($sformatf("edge %0d: cfg_in_ready high during core reset", e));
    if (release_edge >= 0 && !ready_checked_after_release && e == release_edge + 1) begin
      ready_checked_after_release = 1;
      if (cfg_in_ready) fail($sformatf("edge %0d: cfg_in_ready high at the first core edge after the core reset", e));
    end
    if (cfg_in_valid && cfg_in_ready) begin
      if (cfg_queue.size() == 0) begin
        fail($sformatf("edge %0d: bench fault, byte taken with an empty queue", e));
        return;
      end
      b = cfg_queue.pop_front();
      bytes_taken++;
      byte_edge = e;
      if (b.kind == BYTE_READ) read_queue.push_back('{addr: b.data[5:0], id: b.id, accepted: e, started: 1'b0});
    end
  endfunction

  // core clock edge

  function automatic void core_sample(int e);
    if (!monitor_on) return;
    if ($isunknown({cfg_in_ready, cfg_out_data, cfg_out_valid, dec_llr, dec_valid, dec_frame_start, dec_code_rate}))
      fail($sformatf("edge %0d: unknown value on an output", e));

    // A netlist's outputs see core_rst_n fall two clock-to-output delays late, through the reset
    // synchronizer and their own flip-flops. Until then they hold the last cycle and are not judged.
    if (!core_rst_n && $realtime < reset_fall_time + 2.0 * clock_to_output) return;
    cfg_in_monitor(e);
    cfg_out_monitor(e);
    dec_monitor(e);
  endfunction

  task automatic wait_until(real t);
    real delay;
    delay = t - $realtime;
    if (delay > 0.0) #(delay);
  endtask

  initial begin : core_clock
    longint n;
    real t;
    wait (setup_done);
    n = 0;
    forever begin
      t = core_phase + n * core_period;
      wait_until(t);
      core_sample(core_edges + 1);
      core_clk = 1'b1;
      core_edges++;
      last_edge_time = $realtime;
      wait_until(t + core_period / 2.0);
      core_clk = 1'b0;
      cfg_drive();
      n++;
    end
  end

  // lane clocks and data, with word g on the pins from the falling edge before its capture edge
  for (genvar k = 0; k < 4; k++) begin : lane
    initial begin : drive
      longint n;
      real t;
      lane_data[k] = '0;
      wait (setup_done);
      pin_word[k] = -1;
      captured[k] = 0;
      n = 0;
      forever begin
        t = lane_phase[k] + n * lane_period;
        wait_until(t);
        lane_clk[k] = 1'b1;
        if (pin_word[k] >= 0 && pin_word[k] < MAX_PIN_WORDS) begin
          capture_edge[k][pin_word[k]] = core_edges + 1;
          capture_time[k][pin_word[k]] = $realtime;
          captured[k] = pin_word[k] + 1;
        end
        wait_until(t + lane_period / 2.0);
        lane_clk[k] = 1'b0;
        if (stream_on) begin
          pin_word[k]++;
          lane_data[k] = lane_word(k, pin_word[k]);
        end
        n++;
      end
    end
  end

  initial begin : scan_clock
    real t;
    wait (setup_done);
    t = test_phase;
    forever begin
      wait_until(t);
      test_clk = 1'b1;
      wait_until(t + TEST_CLK_NS / 2.0);
      test_clk = 1'b0;
      scan_in = 16'($urandom);
      t = t + TEST_CLK_NS;
    end
  end

  initial begin : watchdog
    wait (setup_done);
    wait_until(watchdog_ns);
    fail($sformatf("watchdog: run still going at %0.0f ns", watchdog_ns));
    finish_run();
  end

  // test steps

  task automatic wait_edges(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_word(int k, int g);
    while (captured[k] <= g) @(posedge core_clk);
  endtask

  task automatic wait_ref(int frame, int pos);
    wait_word(ref_lane, word_index(ref_lane, frame, pos));
  endtask

  task automatic wait_lane_edge(int k);
    case (k)
      0: @(posedge lane_clk[0]);
      1: @(posedge lane_clk[1]);
      2: @(posedge lane_clk[2]);
      default: @(posedge lane_clk[3]);
    endcase
  endtask

  task automatic wait_frame_start(int frame);
    int due;
    due = word_index(ref_lane, frame, 65) + d_cycles + R - 1 + 64;
    if (!fold_stream && due >= words) begin
      fail($sformatf("bench fault: frame %0d cannot start within the lane files", frame));
      finish_run();
    end
    while ((silent || current_frame < frame) && captured[ref_lane] <= due) @(posedge core_clk);
    if (silent || current_frame < frame) begin
      fail($sformatf("no dec_frame_start for frame %0d by lane word %0d", frame, due));
      finish_run();
    end
  endtask

  task automatic wait_expect_done();
    int limit;
    limit = words + d_cycles + 2 * FRAME_WORDS;
    while (expect_index < expect_lines && captured[ref_lane] < limit) @(posedge core_clk);
    if (expect_index < expect_lines) begin
      fail($sformatf("only %0d of %0d expected output lines seen", expect_index, expect_lines));
      finish_run();
    end
    $display("%0.3f ns [%s] all %0d expected output lines matched in order", $realtime, test_name, expect_lines);
    compare_on = 0;
  endtask

  task automatic cfg_write(logic [5:0] addr, int data);
    cfg_queue.push_back('{data: {2'b10, addr}, kind: BYTE_WRITE_ADDR, id: 0});
    cfg_queue.push_back('{data: 8'(data), kind: BYTE_WRITE_DATA, id: 0});
  endtask

  // a write whose data byte moves at core edge e, for a command that must land in a given cycle
  task automatic cfg_write_at(logic [5:0] addr, int data, int e);
    cfg_drain();
    if (core_edges > e - 2) begin
      fail($sformatf("bench fault: edge %0d for the write of 0x%02h has passed", e, addr));
      return;
    end
    while (core_edges < e - 2) @(posedge core_clk);
    cfg_write(addr, data);
    while (cfg_queue.size() != 0) @(posedge core_clk);
    if (byte_edge != e)
      fail($sformatf("bench fault: the write of 0x%02h moved at edge %0d, not %0d", addr, byte_edge, e));
  endtask

  task automatic cfg_junk(logic [7:0] data);
    cfg_queue.push_back('{data: data, kind: BYTE_JUNK, id: 0});
  endtask

  task automatic cfg_read_start(logic [5:0] addr, bit check, int expected, int mask, output int id);
    id = next_read_id % READ_SLOTS;
    next_read_id++;
    read_done[id] = 0;
    read_checked[id] = check;
    read_expect[id] = 8'(expected);
    read_mask[id] = 8'(mask);
    cfg_queue.push_back('{data: {2'b01, addr}, kind: BYTE_READ, id: id});
  endtask

  task automatic cfg_check(logic [5:0] addr, int expected, int mask = 8'hFF);
    int id;
    cfg_read_start(addr, 1, expected, mask, id);
  endtask

  task automatic cfg_read(logic [5:0] addr, output logic [7:0] data);
    int id;
    int limit;
    cfg_read_start(addr, 0, 0, 0, id);
    limit = core_edges + 40000;
    while (!read_done[id] && core_edges < limit) @(posedge core_clk);
    if (!read_done[id]) begin
      fail($sformatf("no response to the read of 0x%02h", addr));
      finish_run();
    end
    data = read_data[id];
  endtask

  task automatic cfg_drain();
    int limit;
    limit = core_edges + 40000;
    while ((cfg_queue.size() != 0 || read_queue.size() != 0) && core_edges < limit) @(posedge core_clk);
    if (cfg_queue.size() != 0 || read_queue.size() != 0) begin
      fail($sformatf("configuration traffic stuck: %0d bytes to send, %0d reads outstanding",
                     cfg_queue.size(), read_queue.size()));
      finish_run();
    end
  endtask

  task automatic check_reset_values();
    cfg_check(ADDR_ID, 8'h4E);
    cfg_check(ADDR_CTRL, 8'h02);
    cfg_check(ADDR_LANE_EN, 8'h0F);
    cfg_check(ADDR_REF_LANE, 8'h00);
    cfg_check(ADDR_DEPTH_M, 46);
    cfg_check(ADDR_LLR_SHIFT, 10);
    cfg_check(ADDR_GAIN_TARGET, 128);
    cfg_check(ADDR_GAIN_MU, 4);
    cfg_check(ADDR_GAIN_INIT_HI, 8'h01);
    cfg_check(ADDR_GAIN_INIT_LO, 8'h00);
    cfg_check(ADDR_ALIGN_THRESH, 50);
    cfg_check(ADDR_DEFAULT_WEIGHT, 16);
    cfg_check(ADDR_STATUS, 8'h00);
    cfg_check(ADDR_ACTIVE, 8'h00);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_check(ADDR_LANE_FLOW, 8'h00);
    cfg_check(ADDR_EVENTS, 8'h00);
    cfg_check(ADDR_HEADER, 8'h00);
    cfg_check(6'h0C, 8'h00);
    cfg_check(6'h3F, 8'h00);
  endtask

  task automatic configure(int m);
    cfg_write(ADDR_DEPTH_M, m);
    cfg_write(ADDR_LLR_SHIFT, llr_shift);
    cfg_write(ADDR_GAIN_TARGET, gain_target);
    cfg_write(ADDR_GAIN_MU, gain_mu);
    cfg_write(ADDR_GAIN_INIT_HI, gain_init >> 8);
    cfg_write(ADDR_GAIN_INIT_LO, gain_init & 8'hFF);
    cfg_write(ADDR_ALIGN_THRESH, align_threshold);
    cfg_write(ADDR_DEFAULT_WEIGHT, default_weight);
    cfg_write(ADDR_REF_LANE, ref_lane);
  endtask

  task automatic check_configuration(int m);
    cfg_check(ADDR_DEPTH_M, m);
    cfg_check(ADDR_LLR_SHIFT, llr_shift);
    cfg_check(ADDR_GAIN_TARGET, gain_target);
    cfg_check(ADDR_GAIN_MU, gain_mu);
    cfg_check(ADDR_GAIN_INIT_HI, gain_init >> 8);
    cfg_check(ADDR_GAIN_INIT_LO, gain_init & 8'hFF);
    cfg_check(ADDR_ALIGN_THRESH, align_threshold);
    cfg_check(ADDR_DEFAULT_WEIGHT, default_weight);
    cfg_check(ADDR_REF_LANE, ref_lane);
  endtask

  task automatic read_status(output logic [7:0] status, output logic [7:0] active, output logic [7:0] drop,
                             output logic [7:0] flow, output logic [7:0] events, output logic [7:0] header);
    cfg_read(ADDR_STATUS, status);
    cfg_read(ADDR_ACTIVE, active);
    cfg_read(ADDR_LANE_DROP, drop);
    cfg_read(ADDR_LANE_FLOW, flow);
    cfg_read(ADDR_EVENTS, events);
    cfg_read(ADDR_HEADER, header);
  endtask

  // an inactive lane shows the weight in use, 0
  task automatic check_weights(int active_mask);
    for (int k = 0; k < 4; k++) if (!active_mask[k]) cfg_check(ADDR_WEIGHT0 + k, 8'h00);
  endtask

  // status of a clean run, read mid-frame away from the reports
  task automatic check_status_clean(int frame, int active_mask = -1, int pos = 2500, int aligned = -1);
    logic [7:0] status;
    logic [7:0] active;
    logic [7:0] drop;
    logic [7:0] flow;
    logic [7:0] events;
    logic [7:0] header;
    int expected;
    if (active_mask < 0) active_mask = aligned_mask();
    if (aligned < 0) aligned = aligned_mask();
    wait_ref(frame, pos);
    read_status(status, active, drop, flow, events, header);
    expected = frame_header(frame);
    $display("%0.3f ns [%s] frame %0d status 0x%02h active 0x%02h lane_drop 0x%02h lane_flow 0x%02h events 0x%02h header 0x%02h",
             $realtime, test_name, frame, status, active, drop, flow, events, header);
    if (status != (8'h80 | (ref_lane << 4) | aligned)) fail($sformatf("frame %0d: STATUS 0x%02h", frame, status));
    if (active != active_mask) fail($sformatf("frame %0d: ACTIVE 0x%02h, expected 0x%02h", frame, active, active_mask));
    if (drop != window_mask() << 4)
      fail($sformatf("frame %0d: LANE_DROP 0x%02h, expected 0x%02h", frame, drop, window_mask() << 4));
    if (flow != 0) fail($sformatf("frame %0d: LANE_FLOW 0x%02h", frame, flow));
    if (events != 0) fail($sformatf("frame %0d: EVENTS 0x%02h", frame, events));
    if (expected >= 0 && header != expected[7:0])
      fail($sformatf("frame %0d: HEADER 0x%02h, expected 0x%02h", frame, header, expected));
    check_weights(active_mask);
    cfg_drain();
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    lane_rst_n = '0;
    wait_edges(2);
    monitor_on = 1;
    wait_edges(8);
    #(random_real(0.5, 4.0));
    lane_rst_n = 4'hF;
    wait_edges(2);
    @(negedge core_clk);
    #(random_real(0.2, 3.5));
    core_rst_n = 1'b1;
    release_edge = core_edges;
    ready_checked_after_release = 0;
    check_reset_values();
    configure(case_m);
    check_configuration(case_m);
    cfg_drain();
  endtask

  // with early_lane, the stream starts just after that lane's falling edge
  task automatic start_stream(int early_lane = -1);
    begin_restart(0);
    release_frame = 0;
    d_cycles = deinterleaver_delay(case_m);
    if (early_lane >= 0) begin
      @(negedge lane_clk[early_lane]);
      #(0.02 * lane_period);
    end else begin
      #(random_real(0.0, 10.0));
    end
    stream_on = 1;
    $display("%0.3f ns [%s] stream starts", $realtime, test_name);
  endtask

  // the lanes held at the release are active from its read of pos 54, the others from frame 1
  task automatic check_release_status();
    check_status_clean(release_frame, held_mask());
  endtask

  // core reset at a random phase, with the caller's bytes offered from the first edge after it
  task automatic core_reset(int cycles);
    @(negedge core_clk);
    #(random_real(0.2, 3.5));
    core_rst_n = 1'b0;
    reset_fall_time = $realtime;
    begin_restart(-1);
    clear_cfg_state();
    $display("%0.3f ns [%s] core reset asserted", $realtime, test_name);
    wait_edges(cycles);
    @(negedge core_clk);
    #(random_real(0.2, 3.5));
  endtask

  task automatic core_release();
    int first;
    core_rst_n = 1'b1;
    release_edge = core_edges;
    ready_checked_after_release = 0;
    first = bytes_taken;
    cfg_drive();
    $display("%0.3f ns [%s] core reset released", $realtime, test_name);
    while (bytes_taken == first && core_edges < release_edge + READY_AFTER_RESET_EDGES) @(posedge core_clk);
    if (bytes_taken == first)
      fail($sformatf("no cfg byte taken within %0d core edges of the core reset release", READY_AFTER_RESET_EDGES));
  endtask

  task automatic lane_reset(int k, real hold_ns);
    wait_lane_edge(k);
    #(random_real(1.0, 4.0));
    lane_rst_n[k] = 1'b0;
    $display("%0.3f ns [%s] lane %0d reset asserted", $realtime, test_name, k);
    #(hold_ns);
    wait_lane_edge(k);
    #(0.5);
    lane_rst_n[k] = 1'b1;
    $display("%0.3f ns [%s] lane %0d reset released, word %0d offered at its next edge",
             $realtime, test_name, k, pin_word[k]);
  endtask

  // A front end relocks its clock data recovery in a reset, so the lane clock may come back at
  // another phase. The step delays every later edge and is taken only while the lane is in reset.
  task automatic lane_reset_phase(int k, real hold_ns, real step);
    wait_lane_edge(k);
    #(random_real(1.0, 4.0));
    lane_rst_n[k] = 1'b0;
    #(hold_ns);
    lane_phase[k] += step;
    wait_lane_edge(k);
    #(0.5);
    lane_rst_n[k] = 1'b1;
    $display("%0.3f ns [%s] lane %0d reset released with its clock %0.3f ns later", $realtime, test_name, k, step);
  endtask

  // The lane clock, and the words with it, come back up to 0.95 of a word earlier or later. The
  // step is taken in two halves, each just after a rising edge, so that an earlier clock shortens
  // a low phase and gives no glitch. Over many resets the lane's path wanders, kept within two
  // words of where it started.
  task automatic lane_reset_relock(int k, int cycles);
    real step;
    wait_lane_edge(k);
    #(random_real(1.0, 4.0));
    lane_rst_n[k] = 1'b0;
    #(cycles * core_period);
    step = random_real(-0.95, 0.95) * lane_period;
    if (relock_offset[k] + step > 2.0 * lane_period || relock_offset[k] + step < -2.0 * lane_period) step = -step;
    relock_offset[k] += step;
    repeat (2) begin
      wait_lane_edge(k);
      #(0.1);
      lane_phase[k] += step / 2.0;
    end
    repeat (2) wait_lane_edge(k);
    #(0.5);
    lane_rst_n[k] = 1'b1;
    if (verbose)
      $display("%0.3f ns [%s] lane %0d reset for %0d core cycles, clock back %0.3f ns later", $realtime, test_name,
               k, cycles, step);
  endtask

  // Lane k is held in reset from just after the capture of its word first - 1 until just after the
  // capture of its word last, so that it writes none of the words first to last.
  task automatic lane_outage(int k, int first, int last);
    while (captured[k] < first) wait_lane_edge(k);
    #(random_real(1.0, 4.0));
    lane_rst_n[k] = 1'b0;
    while (captured[k] <= last) wait_lane_edge(k);
    #(0.5);
    lane_rst_n[k] = 1'b1;
  endtask

  // every lane out for the given words from pos of frame, lane k starting stagger * k words later
  task automatic fade_lanes(int frame, int pos, int stagger, int length);
    for (int k = 0; k < 4; k++) begin
      automatic int lane = k;
      automatic int first = word_index(k, frame, pos + stagger * k);
      fork
        lane_outage(lane, first, first + length - 1);
      join_none
    end
    $display("%0.3f ns [%s] lanes reset for %0d words from pos %0d of frame %0d, %0d words apart",
             $realtime, test_name, length, pos, frame, stagger);
  endtask

  task automatic check_bridge(int frame, int drop_mask);
    logic [7:0] status;
    logic [7:0] active;
    logic [7:0] drop;
    logic [7:0] flow;
    logic [7:0] events;
    logic [7:0] header;
    read_status(status, active, drop, flow, events, header);
    $display("%0.3f ns [%s] bridge in frame %0d: status 0x%02h active 0x%02h lane_drop 0x%02h lane_flow 0x%02h events 0x%02h header 0x%02h",
             $realtime, test_name, frame, status, active, drop, flow, events, header);
    if (status != (8'hC0 | (ref_lane << 4))) fail($sformatf("frame %0d: STATUS 0x%02h in a bridge", frame, status));
    if (active != 0) fail($sformatf("frame %0d: ACTIVE 0x%02h in a bridge", frame, active));
    if (drop != drop_mask) fail($sformatf("frame %0d: LANE_DROP 0x%02h, expected 0x%02h", frame, drop, drop_mask));
    if (flow != 0) fail($sformatf("frame %0d: LANE_FLOW 0x%02h", frame, flow));
    if (events != 8'h08) fail($sformatf("frame %0d: EVENTS 0x%02h, expected the bridge bit alone", frame, events));
    check_weights(0);
    cfg_write(ADDR_LANE_DROP, drop);
    cfg_write(ADDR_EVENTS, events);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_check(ADDR_EVENTS, 8'h00);
    cfg_drain();
  endtask

  // The last aligned lane drops at drop_pos of the frame, and the bridge is checked at check_pos.
  // The next kept_frames frames are delivered with this frame's header, the first erased_frames of
  // them as erasures, and with free_report any lane may carry the SNR reports.
  task automatic bridge_entry(int frame, int drop_pos, int check_pos, int kept_frames = 0,
                              int erased_frames = 0, bit free_report = 0);
    wait_ref(frame, drop_pos);
    bridge_on = 1;
    report_mask = -1;
    if (free_report) report_ref = -1;
    for (int f = frame + 1; f <= frame + kept_frames; f++) kept_header[f] = frame_header(frame);
    if (erased_frames > 0) begin
      erased_first = frame + 1;
      erased_last = frame + erased_frames;
    end
    wait_ref(frame, check_pos);
    check_bridge(frame, 8'h0F);
  endtask

  // every lane reset together from pos 1000 for the given words
  task automatic fade_into_bridge(int frame, int length, int check_pos, int kept_frames = 0,
                                  int erased_frames = 0, bit free_report = 0);
    fade_lanes(frame, 1000, 0, length);
    bridge_entry(frame, 1000, check_pos, kept_frames, erased_frames, free_report);
  endtask

  // runs

  task automatic run_workload();
    real mslot;
    compare_enabled = 1;
    start_stream();
    check_release_status();
    wait_frame_start(0);
    report_mask = 4'hF;
    check_status_clean(2);
    wait_expect_done();
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_check(ADDR_LANE_FLOW, 8'h00);
    cfg_check(ADDR_EVENTS, 8'h00);
    cfg_drain();
    if (throughput_frames < 2) begin
      fail($sformatf("only %0d frame intervals measured", throughput_frames));
    end else begin
      mslot = throughput_frames * FRAME_SLOTS * 1000.0 / throughput_ns;
      $display("FIGURE mslot_per_s %0.2f", mslot);
      if (mslot < 800.0) fail($sformatf("throughput %0.2f Mslot/s, below 800", mslot));
    end
    relock_reports(7, 16);
  endtask

  // Lanes 0 and 1 alone, with lane 1 as the reference 4 words behind lane 0. Lane 1 is reset for 2 to
  // 50 core cycles once in every one to two frames, and its clock comes back at a new phase. Lane 0
  // paces the read until lane 1 rejoins at the next marker, and the rejoin can pause the common read
  // between pos 53 and 63, after the SNR divider has started. Every SNR report must still carry the
  // header of the frame whose pilot it measured, and every frame must give one.
  task automatic relock_reports(int frame, int resets);
    int first;
    int last;
    fold_stream = 1;
    wait_ref(frame, 1000);
    cfg_write(ADDR_REF_LANE, 1);
    cfg_write(ADDR_LANE_EN, 8'h03);
    search_command(frame + 2);
    ref_lane = 1;
    report_ref = 1;
    report_mask = -1;
    pace_lane = 0;
    cfg_check(ADDR_EVENTS, 8'h01);
    cfg_write(ADDR_EVENTS, 8'h01);
    cfg_write(ADDR_LANE_DROP, 8'hFF);
    cfg_drain();
    check_searching(frame + 1);
    wait_ref(frame + 2, 2500);
    cfg_check(ADDR_STATUS, 8'h93);
    cfg_check(ADDR_ACTIVE, 8'h03);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_drain();

    for (int i = 0; i < resets; i++) begin
      wait_word(1, captured[1] + $urandom_range(4000, 8000));
      lane_reset_relock(1, $urandom_range(2, 50));
    end
    last = ref_frame_now() + 1;
    wait_ref(last + 1, 2500);
    cfg_check(ADDR_ACTIVE, 8'h03);
    cfg_check(ADDR_LANE_FLOW, 8'h00);
    cfg_drain();
    first = 0;
    for (int f = frame + 3; f <= last; f++) if (report_record(f) >= 0) first++;
    $display("%0.3f ns [%s] %0d lane 1 resets with a new clock phase, SNR reports for %0d of frames %0d to %0d",
             $realtime, test_name, resets, first, frame + 3, last);
    if (first != last - frame - 2) fail($sformatf("SNR reports missing in frames %0d to %0d", frame + 3, last));
  endtask

  // Lane 2 lags the reference lane by 15 words, so it is judged out of the join window at every
  // marker, sets its LANE_DROP bit again after each clear, and never enters the combiner.
  task automatic run_rep_change();
    compare_enabled = 1;
    start_stream();
    check_release_status();
    cfg_write(ADDR_LANE_DROP, window_mask() << 4);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_drain();
    wait_frame_start(0);
    report_mask = aligned_mask();
    check_status_clean(4);
    cfg_write(ADDR_LANE_DROP, window_mask() << 4);
    cfg_drain();
    check_status_clean(5);
    wait_expect_done();
    cfg_check(ADDR_LANE_DROP, window_mask() << 4);
    cfg_check(ADDR_LANE_FLOW, 8'h00);
    cfg_check(ADDR_EVENTS, 8'h00);
    cfg_drain();
    if (frame_starts < 4) fail($sformatf("only %0d frame starts seen", frame_starts));
  endtask

  task automatic run_low_snr();
    compare_enabled = 1;
    fold_stream = 1;
    start_stream();
    check_release_status();
    wait_frame_start(0);
    report_mask = 4'hF;
    for (int f = 1; f < frames; f++) check_status_clean(f);
    wait_expect_done();
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_check(ADDR_EVENTS, 8'h00);
    cfg_drain();
    lane_3_search(frames + 1);
  endtask

  // A full search onto reference lane 3 from pos 1000 of the given frame. Lane 3 arms at the next
  // marker and releases at the one after it, with every lane held because the skews are equal.
  // Lane 2 matches only 48 symbols in frame 3 of the case, which the fold repeats as frame 6, so the
  // search starts after frame 6 to keep lane 2 held at the release.
  task automatic lane_3_search(int frame);
    wait_ref(frame, 1000);
    report_mask = -1;
    report_ref = -1;
    cfg_write(ADDR_REF_LANE, 3);
    search_command(frame + 2);
    ref_lane = 3;
    report_ref = 3;
    cfg_check(ADDR_REF_LANE, 8'h03);
    cfg_check(ADDR_STATUS, 8'h30);
    cfg_check(ADDR_EVENTS, 8'h01);
    cfg_write(ADDR_EVENTS, 8'h01);
    cfg_drain();
    check_searching(frame + 1);
    check_status_clean(frame + 2, held_mask(), 300);
    wait_frame_start(frame + 2);
  endtask

  // Every marker count is 108 and ALIGN_THRESH is 108, so every lane aligns and the frame lock holds.
  // From frame 6 M is 46, and two fades are bridged with every LLR against the reference model: every
  // lane reset for 20 us in frame 8, and the lanes reset one after another in frame 11. The run then
  // goes on into the bridges of bridge_returns.
  task automatic run_clean();
    real lead;
    int frame;
    compare_enabled = 1;

    // Lane 2 leads the reference lane by 12.1 words: its clock edges move 0.9 of a word behind lane 0's.
    // A lead near 13 words would leave it out of a bridge's release whenever the bridged read reaches
    // the stop a word late (Nadir-DEMOD specification, section Fade bridge), which the case file does
    // not expect; eight_resets holds a lead of 12.9 words instead.
    lane_phase[2] += lane_phase[0] + 0.9 * lane_period - lane_phase[2] -
                     lane_period * $floor((lane_phase[0] + 0.9 * lane_period - lane_phase[2]) / lane_period);
    wait_edges(4);
    start_stream(0);
    wait_word(0, 100);
    lead = (skew[0] - skew[2]) * lane_period + capture_time[0][100] - capture_time[2][100];
    $display("%0.3f ns [%s] lane 2 leads the reference lane by %0.2f words", $realtime, test_name, lead / lane_period);
    if (lead < 12.05 * lane_period || lead > 12.15 * lane_period) fail("bench fault: lane 2 does not lead by 12.1 words");

    // every LANE_FLOW read until the lane resets of frame 8 must find 0
    check_release_status();
    wait_frame_start(0);
    report_mask = 4'hF;
    for (int f = 1; f <= 5; f++) check_status_clean(f);

    // M to 46 at the payload start of frame 6, where frame 5's output is cut
    cfg_write(ADDR_DEPTH_M, 46);
    cfg_check(ADDR_DEPTH_M, 46);
    cfg_drain();
    wait_ref(6, 32 + R - 1);
    wait_edges(k_min);
    d_cycles = deinterleaver_delay(46);
    begin_restart(6);
    compare_on = 1;
    check_status_clean(7);

    // The output runs on through the bridge, with LLRs of 0 for the words read while no lane is
    // active. The lanes return at the marker of frame 9, where the bridge ends in a release.
    fade_into_bridge(8, 2000, 2000);
    wait_ref(9, 54 + R + 32);
    bridge_on = 0;
    release_frame = 9;
    last_report_frame = -1;
    bridge_release_status(9);
    report_mask = 4'hF;

    // lanes 0 to 2 drop first and lane 1 paces the read, then lane 3's drop starts the bridge
    fade_lanes(11, 1000, 300, 2000);
    wait_ref(11, 1450);
    cfg_check(ADDR_STATUS, 8'h80 | (ref_lane << 4) | 8'h0C);
    cfg_check(ADDR_ACTIVE, 8'h0C);
    cfg_check(ADDR_LANE_DROP, 8'h03);
    cfg_check(ADDR_EVENTS, 8'h00);
    cfg_drain();
    bridge_entry(11, 1900, 2500);
    wait_ref(12, 54 + R + 32);
    bridge_on = 0;
    release_frame = 12;
    last_report_frame = -1;
    bridge_release_status(12);
    report_mask = 4'hF;

    // the lanes run on past the case files into the bridges below
    fold_stream = 1;
    if (lane_2_left_out) wait_ref(14, 2500);
    else wait_expect_done();
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_check(ADDR_LANE_FLOW, 8'h00);
    cfg_check(ADDR_EVENTS, 8'h00);
    cfg_drain();

    // on into the bridges, with lane 3 disabled and the case's own M again
    frame = ref_frame_now() + 1;
    wait_ref(frame - 1, 1000);
    report_mask = -1;
    cfg_write(ADDR_LANE_EN, 8'h07);
    cfg_write(ADDR_DEPTH_M, case_m);
    cfg_check(ADDR_LANE_EN, 8'h07);
    cfg_check(ADDR_DEPTH_M, case_m);
    cfg_drain();
    wait_ref(frame, 32 + R - 1);
    wait_edges(k_min);
    d_cycles = deinterleaver_delay(case_m);
    begin_restart(frame);
    cfg_check(ADDR_LANE_DROP, 8'h08);
    cfg_write(ADDR_LANE_DROP, 8'h08);
    cfg_drain();
    wait_frame_start(frame);
    report_mask = 8'h07;
    check_status_clean(frame, 8'h07, 2500, 8'h07);
    bridge_returns(frame + 1);
  endtask

  // Lane 2 leads the reference lane by 12.9 words. A bridged read that reaches the stop after the
  // reference lane has passed R words leaves lane 2 at the overflow level there, so it searches again
  // and joins at the next marker, active from the frame after it. The case file expects every lane
  // held at the release, so output comparison stops once lane 2 has been left out.
  task automatic bridge_release_status(int frame);
    logic [7:0] active;
    wait_ref(frame, 2500);
    cfg_read(ADDR_ACTIVE, active);
    cfg_drain();
    if (active == 8'h0F && !lane_2_left_out) begin
      check_status_clean(frame);
      check_status_clean(frame + 1);
      return;
    end
    if (active != 8'h0B) fail($sformatf("frame %0d: ACTIVE 0x%02h after the bridge's release", frame, active));
    $display("%0.3f ns [%s] lane 2 left out of the release of frame %0d, output comparison stops", $realtime,
             test_name, frame);
    lane_2_left_out = 1;
    compare_enabled = 0;
    compare_on = 0;
    check_status_clean(frame, 8'h0B, 2500, 8'h0B);
    check_status_clean(frame + 1, 8'h0B);
  endtask

  // after a full search and before its release: nothing released, aligned or active, and no weight
  task automatic check_searching(int frame);
    wait_ref(frame, 2500);
    cfg_check(ADDR_STATUS, 8'h00, 8'hCF);
    cfg_check(ADDR_ACTIVE, 8'h00);
    check_weights(0);
    cfg_drain();
  endtask

  // Every lane misses its marker in frame 9, where a search command lands two cycles after the common
  // read of pos 53, while that word is still on its way to the frame lock. After a full search a lane
  // is held only at a marker one frame after its own last match, so the lanes match in frame 10 and
  // release in frame 11. The search counts as a restart of the combined marker count, so the three
  // misses in frames 12 to 14 after the new release must not start another full search.
  task automatic frame_lock_after_search();
    int capture;
    int search_edge;
    wait_ref(9, 53 + R - 1);
    capture = capture_edge[ref_lane][word_index(ref_lane, 9, 53 + R - 1)];
    search_edge = capture + k_max - L_FIX + 1;
    report_mask = -1;
    cfg_write_at(ADDR_CTRL, 8'h03, search_edge);
    $display("%0.3f ns [%s] search command at edge %0d, pos 53 of frame 9 read at edge %0d or %0d",
             $realtime, test_name, search_edge, capture + k_min - L_FIX, capture + k_max - L_FIX);
    wait_edges(LATENCY_BOUND);
    begin_restart(11);
    release_frame = 11;
    last_report_frame = -1;
    cfg_check(ADDR_EVENTS, 8'h01);
    cfg_write(ADDR_EVENTS, 8'h01);
    cfg_check(ADDR_STATUS, 8'h00, 8'h80);
    cfg_drain();
    check_searching(10);

    check_status_clean(11, held_mask());
    wait_frame_start(11);
    report_mask = 4'hF;
    for (int f = 12; f <= 15; f++) check_status_clean(f);
  endtask

  // time of the FIFO write of word g of lane k, one lane cycle after its capture, on the lane's
  // present clock
  function automatic real write_time(int k, int g);
    int last;
    last = captured[k] - 1;
    return capture_time[k][last] + (g + 1 - last) * lane_period + clock_to_output;
  endfunction

  function automatic real edge_time(int e);
    return core_phase + (e - 1) * core_period;
  endfunction

  function automatic int first_edge_after(real t);
    return int'($floor((t - core_phase) / core_period)) + 2;
  endfunction

  // Lane 3 lags the reference lane by 10 words, so after a full search it joins a few words after
  // the release, which comes at the second marker after the search, in the cycle in which its occupancy reaches R - 1. The reference lane and lane 3 are
  // reset in the given frame, and their clocks come back at phases that put that cycle P core edges
  // after lane 3's write of pos 66 and leave it without a common read, because no write of the
  // reference lane crosses in the same core cycle. LANE_EN then clears lane 3 from the next cycle,
  // when it is aligned, so its drop is recorded.
  task automatic disable_after_join(int frame);
    automatic int join_word = word_index(3, frame + 2, 66);
    automatic real slack = lane_period - core_period;
    real step_3;
    real step_ref;
    real write_3;
    real lead;
    real trail;
    int first;
    int ref_word;
    report_mask = -1;
    report_ref = -1;
    wait_ref(frame, 2600);

    // lane 3's write to the middle of a core cycle, and a reference lane write half the slack ahead of it
    write_3 = write_time(3, join_word);
    step_3 = 0.5 - ((write_3 - core_phase) / core_period - $floor((write_3 - core_phase) / core_period));
    if (step_3 < 0.0) step_3 += 1.0;
    step_3 *= core_period;
    first = first_edge_after(write_3 + step_3);
    step_ref = edge_time(first - 1) - slack / 2.0 - write_time(ref_lane, captured[ref_lane]);
    step_ref -= lane_period * $floor(step_ref / lane_period);
    fork
      lane_reset_phase(ref_lane, 1000.0, step_ref);
      lane_reset_phase(3, 1000.0, step_3);
    join
    cfg_check(ADDR_LANE_DROP, 8'h09);
    cfg_write(ADDR_LANE_DROP, 8'h09);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_drain();

    // the crossing as the new clocks give it
    write_3 = write_time(3, join_word);
    ref_word = captured[ref_lane];
    while (write_time(ref_lane, ref_word + 1) < edge_time(first - 1)) ref_word++;
    lead = edge_time(first - 1) - write_time(ref_lane, ref_word);
    trail = write_time(ref_lane, ref_word + 1) - edge_time(first);
    $display("%0.3f ns [%s] lane 3 writes pos 66 of frame %0d %0.3f ns before edge %0d, the reference lane %0.3f ns before edge %0d and %0.3f ns after edge %0d",
             $realtime, test_name, frame + 2, edge_time(first) - write_3, first, lead, first - 1, trail, first);
    if (first_edge_after(write_3) != first || lead < slack / 4.0 || trail < slack / 4.0)
      fail("bench fault: the clock phases leave no core cycle without a common read at lane 3's join");

    wait_ref(frame, 3600);
    search_command(frame + 2);
    cfg_check(ADDR_EVENTS, 8'h01);
    cfg_write(ADDR_EVENTS, 8'h01);
    cfg_check(ADDR_STATUS, 8'h00, 8'h80);
    cfg_drain();
    check_searching(frame + 1);

    // The join is judged in the cycle that starts at edge first + P - 1. The port writes a register in
    // the cycle after its data byte moves, and the cleared enable acts in the cycle after the write.
    cfg_write_at(ADDR_LANE_EN, 8'h07, first + P - 1);
    wait_ref(frame + 2, 300);
    cfg_check(ADDR_LANE_DROP, 8'h08);
    cfg_check(ADDR_STATUS, 8'h80 | (ref_lane << 4) | 8'h07);
    cfg_check(ADDR_ACTIVE, held_mask());
    cfg_check(ADDR_LANE_FLOW, 8'h00);
    cfg_check(ADDR_EVENTS, 8'h00);
    cfg_check(ADDR_HEADER, frame_header(frame + 2));
    cfg_write(ADDR_LANE_DROP, 8'h08);
    cfg_write(ADDR_LANE_EN, 8'h0F);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_drain();
    wait_frame_start(frame + 2);
  endtask

  // lane 1 counts exactly the threshold in frames 1 to 7, lane 2 misses frames 1 to 3 and 5 to 7, and
  // lane 3 misses frames 2 to 5, drops at pos 64 of frame 5 and rejoins at the marker of frame 6
  task automatic run_marker_loss();
    logic [7:0] status;
    logic [7:0] active;
    logic [7:0] drop;
    logic [7:0] flow;
    logic [7:0] events;
    logic [7:0] header;
    logic [7:0] aligned_mask;
    logic [7:0] active_mask;
    compare_enabled = 1;
    start_stream();
    check_release_status();
    wait_frame_start(0);
    report_mask = 4'hF;
    for (int f = 1; f < expect_frames; f++) begin
      if (f == 5) report_mask = 4'h7;
      if (f == 7) report_mask = 4'hF;
      pilot_then_drop = (f == 5) ? 4'h8 : 4'h0;
      aligned_mask = (f == 5) ? 8'h07 : 8'h0F;
      active_mask = (f == 5 || f == 6) ? 8'h07 : 8'h0F;
      wait_ref(f, 2500);
      read_status(status, active, drop, flow, events, header);
      $display("%0.3f ns [%s] frame %0d status 0x%02h active 0x%02h lane_drop 0x%02h lane_flow 0x%02h events 0x%02h",
               $realtime, test_name, f, status, active, drop, flow, events);
      if (status != (8'h80 | (ref_lane << 4) | aligned_mask))
        fail($sformatf("frame %0d: STATUS 0x%02h, expected aligned mask 0x%02h", f, status, aligned_mask));
      if (active != active_mask) fail($sformatf("frame %0d: ACTIVE 0x%02h, expected 0x%02h", f, active, active_mask));
      if (drop != ((f == 5) ? 8'h08 : 8'h00)) fail($sformatf("frame %0d: LANE_DROP 0x%02h", f, drop));
      if (flow != 0) fail($sformatf("frame %0d: LANE_FLOW 0x%02h", f, flow));
      if (events != 0) fail($sformatf("frame %0d: EVENTS 0x%02h", f, events));
      if (drop != 0) begin
        cfg_write(ADDR_LANE_DROP, drop);
        cfg_check(ADDR_LANE_DROP, 8'h00);
        cfg_drain();
      end
    end
    wait_expect_done();
    cfg_check(ADDR_EVENTS, 8'h00);
    cfg_drain();
    frame_lock_after_search();
    disable_after_join(15);
  endtask

  task automatic run_fade();
    logic [7:0] status;
    logic [7:0] active;
    logic [7:0] drop;
    logic [7:0] flow;
    logic [7:0] events;
    logic [7:0] header;
    int dropped_frame;
    int inactive_frame;
    int rejoin_frame;
    compare_enabled = 1;
    start_stream();
    check_release_status();
    wait_frame_start(0);
    report_mask = -1;
    dropped_frame = -1;
    inactive_frame = -1;
    rejoin_frame = -1;
    for (int f = 1; f < expect_frames; f++) begin
      // lane 2 drops at pos 64 of frame 5, after a complete pilot that its report may measure
      pilot_then_drop = (f == 5) ? 4'h4 : 4'h0;
      wait_ref(f, 2500);
      read_status(status, active, drop, flow, events, header);
      $display("%0.3f ns [%s] frame %0d status 0x%02h active 0x%02h lane_drop 0x%02h lane_flow 0x%02h events 0x%02h",
               $realtime, test_name, f, status, active, drop, flow, events);
      if (!status[7]) fail($sformatf("frame %0d: released bit clear", f));
      if ((active & 8'h0B) != 8'h0B) fail($sformatf("frame %0d: ACTIVE 0x%02h, lanes 0, 1 and 3 must stay active", f, active));
      if (events[0]) fail($sformatf("frame %0d: full search flagged", f));
      if (flow != 0) fail($sformatf("frame %0d: LANE_FLOW 0x%02h", f, flow));
      if (drop[2] && dropped_frame < 0) dropped_frame = f;
      if (!active[2] && inactive_frame < 0) inactive_frame = f;
      if (active[2] && inactive_frame >= 0 && rejoin_frame < 0) rejoin_frame = f;
      if ((drop & 8'hFB) != 0) fail($sformatf("frame %0d: LANE_DROP 0x%02h, only lane 2 may drop", f, drop));
      check_weights(active);
      cfg_drain();
    end
    $display("%0.3f ns [%s] lane 2 inactive from frame %0d, dropped by frame %0d, active again by frame %0d",
             $realtime, test_name, inactive_frame, dropped_frame, rejoin_frame);
    if (inactive_frame < 0 || dropped_frame < 0) fail("lane 2 was never reported dropped during the fade");
    if (rejoin_frame < 0 || !active[2]) fail("lane 2 did not rejoin after the fade");
    if (status[3:0] != 4'hF) fail($sformatf("STATUS 0x%02h at the end, every lane must be aligned", status));
    wait_expect_done();
    cfg_write(ADDR_LANE_DROP, drop);
    cfg_drain();
    long_fade();
  endtask

  // Every lane is reset for 14,500 words from pos 1000 of frame 12. Frames 13 to 15 have no decoded
  // header, so the full search after the third one's pos 63 ends the bridge. The lanes return late in
  // frame 15, match in frame 16 and release in frame 17, and the output stays silent until then. Entry
  // frames 13 and 14, delivered inside the bridge with frame 12's header, carry LLRs of 0 only.
  task automatic long_fade();
    fade_into_bridge(12, 14500, 2000, 3, 2);
    wait_ref(14, 2500);
    cfg_check(ADDR_STATUS, 8'hC0 | (ref_lane << 4));
    cfg_check(ADDR_ACTIVE, 8'h00);
    cfg_check(ADDR_HEADER, frame_header(12));
    cfg_check(ADDR_EVENTS, 8'h00);
    cfg_drain();

    // the read of pos 63 may come up to 16 words late after a stop, and the cut follows within L_FIX
    wait_ref(15, 63 + R + 32);
    wait_edges(LATENCY_BOUND);
    begin_restart(17);
    bridge_on = 0;
    release_frame = 17;
    last_report_frame = -1;
    wait_ref(15, 2500);
    cfg_check(ADDR_STATUS, 8'h00);
    cfg_check(ADDR_ACTIVE, 8'h00);
    cfg_check(ADDR_EVENTS, 8'h01);
    cfg_write(ADDR_EVENTS, 8'h01);
    cfg_check(ADDR_EVENTS, 8'h00);
    cfg_drain();
    check_searching(16);
    check_status_clean(17, held_mask(), 700);
    wait_frame_start(17);
    report_mask = 4'hF;
    split_fade();
  endtask

  // From pos 1000 of frame 17 lanes 1 and 3 are reset for 2,000 words and lanes 0 and 2, the
  // reference lane among them, for 6,000. At the stop before pos 54 of frame 18 lane 3, which leads
  // lane 1 by 2 words, is held first and lane 1 before the release, so the reference moves to lane 1,
  // the lowest index. Lanes 0 and 2 join it by the join window at the marker of frame 19.
  task automatic split_fade();
    for (int k = 0; k < 4; k++) begin
      automatic int lane = k;
      automatic int first = word_index(k, 17, 1000);
      fork
        lane_outage(lane, first, first + ((lane % 2 == 1) ? 2000 : 6000) - 1);
      join_none
    end
    bridge_entry(17, 1000, 2000, 0, 0, 1);

    wait_ref(18, 54 + R + 32);
    bridge_on = 0;
    ref_lane = 1;
    release_frame = 18;
    last_report_frame = -1;
    wait_ref(18, 2500);
    cfg_check(ADDR_STATUS, 8'h9A);
    cfg_check(ADDR_ACTIVE, 8'h0A);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_check(ADDR_EVENTS, 8'h04);
    cfg_write(ADDR_EVENTS, 8'h04);
    cfg_check(ADDR_EVENTS, 8'h00);
    cfg_drain();
    report_ref = 1;
    report_mask = 4'hA;
    wait_ref(19, 2500);
    cfg_check(ADDR_STATUS, 8'h9F);
    cfg_check(ADDR_ACTIVE, 8'h0A);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_drain();
    report_mask = 4'hF;
    wait_ref(20, 2500);
    cfg_check(ADDR_STATUS, 8'h9F);
    cfg_check(ADDR_ACTIVE, 8'h0F);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_check(ADDR_LANE_FLOW, 8'h00);
    cfg_check(ADDR_EVENTS, 8'h00);
    cfg_drain();
    wait_frame_start(20);
  endtask

  task automatic run_eight_resets();
    int reset_frame;
    int reset_edge;
    int first_reset_edge;
    int last_reset_edge;
    int span;
    real lead;
    fold_stream = 1;
    compare_enabled = 1;

    // Lane 1 leads the reference lane by 12.9 words, the most that the deskew covers at every phase:
    // its clock edges move 0.1 of a word behind lane 0's, and no restart may set a LANE_FLOW bit.
    lane_phase[1] += lane_phase[0] + 0.1 * lane_period - lane_phase[1] -
                     lane_period * $floor((lane_phase[0] + 0.1 * lane_period - lane_phase[1]) / lane_period);
    wait_edges(4);
    start_stream(0);
    wait_word(0, 100);
    lead = (skew[0] - skew[1]) * lane_period + capture_time[0][100] - capture_time[1][100];
    $display("%0.3f ns [%s] lane 1 leads the reference lane by %0.2f words", $realtime, test_name, lead / lane_period);
    if (lead < 12.85 * lane_period || lead > 12.95 * lane_period) fail("bench fault: lane 1 does not lead by 12.9 words");
    wait_frame_start(0);
    report_mask = 4'hF;

    // each reset goes in shortly before the reference lane's next marker, so that the next frame is the
    // release frame and is delivered
    for (int i = 1; i <= 8; i++) begin
      reset_frame = current_frame;
      wait_ref(reset_frame, $urandom_range(3600, 3900));
      reset_edge = core_edges;
      if (i == 1) first_reset_edge = reset_edge;
      last_reset_edge = reset_edge;
      report_mask = -1;
      core_reset($urandom_range(2, 60));
      configure(case_m);
      core_release();
      cfg_check(ADDR_DEPTH_M, case_m);
      expected_first = reset_frame + 1;
      release_frame = reset_frame + 1;
      wait_frame_start(reset_frame + 1);
      $display("%0.3f ns [%s] reset %0d in frame %0d, first output %0d core cycles after it",
               $realtime, test_name, i, reset_frame, core_edges - reset_edge);
      cfg_check(ADDR_LANE_FLOW, 8'h00);
      cfg_drain();
      report_mask = 4'hF;
    end
    span = core_edges - first_reset_edge;
    $display("%0.3f ns [%s] eight core resets within %0d core cycles, %0d to the first output after the last",
             $realtime, test_name, last_reset_edge - first_reset_edge, span);
    $display("FIGURE reset_span_cycles %0d", span);
    $display("FIGURE latency_spread_cycles %0d", k_max - k_min);
    if (span > RESET_SPAN_LIMIT)
      fail($sformatf("eight core resets and their restarts took %0d core cycles, more than %0d", span, RESET_SPAN_LIMIT));
  endtask

  // Lane k is reset for 3 us from pos 1000 of the given frame. It rejoins at the next frame's
  // marker and is active from the frame after that, with its reset recorded as its only drop.
  task automatic lane_rejoin(int k, int frame);
    logic [7:0] others;
    others = 8'h0F & ~(8'h01 << k);
    wait_ref(frame, 1000);
    compare_on = 0;
    report_mask = -1;
    lane_reset(k, 3000.0);

    wait_ref(frame, 2500);
    cfg_check(ADDR_ACTIVE, others);
    check_weights(others);
    cfg_check(ADDR_STATUS, 8'h80 | (ref_lane << 4) | others);
    cfg_check(ADDR_LANE_DROP, 8'h01 << k);
    cfg_write(ADDR_LANE_DROP, 8'h01 << k);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_drain();

    wait_ref(frame + 1, 2500);
    cfg_check(ADDR_STATUS, 8'h80 | (ref_lane << 4) | 8'h0F);
    cfg_check(ADDR_ACTIVE, others);
    check_weights(others);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_drain();

    wait_ref(frame + 2, 2500);
    cfg_check(ADDR_STATUS, 8'h80 | (ref_lane << 4) | 8'h0F);
    cfg_check(ADDR_ACTIVE, 8'h0F);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_check(ADDR_LANE_FLOW, 8'h00);
    cfg_check(ADDR_EVENTS, 8'h00);
    cfg_drain();
    report_mask = 4'hF;
  endtask

  // Lane k, which leads the reference lane by 12 words, is dropped by a reset at pos 2600 of the
  // given frame. At the next marker it is HELD from about its pos 63 and waits for the common read
  // of pos 54 at about its pos 83. A reset from its pos 70 makes it ABSENT with no drop recorded.
  task automatic held_lane_reset(int k, int frame);
    logic [7:0] others;
    others = 8'h0F & ~(8'h01 << k);
    report_mask = -1;
    wait_ref(frame, 2600);
    lane_reset(k, 3000.0);
    cfg_check(ADDR_LANE_DROP, 8'h01 << k);
    cfg_write(ADDR_LANE_DROP, 8'h01 << k);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_drain();

    wait_word(k, word_index(k, frame + 1, 70));
    lane_reset(k, 500.0);
    wait_ref(frame + 1, 2500);
    cfg_check(ADDR_STATUS, 8'h80 | (ref_lane << 4) | others);
    cfg_check(ADDR_ACTIVE, others);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_check(ADDR_LANE_FLOW, 8'h00);
    cfg_check(ADDR_EVENTS, 8'h00);
    cfg_drain();
  endtask

  // whether the cycle after the common read of pos 53 of the frame has no common read, from the
  // reference lane's writes of pos 66 and 67 on its present clock
  function automatic bit idle_after_pilot(int frame);
    real write_66;
    write_66 = write_time(ref_lane, word_index(ref_lane, frame, 66));
    return first_edge_after(write_66 + lane_period) != first_edge_after(write_66) + 1;
  endfunction

  // Lane k, aligned in the given frame, is left alone in the common read from pos 1000, so that the
  // next frame's header is decoded from its words only. A lane one word off the common read would
  // decode that header with its nibbles swapped. The other lanes are enabled again after the header
  // and rejoin at the marker of frame + 2. dropped holds the aligned lanes that the write drops.
  task automatic decode_alone(int k, int frame, logic [7:0] dropped);
    automatic int header = frame_header(frame + 1);
    if (header[7:4] == header[3:0])
      fail($sformatf("bench fault: the header 0x%02h of frame %0d reads the same one word off", header, frame + 1));
    wait_ref(frame, 1000);
    cfg_write(ADDR_LANE_EN, 1 << k);
    cfg_drain();

    wait_ref(frame + 1, 63 + R + 32);
    cfg_check(ADDR_STATUS, 8'h80 | (ref_lane << 4) | (1 << k));
    cfg_check(ADDR_ACTIVE, 1 << k);
    cfg_check(ADDR_HEADER, header);
    cfg_check(ADDR_LANE_DROP, dropped);
    cfg_check(ADDR_LANE_FLOW, 8'h00);
    cfg_check(ADDR_EVENTS, 8'h00);
    cfg_write(ADDR_LANE_DROP, dropped);
    cfg_write(ADDR_LANE_EN, 8'h0F);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_drain();
  endtask

  // Lanes 1 and 2 lead the reference lane by 12 and 5 words. The reference lane is reset in the given
  // frame and comes back with its clock stepped so that its write of pos 66 of frame + 3 falls half the
  // slack ahead of a core edge, which leaves the cycle after the common read of pos 53 without a common
  // read. A full search releases at the marker of frame + 2, and then lanes 1 and 2 are reset, wait at
  // the marker of frame + 3 and join in that idle cycle. A LANE_EN write in the same cycle clears lane 1
  // from the read of pos 54, when it is aligned and has read nothing, so its drop is recorded. Lane 2
  // reads from pos 54 on, which the header of frame + 4 shows with lane 2 alone.
  task automatic disable_at_idle_join(int frame);
    automatic int word_66 = word_index(ref_lane, frame + 3, 66);
    automatic real slack = lane_period - core_period;
    real write_66;
    real lead;
    real trail;
    int first;
    report_mask = -1;
    wait_ref(frame, 2600);

    // the reference lane's write of pos 66 half the slack ahead of the next core edge
    write_66 = write_time(ref_lane, word_66);
    first = first_edge_after(write_66 + slack / 2.0);
    lane_reset_phase(ref_lane, 1000.0, edge_time(first) - slack / 2.0 - write_66);
    cfg_check(ADDR_LANE_DROP, 8'h01);
    cfg_write(ADDR_LANE_DROP, 8'h01);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_drain();

    // the crossing as the new clock gives it
    write_66 = write_time(ref_lane, word_66);
    lead = edge_time(first) - write_66;
    trail = write_time(ref_lane, word_66 + 1) - edge_time(first + 1);
    $display("%0.3f ns [%s] the reference lane writes pos 66 of frame %0d %0.3f ns before edge %0d and pos 67 %0.3f ns after edge %0d",
             $realtime, test_name, frame + 3, lead, first, trail, first + 1);
    if (first_edge_after(write_66) != first || lead < slack / 4.0 || trail < slack / 4.0 || !idle_after_pilot(frame + 3))
      fail("bench fault: the clock phase leaves a common read in the cycle after the read of pos 53");

    wait_ref(frame, 3600);
    search_command(frame + 2);
    cfg_check(ADDR_EVENTS, 8'h01);
    cfg_write(ADDR_EVENTS, 8'h01);
    cfg_check(ADDR_STATUS, 8'h00, 8'h80);
    cfg_drain();
    check_searching(frame + 1);
    wait_frame_start(frame + 2);

    wait_ref(frame + 2, 1000);
    fork
      lane_reset(1, 1000.0);
      lane_reset(2, 1000.0);
    join
    cfg_check(ADDR_LANE_DROP, 8'h06);
    cfg_write(ADDR_LANE_DROP, 8'h06);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_drain();

    // The read of pos 53 starts at edge first + P - 1 and the idle cycle, in which both lanes join, at
    // edge first + P. A data byte that moves at that edge writes LANE_EN in the idle cycle.
    cfg_write_at(ADDR_LANE_EN, 8'h0D, first + P);
    wait_ref(frame + 3, 300);
    cfg_check(ADDR_LANE_DROP, 8'h02);
    cfg_check(ADDR_LANE_FLOW, 8'h00);
    cfg_check(ADDR_EVENTS, 8'h00);
    cfg_check(ADDR_STATUS, 8'h80 | (ref_lane << 4) | 8'h0D);
    cfg_check(ADDR_ACTIVE, 8'h09);
    cfg_check(ADDR_HEADER, frame_header(frame + 3));
    cfg_write(ADDR_LANE_DROP, 8'h02);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_drain();
    decode_alone(2, frame + 3, 8'h09);
  endtask

  // Lane 2 is reset in the given frame, waits at the next marker and joins in the cycle after the
  // common read of pos 53, which has a common read of its own. It reads from pos 54 on, which the
  // header of frame + 2 shows with lane 2 alone, and every lane is active again from frame + 4.
  task automatic ordinary_ahead_join(int frame);
    report_mask = -1;
    wait_ref(frame, 1000);
    if (idle_after_pilot(frame + 1))
      fail($sformatf("bench fault: the cycle after the read of pos 53 of frame %0d has no common read", frame + 1));
    lane_reset(2, 1000.0);
    cfg_check(ADDR_LANE_DROP, 8'h04);
    cfg_write(ADDR_LANE_DROP, 8'h04);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_drain();
    decode_alone(2, frame + 1, 8'h0B);

    wait_ref(frame + 3, 2500);
    cfg_check(ADDR_STATUS, 8'h80 | (ref_lane << 4) | 8'h0F);
    cfg_check(ADDR_ACTIVE, 8'h04);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_drain();
    report_mask = 4'hF;
    check_status_clean(frame + 4);
  endtask

  // Lane 2 leads the reference lane by 5 words, so its rejoin waits inside the join window. The search
  // command ahead of the stream comes before any release, so a single marker releases the block at
  // frame 0 and the output is that of the clean start in the case file.
  // Lanes 0 and 1 are reset together at pos 200 to 1000 of the given frame, lanes 2 and 3 with them
  // until pos 1000 of the next frame, which starts a bridge. Lanes 0 and 1 leave reset 300 to 600
  // words before the next marker, where the reference lane ends the bridge. Lane 1 leads it by 12
  // words and holds 27 or less at the release, so it is held and active from it, and it must never
  // be active out of step: while it is active its SNR figure is measured, and no LANE_DROP bit is
  // set after the release.
  task automatic leading_lane_bridge(int frame);
    automatic int pos = $urandom_range(200, 1000);
    automatic int first = word_index(0, frame, pos);
    automatic int last = word_index(0, frame + 1, 53) - $urandom_range(300, 600);
    logic [7:0] status;
    logic [7:0] active;
    logic [7:0] snr;
    for (int k = 2; k < 4; k++) begin
      automatic int lane = k;
      fork
        lane_outage(lane, word_index(lane, frame, pos), word_index(lane, frame + 1, 1000));
      join_none
    end
    fork
      begin
        while (captured[0] < first) wait_lane_edge(0);
        #(random_real(1.0, 4.0));
        lane_rst_n[1:0] = 2'b00;
        while (captured[0] <= last) wait_lane_edge(0);
        #(0.5);
        lane_rst_n[1:0] = 2'b11;
        $display("%0.3f ns [%s] lanes 0 and 1 reset from pos %0d of frame %0d to %0d words before the marker",
                 $realtime, test_name, pos, frame, word_index(0, frame + 1, 53) - last);
      end
    join_none
    bridge_entry(frame, pos, pos + 1000);

    // The reference lane releases the bridge at the next marker with at most 27 words, so the
    // catch-up of at most 13 words is over, and STATUS bit 6 clear, when its pins show pos 54 + 27 + 32.
    wait_ref(frame + 1, 54 + R + 32);
    bridge_on = 0;
    release_frame = frame + 1;
    last_report_frame = -1;
    wait_ref(frame + 1, 54 + 27 + 32);
    cfg_read(ADDR_STATUS, status);
    if (status[7:4] != (4'h8 | ref_lane) || !status[0])
      fail($sformatf("frame %0d: STATUS 0x%02h after the bridge's release", frame + 1, status));
    cfg_check(ADDR_EVENTS, 8'h00);
    cfg_drain();

    for (int f = frame + 1; f <= frame + 4; f++) begin
      wait_ref(f, 2500);
      cfg_read(ADDR_ACTIVE, active);
      cfg_read(ADDR_SNR1, snr);
      $display("%0.3f ns [%s] frame %0d after the bridge: ACTIVE 0x%02h, SNR1 0x%02h", $realtime, test_name, f,
               active, snr);
      if (active[1:0] != 2'b11)
        fail($sformatf("frame %0d: ACTIVE 0x%02h without the reference lane and lane 1, which the release holds", f,
                       active));
      if (f >= frame + 3 && active != 8'h0F)
        fail($sformatf("frame %0d: ACTIVE 0x%02h, every lane must be active two frames after the bridge", f, active));
      if (active[1] && f >= frame + 2 && snr == 0)
        fail($sformatf("frame %0d: lane 1 active with SNR1 0, out of step", f));
      check_weights(active);
      cfg_check(ADDR_LANE_DROP, 8'h00);
      cfg_check(ADDR_LANE_FLOW, 8'h00);
      cfg_check(ADDR_EVENTS, 8'h00);
      cfg_drain();
    end
    wait_ref(frame + 5, 150);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_drain();
  endtask

  // The lanes of mask return from a fade bridge, and lane, the lowest of them, takes over as the
  // reference lane. The checks hold from the bridge's release at pos 54 of frame.
  task automatic check_bridge_release(int frame, int lane, int mask);
    wait_ref(frame, 54 + 27 + 32);
    bridge_on = 0;
    release_frame = frame;
    last_report_frame = -1;
    wait_ref(frame, 600);
    cfg_check(ADDR_STATUS, 8'h80 | (lane << 4) | mask);
    cfg_check(ADDR_ACTIVE, mask);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_check(ADDR_LANE_FLOW, 8'h00);
    cfg_check(ADDR_EVENTS, 8'h04);
    cfg_write(ADDR_EVENTS, 8'h04);
    cfg_check(ADDR_EVENTS, 8'h00);
    cfg_drain();
    report_ref = lane;
    report_mask = mask;
    snr_free = 0;
  endtask

  // the same, with the new reference lane's pins timing the output from the next frame start
  task automatic check_bridge_return(int frame, int lane, int mask);
    int cycles;
    check_bridge_release(frame, lane, mask);
    wait_frame_start(frame + 1);
    cycles = frame_cycles(frame_header(frame));
    $display("%0.3f ns [%s] frame %0d released by lane %0d: %0d of %0d valid cycles with LLRs", $realtime,
             test_name, frame, lane, llr_cycles[frame], cycles);
    // a bridged frame carries LLRs of 0 throughout, and a returning lane starts at the default weight
    if (4 * llr_cycles[frame] < cycles)
      fail($sformatf("frame %0d: %0d of %0d valid cycles with LLRs, the returning lanes do not carry it", frame,
                     llr_cycles[frame], cycles));
    check_status_clean(frame + 1, mask, 2500, mask);
  endtask

  // The lanes of mask are reset just after pos 63 of frame, on the reference lane's pins, so that
  // the bridge runs as long as one can, through two frames to pos 54 of the third.
  task automatic bridge_start(int frame, int mask);
    wait_ref(frame, 100);
    wait_lane_edge(ref_lane);
    #(random_real(1.0, 4.0));
    for (int k = 0; k < 4; k++) if (mask[k]) lane_rst_n[k] = 1'b0;
    bridge_on = 1;
    report_mask = -1;
    report_ref = -1;
    // the report for this frame may come before or after the drop
    snr_free = mask;
    kept_header[frame + 1] = frame_header(frame);
    kept_header[frame + 2] = frame_header(frame);
    erased_first = frame + 1;
    erased_last = frame + 2;
    wait_ref(frame, 2100);
    check_bridge(frame, mask);
  endtask

  // Lanes 1 and 2 are reset after the checks of the given frame, which starts a bridge, and lane 0
  // returns and takes the reference back at the next marker. Lane 2 then leaves reset and is held
  // on the marker of frame + 2, where it waits to join 12.9 words ahead of lane 0's pacing. Lane 0
  // is reset just after its write of pos 66 there, so that its drop comes with the common read of
  // pos 53 and the bridge reaches its stop, with none of its head start gained, in the cycle in
  // which lane 2 would have joined. The reference must move onto lane 2 in the cycle of the release.
  task automatic late_bridge(int frame);
    automatic int word_66 = word_index(0, frame + 2, 66);
    real write_66;
    real ahead;
    wait_ref(frame, 2600);
    wait_lane_edge(ref_lane);
    #(random_real(1.0, 4.0));
    lane_rst_n[2:1] = 2'b00;
    bridge_on = 1;
    report_mask = -1;
    report_ref = -1;
    snr_free = 8'h06;
    wait_ref(frame, 3000);
    check_bridge(frame, 8'h06);

    // Lanes 0 and 2 come back with their clocks moved together, so that lane 0 writes pos 66 of
    // frame + 2 0.65 of a core period ahead of a core edge. Lane 2 then holds 27 words at the stop
    // and writes its 28th in the next cycle, as it does at about three phases in four.
    write_66 = write_time(0, word_66);
    relock_step(0, edge_time(first_edge_after(write_66)) - 0.65 * core_period - write_66);
    relock_lead(2, 0, 12.9);
    wait_lane_edge(0);
    #(0.5);
    lane_rst_n[0] = 1'b1;
    ref_lane = 0;
    write_66 = write_time(0, word_66);
    ahead = edge_time(first_edge_after(write_66)) - write_66;
    $display("%0.3f ns [%s] lane 0 writes pos 66 of frame %0d %0.3f ns ahead of edge %0d", $realtime, test_name,
             frame + 2, ahead, first_edge_after(write_66));
    if (ahead < 0.6 * core_period || ahead > 0.7 * core_period)
      fail("bench fault: lane 0's write of pos 66 is not 0.65 of a core period ahead of a core edge");
    check_bridge_release(frame + 1, 0, 8'h01);

    wait_ref(frame + 1, 1000);
    wait_lane_edge(2);
    #(0.5);
    lane_rst_n[2] = 1'b1;
    while (captured[0] <= word_66 + 1) wait_lane_edge(0);
    #(random_real(1.0, 4.0));
    lane_rst_n[0] = 1'b0;
    bridge_on = 1;
    report_mask = -1;
    report_ref = -1;
    snr_free = 8'h01;
    ref_lane = 2;
    $display("%0.3f ns [%s] lane 0 reset after its write of pos 66 of frame %0d", $realtime, test_name, frame + 2);

    // the drop and the bridge's start are cleared once lane 2 has released it
    wait_ref(frame + 2, 54 + 27 + 32);
    cfg_check(ADDR_LANE_DROP, 8'h01);
    cfg_check(ADDR_EVENTS, 8'h0C);
    cfg_write(ADDR_LANE_DROP, 8'h01);
    cfg_write(ADDR_EVENTS, 8'h08);
    cfg_drain();
    check_bridge_return(frame + 2, 2, 8'h04);
  endtask

  // Lanes 0 to 2 are aligned, and lane 1 leads lane 0 by 3 words. Lane 2 comes back from the first
  // bridge's reset 12 words and 0.9 of a word of clock phase ahead of lane 0, the most that the
  // deskew takes. In that bridge lane 2 returns alone, ahead of the paced read before the bridge by
  // all of that lead, and releases the bridge at its first whole marker. In the second lane 0
  // returns alone, lagging that pacing by as much. In the third lanes 1 and 2 return, lane 1 takes
  // over, and lane 2 leads it by 9 words. The last two are those of late_bridge.
  task automatic bridge_returns(int frame);
    bridge_start(frame, 8'h07);
    relock_lead(2, 0, 12.9);
    wait_word(2, word_index(2, frame + 2, 1837));
    #(0.5);
    lane_rst_n[2] = 1'b1;
    ref_lane = 2;
    check_bridge_return(frame + 3, 2, 8'h04);

    bridge_start(frame + 5, 8'h04);
    wait_word(2, word_index(2, frame + 7, 1837));
    #(0.5);
    lane_rst_n[0] = 1'b1;
    ref_lane = 0;
    check_bridge_return(frame + 8, 0, 8'h01);

    bridge_start(frame + 10, 8'h01);
    wait_word(2, word_index(2, frame + 12, 1837));
    #(0.5);
    lane_rst_n[2:1] = 2'b11;
    ref_lane = 1;
    check_bridge_return(frame + 13, 1, 8'h06);
    late_bridge(frame + 14);
  endtask

  // Lane k's clock moves by step while the lane is in reset, in quarters, each just after a rising
  // edge, so that the clock has no glitch.
  task automatic relock_step(int k, real step);
    repeat (4) begin
      wait_lane_edge(k);
      #(0.1);
      lane_phase[k] += step / 4.0;
    end
    repeat (2) wait_lane_edge(k);
  endtask

  // lane k, in reset, comes back leading lane base by the given words
  task automatic relock_lead(int k, int base, real words);
    automatic int g = ((captured[k] < captured[base]) ? captured[k] : captured[base]) - 1;
    real lead;
    lead = (skew[base] - skew[k]) * lane_period + capture_time[base][g] - capture_time[k][g];
    relock_step(k, lead - words * lane_period);
    g = ((captured[k] < captured[base]) ? captured[k] : captured[base]) - 1;
    lead = (skew[base] - skew[k]) * lane_period + capture_time[base][g] - capture_time[k][g];
    $display("%0.3f ns [%s] lane %0d leads lane %0d by %0.2f words", $realtime, test_name, k, base, lead / lane_period);
    if (lead < (words - 0.05) * lane_period || lead > (words + 0.05) * lane_period)
      fail($sformatf("bench fault: lane %0d does not lead lane %0d by %0.1f words", k, base, words));
  endtask

  task automatic run_lane_reset();
    logic [7:0] value;
    cfg_write(ADDR_REF_LANE, ref_lane);
    cfg_write(ADDR_CTRL, 8'h03);
    cfg_check(ADDR_CTRL, 8'h02);
    cfg_check(ADDR_EVENTS, 8'h01, 8'h01);
    cfg_write(ADDR_EVENTS, 8'h01);
    cfg_check(ADDR_EVENTS, 8'h00);
    cfg_drain();
    report_ref = ref_lane;
    compare_enabled = 1;
    start_stream();
    check_release_status();
    wait_frame_start(0);
    report_mask = 4'hF;
    check_status_clean(2);
    lane_rejoin(2, 3);

    // the reference lane is reset just ahead of the frame start of frame 6, so that frame's latency is paced
    // by lane 1, which leads it by 12 words, until the reference lane rejoins at the marker of frame 7
    wait_ref(6, 150);
    report_mask = -1;
    report_ref = -1;
    pace_lane = 1;
    lane_reset(ref_lane, random_real(1000.0, 3000.0));
    wait_frame_start(6);
    wait_ref(6, 2500);
    cfg_check(ADDR_ACTIVE, 8'h0F & ~(1 << ref_lane));
    cfg_check(ADDR_STATUS, 8'h80 | (8'h0F & ~(1 << ref_lane)), 8'h8F);
    cfg_check(ADDR_LANE_DROP, 1 << ref_lane);
    cfg_check(ADDR_LANE_FLOW, 8'h00);
    cfg_check(ADDR_EVENTS, 8'h00);
    cfg_write(ADDR_LANE_DROP, 1 << ref_lane);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_drain();

    wait_ref(7, 54 + R + 32);
    pace_lane = -1;
    wait_ref(7, 2500);
    cfg_check(ADDR_STATUS, 8'h80 | (ref_lane << 4) | 8'h0F);
    cfg_check(ADDR_ACTIVE, 8'h0F & ~(1 << ref_lane));
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_drain();
    report_ref = ref_lane;

    wait_ref(8, 2500);
    cfg_check(ADDR_STATUS, 8'h80 | (ref_lane << 4) | 8'h0F);
    cfg_check(ADDR_ACTIVE, 8'h0F);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_check(ADDR_LANE_FLOW, 8'h00);
    cfg_check(ADDR_EVENTS, 8'h00);
    cfg_drain();
    report_mask = 4'hF;
    wait_frame_start(9);
    cfg_read(ADDR_ACTIVE, value);
    if (value != 8'h0F) fail($sformatf("ACTIVE 0x%02h at frame 9", value));

    // Lane 1 leads the reference lane by 12 words, so after its reset it waits 12 common reads
    // inside the join window, which takes in cycles without a common read, and joins with no
    // drop recorded.
    lane_rejoin(1, 9);
    held_lane_reset(1, 11);
    fold_stream = 1;
    flapping_bridge(15);
    disable_at_idle_join(21);
    ordinary_ahead_join(26);
    report_mask = -1;
    lane_reset_pulse(31);
    for (int f = 33; f <= 37; f += 2) lane_reset_at_marker(f);
    wait_ref(39, 20);
    cfg_check(ADDR_ACTIVE, 8'h0F);
    cfg_drain();
    for (int f = 40; f <= 50; f += 5) leading_lane_bridge(f);
  endtask

  // lane 1 dropped by its reset in the given frame, not active in the next one
  task automatic check_lane_1_out(int frame);
    wait_ref(frame, 2500);
    cfg_check(ADDR_ACTIVE, 8'h0D);
    cfg_check(ADDR_LANE_DROP, 8'h02);
    cfg_check(ADDR_LANE_FLOW, 8'h00);
    cfg_write(ADDR_LANE_DROP, 8'h02);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_drain();

    wait_ref(frame + 1, 2500);
    cfg_check(ADDR_STATUS, 8'h80 | (ref_lane << 4) | 8'h0F);
    cfg_check(ADDR_ACTIVE, 8'h0D);
    check_weights(8'h0D);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_check(ADDR_LANE_FLOW, 8'h00);
    cfg_drain();
  endtask

  // A reset of 100 ps on lane 1 while its pins show pos 17 of the given frame. The reset empties the
  // lane's marker window, so the marker of that frame is not whole and the lane is active from
  // frame + 2.
  task automatic lane_reset_pulse(int frame);
    automatic int word = word_index(1, frame, 17);
    wait_word(1, word - 4);
    while (pin_word[1] < word) #(0.5);
    #(random_real(1.0, 4.0));
    lane_rst_n[1] = 1'b0;
    #(0.1);
    lane_rst_n[1] = 1'b1;
    $display("%0.3f ns [%s] lane 1 reset for 100 ps with pos 17 of frame %0d on its pins", $realtime, test_name, frame);
    check_lane_1_out(frame);
  endtask

  // Lane 1 is reset for 20 to 200 core cycles at the common read of pos 45 to 55 of the given frame.
  // Its marker window starts empty, so it judges no window before the marker of frame + 1, and it is
  // never out of the join window.
  task automatic lane_reset_at_marker(int frame);
    automatic int pos = $urandom_range(45, 55);
    automatic int cycles = $urandom_range(20, 200);
    wait_ref(frame, 20);
    cfg_check(ADDR_ACTIVE, 8'h0F);
    cfg_drain();
    wait_ref(frame, pos + R - 1);
    wait_edges(P);
    $display("%0.3f ns [%s] lane 1 reset for %0d core cycles from the common read of pos %0d of frame %0d",
             $realtime, test_name, cycles, pos, frame);
    // near pos 53 the lane may complete its pilot before its drop, so this frame's report may give
    // it an SNR figure while its status shows it inactive
    snr_free = 4'h2;
    lane_reset(1, cycles * core_period);
    check_lane_1_out(frame);
    snr_free = 0;
  endtask

  // Every lane is reset from pos 1000 of the given frame, lanes 1 to 3 past the end of the bridge and
  // the reference lane for 2,000 words. The reference lane then releases the bridge at the marker of
  // each of the next three frames and is reset again from its pos 73, so that it drops before the
  // common read of pos 63. None of the three frames has a decoded header, and the full search after
  // the third one's pos 63 ends the bridge. The lanes release two markers later.
  task automatic flapping_bridge(int frame);
    automatic int first = word_index(ref_lane, frame, 1000);
    check_status_clean(frame - 1);
    for (int k = 0; k < 4; k++) begin
      automatic int lane = k;
      automatic int from = word_index(k, frame, 1000);
      if (lane != ref_lane) fork
        lane_outage(lane, from, from + 3 * FRAME_WORDS - 1);
      join_none
    end
    fork
      begin
        lane_outage(ref_lane, first, first + 1999);
        for (int f = frame + 1; f <= frame + 3; f++) begin
          first = word_index(ref_lane, f, 73);
          lane_outage(ref_lane, first, first + 499);
        end
      end
    join_none
    bridge_entry(frame, 1000, 2000, 3, 2);

    // each release by the reference lane ends in a new bridge with its own drop
    for (int f = frame + 1; f <= frame + 2; f++) begin
      wait_ref(f, 2500);
      check_bridge(f, 8'h01);
    end

    wait_ref(frame + 3, 63 + R + 32);
    wait_edges(LATENCY_BOUND);
    begin_restart(frame + 5);
    bridge_on = 0;
    release_frame = frame + 5;
    last_report_frame = -1;
    wait_ref(frame + 3, 2500);
    cfg_check(ADDR_STATUS, 8'h00);
    cfg_check(ADDR_ACTIVE, 8'h00);
    cfg_check(ADDR_LANE_DROP, 8'h01);
    cfg_check(ADDR_LANE_FLOW, 8'h00);
    cfg_check(ADDR_EVENTS, 8'h09);
    cfg_write(ADDR_LANE_DROP, 8'h01);
    cfg_write(ADDR_EVENTS, 8'h09);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_check(ADDR_EVENTS, 8'h00);
    cfg_drain();
    check_searching(frame + 4);
    check_status_clean(frame + 5, held_mask());
    wait_frame_start(frame + 5);
    report_mask = 4'hF;
    wait_frame_start(frame + 6);
  endtask

  task automatic run_core_reset_access();
    compare_enabled = 1;
    start_stream();
    check_release_status();
    wait_frame_start(0);
    report_mask = 4'hF;
    wait_frame_start(2);
    wait_ref(2, 1500);
    report_mask = -1;
    core_reset(30);

    // DEPTH_M first, so that its read-back proves the first byte after reset
    cfg_write(ADDR_DEPTH_M, case_m);
    cfg_check(ADDR_LLR_SHIFT, 10);
    cfg_check(ADDR_DEPTH_M, case_m);
    configure(case_m);
    core_release();
    check_configuration(case_m);
    cfg_drain();
    expected_first = 3;
    release_frame = 3;
    check_status_clean(3, held_mask());
    wait_frame_start(3);
    report_mask = 4'hF;
    check_status_clean(4);
    wait_frame_start(5);
    core_reset_in_bridge(5);
    fold_stream = 1;
    fade_without_resets(8);
    report_mask = 4'hF;
    report_lost_reset();
    leading_lane_search(24, 45);
    leading_lane_search(30, 4090);
  endtask

  // Lane 1 leads the reference lane by 12 words, the most that the deskew covers. A search command
  // at the common read of pos of the frame leaves it with a backlog of about 26 words to read out,
  // near the marker of the reference lane (pos 45) or of its own (pos 4090). The first marker after
  // the command arms the lanes and the next one releases. No lane may be active out of step: each is
  // held at the release and measures its pilot, or searches again and joins at a later marker, and
  // none sets a LANE_DROP or LANE_FLOW bit. Lanes 1 and 3, which lead by 8 words or more, may miss
  // the first marker while they read out their backlog.
  task automatic leading_lane_search(int frame, int pos);
    automatic int armed = (pos < 53) ? frame : frame + 1;
    logic [7:0] active;
    wait_ref(frame, pos + R - 1);
    report_mask = -1;
    search_command(armed + 1);
    $display("%0.3f ns [%s] search command at the common read of pos %0d of frame %0d", $realtime, test_name,
             pos, frame);
    cfg_check(ADDR_EVENTS, 8'h01);
    cfg_write(ADDR_EVENTS, 8'h01);
    cfg_drain();
    check_searching(armed);
    wait_frame_start(armed + 1);
    for (int f = armed + 1; f <= armed + 3; f++) begin
      wait_ref(f, 2500);
      cfg_read(ADDR_ACTIVE, active);
      $display("%0.3f ns [%s] frame %0d after the search: ACTIVE 0x%02h", $realtime, test_name, f, active);
      if (!active[ref_lane]) fail($sformatf("frame %0d: ACTIVE 0x%02h without the reference lane", f, active));
      check_weights(active);
      cfg_check(ADDR_LANE_DROP, 8'h00);
      cfg_check(ADDR_LANE_FLOW, 8'h00);
      cfg_drain();
    end
    if (active != 8'h0F) fail($sformatf("ACTIVE 0x%02h in frame %0d, two frames after the release", active, armed + 3));
    report_mask = 4'hF;
  endtask

  // Every lane is reset from pos 1000 of the given frame for 1,500 words, and a core reset at pos 2000
  // ends the bridge and its release. The block searches from the start, and the lanes release it at
  // the next marker.
  task automatic core_reset_in_bridge(int frame);
    fade_into_bridge(frame, 1500, 1400);
    wait_ref(frame, 2000);
    core_reset(30);
    bridge_on = 0;
    cfg_check(ADDR_STATUS, 8'h00);
    cfg_check(ADDR_EVENTS, 8'h00);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    configure(case_m);
    core_release();
    check_configuration(case_m);
    cfg_drain();
    expected_first = frame + 1;
    release_frame = frame + 1;
    check_status_clean(frame + 1, held_mask());
    wait_frame_start(frame + 1);
    report_mask = 4'hF;
    check_status_clean(frame + 2);
  endtask

  // Every aperture is dark from pos 4000 of frame - 1 to pos 1000 of frame + 3 while the lanes stay
  // out of reset. The lanes stay aligned through three missed markers, and the fourth miss of the
  // combined marker starts a full search at pos 53 of frame + 3, ahead of the lanes' own drops at
  // pos 64, so no bridge follows and no LANE_DROP bit is set. The lanes match again in frame + 4 and
  // release in frame + 5.
  task automatic fade_without_resets(int frame);
    logic [7:0] status;
    logic [7:0] active;
    logic [7:0] drop;
    logic [7:0] flow;
    logic [7:0] events;
    logic [7:0] header;
    for (int k = 0; k < 4; k++) begin
      dark_first[k] = word_index(k, frame - 1, 4000);
      dark_last[k] = word_index(k, frame + 3, 1000);
    end

    // dark frames decode header 0 and measure no pilot
    for (int f = frame; f <= frame + 2; f++) kept_header[f] = 0;
    wait_ref(frame - 1, 4000);
    report_mask = -1;
    snr_floor = 0;
    check_status_clean(frame + 2);

    // the read of pos 53 and the outputs before it fall in the gap of the overhead words
    wait_ref(frame + 3, 53 + R - 1);
    begin_restart(frame + 5);
    wait_ref(frame + 3, 2500);
    read_status(status, active, drop, flow, events, header);
    $display("%0.3f ns [%s] frame %0d after four dark markers: status 0x%02h active 0x%02h lane_drop 0x%02h lane_flow 0x%02h events 0x%02h",
             $realtime, test_name, frame + 3, status, active, drop, flow, events);
    if (status != (ref_lane << 4)) fail($sformatf("frame %0d: STATUS 0x%02h after the combined marker's full search", frame + 3, status));
    if (active != 0) fail($sformatf("frame %0d: ACTIVE 0x%02h after a full search", frame + 3, active));
    if (drop != 0) fail($sformatf("frame %0d: LANE_DROP 0x%02h, the lanes dropped ahead of the full search", frame + 3, drop));
    if (flow != 0) fail($sformatf("frame %0d: LANE_FLOW 0x%02h", frame + 3, flow));
    if (events != 8'h01) fail($sformatf("frame %0d: EVENTS 0x%02h, expected the full search bit alone", frame + 3, events));
    cfg_write(ADDR_EVENTS, events);
    cfg_check(ADDR_EVENTS, 8'h00);
    cfg_drain();
    release_frame = frame + 5;
    last_report_frame = -1;
    snr_floor = 1;
    check_searching(frame + 4);

    // the held lanes start again at the default weight, and the release frame's header is decoded
    wait_ref(frame + 5, 120);
    cfg_check(ADDR_HEADER, frame_header(frame + 5));
    for (int k = 0; k < 4; k++) if (held_mask() & (1 << k)) cfg_check(ADDR_WEIGHT0 + k, default_weight);
    cfg_drain();
    check_status_clean(frame + 5, held_mask());
    wait_frame_start(frame + 5);
  endtask

  task automatic run_mid_writes();
    int arm;
    compare_enabled = 1;
    start_stream();
    check_release_status();
    wait_frame_start(0);
    report_mask = 4'hF;
    wait_frame_start(2);

    // M from 1 to 2, effective at the payload start of frame 3
    wait_ref(2, 2000);
    compare_on = 0;
    cfg_write(ADDR_DEPTH_M, 2);
    cfg_check(ADDR_DEPTH_M, 2);
    cfg_drain();
    wait_ref(3, 32 + R - 1);
    wait_edges(k_min);
    d_cycles = deinterleaver_delay(2);
    begin_restart(3);
    wait_frame_start(3);
    wait_frame_start(4);

    // a write of 0 is clamped to 1
    wait_ref(4, 2000);
    cfg_write(ADDR_DEPTH_M, 0);
    cfg_check(ADDR_DEPTH_M, 1);
    cfg_drain();
    wait_ref(5, 32 + R - 1);
    wait_edges(k_min);
    d_cycles = deinterleaver_delay(1);
    begin_restart(5);
    wait_frame_start(5);

    // the reference lane disabled, while pacing stays on its write pointer
    wait_ref(5, 1500);
    report_mask = -1;
    report_ref = -1;
    cfg_write(ADDR_LANE_EN, 8'h0E);
    cfg_check(ADDR_LANE_EN, 8'h0E);
    cfg_drain();
    wait_ref(5, 2500);
    cfg_check(ADDR_LANE_DROP, 8'h01);
    cfg_check(ADDR_ACTIVE, 8'h0E);
    check_weights(8'h0E);
    cfg_check(ADDR_STATUS, 8'h8E, 8'h8F);
    cfg_write(ADDR_LANE_DROP, 8'h01);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_drain();
    wait_frame_start(6);

    wait_ref(6, 1500);
    cfg_write(ADDR_LANE_EN, 8'h0F);
    cfg_drain();
    wait_ref(7, 2500);
    cfg_check(ADDR_STATUS, 8'h8F, 8'h8F);
    cfg_check(ADDR_ACTIVE, 8'h0E);
    cfg_drain();
    wait_ref(8, 2500);
    cfg_check(ADDR_STATUS, 8'h80 | (ref_lane << 4) | 8'h0F);
    cfg_check(ADDR_ACTIVE, 8'h0F);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_check(ADDR_EVENTS, 8'h00);
    cfg_drain();
    report_mask = 4'hF;
    report_ref = ref_lane;
    wait_frame_start(9);

    // A full search onto reference lane 2. Lane 1 leads it by 7 words, lane 3 by 3 and lane 0 lags it by
    // 5, so lane 0 may be held at the release or join after it. The release comes at the second marker. Lane 3 is reset from the capture of lane
    // 2's pos 61, after its own marker and before the release, so it is not aligned by the release and
    // rejoins at the next marker with no drop recorded.
    fold_stream = 1;
    wait_ref(9, 1500);
    report_mask = -1;
    report_ref = -1;
    cfg_write(ADDR_REF_LANE, 2);
    search_command(11);
    ref_lane = 2;
    cfg_check(ADDR_EVENTS, 8'h01);
    cfg_write(ADDR_EVENTS, 8'h01);
    cfg_check(ADDR_STATUS, 8'h00, 8'h80);
    cfg_drain();
    check_searching(10);
    wait_ref(11, 61);
    lane_reset(3, random_real(1100.0, 2000.0));
    wait_frame_start(11);

    wait_ref(11, 2500);
    cfg_check(ADDR_STATUS, 8'hA7);
    cfg_check(ADDR_ACTIVE, 8'h06, 8'h0E);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_check(ADDR_LANE_FLOW, 8'h00);
    cfg_check(ADDR_EVENTS, 8'h00);
    cfg_drain();
    report_ref = 2;
    wait_ref(12, 2500);
    cfg_check(ADDR_STATUS, 8'hAF);
    cfg_check(ADDR_ACTIVE, 8'h07);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_drain();
    wait_ref(13, 2500);
    cfg_check(ADDR_STATUS, 8'hAF);
    cfg_check(ADDR_ACTIVE, 8'h0F);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_check(ADDR_LANE_FLOW, 8'h00);
    cfg_check(ADDR_EVENTS, 8'h00);
    cfg_drain();
    report_mask = 4'hF;
    wait_frame_start(13);
    depth_write_in_bridge(14);
    search_in_bridge(18);
    two_lane_reports(22);
    false_window_search(28);
  endtask

  // Every lane carries a window of 54 payload words that matches 56 pattern symbols, ending at pos 1222
  // of the given frame, and a search command lands about 300 words ahead of it. A single match after
  // a full search only arms a lane, so the window releases nothing, and neither does the marker of
  // frame + 1, 4096 judged words after no match. The lanes release at the marker of frame + 2 with
  // the timing of any release.
  task automatic false_window_search(int frame);
    automatic int hits = 0;
    for (int i = 0; i < 108; i++) if ((i * 41) % 108 >= 52) hits++;
    false_frame = frame;
    false_pos = 1222;
    wait_ref(frame, 870 + R - 1);
    report_mask = -1;
    search_command(frame + 2);
    $display("%0.3f ns [%s] search command at pos %0d of frame %0d, a window of %0d pattern symbols ends at pos %0d",
             $realtime, test_name, captured[ref_lane] - 1 - word_index(ref_lane, frame, 0), frame, hits, false_pos);
    cfg_check(ADDR_EVENTS, 8'h01);
    cfg_write(ADDR_EVENTS, 8'h01);
    cfg_drain();
    check_searching(frame);
    check_searching(frame + 1);
    check_status_clean(frame + 2, held_mask());
    wait_frame_start(frame + 2);
    report_mask = 4'hF;
    check_status_clean(frame + 3);
  endtask

  // With lanes 0 and 1 alone the SNR divider finishes before the header is decided at pos 63, and
  // each report must still carry its own frame's header, so three reports in a row are found by
  // their headers as frames + 1 to + 3. Lanes 2 and 3 rejoin at the marker of frame + 4.
  task automatic two_lane_reports(int frame);
    wait_ref(frame, 1000);
    report_mask = -1;
    cfg_write(ADDR_LANE_EN, 8'h03);
    cfg_check(ADDR_LANE_EN, 8'h03);
    cfg_drain();
    wait_ref(frame, 2500);
    cfg_check(ADDR_ACTIVE, 8'h03);
    check_weights(8'h03);
    cfg_check(ADDR_LANE_DROP, 8'h0C);
    cfg_write(ADDR_LANE_DROP, 8'h0C);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_drain();
    report_mask = 4'h3;
    for (int f = frame + 1; f <= frame + 3; f++) begin
      wait_ref(f, 2500);
      cfg_check(ADDR_STATUS, 8'h80 | (ref_lane << 4) | 8'h03);
      cfg_check(ADDR_ACTIVE, 8'h03);
      cfg_check(ADDR_LANE_DROP, 8'h00);
      cfg_check(ADDR_HEADER, frame_header(f));
      check_weights(8'h03);
      cfg_drain();
    end
    cfg_write(ADDR_LANE_EN, 8'h0F);
    cfg_drain();
    wait_ref(frame + 4, 2500);
    report_mask = -1;
    for (int f = frame + 1; f <= frame + 3; f++) check_lost(f, 0);
    check_status_clean(frame + 5);
  endtask

  // Every lane is reset from pos 1000 of the given frame for 5,000 words, and M is written to 2 in
  // the bridge. The deinterleaver restarts at the bridged read of the next payload start, and that
  // frame, which has no lane at its pos 63, is delivered with the new M, the last decided header and
  // LLRs of 0. The lanes release the bridge at the marker after it. The reference lane 2 stays, and
  // lane 0, 5 words behind it, is held at that release or joins just after it.
  task automatic depth_write_in_bridge(int frame);
    fade_into_bridge(frame, 5000, 1400, 1, 1, 1);
    wait_ref(frame, 2000);
    cfg_write(ADDR_DEPTH_M, 2);
    cfg_check(ADDR_DEPTH_M, 2);
    cfg_drain();

    wait_ref(frame + 1, 32 + R - 1);
    wait_edges(k_min);
    d_cycles = deinterleaver_delay(2);
    begin_restart(frame + 1);
    wait_frame_start(frame + 1);

    wait_ref(frame + 2, 54 + R + 32);
    bridge_on = 0;
    release_frame = frame + 2;
    last_report_frame = -1;
    wait_frame_start(frame + 2);
    wait_ref(frame + 2, 2500);
    cfg_check(ADDR_STATUS, 8'hAF);
    cfg_check(ADDR_ACTIVE, 8'h0E, 8'h0E);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_check(ADDR_LANE_FLOW, 8'h00);
    cfg_check(ADDR_EVENTS, 8'h00);
    cfg_check(ADDR_DEPTH_M, 2);
    cfg_drain();
    report_ref = ref_lane;
    check_status_clean(frame + 3);
    report_mask = 4'hF;
  endtask

  // Every lane is reset from pos 1000 of the given frame for 2,000 words, and a search command onto
  // lane 0 in the bridge ends it and its release. The lanes release again at the second marker after it.
  task automatic search_in_bridge(int frame);
    fade_into_bridge(frame, 2000, 1400, 0, 0, 1);
    wait_ref(frame, 2000);
    cfg_write(ADDR_REF_LANE, 0);
    search_command(frame + 2);
    bridge_on = 0;
    ref_lane = 0;
    cfg_check(ADDR_STATUS, 8'h00);
    cfg_check(ADDR_ACTIVE, 8'h00);
    cfg_check(ADDR_EVENTS, 8'h01);
    cfg_write(ADDR_EVENTS, 8'h01);
    cfg_check(ADDR_EVENTS, 8'h00);
    cfg_drain();
    report_ref = ref_lane;
    check_searching(frame + 1);
    check_status_clean(frame + 2, held_mask());
    wait_frame_start(frame + 2);
    report_mask = 4'hF;
    check_status_clean(frame + 3);
  endtask

  task automatic run_cfg_backpressure();
    logic [7:0] value;
    int stall;
    int addr;
    compare_enabled = 1;
    report_window = 8;
    start_stream();
    check_release_status();
    wait_frame_start(0);
    report_mask = 4'hF;

    // a write and a read of one register in successive packets, and a dropped junk byte
    cfg_write(ADDR_REF_LANE, 2);
    cfg_check(ADDR_REF_LANE, 2);
    cfg_junk(8'hC4);
    cfg_junk(8'h00);
    cfg_check(ADDR_ID, 8'h4E);
    cfg_write(ADDR_REF_LANE, ref_lane);
    cfg_check(ADDR_REF_LANE, ref_lane);
    cfg_drain();

    // a stall over three reports, from an idle port, with a read behind it
    wait_ref(2, 2500);
    while (cfg_out_valid || packet_count != 0) @(posedge core_clk);
    @(negedge core_clk);
    cfg_out_ready = 1'b0;
    cfg_check(ADDR_ID, 8'h4E);
    repeat (3 * FRAME_WORDS + 500) @(negedge core_clk);
    cfg_out_ready = 1'b1;
    cfg_drain();

    // random stretches of back-pressure with reads in flight
    while (ref_frame_now() < 8) begin
      stall = ($urandom % 4 == 0) ? $urandom_range(500, 3000) : $urandom_range(1, 40);
      @(negedge core_clk);
      cfg_out_ready = 1'b0;
      addr = $urandom % 4;
      case (addr)
        0: cfg_check(ADDR_ID, 8'h4E);
        1: cfg_check(ADDR_DEPTH_M, case_m);
        2: cfg_check(ADDR_STATUS, 8'h80 | (ref_lane << 4) | 8'h0F);
        default: cfg_check(ADDR_LLR_SHIFT, llr_shift);
      endcase
      repeat (stall) begin
        @(negedge core_clk);
        if (stall < 100) cfg_out_ready = $urandom % 3 == 0;
      end
      @(negedge core_clk);
      cfg_out_ready = 1'b1;
      wait_edges($urandom_range(1, 300));
    end
    cfg_drain();
    wait_ref(ref_frame_now() + 1, 2500);
    cfg_read(ADDR_EVENTS, value);
    $display("%0.3f ns [%s] %0d SNR reports, %0d gaps from replaced reports, %0d read responses followed at once by a report, EVENTS 0x%02h",
             $realtime, test_name, reports_seen, report_gaps, read_before_report, value);
    if (report_gaps == 0) fail("no SNR report was replaced, so the overrun case was not reached");
    if (value[1] != (report_gaps != 0)) fail($sformatf("EVENTS 0x%02h, overrun bit wrong for %0d replaced reports", value, report_gaps));
    if (value[0]) fail("full search flagged");
    cfg_write(ADDR_EVENTS, 8'h02);
    cfg_check(ADDR_EVENTS, 8'h00);
    cfg_check(ADDR_LANE_DROP, 8'h00);
    cfg_drain();
    $display("%0.3f ns [%s] %0d output lines matched", $realtime, test_name, expect_index);

    fold_stream = 1;
    report_lost();
    report_lost_twice();
    report_read_between();
    report_start_cycle();
  endtask

  // report lost

  function automatic int report_record(int frame);
    for (int i = 0; i < reports_seen && i < MAX_REPORTS; i++) if (record_frame[i] == frame) return i;
    return -1;
  endfunction

  function automatic int report_started_at(int e);
    for (int i = 0; i < reports_seen && i < MAX_REPORTS; i++) if (record_start[i] == e) return i;
    return -1;
  endfunction

  task automatic check_lost(int frame, bit lost);
    int i;
    i = report_record(frame);
    if (i < 0) begin
      fail($sformatf("no SNR report seen for frame %0d", frame));
      return;
    end
    $display("%0.3f ns [%s] SNR report for frame %0d started at edge %0d, status 0x%02h, report lost %0b",
             $realtime, test_name, frame, record_start[i], record_status[i], record_status[i][6]);
    if (record_status[i][6] !== lost)
      fail($sformatf("SNR report for frame %0d carries report lost %0b, expected %0b", frame, record_status[i][6], lost));
  endtask

  task automatic check_replaced(int frame);
    if (report_record(frame) >= 0)
      fail($sformatf("SNR report for frame %0d was sent, a newer report should have replaced it", frame));
  endtask

  // cfg_out_ready low from an idle port, so that the next packet is held
  task automatic hold_cfg_out();
    while (cfg_out_valid || packet_count != 0) @(posedge core_clk);
    @(negedge core_clk);
    cfg_out_ready = 1'b0;
  endtask

  task automatic release_cfg_out();
    @(negedge core_clk);
    cfg_out_ready = 1'b1;
  endtask

  task automatic check_overrun(bit expected);
    cfg_check(ADDR_EVENTS, expected ? 2 : 0);
    if (expected) begin
      cfg_write(ADDR_EVENTS, 8'h02);
      cfg_check(ADDR_EVENTS, 8'h00);
    end
    cfg_drain();
  endtask

  // cfg_out_ready low from an idle port with a read response offered ahead, so that the reports
  // queue behind it
  task automatic hold_behind_read();
    int limit;
    hold_cfg_out();
    cfg_check(ADDR_ID, 8'h4E);
    limit = core_edges + 100;
    while (!(cfg_out_valid && cfg_out_data == 8'h01) && core_edges < limit) @(posedge core_clk);
    if (!(cfg_out_valid && cfg_out_data == 8'h01)) fail("bench fault: no read response offered ahead of the reports");
  endtask

  // Frames count from b, the frame in which the step starts. The report of frame b + 2 stalls after
  // three bytes, and the one of frame b + 4 replaces that of frame b + 3.
  task automatic report_lost();
    automatic int b = ref_frame_now();
    wait_ref(b + 1, 2500);
    hold_cfg_out();
    wait_ref(b + 2, 2500);
    if (!cfg_out_valid || cfg_out_data != 8'h02) fail("bench fault: no SNR report offered in frame 2");
    release_cfg_out();
    repeat (3) @(posedge core_clk);
    @(negedge core_clk);
    cfg_out_ready = 1'b0;
    if (packet_count != 3) fail($sformatf("bench fault: %0d bytes of the report of frame 2 moved, not 3", packet_count));
    wait_ref(b + 4, 2500);
    release_cfg_out();
    wait_ref(b + 5, 2500);
    check_overrun(1);
    check_lost(b + 1, 0);
    check_lost(b + 2, 0);
    check_replaced(b + 3);
    check_lost(b + 4, 1);
    check_lost(b + 5, 0);
  endtask

  // the reports of frames b + 2 and b + 3 are replaced in turn behind a read response
  task automatic report_lost_twice();
    automatic int b = ref_frame_now();
    wait_ref(b + 1, 2500);
    hold_behind_read();
    wait_ref(b + 4, 2500);
    release_cfg_out();
    cfg_drain();
    wait_ref(b + 5, 2500);
    check_overrun(1);
    check_lost(b + 1, 0);
    check_replaced(b + 2);
    check_replaced(b + 3);
    check_lost(b + 4, 1);
    check_lost(b + 5, 0);
  endtask

  // A read accepted behind an offered report is answered between that report and the next one. A
  // read answered while the port is stalled goes ahead of the report that replaced a held one.
  task automatic report_read_between();
    automatic int b = ref_frame_now();
    int first_response;
    int second_response;
    int i;
    int j;
    wait_ref(b + 1, 2500);
    hold_cfg_out();
    wait_ref(b + 2, 2500);
    if (!cfg_out_valid || cfg_out_data != 8'h02) fail("bench fault: no SNR report offered ahead of the read");
    cfg_check(ADDR_ID, 8'h4E);
    while (read_queue.size() == 0) @(posedge core_clk);
    release_cfg_out();
    cfg_drain();
    first_response = response_end_edge;

    wait_ref(b + 3, 2500);
    hold_behind_read();
    wait_ref(b + 5, 2500);
    release_cfg_out();
    cfg_drain();
    second_response = response_end_edge;
    wait_ref(b + 6, 2500);
    check_overrun(1);
    check_lost(b + 2, 0);
    check_lost(b + 3, 0);
    check_replaced(b + 4);
    check_lost(b + 5, 1);
    check_lost(b + 6, 0);

    i = report_record(b + 2);
    j = report_record(b + 3);
    if (i >= 0 && j >= 0 && !(record_start[i] < first_response && first_response < record_start[j]))
      fail($sformatf("read response ended at edge %0d, not between the reports of frames %0d and %0d (edges %0d and %0d)",
                     first_response, b + 2, b + 3, record_start[i], record_start[j]));
    i = report_record(b + 5);
    if (i >= 0 && second_response >= record_start[i])
      fail($sformatf("read response ended at edge %0d, after the report of frame %0d had started at edge %0d",
                     second_response, b + 5, record_start[i]));
  endtask

  // A replacement is sent first. Then the report of frame b + 4 is held behind a read response and
  // replaced by that of frame b + 5, and a core reset clears it before it starts.
  task automatic report_lost_reset();
    automatic int b = ref_frame_now();
    int queue_pos;
    wait_ref(b + 1, 2500);
    queue_pos = offer_pos;
    if (offer_frame != b + 1 || !offer_idle || queue_pos > 1000)
      fail($sformatf("bench fault: the report of frame %0d was offered at pos %0d of frame %0d, not early in it",
                     b + 1, queue_pos, offer_frame));
    hold_behind_read();
    wait_ref(b + 3, 2500);
    release_cfg_out();
    cfg_drain();

    wait_ref(b + 3, 3000);
    hold_behind_read();
    wait_ref(b + 5, 2500);
    $display("%0.3f ns [%s] reports offered at pos %0d of their frame, the core reset goes in at pos 2500 of frame %0d",
             $realtime, test_name, queue_pos, b + 5);
    report_mask = -1;
    core_reset(30);
    configure(case_m);
    core_release();
    cfg_drain();
    expected_first = b + 6;
    release_frame = b + 6;
    wait_frame_start(b + 6);
    report_mask = 4'hF;

    // the slot is empty after the reset, so the report of frame 7 is queued with report lost 0
    wait_ref(b + 6, 2500);
    if (cfg_out_valid) fail("cfg_out_valid high in the release frame after the core reset, a held packet outlived it");
    wait_ref(b + 7, 2500);
    release_cfg_out();
    wait_ref(b + 8, 2500);
    check_configuration(case_m);
    check_overrun(0);
    check_lost(b + 1, 0);
    check_replaced(b + 2);
    check_lost(b + 3, 1);
    check_replaced(b + 4);
    check_replaced(b + 5);
    check_lost(b + 7, 0);
    check_lost(b + 8, 0);
  endtask

  // edge of the common read of pos of the frame, from the reference lane's write of pos + R - 1
  function automatic int read_edge(int frame, int pos);
    return first_edge_after(write_time(ref_lane, word_index(ref_lane, frame, pos + R - 1))) + P - 1;
  endfunction

  // A report offered from an idle port comes a fixed number of core cycles after the common read of
  // pos 53, where the SNR divider starts. The offset is taken from every such offer and must not vary.
  task automatic learn_queue(int frame, inout int offset, inout int samples);
    int seen;
    while (offer_frame < frame && ref_frame_now() <= frame) @(posedge core_clk);
    if (offer_frame != frame || !offer_idle) begin
      fail($sformatf("bench fault: no SNR report offered from an idle port in frame %0d", frame));
      return;
    end
    seen = offer_edge - read_edge(frame, 53);
    $display("%0.3f ns [%s] report of frame %0d offered at edge %0d, %0d edges after the read of pos 53",
             $realtime, test_name, frame, offer_edge, seen);
    if (samples > 0 && seen != offset)
      fail($sformatf("report of frame %0d offered %0d edges after the read of pos 53, earlier reports %0d, so the queue cycle cannot be placed",
                     frame, seen, offset));
    offset = seen;
    samples++;
  endtask

  // The report of frame g - 1 is held behind a read response, and cfg_out_ready rises so that the
  // response's three bytes move first and the held report starts delta edges from the edge at which
  // the report of frame g would be offered. The held report is sent if it started no later than the
  // cycle in which the report of frame g was queued, and replaced otherwise. Trials walk delta until
  // one edge sends it and the next replaces it, and the first of those is the queue cycle itself.
  task automatic report_start_cycle();
    automatic int b = ref_frame_now();
    int offset;
    int samples;
    int delta;
    int sent_max;
    int sent_at_max;
    int replaced_min;
    int trials;
    int start;
    int last;
    int i;
    bit sent;
    bit bracketed;
    offset = 0;
    samples = 0;
    learn_queue(b + 1, offset, samples);
    learn_queue(b + 2, offset, samples);

    delta = -1;
    sent_max = -100;
    sent_at_max = 0;
    replaced_min = 100;
    bracketed = 0;
    trials = 0;
    last = b + 2;
    while (trials < 6 && !(bracketed && sent_at_max >= 2)) begin
      last += 2;
      wait_ref(last - 2, 2500);
      hold_behind_read();
      wait_ref(last - 1, 2500);
      start = read_edge(last, 53) + offset + delta;
      while (core_edges < start - 4) @(posedge core_clk);
      release_cfg_out();
      wait_ref(last, 2500);
      trials++;
      i = report_started_at(start);
      // the trial counts only if the held report followed the response without a gap
      if (response_end_edge != start - 1 || i < 0) begin
        fail($sformatf("bench fault: the read response ended at edge %0d and no SNR report started at edge %0d, so the trial missed its edge",
                       response_end_edge, start));
        break;
      end
      sent = record_frame[i] == last - 1;
      $display("%0.3f ns [%s] trial %0d: held report started at edge %0d, %0d edges from the offer of frame %0d's report: the report of frame %0d %s",
               $realtime, test_name, trials, start, delta, last, last - 1, sent ? "was sent" : "was replaced");
      check_overrun(!sent);
      if (sent) begin
        check_lost(last - 1, 0);
        check_lost(last, 0);
        if (delta > sent_max) sent_at_max = 0;
        if (delta >= sent_max) begin
          sent_max = delta;
          sent_at_max++;
        end
      end else begin
        check_replaced(last - 1);
        check_lost(last, 1);
        if (delta < replaced_min) replaced_min = delta;
      end
      if (sent_max >= replaced_min) begin
        fail($sformatf("a start %0d edges from the offer sent the held report and one at %0d edges lost it", sent_max, replaced_min));
        break;
      end
      bracketed = replaced_min == sent_max + 1;
      if (bracketed) delta = sent_max;
      else if (replaced_min == 100) delta = sent_max + 1;
      else delta = replaced_min - 1;
    end
    learn_queue(last + 1, offset, samples);

    if (!bracketed) begin
      fail($sformatf("the queue cycle was not bracketed in %0d trials, so a report queued as the held one starts was not shown",
                     trials));
    end else begin
      $display("%0.3f ns [%s] queue cycle %0d edges from the offer, %0d edges after the read of pos 53 (offset the same in %0d frames): %0d held reports started there were sent, the next report with report lost 0 and EVENTS [1] clear, and one edge later the held report was replaced",
               $realtime, test_name, sent_max, offset + sent_max, samples, sent_at_max);
      $display("QUEUE CYCLE HIT %0d", sent_at_max);
    end
  endtask

  // set-up

  task automatic load_case();
    string dir;
    int n;
    int last;
    dir = {"tests/cases/", case_name, "/"};
    $readmemh({dir, "lane0.hex"}, lane_mem0);
    $readmemh({dir, "lane1.hex"}, lane_mem1);
    $readmemh({dir, "lane2.hex"}, lane_mem2);
    $readmemh({dir, "lane3.hex"}, lane_mem3);
    $readmemh({dir, "expect.hex"}, expect_mem);
    $readmemh({dir, "params.hex"}, params);
    words = params[0];
    case_m = params[1];
    llr_shift = params[2];
    gain_target = params[3];
    gain_mu = params[4];
    gain_init = params[5];
    align_threshold = params[6];
    default_weight = params[7];
    for (int k = 0; k < 4; k++) skew[k] = params[8 + k];
    expect_lines = params[12];
    case_d = params[13];
    case_ref = params[14];
    frames = params[15];
    if (words > MAX_WORDS || expect_lines > MAX_LINES || frames > MAX_FRAMES) begin
      $display("ERROR case %s is larger than the bench holds", case_name);
      $error("nadir_demod_tb: case too large");
      $finish;
    end
    if (case_d != deinterleaver_delay(case_m)) begin
      $display("ERROR case %s gives D = %0d, M = %0d gives %0d", case_name, case_d, case_m, deinterleaver_delay(case_m));
      $error("nadir_demod_tb: case inconsistent");
      $finish;
    end

    // the clean run's frame starts give each frame's decoded code rate, and their spacing its repetition
    for (int f = 0; f < MAX_FRAMES; f++) begin
      decoded_rate[f] = -1;
      decoded_repeat[f] = -1;
      kept_header[f] = -1;
    end
    n = -1;
    last = 0;
    for (int i = 0; i <= expect_lines; i++) begin
      if (i == expect_lines || expect_mem[i][19]) begin
        if (n >= 0 && n < MAX_FRAMES && i < expect_lines) begin
          case (i - last)
            2 * PAYLOAD_STEPS: decoded_repeat[n] = 0;
            PAYLOAD_STEPS: decoded_repeat[n] = 1;
            PAYLOAD_STEPS / 2: decoded_repeat[n] = 2;
            // a frame that a deinterleaver restart cuts short gives no repetition
            default: if (i - last > 2 * PAYLOAD_STEPS) begin
              $display("ERROR case %s: frame %0d holds %0d output lines", case_name, n, i - last);
              $error("nadir_demod_tb: case inconsistent");
              $finish;
            end
          endcase
        end
        if (i == expect_lines) break;
        n++;
        expect_frames = n + 1;
        last = i;
        if (n < MAX_FRAMES) decoded_rate[n] = expect_mem[i][18:16];
      end
    end
    fold_last = 0;
    for (int k = 0; k < 4; k++) begin
      n = (words - skew[k]) / FRAME_WORDS - 1;
      if (k == 0 || n < fold_last) fold_last = n;
    end
  endtask

  // Each run is a process of its own. With every run in the main process, the simulator that
  // the sign-off uses wrote one function of 13 MB, which took its compiler 13 minutes.
  bit run_start = 1'b0;
  bit run_done = 1'b0;

  initial begin
    wait (run_start);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "rep_change") begin
      run_rep_change();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "fade") begin
      run_fade();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "low_snr") begin
      run_low_snr();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "clean") begin
      run_clean();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "marker_loss") begin
      run_marker_loss();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "eight_resets") begin
      run_eight_resets();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "lane_reset") begin
      run_lane_reset();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "core_reset_access") begin
      run_core_reset_access();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "mid_writes") begin
      run_mid_writes();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "cfg_backpressure") begin
      run_cfg_backpressure();
      run_done = 1'b1;
    end
  end

  initial begin : main
    real frames_needed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("ppm=%d", ppm)) ppm = 100;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 9.411;
    // the seed moves the clock phases between runs, and a simulator seed still moves them further
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed ^ $urandom));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("clock_to_output_ns=%f", clock_to_output)) clock_to_output = 0.0;
    case (test_name)
      "workload": case_name = "workload";
      "rep_change": case_name = "rep_change";
      "fade": case_name = "fade";
      "low_snr": case_name = "low_snr";
      "clean": case_name = "clean";
      "marker_loss": case_name = "marker_loss";
      "eight_resets", "lane_reset", "core_reset_access", "mid_writes", "cfg_backpressure": case_name = "stream_m1";
      default: begin
        $display("ERROR unknown test %s", test_name);
        $error("nadir_demod_tb: unknown test");
        $finish;
      end
    endcase
    load_case();
    snr_floor = case_name != "low_snr" && case_name != "fade";
    ref_lane = case_ref;
    report_ref = case_ref;
    report_mask = -1;
    report_window = 3;
    last_report_frame = -1;
    current_frame = -1;
    release_edge = -1;
    response_end_edge = -10;
    ready_low_edge = -100000;
    stall_end_frame = -1;
    silent = 1;
    expected_first = -1;
    lane_period = LANE_NOMINAL_NS / (1.0 + ppm * 1.0e-6);
    core_phase = random_real(0.0, core_period);
    for (int k = 0; k < 4; k++) lane_phase[k] = random_real(0.0, lane_period);
    test_phase = random_real(0.0, TEST_CLK_NS);
    case (test_name)
      "workload": frames_needed = 40.0;
      "eight_resets": frames_needed = 19.0;
      "lane_reset": frames_needed = 57.0;
      "mid_writes": frames_needed = 33.0;
      "core_reset_access": frames_needed = 38.0;
      "cfg_backpressure": frames_needed = 50.0;
      "clean": frames_needed = 38.0;
      "low_snr": frames_needed = 10.0;
      default: frames_needed = frames + 2.0;
    endcase
    watchdog_ns = frames_needed * FRAME_WORDS * lane_period + 20000.0;
    $display("[%s] case %s, %0d words, M %0d, D %0d, reference lane %0d, skews %0d %0d %0d %0d, %0d expected lines",
             test_name, case_name, words, case_m, case_d, ref_lane, skew[0], skew[1], skew[2], skew[3], expect_lines);
    $display("[%s] core period %0.4f ns, lane period %0.5f ns (%0d ppm), lane phases %0.3f %0.3f %0.3f %0.3f ns",
             test_name, core_period, lane_period, ppm, lane_phase[0], lane_phase[1], lane_phase[2], lane_phase[3]);
    if (clock_to_output > 0.0)
      $display("[%s] netlist timing: %0.3f ns from clock to output in every flip-flop and latch", test_name,
               clock_to_output);
    setup_done = 1;

    power_on();
    run_start = 1'b1;
    wait (run_done);
    cfg_drain();
    wait_edges(4);
    finish_run();
  end

endmodule

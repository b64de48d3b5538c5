`timescale 1ns/1ps

module report_header_tb;

  localparam int FRAME_WORDS = 4096;
  localparam int MAX_WORDS = 65536;
  localparam int REF = 1;
  localparam int FRAMES = 84;
  localparam real CORE_NS = 9.411;
  localparam real LANE_NS = 9.9993;

  localparam logic [5:0] ADDR_REF_LANE = 6'h03;
  localparam logic [5:0] ADDR_DEPTH_M = 6'h04;
  localparam logic [5:0] ADDR_LLR_SHIFT = 6'h05;
  localparam logic [5:0] ADDR_ALIGN_THRESH = 6'h0A;
  localparam logic [5:0] ADDR_STATUS = 6'h10;

  logic [1:0] lane_clk = '0;
  logic [63:0] lane_data [2] = '{default: '0};
  logic [1:0] lane_rst_n = '0;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [7:0] cfg_in_data = '0;
  logic cfg_in_valid = 1'b0;
  wire cfg_in_ready;
  wire [7:0] cfg_out_data;
  wire cfg_out_valid;
  wire [15:0] dec_llr;
  wire dec_valid;
  wire dec_frame_start;
  wire [2:0] dec_code_rate;
  wire [15:0] scan_out;

  nadir_demod #(.NUM_LANES(2)) dut (
    .lane_clk0(lane_clk[0]), .lane_clk1(lane_clk[1]), .lane_clk2(1'b0), .lane_clk3(1'b0),
    .lane0_data(lane_data[0]), .lane1_data(lane_data[1]), .lane2_data('0), .lane3_data('0),
    .lane0_rst_n(lane_rst_n[0]), .lane1_rst_n(lane_rst_n[1]), .lane2_rst_n(1'b0), .lane3_rst_n(1'b0),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(1'b1),
    .dec_llr(dec_llr),
    .dec_valid(dec_valid),
    .dec_frame_start(dec_frame_start),
    .dec_code_rate(dec_code_rate),
    .test_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // stream_m1 lane files, lane 0 played from word 14 so that lane 1 lags it by 2 words
  logic [63:0] file0 [MAX_WORDS];
  logic [63:0] file1 [MAX_WORDS];
  logic [31:0] params [64];
  int drop [2] = '{14, 0};
  int start [2];
  int words;
  int fold_last;

  int errors = 0;
  int reports = 0;
  int resets = 0;
  int status_reads = 0;
  int last_frame = 0;
  int pin_word [2] = '{-1, -1};
  real lane_phase [2];
  real relock_offset = 0.0;
  bit verbose = 1'b0;
  bit setup_done = 1'b0;
  bit stream_on = 1'b0;
  bit done = 1'b0;

  function automatic real uniform(real low, real high);
    return low + (high - low) * real'($urandom % 1000000) / 1000000.0;
  endfunction

  // frames past fold_last repeat frames 2 to fold_last, as in the main testbench
  function automatic int file_frame(int frame);
    if (frame <= fold_last) return frame;
    return 2 + (frame - 2) % (fold_last - 1);
  endfunction

  function automatic logic [63:0] lane_word(int k, int g);
    int i;
    int frame;
    i = g + drop[k];
    frame = (i - params[8 + k]) / FRAME_WORDS;
    if (i >= params[8 + k] && frame > fold_last)
      i = params[8 + k] + FRAME_WORDS * file_frame(frame) + (i - params[8 + k]) % FRAME_WORDS;
    return (k == 0) ? file0[i] : file1[i];
  endfunction

  function automatic int frame_header(int frame);
    return params[16 + file_frame(frame)] & 8'hFF;
  endfunction

  function automatic int pins_pos(int k);
    return pin_word[k] - start[k];
  endfunction

  // clocks and lane words, with word g on the pins from the falling edge before its capture edge
  initial begin : core_clock
    real phase;
    wait (setup_done);
    phase = uniform(0.0, CORE_NS);
    #(phase);
    forever begin
      core_clk = 1'b1;
      #(CORE_NS / 2.0);
      core_clk = 1'b0;
      #(CORE_NS / 2.0);
    end
  end

  for (genvar k = 0; k < 2; k++) begin : lane
    initial begin : drive
      longint n;
      real t;
      wait (setup_done);
      n = 0;
      forever begin
        t = lane_phase[k] + n * LANE_NS;
        if (t > $realtime) #(t - $realtime);
        lane_clk[k] = 1'b1;
        t = t + LANE_NS / 2.0;
        if (t > $realtime) #(t - $realtime);
        lane_clk[k] = 1'b0;
        if (stream_on) begin
          pin_word[k]++;
          lane_data[k] = lane_word(k, pin_word[k]);
        end
        n++;
      end
    end
  end

  // configuration input
  task automatic send(logic [7:0] data);
    int limit;
    @(negedge core_clk);
    cfg_in_data = data;
    cfg_in_valid = 1'b1;
    limit = 100;
    do begin
      @(posedge core_clk);
      limit--;
    end while (!cfg_in_ready && limit > 0);
    if (limit == 0) begin
      errors++;
      $display("ERROR cfg_in_ready stayed low");
    end
    @(negedge core_clk);
    cfg_in_valid = 1'b0;
  endtask

  task automatic write_register(logic [5:0] addr, logic [7:0] data);
    send({2'b10, addr});
    send(data);
  endtask

  // SNR reports, each against the header of the frame whose pos 63 last passed lane 0's pins
  initial begin : reports_in
    logic [7:0] packet [7];
    int count;
    int length;
    int frame;
    logic [1:0] mask;
    count = 0;
    length = 0;
    forever begin
      @(posedge core_clk);
      if (cfg_out_valid) begin
        packet[count] = cfg_out_data;
        if (count == 0) length = (cfg_out_data == 8'h02) ? 7 : 3;
        count++;
        if (count == length) begin
          count = 0;
          if (length == 7) begin
            frame = (pins_pos(0) - 64) / FRAME_WORDS;
            reports++;
            if (verbose)
              $display("%0.3f ns: report %02h %02h %02h %02h %02h for frame %0d at lane 0 pos %0d", $realtime, packet[1],
                       packet[2], packet[3], packet[4], packet[5], frame, pins_pos(0) % FRAME_WORDS);
            mask = (frame >= 3 && frame <= FRAMES) ? 2'b01 : 2'b11;
            if (packet[1] != frame_header(frame)) begin
              errors++;
              $display("ERROR %0.3f ns: report for frame %0d with header 0x%02h, frame %0d has 0x%02h%s",
                       $realtime, frame, packet[1], frame, frame_header(frame),
                       (packet[1] == frame_header(frame - 1)) ? ", the header of the frame before" : "");
            end
            if (frame != last_frame + 1) begin
              errors++;
              $display("ERROR %0.3f ns: report for frame %0d after the report for frame %0d", $realtime, frame,
                       last_frame);
            end
            if (packet[2][7] !== 1'b1 || packet[2][3:0] !== {2'b00, mask}) begin
              errors++;
              $display("ERROR %0.3f ns: report for frame %0d with status 0x%02h, active mask 0x%0h expected",
                       $realtime, frame, packet[2], mask);
            end
            last_frame = frame;
          end else if (packet[1] == {2'b00, ADDR_STATUS}) begin
            status_reads++;
            if (packet[2][7] !== 1'b1 || packet[2][6] !== 1'b0 || packet[2][1:0] !== 2'b11) begin
              errors++;
              $display("ERROR %0.3f ns: STATUS 0x%02h at lane 1 pos %0d, lane 1 has not rejoined at the marker",
                       $realtime, packet[2], pins_pos(1) % FRAME_WORDS);
            end
          end
        end
      end
    end
  end

  // Lane 1 is reset in the payload of every frame from frame 2, after its rejoin at the marker has
  // been read back from STATUS, and comes back at a new clock phase, up to
  // 0.95 of a word either way, as a front end's clock recovery does. The step is taken in two
  // halves, each just after a rising edge, so that no clock phase is shortened to a glitch. Its
  // path stays within one word of the 2 words behind lane 0 that it starts with.
  task automatic reset_lane1(int frame);
    int cycles;
    int pos;
    real step;
    cycles = 2 + $urandom % 49;
    pos = 200 + $urandom % 801;
    if (frame > 2) begin
      while (pins_pos(1) < frame * FRAME_WORDS + 130) @(posedge lane_clk[1]);
      send({2'b01, ADDR_STATUS});
    end
    while (pins_pos(1) < frame * FRAME_WORDS + pos) @(posedge lane_clk[1]);
    #(uniform(1.0, 4.0));
    lane_rst_n[1] = 1'b0;
    #(cycles * CORE_NS);
    step = uniform(-0.95, 0.95) * LANE_NS;
    if (relock_offset + step > LANE_NS || relock_offset + step < -LANE_NS) step = -step;
    relock_offset += step;
    repeat (2) begin
      @(posedge lane_clk[1]);
      #(0.1);
      lane_phase[1] += step / 2.0;
    end
    repeat (2) @(posedge lane_clk[1]);
    #(0.5);
    lane_rst_n[1] = 1'b1;
    resets++;
    if (verbose)
      $display("%0.3f ns: lane 1 reset from pos %0d of frame %0d for %0d core cycles, clock back %0.3f ns later",
               $realtime, pos, frame, cycles, step);
  endtask

  initial begin : main
    int seed;
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int k = 0; k < 2; k++) lane_phase[k] = uniform(0.0, LANE_NS);
    params[0] = 0;
    $readmemh("tests/cases/stream_m1/lane0.hex", file0);
    $readmemh("tests/cases/stream_m1/lane1.hex", file1);
    $readmemh("tests/cases/stream_m1/params.hex", params);
    words = params[0];
    if (words == 0 || words > MAX_WORDS) begin
      $display("ERROR stream_m1 case files not read");
      $display("REPORT HEADER FAIL");
      $fatal(1, "report_header_tb: no case");
    end
    for (int k = 0; k < 2; k++) start[k] = params[8 + k] - drop[k];
    fold_last = (words - params[8]) / FRAME_WORDS - 1;
    if ((words - params[9]) / FRAME_WORDS - 1 < fold_last) fold_last = (words - params[9]) / FRAME_WORDS - 1;
    $display("lane 0 frame 0 at word %0d, lane 1 at word %0d, reference lane %0d, lane phases %0.3f %0.3f ns",
             start[0], start[1], REF, lane_phase[0], lane_phase[1]);
    setup_done = 1'b1;

    // power-on and settings
    repeat (8) @(posedge core_clk);
    lane_rst_n = 2'b11;
    repeat (2) @(posedge core_clk);
    #(uniform(0.2, 3.5));
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    write_register(ADDR_DEPTH_M, params[1][7:0]);
    write_register(ADDR_LLR_SHIFT, params[2][7:0]);
    write_register(ADDR_ALIGN_THRESH, params[6][7:0]);
    write_register(ADDR_REF_LANE, 8'(REF));
    repeat (4) @(posedge core_clk);
    stream_on = 1'b1;

    for (int f = 2; f < FRAMES; f++) reset_lane1(f);
    while (pins_pos(0) < (FRAMES + 1) * FRAME_WORDS + 200) @(posedge core_clk);
    done = 1'b1;
  end

  initial begin : finish
    fork
      wait (done);
      #((FRAMES + 3) * FRAME_WORDS * LANE_NS + 100000.0);
    join_any
    if (!done) begin
      errors++;
      $display("ERROR not finished in time, at lane 0 word %0d", pin_word[0]);
    end
    if (status_reads < FRAMES - 3) begin
      errors++;
      $display("ERROR %0d STATUS responses, %0d expected", status_reads, FRAMES - 3);
    end
    if (reports < FRAMES - 1) begin
      errors++;
      $display("ERROR %0d SNR reports, frames 1 to %0d give %0d", reports, FRAMES - 1, FRAMES - 1);
    end
    $display("%0d SNR reports through frame %0d, %0d resets of lane 1, %0d errors", reports, last_frame, resets,
             errors);
    if (errors == 0) begin
      $display("REPORT HEADER PASS");
    end else begin
      $display("REPORT HEADER FAIL");
      $error("report_header_tb failed");
    end
    $finish;
  end

endmodule

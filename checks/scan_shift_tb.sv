`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int MARGIN = 512;
  localparam real TEST_CLK_NS = 40.0;

  logic        test_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  nadir_demod dut (
    .lane_clk0(1'b0),
    .lane_clk1(1'b0),
    .lane_clk2(1'b0),
    .lane_clk3(1'b0),
    .lane0_data(64'd0),
    .lane1_data(64'd0),
    .lane2_data(64'd0),
    .lane3_data(64'd0),
    .lane0_rst_n(1'b1),
    .lane1_rst_n(1'b1),
    .lane2_rst_n(1'b1),
    .lane3_rst_n(1'b1),
    .core_clk(1'b0),
    .core_rst_n(1'b1),
    .cfg_in_data(8'd0),
    .cfg_in_valid(1'b0),
    .cfg_in_ready(),
    .cfg_out_data(),
    .cfg_out_valid(),
    .cfg_out_ready(1'b1),
    .dec_llr(),
    .dec_valid(),
    .dec_frame_start(),
    .dec_code_rate(),
    .test_clk(test_clk),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(TEST_CLK_NS / 2) test_clk = ~test_clk;

  int  expected [CHAINS];
  bit  sent [CHAINS][MAX_LENGTH + MARGIN];
  logic seen [CHAINS][MAX_LENGTH + MARGIN];
  int  cycles;
  int  failures;

  // length at which every bit seen from there to the end equals a bit sent that many
  // cycles before; 0 when no such length exists
  function automatic int measured_length(int chain);
    for (int length = 1; length + MARGIN <= cycles; length++) begin
      bit intact = 1'b1;
      for (int t = length; t < cycles && intact; t++) begin
        if (seen[chain][t] !== logic'(sent[chain][t - length])) intact = 1'b0;
      end
      if (intact) return length;
    end
    return 0;
  endfunction

  initial begin
    int longest;
    int unknown;
    int length;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $fatal(1, "no plusarg length%0d", chain);
      end
      if (expected[chain] < 1 || expected[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d: length %0d out of range", chain, expected[chain]);
      end
      if (expected[chain] > longest) longest = expected[chain];
    end
    cycles = longest + MARGIN;

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int t = 0; t < cycles; t++) sent[chain][t] = 1'($urandom);
    end

    // scan_in moves on the falling edge, scan_out is read just before it
    for (int t = 0; t < cycles; t++) begin
      @(negedge test_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        scan_in[chain] = sent[chain][t];
      end
    end

    failures = 0;
    $display("chain  expected  measured  unknown  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = measured_length(chain);
      unknown = 0;
      for (int t = expected[chain]; t < cycles; t++) begin
        if ($isunknown(seen[chain][t])) unknown++;
      end
      $display("%5d  %8d  %8d  %7d  %s", chain, expected[chain], length, unknown,
               length == expected[chain] ? "pass" : "FAIL");
      if (length != expected[chain]) failures++;
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule

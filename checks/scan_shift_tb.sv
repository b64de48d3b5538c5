`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int MARGIN = 512;
  localparam real TEST_CLK_NS = 40.0;
  localparam int GROUPS = 4;
  localparam string GROUP_NAMES [GROUPS] = '{"write_sync.stage1", "lane_up_sync.stage1",
                                             "free_sync.stage1", "buffer.rd_data"};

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

  // test_clk stops low once the shift is over
  bit shifting = 1'b1;
  always #(TEST_CLK_NS / 2) test_clk = shifting ? ~test_clk : 1'b0;

  // flip-flops behind the shift hold exceptions, listed from the netlist
  int   shift_edges = 0;
  event shift_done;
  int   group_expected [GROUPS];
  int   group_flops [GROUPS];
  int   group_edges [GROUPS];
  int   group_known [GROUPS];
  int   group_failures [GROUPS];

  shift_capture_flops flops ();

  always @(posedge test_clk) shift_edges++;

  function automatic void capture_tally(int group, int edges, int known, int failures);
    group_flops[group]++;
    group_edges[group] += edges;
    group_known[group] += known;
    group_failures[group] += failures;
  endfunction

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

    for (int group = 0; group < GROUPS; group++) begin
      if (!$value$plusargs($sformatf("capture_flops%0d=%%d", group), group_expected[group])) begin
        $fatal(1, "no plusarg capture_flops%0d", group);
      end
      if (group_expected[group] < 1) begin
        $fatal(1, "%s: %0d flip-flops listed", GROUP_NAMES[group], group_expected[group]);
      end
    end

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
    shifting = 1'b0;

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

    // every listed flip-flop hands in its figures once the last check has settled
    #(TEST_CLK_NS);
    -> shift_done;
    #(TEST_CLK_NS);
    failures = 0;
    $display("group                flops  listed  checks  known SCD  failures  result");
    for (int group = 0; group < GROUPS; group++) begin
      bit good;
      good = group_flops[group] == group_expected[group] && group_failures[group] == 0;
      $display("%-19s  %5d  %6d  %6d  %9d  %8d  %s", GROUP_NAMES[group], group_flops[group],
               group_expected[group], group_edges[group], group_known[group], group_failures[group],
               good ? "pass" : "FAIL");
      if (!good) failures++;
    end

    if (failures == 0) begin
      $display("SHIFT CAPTURE PASS: %0d flip-flops with SCE 1 and Q equal to SCD at each of %0d test_clk edges",
               group_flops.sum(), shift_edges);
    end else begin
      $error("SHIFT CAPTURE FAIL: %0d of %0d groups", failures, GROUPS);
    end
    $finish;
  end

endmodule

module shift_capture #(
  parameter int    GROUP = 0,
  parameter string NAME = "",
  parameter real   SETTLE_NS = 10.0
) (
  input logic clk,
  input logic enable,
  input logic scan_data,
  input logic q
);

  localparam int SHOWN = 3;

  logic enable_at_edge;
  logic data_at_edge;
  real  edge_ns;
  int   edges = 0;
  int   known = 0;
  int   failures = 0;
  int   disabled = 0;
  int   mismatches = 0;

  // Q is read a quarter of test_clk's period after the edge, well past the models' 1 ns
  // from clock to output
  always @(posedge clk) begin
    enable_at_edge = enable;
    data_at_edge = scan_data;
    edge_ns = $realtime;
    edges++;
    #(SETTLE_NS);
    if (!$isunknown(data_at_edge)) known++;
    if (enable_at_edge !== 1'b1) disabled++;
    if (q !== data_at_edge && !$isunknown(data_at_edge)) mismatches++;
    if (enable_at_edge !== 1'b1 || q !== data_at_edge) begin
      failures++;
      if (failures <= SHOWN) begin
        $display("CAPTURE FAIL %s at the edge of %0.1f ns: SCE %b, SCD %b, then Q %b", NAME, edge_ns,
                 enable_at_edge, data_at_edge, q);
      end
    end
  end

  initial begin
    @(scan_shift_tb.shift_done);
    if (failures > 0) begin
      $display("CAPTURE FAIL %s: %0d of %0d edges, SCE not 1 at %0d, Q unlike a known SCD at %0d",
               NAME, failures, edges, disabled, mismatches);
    end
    if (edges != scan_shift_tb.shift_edges) begin
      failures++;
      $display("CAPTURE FAIL %s: %0d clock edges, %0d on test_clk", NAME, edges, scan_shift_tb.shift_edges);
    end
    scan_shift_tb.capture_tally(GROUP, edges, known, failures);
  end

endmodule

`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_CLK_NS = 9.411;
  localparam real LANE_CLK_NS = 9.999;
  localparam real TEST_CLK_NS = 40.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  RUN_CYCLES = 3000;
  localparam int  LANE_RESET_AT = 1000;
  localparam int  CORE_RESET_AT = 2000;

  logic        core_clk = 1'b0;
  logic        lane_clk0 = 1'b0;
  logic        lane_clk1 = 1'b0;
  logic        lane_clk2 = 1'b0;
  logic        lane_clk3 = 1'b0;
  logic        test_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [3:0]  lane_rst_n = '0;
  logic [63:0] lane0_data;
  logic [63:0] lane1_data;
  logic [63:0] lane2_data;
  logic [63:0] lane3_data;
  logic [7:0]  cfg_in_data;
  logic        cfg_in_valid = 1'b0;
  logic        cfg_in_ready;
  logic [7:0]  cfg_out_data;
  logic        cfg_out_valid;
  logic        cfg_out_ready = 1'b0;
  logic [15:0] dec_llr;
  logic        dec_valid;
  logic        dec_frame_start;
  logic [2:0]  dec_code_rate;
  logic [15:0] scan_out;

  nadir_demod dut (
    .lane_clk0(lane_clk0),
    .lane_clk1(lane_clk1),
    .lane_clk2(lane_clk2),
    .lane_clk3(lane_clk3),
    .lane0_data(lane0_data),
    .lane1_data(lane1_data),
    .lane2_data(lane2_data),
    .lane3_data(lane3_data),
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // clocks, lane phases apart
  initial begin
    #(0.37 * LANE_CLK_NS);
    forever #(LANE_CLK_NS / 2) lane_clk0 = ~lane_clk0;
  end
  initial begin
    #(0.11 * LANE_CLK_NS);
    forever #(LANE_CLK_NS / 2) lane_clk1 = ~lane_clk1;
  end
  initial begin
    #(0.83 * LANE_CLK_NS);
    forever #(LANE_CLK_NS / 2) lane_clk2 = ~lane_clk2;
  end
  initial begin
    #(0.56 * LANE_CLK_NS);
    forever #(LANE_CLK_NS / 2) lane_clk3 = ~lane_clk3;
  end
  always #(CORE_CLK_NS / 2) core_clk = ~core_clk;
  always #(TEST_CLK_NS / 2) test_clk = ~test_clk;

  // lane words
  always @(posedge lane_clk0) lane0_data <= {$urandom, $urandom};
  always @(posedge lane_clk1) lane1_data <= {$urandom, $urandom};
  always @(posedge lane_clk2) lane2_data <= {$urandom, $urandom};
  always @(posedge lane_clk3) lane3_data <= {$urandom, $urandom};

  // configuration traffic: writes, reads and junk bytes, with random stalls on both sides
  always @(posedge core_clk) begin
    if (!cfg_in_valid || cfg_in_ready) begin
      cfg_in_valid <= ($urandom % 3) != 0;
      case ($urandom % 4)
        0: cfg_in_data <= {2'b10, 6'($urandom % 32)};
        1: cfg_in_data <= {2'b01, 6'($urandom % 32)};
        default: cfg_in_data <= 8'($urandom);
      endcase
    end
    cfg_out_ready <= ($urandom % 4) != 0;
  end

  // scan_out follows the last flop of each chain, which can be a FIFO entry or an SRAM read
  // register with no reset, so in functional mode it is counted but not judged
  localparam int OUTPUTS = 8;
  localparam int JUDGED = 7;
  localparam string NAMES [OUTPUTS] = '{"cfg_in_ready", "cfg_out_valid", "dec_valid", "dec_frame_start",
                                       "dec_code_rate", "cfg_out_data", "dec_llr", "scan_out"};

  int  checked = 0;
  int  errors = 0;
  int  unknown [OUTPUTS] = '{default: 0};
  real last_unknown [OUTPUTS];
  bit  checking = 1'b0;

  task automatic check_outputs();
    logic values [OUTPUTS];
    bit   any;
    values = '{^cfg_in_ready, ^cfg_out_valid, ^dec_valid, ^dec_frame_start,
               ^dec_code_rate, ^cfg_out_data, ^dec_llr, ^scan_out};
    checked++;
    any = 1'b0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if ($isunknown(values[i])) begin
        unknown[i]++;
        last_unknown[i] = $realtime;
        if (i < JUDGED) any = 1'b1;
      end
    end
    if (any) begin
      errors++;
      if (errors <= 10) begin
        $display("%0.3f ns unknown output: cfg_in_ready %b cfg_out_valid %b dec_valid %b dec_frame_start %b dec_code_rate %b cfg_out_data %b dec_llr %b scan_out %b",
                 $realtime, cfg_in_ready, cfg_out_valid, dec_valid, dec_frame_start, dec_code_rate,
                 cfg_out_data, dec_llr, scan_out);
      end
    end
  endtask

  // outputs are read just before each rising core edge
  always @(negedge core_clk) begin
    if (checking) check_outputs();
  end

  initial begin
    cfg_in_data = 8'd0;
    lane0_data = '0;
    lane1_data = '0;
    lane2_data = '0;
    lane3_data = '0;

    // every reset asserted from an unknown start, then released with the clocks running
    repeat (RESET_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    #1;
    core_rst_n = 1'b1;
    lane_rst_n = '1;
    $display("%0.3f ns resets released", $realtime);

    repeat (LANE_RESET_AT) @(posedge core_clk);
    #1;
    lane_rst_n[2] = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #1;
    lane_rst_n[2] = 1'b1;
    $display("%0.3f ns lane 2 reset in traffic", $realtime);

    repeat (CORE_RESET_AT - LANE_RESET_AT) @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    $display("%0.3f ns core reset in traffic", $realtime);

    repeat (RUN_CYCLES - CORE_RESET_AT) @(posedge core_clk);
    if (checked == 0) $fatal(1, "no output was checked");
    $display("output            unknown cycles  last unknown (ns)");
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] > 0) begin
        $display("%-16s  %14d  %17.3f%s", NAMES[i], unknown[i], last_unknown[i], i < JUDGED ? "" : "  (not judged)");
      end else begin
        $display("%-16s  %14d  %17s", NAMES[i], 0, "-");
      end
    end
    if (errors == 0) begin
      $display("XPROP PASS: no judged output unknown in %0d core cycles from reset", checked);
    end else begin
      $error("XPROP FAIL: %0d of %0d core cycles with an unknown output", errors, checked);
    end
    $finish;
  end

endmodule

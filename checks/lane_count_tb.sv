`timescale 1ns/1ps

module lane_count_port #(
  parameter int LANES = 2
) (
  input  logic core_clk,
  output logic done,
  output int   errors
);

  localparam logic [5:0] ADDR_LANE_EN = 6'h02;
  localparam logic [7:0] BUILT = 8'((1 << LANES) - 1);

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

  nadir_demod #(.NUM_LANES(LANES)) dut (
    .lane_clk0(1'b0), .lane_clk1(1'b0), .lane_clk2(1'b0), .lane_clk3(1'b0),
    .lane0_data('0), .lane1_data('0), .lane2_data('0), .lane3_data('0),
    .lane0_rst_n(1'b0), .lane1_rst_n(1'b0), .lane2_rst_n(1'b0), .lane3_rst_n(1'b0),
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
      $display("ERROR [%0d lanes] cfg_in_ready stayed low", LANES);
    end
    @(negedge core_clk);
    cfg_in_valid = 1'b0;
  endtask

  task automatic check_lane_en(string after, logic [7:0] expected);
    logic [7:0] response [3];
    int count;
    int limit;
    send({2'b01, ADDR_LANE_EN});
    count = 0;
    limit = 200;
    while (count < 3 && limit > 0) begin
      @(posedge core_clk);
      limit--;
      if (cfg_out_valid) begin
        response[count] = cfg_out_data;
        count++;
      end
    end
    if (count < 3 || response[0] != 8'h01 || response[1] != {2'b00, ADDR_LANE_EN}) begin
      errors++;
      $display("ERROR [%0d lanes] no read response for LANE_EN %s", LANES, after);
    end else begin
      $display("%0d lanes: LANE_EN reads 0x%02h %s, expected 0x%02h", LANES, response[2], after, expected);
      if (response[2] !== expected) errors++;
    end
  endtask

  initial begin
    done = 1'b0;
    errors = 0;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);

    check_lane_en("after reset", BUILT);
    send({2'b10, ADDR_LANE_EN});
    send(8'hFF);
    check_lane_en("after a write of 0xFF", BUILT);
    send({2'b10, ADDR_LANE_EN});
    send(8'h86);
    check_lane_en("after a write of 0x86", 8'h86 & BUILT);
    done = 1'b1;
  end

endmodule

module lane_count_tb;

  logic core_clk = 1'b0;
  wire [1:0] done;
  int errors [2];

  always #4.7055 core_clk = ~core_clk;

  lane_count_port #(.LANES(2)) two (.core_clk(core_clk), .done(done[0]), .errors(errors[0]));
  lane_count_port #(.LANES(3)) three (.core_clk(core_clk), .done(done[1]), .errors(errors[1]));

  initial begin
    fork
      wait (&done);
      #100000;
    join_any
    if (!(&done)) $display("ERROR not finished after 100 us");
    if (&done && errors[0] == 0 && errors[1] == 0) begin
      $display("LANE COUNT PASS");
    end else begin
      $display("LANE COUNT FAIL");
      $error("lane_count_tb failed");
    end
    $finish;
  end

endmodule

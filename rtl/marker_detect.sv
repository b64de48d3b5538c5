module marker_detect
  import nadir_pkg::*;
#(
  parameter int SAMPLE_W = 8,
  parameter int TAG_W = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  in_valid,
  input  logic [8*SAMPLE_W-1:0] in_slots,
  input  logic [TAG_W-1:0]      in_tag,
  input  logic [6:0]            threshold,
  output logic                  out_valid,
  output logic [TAG_W-1:0]      out_tag,
  output logic                  match,
  output logic [6:0]            match_count
);

  localparam int MD_LATENCY = 5;
  localparam int GROUP_SIZE = 6;
  localparam int GROUPS = PATTERN_SYMBOLS / GROUP_SIZE;
  localparam int SUMS = GROUPS / 3;

  // hard decision, ties to the lowest slot
  // the six slot compares run side by side and the pair winners select one
  function automatic logic [1:0] hard_symbol(input logic [4*SAMPLE_W-1:0] slots);
    logic [SAMPLE_W-1:0] s0;
    logic [SAMPLE_W-1:0] s1;
    logic [SAMPLE_W-1:0] s2;
    logic [SAMPLE_W-1:0] s3;
    logic                low_index;
    logic                high_index;
    logic                high_wins;
    s0 = slots[0 +: SAMPLE_W];
    s1 = slots[SAMPLE_W +: SAMPLE_W];
    s2 = slots[2*SAMPLE_W +: SAMPLE_W];
    s3 = slots[3*SAMPLE_W +: SAMPLE_W];
    low_index = s1 > s0;
    high_index = s3 > s2;
    case ({high_index, low_index})
      2'b00: high_wins = s2 > s0;
      2'b01: high_wins = s2 > s1;
      2'b10: high_wins = s3 > s0;
      default: high_wins = s3 > s1;
    endcase
    if (high_wins) begin
      return {1'b1, high_index};
    end
    return {1'b0, low_index};
  endfunction

  logic [MD_LATENCY-1:1]        stage_valid;
  logic [TAG_W-1:0]             stage_tag [1:MD_LATENCY-1];
  logic [2*PATTERN_SYMBOLS-1:0] window;
  logic [2:0]                   group_count [GROUPS];
  logic [4:0]                   partial_count [SUMS];
  logic [5:0]                   half_count [2];
  logic [6:0]                   total_count;
  logic [5:0]                   fill;
  logic [3:1]                   stage_full;

  // window of the last 54 words, newest word at the top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else if (in_valid) begin
      window <= {hard_symbol(in_slots[4*SAMPLE_W +: 4*SAMPLE_W]),
                 hard_symbol(in_slots[0 +: 4*SAMPLE_W]),
                 window[2*PATTERN_SYMBOLS-1:4]};
    end
  end

  // the reset value of the window would count as hits, so a match waits for a full window
  // after a reset or a clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (clear) begin
      fill <= '0;
    end else if (in_valid && fill != 6'(PATTERN_WORDS)) begin
      fill <= fill + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_full <= '0;
    end else if (clear) begin
      stage_full <= '0;
    end else begin
      stage_full <= {stage_full[2:1], fill == 6'(PATTERN_WORDS)};
    end
  end

  // symbol hits counted in groups of six
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_count[g] <= '0;
      end
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        logic [2:0] hits;
        hits = '0;
        for (int s = 0; s < GROUP_SIZE; s++) begin
          hits = hits + 3'(window[2*(GROUP_SIZE*g+s) +: 2] == PATTERN[2*(GROUP_SIZE*g+s) +: 2]);
        end
        group_count[g] <= hits;
      end
    end
  end

  // adder tree
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < SUMS; p++) begin
        partial_count[p] <= '0;
      end
      half_count[0] <= '0;
      half_count[1] <= '0;
    end else begin
      for (int p = 0; p < SUMS; p++) begin
        partial_count[p] <= 5'(group_count[3*p]) + 5'(group_count[3*p+1]) + 5'(group_count[3*p+2]);
      end
      half_count[0] <= 6'(partial_count[0]) + 6'(partial_count[1]) + 6'(partial_count[2]);
      half_count[1] <= 6'(partial_count[3]) + 6'(partial_count[4]) + 6'(partial_count[5]);
    end
  end

  assign total_count = 7'(half_count[0]) + 7'(half_count[1]);

  // valid and tag follow the count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      for (int i = 1; i < MD_LATENCY; i++) begin
        stage_tag[i] <= '0;
      end
      out_valid <= 1'b0;
      out_tag <= '0;
      match <= 1'b0;
      match_count <= '0;
    end else begin
      stage_valid[1] <= in_valid;
      stage_tag[1] <= in_tag;
      for (int i = 2; i < MD_LATENCY; i++) begin
        stage_valid[i] <= stage_valid[i-1];
        stage_tag[i] <= stage_tag[i-1];
      end
      out_valid <= stage_valid[MD_LATENCY-1];
      out_tag <= stage_tag[MD_LATENCY-1];
      match <= stage_full[3] && (total_count >= threshold);
      match_count <= total_count;
    end
  end

endmodule

module read_strip #(
  parameter int BRANCH = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        capture,
  input  logic [31:0] memory_word,
  input  logic [3:0]  branch_next,
  input  logic [31:0] west_word,
  input  logic [7:0]  west_pair,
  output logic [31:0] east_word,
  output logic [7:0]  east_pair
);

  logic [31:0] read_word;
  logic        select;

  // read data settles after the falling edge, so capture on the next rising edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else if (capture) begin
      read_word <= memory_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= 1'b0;
    end else begin
      select <= branch_next == 4'(BRANCH);
    end
  end

  assign east_word = west_word | ({32{select}} & read_word);

  // the odd word's low byte for the repetition-4 pair, selected with the even branch before it
  if (BRANCH % 2 == 1) begin : g_pair
    logic pair_select;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_select <= 1'b0;
      end else begin
        pair_select <= branch_next[3:1] == 3'(BRANCH / 2);
      end
    end

    assign east_pair = west_pair | ({8{pair_select}} & read_word[7:0]);
  end else begin : g_no_pair
    assign east_pair = west_pair;
  end

endmodule

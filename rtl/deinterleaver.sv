module deinterleaver
  import nadir_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        released,
  input  logic [5:0]  depth_active,
  input  logic        step_valid,
  input  logic        step_first,
  input  logic        step_restart,
  input  logic [1:0]  step_repetition,
  input  logic [2:0]  step_code_rate,
  input  logic        word_valid,
  input  logic [31:0] word,
  output logic        out_valid,
  output logic        out_first,
  output logic [1:0]  out_repetition,
  output logic [2:0]  out_code_rate,
  output logic        out_odd,
  output logic [31:0] out_word,
  output logic [7:0]  out_pair
);

  // from the step strobe to the selected read word
  localparam int LATENCY = 4;
  localparam int FIFO_DEPTH = 4;
  localparam logic [1:0] REPEAT_4 = 2'd2;

  // branch lengths and total delay for the running depth
  logic [BRANCHES-1:0][8:0] branch_last;
  logic [13:0]              total_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_last <= '0;
      total_delay <= '0;
    end else begin
      for (int j = 0; j < BRANCHES; j++) begin
        branch_last[j] <= 9'(BRANCHES - 1 - j) * 9'(depth_active);
      end
      total_delay <= 14'(depth_active) * 14'd132 + 14'd12;
    end
  end

  // commutator, step count and descriptor FIFO
  logic                           running;
  logic [3:0]                     branch;
  logic [13:0]                    step_count;
  logic                           output_on;
  logic [1:0]                     output_repetition;
  logic [2:0]                     output_code_rate;
  logic [FIFO_DEPTH-1:0][13:0]    fifo_target;
  logic [FIFO_DEPTH-1:0][1:0]     fifo_repetition;
  logic [FIFO_DEPTH-1:0][2:0]     fifo_code_rate;
  logic [1:0]                     fifo_head;
  logic [1:0]                     fifo_tail;
  logic [2:0]                     fifo_count;

  logic        accept;
  logic        run_start;
  logic [3:0]  step_branch;
  logic [13:0] step_number;
  logic        frame_begin;
  logic        deliver;
  logic [1:0]  deliver_repetition;
  logic [2:0]  deliver_code_rate;
  logic        pair_read;
  logic        push;

  assign accept = step_valid && released && (running || step_first);
  assign run_start = step_first && (step_restart || !running);
  assign step_branch = run_start ? 4'd0 : branch;
  assign step_number = run_start ? 14'd0 : step_count;
  assign frame_begin = accept && !step_restart && (fifo_count != 3'd0) && (step_count == fifo_target[fifo_head]);
  assign deliver = frame_begin || (accept && output_on && !step_restart);
  assign deliver_repetition = frame_begin ? fifo_repetition[fifo_head] : output_repetition;
  assign deliver_code_rate = frame_begin ? fifo_code_rate[fifo_head] : output_code_rate;
  assign pair_read = deliver && (deliver_repetition == REPEAT_4) && !step_branch[0];
  assign push = accept && step_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      branch <= '0;
      step_count <= '0;
      output_on <= 1'b0;
      output_repetition <= '0;
      output_code_rate <= '0;
      fifo_target <= '0;
      fifo_repetition <= '0;
      fifo_code_rate <= '0;
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else if (!released) begin
      running <= 1'b0;
      branch <= '0;
      step_count <= '0;
      output_on <= 1'b0;
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else if (accept) begin
      running <= 1'b1;
      branch <= (step_branch == 4'(BRANCHES - 1)) ? 4'd0 : step_branch + 4'd1;
      step_count <= step_number + 14'd1;

      if (step_restart) begin
        output_on <= 1'b0;
      end else if (frame_begin) begin
        output_on <= 1'b1;
        output_repetition <= fifo_repetition[fifo_head];
        output_code_rate <= fifo_code_rate[fifo_head];
      end

      // a restart empties the FIFO before its own frame is pushed
      if (step_restart) begin
        fifo_head <= '0;
        fifo_tail <= push ? 2'd1 : 2'd0;
        fifo_count <= push ? 3'd1 : 3'd0;
      end else begin
        fifo_head <= fifo_head + 2'(frame_begin);
        fifo_tail <= fifo_tail + 2'(push);
        fifo_count <= fifo_count + 3'(push) - 3'(frame_begin);
      end
      if (push) begin
        fifo_target[step_restart ? 2'd0 : fifo_tail] <= step_number + total_delay;
        fifo_repetition[step_restart ? 2'd0 : fifo_tail] <= step_repetition;
        fifo_code_rate[step_restart ? 2'd0 : fifo_tail] <= step_code_rate;
      end
    end
  end

  // step pipeline: read, write, read register, select
  logic       read_step;
  logic [3:0] read_branch;
  logic       read_deliver;
  logic       read_first;
  logic [1:0] read_repetition;
  logic [2:0] read_code_rate;
  logic [3:0] write_branch;
  logic       write_deliver;
  logic       write_first;
  logic [1:0] write_repetition;
  logic [2:0] write_code_rate;
  logic       select_odd;
  logic       select_deliver;
  logic       select_first;
  logic [1:0] select_repetition;
  logic [2:0] select_code_rate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_step <= 1'b0;
      read_branch <= '0;
      read_deliver <= 1'b0;
      read_first <= 1'b0;
      read_repetition <= '0;
      read_code_rate <= '0;
      write_branch <= '0;
      write_deliver <= 1'b0;
      write_first <= 1'b0;
      write_repetition <= '0;
      write_code_rate <= '0;
      select_odd <= 1'b0;
      select_deliver <= 1'b0;
      select_first <= 1'b0;
      select_repetition <= '0;
      select_code_rate <= '0;
    end else begin
      read_step <= accept;
      read_deliver <= deliver;
      write_deliver <= read_deliver && released;
      select_deliver <= write_deliver && released;
      if (accept) begin
        read_branch <= step_branch;
        read_first <= frame_begin;
        read_repetition <= deliver_repetition;
        read_code_rate <= deliver_code_rate;
      end
      write_branch <= read_branch;
      write_first <= read_first;
      write_repetition <= read_repetition;
      write_code_rate <= read_code_rate;
      select_odd <= write_branch[0];
      select_first <= write_first;
      select_repetition <= write_repetition;
      select_code_rate <= write_code_rate;
    end
  end

  // macro control, the address is the branch pointer itself
  logic [BRANCHES-1:0]        memory_cs;
  logic [BRANCHES-1:0]        memory_we;
  logic [BRANCHES-1:0]        read_pending;
  logic [BRANCHES-1:0][8:0]   pointer;
  logic [31:0]                write_data;
  logic [BRANCHES-1:0][31:0]  memory_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_cs <= '0;
      memory_we <= '0;
      read_pending <= '0;
      write_data <= '0;
    end else begin
      for (int j = 0; j < BRANCHES; j++) begin
        memory_cs[j] <= (accept && (step_branch == 4'(j))) || (pair_read && (step_branch + 4'd1 == 4'(j))) || (read_step && (read_branch == 4'(j)));
        memory_we[j] <= read_step && (read_branch == 4'(j));
        read_pending[j] <= memory_cs[j] && !memory_we[j];
      end
      if (word_valid) begin
        write_data <= word;
      end
    end
  end

  // the pointer moves after its write and is not read again for 12 steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (!released || (accept && step_restart)) begin
      pointer <= '0;
    end else begin
      for (int j = 0; j < BRANCHES; j++) begin
        if (memory_we[j]) begin
          pointer[j] <= (pointer[j] == branch_last[j]) ? 9'd0 : pointer[j] + 9'd1;
        end
      end
    end
  end

  // Branch j sits in macro row j / 4 (north first) and column j % 4 (west first). Each read
  // strip forwards its word only when it holds the selected branch, and the strips of a row
  // are ORed from west to east, so that one word per row runs along the band.
  localparam int COLUMNS = 4;

  logic [BRANCHES-1:0][31:0] east_word;
  logic [BRANCHES-1:0][7:0]  east_pair;

  for (genvar j = 0; j < BRANCHES; j++) begin : g_branch
    logic [31:0] west_word;
    logic [7:0]  west_pair;

    sram_512x32 memory (
      .clk(clk),
      .cs(memory_cs[j]),
      .we(memory_we[j]),
      .addr(pointer[j]),
      .wdata(write_data),
      .rdata(memory_rdata[j])
    );

    if (j % COLUMNS == 0) begin : g_west
      assign west_word = '0;
    end else begin : g_chain
      assign west_word = east_word[j-1];
    end

    // the odd branches of a row chain their bytes from column 1 to column 3
    if (j % COLUMNS == 3) begin : g_pair_chain
      assign west_pair = east_pair[j-2];
    end else begin : g_pair_west
      assign west_pair = '0;
    end

    read_strip #(
      .BRANCH(j)
    ) strip (
      .clk(clk),
      .rst_n(rst_n),
      .capture(read_pending[j]),
      .memory_word(memory_rdata[j]),
      .branch_next(write_branch),
      .west_word(west_word),
      .west_pair(west_pair),
      .east_word(east_word[j]),
      .east_pair(east_pair[j])
    );
  end

  // rows meet at the east end
  logic [31:0] selected_word;
  logic [7:0]  selected_pair;

  assign selected_word = east_word[3] | east_word[7] | east_word[11];
  assign selected_pair = east_pair[3] | east_pair[7] | east_pair[11];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_repetition <= '0;
      out_code_rate <= '0;
      out_odd <= 1'b0;
      out_word <= '0;
      out_pair <= '0;
    end else begin
      out_valid <= select_deliver && released;
      out_first <= select_first;
      out_repetition <= select_repetition;
      out_code_rate <= select_code_rate;
      out_odd <= select_odd;
      out_word <= selected_word;
      out_pair <= selected_pair;
    end
  end

endmodule

module elastic_buffer (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [63:0] lane_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        common_read,
  input  logic [1:0]  rd_en,
  input  logic [1:0]  consume_en,
  input  logic [1:0]  rewind,
  input  logic [1:0]  skip_en,
  input  logic [4:0]  skip_count,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic [5:0]  occupancy,
  output logic [5:0]  write_pointer,
  output logic [5:0]  read_pointer,
  output logic        lane_down
);

  localparam int DEPTH = 32;

  function automatic logic [5:0] gray_to_binary(input logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int i = 4; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [5:0] binary_to_gray(input logic [5:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic              lane_up;
  logic [63:0]       capture_data;
  logic [5:0]        write_ptr;
  logic [5:0]        write_ptr_next;
  logic [5:0]        write_gray;
  logic [5:0]        free_gray_lane;
  logic [5:0]        free_lane;
  logic              fifo_full;
  logic              write_en;
  logic [DEPTH-1:0]  entry_clk;
  logic [63:0]       entry [DEPTH];
  logic [5:0]        write_gray_core;
  logic              lane_up_core;
  logic              pointer_clear;
  logic [5:0]        write_core;
  logic [5:0]        head;
  logic [5:0]        free;
  logic [5:0]        free_gray;
  logic [1:0]        free_catch;
  logic [1:0]        free_step;
  logic [1:0]        read_step;
  logic [1:0][5:0]   rewind_head;
  logic [1:0][5:0]   head_case;
  logic [1:0][5:0]   free_case;
  logic [1:0][5:0]   free_gray_case;
  logic [1:0][5:0]   occupancy_case;
  logic [5:0]        free_plus;
  logic [5:0]        free_next;
  logic [5:0]        free_gray_next;
  logic [5:0]        head_skip;
  logic [5:0]        head_next;
  logic              read_now;
  logic [5:0]        occupancy_free;
  logic [5:0]        occupancy_head;
  logic [5:0]        occupancy_skip;
  logic [5:0]        occupancy_next;

  // lane side
  always_ff @(posedge lane_clk) begin
    capture_data <= lane_data;
  end

  sync_cell #(
    .WIDTH(6)
  ) free_sync (
    .clk(lane_clk),
    .rst_n(lane_rst_n),
    .d(free_gray),
    .q(free_gray_lane)
  );

  // a full buffer drops the incoming word so that unread words survive
  assign free_lane = gray_to_binary(free_gray_lane);
  assign fifo_full = (write_ptr - free_lane) == 6'(DEPTH);
  assign write_en = lane_up & ~fifo_full;
  assign write_ptr_next = write_ptr + 6'(write_en);

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      lane_up <= 1'b0;
      write_ptr <= '0;
      write_gray <= '0;
    end else begin
      lane_up <= 1'b1;
      write_ptr <= write_ptr_next;
      write_gray <= binary_to_gray(write_ptr_next);
    end
  end

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate entry_gate (
      .clk(lane_clk),
      .enable(write_en && (write_ptr[4:0] == 5'(i))),
      .test_enable(scan_en),
      .gclk(entry_clk[i])
    );

    logic [63:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= capture_data;
    end

    assign entry[i] = stored;
  end

  sync_cell #(
    .WIDTH(6)
  ) write_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(write_gray),
    .q(write_gray_core)
  );

  sync_cell lane_up_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(lane_up),
    .q(lane_up_core)
  );

  // the flag clear stays off in scan so that shift data never clears the read side
  assign lane_down = ~lane_up_core;
  assign pointer_clear = lane_down & ~test_mode;

  assign write_core = gray_to_binary(write_gray_core);
  assign write_pointer = write_core;
  assign read_pointer = head;

  // pointer and occupancy candidates come from registers alone. the commands come for both
  // outcomes of the common read, which selects between the two results at the very end
  assign free_plus = free + 6'd1;
  assign head_skip = head + 6'(skip_count);
  assign occupancy_free = write_core - free;
  assign occupancy_head = write_core - head;
  assign occupancy_skip = occupancy_head - 6'(skip_count);

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      // rewind never comes with a read
      free_catch[c] = consume_en[c] & (free != head);
      read_step[c] = rd_en[c] & ~rewind[c];
      free_step[c] = free_catch[c] | (consume_en[c] & read_step[c]);
      rewind_head[c] = free_catch[c] ? free_plus : free;
      head_case[c] = rewind[c] ? rewind_head[c] :
                     skip_en[c] ? (read_step[c] ? head_skip + 6'd1 : head_skip) :
                     (read_step[c] ? head + 6'd1 : head);

      // a consumed word is freed in its own read cycle and not one cycle later, because a lane
      // that leads the pace lane by 12 words has no spare entry for the later free pointer
      free_case[c] = free_step[c] ? free_plus : free;
      free_gray_case[c] = free_step[c] ? binary_to_gray(free_plus) : binary_to_gray(free);
      occupancy_case[c] = rewind[c] ? (free_catch[c] ? occupancy_free - 6'd1 : occupancy_free) :
                          skip_en[c] ? (read_step[c] ? occupancy_skip - 6'd1 : occupancy_skip) :
                          (read_step[c] ? occupancy_head - 6'd1 : occupancy_head);
    end
  end

  assign head_next = head_case[common_read];
  assign free_next = free_case[common_read];
  assign free_gray_next = free_gray_case[common_read];
  assign occupancy_next = occupancy_case[common_read];
  assign read_now = rd_en[common_read];

  // core side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      free <= '0;
      free_gray <= '0;
      occupancy <= '0;
      rd_valid <= 1'b0;
    end else if (pointer_clear) begin
      head <= '0;
      free <= '0;
      free_gray <= '0;
      occupancy <= write_core;
      rd_valid <= 1'b0;
    end else begin
      head <= head_next;
      free <= free_next;
      free_gray <= free_gray_next;
      occupancy <= occupancy_next;
      rd_valid <= read_now;
    end
  end

  // read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else if (read_now) begin
      rd_data <= entry[head[4:0]];
    end
  end

endmodule

module lane_receive #(
  parameter int NUM_LANES = 4
) (
  input  logic [NUM_LANES-1:0]       lane_clk,
  input  logic [NUM_LANES-1:0]       lane_rst_n,
  input  logic [NUM_LANES-1:0][63:0] lane_data,
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [3:0]                 lane_enable,
  input  logic [1:0]                 ref_lane,
  input  logic                       search_cmd,
  input  logic [6:0]                 align_threshold,
  input  logic                       comb_valid,
  input  logic [11:0]                comb_pos,
  input  logic                       comb_match,
  output logic                       d0_valid,
  output logic [11:0]                d0_pos,
  output logic [NUM_LANES-1:0]       d0_active,
  output logic [NUM_LANES-1:0][63:0] d0_slots,
  output logic                       released,
  output logic                       bridge,
  output logic                       header_live,
  output logic [NUM_LANES-1:0]       aligned,
  output logic [1:0]                 ref_used,
  output logic [NUM_LANES-1:0]       drop_event,
  output logic [NUM_LANES-1:0]       window_event,
  output logic [NUM_LANES-1:0]       overflow_event,
  output logic [NUM_LANES-1:0]       underflow_event,
  output logic                       full_search_event,
  output logic                       ref_moved_event,
  output logic                       bridge_event
);

  logic [NUM_LANES-1:0][1:0] rd_en;
  logic [NUM_LANES-1:0][1:0] consume_en;
  logic [NUM_LANES-1:0][1:0] rewind;
  logic [NUM_LANES-1:0][1:0] skip_en;
  logic [NUM_LANES-1:0][4:0] skip_count;
  logic [NUM_LANES-1:0]      rd_valid;
  logic [NUM_LANES-1:0][5:0] occupancy;
  logic [NUM_LANES-1:0][5:0] write_pointer;
  logic [NUM_LANES-1:0][5:0] read_pointer;
  logic [NUM_LANES-1:0]      lane_down;
  logic [NUM_LANES-1:0]      marker_clear;
  logic [NUM_LANES-1:0]      marker_valid;
  logic [NUM_LANES-1:0]      marker_match;
  logic [NUM_LANES-1:0][3:0] marker_tag;
  logic [NUM_LANES-1:0][2:0] generation;
  logic [NUM_LANES-1:0]      d0_marker_check;
  logic [NUM_LANES-1:0]      member;
  logic                      common_read;
  logic                      restart;
  logic [11:0]               next_pos;
  logic                      window_skip;
  logic                      window_wait;
  logic [4:0]                window_delta;
  logic                      marker_live;
  logic                      frame_lost;
  logic                      bridged;

  for (genvar k = 0; k < NUM_LANES; k++) begin : g_lane
    elastic_buffer buffer (
      .lane_clk(lane_clk[k]),
      .lane_rst_n(lane_rst_n[k]),
      .lane_data(lane_data[k]),
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .common_read(common_read),
      .rd_en(rd_en[k]),
      .consume_en(consume_en[k]),
      .rewind(rewind[k]),
      .skip_en(skip_en[k]),
      .skip_count(skip_count[k]),
      .rd_valid(rd_valid[k]),
      .rd_data(d0_slots[k]),
      .occupancy(occupancy[k]),
      .write_pointer(write_pointer[k]),
      .read_pointer(read_pointer[k]),
      .lane_down(lane_down[k])
    );

    // the lane's reset flag restarts its window's fill, so a marker cut by the reset never matches.
    // the clear stays off in scan, as the buffer's pointer clear does
    assign marker_clear[k] = lane_down[k] & ~test_mode;

    // the tag carries the search generation and the pilot-end check of the word
    marker_detect #(
      .SAMPLE_W(8),
      .TAG_W(4)
    ) marker (
      .clk(clk),
      .rst_n(rst_n),
      .clear(marker_clear[k]),
      .in_valid(rd_valid[k]),
      .in_slots(d0_slots[k]),
      .in_tag({generation[k], d0_marker_check[k]}),
      .threshold(align_threshold),
      .out_valid(marker_valid[k]),
      .out_tag(marker_tag[k]),
      .match(marker_match[k]),
      .match_count()
    );
  end

  deskew_ctrl #(
    .NUM_LANES(NUM_LANES)
  ) deskew (
    .clk(clk),
    .rst_n(rst_n),
    .lane_enable(lane_enable[NUM_LANES-1:0]),
    .ref_lane(ref_lane),
    .search_cmd(search_cmd),
    .lane_down(lane_down),
    .occupancy(occupancy),
    .write_pointer(write_pointer),
    .read_pointer(read_pointer),
    .marker_valid(marker_valid),
    .marker_match(marker_match),
    .marker_tag(marker_tag),
    .comb_valid(comb_valid),
    .comb_pos(comb_pos),
    .comb_match(comb_match),
    .next_pos(next_pos),
    .window_skip(window_skip),
    .window_wait(window_wait),
    .window_delta(window_delta),
    .marker_live(marker_live),
    .frame_lost(frame_lost),
    .rd_en(rd_en),
    .consume_en(consume_en),
    .rewind(rewind),
    .skip_en(skip_en),
    .skip_count(skip_count),
    .generation(generation),
    .common_read(common_read),
    .restart(restart),
    .member(member),
    .released(released),
    .bridge(bridged),
    .bridge_status(bridge),
    .aligned(aligned),
    .ref_used(ref_used),
    .drop_event(drop_event),
    .window_event(window_event),
    .overflow_event(overflow_event),
    .underflow_event(underflow_event),
    .full_search_event(full_search_event),
    .ref_moved_event(ref_moved_event),
    .bridge_event(bridge_event)
  );

  frame_timing #(
    .NUM_LANES(NUM_LANES)
  ) timing (
    .clk(clk),
    .rst_n(rst_n),
    .restart(restart),
    .released(released),
    .bridge(bridged),
    .common_read(common_read),
    .member(member),
    .next_pos(next_pos),
    .window_skip(window_skip),
    .window_wait(window_wait),
    .window_delta(window_delta),
    .d0_valid(d0_valid),
    .d0_pos(d0_pos),
    .d0_active(d0_active),
    .d0_marker_check(d0_marker_check),
    .marker_live(marker_live),
    .header_live(header_live),
    .frame_lost(frame_lost)
  );

endmodule

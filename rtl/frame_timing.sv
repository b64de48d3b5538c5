module frame_timing
  import nadir_pkg::*;
#(
  parameter int NUM_LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 restart,
  input  logic                 released,
  input  logic                 bridge,
  input  logic                 common_read,
  input  logic [NUM_LANES-1:0] member,
  output logic [11:0]          next_pos,
  output logic                 window_skip,
  output logic                 window_wait,
  output logic [4:0]           window_delta,
  output logic                 d0_valid,
  output logic [11:0]          d0_pos,
  output logic [NUM_LANES-1:0] d0_active,
  output logic [NUM_LANES-1:0] d0_marker_check,
  output logic                 marker_live,
  output logic                 header_live,
  output logic                 frame_lost
);

  logic [NUM_LANES-1:0] active;
  logic [11:0]          pos_next;
  logic [11:0]          pos_step;
  logic [11:0]          delta_hold;
  logic [11:0]          delta_step;
  logic                 skip_next;
  logic                 wait_next;
  logic [4:0]           delta_low_next;
  logic                 frame_start;
  logic                 pilot_end;
  logic                 release_read;
  logic                 activate;
  logic                 live_now;
  logic [1:0]           undecoded;

  // the stream restarts at the header of the release frame
  // window figures for both outcomes of the late common read
  assign pos_step = next_pos + 12'd1;
  assign pos_next = restart ? 12'(HEADER_POS) : (common_read ? pos_step : next_pos);
  assign delta_hold = next_pos - 12'(HEADER_POS);
  assign delta_step = pos_step - 12'(HEADER_POS);
  assign skip_next = restart || (common_read ? delta_step <= 12'(JOIN_WINDOW) : delta_hold <= 12'(JOIN_WINDOW));
  assign wait_next = !restart && (common_read ? delta_step >= 12'(FRAME_WORDS - JOIN_WINDOW) :
                                                delta_hold >= 12'(FRAME_WORDS - JOIN_WINDOW));
  assign delta_low_next = restart ? 5'd0 : (common_read ? delta_step[4:0] : delta_hold[4:0]);
  assign frame_start = next_pos == 12'(MARKER_POS);
  assign pilot_end = next_pos == 12'(PILOT_LAST);
  assign release_read = common_read && (!released || bridge);

  // lanes held at the release are active from its read, so the release frame is delivered;
  // a lane that joins later waits for the next frame start, where its gain loop starts.
  // a bridge ends in a release, and its other reads carry no lane
  assign activate = common_read && (frame_start || release_read);
  assign live_now = |(member & (active | {NUM_LANES{activate}}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_pos <= 12'(HEADER_POS);
      window_skip <= 1'b1;
      window_wait <= 1'b0;
      window_delta <= '0;
    end else begin
      next_pos <= pos_next;
      window_skip <= skip_next;
      window_wait <= wait_next;
      window_delta <= delta_low_next;
    end
  end

  // lane activity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
    end else if (restart) begin
      active <= '0;
    end else begin
      active <= member & (active | {NUM_LANES{activate}});
    end
  end

  // Lanes active at pos 53 and pos 63 of a frame, which the frame lock and the header decoder
  // read several cycles later. Three frames in a row without a decoded header end a bridge in a
  // full search.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_live <= 1'b1;
      header_live <= 1'b1;
      undecoded <= '0;
      frame_lost <= 1'b0;
    end else begin
      frame_lost <= 1'b0;
      if (restart) begin
        undecoded <= '0;
      end else if (common_read && (next_pos == 12'(HEADER_LAST))) begin
        header_live <= live_now;
        undecoded <= live_now ? 2'd0 : undecoded + 2'd1;
        frame_lost <= !live_now && (undecoded == 2'd2);
      end
      if (common_read && (next_pos == 12'(PILOT_LAST))) begin
        marker_live <= live_now;
      end
    end
  end

  // read strobes, one cycle after the read with the buffers' read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d0_valid <= 1'b0;
      d0_pos <= '0;
      d0_active <= '0;
      d0_marker_check <= '0;
    end else begin
      d0_valid <= common_read;
      d0_pos <= next_pos;
      d0_active <= {NUM_LANES{common_read}} & member & (active | {NUM_LANES{activate}});
      d0_marker_check <= {NUM_LANES{common_read & pilot_end}} & member & active;
    end
  end

endmodule

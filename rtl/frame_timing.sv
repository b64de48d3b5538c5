module frame_timing
  import nadir_pkg::*;
#(
  parameter int NUM_LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 restart,
  input  logic                 released,
  input  logic                 common_read,
  input  logic [NUM_LANES-1:0] member,
  output logic [11:0]          next_pos,
  output logic                 window_skip,
  output logic                 window_wait,
  output logic [4:0]           window_delta,
  output logic                 d0_valid,
  output logic [11:0]          d0_pos,
  output logic [NUM_LANES-1:0] d0_active,
  output logic [NUM_LANES-1:0] d0_marker_check
);

  logic [NUM_LANES-1:0] active;
  logic [11:0]          pos_next;
  logic [11:0]          delta_next;
  logic                 frame_start;
  logic                 pilot_end;
  logic                 release_read;
  logic                 activate;

  // the stream restarts at the header of the release frame
  assign pos_next = restart ? 12'(HEADER_POS) : next_pos + 12'(common_read);
  assign delta_next = pos_next - 12'(HEADER_POS);
  assign frame_start = next_pos == 12'(MARKER_POS);
  assign pilot_end = next_pos == 12'(PILOT_LAST);
  assign release_read = common_read && !released;

  // lanes held at the release are active from its read, so the release frame is delivered;
  // a lane that joins later waits for the next frame start, where its gain loop starts
  assign activate = common_read && (frame_start || release_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_pos <= 12'(HEADER_POS);
      window_skip <= 1'b1;
      window_wait <= 1'b0;
      window_delta <= '0;
    end else begin
      next_pos <= pos_next;
      window_skip <= delta_next <= 12'(JOIN_WINDOW);
      window_wait <= delta_next >= 12'(FRAME_WORDS - JOIN_WINDOW);
      window_delta <= delta_next[4:0];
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

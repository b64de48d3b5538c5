// A netlist run defines these with the names of the flip-flops' outputs before this file.
`ifndef PROBE_RELEASED
`define PROBE_RELEASED nadir_demod_tb.dut.u_receive.deskew.released
`define PROBE_READ_VALID nadir_demod_tb.dut.u_receive.timing.d0_valid
`define PROBE_READ_POS nadir_demod_tb.dut.u_receive.timing.d0_pos
`endif

module release_probe;

  localparam int FRAME_WORDS = 4096;
  localparam int RELEASE_POS = 54;
  localparam int START_POS = 65;
  localparam int START_READS = 11;

  logic        released;
  logic        read_valid;
  logic [11:0] read_pos;
  logic        was_released = 1'b0;
  real         edge_time = 0.0;
  int          reads = -1;
  int          due = 0;

  assign released = `PROBE_RELEASED;
  assign read_valid = `PROBE_READ_VALID;
  assign read_pos = `PROBE_READ_POS;

  always @(posedge nadir_demod_tb.core_clk) edge_time = $realtime;

  // Registers have settled by the falling edge, and the bench's edge count then names the
  // rising edge that wrote them. The release read is the cycle that ends at that edge, so
  // it started one core period earlier.
  always @(negedge nadir_demod_tb.core_clk) begin
    int lane;
    int word;
    int frame;
    real launch;
    real start;
    lane = nadir_demod_tb.ref_lane;
    if (released === 1'b1 && !was_released) begin
      frame = nadir_demod_tb.release_frame;
      word = nadir_demod_tb.skew[lane] + FRAME_WORDS * frame + RELEASE_POS;
      launch = nadir_demod_tb.capture_time[lane][word] - nadir_demod_tb.lane_period;
      start = edge_time - nadir_demod_tb.core_period;
      $display("PROBE release of frame %0d at edge %0d, read from %0.3f ns, reference lane %0d launched pos %0d at %0.3f ns",
               frame, nadir_demod_tb.core_edges, start, lane, RELEASE_POS, launch);
      reads = 0;
      due = START_READS + nadir_demod_tb.d_cycles;
    end else if (reads >= 0 && read_valid === 1'b1) begin
      reads++;
      if (reads == due) begin
        $display("PROBE read %0d after the release, of pos %0d, at edge %0d", reads, read_pos,
                 nadir_demod_tb.core_edges);
        reads = -1;
      end
    end
    if (released === 1'b0) reads = -1;
    was_released = released === 1'b1;
  end

endmodule

bind nadir_demod_tb release_probe probe ();

`timescale 1ns/1ps

module gain_loop_probe;

  localparam int HISTORY = 8;

  int bound = 8;
  int worst = 0;
  int best = 0;
  int closures = 0;
  int faults = 0;

  initial begin
    if (!$value$plusargs("gain_bound=%d", bound)) bound = 8;
  end

  function automatic void fault(string message);
    faults++;
    $display("%0.3f ns GAIN LOOP ERROR %s", $realtime, message);
    if (faults == 1) $error("gain_loop_probe: %s", message);
  endfunction

  function automatic void closure(int k, int cycles);
    if (closures == 0 || cycles > worst) worst = cycles;
    if (closures == 0 || cycles < best) best = cycles;
    closures++;
    if (cycles > bound)
      fault($sformatf("lane %0d: %0d core cycles from a sample to the gain that corrects it, bound %0d", k, cycles, bound));
  endfunction

  // Each lane's loop is sampled at the falling core edge, when the word for the next rising edge
  // stands at the multipliers and stage 2 offers the accumulator value that the edge loads. Words
  // are numbered in order of entry, and a word three valid words after an active one, in the same
  // active run, must be multiplied by that word's accumulator value.
  for (genvar k = 0; k < 4; k++) begin : lane
    int entered = 0;
    int finished = 0;
    bit restarted = 0;
    int run [HISTORY];
    int entry_edge [HISTORY];
    logic [19:0] acc_after [HISTORY];
    logic [11:0] gain;

    always @(negedge nadir_demod_tb.core_clk) begin
      int edge_number;
      int slot;
      int back;
      edge_number = nadir_demod_tb.core_edges + 1;

      // a full search ends every run without an inactive word, and the next release starts the
      // loops at their initial gain again
      if (!nadir_demod_tb.dut.released) restarted = 1;

      // accumulator of the word leaving stage 2
      if (nadir_demod_tb.dut.u_combine.g_lane[k].u_gain.s2_valid) begin
        if (nadir_demod_tb.dut.u_combine.g_lane[k].u_gain.s2_active)
          acc_after[finished % HISTORY] = nadir_demod_tb.dut.u_combine.g_lane[k].u_gain.acc_hold;
        finished++;
      end

      // word entering the multipliers, with the gain that it meets
      if (nadir_demod_tb.dut.u_combine.g_lane[k].u_gain.in_valid) begin
        slot = entered % HISTORY;
        back = (entered + HISTORY - 3) % HISTORY;
        gain = nadir_demod_tb.dut.u_combine.g_lane[k].u_gain.gain_pair0;
        if (gain !== nadir_demod_tb.dut.u_combine.g_lane[k].u_gain.gain_pair1
            || gain !== nadir_demod_tb.dut.u_combine.g_lane[k].u_gain.gain_pair2
            || gain !== nadir_demod_tb.dut.u_combine.g_lane[k].u_gain.gain_pair3)
          fault($sformatf("lane %0d: gain copies differ at edge %0d", k, edge_number));
        if (!nadir_demod_tb.dut.u_combine.g_lane[k].u_gain.in_active) begin
          run[slot] = -1;
        end else begin
          run[slot] = (entered > 0 && !restarted && run[(entered + HISTORY - 1) % HISTORY] >= 0)
                      ? run[(entered + HISTORY - 1) % HISTORY] + 1 : 0;
          if (run[slot] >= 3) begin
            if (entered - finished > 3)
              fault($sformatf("lane %0d: word %0d enters before the word three back has left stage 2", k, entered));
            else if (gain !== acc_after[back][19:8])
              fault($sformatf("lane %0d: edge %0d multiplies by gain 0x%03h, the accumulator three words back gives 0x%03h",
                              k, edge_number, gain, acc_after[back][19:8]));
            else
              closure(k, edge_number - entry_edge[back]);
          end else if (gain !== nadir_demod_tb.dut.u_combine.g_lane[k].u_gain.gain_init) begin
            fault($sformatf("lane %0d: word %0d of its run has gain 0x%03h, not the initial gain", k, run[slot], gain));
          end
        end
        entry_edge[slot] = edge_number;
        entered++;
        restarted = 0;
      end
    end
  end

  final begin
    if (closures == 0) begin
      $display("GAIN LOOP FAIL: no gain correction seen");
    end else if (faults == 0) begin
      $display("GAIN LOOP PASS: %0d corrections in 4 lanes, %0d to %0d core cycles from a sample to its gain (bound %0d)",
               closures, best, worst, bound);
    end else begin
      $display("GAIN LOOP FAIL: %0d faults, %0d to %0d core cycles over %0d corrections (bound %0d)",
               faults, best, worst, closures, bound);
    end
  end

endmodule

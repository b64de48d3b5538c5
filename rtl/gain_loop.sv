module gain_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] gain_init,
  input  logic        released,
  input  logic [7:0]  gain_target,
  input  logic [2:0]  gain_mu,
  input  logic        in_valid,
  input  logic        in_active,
  input  logic [63:0] in_slots,
  output logic        out_active,
  output logic [63:0] out_slots,
  output logic [11:0] gain
);

  localparam int LATENCY = 2;
  localparam int LOOP_CYCLES = 3;

  // one gain copy drives two slot multipliers, to keep the fanout inside the loop small.
  // the copies are equal by design and must be kept apart through synthesis.
  (* keep *) logic [11:0] gain_pair0;
  (* keep *) logic [11:0] gain_pair1;
  (* keep *) logic [11:0] gain_pair2;
  (* keep *) logic [11:0] gain_pair3;

  logic [7:0][11:0] slot_gain;
  logic [7:0][7:0]  sample;

  logic             s1_valid;
  logic             s1_active;
  logic             s1_first;
  logic [7:0][15:0] product_low;
  logic [7:0][15:0] product_high;
  logic [3:0]       peak_select0;
  logic [3:0]       peak_select1;

  logic [7:0][19:0] product;
  logic [7:0][7:0]  corrected;
  logic [7:0]       peak0;
  logic [7:0]       peak1;
  logic             round_up;
  logic [16:0]      offset_next;

  logic             s2_valid;
  logic             s2_active;
  logic             s2_first;
  logic [13:0]      peak_term0;
  logic [13:0]      peak_term1;
  logic [16:0]      step_offset;

  logic [19:0]      acc;
  logic [19:0]      acc_back1;
  logic [19:0]      acc_back2;
  logic [19:0]      acc_init;
  logic [19:0]      acc_prev;
  logic [21:0]      acc_sum;
  logic [19:0]      acc_next;
  logic [19:0]      acc_hold;
  logic [19:0]      acc_back1_hold;
  logic [19:0]      acc_back2_hold;

  logic [7:0]       target;
  logic [2:0]       mu;
  logic [16:0]      offset_even;
  logic [16:0]      offset_odd;

  logic [1:0]       run_count;
  logic [1:0]       run_count_next;
  logic [1:0]       in_flight;
  logic [11:0]      gain_next;

  // argmax of four raw samples, ties to the lowest slot
  function automatic logic [3:0] peak_onehot(input logic [7:0] a0, input logic [7:0] a1,
                                             input logic [7:0] a2, input logic [7:0] a3);
    logic [3:0] select;
    select[0] = (a0 >= a1) && (a0 >= a2) && (a0 >= a3);
    select[1] = (a1 > a0) && (a1 >= a2) && (a1 >= a3);
    select[2] = (a2 > a0) && (a2 > a1) && (a2 >= a3);
    select[3] = (a3 > a0) && (a3 > a1) && (a3 > a2);
    return select;
  endfunction

  function automatic logic [7:0] pick(input logic [3:0] select, input logic [7:0] c0,
                                      input logic [7:0] c1, input logic [7:0] c2,
                                      input logic [7:0] c3);
    return ({8{select[0]}} & c0) | ({8{select[1]}} & c1) | ({8{select[2]}} & c2) | ({8{select[3]}} & c3);
  endfunction

  assign slot_gain[0] = gain_pair0;
  assign slot_gain[1] = gain_pair0;
  assign slot_gain[2] = gain_pair1;
  assign slot_gain[3] = gain_pair1;
  assign slot_gain[4] = gain_pair2;
  assign slot_gain[5] = gain_pair2;
  assign slot_gain[6] = gain_pair3;
  assign slot_gain[7] = gain_pair3;

  assign sample = in_slots;

  // stage 1: half products and symbol argmax
  // the peak of the corrected samples is the corrected sample at the raw argmax, because the
  // correction is monotonic. finding it on raw samples keeps the compare out of stage 3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_active <= 1'b0;
      s1_first <= 1'b0;
      product_low <= '0;
      product_high <= '0;
      peak_select0 <= '0;
      peak_select1 <= '0;
    end else begin
      s1_valid <= in_valid;
      s1_active <= in_active;
      s1_first <= run_count == 2'd0;
      for (int i = 0; i < 8; i++) begin
        product_low[i] <= sample[i][3:0] * slot_gain[i];
        product_high[i] <= sample[i][7:4] * slot_gain[i];
      end
      peak_select0 <= peak_onehot(sample[0], sample[1], sample[2], sample[3]);
      peak_select1 <= peak_onehot(sample[4], sample[5], sample[6], sample[7]);
    end
  end

  // stage 2: product, saturation, peaks
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      product[i] = {4'd0, product_low[i]} + {product_high[i], 4'd0};
      corrected[i] = (product[i][19:16] != 4'd0) ? 8'hff : product[i][15:8];
    end
  end

  assign peak0 = pick(peak_select0, corrected[0], corrected[1], corrected[2], corrected[3]);
  assign peak1 = pick(peak_select1, corrected[4], corrected[5], corrected[6], corrected[7]);

  // loop settings, registered in every lane
  // each lane keeps its own copy so that synthesis cannot share the settings logic between the
  // lanes. a settings write therefore reaches the loop one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target <= '0;
      mu <= '0;
    end else begin
      target <= gain_target;
      mu <= gain_mu;
    end
  end

  // error split into terms that need no carry before the integrator
  // e = target - ((pk0 + pk1) >> 1) = (target - 255) + (~pk0 >> 1) + (~pk1 >> 1) + (~pk0[0] | ~pk1[0])
  // both offsets come from registers, so the late rounding bit only picks one
  assign offset_even = 17'($signed({9'd0, target}) - 17'sd255) << mu;
  assign offset_odd = 17'($signed({9'd0, target}) - 17'sd254) << mu;
  assign round_up = !(peak0[0] && peak1[0]);
  assign offset_next = round_up ? offset_odd : offset_even;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_active <= 1'b0;
      s2_first <= 1'b0;
      out_slots <= '0;
      peak_term0 <= '0;
      peak_term1 <= '0;
      step_offset <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_active <= s1_active;
      s2_first <= s1_first;
      out_slots <= corrected;
      peak_term0 <= {7'd0, ~peak0[7:1]} << mu;
      peak_term1 <= {7'd0, ~peak1[7:1]} << mu;
      step_offset <= offset_next;
    end
  end

  assign out_active = s2_active;

  // stage 3: integrator with clamp
  assign acc_init = {gain_init, 8'd0};
  assign acc_prev = s2_first ? acc_init : acc;
  assign acc_sum = {2'd0, acc_prev} + {8'd0, peak_term0} + {8'd0, peak_term1} + {{5{step_offset[16]}}, step_offset};

  always_comb begin
    if (acc_sum[21]) begin
      acc_next = '0;
    end else if (acc_sum[20]) begin
      acc_next = '1;
    end else begin
      acc_next = acc_sum[19:0];
    end
  end

  // acc history, newest first
  always_comb begin
    acc_hold = acc;
    acc_back1_hold = acc_back1;
    acc_back2_hold = acc_back2;
    if (!released) begin
      acc_hold = acc_init;
      acc_back1_hold = acc_init;
      acc_back2_hold = acc_init;
    end else if (s2_valid && s2_active) begin
      acc_hold = acc_next;
      acc_back1_hold = acc;
      acc_back2_hold = acc_back1;
    end else if (s2_valid) begin
      acc_hold = acc_init;
      acc_back1_hold = acc_init;
      acc_back2_hold = acc_init;
    end
  end

  // gain for the next word: acc three words back
  // active words since the last inactive one, counting the word in stage 1, saturating at 3
  always_comb begin
    run_count_next = run_count;
    if (!released || (in_valid && !in_active)) begin
      run_count_next = 2'd0;
    end else if (in_valid && run_count != 2'd3) begin
      run_count_next = run_count + 2'd1;
    end
  end

  // words in stages 1 and 2 have not reached acc yet, and each one in flight moves the pick one
  // entry newer. this keeps the lag at three words whatever the idle cycles.
  assign in_flight = {1'b0, in_valid} + {1'b0, s1_valid};

  always_comb begin
    if (run_count_next != 2'd3) begin
      gain_next = gain_init;
    end else if (in_flight == 2'd2) begin
      gain_next = acc_hold[19:8];
    end else if (in_flight == 2'd1) begin
      gain_next = acc_back1_hold[19:8];
    end else begin
      gain_next = acc_back2_hold[19:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
      acc_back1 <= '0;
      acc_back2 <= '0;
      run_count <= '0;
      gain_pair0 <= '0;
      gain_pair1 <= '0;
      gain_pair2 <= '0;
      gain_pair3 <= '0;
    end else begin
      acc <= acc_hold;
      acc_back1 <= acc_back1_hold;
      acc_back2 <= acc_back2_hold;
      run_count <= run_count_next;
      gain_pair0 <= gain_next;
      gain_pair1 <= gain_next;
      gain_pair2 <= gain_next;
      gain_pair3 <= gain_next;
    end
  end

  assign gain = gain_pair0;

endmodule

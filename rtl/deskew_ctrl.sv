module deskew_ctrl
  import nadir_pkg::*;
#(
  parameter int NUM_LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [NUM_LANES-1:0]      lane_enable,
  input  logic [1:0]                ref_lane,
  input  logic                      search_cmd,
  input  logic [NUM_LANES-1:0]      lane_down,
  input  logic [NUM_LANES-1:0][5:0] occupancy,
  input  logic [NUM_LANES-1:0][5:0] write_pointer,
  input  logic [NUM_LANES-1:0][5:0] read_pointer,
  input  logic [NUM_LANES-1:0]      marker_valid,
  input  logic [NUM_LANES-1:0]      marker_match,
  input  logic [NUM_LANES-1:0][3:0] marker_tag,
  input  logic                      comb_valid,
  input  logic [11:0]               comb_pos,
  input  logic                      comb_match,
  input  logic [11:0]               next_pos,
  input  logic                      window_skip,
  input  logic                      window_wait,
  input  logic [4:0]                window_delta,
  input  logic                      marker_live,
  input  logic                      frame_lost,
  output logic [NUM_LANES-1:0][1:0] rd_en,
  output logic [NUM_LANES-1:0][1:0] consume_en,
  output logic [NUM_LANES-1:0][1:0] rewind,
  output logic [NUM_LANES-1:0][1:0] skip_en,
  output logic [NUM_LANES-1:0][4:0] skip_count,
  output logic [NUM_LANES-1:0][2:0] generation,
  output logic                      common_read,
  output logic                      restart,
  output logic [NUM_LANES-1:0]      member,
  output logic                      released,
  output logic                      bridge,
  output logic                      bridge_status,
  output logic [NUM_LANES-1:0]      aligned,
  output logic [1:0]                ref_used,
  output logic [NUM_LANES-1:0]      drop_event,
  output logic [NUM_LANES-1:0]      window_event,
  output logic [NUM_LANES-1:0]      overflow_event,
  output logic [NUM_LANES-1:0]      underflow_event,
  output logic                      full_search_event,
  output logic                      ref_moved_event,
  output logic                      bridge_event
);

  typedef enum logic [1:0] {
    ABSENT  = 2'd0,
    SEARCH  = 2'd1,
    HELD    = 2'd2,
    ALIGNED = 2'd3
  } lane_state_t;

  localparam int TIMEOUT_BITS = 15;
  localparam int SETTLE_SAMPLES = 16;
  localparam logic signed [5:0] SETTLE_HALF = 6'(SETTLE_SAMPLES / 2);
  localparam int PATTERN_LAST = 16;
  localparam int STOP_SLOTS = 16;
  localparam int BRIDGE_LEAD = 5;

  lane_state_t [NUM_LANES-1:0]      state;
  lane_state_t [NUM_LANES-1:0]      state_next;
  logic [NUM_LANES-1:0][2:0]        generation_next;
  logic signed [7:0]                read_level [NUM_LANES];
  logic signed [7:0]                level [NUM_LANES];
  logic signed [7:0]                level_up [NUM_LANES];
  logic signed [7:0]                level_down [NUM_LANES];
  logic signed [7:0]                level_lead [NUM_LANES];
  logic [NUM_LANES-1:0]             join_pending;
  logic [NUM_LANES-1:0]             join_now;
  logic signed [7:0]                join_level [NUM_LANES];
  logic signed [7:0]                join_level_next [NUM_LANES];
  logic signed [7:0]                read_level_next [NUM_LANES];
  logic signed [7:0]                settle_level_next [NUM_LANES];
  logic [NUM_LANES-1:0][4:0]        settle_count;
  logic [NUM_LANES-1:0][4:0]        settle_count_next;
  logic signed [5:0]                settle_vote [NUM_LANES];
  logic signed [5:0]                settle_vote_next [NUM_LANES];
  logic [NUM_LANES-1:0][1:0]        miss_count;
  logic [NUM_LANES-1:0][1:0]        miss_count_next;
  logic [NUM_LANES-1:0]             marker_lost;
  logic [NUM_LANES-1:0]             marker_lost_next;
  logic [1:0]                       comb_miss;
  logic                             ref_live;
  logic [1:0]                       ref_used_next;
  logic [NUM_LANES-1:0]             ref_select;
  logic [NUM_LANES-1:0]             ref_select_next;
  logic [NUM_LANES-1:0]             ref_in;
  logic [NUM_LANES-1:0]             first_joinable;
  logic                             ref_joinable;
  logic                             stop_move;
  logic [TIMEOUT_BITS-1:0]          search_timer;
  logic [NUM_LANES-1:0]             entered;
  logic [NUM_LANES-1:0]             drain;
  logic [NUM_LANES-1:0]             drain_next;
  logic [NUM_LANES-1:0]             armed;
  logic [NUM_LANES-1:0]             armed_next;
  logic [NUM_LANES-1:0][11:0]       arm_count;
  logic [NUM_LANES-1:0][11:0]       arm_count_next;
  logic                             released_once;
  logic [NUM_LANES-1:0][5:0]        write_last;
  logic [NUM_LANES-1:0]             crossed;
  logic                             catch_up;

  logic [NUM_LANES-1:0]             present;
  logic [NUM_LANES-1:0]             overflow;
  logic [NUM_LANES-1:0]             draining;
  logic [NUM_LANES-1:0]             judged;
  logic [NUM_LANES-1:0]             paired;
  logic                             confirm;
  logic [NUM_LANES-1:0]             ready;
  logic [NUM_LANES-1:0]             result_current;
  logic [NUM_LANES-1:0]             drop;
  logic [NUM_LANES-1:0]             out_of_window;
  logic [NUM_LANES-1:0]             drop_overflow;
  logic [NUM_LANES-1:0]             drop_underflow;
  logic                             ref_ok;
  logic [1:0]                       ref_choice;
  logic [1:0]                       ref_following;
  logic [1:0]                       pace_lane;
  logic                             any_aligned;
  logic                             pace_ready;
  logic [5:0]                       ref_occupancy;
  logic                             ref_held;
  logic                             ref_crossed;
  logic                             ref_present;
  logic                             ref_down;
  logic [5:0]                       ref_write;
  logic [5:0]                       ref_head;
  logic                             ref_join;
  logic                             pace_valid;
  logic                             pace_ok;
  logic                             pace_ok_next;
  logic [5:0]                       pace_pointer;
  logic [5:0]                       pace_pointer_next;
  logic [5:0]                       pace_join;
  logic [5:0]                       pace_level_join;
  logic [5:0]                       pace_level_hold;
  logic [5:0]                       pace_level;
  logic [5:0]                       pace_level_next;
  logic signed [7:0]                join_base;
  logic                             join_base_fixed;
  logic                             release_read;
  logic                             comb_check;
  logic                             comb_lost;
  logic                             ref_timeout;
  logic                             payload_next;
  logic [NUM_LANES-1:0]             held;
  logic [NUM_LANES-1:0]             joinable;
  logic                             any_joinable;
  logic                             any_held;
  logic [1:0]                       held_choice;
  logic                             bridge_move;
  logic                             bridge_moved;
  logic                             bridge_stop;
  logic                             bridge_read;
  logic                             bridge_seen;
  logic                             opening;
  logic [4:0]                       pattern_count;
  logic                             pattern_slot;
  logic [4:0]                       stop_slots;
  logic [4:0]                       make_up;

  // a join loads read_level one cycle late, from the level registered in the join cycle, to
  // keep the join decision off its input. until then the registered join level stands in for it
  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      level[k] = join_pending[k] ? join_level[k] : read_level[k];
      level_up[k] = join_pending[k] ? join_level[k] + 8'sd1 : read_level[k] + 8'sd1;
      level_down[k] = join_pending[k] ? join_level[k] - 8'sd1 : read_level[k] - 8'sd1;
      level_lead[k] = join_pending[k] ? join_level[k] - $signed({2'b00, occupancy[k]}) :
                                        read_level[k] - $signed({2'b00, occupancy[k]});
    end
  end

  // per-lane status
  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      present[k] = lane_enable[k] & ~lane_down[k];
      overflow[k] = occupancy[k] >= 6'(OVERFLOW_LEVEL);
      draining[k] = (entered[k] | drain[k]) & (occupancy[k] >= 6'(DRAIN_LEVEL));
      ready[k] = join_pending[k] ? $signed({2'b00, occupancy[k]}) >= join_level[k] :
                                 $signed({2'b00, occupancy[k]}) >= read_level[k];
      result_current[k] = marker_valid[k] && (marker_tag[k][3:1] == generation[k]);
      judged[k] = (state[k] == SEARCH) && present[k] && !draining[k] && !drain[k] && result_current[k];
      paired[k] = armed[k] && (arm_count[k] == 12'(FRAME_WORDS - 1));
      aligned[k] = state[k] == ALIGNED;
      held[k] = state[k] == HELD;
      joinable[k] = held[k] && present[k] && !overflow[k];
    end
  end

  // reference lane
  always_comb begin
    ref_ok = 1'b0;
    ref_choice = ref_used;
    ref_following = ref_used;
    for (int k = NUM_LANES - 1; k >= 0; k--) begin
      if (lane_enable[k]) begin
        ref_choice = 2'(k);
      end
      if (k == int'(ref_lane)) begin
        ref_ok = present[k];
      end
    end
    if (ref_ok) begin
      ref_choice = ref_lane;
    end
    for (int i = NUM_LANES - 1; i >= 1; i--) begin
      for (int k = 0; k < NUM_LANES; k++) begin
        if (k == (int'(ref_used) + i) % NUM_LANES && lane_enable[k]) begin
          ref_following = 2'(k);
        end
      end
    end
  end

  // pace lane and read condition
  assign any_aligned = |aligned;

  always_comb begin
    logic ref_aligned;
    ref_aligned = 1'b0;
    ref_occupancy = '0;
    ref_held = 1'b0;
    ref_crossed = 1'b0;
    ref_present = 1'b0;
    ref_down = 1'b0;
    ref_write = '0;
    ref_head = '0;
    for (int k = 0; k < NUM_LANES; k++) begin
      ref_aligned |= ref_in[k] & aligned[k];
      ref_occupancy |= {6{ref_in[k]}} & occupancy[k];
      ref_held |= ref_in[k] & (state[k] == HELD);
      ref_crossed |= ref_in[k] & crossed[k];
      ref_present |= ref_in[k] & present[k];
      ref_down |= ref_in[k] & lane_down[k];
      ref_write |= {6{ref_in[k]}} & write_pointer[k];
      ref_head |= {6{ref_in[k]}} & read_pointer[k];
    end
    pace_lane = ref_used;
    if (!ref_aligned) begin
      for (int k = NUM_LANES - 1; k >= 0; k--) begin
        if (aligned[k]) begin
          pace_lane = 2'(k);
        end
      end
    end
    // the reference lane's write pointer keeps pacing while the lane is disabled or searching,
    // and another lane with its offset takes over only while the reference lane is in reset.
    // in a bridge the pattern stands in for both, so that the late lane level meets it last
    pace_ready = any_aligned ? (pace_valid && pace_ok) : bridge_read;
    for (int k = 0; k < NUM_LANES; k++) begin
      if (any_aligned && !pace_valid && k == int'(pace_lane)) begin
        pace_ready = ready[k];
      end
    end

    // without a pace pointer the join base is the pace lane's lead, which is resolved below
    // for every candidate lane so that the late pace lane only selects a result.
    // the reference lane has no offset at the release
    // a bridge ends in a release, which measures every offset against the reference lane
    join_base_fixed = !released || pace_valid || bridge;
    join_base = (released && !bridge) ? 8'(READ_POINT) - $signed({2'b00, pace_level}) :
                                        8'(READ_POINT) - $signed({2'b00, ref_occupancy});
  end

  // fade bridge, 16 reads in 17 cycles while no lane is aligned
  assign bridge = released && !any_aligned;
  assign any_held = |held;
  assign pattern_slot = pattern_count != 5'(PATTERN_LAST);

  // The read stops before pos 54 of every bridged frame so that a returning lane can release
  // the bridge there. Without a held lane the stop ends after 16 slots, which the idle cycles
  // then make up. A bridge starts with BRIDGE_LEAD slots to make up, so that the read runs that
  // many words ahead of the pacing before it, and a lane that leads that pacing by 12 words is
  // still below the overflow level when the read reaches the stop.
  assign bridge_stop = bridge && (next_pos == 12'(HEADER_POS));
  assign bridge_read = bridge_stop ? (pattern_slot && !any_held && (stop_slots == 5'(STOP_SLOTS))) :
                                     (pattern_slot || (make_up != '0));
  assign opening = !released || bridge_stop;

  always_comb begin
    held_choice = ref_used;
    for (int k = NUM_LANES - 1; k >= 0; k--) begin
      if (joinable[k]) begin
        held_choice = 2'(k);
      end
    end
  end

  // At the stop a reference lane that cannot join gives way to the lowest-index held lane
  // that can, in the same cycle, so that this lane's first cycle as the reference can be the
  // release. A held lane that leaves or overflows in this cycle cannot join. The reference
  // lane of the cycle, ref_in, selects every reference figure below; the registered choice
  // follows it in the next cycle.
  always_comb begin
    logic lower;
    lower = 1'b0;
    ref_joinable = 1'b0;
    for (int k = 0; k < NUM_LANES; k++) begin
      first_joinable[k] = joinable[k] && !lower;
      lower |= joinable[k];
      ref_joinable |= ref_select[k] && joinable[k];
    end
    any_joinable = lower;
  end

  assign stop_move = bridge_stop && any_joinable && !ref_joinable;
  assign ref_in = stop_move ? first_joinable : ref_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_count <= '0;
      stop_slots <= '0;
      make_up <= '0;
    end else begin
      pattern_count <= pattern_slot ? pattern_count + 5'd1 : 5'd0;

      if (!bridge_stop) begin
        stop_slots <= '0;
      end else if (pattern_slot && !any_held && (stop_slots != 5'(STOP_SLOTS))) begin
        stop_slots <= stop_slots + 5'd1;
      end

      if (!bridge) begin
        make_up <= 5'(BRIDGE_LEAD);
      end else if (bridge_stop && pattern_slot && !common_read && (make_up != '1)) begin
        make_up <= make_up + 5'd1;
      end else if (!bridge_stop && !pattern_slot && common_read) begin
        make_up <= make_up - 5'd1;
      end
    end
  end

  // full search
  // frames with no lane active at pos 53 leave the miss count alone
  assign comb_check = released && comb_valid && (comb_pos == 12'(PILOT_LAST)) && marker_live;
  assign comb_lost = comb_check && !comb_match && (comb_miss == 2'd3);
  assign restart = search_cmd || comb_lost || frame_lost;

  // release reads the header start of the reference lane, also at the stop of a bridge
  // A start releases only in the cycle in which the reference reaches R words, so that the read
  // sits as far behind the pins as every paced read; a reference held above R overflows and
  // searches again. At a bridge's stop the reference may lead the bridged read, so anything from
  // R up to the overflow level releases there, and the reads catch up on the pacing after it.
  assign release_read = opening && !restart && ref_held && ref_present &&
                        (bridge_stop ? (ref_occupancy >= 6'(READ_POINT)) && (ref_occupancy < 6'(OVERFLOW_LEVEL)) :
                                       ref_crossed && (ref_occupancy == 6'(READ_POINT)));
  assign common_read = release_read || (released && !restart && pace_ready);
  assign ref_timeout = !released && !restart && !release_read && (search_timer == '1);
  assign payload_next = next_pos == 12'(PAYLOAD_POS);

  // lane states and buffer commands
  // every outcome is formed for both values of the common read, which then only selects one,
  // so the read decision meets the buffers at their last multiplexer. a common read implies no
  // restart, and before the release it is the release read
  lane_state_t [1:0][NUM_LANES-1:0] state_case;
  logic [1:0][NUM_LANES-1:0][2:0]   generation_case;
  logic [1:0][NUM_LANES-1:0]        member_case;
  logic [1:0][NUM_LANES-1:0]        drop_case;
  logic [1:0][NUM_LANES-1:0]        window_case;
  logic [1:0][NUM_LANES-1:0]        overflow_case;
  logic [1:0][NUM_LANES-1:0]        underflow_case;
  logic [1:0][NUM_LANES-1:0]        join_case;
  logic [1:0]                       ref_join_case;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic read_now;
      logic release_now;
      logic restart_now;
      read_now = c == 1;
      release_now = (c == 1) && opening;
      restart_now = (c == 0) && restart;
      ref_join_case[c] = 1'b0;
      for (int k = 0; k < NUM_LANES; k++) begin
        logic enter_search;
        state_case[c][k] = state[k];
        generation_case[c][k] = generation[k];
        rd_en[k][c] = 1'b0;
        consume_en[k][c] = 1'b0;
        rewind[k][c] = 1'b0;
        skip_en[k][c] = 1'b0;
        member_case[c][k] = 1'b0;
        drop_case[c][k] = 1'b0;
        window_case[c][k] = 1'b0;
        overflow_case[c][k] = 1'b0;
        underflow_case[c][k] = 1'b0;
        enter_search = 1'b0;
        join_case[c][k] = 1'b0;

        case (state[k])
          ABSENT: begin
            if (present[k]) begin
              enter_search = 1'b1;
            end else begin
              // a disabled lane is drained, so that its write side never stalls
              rd_en[k][c] = occupancy[k] != '0;
              consume_en[k][c] = 1'b1;
            end
          end

          SEARCH: begin
            if (!present[k]) begin
              state_case[c][k] = ABSENT;
              generation_case[c][k] = generation[k] + 3'd1;
            end else if (draining[k]) begin
              // A lane that enters at the drain level or above reads and frees words unjudged until
              // its write side has room for the detector's latency. The words still fill the window.
              rd_en[k][c] = 1'b1;
              consume_en[k][c] = 1'b1;
            end else if (drain[k]) begin
              // no result of a drained word is judged
              generation_case[c][k] = generation[k] + 3'd1;
            end else if (result_current[k] && marker_match[k] && (!confirm || paired[k])) begin
              // the matching word ends the pilot, so the head goes to the word after it
              state_case[c][k] = HELD;
              generation_case[c][k] = generation[k] + 3'd1;
              consume_en[k][c] = 1'b1;
              rewind[k][c] = 1'b1;
            end else begin
              rd_en[k][c] = occupancy[k] != '0;
              consume_en[k][c] = result_current[k];
            end
          end

          HELD: begin
            if (!present[k]) begin
              state_case[c][k] = ABSENT;
              generation_case[c][k] = generation[k] + 3'd1;
            end else if (restart_now || overflow[k]) begin
              enter_search = 1'b1;
            end else if (release_now) begin
              join_case[c][k] = 1'b1;
            end else if (released && !bridge && (occupancy[k] >= 6'(READ_POINT - 1))) begin
              // the offset is judged once the held lane stands one word short of the read point
              if (window_skip && (occupancy[k] > 6'(window_delta))) begin
                join_case[c][k] = 1'b1;
              end else if (!window_wait) begin
                enter_search = 1'b1;
                window_case[c][k] = 1'b1;
              end
            end
          end

          ALIGNED: begin
            if (!present[k]) begin
              state_case[c][k] = ABSENT;
              generation_case[c][k] = generation[k] + 3'd1;
              drop_case[c][k] = 1'b1;
            end else if (restart_now) begin
              enter_search = 1'b1;
            end else if (overflow[k]) begin
              enter_search = 1'b1;
              drop_case[c][k] = 1'b1;
              overflow_case[c][k] = 1'b1;
            end else if (marker_lost[k] && payload_next) begin
              // the loss drops the lane at the payload start, a fixed position, and not
              // when the late detector result happens to arrive
              enter_search = 1'b1;
              drop_case[c][k] = 1'b1;
            end else if (read_now && (occupancy[k] == '0)) begin
              enter_search = 1'b1;
              drop_case[c][k] = 1'b1;
              underflow_case[c][k] = 1'b1;
            end else begin
              member_case[c][k] = 1'b1;
              rd_en[k][c] = read_now;
              consume_en[k][c] = 1'b1;
            end
          end
        endcase

        // the rewind re-reads words that were read but never consumed
        if (enter_search) begin
          state_case[c][k] = SEARCH;
          generation_case[c][k] = generation[k] + 3'd1;
          rewind[k][c] = 1'b1;
        end

        // a join skips to the common stream and reads with it
        if (join_case[c][k]) begin
          state_case[c][k] = ALIGNED;
          member_case[c][k] = 1'b1;
          rd_en[k][c] = read_now;
          skip_en[k][c] = 1'b1;

          // a lane held near the overflow level must free the word of its first read at once
          consume_en[k][c] = 1'b1;
          if (ref_in[k]) begin
            ref_join_case[c] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      state_next[k] = state_case[common_read][k];
      generation_next[k] = generation_case[common_read][k];
      read_level_next[k] = level[k];
      skip_count[k] = window_delta;
      member[k] = member_case[common_read][k];
      drop[k] = drop_case[common_read][k];
      out_of_window[k] = window_case[common_read][k];
      drop_overflow[k] = overflow_case[common_read][k];
      drop_underflow[k] = underflow_case[common_read][k];
      join_now[k] = join_case[common_read][k];
    end
    ref_join = ref_join_case[common_read];
  end

  // level of a lane joining now, loaded into read_level in the next cycle
  // the reference lane defines the read point, so on a rejoin it takes the read point
  // itself and not an offset measured against a pace lane that may be a word off
  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      logic signed [7:0] lane_start;
      lane_start = $signed({2'b00, occupancy[k]}) - $signed({3'b000, window_delta});
      join_level_next[k] = lane_start + join_base;
      if (!join_base_fixed) begin
        for (int p = 0; p < NUM_LANES; p++) begin
          if (p == int'(pace_lane)) begin
            join_level_next[k] = lane_start + level_lead[p];
          end
        end
      end
      if (ref_in[k]) begin
        join_level_next[k] = 8'(READ_POINT);
      end
    end
  end

  // pace pointer, the reference lane's head while it is aligned
  // both candidates are formed before the late join and common read select one
  assign pace_join = ref_head + 6'(window_delta);
  assign pace_level_join = ref_write - pace_join;
  assign pace_level_hold = ref_write - pace_pointer;
  assign pace_pointer_next = ref_join ? (common_read ? pace_join + 6'd1 : pace_join) :
                                        (common_read ? pace_pointer + 6'd1 : pace_pointer);
  assign pace_level_next = ref_join ? (common_read ? pace_level_join - 6'd1 : pace_level_join) :
                                      (common_read ? pace_level_hold - 6'd1 : pace_level_hold);
  assign pace_ok_next = ref_join ? (common_read ? pace_level_join > 6'(READ_POINT) : pace_level_join >= 6'(READ_POINT)) :
                                   (common_read ? pace_level_hold > 6'(READ_POINT) : pace_level_hold >= 6'(READ_POINT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pace_valid <= 1'b0;
      pace_ok <= 1'b0;
      pace_pointer <= '0;
      pace_level <= '0;
    end else begin
      pace_ok <= pace_ok_next;
      pace_pointer <= pace_pointer_next;
      pace_level <= pace_level_next;
      if (restart || ref_down) begin
        pace_valid <= 1'b0;
      end else if (ref_join) begin
        pace_valid <= 1'b1;
      end
    end
  end

  // word crossings
  // a held lane's occupancy rises one cycle after its write pointer steps, so the flag comes
  // from the pointer and keeps the compare off the release read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_last <= '0;
      crossed <= '0;
    end else begin
      for (int k = 0; k < NUM_LANES; k++) begin
        write_last[k] <= write_pointer[k];
        crossed[k] <= write_pointer[k] != write_last[k];
      end
    end
  end

  // drain on entry to SEARCH
  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      drain_next[k] = (state[k] == SEARCH) && present[k] && draining[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entered <= '0;
      drain <= '0;
    end else begin
      for (int k = 0; k < NUM_LANES; k++) begin
        entered[k] <= state[k] != SEARCH;
      end
      drain <= drain_next;
    end
  end

  // marker confirmation
  // After a full search that follows a release, and until the next release, a match holds the lane
  // only when the lane matched exactly one frame of judged words before. Any other match arms the
  // lane and it searches on. Before the first release a single match holds it.
  assign confirm = released_once && !released;

  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      armed_next[k] = armed[k];
      arm_count_next[k] = arm_count[k];
      if (!judged[k]) begin
        if (state[k] != SEARCH || !present[k] || draining[k] || drain[k]) begin
          armed_next[k] = 1'b0;
        end
      end else if (marker_match[k] && confirm && !paired[k]) begin
        armed_next[k] = 1'b1;
        arm_count_next[k] = '0;
      end else if (marker_match[k] || paired[k]) begin
        armed_next[k] = 1'b0;
      end else if (armed[k]) begin
        arm_count_next[k] = arm_count[k] + 12'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= '0;
      arm_count <= '0;
      released_once <= 1'b0;
    end else begin
      armed <= armed_next;
      arm_count <= arm_count_next;
      if (release_read) begin
        released_once <= 1'b1;
      end
    end
  end

  // offset settling after a join
  // the occupancy difference of two lanes takes two adjacent values, and the offset moves
  // to the one seen in most samples, so a change of pace lane stays within half a word
  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      logic              above;
      logic              below;
      logic              vote_high;
      logic              vote_low;
      // join base against the lane's own lead, which saves an adder
      above = join_base > level_lead[k];
      below = join_base < level_lead[k];
      if (!join_base_fixed) begin
        for (int p = 0; p < NUM_LANES; p++) begin
          if (p == int'(pace_lane)) begin
            above = level_lead[p] > level_lead[k];
            below = level_lead[p] < level_lead[k];
          end
        end
      end

      // vote limits for each step, before the sample selects one
      vote_high = above ? (settle_vote[k] >= SETTLE_HALF) :
                  below ? (settle_vote[k] > SETTLE_HALF + 6'sd1) : (settle_vote[k] > SETTLE_HALF);
      vote_low = below ? (settle_vote[k] <= -SETTLE_HALF) :
                 above ? (settle_vote[k] < -SETTLE_HALF - 6'sd1) : (settle_vote[k] < -SETTLE_HALF);
      settle_count_next[k] = settle_count[k];
      settle_vote_next[k] = settle_vote[k];
      settle_level_next[k] = read_level_next[k];
      if (state[k] == HELD && state_next[k] == ALIGNED && !ref_in[k]) begin
        settle_count_next[k] = 5'(SETTLE_SAMPLES);
        settle_vote_next[k] = '0;
      end else if (!member[k] || ref_in[k]) begin
        settle_count_next[k] = '0;
      end else if (settle_count[k] != '0) begin
        settle_count_next[k] = settle_count[k] - 5'd1;
        settle_vote_next[k] = settle_vote[k] + (above ? 6'sd1 : 6'sd0) - (below ? 6'sd1 : 6'sd0);
        if (settle_count[k] == 5'd1 && vote_high) begin
          settle_level_next[k] = level_up[k];
        end
        if (settle_count[k] == 5'd1 && vote_low) begin
          settle_level_next[k] = level_down[k];
        end
      end
    end
  end

  // marker loss, judged on frames where the lane was active at the frame start
  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      miss_count_next[k] = miss_count[k];
      marker_lost_next[k] = marker_lost[k];
      if (state[k] != ALIGNED || state_next[k] != ALIGNED) begin
        miss_count_next[k] = '0;
        marker_lost_next[k] = 1'b0;
      end else if (result_current[k] && marker_tag[k][0]) begin
        if (marker_match[k]) begin
          miss_count_next[k] = '0;
        end else if (miss_count[k] == 2'd3) begin
          marker_lost_next[k] = 1'b1;
        end else begin
          miss_count_next[k] = miss_count[k] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= {NUM_LANES{ABSENT}};
      generation <= '0;
      miss_count <= '0;
      marker_lost <= '0;
      settle_count <= '0;
      join_pending <= '0;
      for (int k = 0; k < NUM_LANES; k++) begin
        read_level[k] <= 8'(READ_POINT);
        join_level[k] <= 8'(READ_POINT);
        settle_vote[k] <= '0;
      end
    end else begin
      state <= state_next;
      generation <= generation_next;
      miss_count <= miss_count_next;
      marker_lost <= marker_lost_next;
      settle_count <= settle_count_next;
      join_pending <= join_now;
      for (int k = 0; k < NUM_LANES; k++) begin
        read_level[k] <= settle_level_next[k];
        join_level[k] <= join_level_next[k];
        settle_vote[k] <= settle_vote_next[k];
      end
    end
  end

  // The choice follows the configuration until the release or the first time-out. At the stop
  // of a bridge a reference lane that cannot join gives way to the lowest-index held lane that
  // can, also in a cycle that releases, and a lane that took over gives way to a lower-index one
  // until the release, so that the choice does not depend on which lane's marker crossed first.
  // the reference lane is also held one-hot, loaded from the same next value
  assign bridge_move = bridge_stop && !restart && any_joinable &&
                       (!ref_joinable || (!release_read && bridge_moved && (held_choice != ref_used)));

  always_comb begin
    ref_used_next = ref_used;
    if (restart) begin
      ref_used_next = ref_choice;
    end else if (ref_timeout) begin
      ref_used_next = ref_following;
    end else if (bridge_move) begin
      ref_used_next = held_choice;
    end else if (!release_read && ref_live && !released) begin
      ref_used_next = ref_choice;
    end
    for (int k = 0; k < NUM_LANES; k++) begin
      ref_select_next[k] = ref_used_next == 2'(k);
    end
  end

  // release, frame lock and reference lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
      comb_miss <= '0;
      search_timer <= '0;
      ref_used <= '0;
      ref_select <= NUM_LANES'(1);
      ref_live <= 1'b1;
      bridge_moved <= 1'b0;
    end else begin
      if (restart) begin
        released <= 1'b0;
      end else if (release_read) begin
        released <= 1'b1;
      end

      if (restart) begin
        comb_miss <= '0;
      end else if (comb_check) begin
        comb_miss <= comb_match ? 2'd0 : comb_miss + 2'd1;
      end

      if (restart || released || ref_timeout) begin
        search_timer <= '0;
      end else begin
        search_timer <= search_timer + 1'b1;
      end

      ref_used <= ref_used_next;
      ref_select <= ref_select_next;
      if (!bridge) begin
        bridge_moved <= 1'b0;
      end else if (bridge_move) begin
        bridge_moved <= 1'b1;
      end
      if (restart) begin
        ref_live <= 1'b1;
      end else if (ref_timeout || release_read) begin
        ref_live <= 1'b0;
      end
    end
  end

  // event pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_event <= '0;
      window_event <= '0;
      overflow_event <= '0;
      underflow_event <= '0;
      full_search_event <= 1'b0;
      ref_moved_event <= 1'b0;
      bridge_event <= 1'b0;
      bridge_seen <= 1'b0;
      catch_up <= 1'b0;
    end else begin
      drop_event <= drop;
      window_event <= out_of_window;
      overflow_event <= drop_overflow;
      underflow_event <= drop_underflow;
      full_search_event <= restart;
      ref_moved_event <= ref_timeout || bridge_move;
      bridge_event <= bridge && !bridge_seen;
      bridge_seen <= bridge;
      if (restart) begin
        catch_up <= 1'b0;
      end else if (release_read && bridge) begin
        catch_up <= 1'b1;
      end else if (released && !bridge && !common_read) begin
        catch_up <= 1'b0;
      end
    end
  end

  // The bridge shows until the reads after a bridge's release have caught up on the pacing,
  // because frame starts until then are timed by that catch-up and not by the pins.
  assign bridge_status = bridge || catch_up;

endmodule

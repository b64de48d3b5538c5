module cfg_port #(
  parameter int NUM_LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  in_data,
  input  logic        in_valid,
  output logic        in_ready,
  output logic [7:0]  out_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        search_cmd,
  output logic [3:0]  lane_enable,
  output logic [1:0]  ref_lane,
  output logic [5:0]  depth_m,
  output logic        depth_m_written,
  output logic [3:0]  llr_shift,
  output logic [7:0]  gain_target,
  output logic [2:0]  gain_mu,
  output logic [11:0] gain_init,
  output logic [6:0]  align_threshold,
  output logic [5:0]  default_weight,
  input  logic        released,
  input  logic        bridge,
  input  logic [3:0]  aligned,
  input  logic [3:0]  active,
  input  logic [1:0]  ref_used,
  input  logic [7:0]  header,
  input  logic [3:0][7:0] snr,
  input  logic [3:0][5:0] weight,
  input  logic        snr_done,
  input  logic        pilot_end,
  input  logic        header_done,
  input  logic [3:0]  drop_event,
  input  logic [3:0]  window_event,
  input  logic [3:0]  overflow_event,
  input  logic [3:0]  underflow_event,
  input  logic        full_search_event,
  input  logic        ref_moved_event,
  input  logic        bridge_event
);

  localparam logic [7:0] ID_VALUE = 8'h4e;
  localparam logic [7:0] DEPTH_MIN = 8'd1;
  localparam logic [7:0] DEPTH_MAX = 8'd46;
  localparam logic [7:0] READ_TYPE = 8'h01;
  localparam logic [7:0] REPORT_TYPE = 8'h02;
  localparam logic [3:0] LANES_BUILT = 4'((1 << NUM_LANES) - 1);

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_LANE_EN = 6'h02;
  localparam logic [5:0] ADDR_REF_LANE = 6'h03;
  localparam logic [5:0] ADDR_DEPTH_M = 6'h04;
  localparam logic [5:0] ADDR_LLR_SHIFT = 6'h05;
  localparam logic [5:0] ADDR_GAIN_TARGET = 6'h06;
  localparam logic [5:0] ADDR_GAIN_MU = 6'h07;
  localparam logic [5:0] ADDR_GAIN_INIT_HI = 6'h08;
  localparam logic [5:0] ADDR_GAIN_INIT_LO = 6'h09;
  localparam logic [5:0] ADDR_ALIGN_THRESH = 6'h0a;
  localparam logic [5:0] ADDR_DEFAULT_WEIGHT = 6'h0b;
  localparam logic [5:0] ADDR_STATUS = 6'h10;
  localparam logic [5:0] ADDR_ACTIVE = 6'h11;
  localparam logic [5:0] ADDR_LANE_DROP = 6'h12;
  localparam logic [5:0] ADDR_LANE_FLOW = 6'h13;
  localparam logic [5:0] ADDR_EVENTS = 6'h14;
  localparam logic [5:0] ADDR_HEADER = 6'h15;
  localparam logic [5:0] ADDR_SNR0 = 6'h18;
  localparam logic [5:0] ADDR_SNR1 = 6'h19;
  localparam logic [5:0] ADDR_SNR2 = 6'h1a;
  localparam logic [5:0] ADDR_SNR3 = 6'h1b;
  localparam logic [5:0] ADDR_WEIGHT0 = 6'h1c;
  localparam logic [5:0] ADDR_WEIGHT1 = 6'h1d;
  localparam logic [5:0] ADDR_WEIGHT2 = 6'h1e;
  localparam logic [5:0] ADDR_WEIGHT3 = 6'h1f;

  logic        in_accept;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic        expect_data;
  logic        expect_data_next;
  logic [5:0]  write_addr;
  logic        write_strobe;
  logic        read_strobe;
  logic [7:0]  write_data;
  logic [5:0]  depth_clamped;
  logic [7:0]  read_data;

  logic        report_enable;
  logic [7:0]  lane_drop;
  logic [7:0]  lane_flow;
  logic [3:0]  events;
  logic [7:0]  drop_clear;
  logic [7:0]  flow_clear;
  logic [3:0]  events_clear;
  logic        report_overrun;

  logic        response_held;
  logic        response_held_next;
  logic [5:0]  response_addr;
  logic [7:0]  response_data;

  logic        report_new;
  logic        report_ready;
  logic        header_ready;
  logic        snr_waiting;
  logic        header_pending;
  logic        report_held;
  logic [5:0][7:0] report_bytes;

  logic [6:0][7:0] send_bytes;
  logic [2:0]  send_count;
  logic        transfer;
  logic        boundary;
  logic        start_response;
  logic        start_report;

  // input byte register
  // bytes are registered before they are decoded, because the port's input budget leaves no
  // time for the address decode and read multiplexer.
  assign in_accept = in_valid && in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
      byte_data <= '0;
    end else begin
      byte_valid <= in_accept;
      if (in_accept) begin
        byte_data <= in_data;
      end
    end
  end

  // packet parser
  assign write_strobe = byte_valid && expect_data;
  assign read_strobe = byte_valid && !expect_data && (byte_data[7:6] == 2'b01);
  assign write_data = byte_data;

  always_comb begin
    expect_data_next = expect_data;
    if (byte_valid) begin
      expect_data_next = !expect_data && (byte_data[7:6] == 2'b10);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_data <= 1'b0;
      write_addr <= '0;
    end else begin
      expect_data <= expect_data_next;
      if (byte_valid && !expect_data) begin
        write_addr <= byte_data[5:0];
      end
    end
  end

  // mode registers
  always_comb begin
    if (write_data < DEPTH_MIN) begin
      depth_clamped = DEPTH_MIN[5:0];
    end else if (write_data > DEPTH_MAX) begin
      depth_clamped = DEPTH_MAX[5:0];
    end else begin
      depth_clamped = write_data[5:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_enable <= 1'b1;
      lane_enable <= LANES_BUILT;
      ref_lane <= 2'd0;
      depth_m <= 6'd46;
      llr_shift <= 4'd10;
      gain_target <= 8'd128;
      gain_mu <= 3'd4;
      gain_init <= 12'h100;
      align_threshold <= 7'd50;
      default_weight <= 6'd16;
      search_cmd <= 1'b0;
      depth_m_written <= 1'b0;
    end else begin
      search_cmd <= write_strobe && (write_addr == ADDR_CTRL) && write_data[0];
      depth_m_written <= write_strobe && (write_addr == ADDR_DEPTH_M);
      if (write_strobe) begin
        case (write_addr)
          ADDR_CTRL: report_enable <= write_data[1];
          ADDR_LANE_EN: lane_enable <= write_data[3:0] & LANES_BUILT;
          ADDR_REF_LANE: ref_lane <= write_data[1:0];
          ADDR_DEPTH_M: depth_m <= depth_clamped;
          ADDR_LLR_SHIFT: llr_shift <= write_data[3:0];
          ADDR_GAIN_TARGET: gain_target <= write_data;
          ADDR_GAIN_MU: gain_mu <= write_data[2:0];
          ADDR_GAIN_INIT_HI: gain_init[11:8] <= write_data[3:0];
          ADDR_GAIN_INIT_LO: gain_init[7:0] <= write_data;
          ADDR_ALIGN_THRESH: align_threshold <= write_data[6:0];
          ADDR_DEFAULT_WEIGHT: default_weight <= write_data[5:0];
          default: begin
          end
        endcase
      end
    end
  end

  // status flags, write 1 to clear, a new event wins
  assign drop_clear = (write_strobe && (write_addr == ADDR_LANE_DROP)) ? write_data : 8'd0;
  assign flow_clear = (write_strobe && (write_addr == ADDR_LANE_FLOW)) ? write_data : 8'd0;
  assign events_clear = (write_strobe && (write_addr == ADDR_EVENTS)) ? write_data[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_drop <= '0;
      lane_flow <= '0;
      events <= '0;
    end else begin
      lane_drop <= {window_event, drop_event} | (lane_drop & ~drop_clear);
      lane_flow <= {underflow_event, overflow_event} | (lane_flow & ~flow_clear);
      events <= {bridge_event, ref_moved_event, report_overrun, full_search_event} | (events & ~events_clear);
    end
  end

  // register read
  always_comb begin
    case (byte_data[5:0])
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CTRL: read_data = {6'd0, report_enable, 1'b0};
      ADDR_LANE_EN: read_data = {4'd0, lane_enable};
      ADDR_REF_LANE: read_data = {6'd0, ref_lane};
      ADDR_DEPTH_M: read_data = {2'd0, depth_m};
      ADDR_LLR_SHIFT: read_data = {4'd0, llr_shift};
      ADDR_GAIN_TARGET: read_data = gain_target;
      ADDR_GAIN_MU: read_data = {5'd0, gain_mu};
      ADDR_GAIN_INIT_HI: read_data = {4'd0, gain_init[11:8]};
      ADDR_GAIN_INIT_LO: read_data = gain_init[7:0];
      ADDR_ALIGN_THRESH: read_data = {1'b0, align_threshold};
      ADDR_DEFAULT_WEIGHT: read_data = {2'd0, default_weight};
      ADDR_STATUS: read_data = {released, bridge, ref_used, aligned};
      ADDR_ACTIVE: read_data = {4'd0, active};
      ADDR_LANE_DROP: read_data = lane_drop;
      ADDR_LANE_FLOW: read_data = lane_flow;
      ADDR_EVENTS: read_data = {4'd0, events};
      ADDR_HEADER: read_data = header;
      ADDR_SNR0: read_data = snr[0];
      ADDR_SNR1: read_data = snr[1];
      ADDR_SNR2: read_data = snr[2];
      ADDR_SNR3: read_data = snr[3];
      ADDR_WEIGHT0: read_data = {2'd0, weight[0]};
      ADDR_WEIGHT1: read_data = {2'd0, weight[1]};
      ADDR_WEIGHT2: read_data = {2'd0, weight[2]};
      ADDR_WEIGHT3: read_data = {2'd0, weight[3]};
      default: read_data = 8'd0;
    endcase
  end

  // held read response
  assign response_held_next = read_strobe || (response_held && !start_response);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_held <= 1'b0;
      response_addr <= '0;
      response_data <= '0;
    end else begin
      response_held <= response_held_next;
      if (read_strobe) begin
        response_addr <= byte_data[5:0];
        response_data <= read_data;
      end
    end
  end

  // ready drops in the cycle after a read command is taken and stays low until its response
  // has started, so a second read never finds the response slot full.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !response_held_next && !(in_accept && !expect_data_next && (in_data[7:6] == 2'b01));
    end
  end

  // report queueing
  // the divider can finish before or after the header decision at pos 63, so a report waits for
  // whichever comes last. a pilot end opens the header wait of its frame
  assign report_ready = snr_done || snr_waiting;
  assign header_ready = header_done || !header_pending;
  assign report_new = report_ready && header_ready && released && report_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snr_waiting <= 1'b0;
      header_pending <= 1'b0;
    end else begin
      snr_waiting <= report_ready && !header_ready && released;
      if (pilot_end) begin
        header_pending <= 1'b1;
      end else if (header_done) begin
        header_pending <= 1'b0;
      end
    end
  end

  // held snr report, a newer one replaces it until it starts
  assign report_overrun = report_new && report_held && !start_report;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_held <= 1'b0;
      report_bytes <= '0;
    end else begin
      if (report_new) begin
        report_held <= 1'b1;
        report_bytes[0] <= header;
        report_bytes[1] <= {released, report_overrun, ref_used, active};
        report_bytes[2] <= snr[0];
        report_bytes[3] <= snr[1];
        report_bytes[4] <= snr[2];
        report_bytes[5] <= snr[3];
      end else if (start_report) begin
        report_held <= 1'b0;
      end
    end
  end

  // packet sender, read responses first at every packet boundary
  assign transfer = out_valid && out_ready;
  assign boundary = !out_valid || (transfer && (send_count == 3'd1));
  assign start_response = boundary && response_held;
  assign start_report = boundary && !response_held && report_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_bytes <= '0;
      send_count <= '0;
      out_valid <= 1'b0;
    end else begin
      if (start_response) begin
        send_bytes <= {32'd0, response_data, 2'd0, response_addr, READ_TYPE};
        send_count <= 3'd3;
        out_valid <= 1'b1;
      end else if (start_report) begin
        send_bytes <= {report_bytes, REPORT_TYPE};
        send_count <= 3'd7;
        out_valid <= 1'b1;
      end else if (transfer) begin
        send_bytes <= {8'd0, send_bytes[6:1]};
        send_count <= send_count - 3'd1;
        out_valid <= send_count != 3'd1;
      end
    end
  end

  assign out_data = send_bytes[0];

endmodule

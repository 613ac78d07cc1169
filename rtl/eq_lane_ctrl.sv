module eq_lane_ctrl (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  input  logic                  smp_valid,
  input  logic [11:0]           smp_i,
  input  logic [11:0]           smp_q,
  input  logic                  tag_start,
  input  logic                  tag_end,
  input  logic [5:0]            tag_sid,
  input  logic [2:0]            tag_mod,

  output logic                  sym_valid,
  output logic                  sym_end,
  output logic [9:0]            sym_soft_i,
  output logic [9:0]            sym_soft_q,
  output logic [5:0]            sym_hard,

  input  logic                  bus_valid,
  input  logic                  bus_we,
  input  logic [11:0]           bus_addr,
  input  logic [31:0]           bus_wdata,
  output logic                  bus_done,
  output logic [31:0]           bus_rdata,

  output logic                  burst_start,
  output logic                  frame_start,
  output logic [31:1]           frame_step,
  output logic                  update_enable,
  output logic [1:0]            modulation,
  output logic [3:0]            mu_ffe,
  output logic [3:0]            mu_dfe,
  output logic [3:0]            mu_notch,
  output logic [15:0]           start_coef_i,
  output logic [15:0]           start_coef_q,
  output logic [11:0]           first_i,
  output logic [11:0]           first_q,
  output logic [11:0]           sample_i,
  output logic [11:0]           sample_q,
  input  logic signed [11:0]    e_i,
  input  logic signed [11:0]    e_q,
  input  logic [9:0]            soft_i,
  input  logic [9:0]            soft_q,
  input  logic [5:0]            hard,
  input  logic [15:0]           coef_i,
  input  logic [15:0]           coef_q,

  output logic                  load_request,
  output logic [5:0]            load_sid,
  output logic                  writeback_request,
  output logic                  abandon,
  input  logic                  writeback_done,
  output logic                  access_request,
  output logic                  access_write,
  output logic [5:0]            access_sid,
  output logic [4:0]            access_tap,
  output logic [31:0]           access_wdata,
  input  logic                  access_done,
  input  logic [31:0]           access_rdata
);

  localparam logic [4:0]  GAP = 5'd30;
  localparam logic [3:0]  SPACING = 4'd15;

  // The write-back starts in cycle 24 of the last frame, once the statistic holds the last symbol,
  // and its four steps end before a start tag 30 edges after the end can load.
  localparam logic [4:0]  WRITEBACK_WAIT = 5'd23;

  // input register
  logic                     in_valid;
  logic                     in_start;
  logic                     in_end;
  logic [5:0]               in_sid;
  logic [2:0]               in_mod;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
      sample_i <= '0;
      sample_q <= '0;
      in_start <= 1'b0;
      in_end <= 1'b0;
      in_sid <= '0;
      in_mod <= '0;
    end else begin
      in_valid <= smp_valid;
      sample_i <= smp_i;
      sample_q <= smp_q;
      in_start <= tag_start;
      in_end <= tag_end;
      in_sid <= tag_sid;
      in_mod <= tag_mod;
    end
  end

  // burst state
  logic                     in_burst;
  logic                     second;
  logic [4:0]               since_end;
  logic [3:0]               since_sample;
  logic [4:0]               since_symbol;
  logic                     status_active;
  logic [7:0]               error_count;

  // what the sample in the input register does
  logic                     start_tag;
  logic                     start_early;
  logic                     start_active;
  logic                     burst_sample;
  logic                     sample_early;
  logic                     sample_first;
  logic                     sample_second;
  logic                     symbol_early;
  logic                     burst_end;
  logic                     end_alone;

  assign start_tag = in_valid & in_start;
  assign burst_start = start_tag & ~in_burst & (since_end == GAP);
  assign start_early = start_tag & ~in_burst & (since_end != GAP);
  assign start_active = start_tag & in_burst;
  assign burst_sample = in_valid & ~in_start & in_burst;
  assign sample_early = burst_sample & (since_sample != SPACING);
  assign sample_first = burst_sample & (since_sample == SPACING) & ~second;
  assign sample_second = burst_sample & (since_sample == SPACING) & second;
  assign frame_start = sample_second & (since_symbol == GAP);
  assign symbol_early = sample_second & (since_symbol != GAP);
  assign burst_end = in_end & (burst_start | sample_first | frame_start);
  assign end_alone = (in_end & (burst_start | sample_first)) | start_active;

  assign abandon = start_active;

  logic first_clock;

  eq_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (burst_start | sample_first),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  always_ff @(posedge first_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      first_i <= '0;
      first_q <= '0;
    end else begin
      first_i <= sample_i;
      first_q <= sample_q;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_burst <= 1'b0;
      second <= 1'b0;
      since_end <= GAP;
      since_sample <= SPACING;
      since_symbol <= GAP;
      error_count <= '0;
    end else begin
      if (burst_start) begin
        in_burst <= ~in_end;
        second <= ~in_end;
      end else if (start_active) begin
        in_burst <= 1'b0;
        second <= 1'b0;
      end else if (sample_first) begin
        in_burst <= ~in_end;
        second <= ~in_end;
      end else if (sample_second) begin
        in_burst <= ~(frame_start & in_end);
        second <= 1'b0;
      end else if (sample_early) begin
        second <= 1'b0;
      end

      // a symbol of gap after every burst end, an abandoned burst included
      if (burst_end || start_active) begin
        since_end <= 5'd1;
      end else if (since_end != GAP) begin
        since_end <= since_end + 5'd1;
      end

      // spacing counts from the last sample kept, the start tag's included
      if (burst_start || sample_first || frame_start) begin
        since_sample <= 4'd1;
      end else if (since_sample != SPACING) begin
        since_sample <= since_sample + 4'd1;
      end

      if (burst_start) begin
        since_symbol <= GAP;
      end else if (frame_start) begin
        since_symbol <= 5'd1;
      end else if (since_symbol != GAP) begin
        since_symbol <= since_symbol + 5'd1;
      end

      if (start_early || start_active || sample_early || symbol_early) begin
        error_count <= error_count + 8'd1;
      end
    end
  end

  // frame schedule, frame_step[k] being high in cycle k of the frame whose completing sample came k edges ago
  //   0 to 14    multiplier operand reads, each product four cycles later
  //   4 to 13    notch sections, the delay line taking u at the ends of cycles 7 and 13
  //   1 to 12    DFE taps, one a cycle from tap 0
  //   19 to 21   filter output, decision, error and decision history
  //   22 to 24   magnitude code, update enable and statistic, notch step
  //   31         output register, loaded at E + 32
  logic                     last_symbol;
  logic                     last_output;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_step <= '0;
      last_symbol <= 1'b0;
      last_output <= 1'b0;
    end else begin
      frame_step <= {frame_step[30:1], frame_start};
      if (frame_start) begin
        last_symbol <= in_end;
      end
      // taken before the next frame can start at cycle 30
      if (frame_step[29]) begin
        last_output <= last_symbol;
      end
    end
  end

  // lone burst ends, at most two in flight since they come a symbol apart
  logic [1:0]               alone_busy;
  logic [1:0][4:0]          alone_count;
  logic                     alone_fire;

  assign alone_fire = (alone_busy[0] & (alone_count[0] == 5'd31)) | (alone_busy[1] & (alone_count[1] == 5'd31));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      alone_busy <= '0;
      alone_count <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (alone_busy[slot]) begin
          alone_count[slot] <= alone_count[slot] + 5'd1;
          alone_busy[slot] <= alone_count[slot] != 5'd31;
        end
      end
      if (end_alone && !alone_busy[0]) begin
        alone_busy[0] <= 1'b1;
        alone_count[0] <= 5'd1;
      end else if (end_alone) begin
        alone_busy[1] <= 1'b1;
        alone_count[1] <= 5'd1;
      end
    end
  end

  // output register, loaded at E + 32
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sym_valid <= 1'b0;
      sym_end <= 1'b0;
      sym_soft_i <= '0;
      sym_soft_q <= '0;
      sym_hard <= '0;
    end else begin
      sym_valid <= frame_step[31];
      sym_end <= (frame_step[31] & last_output) | alone_fire;
      if (frame_step[31]) begin
        sym_soft_i <= soft_i;
        sym_soft_q <= soft_q;
        sym_hard <= hard;
      end
    end
  end

  // magnitude code m(n) and the update enable of the next symbol
  logic [11:0]              abs_i;
  logic [11:0]              abs_q;
  logic [11:0]              largest;
  logic [3:0]               magnitude;

  assign abs_i = e_i < 0 ? 12'(-13'(e_i)) : e_i;
  assign abs_q = e_q < 0 ? 12'(-13'(e_q)) : e_q;
  assign largest = abs_i > abs_q ? abs_i : abs_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      magnitude <= '0;
      update_enable <= 1'b0;
    end else begin
      if (frame_step[22]) begin
        magnitude <= largest[11] ? 4'd15 : largest[10:7];
      end
      // every update of the next symbol waits for this register, which the impulse-noise guard
      // qualifies with the magnitude code
      if (burst_start) begin
        update_enable <= 1'b0;
      end else if (frame_step[23]) begin
        update_enable <= 1'b1;
      end
    end
  end

  // burst end: write-back once the last updates are in, then the statistics and the saved notch
  logic                     ending;
  logic [4:0]               end_count;
  logic [19:0]              error_sum;
  logic [15:0]              symbol_count;
  logic [19:0]              errsum;
  logic [15:0]              symcnt;
  logic [31:0]              notch_saved;

  assign writeback_request = ending & (end_count == WRITEBACK_WAIT);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ending <= 1'b0;
      end_count <= '0;
      status_active <= 1'b0;
    end else begin
      if (burst_end) begin
        ending <= 1'b1;
        end_count <= 5'd1;
      end else if (writeback_request) begin
        ending <= 1'b0;
      end else if (ending) begin
        end_count <= end_count + 5'd1;
      end

      if (burst_start) begin
        status_active <= 1'b1;
      end else if (start_active || writeback_done) begin
        status_active <= 1'b0;
      end
    end
  end

  // error statistic, once a symbol, and its copy at the burst's end
  logic statistic_clock;
  logic status_clock;

  eq_clock_gate u_statistic_gate (
    .clk         (clk),
    .enable      (burst_start | frame_step[23]),
    .test_enable (scan_en),
    .gated_clk   (statistic_clock)
  );

  always_ff @(posedge statistic_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      error_sum <= '0;
      symbol_count <= '0;
    end else if (burst_start) begin
      error_sum <= '0;
      symbol_count <= '0;
    end else begin
      error_sum <= error_sum + 20'(magnitude);
      symbol_count <= symbol_count + 16'd1;
    end
  end

  eq_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (writeback_done),
    .test_enable (scan_en),
    .gated_clk   (status_clock)
  );

  always_ff @(posedge status_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      errsum <= '0;
      symcnt <= '0;
      notch_saved <= '0;
    end else begin
      errsum <= error_sum;
      symcnt <= symbol_count;
      notch_saved <= {coef_i, coef_q};
    end
  end

  assign load_request = burst_start;
  assign load_sid = in_sid;

  // burst copies of the step sizes and modulation
  logic [11:0]              step_sizes;
  logic [31:0]              notch_written;
  logic                     notch_pending;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      modulation <= '0;
      mu_ffe <= '0;
      mu_dfe <= '0;
      mu_notch <= '0;
    end else if (burst_start) begin
      modulation <= in_mod > 3'd3 ? 2'd3 : in_mod[1:0];
      mu_ffe <= step_sizes[3:0];
      mu_dfe <= step_sizes[7:4];
      mu_notch <= step_sizes[11:8];
    end
  end

  assign {start_coef_i, start_coef_q} = notch_pending ? notch_written : notch_saved;

  // register bus, registered at the lane's band in both directions
  logic                     request;
  logic                     request_write;
  logic [11:0]              request_addr;
  logic [31:0]              request_data;
  logic                     page_access;
  logic [31:0]              page_value;

  logic request_clock;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= bus_valid;
    end
  end

  eq_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (bus_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_write <= 1'b0;
      request_addr <= '0;
      request_data <= '0;
    end else begin
      request_write <= bus_we;
      request_addr <= bus_addr;
      request_data <= bus_wdata;
    end
  end

  assign page_access = request & ~request_addr[11];
  assign access_request = request & request_addr[11];
  assign access_write = request_write;
  assign access_sid = request_addr[10:5];
  assign access_tap = request_addr[4:0];
  assign access_wdata = request_data;

  // register page
  always_comb begin
    case (request_addr[10:0])
      11'h000: page_value = {20'd0, step_sizes};
      11'h001: page_value = notch_saved;
      11'h002: page_value = {16'd0, error_count, 7'd0, status_active};
      11'h003: page_value = {12'd0, errsum};
      11'h004: page_value = {16'd0, symcnt};
      default: page_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      step_sizes <= 12'h066;
      notch_written <= '0;
      notch_pending <= 1'b0;
    end else begin
      if (page_access && request_write && request_addr[10:0] == 11'h000) begin
        step_sizes <= request_data[11:0];
      end
      if (page_access && request_write && request_addr[10:0] == 11'h001) begin
        notch_written <= request_data;
        notch_pending <= 1'b1;
      end else if (burst_start) begin
        notch_pending <= 1'b0;
      end
    end
  end

  logic rdata_clock;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bus_done <= 1'b0;
    end else begin
      bus_done <= page_access | access_done;
    end
  end

  eq_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (page_access | access_done),
    .test_enable (scan_en),
    .gated_clk   (rdata_clock)
  );

  always_ff @(posedge rdata_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bus_rdata <= '0;
    end else begin
      if (page_access) begin
        bus_rdata <= request_write ? 32'd0 : page_value;
      end else begin
        bus_rdata <= access_rdata;
      end
    end
  end

endmodule

module eq_dfe_slicer (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  input  logic                  burst_start,
  input  logic [1:0]            modulation,
  input  logic [3:0]            mu_dfe,
  input  logic [31:1]           frame_step,
  input  logic                  update_enable,
  input  logic signed [37:0]    sum_i,
  input  logic signed [37:0]    sum_q,

  input  logic                  load_valid,
  input  logic [1:0]            load_group,
  input  logic [255:0]          load_data,
  output logic [255:0]          wb_taps,

  output logic signed [11:0]    e_i,
  output logic signed [11:0]    e_q,
  output logic [9:0]            soft_i,
  output logic [9:0]            soft_q,
  output logic [5:0]            hard
);

  localparam logic [1:0] QPSK   = 2'd0;
  localparam logic [1:0] QAM16  = 2'd1;
  localparam logic [1:0] QAM32  = 2'd2;

  // a decision on one axis is level * A, with level odd (or 0 before the first decision) and A = 2^shift
  logic [3:0]               shift;

  always_comb begin
    case (modulation)
      QPSK:    shift = 4'd10;
      QAM16:   shift = 4'd9;
      default: shift = 4'd8;
    endcase
  end

  function automatic logic signed [19:0] times_level(logic signed [15:0] x, logic signed [3:0] level);
    logic signed [19:0] wide;
    logic signed [19:0] product;
    wide = 20'(x);
    case (level < 0 ? -level : level)
      4'd1:    product = wide;
      4'd3:    product = (wide <<< 1) + wide;
      4'd5:    product = (wide <<< 2) + wide;
      4'd7:    product = (wide <<< 3) - wide;
      default: product = '0;
    endcase
    return level < 0 ? -product : product;
  endfunction

  // decision history as levels, d[0] the newest
  // the update of symbol n reads the history that gave y(n-1), which sits one place further on once
  // D(n-1) is in, so a ninth place is kept
  logic [8:0][3:0]          d_i;
  logic [8:0][3:0]          d_q;

  // tap bank
  logic [7:0][23:0]         b_i;
  logic [7:0][23:0]         b_q;

  // tap j enters at cycle j + 1: e * conj(d), the rounded step, the new tap, (b >> 8) * d, the sum
  logic [7:0]               at_product;
  logic [7:0]               at_write;
  logic [7:0]               at_filter;
  logic signed [3:0]        level_i;
  logic signed [3:0]        level_q;
  logic signed [3:0]        filter_level_i;
  logic signed [3:0]        filter_level_q;

  assign at_product = frame_step[8:1];
  assign at_write = frame_step[10:3];
  assign at_filter = frame_step[11:4];

  always_comb begin
    level_i = '0;
    level_q = '0;
    filter_level_i = '0;
    filter_level_q = '0;
    for (int j = 0; j < 8; j++) begin
      level_i = level_i | ({4{at_product[j]}} & d_i[j + 1]);
      level_q = level_q | ({4{at_product[j]}} & d_q[j + 1]);
      filter_level_i = filter_level_i | ({4{at_filter[j]}} & d_i[j]);
      filter_level_q = filter_level_q | ({4{at_filter[j]}} & d_q[j]);
    end
  end

  // e * conj(d) / A, zero while the symbol's update is disabled
  logic signed [16:0]       grad_i;
  logic signed [16:0]       grad_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      grad_i <= '0;
      grad_q <= '0;
    end else if (update_enable) begin
      grad_i <= 17'(times_level(16'(e_i), level_i)) + 17'(times_level(16'(e_q), level_q));
      grad_q <= 17'(times_level(16'(e_q), level_i)) - 17'(times_level(16'(e_i), level_q));
    end else begin
      grad_i <= '0;
      grad_q <= '0;
    end
  end

  // rnd(e * conj(d), 4 + mu_dfe)
  logic [4:0]               step_shift;
  logic signed [27:0]       half;
  logic signed [25:0]       step_i;
  logic signed [25:0]       step_q;

  assign step_shift = 5'd4 + 5'(mu_dfe);
  assign half = 28'sd1 <<< (step_shift - 5'd1);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      step_i <= '0;
      step_q <= '0;
    end else begin
      step_i <= 26'(((28'(grad_i) <<< shift) + half) >>> step_shift);
      step_q <= 26'(((28'(grad_q) <<< shift) + half) >>> step_shift);
    end
  end

  // new tap, written back and kept for its filter product
  logic signed [23:0]       tap_i;
  logic signed [23:0]       tap_q;
  logic [23:0]              new_i;
  logic [23:0]              new_q;
  logic signed [15:0]       high_i;
  logic signed [15:0]       high_q;

  always_comb begin
    tap_i = '0;
    tap_q = '0;
    for (int j = 0; j < 8; j++) begin
      tap_i = tap_i | ({24{at_write[j]}} & b_i[j]);
      tap_q = tap_q | ({24{at_write[j]}} & b_q[j]);
    end
  end

  assign new_i = saturate_24(26'(tap_i) + step_i);
  assign new_q = saturate_24(26'(tap_q) + step_q);

  function automatic logic [23:0] saturate_24(logic signed [25:0] value);
    if (value > 26'sd8388607) return 24'h7fffff;
    if (value < -26'sd8388608) return 24'h800000;
    return value[23:0];
  endfunction

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      high_i <= '0;
      high_q <= '0;
    end else begin
      high_i <= new_i[23:8];
      high_q <= new_q[23:8];
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_tap
    logic load;
    logic tap_clock;
    logic [23:0] held_i;
    logic [23:0] held_q;

    assign load = load_valid & (load_group == 2'd3);

    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | (at_write[j] & update_enable)),
      .test_enable (scan_en),
      .gated_clk   (tap_clock)
    );

    always_ff @(posedge tap_clock or negedge core_rst_n) begin
      if (!core_rst_n) begin
        held_i <= '0;
        held_q <= '0;
      end else if (load) begin
        held_i <= {load_data[32 * j + 16 +: 16], 8'd0};
        held_q <= {load_data[32 * j +: 16], 8'd0};
      end else begin
        held_i <= new_i;
        held_q <= new_q;
      end
    end

    assign b_i[j] = held_i;
    assign b_q[j] = held_q;
    assign wb_taps[32 * j + 16 +: 16] = round_8(held_i[23:7]);
    assign wb_taps[32 * j +: 16] = round_8(held_q[23:7]);
  end

  // value holds bits 23:7 of the tap
  function automatic logic [15:0] round_8(logic [16:0] value);
    if (value == 17'h0ffff) return 16'h7fff;
    return value[16:1] + 16'(value[0]);
  endfunction

  // (b >> 8) * d / A, then the sum over the eight taps
  logic signed [20:0]       term_i;
  logic signed [20:0]       term_q;
  logic signed [31:0]       feedback_i;
  logic signed [31:0]       feedback_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      term_i <= '0;
      term_q <= '0;
    end else begin
      term_i <= 21'(times_level(high_i, filter_level_i)) - 21'(times_level(high_q, filter_level_q));
      term_q <= 21'(times_level(high_i, filter_level_q)) + 21'(times_level(high_q, filter_level_i));
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      feedback_i <= '0;
      feedback_q <= '0;
    end else if (frame_step[5]) begin
      feedback_i <= 32'(term_i) <<< shift;
      feedback_q <= 32'(term_q) <<< shift;
    end else if (|frame_step[12:6]) begin
      feedback_i <= feedback_i + (32'(term_i) <<< shift);
      feedback_q <= feedback_q + (32'(term_q) <<< shift);
    end
  end

  // y = sat(rnd(s, 14), 14), the 2^13 of the rounding being in the filter sum
  logic signed [37:0]       total_i;
  logic signed [37:0]       total_q;
  logic signed [13:0]       y_i;
  logic signed [13:0]       y_q;

  assign total_i = sum_i + 38'(feedback_i);
  assign total_q = sum_q + 38'(feedback_q);

  function automatic logic [13:0] saturate_14(logic signed [23:0] value);
    if (value > 24'sd8191) return 14'h1fff;
    if (value < -24'sd8192) return 14'h2000;
    return value[13:0];
  endfunction

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      y_i <= '0;
      y_q <= '0;
    end else if (frame_step[16]) begin
      y_i <= saturate_14(total_i[37:14]);
      y_q <= saturate_14(total_q[37:14]);
    end
  end

  // slicer: k = (y >> log2(2A)) + N/2, clamped to 0 to N-1
  logic [2:0]               k_i;
  logic [2:0]               k_q;
  logic [2:0]               slice_i;
  logic [2:0]               slice_q;
  logic [2:0]               sliced_i;
  logic [2:0]               sliced_q;
  logic [2:0]               top;
  logic                     corner;
  logic                     move_i;

  always_comb begin
    case (modulation)
      QPSK:    top = 3'd1;
      QAM16:   top = 3'd3;
      QAM32:   top = 3'd5;
      default: top = 3'd7;
    endcase
  end

  function automatic logic [2:0] slice(logic signed [13:0] y, logic [1:0] mode, logic [2:0] last);
    logic signed [5:0] index;
    case (mode)
      QPSK:    index = 6'(y >>> 11) + 6'sd1;
      QAM16:   index = 6'(y >>> 10) + 6'sd2;
      QAM32:   index = 6'(y >>> 9) + 6'sd3;
      default: index = 6'(y >>> 9) + 6'sd4;
    endcase
    if (index < 0) return 3'd0;
    if (index > 6'(last)) return last;
    return index[2:0];
  endfunction

  assign slice_i = slice(y_i, modulation, top);
  assign slice_q = slice(y_q, modulation, top);

  // a 32-QAM corner moves the axis of smaller |y| inward, the in-phase axis on a tie
  assign corner = (modulation == QAM32) & (slice_i == 3'd0 || slice_i == 3'd5)
                & (slice_q == 3'd0 || slice_q == 3'd5);
  assign move_i = magnitude(y_i) <= magnitude(y_q);

  function automatic logic [13:0] magnitude(logic signed [13:0] y);
    return y < 0 ? 14'(-15'(y)) : y;
  endfunction

  always_comb begin
    sliced_i = slice_i;
    sliced_q = slice_q;
    if (corner && move_i) begin
      sliced_i = slice_i == 3'd0 ? 3'd1 : 3'd4;
    end else if (corner) begin
      sliced_q = slice_q == 3'd0 ? 3'd1 : 3'd4;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      k_i <= '0;
      k_q <= '0;
    end else if (frame_step[17]) begin
      k_i <= sliced_i;
      k_q <= sliced_q;
    end
  end

  // decision D = (2k - N + 1) A and error e = sat(D - y, 12)
  logic signed [3:0]        decision_i;
  logic signed [3:0]        decision_q;
  logic signed [14:0]       miss_i;
  logic signed [14:0]       miss_q;

  assign decision_i = 4'({k_i, 1'b0}) - 4'(top);
  assign decision_q = 4'({k_q, 1'b0}) - 4'(top);
  assign miss_i = (15'(decision_i) <<< shift) - 15'(y_i);
  assign miss_q = (15'(decision_q) <<< shift) - 15'(y_q);

  function automatic logic [11:0] saturate_12(logic signed [14:0] value);
    if (value > 15'sd2047) return 12'h7ff;
    if (value < -15'sd2048) return 12'h800;
    return value[11:0];
  endfunction

  logic history_clock;

  eq_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (frame_step[18] | burst_start),
    .test_enable (scan_en),
    .gated_clk   (history_clock)
  );

  always_ff @(posedge history_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      e_i <= '0;
      e_q <= '0;
      d_i <= '0;
      d_q <= '0;
    end else if (burst_start) begin
      e_i <= '0;
      e_q <= '0;
      d_i <= '0;
      d_q <= '0;
    end else begin
      e_i <= saturate_12(miss_i);
      e_q <= saturate_12(miss_q);
      d_i <= {d_i[7:0], decision_i};
      d_q <= {d_q[7:0], decision_q};
    end
  end

  // soft symbol sat(rnd(y, 2), 10) and hard decision, read by the output register
  function automatic logic [9:0] soft_symbol(logic signed [13:0] y);
    logic signed [12:0] rounded;
    rounded = 13'((15'(y) + 15'sd2) >>> 2);
    if (rounded > 13'sd511) return 10'h1ff;
    if (rounded < -13'sd512) return 10'h200;
    return rounded[9:0];
  endfunction

  assign soft_i = soft_symbol(y_i);
  assign soft_q = soft_symbol(y_q);
  assign hard = {k_i, k_q};

endmodule

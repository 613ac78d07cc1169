module eq_dfe_slicer (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  input  logic                  burst_start,
  input  logic [1:0]            modulation,
  input  logic [3:0]            mu_dfe,
  input  logic                  frame_start,
  input  logic [31:1]           frame_step,
  input  logic                  update_enable,
  input  logic signed [37:0]    acc_a_i,
  input  logic signed [37:0]    acc_a_q,
  input  logic signed [37:0]    acc_b_i,
  input  logic signed [37:0]    acc_b_q,

  input  logic                  load_next,
  input  logic [1:0]            load_group_next,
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

  // frame cycles of the filter output, the decision and the error
  localparam int Y_CYCLE = 19;
  localparam int K_CYCLE = 20;
  localparam int E_CYCLE = 21;

  // a decision on one axis is level * A, with level odd (or 0 before the first decision) and A = 2^shift
  logic [3:0]               shift;

  always_comb begin
    case (modulation)
      QPSK:    shift = 4'd10;
      QAM16:   shift = 4'd9;
      default: shift = 4'd8;
    endcase
  end

  // decision history as levels, d[0] the newest
  // the update of symbol n reads the history that gave y(n-1), which sits one place further on once
  // D(n-1) is in, so a ninth place is kept
  logic [8:0][3:0]          d_i;
  logic [8:0][3:0]          d_q;

  // tap bank
  logic [7:0][23:0]         b_i;
  logic [7:0][23:0]         b_q;

  // tap j enters at cycle j + 1: e * conj(d), the rounded step with the tap read, the new tap, then
  // (b >> 8) * d and the sum while the bank takes the new tap; levels and selects come from
  // registers loaded a cycle ahead
  logic [7:0]               at_level;
  logic [7:0]               at_filter_level;
  logic signed [3:0]        level_i;
  logic signed [3:0]        level_q;
  logic signed [3:0]        filter_level_i;
  logic signed [3:0]        filter_level_q;
  logic [7:0]               at_read;
  logic [7:0]               at_store;
  logic                     first_term;
  logic                     next_term;

  assign at_level = {frame_step[7:1], frame_start};
  assign at_filter_level = frame_step[10:3];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      level_i <= '0;
      level_q <= '0;
      filter_level_i <= '0;
      filter_level_q <= '0;
      at_read <= '0;
      at_store <= '0;
      first_term <= 1'b0;
      next_term <= 1'b0;
    end else begin
      level_i <= select_level(at_level, d_i[8:1]);
      level_q <= select_level(at_level, d_q[8:1]);
      filter_level_i <= select_level(at_filter_level, d_i[7:0]);
      filter_level_q <= select_level(at_filter_level, d_q[7:0]);
      at_read <= frame_step[8:1];
      at_store <= frame_step[10:3];
      first_term <= frame_step[4];
      next_term <= |frame_step[11:5];
    end
  end

  function automatic logic [3:0] select_level(logic [7:0] at, logic [7:0][3:0] levels);
    logic [3:0] level;
    level = '0;
    for (int j = 0; j < 8; j++) begin
      level = level | ({4{at[j]}} & levels[j]);
    end
    return level;
  endfunction

  // rnd(e * conj(d), 4 + mu_dfe) from g = e * conj(d) / A: with s = 4 + mu_dfe against A = 2^shift,
  // the step is g << (shift - s) when s <= shift, else rnd(g, s - shift). The gradient takes the
  // rounding constant, and one right shift of it by s - shift, after 11 places to the left, gives
  // the step; amount and constant change only at a start tag
  logic [4:0]               step_shift;
  logic [4:0]               amount;
  logic [10:0]              half;

  assign step_shift = 5'd4 + 5'(mu_dfe);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      amount <= '0;
      half <= '0;
    end else begin
      amount <= 5'd11 + step_shift - 5'(shift);
      half <= step_shift > 5'(shift) ? 11'd1 << (step_shift - 5'(shift) - 5'd1) : 11'd0;
    end
  end

  // e * conj(d) / A with the rounding constant, which alone steps by zero while the symbol's
  // update is disabled
  logic signed [17:0]       grad_i;
  logic signed [17:0]       grad_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      grad_i <= '0;
      grad_q <= '0;
    end else if (update_enable) begin
      grad_i <= 18'(e_i * level_i) + 18'(e_q * level_q) + 18'(half);
      grad_q <= 18'(e_q * level_i) - 18'(e_i * level_q) + 18'(half);
    end else begin
      grad_i <= 18'(half);
      grad_q <= 18'(half);
    end
  end

  // the step, and the tap read beside it, so that the bank may stand away from the update, toward
  // the store
  logic signed [28:0]       shifted_i;
  logic signed [28:0]       shifted_q;
  logic signed [25:0]       step_i;
  logic signed [25:0]       step_q;
  logic signed [23:0]       old_i;
  logic signed [23:0]       old_q;

  assign shifted_i = $signed({grad_i, 11'd0}) >>> amount;
  assign shifted_q = $signed({grad_q, 11'd0}) >>> amount;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      step_i <= '0;
      step_q <= '0;
      old_i <= '0;
      old_q <= '0;
    end else begin
      step_i <= 26'(shifted_i);
      step_q <= 26'(shifted_q);
      old_i <= select_tap(at_read, b_i);
      old_q <= select_tap(at_read, b_q);
    end
  end

  function automatic logic [23:0] select_tap(logic [7:0] at, logic [7:0][23:0] taps);
    logic [23:0] tap;
    tap = '0;
    for (int j = 0; j < 8; j++) begin
      tap = tap | ({24{at[j]}} & taps[j]);
    end
    return tap;
  endfunction

  // new tap, written into the bank a cycle later; its upper bits give the filter product
  logic [23:0]              new_i;
  logic [23:0]              new_q;

  function automatic logic [23:0] saturate_24(logic signed [25:0] value);
    if (value > 26'sd8388607) return 24'h7fffff;
    if (value < -26'sd8388608) return 24'h800000;
    return value[23:0];
  endfunction

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      new_i <= '0;
      new_q <= '0;
    end else begin
      new_i <= saturate_24(26'(old_i) + step_i);
      new_q <= saturate_24(26'(old_q) + step_q);
    end
  end

  // load enable, registered beside the taps
  logic load_now;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      load_now <= 1'b0;
    end else begin
      load_now <= load_next & (load_group_next == 2'd3);
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_tap
    logic load;
    logic tap_clock;
    logic [23:0] held_i;
    logic [23:0] held_q;

    assign load = load_now;

    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | (at_store[j] & update_enable)),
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

  // (b >> 8) * d / A, then the sum over the eight taps, scaled by A when it joins the filter sum
  logic signed [20:0]       term_i;
  logic signed [20:0]       term_q;
  logic signed [23:0]       feedback_i;
  logic signed [23:0]       feedback_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      term_i <= '0;
      term_q <= '0;
    end else begin
      term_i <= 21'($signed(new_i[23:8]) * filter_level_i) - 21'($signed(new_q[23:8]) * filter_level_q);
      term_q <= 21'($signed(new_i[23:8]) * filter_level_q) + 21'($signed(new_q[23:8]) * filter_level_i);
    end
  end

  logic feedback_clock;

  eq_clock_gate u_feedback_gate (
    .clk         (clk),
    .enable      (first_term | next_term),
    .test_enable (scan_en),
    .gated_clk   (feedback_clock)
  );

  always_ff @(posedge feedback_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      feedback_i <= '0;
      feedback_q <= '0;
    end else if (first_term) begin
      feedback_i <= 24'(term_i);
      feedback_q <= 24'(term_q);
    end else begin
      feedback_i <= feedback_i + 24'(term_i);
      feedback_q <= feedback_q + 24'(term_q);
    end
  end

  // y = sat(rnd(s, 14), 14), the 2^13 of the rounding being in the filter sum
  logic [2:0]               scale;
  logic signed [31:0]       weighted_i;
  logic signed [31:0]       weighted_q;
  logic signed [37:0]       total_i;
  logic signed [37:0]       total_q;
  logic signed [13:0]       y_i;
  logic signed [13:0]       y_q;
  logic                     y_load;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scale <= '0;
      y_load <= 1'b0;
    end else begin
      scale <= {shift == 4'd10, shift == 4'd9, shift == 4'd8};
      y_load <= frame_step[Y_CYCLE - 1];
    end
  end

  assign weighted_i = ({32{scale[0]}} & (32'(feedback_i) <<< 8)) | ({32{scale[1]}} & (32'(feedback_i) <<< 9))
                  | ({32{scale[2]}} & (32'(feedback_i) <<< 10));
  assign weighted_q = ({32{scale[0]}} & (32'(feedback_q) <<< 8)) | ({32{scale[1]}} & (32'(feedback_q) <<< 9))
                  | ({32{scale[2]}} & (32'(feedback_q) <<< 10));
  assign total_i = acc_a_i + acc_b_i + 38'(weighted_i);
  assign total_q = acc_a_q + acc_b_q + 38'(weighted_q);

  function automatic logic [13:0] saturate_14(logic signed [23:0] value);
    if (value > 24'sd8191) return 14'h1fff;
    if (value < -24'sd8192) return 14'h2000;
    return value[13:0];
  endfunction

  logic output_clock;

  eq_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (y_load),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      y_i <= '0;
      y_q <= '0;
    end else begin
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
  logic                     k_load;
  logic                     history_load;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      k_load <= 1'b0;
      history_load <= 1'b0;
    end else begin
      k_load <= frame_step[K_CYCLE - 1];
      history_load <= frame_step[E_CYCLE - 1];
    end
  end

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
    end else if (k_load) begin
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
    .enable      (history_load | burst_start),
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

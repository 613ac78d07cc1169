module eq_ffe (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  input  logic                  burst_start,
  input  logic                  frame_start,
  input  logic [31:1]           frame_step,
  input  logic                  update_enable,
  input  logic [3:0]            mu_ffe,
  input  logic signed [11:0]    e_i,
  input  logic signed [11:0]    e_q,

  input  logic [15:0]           coef_i,
  input  logic [15:0]           coef_q,
  input  logic [15:0]           v1_i,
  input  logic [15:0]           v1_q,
  input  logic [15:0]           v2_i,
  input  logic [15:0]           v2_q,
  input  logic [15:0]           u_i,
  input  logic [15:0]           u_q,
  input  logic                  prior_i_negative,
  input  logic                  prior_q_negative,
  input  logic                  symbol_odd,

  output logic [3:0][15:0]      a_i,
  output logic [3:0][15:0]      a_q,
  output logic [3:0][15:0]      b_i,
  output logic [3:0][15:0]      b_q,
  output logic [3:0]            round_en,
  output logic [3:0][4:0]       round_bit,
  output logic [3:0]            round_down,
  input  logic [3:0][32:0]      p_i,
  input  logic [3:0][32:0]      p_q,
  input  logic [3:0][15:0]      operand_a_i,
  input  logic [3:0][15:0]      operand_a_q,

  input  logic                  load_next,
  input  logic [1:0]            load_group_next,
  input  logic [255:0]          load_data,
  input  logic [1:0]            wb_group_next,
  output logic [255:0]          wb_taps,

  output logic signed [37:0]    acc_a_i,
  output logic signed [37:0]    acc_a_q,
  output logic signed [37:0]    acc_b_i,
  output logic signed [37:0]    acc_b_q,
  output logic                  regressor_i_negative,
  output logic                  regressor_q_negative,
  output logic                  regressor_i_zero,
  output logic                  regressor_q_zero
);

  // multiplier m serves taps 6m to 6m+5. The tables give the operation whose operands are read in
  // frame cycles 0 to 14 (cycle 0 also when idle, so that the first operations are read on the
  // edge that takes the completing sample); its product is ready four cycles later, when an update
  // writes its tap, so a tap's filter read comes five cycles or more after its update read
  localparam int IDLE   = 0;
  localparam int NOTCH  = 1;
  localparam int UPDATE = 2;
  localparam int FILTER = 3;
  localparam int CYCLES = 15;
  localparam int LATENCY = 4;

  localparam int KIND [4][CYCLES] = '{
    '{1, 2, 2, 2, 2, 2, 2, 3, 3, 3, 3, 3, 0, 0, 3},
    '{2, 2, 1, 2, 2, 2, 2, 3, 3, 3, 3, 3, 3, 0, 0},
    '{2, 2, 2, 2, 2, 2, 1, 3, 3, 3, 3, 3, 3, 0, 0},
    '{2, 2, 2, 2, 2, 2, 3, 3, 1, 3, 3, 3, 3, 0, 0}
  };

  // tap within the multiplier's six
  localparam int TAP [4][CYCLES] = '{
    '{0, 1, 2, 3, 4, 5, 0, 2, 1, 3, 4, 5, 0, 0, 0},
    '{0, 1, 0, 2, 3, 4, 5, 0, 1, 2, 3, 4, 5, 0, 0},
    '{0, 1, 2, 3, 4, 5, 0, 0, 1, 2, 3, 4, 5, 0, 0},
    '{0, 1, 2, 3, 4, 5, 0, 1, 0, 2, 3, 4, 5, 0, 0}
  };

  // the delay line takes u(x_a) at the end of cycle 7 and u(x_b) at the end of cycle 13, so
  // z(n-1)[k] moves one place on after each, and z(n)[k] = z(n-1)[k-2]
  localparam int SHIFT_A = 7;
  localparam int SHIFT_B = 13;

  function automatic int shifts_before(int k);
    return int'(k > SHIFT_A) + int'(k > SHIFT_B);
  endfunction

  // place in the line, from 6m, that the operation reads
  function automatic int place(int m, int k);
    if (KIND[m][k] == UPDATE) return TAP[m][k] + shifts_before(k);
    return TAP[m][k] - 2 + shifts_before(k);
  endfunction

  // operand sources: a from the coefficient, the error or a tap; b from a notch state or one of
  // the line's places 6m - 2 to 6m + 5
  localparam int A_COEF = 0;
  localparam int A_ERR  = 1;
  localparam int A_TAP  = 2;
  localparam int A_SRCS = 8;
  localparam int B_V    = 0;
  localparam int B_LINE = 3;
  localparam int B_SRCS = 9;

  function automatic int a_source(int m, int k);
    if (KIND[m][k] == NOTCH) return A_COEF;
    if (KIND[m][k] == FILTER) return A_TAP + TAP[m][k];
    return A_ERR;
  endfunction

  function automatic int b_source(int m, int k);
    if (KIND[m][k] == NOTCH) return B_V;
    return B_LINE + place(m, k);
  endfunction

  // filter reads whose place holds the other phase form than the symbol's: tap k was written
  // k / 2 symbols ago (rounded down)
  function automatic logic [CYCLES-1:0] other_form(int m);
    logic [CYCLES-1:0] mask;
    mask = '0;
    for (int k = 0; k < CYCLES; k++) begin
      mask[k] = KIND[m][k] == FILTER && (m + TAP[m][k] / 2) % 2 == 1;
    end
    return mask;
  endfunction

  // state
  logic [23:0][23:0]        w_i;
  logic [23:0][23:0]        w_q;
  logic [23:0][15:0]        z_i;
  logic [23:0][15:0]        z_q;
  logic [23:0]              z_valid;
  logic [23:0]              h_i;
  logic [23:0]              h_q;
  logic [23:0]              z_valid_next;
  logic                     clear_line;
  logic                     line_shift;
  logic [15:0]              op_e_i;
  logic [15:0]              op_e_q;

  // frame cycle that comes next, cycle 0 also when idle
  logic [CYCLES-1:0]        next_cycle;

  assign next_cycle[CYCLES-1:1] = {frame_step[CYCLES-2:1], frame_start};
  assign next_cycle[0] = ~|next_cycle[CYCLES-1:1];

  // an update multiplies conj(e) by z, which is e * conj(z) with the imaginary part negated
  assign op_e_i = 16'(e_i);
  assign op_e_q = -16'(e_q);

  assign z_valid_next = clear_line ? '0 : line_shift ? {z_valid[22:0], 1'b1} : z_valid;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_line <= 1'b0;
      line_shift <= 1'b0;
      z_valid <= '0;
    end else begin
      clear_line <= burst_start;
      line_shift <= frame_step[SHIFT_A - 1] | frame_step[SHIFT_B - 1];
      z_valid <= z_valid_next;
    end
  end

  // delay line, with the signs of v1 from before each of its samples beside it
  logic line_clock;

  eq_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_shift),
    .test_enable (scan_en),
    .gated_clk   (line_clock)
  );

  always_ff @(posedge line_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      z_i <= '0;
      z_q <= '0;
      h_i <= '0;
      h_q <= '0;
    end else begin
      z_i <= {z_i[22:0], u_i};
      z_q <= {z_q[22:0], u_q};
      h_i <= {h_i[22:0], prior_i_negative};
      h_q <= {h_q[22:0], prior_q_negative};
    end
  end

  // operands and tap updates of each multiplier
  logic [3:0][5:0]          write_tap;
  logic [3:0][47:0]         write_value;
  logic [3:0]               filter_ready;
  logic [3:0][9:0]          sign_term_i;
  logic [3:0][9:0]          sign_term_q;
  logic [3:0]               filter_read;

  for (genvar m = 0; m < 4; m++) begin : g_port

    logic [A_SRCS-1:0]      sel_a;
    logic [B_SRCS-1:0]      sel_b;
    logic                   sel_update;
    logic                   sel_notch;
    logic [5:0]             sel_write;
    logic                   sel_filter;
    logic [A_SRCS-1:0]      sel_a_next;
    logic [B_SRCS-1:0]      sel_b_next;
    logic                   sel_update_next;
    logic                   sel_notch_next;
    logic [5:0]             sel_write_next;
    logic                   sel_filter_next;
    logic [3:0]             mu;
    logic [15:0]            v_i;
    logic [15:0]            v_q;
    logic signed [23:0]     tap_i;
    logic signed [23:0]     tap_q;
    logic signed [25:0]     sum_w_i;
    logic signed [25:0]     sum_w_q;
    logic                   line_read;
    logic                   place_i_negative;
    logic                   place_q_negative;
    logic                   read_held;
    logic                   read_i_negative;
    logic                   read_q_negative;
    logic                   read_axis;
    logic                   axis_i;
    logic                   axis_q;
    logic                   part_i_negative;
    logic                   part_q_negative;

    // selects of the next cycle, registered so that the frame step decode stays off the operands
    always_comb begin
      sel_a_next = '0;
      sel_b_next = '0;
      sel_update_next = 1'b0;
      sel_notch_next = 1'b0;
      sel_write_next = '0;
      sel_filter_next = 1'b0;
      for (int k = 0; k < CYCLES; k++) begin
        if (next_cycle[k] && KIND[m][k] != IDLE) begin
          sel_a_next[a_source(m, k)] = 1'b1;
          sel_b_next[b_source(m, k)] = 1'b1;
          sel_update_next = sel_update_next | (KIND[m][k] == UPDATE);
          sel_notch_next = sel_notch_next | (KIND[m][k] == NOTCH);
        end
        if (frame_step[k + LATENCY - 1] && KIND[m][k] == UPDATE) begin
          sel_write_next[TAP[m][k]] = 1'b1;
        end
        if (frame_step[k + LATENCY - 1] && KIND[m][k] == FILTER) begin
          sel_filter_next = 1'b1;
        end
      end
      // places past the fill of the delay line read zero
      for (int j = -2; j < 6; j++) begin
        if (6 * m + j >= 0) begin
          sel_b_next[B_LINE + j] = sel_b_next[B_LINE + j] & z_valid_next[6 * m + j];
        end else begin
          sel_b_next[B_LINE + j] = 1'b0;
        end
      end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        sel_a <= '0;
        sel_b <= '0;
        sel_update <= 1'b0;
        sel_notch <= 1'b0;
        sel_write <= '0;
        sel_filter <= 1'b0;
        mu <= '0;
      end else begin
        sel_a <= sel_a_next;
        sel_b <= sel_b_next;
        sel_update <= sel_update_next;
        sel_notch <= sel_notch_next;
        sel_write <= sel_write_next;
        sel_filter <= sel_filter_next;
        mu <= mu_ffe;
      end
    end

    // notch state of the section that this multiplier serves
    if (m % 2 == 0) begin : g_v1
      assign v_i = v1_i;
      assign v_q = v1_q;
    end else begin : g_v2
      assign v_i = v2_i;
      assign v_q = v2_q;
    end

    // operands
    always_comb begin
      a_i[m] = ({16{sel_a[A_COEF]}} & coef_i) | ({16{sel_a[A_ERR]}} & op_e_i);
      a_q[m] = ({16{sel_a[A_COEF]}} & coef_q) | ({16{sel_a[A_ERR]}} & op_e_q);
      for (int j = 0; j < 6; j++) begin
        a_i[m] = a_i[m] | ({16{sel_a[A_TAP + j]}} & w_i[6 * m + j][23:8]);
        a_q[m] = a_q[m] | ({16{sel_a[A_TAP + j]}} & w_q[6 * m + j][23:8]);
      end
      b_i[m] = ({16{sel_b[B_V]}} & v_i);
      b_q[m] = ({16{sel_b[B_V]}} & v_q);
      for (int j = -2; j < 6; j++) begin
        if (6 * m + j >= 0) begin
          b_i[m] = b_i[m] | ({16{sel_b[B_LINE + j]}} & z_i[6 * m + j]);
          b_q[m] = b_q[m] | ({16{sel_b[B_LINE + j]}} & z_q[6 * m + j]);
        end
      end
    end

    // signs at the place of a filter read, registered beside the multiplier's operands
    always_comb begin
      line_read = 1'b0;
      place_i_negative = 1'b0;
      place_q_negative = 1'b0;
      for (int j = -2; j < 6; j++) begin
        if (6 * m + j >= 0) begin
          line_read = line_read | sel_b[B_LINE + j];
          place_i_negative = place_i_negative | (sel_b[B_LINE + j] & h_i[6 * m + j]);
          place_q_negative = place_q_negative | (sel_b[B_LINE + j] & h_q[6 * m + j]);
        end
      end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        read_held <= 1'b0;
        read_i_negative <= 1'b0;
        read_q_negative <= 1'b0;
        read_axis <= 1'b0;
      end else begin
        read_held <= line_read & |sel_a[A_TAP +: 6];
        read_i_negative <= place_i_negative;
        read_q_negative <= place_q_negative;
        read_axis <= symbol_odd ^ |(frame_step[CYCLES-1:1] & other_form(m)[CYCLES-1:1]);
      end
    end

    // form of the place read a cycle ago

    // phase of the place: signs (s, t) of the nearest diagonal, or for the axis form the signs of
    // v1.i + v1.q and v1.q - v1.i, which give (1, 0) when they differ and (0, 1) when they agree, both
    // times s
    assign axis_i = ~read_axis | (read_i_negative ^ read_q_negative);
    assign axis_q = ~read_axis | ~(read_i_negative ^ read_q_negative);
    assign part_i_negative = read_i_negative;
    assign part_q_negative = read_axis ? read_i_negative : read_q_negative;

    // rnd(w, 16) times the phase, from the registered operand, which holds w >> 8. With t the top byte
    // and b the bit below it, -(t + b) = ~t + (1 - b), so each signed part is the byte, inverted where
    // negated, and one bit, and a part of the phase that is 0 drops its bytes
    assign filter_read[m] = read_held;
    assign sign_term_i[m] = 10'($signed((operand_a_i[m][15:8] ^ {8{part_i_negative}}) & {8{axis_i}}))
                          + 10'($signed((operand_a_q[m][15:8] ^ {8{~part_q_negative}}) & {8{axis_q}}))
                          + 10'(axis_i & (operand_a_i[m][7] != part_i_negative))
                          + 10'(axis_q & (operand_a_q[m][7] == part_q_negative));
    assign sign_term_q[m] = 10'($signed((operand_a_i[m][15:8] ^ {8{part_q_negative}}) & {8{axis_q}}))
                          + 10'($signed((operand_a_q[m][15:8] ^ {8{part_i_negative}}) & {8{axis_i}}))
                          + 10'(axis_q & (operand_a_i[m][7] != part_q_negative))
                          + 10'(axis_i & (operand_a_q[m][7] != part_i_negative));

    assign round_en[m] = sel_update | sel_notch;
    assign round_bit[m] = sel_notch ? 5'd13 : 5'd3 + 5'(mu);
    assign round_down[m] = sel_update;

    // tap update: w = sat(w + rnd(e * conj(z), 4 + mu_ffe)); the product comes rounded and shifted,
    // with 2^(3 + mu_ffe) - 1 on the negated imaginary part, so that subtracting it rounds alike
    always_comb begin
      tap_i = '0;
      tap_q = '0;
      for (int j = 0; j < 6; j++) begin
        tap_i = tap_i | ({24{sel_write[j]}} & w_i[6 * m + j]);
        tap_q = tap_q | ({24{sel_write[j]}} & w_q[6 * m + j]);
      end
    end

    // the product of a 12-bit error fits 29 bits, so the shifted step fits 26
    assign sum_w_i = 26'(tap_i) + 26'($signed(p_i[m]));
    assign sum_w_q = 26'(tap_q) - 26'($signed(p_q[m]));

    assign write_value[m] = {saturate_24(sum_w_i), saturate_24(sum_w_q)};
    assign write_tap[m] = update_enable ? sel_write : 6'd0;
    assign filter_ready[m] = sel_filter;

  end

  function automatic logic [23:0] saturate_24(logic signed [25:0] value);
    if (value > 26'sd8388607) return 24'h7fffff;
    if (value < -26'sd8388608) return 24'h800000;
    return value[23:0];
  endfunction

  // load enables, registered here so that each group's fan-out starts in the tap bank
  logic [2:0] load_now;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      load_now <= '0;
    end else begin
      for (int g = 0; g < 3; g++) begin
        load_now[g] <= load_next & (load_group_next == 2'(g));
      end
    end
  end

  // tap bank, each tap behind its own clock gate
  for (genvar t = 0; t < 24; t++) begin : g_tap

    localparam int M = t / 6;
    localparam int J = t % 6;
    localparam int GROUP = t / 8;
    localparam int SLOT = t % 8;

    logic load;
    logic enable;
    logic tap_clock;
    logic [23:0] held_i;
    logic [23:0] held_q;

    assign load = load_now[GROUP];
    assign enable = load | write_tap[M][J];

    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (tap_clock)
    );

    // a loaded part t sits at t * 2^8
    always_ff @(posedge tap_clock or negedge core_rst_n) begin
      if (!core_rst_n) begin
        held_i <= '0;
        held_q <= '0;
      end else if (load) begin
        held_i <= {load_data[32 * SLOT + 16 +: 16], 8'd0};
        held_q <= {load_data[32 * SLOT +: 16], 8'd0};
      end else begin
        held_i <= write_value[M][47:24];
        held_q <= write_value[M][23:0];
      end
    end

    assign w_i[t] = held_i;
    assign w_q[t] = held_q;

  end

  // filter sum in two accumulators, one for multipliers 0 and 1 with the constant of the final
  // rounding at 2^13, one for multipliers 2 and 3; each takes its products as they come and adds
  // zero in other cycles, so it holds its total until the next frame
  localparam int FIRST_A = 11;
  localparam int FIRST_B = 10;

  logic                     first_a;
  logic                     first_b;
  logic [3:0][32:0]         term_i;
  logic [3:0][32:0]         term_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      first_a <= 1'b0;
      first_b <= 1'b0;
    end else begin
      first_a <= frame_step[FIRST_A - 1];
      first_b <= frame_step[FIRST_B - 1];
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_term
    assign term_i[m] = filter_ready[m] ? p_i[m] : 33'd0;
    assign term_q[m] = filter_ready[m] ? p_q[m] : 33'd0;
  end

  // each accumulator is clocked only when it restarts or takes a product, the cycles in which its sum
  // can change
  logic acc_a_clock;
  logic acc_b_clock;

  eq_clock_gate u_acc_a_gate (
    .clk         (clk),
    .enable      (first_a | filter_ready[0] | filter_ready[1]),
    .test_enable (scan_en),
    .gated_clk   (acc_a_clock)
  );

  eq_clock_gate u_acc_b_gate (
    .clk         (clk),
    .enable      (first_b | filter_ready[2] | filter_ready[3]),
    .test_enable (scan_en),
    .gated_clk   (acc_b_clock)
  );

  always_ff @(posedge acc_a_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acc_a_i <= '0;
      acc_a_q <= '0;
    end else begin
      acc_a_i <= (first_a ? 38'sd8192 : acc_a_i) + 38'($signed(term_i[0])) + 38'($signed(term_i[1]));
      acc_a_q <= (first_a ? 38'sd8192 : acc_a_q) + 38'($signed(term_q[0])) + 38'($signed(term_q[1]));
    end
  end

  always_ff @(posedge acc_b_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acc_b_i <= '0;
      acc_b_q <= '0;
    end else begin
      acc_b_i <= (first_b ? 38'sd0 : acc_b_i) + 38'($signed(term_i[2])) + 38'($signed(term_i[3]));
      acc_b_q <= (first_b ? 38'sd0 : acc_b_q) + 38'($signed(term_q[2])) + 38'($signed(term_q[3]));
    end
  end

  // notch regressor r = sum of rnd(w[k], 16) * sgn(v1) at place k, over the filter reads a cycle after
  // each; it restarts in frame cycle 1, which follows no filter read, and holds from cycle 16 into the
  // next frame
  logic                     regressor_first;
  logic                     regressor_clock;
  logic signed [13:0]       regressor_i;
  logic signed [13:0]       regressor_q;
  logic signed [13:0]       regressor_sum_i;
  logic signed [13:0]       regressor_sum_q;

  assign regressor_first = frame_step[1];

  always_comb begin
    regressor_sum_i = regressor_first ? 14'sd0 : regressor_i;
    regressor_sum_q = regressor_first ? 14'sd0 : regressor_q;
    for (int m = 0; m < 4; m++) begin
      if (filter_read[m]) begin
        regressor_sum_i = regressor_sum_i + 14'($signed(sign_term_i[m]));
        regressor_sum_q = regressor_sum_q + 14'($signed(sign_term_q[m]));
      end
    end
  end

  eq_clock_gate u_regressor_gate (
    .clk         (clk),
    .enable      (regressor_first | |filter_read),
    .test_enable (scan_en),
    .gated_clk   (regressor_clock)
  );

  always_ff @(posedge regressor_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      regressor_i <= '0;
      regressor_q <= '0;
    end else begin
      regressor_i <= regressor_sum_i;
      regressor_q <= regressor_sum_q;
    end
  end

  assign regressor_i_negative = regressor_i[13];
  assign regressor_q_negative = regressor_q[13];
  assign regressor_i_zero = regressor_i == 14'sd0;
  assign regressor_q_zero = regressor_q == 14'sd0;

  // write-back values of one group, sat(rnd(w, 8), 16); the group select is a copy of the
  // store's, kept here so that its fan-out stays in the tap bank
  logic [2:0] back_select;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      back_select <= 3'b001;
    end else begin
      back_select <= {wb_group_next == 2'd2, wb_group_next == 2'd1, wb_group_next == 2'd0};
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_back
    logic [16:0] back_i;
    logic [16:0] back_q;

    always_comb begin
      back_i = '0;
      back_q = '0;
      for (int g = 0; g < 3; g++) begin
        back_i = back_i | ({17{back_select[g]}} & w_i[8 * g + s][23:7]);
        back_q = back_q | ({17{back_select[g]}} & w_q[8 * g + s][23:7]);
      end
    end

    assign wb_taps[32 * s + 16 +: 16] = round_8(back_i);
    assign wb_taps[32 * s +: 16] = round_8(back_q);
  end

  // value holds bits 23:7 of the tap
  function automatic logic [15:0] round_8(logic [16:0] value);
    if (value == 17'h0ffff) return 16'h7fff;
    return value[16:1] + 16'(value[0]);
  endfunction

endmodule

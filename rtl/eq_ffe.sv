module eq_ffe (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  input  logic                  burst_start,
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

  output logic [3:0][15:0]      a_i,
  output logic [3:0][15:0]      a_q,
  output logic [3:0][15:0]      b_i,
  output logic [3:0][15:0]      b_q,
  output logic [3:0]            round_en,
  output logic [3:0][4:0]       round_bit,
  output logic [3:0]            round_down,
  input  logic [3:0][32:0]      p_i,
  input  logic [3:0][32:0]      p_q,

  input  logic                  load_valid,
  input  logic [1:0]            load_group,
  input  logic [255:0]          load_data,
  input  logic [1:0]            wb_group,
  output logic [255:0]          wb_taps,

  output logic signed [37:0]    sum_i,
  output logic signed [37:0]    sum_q
);

  // multiplier m serves taps 6m to 6m+5. The tables give the operation whose operands are read in
  // frame cycles 0 to 12 (cycle 0 also when idle, so that the first operations are read on the
  // edge that takes the completing sample); its product is ready three cycles later
  localparam int NOTCH  = 0;
  localparam int UPDATE = 1;
  localparam int FILTER = 2;
  localparam int CYCLES = 13;

  localparam int KIND [4][CYCLES] = '{
    '{0, 1, 1, 1, 1, 1, 1, 2, 2, 2, 2, 2, 2},
    '{1, 0, 1, 1, 1, 1, 1, 2, 2, 2, 2, 2, 2},
    '{1, 1, 1, 1, 0, 1, 1, 2, 2, 2, 2, 2, 2},
    '{1, 1, 1, 1, 1, 0, 1, 2, 2, 2, 2, 2, 2}
  };

  // tap within the multiplier's six
  localparam int TAP [4][CYCLES] = '{
    '{0, 0, 1, 2, 3, 4, 5, 2, 3, 0, 1, 4, 5},
    '{0, 0, 1, 2, 3, 4, 5, 0, 1, 2, 3, 4, 5},
    '{0, 1, 2, 3, 0, 4, 5, 0, 1, 2, 3, 4, 5},
    '{0, 1, 2, 3, 5, 0, 4, 0, 1, 2, 3, 4, 5}
  };

  // place in the delay line, from 6m: it takes u(x_a) at the end of cycle 4 and u(x_b) at the end
  // of cycle 8, so z(n-1)[k] moves one place on after each, and z(n)[k] = z(n-1)[k-2] is read
  // two places back before the first
  localparam int ZOFS [4][CYCLES] = '{
    '{0, 0, 1, 2, 3, 5, 6, 1, 2, 0, 1, 4, 5},
    '{0, 0, 1, 2, 3, 5, 6, -1, 0, 2, 3, 4, 5},
    '{0, 1, 2, 3, 0, 5, 6, -1, 0, 2, 3, 4, 5},
    '{0, 1, 2, 3, 5, 0, 5, -1, 0, 2, 3, 4, 5}
  };

  localparam int A_COEF = 0;
  localparam int A_ERR  = 1;
  localparam int A_TAP  = 2;
  localparam int B_V    = 0;
  localparam int B_LINE = 2;
  localparam int B_SRCS = 9;

  function automatic int a_source(int m, int k);
    if (KIND[m][k] == NOTCH) return A_COEF;
    if (KIND[m][k] == FILTER) return A_TAP + TAP[m][k];
    return A_ERR;
  endfunction

  // the line's places 6m - 1 to 6m + 6 are sources 1 to 8
  function automatic int b_source(int m, int k);
    if (KIND[m][k] == NOTCH) return B_V;
    return B_LINE + ZOFS[m][k];
  endfunction

  // state
  logic [23:0][23:0]        w_i;
  logic [23:0][23:0]        w_q;
  logic [23:0][15:0]        z_i;
  logic [23:0][15:0]        z_q;
  logic [23:0]              z_valid;
  logic                     clear_line;
  logic [15:0]              op_e_i;
  logic [15:0]              op_e_q;

  // frame cycle now
  logic [CYCLES-1:0]        cycle;
  logic                     line_shift;

  assign cycle = {frame_step[CYCLES-1:1], ~|frame_step[CYCLES-1:1]};
  assign line_shift = frame_step[4] | frame_step[8];

  // an update multiplies conj(e) by z, which is e * conj(z) with the imaginary part negated
  assign op_e_i = 16'(e_i);
  assign op_e_q = -16'(e_q);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_line <= 1'b0;
      z_valid <= '0;
    end else begin
      clear_line <= burst_start;
      if (clear_line) begin
        z_valid <= '0;
      end else if (line_shift) begin
        z_valid <= {z_valid[22:0], 1'b1};
      end
    end
  end

  // delay line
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
    end else begin
      z_i <= {z_i[22:0], u_i};
      z_q <= {z_q[22:0], u_q};
    end
  end

  // operands and tap updates of each multiplier
  logic [3:0][5:0]          write_tap;
  logic [3:0][47:0]         write_value;

  for (genvar m = 0; m < 4; m++) begin : g_port

    logic [A_TAP+5:0]       sel_a;
    logic [B_SRCS-1:0]      sel_b;
    logic                   sel_update;
    logic                   sel_notch;
    logic [5:0]             sel_write;
    logic [15:0]            v_i;
    logic [15:0]            v_q;
    logic signed [23:0]     tap_i;
    logic signed [23:0]     tap_q;
    logic signed [25:0]     step_i;
    logic signed [25:0]     step_q;
    logic signed [25:0]     sum_w_i;
    logic signed [25:0]     sum_w_q;

    // sources of the operands read now, and the tap whose update is ready now
    always_comb begin
      sel_a = '0;
      sel_b = '0;
      sel_update = 1'b0;
      sel_notch = 1'b0;
      sel_write = '0;
      for (int k = 0; k < CYCLES; k++) begin
        if (cycle[k]) begin
          sel_a[a_source(m, k)] = 1'b1;
          sel_b[b_source(m, k)] = 1'b1;
          sel_update = sel_update | (KIND[m][k] == UPDATE);
          sel_notch = sel_notch | (KIND[m][k] == NOTCH);
        end
        if (k + 3 < CYCLES && frame_step[k + 3] && KIND[m][k] == UPDATE) begin
          sel_write[TAP[m][k]] = 1'b1;
        end
      end
      // places past the fill of the delay line read zero
      for (int j = -1; j < 7; j++) begin
        if (6 * m + j >= 0 && 6 * m + j < 24) begin
          sel_b[B_LINE + j] = sel_b[B_LINE + j] & z_valid[6 * m + j];
        end else begin
          sel_b[B_LINE + j] = 1'b0;
        end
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
      for (int j = -1; j < 7; j++) begin
        if (6 * m + j >= 0 && 6 * m + j < 24) begin
          b_i[m] = b_i[m] | ({16{sel_b[B_LINE + j]}} & z_i[6 * m + j]);
          b_q[m] = b_q[m] | ({16{sel_b[B_LINE + j]}} & z_q[6 * m + j]);
        end
      end
    end

    assign round_en[m] = sel_update | sel_notch;
    assign round_bit[m] = sel_notch ? 5'd13 : 5'd3 + 5'(mu_ffe);
    assign round_down[m] = sel_update;

    // tap update: w = sat(w + rnd(e * conj(z), 4 + mu_ffe)); the product holds the rounding constant,
    // and 2^(3 + mu_ffe) - 1 on the negated imaginary part, so that subtracting its shift rounds alike
    always_comb begin
      tap_i = '0;
      tap_q = '0;
      for (int j = 0; j < 6; j++) begin
        tap_i = tap_i | ({24{sel_write[j]}} & w_i[6 * m + j]);
        tap_q = tap_q | ({24{sel_write[j]}} & w_q[6 * m + j]);
      end
    end

    // the product of a 12-bit error fits 29 bits, so the step fits 26
    assign step_i = 26'($signed(p_i[m]) >>> (5'd4 + 5'(mu_ffe)));
    assign step_q = 26'($signed(p_q[m]) >>> (5'd4 + 5'(mu_ffe)));
    assign sum_w_i = 26'(tap_i) + step_i;
    assign sum_w_q = 26'(tap_q) - step_q;

    assign write_value[m] = {saturate_24(sum_w_i), saturate_24(sum_w_q)};
    assign write_tap[m] = update_enable ? sel_write : 6'd0;

  end

  function automatic logic [23:0] saturate_24(logic signed [25:0] value);
    if (value > 26'sd8388607) return 24'h7fffff;
    if (value < -26'sd8388608) return 24'h800000;
    return value[23:0];
  endfunction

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

    assign load = load_valid & (load_group == 2'(GROUP));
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

  // filter sum, with the constant of the final rounding at 2^13
  logic signed [37:0] total_i;
  logic signed [37:0] total_q;
  logic signed [37:0] base_i;
  logic signed [37:0] base_q;

  assign base_i = frame_step[10] ? 38'sd8192 : sum_i;
  assign base_q = frame_step[10] ? 38'sd8192 : sum_q;

  always_comb begin
    total_i = base_i;
    total_q = base_q;
    for (int m = 0; m < 4; m++) begin
      total_i = total_i + 38'($signed(p_i[m]));
      total_q = total_q + 38'($signed(p_q[m]));
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (|frame_step[15:10]) begin
      sum_i <= total_i;
      sum_q <= total_q;
    end
  end

  // write-back values of one group, sat(rnd(w, 8), 16)
  for (genvar s = 0; s < 8; s++) begin : g_back
    logic [16:0] back_i;
    logic [16:0] back_q;

    always_comb begin
      case (wb_group)
        2'd0:    {back_i, back_q} = {w_i[s][23:7], w_q[s][23:7]};
        2'd1:    {back_i, back_q} = {w_i[8 + s][23:7], w_q[8 + s][23:7]};
        default: {back_i, back_q} = {w_i[16 + s][23:7], w_q[16 + s][23:7]};
      endcase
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

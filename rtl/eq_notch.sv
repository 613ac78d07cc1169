module eq_notch (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  input  logic                  burst_start,
  input  logic [15:0]           start_coef_i,
  input  logic [15:0]           start_coef_q,
  input  logic                  frame_start,
  input  logic [31:1]           frame_step,
  input  logic                  update_enable,
  input  logic [3:0]            mu_notch,
  input  logic                  e_i_negative,
  input  logic                  e_q_negative,
  input  logic                  regressor_i_negative,
  input  logic                  regressor_q_negative,
  input  logic [11:0]           first_i,
  input  logic [11:0]           first_q,
  input  logic [11:0]           sample_i,
  input  logic [11:0]           sample_q,
  input  logic [3:0][32:0]      p_i,
  input  logic [3:0][32:0]      p_q,

  output logic [15:0]           coef_next_i,
  output logic [15:0]           coef_next_q,
  output logic [15:0]           coef_i,
  output logic [15:0]           coef_q,
  output logic [15:0]           v1_i,
  output logic [15:0]           v1_q,
  output logic                  prior_i_negative,
  output logic                  prior_q_negative,
  output logic [15:0]           v2_i,
  output logic [15:0]           v2_q,
  output logic [15:0]           u_i,
  output logic [15:0]           u_q
);

  // rnd(c * v1, 14) comes from multiplier 0 in cycle 4 (x_a) and from multiplier 2 in cycle 10
  // (x_b), rnd(c * v2, 14) from multipliers 1 and 3 in cycles 6 and 12. Each section sums in the
  // cycle of its product and saturates in the next
  localparam int SUM1_A = 4;
  localparam int SUM1_B = 10;
  localparam int SUM2_A = 6;
  localparam int SUM2_B = 12;
  localparam int ADAPT = 24;

  logic                     sum1_b;
  logic                     sum2_b;
  logic                     section1;
  logic                     section2;
  logic                     adapt_cycle;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sum1_b <= 1'b0;
      sum2_b <= 1'b0;
      section1 <= 1'b0;
      section2 <= 1'b0;
      adapt_cycle <= 1'b0;
    end else begin
      sum1_b <= frame_step[SUM1_B - 1];
      sum2_b <= frame_step[SUM2_B - 1];
      section1 <= frame_step[SUM1_A] | frame_step[SUM1_B];
      section2 <= frame_step[SUM2_A] | frame_step[SUM2_B];
      adapt_cycle <= frame_step[ADAPT - 1];
    end
  end

  // samples of the symbol
  logic [11:0]              xa_i;
  logic [11:0]              xa_q;
  logic [11:0]              xb_i;
  logic [11:0]              xb_q;
  logic                     sample_clock;

  eq_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clk   (sample_clock)
  );

  always_ff @(posedge sample_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      xa_i <= '0;
      xa_q <= '0;
      xb_i <= '0;
      xb_q <= '0;
    end else begin
      xa_i <= first_i;
      xa_q <= first_q;
      xb_i <= sample_i;
      xb_q <= sample_q;
    end
  end

  // first section
  logic signed [18:0]       product1_i;
  logic signed [18:0]       product1_q;
  logic signed [11:0]       x_i;
  logic signed [11:0]       x_q;
  logic signed [18:0]       held1_i;
  logic signed [18:0]       held1_q;
  logic signed [19:0]       raw1_i;
  logic signed [19:0]       raw1_q;
  logic [15:0]              y1_i;
  logic [15:0]              y1_q;

  assign product1_i = sum1_b ? p_i[2][18:0] : p_i[0][18:0];
  assign product1_q = sum1_b ? p_q[2][18:0] : p_q[0][18:0];
  assign x_i = sum1_b ? xb_i : xa_i;
  assign x_q = sum1_b ? xb_q : xa_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held1_i <= '0;
      held1_q <= '0;
      raw1_i <= '0;
      raw1_q <= '0;
    end else begin
      held1_i <= product1_i;
      held1_q <= product1_q;
      raw1_i <= section_sum(product1_i, 16'(x_i));
      raw1_q <= section_sum(product1_q, 16'(x_q));
    end
  end

  // second section
  logic signed [18:0]       product2_i;
  logic signed [18:0]       product2_q;
  logic signed [18:0]       held2_i;
  logic signed [18:0]       held2_q;
  logic signed [19:0]       raw2_i;
  logic signed [19:0]       raw2_q;

  assign product2_i = sum2_b ? p_i[3][18:0] : p_i[1][18:0];
  assign product2_q = sum2_b ? p_q[3][18:0] : p_q[1][18:0];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held2_i <= '0;
      held2_q <= '0;
      raw2_i <= '0;
      raw2_q <= '0;
    end else begin
      held2_i <= product2_i;
      held2_q <= product2_q;
      raw2_i <= section_sum(product2_i, y1_i);
      raw2_q <= section_sum(product2_q, y1_q);
    end
  end

  // one section on one part, p being rnd(c * v, 14): v = sat(x + p - (p >> 4), 16) and
  // y = sat(v - p, 16)
  function automatic logic signed [19:0] section_sum(logic signed [18:0] p, logic signed [15:0] x);
    return 20'(x) + 20'(p) - 20'(p >>> 4);
  endfunction

  function automatic logic [15:0] saturate_16(logic signed [19:0] value);
    if (value > 20'sd32767) return 16'h7fff;
    if (value < -20'sd32768) return 16'h8000;
    return value[15:0];
  endfunction

  logic [15:0]              v1_next_i;
  logic [15:0]              v1_next_q;
  logic [15:0]              v2_next_i;
  logic [15:0]              v2_next_q;

  assign v1_next_i = saturate_16(raw1_i);
  assign v1_next_q = saturate_16(raw1_q);
  assign v2_next_i = saturate_16(raw2_i);
  assign v2_next_q = saturate_16(raw2_q);
  assign u_i = saturate_16(20'($signed(v2_next_i)) - 20'(held2_i));
  assign u_q = saturate_16(20'($signed(v2_next_q)) - 20'(held2_q));

  // section states, cleared at the burst's start, and the signs of v1 from before the last sample
  logic                     v1_clock;
  logic                     v2_clock;

  eq_clock_gate u_v1_gate (
    .clk         (clk),
    .enable      (section1 | burst_start),
    .test_enable (scan_en),
    .gated_clk   (v1_clock)
  );

  eq_clock_gate u_v2_gate (
    .clk         (clk),
    .enable      (section2 | burst_start),
    .test_enable (scan_en),
    .gated_clk   (v2_clock)
  );

  always_ff @(posedge v1_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      v1_i <= '0;
      v1_q <= '0;
      y1_i <= '0;
      y1_q <= '0;
      prior_i_negative <= 1'b0;
      prior_q_negative <= 1'b0;
    end else if (burst_start) begin
      v1_i <= '0;
      v1_q <= '0;
      y1_i <= '0;
      y1_q <= '0;
      prior_i_negative <= 1'b0;
      prior_q_negative <= 1'b0;
    end else begin
      prior_i_negative <= v1_i[15];
      prior_q_negative <= v1_q[15];
      v1_i <= v1_next_i;
      v1_q <= v1_next_q;
      y1_i <= saturate_16(20'($signed(v1_next_i)) - 20'(held1_i));
      y1_q <= saturate_16(20'($signed(v1_next_q)) - 20'(held1_q));
    end
  end

  always_ff @(posedge v2_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      v2_i <= '0;
      v2_q <= '0;
    end else if (burst_start) begin
      v2_i <= '0;
      v2_q <= '0;
    end else begin
      v2_i <= v2_next_i;
      v2_q <= v2_next_q;
    end
  end

  // gradient step: c + g * 2^(mu_notch - 1), where g / 2 is -1, 0 or 1 on each part and descends along
  // -sgn(e) conj(sgn(r)); the signs and the step size are registered ahead of the adaptation cycle
  logic                     raise_i;
  logic                     lower_i;
  logic                     raise_q;
  logic                     lower_q;
  logic signed [17:0]       step;
  logic signed [17:0]       moved_i;
  logic signed [17:0]       moved_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      raise_i <= 1'b0;
      lower_i <= 1'b0;
      raise_q <= 1'b0;
      lower_q <= 1'b0;
      step <= '0;
    end else begin
      raise_i <= (e_i_negative ^ regressor_i_negative) & (e_q_negative ^ regressor_q_negative);
      lower_i <= ~(e_i_negative ^ regressor_i_negative) & ~(e_q_negative ^ regressor_q_negative);
      raise_q <= ~(e_i_negative ^ regressor_q_negative) & (e_q_negative ^ regressor_i_negative);
      lower_q <= (e_i_negative ^ regressor_q_negative) & ~(e_q_negative ^ regressor_i_negative);
      step <= 18'sd1 <<< mu_notch;
    end
  end

  always_comb begin
    moved_i = 18'($signed(coef_i));
    moved_q = 18'($signed(coef_q));
    if (raise_i) begin
      moved_i = moved_i + step;
    end else if (lower_i) begin
      moved_i = moved_i - step;
    end
    if (raise_q) begin
      moved_q = moved_q + step;
    end else if (lower_q) begin
      moved_q = moved_q - step;
    end
  end

  // c_next carries the symbol's step ahead of the next frame, whose products need it in cycle 0;
  // c takes it when that frame starts, so a burst that ends on a first sample keeps the old value
  logic                     adapt;
  logic                     coef_clock;
  logic                     next_clock;

  assign adapt = adapt_cycle & update_enable & (mu_notch != 4'd0);

  eq_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (frame_step[1] | burst_start),
    .test_enable (scan_en),
    .gated_clk   (coef_clock)
  );

  eq_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (adapt | burst_start),
    .test_enable (scan_en),
    .gated_clk   (next_clock)
  );

  always_ff @(posedge coef_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      coef_i <= '0;
      coef_q <= '0;
    end else if (burst_start) begin
      coef_i <= start_coef_i;
      coef_q <= start_coef_q;
    end else begin
      coef_i <= coef_next_i;
      coef_q <= coef_next_q;
    end
  end

  always_ff @(posedge next_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      coef_next_i <= '0;
      coef_next_q <= '0;
    end else if (burst_start) begin
      coef_next_i <= start_coef_i;
      coef_next_q <= start_coef_q;
    end else begin
      coef_next_i <= saturate_16(20'(moved_i));
      coef_next_q <= saturate_16(20'(moved_q));
    end
  end

endmodule

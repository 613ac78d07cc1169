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
  input  logic                  regressor_i_zero,
  input  logic                  regressor_q_zero,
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
  output logic                  symbol_odd,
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
  localparam int PARITY = 20;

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

  // symbol parity of the burst, which selects the phase form of v1 that the regressor keeps; it
  // changes after the frame's last regressor read
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      symbol_odd <= 1'b0;
    end else if (burst_start) begin
      symbol_odd <= 1'b0;
    end else if (frame_step[PARITY]) begin
      symbol_odd <= ~symbol_odd;
    end
  end

  // phase of v1: the signs of v1 (nearest diagonal) on even symbols, the signs of v1.i + v1.q and
  // v1.q - v1.i (nearest axis) on odd ones, from the parts shifted right by 8
  logic signed [8:0]       v1_sum;
  logic signed [8:0]       v1_difference;

  assign v1_sum = 9'($signed(v1_i[15:8])) + 9'($signed(v1_q[15:8]));
  assign v1_difference = 9'($signed(v1_q[15:8])) - 9'($signed(v1_i[15:8]));

  // section states, cleared at the burst's start, and the phase of v1 from before the last sample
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
      prior_i_negative <= symbol_odd ? v1_sum[8] : v1_i[15];
      prior_q_negative <= symbol_odd ? v1_difference[8] : v1_q[15];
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

  // gradient step: each part of c moves by 2^mu_notch along sgn0(g), g = -sgn(e) conj(sgn0(r)), each
  // part of g being the sum of two terms of -1, 0 or 1. The moves and the step size are registered
  // ahead of the adaptation cycle and cleared after it, so that the bound check's cycle adds nothing
  logic signed [1:0]        term_i_a;
  logic signed [1:0]        term_i_b;
  logic signed [1:0]        term_q_a;
  logic signed [1:0]        term_q_b;
  logic                     move_i;
  logic                     lower_i;
  logic                     move_q;
  logic                     lower_q;
  logic [17:0]              step;
  logic [17:0]              addend_i;
  logic [17:0]              addend_q;
  logic signed [17:0]       moved_i;
  logic signed [17:0]       moved_q;

  assign term_i_a = regressor_i_zero ? 2'sd0 : (e_i_negative ^ regressor_i_negative) ? 2'sd1 : -2'sd1;
  assign term_i_b = regressor_q_zero ? 2'sd0 : (e_q_negative ^ regressor_q_negative) ? 2'sd1 : -2'sd1;
  assign term_q_a = regressor_q_zero ? 2'sd0 : (e_i_negative ^ regressor_q_negative) ? -2'sd1 : 2'sd1;
  assign term_q_b = regressor_i_zero ? 2'sd0 : (e_q_negative ^ regressor_i_negative) ? 2'sd1 : -2'sd1;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      move_i <= 1'b0;
      lower_i <= 1'b0;
      move_q <= 1'b0;
      lower_q <= 1'b0;
      step <= '0;
    end else begin
      move_i <= ~adapt_cycle & (term_i_a != -term_i_b);
      lower_i <= (term_i_a == -2'sd1) | (term_i_b == -2'sd1);
      move_q <= ~adapt_cycle & (term_q_a != -term_q_b);
      lower_q <= (term_q_a == -2'sd1) | (term_q_b == -2'sd1);
      step <= 18'd1 << mu_notch;
    end
  end

  // c plus or minus the step as one add with the carry in
  assign addend_i = step & {18{move_i}};
  assign addend_q = step & {18{move_q}};
  assign moved_i = 18'($signed(coef_i)) + 18'(addend_i ^ {18{lower_i}}) + 18'(lower_i);
  assign moved_q = 18'($signed(coef_q)) + 18'(addend_q ^ {18{lower_q}}) + 18'(lower_q);

  // bounds that keep the poles inside the unit circle, on the magnitudes shifted right by 4: each at
  // most 1024, and each plus half the other at most 1152. A candidate is checked a cycle after it lands
  // in c_next, and one outside is replaced by c through the cleared step. A negative part's magnitude
  // is its inverse plus one, which carries into bit 4 only when its low four bits are 0
  logic [15:0]              inverse_i;
  logic [15:0]              inverse_q;
  logic                     carry_i;
  logic                     carry_q;
  logic [12:0]              reach_i;
  logic [12:0]              reach_q;
  logic                     outside;
  logic                     checking;
  logic                     restore;

  assign inverse_i = coef_next_i ^ {16{coef_next_i[15]}};
  assign inverse_q = coef_next_q ^ {16{coef_next_q[15]}};
  assign carry_i = coef_next_i[15] & (coef_next_i[3:0] == 4'd0);
  assign carry_q = coef_next_q[15] & (coef_next_q[3:0] == 4'd0);
  assign reach_i = 13'(inverse_i[15:4]) + 13'(inverse_q[15:5]) + 13'(carry_i) + 13'(carry_q & inverse_q[4]);
  assign reach_q = 13'(inverse_q[15:4]) + 13'(inverse_i[15:5]) + 13'(carry_q) + 13'(carry_i & inverse_i[4]);
  assign outside = $signed(coef_next_i) > 16'sd16399 || $signed(coef_next_i) < -16'sd16399
                || $signed(coef_next_q) > 16'sd16399 || $signed(coef_next_q) < -16'sd16399
                || reach_i > 13'd1152 || reach_q > 13'd1152;

  // c_next carries the symbol's step ahead of the next frame, whose products need it in cycle 0;
  // c takes it when that frame starts, so a burst that ends on a first sample keeps the old value
  logic                     adapt;
  logic                     coef_clock;
  logic                     next_clock;

  assign adapt = adapt_cycle & update_enable & (mu_notch != 4'd0);
  assign restore = checking & outside;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= adapt & ~burst_start;
    end
  end

  eq_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (frame_step[1] | burst_start),
    .test_enable (scan_en),
    .gated_clk   (coef_clock)
  );

  eq_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (adapt | restore | burst_start),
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

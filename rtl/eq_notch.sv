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
  output logic [15:0]           v2_i,
  output logic [15:0]           v2_q,
  output logic [15:0]           u_i,
  output logic [15:0]           u_q
);

  // c * v1 comes from multiplier 0 in cycle 3 (x_a) and from multiplier 2 in cycle 7 (x_b), c * v2
  // from multipliers 1 and 3 in cycles 4 and 8, each with 2^13 added
  logic                     section1;
  logic                     section2;

  assign section1 = frame_step[3] | frame_step[7];
  assign section2 = frame_step[4] | frame_step[8];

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
  logic [15:0]              v1_next_i;
  logic [15:0]              v1_next_q;
  logic [15:0]              y1_next_i;
  logic [15:0]              y1_next_q;
  logic [15:0]              y1_i;
  logic [15:0]              y1_q;

  assign product1_i = frame_step[3] ? p_i[0][32:14] : p_i[2][32:14];
  assign product1_q = frame_step[3] ? p_q[0][32:14] : p_q[2][32:14];
  assign x_i = frame_step[3] ? xa_i : xb_i;
  assign x_q = frame_step[3] ? xa_q : xb_q;

  always_comb begin
    {v1_next_i, y1_next_i} = section(product1_i, 16'(x_i));
    {v1_next_q, y1_next_q} = section(product1_q, 16'(x_q));
  end

  // second section
  logic signed [18:0]       product2_i;
  logic signed [18:0]       product2_q;
  logic [15:0]              v2_next_i;
  logic [15:0]              v2_next_q;

  assign product2_i = frame_step[4] ? p_i[1][32:14] : p_i[3][32:14];
  assign product2_q = frame_step[4] ? p_q[1][32:14] : p_q[3][32:14];

  always_comb begin
    {v2_next_i, u_i} = section(product2_i, y1_i);
    {v2_next_q, u_q} = section(product2_q, y1_q);
  end

  // one section on one part, p being rnd(c * v, 14)
  // y = sat(v - p, 16) is formed beside v from the unsaturated sum, so the two saturations do not chain
  function automatic logic [31:0] section(logic signed [18:0] p, logic signed [15:0] x);
    logic signed [18:0] v;
    logic signed [18:0] y;
    v = 19'(x) + 19'(p) - 19'(p >>> 4);
    if (v > 19'sd32767) begin
      y = 19'sd32767 - 19'(p);
    end else if (v < -19'sd32768) begin
      y = -19'sd32768 - 19'(p);
    end else begin
      y = 19'(x) - 19'(p >>> 4);
    end
    return {saturate_16(v), saturate_16(y)};
  endfunction

  function automatic logic [15:0] saturate_16(logic signed [18:0] value);
    if (value > 19'sd32767) return 16'h7fff;
    if (value < -19'sd32768) return 16'h8000;
    return value[15:0];
  endfunction

  // section states, cleared at the burst's start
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
    end else if (burst_start) begin
      v1_i <= '0;
      v1_q <= '0;
      y1_i <= '0;
      y1_q <= '0;
    end else begin
      v1_i <= v1_next_i;
      v1_q <= v1_next_q;
      y1_i <= y1_next_i;
      y1_q <= y1_next_q;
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

  // gradient step: c + g * 2^(mu_notch - 1), where g / 2 is -1, 0 or 1 on each part
  logic                     sign_ii;
  logic                     sign_qq;
  logic                     sign_qi;
  logic                     sign_iq;
  logic signed [17:0]       step;
  logic signed [17:0]       moved_i;
  logic signed [17:0]       moved_q;
  logic [15:0]              stepped_i;
  logic [15:0]              stepped_q;

  assign sign_ii = e_i_negative ^ v1_i[15];
  assign sign_qq = e_q_negative ^ v1_q[15];
  assign sign_qi = e_q_negative ^ v1_i[15];
  assign sign_iq = e_i_negative ^ v1_q[15];
  assign step = 18'sd1 <<< mu_notch;

  always_comb begin
    moved_i = 18'($signed(coef_i));
    moved_q = 18'($signed(coef_q));
    if (!sign_ii && !sign_qq) begin
      moved_i = moved_i + step;
    end else if (sign_ii && sign_qq) begin
      moved_i = moved_i - step;
    end
    if (!sign_qi && sign_iq) begin
      moved_q = moved_q + step;
    end else if (sign_qi && !sign_iq) begin
      moved_q = moved_q - step;
    end
  end

  assign stepped_i = saturate_16(19'(moved_i));
  assign stepped_q = saturate_16(19'(moved_q));

  // c_next carries the symbol's step ahead of the next frame, whose products need it in cycle 0;
  // c takes it when that frame starts, so a burst that ends on a first sample keeps the old value
  logic                     adapt;
  logic                     coef_clock;
  logic                     next_clock;

  assign adapt = frame_step[21] & update_enable & (mu_notch != 4'd0);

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
      coef_next_i <= stepped_i;
      coef_next_q <= stepped_q;
    end
  end

endmodule

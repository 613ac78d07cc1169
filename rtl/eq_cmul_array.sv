module eq_cmul_array (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic [31:1]           frame_step,
  input  logic [3:0][15:0]      a_i,
  input  logic [3:0][15:0]      a_q,
  input  logic [3:0][15:0]      b_i,
  input  logic [3:0][15:0]      b_q,
  input  logic [3:0]            round_en,
  input  logic [3:0][4:0]       round_bit,
  input  logic [3:0]            round_down,
  output logic [3:0][32:0]      p_i,
  output logic [3:0][32:0]      p_q,
  output logic [3:0][15:0]      operand_a_i,
  output logic [3:0][15:0]      operand_a_q
);

  // Stage gates. Operands are read in frame cycles 0 to 14 only, so the operand stage is clocked in
  // those cycles and while no frame runs, and each later stage one cycle after the one before it. A
  // product read at cycle t then comes from operands taken at t - 4 as without the gates, and
  // eq_lane asserts that no product is read at any other time.
  logic [3:0]           stage_open;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_open <= '1;
    end else begin
      stage_open <= {stage_open[2:0], ~|frame_step[28:14]};
    end
  end

  // p = a * b + r on each part, r being 2^round_bit (2^round_bit - 1 on the imaginary part with
  // round_down); with round_en the sum leaves shifted right by round_bit + 1. Registered operands
  // go through three product stages, so p is ready four cycles after the operands are read
  for (genvar m = 0; m < 4; m++) begin : g_mul

    logic signed [15:0] ai;
    logic signed [15:0] aq;
    logic [15:0]        bi;
    logic [15:0]        bq;
    logic               round_next;
    logic [4:0]         point_next;
    logic               down_next;
    logic [3:0]         stage_clock;

    for (genvar s = 0; s < 4; s++) begin : g_gate
      eq_clock_gate u_gate (
        .clk         (clk),
        .enable      (stage_open[s]),
        .test_enable (scan_en),
        .gated_clk   (stage_clock[s])
      );
    end

    // operands
    always_ff @(posedge stage_clock[0] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        ai <= '0;
        aq <= '0;
        bi <= '0;
        bq <= '0;
        round_next <= 1'b0;
        point_next <= '0;
        down_next <= 1'b0;
      end else begin
        ai <= a_i[m];
        aq <= a_q[m];
        bi <= b_i[m];
        bq <= b_q[m];
        round_next <= round_en[m];
        point_next <= round_bit[m];
        down_next <= round_down[m];
      end
    end

    assign operand_a_i[m] = ai;
    assign operand_a_q[m] = aq;

    // rounding constant, below 2^19 for every step size
    logic [18:0]        bias_i;
    logic [18:0]        bias_q;

    assign bias_i = round_next ? 19'd1 << point_next : 19'd0;
    assign bias_q = round_next && down_next ? bias_i - 19'd1 : bias_i;

    // first stage: a times each nibble of b, the top nibble signed, the lowest with the constant
    logic               rounding;
    logic [4:0]         point;

    for (genvar k = 0; k < 4; k++) begin : g_nibble
      localparam int WIDTH = k == 0 ? 22 : 21;

      logic signed [4:0]       nibble_i;
      logic signed [4:0]       nibble_q;
      logic signed [WIDTH-1:0] ii;
      logic signed [WIDTH-1:0] qq;
      logic signed [WIDTH-1:0] iq;
      logic signed [WIDTH-1:0] qi;
      logic signed [WIDTH-1:0] re;
      logic signed [WIDTH-1:0] im;

      if (k == 3) begin : g_signed
        assign nibble_i = 5'($signed(bi[15:12]));
        assign nibble_q = 5'($signed(bq[15:12]));
      end else begin : g_unsigned
        assign nibble_i = {1'b0, bi[4 * k +: 4]};
        assign nibble_q = {1'b0, bq[4 * k +: 4]};
      end

      assign ii = ai * nibble_i;
      assign qq = aq * nibble_q;
      assign iq = ai * nibble_q;
      assign qi = aq * nibble_i;

      always_ff @(posedge stage_clock[1] or negedge core_rst_n) begin
        if (!core_rst_n) begin
          re <= '0;
          im <= '0;
        end else if (k == 0) begin
          re <= ii - qq + WIDTH'(bias_i);
          im <= iq + qi + WIDTH'(bias_q);
        end else begin
          re <= ii - qq;
          im <= iq + qi;
        end
      end
    end

    always_ff @(posedge stage_clock[1] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        rounding <= 1'b0;
        point <= '0;
      end else begin
        rounding <= round_next;
        point <= point_next;
      end
    end

    // second stage: the low and high bytes of b
    logic signed [25:0] re_lo;
    logic signed [24:0] re_hi;
    logic signed [25:0] im_lo;
    logic signed [24:0] im_hi;
    logic [4:0]         shift;

    always_ff @(posedge stage_clock[2] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        re_lo <= '0;
        re_hi <= '0;
        im_lo <= '0;
        im_hi <= '0;
        shift <= '0;
      end else begin
        re_lo <= 26'(g_nibble[0].re) + (26'(g_nibble[1].re) <<< 4);
        re_hi <= 25'(g_nibble[2].re) + (25'(g_nibble[3].re) <<< 4);
        im_lo <= 26'(g_nibble[0].im) + (26'(g_nibble[1].im) <<< 4);
        im_hi <= 25'(g_nibble[2].im) + (25'(g_nibble[3].im) <<< 4);
        shift <= rounding ? point + 5'd1 : 5'd0;
      end
    end

    // third stage: an imaginary part reaches 2^31 when all four parts are -2^15, so the exact
    // sums need 33 bits
    logic signed [32:0] sum_i;
    logic signed [32:0] sum_q;

    assign sum_i = (33'(re_hi) <<< 8) + 33'(re_lo);
    assign sum_q = (33'(im_hi) <<< 8) + 33'(im_lo);

    always_ff @(posedge stage_clock[3] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        p_i[m] <= '0;
        p_q[m] <= '0;
      end else begin
        p_i[m] <= sum_i >>> shift;
        p_q[m] <= sum_q >>> shift;
      end
    end

  end

endmodule

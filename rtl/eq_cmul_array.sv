module eq_cmul_array (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic [3:0][15:0]      a_i,
  input  logic [3:0][15:0]      a_q,
  input  logic [3:0][15:0]      b_i,
  input  logic [3:0][15:0]      b_q,
  input  logic [3:0]            round_en,
  input  logic [3:0][4:0]       round_bit,
  input  logic [3:0]            round_down,
  output logic [3:0][32:0]      p_i,
  output logic [3:0][32:0]      p_q
);

  // p = a * b + r on each part, r being 2^round_bit (2^round_bit - 1 on the imaginary part with
  // round_down), from registered operands through two product stages
  for (genvar m = 0; m < 4; m++) begin : g_mul

    logic signed [15:0] ai;
    logic signed [15:0] aq;
    logic [15:0]        bi;
    logic [15:0]        bq;
    logic               round_next;
    logic [4:0]         point_next;
    logic               down_next;
    logic signed [7:0]  bi_hi;
    logic signed [7:0]  bq_hi;
    logic signed [8:0]  bi_lo;
    logic signed [8:0]  bq_lo;

    logic signed [23:0] ii_hi;
    logic signed [23:0] qq_hi;
    logic signed [23:0] iq_hi;
    logic signed [23:0] qi_hi;
    logic signed [24:0] ii_lo;
    logic signed [24:0] qq_lo;
    logic signed [24:0] iq_lo;
    logic signed [24:0] qi_lo;

    logic signed [24:0] re_hi;
    logic signed [25:0] re_lo;
    logic signed [24:0] im_hi;
    logic signed [25:0] im_lo;
    logic               rounding;
    logic [4:0]         point;
    logic               down;
    logic [32:0]        bias_i;
    logic [32:0]        bias_q;

    // operands
    always_ff @(posedge clk or negedge core_rst_n) begin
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

    // b split into a signed upper and an unsigned lower byte
    assign bi_hi = bi[15:8];
    assign bq_hi = bq[15:8];
    assign bi_lo = {1'b0, bi[7:0]};
    assign bq_lo = {1'b0, bq[7:0]};

    assign ii_hi = ai * bi_hi;
    assign qq_hi = aq * bq_hi;
    assign iq_hi = ai * bq_hi;
    assign qi_hi = aq * bi_hi;
    assign ii_lo = ai * bi_lo;
    assign qq_lo = aq * bq_lo;
    assign iq_lo = ai * bq_lo;
    assign qi_lo = aq * bi_lo;

    // first stage: the two bytes of each part
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        re_hi <= '0;
        re_lo <= '0;
        im_hi <= '0;
        im_lo <= '0;
        rounding <= 1'b0;
        point <= '0;
        down <= 1'b0;
      end else begin
        re_hi <= 25'(ii_hi) - 25'(qq_hi);
        re_lo <= 26'(ii_lo) - 26'(qq_lo);
        im_hi <= 25'(iq_hi) + 25'(qi_hi);
        im_lo <= 26'(iq_lo) + 26'(qi_lo);
        rounding <= round_next;
        point <= point_next;
        down <= down_next;
      end
    end

    // second stage: an imaginary part reaches 2^31 when all four parts are -2^15, so the exact
    // sums need 33 bits
    assign bias_i = rounding ? 33'd1 << point : 33'd0;
    assign bias_q = rounding && down ? ~(33'h1ffffffff << point) : bias_i;

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        p_i[m] <= '0;
        p_q[m] <= '0;
      end else begin
        p_i[m] <= (33'(re_hi) <<< 8) + 33'(re_lo) + bias_i;
        p_q[m] <= (33'(im_hi) <<< 8) + 33'(im_lo) + bias_q;
      end
    end

  end

endmodule

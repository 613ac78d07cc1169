module eq_lane (
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic          store_rst_n,
  input  logic          scan_en,

  input  logic          smp_valid,
  input  logic [11:0]   smp_i,
  input  logic [11:0]   smp_q,
  input  logic          tag_start,
  input  logic          tag_end,
  input  logic [5:0]    tag_sid,
  input  logic [2:0]    tag_mod,

  output logic          sym_valid,
  output logic          sym_end,
  output logic [9:0]    sym_soft_i,
  output logic [9:0]    sym_soft_q,
  output logic [5:0]    sym_hard,

  input  logic          bus_valid,
  input  logic          bus_we,
  input  logic [11:0]   bus_addr,
  input  logic [31:0]   bus_wdata,
  output logic          bus_done,
  output logic [31:0]   bus_rdata
);

  // schedule and burst state
  logic                 burst_start;
  logic                 frame_start;
  logic [31:1]          frame_step;
  logic                 update_enable;
  logic [1:0]           modulation;
  logic [3:0]           mu_ffe;
  logic [3:0]           mu_dfe;
  logic [3:0]           mu_notch;
  logic [15:0]          start_coef_i;
  logic [15:0]          start_coef_q;
  logic [11:0]          first_i;
  logic [11:0]          first_q;
  logic [11:0]          sample_i;
  logic [11:0]          sample_q;

  // datapath
  logic signed [11:0]   e_i;
  logic signed [11:0]   e_q;
  logic [9:0]           soft_i;
  logic [9:0]           soft_q;
  logic [5:0]           hard;
  logic [15:0]          coef_i;
  logic [15:0]          coef_q;
  logic [15:0]          coef_next_i;
  logic [15:0]          coef_next_q;
  logic [15:0]          v1_i;
  logic [15:0]          v1_q;
  logic                 prior_i_negative;
  logic                 prior_q_negative;
  logic                 regressor_i_negative;
  logic                 regressor_q_negative;
  logic                 regressor_i_zero;
  logic                 regressor_q_zero;
  logic                 symbol_odd;
  logic [15:0]          v2_i;
  logic [15:0]          v2_q;
  logic [15:0]          u_i;
  logic [15:0]          u_q;
  logic signed [37:0]   acc_a_i;
  logic signed [37:0]   acc_a_q;
  logic signed [37:0]   acc_b_i;
  logic signed [37:0]   acc_b_q;

  // multiplier array
  logic [3:0][15:0]     a_i;
  logic [3:0][15:0]     a_q;
  logic [3:0][15:0]     b_i;
  logic [3:0][15:0]     b_q;
  logic [3:0]           round_en;
  logic [3:0][4:0]      round_bit;
  logic [3:0]           round_down;
  logic [3:0][32:0]     p_i;
  logic [3:0][32:0]     p_q;
  logic [3:0][15:0]     operand_a_i;
  logic [3:0][15:0]     operand_a_q;

  // store
  logic                 load_request;
  logic [5:0]           load_sid;
  logic                 writeback_request;
  logic                 abandon;
  logic                 writeback_done;
  logic                 load_next;
  logic [1:0]           load_group_next;
  logic [255:0]         load_data;
  logic [1:0]           wb_group_next;
  logic [255:0]         ffe_taps;
  logic [255:0]         dfe_taps;
  logic                 access_request;
  logic                 access_write;
  logic [5:0]           access_sid;
  logic [4:0]           access_tap;
  logic [31:0]          access_wdata;
  logic                 access_done;
  logic [31:0]          access_rdata;

  eq_lane_ctrl u_ctrl (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .smp_valid         (smp_valid),
    .smp_i             (smp_i),
    .smp_q             (smp_q),
    .tag_start         (tag_start),
    .tag_end           (tag_end),
    .tag_sid           (tag_sid),
    .tag_mod           (tag_mod),
    .sym_valid         (sym_valid),
    .sym_end           (sym_end),
    .sym_soft_i        (sym_soft_i),
    .sym_soft_q        (sym_soft_q),
    .sym_hard          (sym_hard),
    .bus_valid         (bus_valid),
    .bus_we            (bus_we),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_done          (bus_done),
    .bus_rdata         (bus_rdata),
    .burst_start       (burst_start),
    .frame_start       (frame_start),
    .frame_step        (frame_step),
    .update_enable     (update_enable),
    .modulation        (modulation),
    .mu_ffe            (mu_ffe),
    .mu_dfe            (mu_dfe),
    .mu_notch          (mu_notch),
    .start_coef_i      (start_coef_i),
    .start_coef_q      (start_coef_q),
    .first_i           (first_i),
    .first_q           (first_q),
    .sample_i          (sample_i),
    .sample_q          (sample_q),
    .e_i               (e_i),
    .e_q               (e_q),
    .soft_i            (soft_i),
    .soft_q            (soft_q),
    .hard              (hard),
    .coef_i            (coef_i),
    .coef_q            (coef_q),
    .load_request      (load_request),
    .load_sid          (load_sid),
    .writeback_request (writeback_request),
    .abandon           (abandon),
    .writeback_done    (writeback_done),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_sid        (access_sid),
    .access_tap        (access_tap),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata)
  );

  eq_notch u_notch (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .burst_start   (burst_start),
    .start_coef_i  (start_coef_i),
    .start_coef_q  (start_coef_q),
    .frame_start   (frame_start),
    .frame_step    (frame_step),
    .update_enable (update_enable),
    .mu_notch      (mu_notch),
    .e_i_negative  (e_i[11]),
    .e_q_negative  (e_q[11]),
    .regressor_i_negative (regressor_i_negative),
    .regressor_q_negative (regressor_q_negative),
    .regressor_i_zero (regressor_i_zero),
    .regressor_q_zero (regressor_q_zero),
    .first_i       (first_i),
    .first_q       (first_q),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .p_i           (p_i),
    .p_q           (p_q),
    .coef_next_i   (coef_next_i),
    .coef_next_q   (coef_next_q),
    .coef_i        (coef_i),
    .coef_q        (coef_q),
    .v1_i          (v1_i),
    .v1_q          (v1_q),
    .prior_i_negative (prior_i_negative),
    .prior_q_negative (prior_q_negative),
    .symbol_odd    (symbol_odd),
    .v2_i          (v2_i),
    .v2_q          (v2_q),
    .u_i           (u_i),
    .u_q           (u_q)
  );

  eq_ffe u_ffe (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .burst_start   (burst_start),
    .frame_start   (frame_start),
    .frame_step    (frame_step),
    .update_enable (update_enable),
    .mu_ffe        (mu_ffe),
    .e_i           (e_i),
    .e_q           (e_q),
    .coef_i        (coef_next_i),
    .coef_q        (coef_next_q),
    .v1_i          (v1_i),
    .v1_q          (v1_q),
    .v2_i          (v2_i),
    .v2_q          (v2_q),
    .u_i           (u_i),
    .u_q           (u_q),
    .prior_i_negative (prior_i_negative),
    .prior_q_negative (prior_q_negative),
    .symbol_odd    (symbol_odd),
    .a_i           (a_i),
    .a_q           (a_q),
    .b_i           (b_i),
    .b_q           (b_q),
    .round_en      (round_en),
    .round_bit     (round_bit),
    .round_down    (round_down),
    .p_i           (p_i),
    .p_q           (p_q),
    .operand_a_i   (operand_a_i),
    .operand_a_q   (operand_a_q),
    .load_next       (load_next),
    .load_group_next (load_group_next),
    .load_data     (load_data),
    .wb_group_next (wb_group_next),
    .wb_taps       (ffe_taps),
    .acc_a_i       (acc_a_i),
    .acc_a_q       (acc_a_q),
    .acc_b_i       (acc_b_i),
    .acc_b_q       (acc_b_q),
    .regressor_i_negative (regressor_i_negative),
    .regressor_q_negative (regressor_q_negative),
    .regressor_i_zero (regressor_i_zero),
    .regressor_q_zero (regressor_q_zero)
  );

  eq_cmul_array u_cmul (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .frame_step (frame_step),
    .a_i        (a_i),
    .a_q        (a_q),
    .b_i        (b_i),
    .b_q        (b_q),
    .round_en   (round_en),
    .round_bit  (round_bit),
    .round_down (round_down),
    .p_i        (p_i),
    .p_q        (p_q),
    .operand_a_i (operand_a_i),
    .operand_a_q (operand_a_q)
  );

  eq_dfe_slicer u_dfe (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .burst_start   (burst_start),
    .modulation    (modulation),
    .mu_dfe        (mu_dfe),
    .frame_start   (frame_start),
    .frame_step    (frame_step),
    .update_enable (update_enable),
    .acc_a_i       (acc_a_i),
    .acc_a_q       (acc_a_q),
    .acc_b_i       (acc_b_i),
    .acc_b_q       (acc_b_q),
    .load_next       (load_next),
    .load_group_next (load_group_next),
    .load_data     (load_data),
    .wb_taps       (dfe_taps),
    .e_i           (e_i),
    .e_q           (e_q),
    .soft_i        (soft_i),
    .soft_q        (soft_q),
    .hard          (hard)
  );

  eq_coef_store u_store (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .store_rst_n       (store_rst_n),
    .scan_en           (scan_en),
    .load_request      (load_request),
    .load_sid          (load_sid),
    .writeback_request (writeback_request),
    .abandon           (abandon),
    .writeback_done    (writeback_done),
    .load_next         (load_next),
    .load_group_next   (load_group_next),
    .load_data         (load_data),
    .wb_group_next     (wb_group_next),
    .ffe_taps          (ffe_taps),
    .dfe_taps          (dfe_taps),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_sid        (access_sid),
    .access_tap        (access_tap),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata)
  );

  // The multiplier stages are clocked only in part of the frame. Every product that a tap update,
  // the filter sums or a notch section reads must come four cycles after an open operand stage.
  product_read_open : assert property (
    @(posedge clk) disable iff (core_rst_n !== 1'b1)
    (|u_ffe.write_tap || |u_ffe.filter_ready || frame_step[4] || frame_step[6] || frame_step[10]
     || frame_step[12]) |-> $past(u_cmul.stage_open[3])
  );

endmodule

module yarraman_eq #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [13:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,
  input  logic                  scan_en,
  input  logic                  test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [4*LANES:0]      scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [4*LANES:0]      scan_out,
  input  logic [LANES-1:0]      smp_valid,
  input  logic [12*LANES-1:0]   smp_i,
  input  logic [12*LANES-1:0]   smp_q,
  input  logic [LANES-1:0]      tag_start,
  input  logic [LANES-1:0]      tag_end,
  input  logic [6*LANES-1:0]    tag_sid,
  input  logic [3*LANES-1:0]    tag_mod,
  output logic [LANES-1:0]      sym_valid,
  output logic [LANES-1:0]      sym_end,
  output logic [10*LANES-1:0]   sym_soft_i,
  output logic [10*LANES-1:0]   sym_soft_q,
  output logic [6*LANES-1:0]    sym_hard
);

  logic                  store_rst_n;
  logic                  core_rst_n;
  logic                  port_rst_n;

  logic                  fields_clk;
  logic                  reply_clk;
  logic                  access_clk;
  logic                  rdata_clk;
  logic                  fields_load;
  logic                  reply_load;
  logic                  access_load;
  logic                  rdata_load;

  logic                  port_request;
  logic                  held_we;
  logic [13:0]           held_addr;
  logic [31:0]           held_wdata;
  logic                  access_done;
  logic                  access_idle;
  logic [31:0]           access_rdata;
  logic                  request_sync;
  logic                  done_sync;
  logic                  idle_sync;

  logic [LANES-1:0]      bus_valid;
  logic                  bus_we;
  logic [11:0]           bus_addr;
  logic [31:0]           bus_wdata;
  logic [LANES-1:0]      bus_done;
  logic [LANES-1:0][31:0] bus_rdata;

  // resets
  // the store's macro drivers clear synchronously from the first pair of
  // stages, and the rest of the main domain two edges later
  eq_reset_sync #(
    .STAGES       (2),
    .ASYNC_ASSERT (1'b0)
  ) u_rst_store (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (store_rst_n)
  );

  eq_reset_sync #(
    .STAGES       (2),
    .ASYNC_ASSERT (1'b0)
  ) u_rst_core (
    .clk       (clk),
    .rst_n     (store_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  eq_reset_sync #(
    .STAGES       (2),
    .ASYNC_ASSERT (1'b1)
  ) u_rst_reg (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  // register port
  eq_clock_gate u_gate_fields (
    .clk         (reg_clk),
    .enable      (fields_load),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  eq_clock_gate u_gate_reply (
    .clk         (reg_clk),
    .enable      (reply_load),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  eq_regport u_regport (
    .reg_clk     (reg_clk),
    .rst_n       (port_rst_n),
    .fields_clk  (fields_clk),
    .reply_clk   (reply_clk),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .fields_load (fields_load),
    .reply_load  (reply_load),
    .request     (port_request),
    .held_we     (held_we),
    .held_addr   (held_addr),
    .held_wdata  (held_wdata),
    .done        (done_sync),
    .idle        (idle_sync),
    .rdata       (access_rdata)
  );

  // crossings
  eq_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_request (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (port_request),
    .q     (request_sync)
  );

  eq_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_done (
    .clk   (reg_clk),
    .rst_n (port_rst_n),
    .d     (access_done),
    .q     (done_sync)
  );

  eq_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_idle (
    .clk   (reg_clk),
    .rst_n (port_rst_n),
    .d     (access_idle),
    .q     (idle_sync)
  );

  // register controller
  eq_clock_gate u_gate_access (
    .clk         (clk),
    .enable      (access_load),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  eq_clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  eq_regctl #(
    .LANES (LANES)
  ) u_regctl (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .access_clk  (access_clk),
    .rdata_clk   (rdata_clk),
    .request     (request_sync),
    .held_we     (held_we),
    .held_addr   (held_addr),
    .held_wdata  (held_wdata),
    .done        (access_done),
    .idle        (access_idle),
    .rdata       (access_rdata),
    .access_load (access_load),
    .rdata_load  (rdata_load),
    .bus_valid   (bus_valid),
    .bus_we      (bus_we),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_done    (bus_done),
    .bus_rdata   (bus_rdata)
  );

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    eq_lane u_lane (
      .clk         (clk),
      .core_rst_n  (core_rst_n),
      .store_rst_n (store_rst_n),
      .scan_en     (scan_en),
      .smp_valid   (smp_valid[l]),
      .smp_i       (smp_i[12*l +: 12]),
      .smp_q       (smp_q[12*l +: 12]),
      .tag_start   (tag_start[l]),
      .tag_end     (tag_end[l]),
      .tag_sid     (tag_sid[6*l +: 6]),
      .tag_mod     (tag_mod[3*l +: 3]),
      .sym_valid   (sym_valid[l]),
      .sym_end     (sym_end[l]),
      .sym_soft_i  (sym_soft_i[10*l +: 10]),
      .sym_soft_q  (sym_soft_q[10*l +: 10]),
      .sym_hard    (sym_hard[6*l +: 6]),
      .bus_valid   (bus_valid[l]),
      .bus_we      (bus_we),
      .bus_addr    (bus_addr),
      .bus_wdata   (bus_wdata),
      .bus_done    (bus_done[l]),
      .bus_rdata   (bus_rdata[l])
    );
  end

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule

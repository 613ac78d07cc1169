module eq_regport (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        fields_clk,
  input  logic        reply_clk,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [13:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        fields_load,
  output logic        reply_load,

  output logic        request,
  output logic        held_we,
  output logic [13:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic        done,
  input  logic        idle,
  input  logic [31:0] rdata
);

  // accept only while the main side reports idle, so that after a reset no
  // request is taken before an access begun earlier has finished
  assign fields_load = reg_req & ~request & ~reg_ack & idle;

  assign reply_load = request & done;

  // drop the forwarded request as soon as done is seen, so that the main side
  // is idle by the next request and does not repeat an acknowledged access
  // after a main reset, which lasts at least four reg_clk cycles
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request <= fields_load | (request & ~done);
      reg_ack <= reg_req & (reg_ack | reply_load);
    end
  end

  // held fields, kept through reset
  always_ff @(posedge fields_clk) begin
    held_we    <= reg_we;
    held_addr  <= reg_addr;
    held_wdata <= reg_wdata;
  end

  // read data
  always_ff @(posedge reply_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= rdata;
    end
  end

endmodule

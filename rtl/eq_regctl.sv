module eq_regctl #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   access_clk,
  input  logic                   rdata_clk,

  input  logic                   request,
  input  logic                   held_we,
  input  logic [13:0]            held_addr,
  input  logic [31:0]            held_wdata,
  output logic                   done,
  output logic                   idle,
  output logic [31:0]            rdata,

  output logic                   access_load,
  output logic                   rdata_load,

  output logic [LANES-1:0]       bus_valid,
  output logic                   bus_we,
  output logic [11:0]            bus_addr,
  output logic [31:0]            bus_wdata,
  input  logic [LANES-1:0]       bus_done,
  input  logic [LANES-1:0][31:0] bus_rdata
);

  logic             start;
  logic             issue;
  logic             busy;
  logic             complete;
  logic [1:0]       lane;
  logic [LANES-1:0] match;
  logic [31:0]      selected;

  // the held fields are stable while the request is high
  assign start = request & ~busy & ~done;

  assign access_load = start;

  always_ff @(posedge access_clk) begin
    lane      <= held_addr[13:12];
    bus_we    <= held_we;
    bus_addr  <= held_addr[11:0];
    bus_wdata <= held_wdata;
  end

  // lane decode
  for (genvar l = 0; l < LANES; l++) begin : g_match
    assign match[l] = lane == 2'(l);
  end

  assign bus_valid = {LANES{issue}} & match;

  // an absent lane completes at once and reads 0
  assign complete = (issue & ~|match) | |(bus_done & match);

  always_comb begin
    selected = '0;
    for (int l = 0; l < LANES; l++) begin
      selected = selected | (bus_rdata[l] & {32{match[l]}});
    end
  end

  // access state
  // done rises only if the starting request is still high, since the port
  // forwards no new request until idle has been seen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue <= 1'b0;
      busy  <= 1'b0;
      done  <= 1'b0;
      idle  <= 1'b0;
    end else begin
      issue <= start;
      busy  <= start | (busy & ~complete);
      done  <= request & (done | complete);
      idle  <= ~request & ~busy & ~done;
    end
  end

  // read data hold, kept through reset for a pending acknowledge
  assign rdata_load = complete;

  always_ff @(posedge rdata_clk) begin
    rdata <= bus_we ? '0 : selected;
  end

endmodule

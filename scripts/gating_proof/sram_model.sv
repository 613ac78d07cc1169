// the macros are cut: both sides see the same read data, and their pins are compared
(* blackbox *)
module eq_sram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wmask,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);
endmodule

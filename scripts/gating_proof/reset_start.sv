module reset_start (
  input logic clk,
  input logic core_rst_n
);

  logic started = 1'b0;

  // assumed true, so core_rst_n is low in the first cycle
  (* keep *) logic start_in_reset;

  always_ff @(posedge clk) started <= 1'b1;

  assign start_in_reset = started | !core_rst_n;

endmodule

`timescale 1ns/1ps

module netlist_4state_tb;

  localparam int RESET_EDGES = 4;
  localparam int FAULT_LIMIT = 8;

  yarraman_eq_tb bench ();

  longint rising_edges = 0;
  longint first_fall_edge = -1;
  longint checked_edges = 0;
  int     faults = 0;
  string  last_unknown = "none";

  // control outputs at one clk edge, from F + 4 of the first rst_n assertion on
  function automatic void check_controls(string clock_edge, logic [1:0] valid, logic [1:0] last, logic ack);
    bit judged;

    judged = first_fall_edge >= 0 && rising_edges >= first_fall_edge + RESET_EDGES;
    if (!$isunknown({valid, last, ack})) begin
      checked_edges += judged;
      return;
    end
    if (!judged) begin
      last_unknown = $sformatf("%s clk edge %0d: sym_valid %b sym_end %b reg_ack %b", clock_edge, rising_edges, valid,
                               last, ack);
      return;
    end

    checked_edges++;
    faults++;
    $display("UNKNOWN CONTROL at %s clk edge %0d (F + %0d): sym_valid %b sym_end %b reg_ack %b", clock_edge,
             rising_edges, rising_edges - first_fall_edge, valid, last, ack);
    if (faults >= FAULT_LIMIT) begin
      $error("stopped after %0d clk edges with an unknown control output", faults);
      $finish;
    end
  endfunction

  // values sampled ahead of each edge, so that the edge itself cannot race the netlist
  always @(posedge bench.clk) begin
    rising_edges++;
    if (first_fall_edge < 0 && bench.rst_n === 1'b0) begin
      first_fall_edge = rising_edges;
    end
    check_controls("rising", $sampled(bench.sym_valid), $sampled(bench.sym_end), $sampled(bench.reg_ack));
  end

  always @(negedge bench.clk) begin
    check_controls("falling", $sampled(bench.sym_valid), $sampled(bench.sym_end), $sampled(bench.reg_ack));
  end

  final begin
    if (first_fall_edge < 0 || checked_edges == 0) begin
      $display("CONTROL CHECK FAIL: no clk edge after the first rst_n assertion was checked");
    end else if (faults != 0) begin
      $display("CONTROL CHECK FAIL: %0d clk edges with an unknown control output", faults);
    end else begin
      $display("F = %0d, last unknown control output before F + %0d: %s", first_fall_edge, RESET_EDGES, last_unknown);
      $display("CONTROL CHECK PASS: sym_valid, sym_end and reg_ack known at %0d clk edges", checked_edges);
    end
  end

endmodule

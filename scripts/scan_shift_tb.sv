`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int CHAINS = 9
);

  localparam realtime PERIOD = 20.0;

  logic              clk = 1'b0;
  logic              reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int inverted [CHAINS];
  int longest;
  int flush;

  // both clocks at 50 MHz, reg_clk 3 ns behind clk
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #3;
    forever #(PERIOD / 2) reg_clk = ~reg_clk;
  end

  yarraman_eq dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .reg_clk    (reg_clk),
    .reg_rst_n  (1'b1),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .smp_valid  ('0),
    .smp_i      ('0),
    .smp_q      ('0),
    .tag_start  ('0),
    .tag_end    ('0),
    .tag_sid    ('0),
    .tag_mod    ('0),
    .sym_valid  (),
    .sym_end    (),
    .sym_soft_i (),
    .sym_soft_q (),
    .sym_hard   ()
  );

  // zeros to flush, one walking one, zeros until it is out, then alternating bits
  function automatic logic pattern(int cycle);
    if (cycle < flush) return 1'b0;
    if (cycle == flush) return 1'b1;
    if (cycle <= 2 * flush) return 1'b0;
    return 1'(cycle % 2);
  endfunction

  initial begin
    string file_name;
    int file;
    int chain;
    int cycles;
    int errors [CHAINS];
    int checked [CHAINS];
    int one_after [CHAINS];
    int failed;

    if (!$value$plusargs("chains=%s", file_name)) $fatal(1, "no +chains=FILE");
    file = $fopen(file_name, "r");
    if (file == 0) $fatal(1, "cannot read %s", file_name);
    for (int c = 0; c < CHAINS; c++) begin
      if ($fscanf(file, "%d %d %d", chain, length[c], inverted[c]) != 3 || chain != c) begin
        $fatal(1, "%s: no line for chain %0d", file_name, c);
      end
    end
    if ($fscanf(file, "%d", chain) == 1) $fatal(1, "%s lists more than %0d chains", file_name, CHAINS);
    $fclose(file);
    longest = 0;
    foreach (length[c]) longest = (length[c] > longest) ? length[c] : longest;
    flush = longest + 4;
    cycles = 3 * flush + 2 + longest;

    failed = 0;
    foreach (errors[c]) begin
      errors[c] = 0;
      checked[c] = 0;
      one_after[c] = -1;
    end

    // Inputs change and outputs are read 1 ns into each period, after both clocks' previous
    // edges, so a chain of n flops returns at cycle k what went in at cycle k - n.
    #1;
    for (int k = 0; k < cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (k > flush && one_after[c] < 0 && scan_out[c] === 1'(!inverted[c])) begin
          one_after[c] = k - flush;
        end
        if (k >= length[c]) begin
          checked[c]++;
          if (scan_out[c] !== (pattern(k - length[c]) ^ 1'(inverted[c]))) begin
            if (errors[c] < 3) begin
              $display("chain %0d: cycle %0d gave %b, expected %b", c, k, scan_out[c],
                       pattern(k - length[c]) ^ 1'(inverted[c]));
            end
            errors[c]++;
          end
        end
        scan_in[c] = pattern(k);
      end
      #(PERIOD);
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, the walking one came out after %0d shifts, %0d of %0d bits wrong",
               c, length[c], one_after[c], errors[c], checked[c]);
      if (errors[c] != 0 || one_after[c] != length[c]) failed++;
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule

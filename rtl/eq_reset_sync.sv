module eq_reset_sync #(
  parameter int STAGES       = 2,
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] chain;

  if (ASYNC_ASSERT) begin : g_async
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        chain <= '0;
      end else begin
        chain <= {chain[STAGES-2:0], 1'b1};
      end
    end
  end else begin : g_sync
    // assertion is synchronized too, so no register sees the reset pin change between edges
    always_ff @(posedge clk) begin
      chain <= {chain[STAGES-2:0], rst_n};
    end
  end

  // test mode hands the reset pin straight to the flops
  assign rst_n_out = test_mode ? rst_n : chain[STAGES-1];

endmodule

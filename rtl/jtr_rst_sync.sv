// Two-stage reset synchronizer with a test-mode bypass.
module jtr_rst_sync #(
  parameter bit ASYNC_ASSERT = 1'b1        // 0: assertion is synchronous too
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  if (ASYNC_ASSERT) begin : g_async
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n)
        stage <= 2'b00;
      else
        stage <= {stage[0], 1'b1};
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      stage <= {stage[0], rst_in_n};
    end
  end

  assign rst_out_n = test_mode | stage[1];

endmodule

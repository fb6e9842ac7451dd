// Reset synchronizer

module rxe_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Synchronize both edges, since the scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    stage1 <= !rst_pin_n;
    stage2 <= stage1;
  end

  // Pass the pin straight through in test mode
  assign rst = test_mode ? !rst_pin_n : stage2;

endmodule

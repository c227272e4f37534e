// Reset synchronizer with asynchronous assertion and release after two flops.
module rbit_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic rst_meta_q;
  logic rst_sync_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      rst_meta_q <= 1'b0;
      rst_sync_q <= 1'b0;
    end else begin
      rst_meta_q <= 1'b1;
      rst_sync_q <= rst_meta_q;
    end
  end

  // In test the reset port drives the logic directly, so scan controls it
  assign rst_n_out = test_mode ? rst_n_in : rst_sync_q;

endmodule

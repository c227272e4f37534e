// Two-port register file of 32 words by 46 bits on the kit's fakeregfile_32x46 macro.
module rbit_rf_32x46 (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [4:0]  wr_addr,
  input  logic [45:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [4:0]  rd_addr,
  output logic [45:0] rd_data
);

  // The mask follows the write enable, so every write replaces the whole word without tie cells
  fakeregfile_32x46 u_macro (
    .wclk      (wr_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({46{wr_en}}),
    .rclk      (rd_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data)
  );

endmodule

// Interrupt masking in the fabric domain and synchronized outputs on the bus clock.
module rbit_irq (
  input  logic        fabric_clk,
  input  logic        fside_rst,
  input  logic [31:0] irq_in,
  input  logic [31:0] irq_enable,
  output logic        irq_any,

  input  logic        bus_clk,
  input  logic        bus_rst,
  output logic [31:0] irq
);

  logic [31:0] masked_q;
  logic        any_q;
  logic [31:0] masked_seen;
  logic [31:0] irq_q;

  // FABRIC DOMAIN
  always_ff @(posedge fabric_clk) begin
    if (fside_rst) begin
      masked_q <= '0;
      any_q    <= 1'b0;
    end else begin
      masked_q <= irq_in & irq_enable;
      any_q    <= |(irq_in & irq_enable);
    end
  end

  assign irq_any = any_q;

  // BUS DOMAIN
  // Each line is a level on its own, so the bits need no common sampling
  rbit_sync #(
    .WIDTH (32)
  ) u_irq_sync (
    .clk (bus_clk),
    .d   (masked_q),
    .q   (masked_seen)
  );

  always_ff @(posedge bus_clk) begin
    if (bus_rst) begin
      irq_q <= '0;
    end else begin
      irq_q <= masked_seen;
    end
  end

  assign irq = irq_q;

endmodule

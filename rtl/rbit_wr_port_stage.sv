// Output register with a one-entry skid register for an AXI4 channel that the tile drives.
module rbit_wr_port_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             ready,        // straight from the pin
  input  logic             drop,         // discard a beat not yet offered
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             busy,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic             out_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;

  logic             open;
  logic             kept;
  logic             pending;
  logic             out_load;
  logic             skid_load;
  logic             out_clk;
  logic             skid_clk;

  // LOAD ENABLES
  // READY is used unregistered here, so a beat is never repeated or lost at the handshake
  assign open = ready | !out_valid_q;
  assign kept = skid_valid_q & !drop;
  assign pending = kept | in_valid;
  assign out_load = open & pending;
  assign skid_load = in_valid & !open;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (open) begin
        out_valid_q <= pending;
      end
      skid_valid_q <= !open & pending;
    end
  end

  // OUTPUT REGISTER
  rbit_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_data_q <= '0;
    end else if (skid_valid_q) begin
      out_data_q <= skid_data_q;
    end else begin
      out_data_q <= in_data;
    end
  end

  // SKID REGISTER
  rbit_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= in_data;
  end

  // Input contract check
  always_ff @(posedge clk) begin
    if (!rst & in_valid) begin
      assert (!skid_valid_q);
    end
  end

  assign busy = skid_valid_q;
  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule

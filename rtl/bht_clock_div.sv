// Divide-by-two AXI4-Lite clock, made by a clock gate so the generated clock sits on its output.
module bht_clock_div (
  input  logic clk,
  input  logic scan_en,
  input  logic core_rst_n,      // synchronized
  input  logic axi_rst_n,       // synchronized
  output logic axi_clk,
  output logic divider_reset    // both domains in reset
);

  logic both_held;
  logic enable;

  assign divider_reset = !core_rst_n && !axi_rst_n;

  // The divider runs through every reset, so the AXI domain's registers are reset by their own
  // clock whatever its flops power up with. When the two resets stop overlapping it starts again
  // from a fixed phase, with at most one longer low time and never a short pulse.
  always_ff @(posedge clk) begin
    both_held <= divider_reset;
  end

  always_ff @(posedge clk) begin
    if (both_held && !divider_reset) begin
      enable <= 1'b0;
    end else begin
      enable <= !enable;
    end
  end

  bht_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

endmodule

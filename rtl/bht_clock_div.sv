// Divide-by-two AXI4-Lite clock, made by a clock gate so the generated clock sits on its output.
module bht_clock_div (
  input  logic clk,
  input  logic scan_en,
  input  logic core_rst_n,      // synchronized
  input  logic axi_rst_n,       // synchronized
  output logic axi_clk,
  output logic divider_reset    // both domains in reset, or the divider restarting
);

  logic both_reset;
  logic stop;
  logic enable;
  logic restarting;

  assign both_reset = !core_rst_n && !axi_rst_n;

  // The divider stops one cycle after both resets are seen.
  always_ff @(posedge clk) begin
    stop <= both_reset;
  end

  always_ff @(posedge clk) begin
    if (stop) begin
      enable <= 1'b0;
    end else begin
      enable <= !enable;
    end
  end

  // A divider that powers up stopped gives the AXI domain no edge while both resets are held.
  // So its reset lasts until the first axi_clk edge after the divider starts again.
  always_ff @(posedge clk) begin
    if (stop) begin
      restarting <= 1'b1;
    end else if (enable) begin
      restarting <= 1'b0;
    end
  end

  assign divider_reset = both_reset || restarting;

  bht_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

endmodule

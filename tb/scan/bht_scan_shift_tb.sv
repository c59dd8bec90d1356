`timescale 1ns/1ps

module bht_scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 1 << 16;
  localparam real HALF_NS = 5.0;               // 100 MHz shift

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;                // a net, so that two drivers resolve to X

  // LEVEL names the level's module. Its functional inputs are left open, so
  // that in Icarus any dependence of the shift path on them shows as X.
  // In Verilator they hold random values instead.
  `LEVEL dut (
    .clk       (clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  string stimulus_file;
  int cycles;

  // Each cycle drives scan_in while the clock is low, prints scan_out just
  // before the rising edge, and then clocks. The value printed in cycle t has
  // seen t rising edges.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("ERROR missing +stimulus or +cycles");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("ERROR %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);

    for (int t = 0; t < cycles; t++) begin
      scan_in = stimulus[t];
      #(HALF_NS / 2.0);
      $display("OUT %0d %b", t, scan_out);
      #(HALF_NS / 2.0) clk = 1'b1;
      #(HALF_NS) clk = 1'b0;
    end
    $display("DONE %0d", cycles);
    $finish;
  end

endmodule

`timescale 1ns/1ps

module bht_power_up_tb;

  localparam real CLK_HALF_NS = 0.5555;         // 900 MHz
  localparam int RESET_CYCLES = 10;
  localparam int ACT_CYCLES = 6;                // a reset acts 3 cycles after its pin falls, axi_clk every other cycle
  localparam int SETTLE_CYCLES = 8;             // axi_clk runs steadily 7 cycles after the pins rise
  localparam int PHASE_SAMPLES = 24;
  localparam int WATCHDOG_CYCLES = 2000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_SCRATCH = 12'h020;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0008;

  // CLOCK
  logic clk = 1'b0;
  int cycle = 0;

  always #(CLK_HALF_NS) clk = !clk;

  // INPUTS
  // The mesh and memory sides idle, the TAP held in reset, scan off. The reset pins start
  // high so that they fall before the first rising edge.
  logic         rst_n = 1'b1;
  logic         axi_rst_n = 1'b1;
  logic         jtag_trst_n = 1'b1;
  logic [71:0]  mesh_req0_data = '0;
  logic         mesh_req0_valid = 1'b0;
  logic [71:0]  mesh_req1_data = '0;
  logic         mesh_req1_valid = 1'b0;
  logic         mesh_rsp0_credit = 1'b0;
  logic         mesh_rsp1_credit = 1'b0;
  logic         mem_req0_ready = 1'b1;
  logic         mem_req1_ready = 1'b1;
  logic [15:0]  mem_dealloc0_data = '0;
  logic         mem_dealloc0_valid = 1'b0;
  logic [15:0]  mem_dealloc1_data = '0;
  logic         mem_dealloc1_valid = 1'b0;
  logic         jtag_tck = 1'b0;
  logic         jtag_tms = 1'b1;
  logic         jtag_tdi = 1'b0;
  logic [7:0]   scan_in = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  // AXI4-LITE
  logic [11:0]  axi_awaddr;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [11:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         axi_clk_phase;

  // OUTPUTS
  logic         mesh_req0_credit;
  logic         mesh_req1_credit;
  logic [31:0]  mesh_rsp0_data;
  logic         mesh_rsp0_valid;
  logic [31:0]  mesh_rsp1_data;
  logic         mesh_rsp1_valid;
  logic [95:0]  mem_req0_data;
  logic         mem_req0_valid;
  logic [95:0]  mem_req1_data;
  logic         mem_req1_valid;
  logic         jtag_tdo;
  logic [7:0]   scan_out;

  bht_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .mesh_req0_data     (mesh_req0_data),
    .mesh_req0_valid    (mesh_req0_valid),
    .mesh_req0_credit   (mesh_req0_credit),
    .mesh_req1_data     (mesh_req1_data),
    .mesh_req1_valid    (mesh_req1_valid),
    .mesh_req1_credit   (mesh_req1_credit),
    .mesh_rsp0_data     (mesh_rsp0_data),
    .mesh_rsp0_valid    (mesh_rsp0_valid),
    .mesh_rsp0_credit   (mesh_rsp0_credit),
    .mesh_rsp1_data     (mesh_rsp1_data),
    .mesh_rsp1_valid    (mesh_rsp1_valid),
    .mesh_rsp1_credit   (mesh_rsp1_credit),
    .mem_req0_data      (mem_req0_data),
    .mem_req0_valid     (mem_req0_valid),
    .mem_req0_ready     (mem_req0_ready),
    .mem_req1_data      (mem_req1_data),
    .mem_req1_valid     (mem_req1_valid),
    .mem_req1_ready     (mem_req1_ready),
    .mem_dealloc0_data  (mem_dealloc0_data),
    .mem_dealloc0_valid (mem_dealloc0_valid),
    .mem_dealloc1_data  (mem_dealloc1_data),
    .mem_dealloc1_valid (mem_dealloc1_valid),
    .axi_rst_n          (axi_rst_n),
    .axi_awaddr         (axi_awaddr),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_bresp          (axi_bresp),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_araddr         (axi_araddr),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_clk_phase      (axi_clk_phase),
    .jtag_tck           (jtag_tck),
    .jtag_tms           (jtag_tms),
    .jtag_tdi           (jtag_tdi),
    .jtag_tdo           (jtag_tdo),
    .jtag_trst_n        (jtag_trst_n),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .scan_en            (scan_en),
    .test_mode          (test_mode)
  );

  bht_axi_master axi (
    .clk           (clk),
    .axi_clk_phase (axi_clk_phase),
    .axi_awaddr    (axi_awaddr),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_araddr    (axi_araddr),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready)
  );

  // FORCED POWER-UP STATE
  // +forced starts both synchronized resets already asserted, the divider's enable at 0 and
  // its register that loads divider_reset at 1, with the AXI registers holding values that
  // only a reset clears. A divider that stops in reset then gives axi_clk no edge while the
  // pins are held. The script takes that register's name from the RTL that it builds, so
  // that the case also runs on the divider of the fail case. Every other flop starts at 0.
  initial begin
    if ($test$plusargs("forced")) begin
      dut.u_clock_div.`DIVIDER_RESET_REGISTER = 1'b1;
      dut.u_clock_div.enable = 1'b0;
      dut.u_core_reset_sync.retime_stage = 2'b00;
      dut.u_axi_reset_sync.retime_stage = 2'b00;
      dut.u_axi_regs.ctrl = 5'h1D;
      dut.u_axi_regs.scratch = 32'h8392_1D06;
      dut.u_axi_regs.write_ready = 1'b1;
      dut.u_axi_regs.read_ready = 1'b1;
      dut.u_axi_regs.axi_bvalid = 1'b1;
      dut.u_axi_regs.axi_rvalid = 1'b1;
      dut.u_axi_regs.axi_clk_phase = 1'b1;
    end
  end

  // CHECKS
  string failures[$];
  logic [PHASE_SAMPLES-1:0] phase_after_power_up;
  logic [PHASE_SAMPLES-1:0] phase_after_running;

  always @(posedge clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("POWER UP FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  // SLAVE QUIET IN RESET
  // From ACT_CYCLES after the pins fall until the next transfer, no transfer is issued, so
  // every ready and valid of the slave must be 0. axi_clk_phase must hold one value while
  // the pins are low.
  logic held = 1'b0;
  logic quiet = 1'b0;
  logic [4:0] quiet_outputs;
  logic [4:0] stray_outputs = '0;
  int stray_held_cycles = 0;
  int stray_released_cycles = 0;
  logic held_phase;
  int held_samples = 0;
  int held_phase_changes = 0;

  assign quiet_outputs = {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};

  always @(negedge clk) begin
    if (quiet && quiet_outputs !== '0) begin
      stray_outputs |= quiet_outputs;
      if (held) stray_held_cycles++;
      else stray_released_cycles++;
    end
    if (held) begin
      if (held_samples > 0 && axi_clk_phase !== held_phase) held_phase_changes++;
      held_phase = axi_clk_phase;
      held_samples++;
    end
  end

  function automatic string stray_names();
    string names[$];
    string joined;
    if (stray_outputs[4]) names.push_back("axi_awready");
    if (stray_outputs[3]) names.push_back("axi_wready");
    if (stray_outputs[2]) names.push_back("axi_bvalid");
    if (stray_outputs[1]) names.push_back("axi_arready");
    if (stray_outputs[0]) names.push_back("axi_rvalid");
    joined = names[0];
    for (int k = 1; k < names.size(); k++) joined = {joined, " ", names[k]};
    return joined;
  endfunction

  function automatic void judge_quiet(string reset);
    if (stray_held_cycles + stray_released_cycles > 0) begin
      failures.push_back($sformatf("%s not 0 with no transfer issued, in %0d cycles of the %s and %0d after its release",
                                   stray_names(), stray_held_cycles, reset, stray_released_cycles));
    end
    if (held_samples == 0) failures.push_back($sformatf("axi_clk_phase not sampled in the %s", reset));
    if (held_phase_changes > 0) failures.push_back($sformatf("axi_clk_phase changed %0d times in the %s", held_phase_changes, reset));
    stray_outputs = '0;
    stray_held_cycles = 0;
    stray_released_cycles = 0;
    held_samples = 0;
    held_phase_changes = 0;
  endfunction

  // Both pins fall, and rise together before a rising edge after RESET_CYCLES edges low
  task automatic hold_and_release();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    fork
      begin
        #(2.0 * CLK_HALF_NS * ACT_CYCLES);
        held = 1'b1;
        quiet = 1'b1;
      end
      repeat (RESET_CYCLES) @(posedge clk);
    join
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    held = 1'b0;
  endtask

  // Read at the falling edge of clk, once the divider runs again
  task automatic record_phase(output logic [PHASE_SAMPLES-1:0] phase);
    repeat (SETTLE_CYCLES) @(posedge clk);
    for (int k = 0; k < PHASE_SAMPLES; k++) begin
      @(negedge clk);
      phase[k] = axi_clk_phase;
    end
  endtask

  function automatic void judge_toggling(logic [PHASE_SAMPLES-1:0] phase, string reset);
    for (int k = 2; k < PHASE_SAMPLES; k++) begin
      if (phase[k] !== !phase[k - 2]) begin
        failures.push_back($sformatf("axi_clk_phase does not toggle every two cycles after the %s", reset));
        break;
      end
    end
  endfunction

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    logic [1:0] response;
    axi.read(address, data, response);
    if (response !== 2'd0) failures.push_back($sformatf("%s read response %0d", name, response));
    else if (data !== expected) failures.push_back($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  // TEST
  logic power_up_held_phase;

  initial begin
    // power-up, with the pins falling before the first rising edge
    #(CLK_HALF_NS / 2.0);
    jtag_trst_n = 1'b0;
    hold_and_release();
    power_up_held_phase = held_phase;
    record_phase(phase_after_power_up);
    quiet = 1'b0;
    judge_quiet("power-up reset");
    judge_toggling(phase_after_power_up, "power-up reset");
    expect_register(REG_CTRL, CTRL_RESET, "CTRL");
    expect_register(REG_SCRATCH, 32'd0, "SCRATCH");

    // both resets again from a running state
    @(negedge clk);
    hold_and_release();
    record_phase(phase_after_running);
    quiet = 1'b0;
    judge_quiet("reset from a running state");
    judge_toggling(phase_after_running, "reset from a running state");

    // The phase has no reset value at the port, and after the release it depends on the
    // divider's phase as the reset ends. So the value held in reset is compared instead.
    if (power_up_held_phase !== held_phase) begin
      failures.push_back($sformatf("axi_clk_phase held at %b in the power-up reset and at %b in a reset from a running state",
                                   power_up_held_phase, held_phase));
    end

    if (failures.size() == 0) begin
      $display("POWER UP PASS");
    end else begin
      foreach (failures[k]) $display("POWER UP FAIL %s", failures[k]);
    end
    $finish;
  end

endmodule

`timescale 1ns/1ps

module bht_bist_final_tb;

  localparam real CLK_HALF_NS = 0.5555;         // 900 MHz
  localparam int RESET_CYCLES = 12;
  localparam int SETTLE_CYCLES = 40;            // past the 16 cycles without request credits
  localparam int MARCH_CYCLES = 2560;           // 10 operations on each of 256 words
  localparam int STATUS_POLLS = 12;
  localparam int FAULT_BIT = 5;
  localparam logic [3:0] IR_BIST_CTRL = 4'h8;
  localparam logic [3:0] IR_BIST_STATUS = 4'h9;

  // CLOCK
  logic clk = 1'b0;
  longint cycle = 0;

  always #(CLK_HALF_NS) clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // INPUTS
  // The mesh and memory sides and the AXI4-Lite master stay idle, scan off.
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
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
  logic [11:0]  axi_awaddr = '0;
  logic         axi_awvalid = 1'b0;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_bready = 1'b1;
  logic [11:0]  axi_araddr = '0;
  logic         axi_arvalid = 1'b0;
  logic         axi_rready = 1'b1;
  logic [7:0]   scan_in = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic         jtag_tck;
  logic         jtag_tms;
  logic         jtag_tdi;
  logic         jtag_trst_n;

  // OUTPUTS
  wire         mesh_req0_credit;
  wire         mesh_req1_credit;
  wire [31:0]  mesh_rsp0_data;
  wire         mesh_rsp0_valid;
  wire [31:0]  mesh_rsp1_data;
  wire         mesh_rsp1_valid;
  wire [95:0]  mem_req0_data;
  wire         mem_req0_valid;
  wire [95:0]  mem_req1_data;
  wire         mem_req1_valid;
  wire         axi_awready;
  wire         axi_wready;
  wire [1:0]   axi_bresp;
  wire         axi_bvalid;
  wire         axi_arready;
  wire [31:0]  axi_rdata;
  wire [1:0]   axi_rresp;
  wire         axi_rvalid;
  wire         axi_clk_phase;
  wire         jtag_tdo;
  wire [7:0]   scan_out;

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

  bht_jtag_driver jtag (
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (jtag_trst_n)
  );

  // FAULT INJECTION
  // +fault=N holds one read-data bit of SRAM N (4 * slice + class, the BIST_FAIL
  // order) at 0, so March C- must flag that SRAM alone.
  int fault = -1;
  logic [31:0] expected = '0;

  initial begin
    if ($value$plusargs("fault=%d", fault)) begin
      case (fault)
         0: force dut.u_slice_0.\g_queue[0].u_queue.u_sram.u_ram .rd_out[FAULT_BIT] = 1'b0;
         1: force dut.u_slice_0.\g_queue[1].u_queue.u_sram.u_ram .rd_out[FAULT_BIT] = 1'b0;
         2: force dut.u_slice_0.\g_queue[2].u_queue.u_sram.u_ram .rd_out[FAULT_BIT] = 1'b0;
         3: force dut.u_slice_0.\g_queue[3].u_queue.u_sram.u_ram .rd_out[FAULT_BIT] = 1'b0;
         4: force dut.u_slice_1.\g_queue[0].u_queue.u_sram.u_ram .rd_out[FAULT_BIT] = 1'b0;
         5: force dut.u_slice_1.\g_queue[1].u_queue.u_sram.u_ram .rd_out[FAULT_BIT] = 1'b0;
         6: force dut.u_slice_1.\g_queue[2].u_queue.u_sram.u_ram .rd_out[FAULT_BIT] = 1'b0;
         7: force dut.u_slice_1.\g_queue[3].u_queue.u_sram.u_ram .rd_out[FAULT_BIT] = 1'b0;
         8: force dut.u_slice_2.\g_queue[0].u_queue.u_sram.u_ram .rd_out[FAULT_BIT] = 1'b0;
         9: force dut.u_slice_2.\g_queue[1].u_queue.u_sram.u_ram .rd_out[FAULT_BIT] = 1'b0;
        10: force dut.u_slice_2.\g_queue[2].u_queue.u_sram.u_ram .rd_out[FAULT_BIT] = 1'b0;
        11: force dut.u_slice_2.\g_queue[3].u_queue.u_sram.u_ram .rd_out[FAULT_BIT] = 1'b0;
        12: force dut.u_slice_3.\g_queue[0].u_queue.u_sram.u_ram .rd_out[FAULT_BIT] = 1'b0;
        13: force dut.u_slice_3.\g_queue[1].u_queue.u_sram.u_ram .rd_out[FAULT_BIT] = 1'b0;
        14: force dut.u_slice_3.\g_queue[2].u_queue.u_sram.u_ram .rd_out[FAULT_BIT] = 1'b0;
        15: force dut.u_slice_3.\g_queue[3].u_queue.u_sram.u_ram .rd_out[FAULT_BIT] = 1'b0;
        16: force dut.u_slice_4.\g_queue[0].u_queue.u_sram.u_ram .rd_out[FAULT_BIT] = 1'b0;
        17: force dut.u_slice_4.\g_queue[1].u_queue.u_sram.u_ram .rd_out[FAULT_BIT] = 1'b0;
        18: force dut.u_slice_4.\g_queue[2].u_queue.u_sram.u_ram .rd_out[FAULT_BIT] = 1'b0;
        19: force dut.u_slice_4.\g_queue[3].u_queue.u_sram.u_ram .rd_out[FAULT_BIT] = 1'b0;
        20: force dut.u_slice_5.\g_queue[0].u_queue.u_sram.u_ram .rd_out[FAULT_BIT] = 1'b0;
        21: force dut.u_slice_5.\g_queue[1].u_queue.u_sram.u_ram .rd_out[FAULT_BIT] = 1'b0;
        22: force dut.u_slice_5.\g_queue[2].u_queue.u_sram.u_ram .rd_out[FAULT_BIT] = 1'b0;
        23: force dut.u_slice_5.\g_queue[3].u_queue.u_sram.u_ram .rd_out[FAULT_BIT] = 1'b0;
        24: force dut.u_slice_6.\g_queue[0].u_queue.u_sram.u_ram .rd_out[FAULT_BIT] = 1'b0;
        25: force dut.u_slice_6.\g_queue[1].u_queue.u_sram.u_ram .rd_out[FAULT_BIT] = 1'b0;
        26: force dut.u_slice_6.\g_queue[2].u_queue.u_sram.u_ram .rd_out[FAULT_BIT] = 1'b0;
        27: force dut.u_slice_6.\g_queue[3].u_queue.u_sram.u_ram .rd_out[FAULT_BIT] = 1'b0;
        28: force dut.u_slice_7.\g_queue[0].u_queue.u_sram.u_ram .rd_out[FAULT_BIT] = 1'b0;
        29: force dut.u_slice_7.\g_queue[1].u_queue.u_sram.u_ram .rd_out[FAULT_BIT] = 1'b0;
        30: force dut.u_slice_7.\g_queue[2].u_queue.u_sram.u_ram .rd_out[FAULT_BIT] = 1'b0;
        31: force dut.u_slice_7.\g_queue[3].u_queue.u_sram.u_ram .rd_out[FAULT_BIT] = 1'b0;
        default: begin
          $display("BIST FAIL +fault=%0d names no SRAM", fault);
          $finish;
        end
      endcase
      expected[fault] = 1'b1;
    end
  end

  // RUN
  logic [63:0] captured;
  logic [3:0]  instruction;
  logic        running;
  logic        done;
  logic [31:0] fails;
  longint      started;
  int          errors = 0;

  task automatic error(input string message);
    $display("ERROR %s", message);
    errors += 1;
  endtask

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    jtag.set_trst(1'b1);
    repeat (SETTLE_CYCLES) @(negedge clk);

    jtag.reset_by_tms();
    jtag.shift_ir(IR_BIST_CTRL, instruction);
    if (instruction[1:0] !== 2'b01) error($sformatf("Capture-IR loaded %b", instruction));
    jtag.shift_dr(64'd1, 1, captured);
    started = cycle;
    jtag.shift_ir(IR_BIST_STATUS, instruction);

    done = 1'b0;
    for (int poll = 0; poll < STATUS_POLLS && done !== 1'b1; poll++) begin
      jtag.shift_dr(64'd0, 34, captured);
      running = captured[0];
      done = captured[1];
      fails = captured[33:2];
      if (poll == 0 && (running !== 1'b1 || done !== 1'b0)) begin
        error($sformatf("first BIST_STATUS after the start reads running %b, done %b", running, done));
      end
      if (done === 1'b1 && running !== 1'b0) error("BIST_STATUS reads running and done together");
    end

    if (done !== 1'b1) begin
      error($sformatf("BIST not done after %0d status reads (%0d cycles)", STATUS_POLLS, cycle - started));
    end else begin
      $display("BIST done after %0d cycles, fail flags %h, expected %h", cycle - started, fails, expected);
      if (cycle - started < MARCH_CYCLES) error($sformatf("March C- takes at least %0d cycles", MARCH_CYCLES));
      if (fails !== expected) error($sformatf("fail flags %h, expected %h", fails, expected));
    end

    if (errors == 0) $display("BIST PASS");
    else $display("BIST FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(200us);
    $display("BIST FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule

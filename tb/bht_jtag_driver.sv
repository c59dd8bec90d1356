module bht_jtag_driver (
  output logic jtag_tck,
  output logic jtag_tms,
  output logic jtag_tdi,
  input  logic jtag_tdo,
  output logic jtag_trst_n
);

  localparam realtime TCK_HALF_NS = 10.0;    // 50 MHz

  initial begin
    jtag_tck = 1'b0;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    jtag_trst_n = 1'b0;
  end

  // TMS and TDI change after the falling edge, TDO is sampled before the rising edge
  task automatic clock(input logic tms, input logic tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_HALF_NS);
    tdo = jtag_tdo;
    jtag_tck = 1'b1;
    #(TCK_HALF_NS);
    jtag_tck = 1'b0;
  endtask

  task automatic step(input logic tms);
    logic tdo;
    clock(tms, 1'b0, tdo);
  endtask

  task automatic set_trst(input logic value);
    jtag_trst_n = value;
  endtask

  // TCK stays parked low while TRST is pulsed
  task automatic pulse_trst(input realtime low_ns);
    jtag_trst_n = 1'b0;
    #(low_ns);
    jtag_trst_n = 1'b1;
    #(TCK_HALF_NS);
  endtask

  task automatic reset_by_tms();
    repeat (5) step(1'b1);
    step(1'b0);
  endtask

  // From Run-Test/Idle to Run-Test/Idle, capturing what Capture-IR loaded
  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < 4; i++) begin
      clock(i == 3, instruction[i], captured[i]);
    end
    step(1'b1);
    step(1'b0);
  endtask

  task automatic shift_dr(input logic [63:0] data, input int length, output logic [63:0] captured);
    enter_capture_dr();
    shift_dr_from_capture(data, length, captured);
  endtask

  // A DR scan can be split in Capture-DR, with TCK resting low between the halves. The
  // register is captured on the first rising edge of the second half.
  task automatic enter_capture_dr();
    step(1'b1);
    step(1'b0);
  endtask

  task automatic shift_dr_from_capture(input logic [63:0] data, input int length, output logic [63:0] captured);
    captured = '0;
    step(1'b0);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, data[i], captured[i]);
    end
    step(1'b1);
    step(1'b0);
  endtask

  // SCANS THROUGH PAUSE
  // The scan rests in Pause after its first pause_after bits. With pause_after 0 it leaves
  // Capture straight for Exit1, and with length equal to pause_after it goes from Exit2 to
  // Update without shifting again.
  task automatic shift_with_pause(input logic [63:0] data, input int length, input int pause_after,
                                  output logic [63:0] captured);
    captured = '0;
    step(pause_after == 0);
    for (int i = 0; i < pause_after; i++) begin
      clock(i == pause_after - 1, data[i], captured[i]);
    end
    step(1'b0);
    step(1'b0);
    step(1'b1);
    if (length > pause_after) begin
      step(1'b0);
      for (int i = pause_after; i < length; i++) begin
        clock(i == length - 1, data[i], captured[i]);
      end
    end
    step(1'b1);
    step(1'b0);
  endtask

  task automatic shift_ir_paused(input logic [3:0] instruction, input int length, input int pause_after,
                                 output logic [3:0] captured);
    logic [63:0] bits;
    step(1'b1);
    step(1'b1);
    step(1'b0);
    shift_with_pause(64'(instruction), length, pause_after, bits);
    captured = bits[3:0];
  endtask

  task automatic shift_dr_paused(input logic [63:0] data, input int length, input int pause_after,
                                 output logic [63:0] captured);
    step(1'b1);
    step(1'b0);
    shift_with_pause(data, length, pause_after, captured);
  endtask

endmodule

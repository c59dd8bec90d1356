// IEEE 1149.1 test access port with the BIST control and status registers.
module bht_tap (
  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,

  // BIST CONTROLLER, ON CLK
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [31:0] bist_fail,       // cleared with bist_done
  output logic        bist_run
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1B47_A001;
  localparam logic [3:0]  IDCODE = 4'h1;
  localparam logic [3:0]  BIST_CTRL = 4'h8;
  localparam logic [3:0]  BIST_STATUS = 4'h9;
  localparam logic [3:0]  IR_CAPTURE = 4'b0001;
  localparam int          DR_BITS = 34;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  // CONTROLLER
  tap_state_t state;
  tap_state_t next_state;

  always_comb begin
    if (jtag_tms) begin
      case (state)
        TEST_LOGIC_RESET: next_state = TEST_LOGIC_RESET;
        RUN_TEST_IDLE:    next_state = SELECT_DR_SCAN;
        SELECT_DR_SCAN:   next_state = SELECT_IR_SCAN;
        CAPTURE_DR:       next_state = EXIT1_DR;
        SHIFT_DR:         next_state = EXIT1_DR;
        EXIT1_DR:         next_state = UPDATE_DR;
        PAUSE_DR:         next_state = EXIT2_DR;
        EXIT2_DR:         next_state = UPDATE_DR;
        UPDATE_DR:        next_state = SELECT_DR_SCAN;
        SELECT_IR_SCAN:   next_state = TEST_LOGIC_RESET;
        CAPTURE_IR:       next_state = EXIT1_IR;
        SHIFT_IR:         next_state = EXIT1_IR;
        EXIT1_IR:         next_state = UPDATE_IR;
        PAUSE_IR:         next_state = EXIT2_IR;
        EXIT2_IR:         next_state = UPDATE_IR;
        UPDATE_IR:        next_state = SELECT_DR_SCAN;
      endcase
    end else begin
      case (state)
        TEST_LOGIC_RESET: next_state = RUN_TEST_IDLE;
        RUN_TEST_IDLE:    next_state = RUN_TEST_IDLE;
        SELECT_DR_SCAN:   next_state = CAPTURE_DR;
        CAPTURE_DR:       next_state = SHIFT_DR;
        SHIFT_DR:         next_state = SHIFT_DR;
        EXIT1_DR:         next_state = PAUSE_DR;
        PAUSE_DR:         next_state = PAUSE_DR;
        EXIT2_DR:         next_state = SHIFT_DR;
        UPDATE_DR:        next_state = RUN_TEST_IDLE;
        SELECT_IR_SCAN:   next_state = CAPTURE_IR;
        CAPTURE_IR:       next_state = SHIFT_IR;
        SHIFT_IR:         next_state = SHIFT_IR;
        EXIT1_IR:         next_state = PAUSE_IR;
        PAUSE_IR:         next_state = PAUSE_IR;
        EXIT2_IR:         next_state = SHIFT_IR;
        UPDATE_IR:        next_state = RUN_TEST_IDLE;
      endcase
    end
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      ir_shift <= IR_CAPTURE;
      instruction <= IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= IR_CAPTURE;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {jtag_tdi, ir_shift[3:1]};
      end
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end
    end
  end

  // STATUS FROM THE CORE
  logic running_sync;
  logic done_sync;

  bht_sync u_running_sync (
    .clk      (jtag_tck),
    .data_in  (bist_running),
    .data_out (running_sync)
  );

  bht_sync u_done_sync (
    .clk      (jtag_tck),
    .data_in  (bist_done),
    .data_out (done_sync)
  );

  // The flags clear on clk as done falls, two edges before done_sync does. They are copied only
  // while done_sync is 0, so a capture that reads done 1 reads the flags of the run that set it.
  logic [31:0] fail_copy;

  always_ff @(posedge jtag_tck) begin
    if (!done_sync) begin
      fail_copy <= bist_fail;
    end
  end

  // DATA REGISTERS
  // One shift register serves every instruction, with TDI entering at the top bit of the
  // selected register's length.
  logic [DR_BITS-1:0] dr_shift;
  logic [DR_BITS-1:0] dr_shifted;

  always_comb begin
    dr_shifted = {1'b0, dr_shift[DR_BITS-1:1]};
    case (instruction)
      IDCODE:      dr_shifted[31] = jtag_tdi;
      BIST_STATUS: dr_shifted[DR_BITS-1] = jtag_tdi;
      default:     dr_shifted[0] = jtag_tdi;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      dr_shift <= '0;
    end else begin
      if (state == CAPTURE_DR) begin
        case (instruction)
          IDCODE:      dr_shift <= {2'b00, IDCODE_VALUE};
          BIST_CTRL:   dr_shift <= {33'd0, bist_run};
          BIST_STATUS: dr_shift <= {fail_copy, done_sync, running_sync};
          default:     dr_shift <= '0;
        endcase
      end else if (state == SHIFT_DR) begin
        dr_shift <= dr_shifted;
      end
    end
  end

  // BIST CONTROL BIT
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      bist_run <= 1'b0;
    end else begin
      if (state == TEST_LOGIC_RESET) begin
        bist_run <= 1'b0;
      end else if (state == UPDATE_DR && instruction == BIST_CTRL) begin
        bist_run <= dr_shift[0];
      end
    end
  end

  // TDO ON THE FALLING EDGE
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      jtag_tdo <= 1'b0;
    end else begin
      if (state == SHIFT_IR) begin
        jtag_tdo <= ir_shift[0];
      end else if (state == SHIFT_DR) begin
        jtag_tdo <= dr_shift[0];
      end else begin
        jtag_tdo <= 1'b0;
      end
    end
  end

endmodule

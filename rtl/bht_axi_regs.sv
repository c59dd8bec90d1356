// AXI4-Lite configuration and status registers.
module bht_axi_regs
  import bht_pkg::*;
(
  input  logic                     axi_clk,
  input  logic                     axi_rst_n,       // synchronized, used synchronously
  input  logic                     clk,
  input  logic                     rst_n,           // core reset, synchronized
  input  logic                     divider_reset,   // both resets asserted

  // AXI4-LITE SLAVE
  input  logic [11:0]              axi_awaddr,
  input  logic                     axi_awvalid,
  output logic                     axi_awready,
  // only byte 0 holds writable bits
  input  logic [31:0]              axi_wdata,
  input  logic [3:0]               axi_wstrb,
  input  logic                     axi_wvalid,
  output logic                     axi_wready,
  output logic [1:0]               axi_bresp,
  output logic                     axi_bvalid,
  input  logic                     axi_bready,
  input  logic [11:0]              axi_araddr,
  input  logic                     axi_arvalid,
  output logic                     axi_arready,
  output logic [31:0]              axi_rdata,
  output logic [1:0]               axi_rresp,
  output logic                     axi_rvalid,
  input  logic                     axi_rready,
  output logic                     axi_clk_phase,

  // STATUS AND COUNTERS ON CLK
  input  logic [SLICES-1:0]        slice_busy,
  input  logic                     bist_running,
  input  logic                     bist_done,
  input  logic [31:0]              bist_fail,
  input  logic [SLICES-1:0][15:0]  accept_count,
  input  logic [SLICES-1:0][15:0]  retry_count,
  input  logic [15:0]              reject_count,
  input  logic [15:0]              dealloc_error_count,
  input  logic [15:0]              parity_error_count,

  // CONTROLS ON CLK
  output logic [4:0]               starve_threshold,
  output logic                     clear
);

  localparam logic [31:0] ID_VALUE = 32'h4248_5401;
  localparam logic [4:0]  CTRL_RESET = 5'd8;
  localparam logic [1:0]  OKAY = 2'd0;
  localparam logic [1:0]  SLVERR = 2'd2;

  // word addresses
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CTRL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] CLEAR_WORD = 10'h003;
  localparam logic [9:0] REJECT_WORD = 10'h004;
  localparam logic [9:0] DEALLOC_ERROR_WORD = 10'h005;
  localparam logic [9:0] PARITY_ERROR_WORD = 10'h006;
  localparam logic [9:0] BIST_FAIL_WORD = 10'h007;
  localparam logic [9:0] SCRATCH_WORD = 10'h008;
  localparam logic [6:0] ACCEPT_BLOCK = 7'h02;      // 0x040 to 0x05C
  localparam logic [6:0] RETRY_BLOCK = 7'h03;       // 0x060 to 0x07C

  // WRITE CHANNEL
  // Address and data are taken together, one write at a time. An address with its low
  // two bits set is not in the register map.
  logic       write_ready;
  logic       write_fire;
  logic [9:0] write_word;
  logic       write_aligned;
  logic [4:0] ctrl;
  logic [31:0] scratch;
  logic       clear_request;

  assign write_fire = write_ready && axi_awvalid && axi_wvalid;
  assign write_word = axi_awaddr[11:2];
  assign write_aligned = axi_awaddr[1:0] == 2'b00;
  assign axi_awready = write_ready;
  assign axi_wready = write_ready;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_ready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
      ctrl <= CTRL_RESET;
      scratch <= '0;
      clear_request <= 1'b0;
    end else begin
      write_ready <= !write_ready && axi_awvalid && axi_wvalid && !axi_bvalid;
      clear_request <= 1'b0;
      if (write_fire) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= SLVERR;
        if (write_aligned && write_word == CTRL_WORD) begin
          axi_bresp <= OKAY;
          if (axi_wstrb[0]) begin
            ctrl <= axi_wdata[4:0];
          end
        end
        if (write_aligned && write_word == SCRATCH_WORD) begin
          axi_bresp <= OKAY;
          for (int lane = 0; lane < 4; lane++) begin
            if (axi_wstrb[lane]) begin
              scratch[8*lane +: 8] <= axi_wdata[8*lane +: 8];
            end
          end
        end
        if (write_aligned && write_word == CLEAR_WORD) begin
          axi_bresp <= OKAY;
          clear_request <= axi_wstrb[0] && axi_wdata[0];
        end
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  // READ CHANNEL
  logic        read_ready;
  logic        read_fire;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        read_error;

  assign read_fire = read_ready && axi_arvalid;
  assign read_word = axi_araddr[11:2];
  assign axi_arready = read_ready;

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (read_word)
      ID_WORD:            read_value = ID_VALUE;
      CTRL_WORD:          read_value = {27'd0, ctrl};
      STATUS_WORD:        read_value = {21'd0, |bist_fail, bist_done, bist_running, slice_busy};
      CLEAR_WORD:         read_value = '0;
      REJECT_WORD:        read_value = {16'd0, reject_count};
      DEALLOC_ERROR_WORD: read_value = {16'd0, dealloc_error_count};
      PARITY_ERROR_WORD:  read_value = {16'd0, parity_error_count};
      BIST_FAIL_WORD:     read_value = bist_fail;
      SCRATCH_WORD:       read_value = scratch;
      default: begin
        read_error = 1'b1;
        if (read_word[9:3] == ACCEPT_BLOCK) begin
          read_value = {16'd0, accept_count[read_word[2:0]]};
          read_error = 1'b0;
        end
        if (read_word[9:3] == RETRY_BLOCK) begin
          read_value = {16'd0, retry_count[read_word[2:0]]};
          read_error = 1'b0;
        end
      end
    endcase
    if (axi_araddr[1:0] != 2'b00) begin
      read_value = '0;
      read_error = 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      read_ready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= OKAY;
      axi_rdata <= '0;
    end else begin
      read_ready <= !read_ready && axi_arvalid && !axi_rvalid;
      if (read_fire) begin
        axi_rvalid <= 1'b1;
        axi_rresp <= read_error ? SLVERR : OKAY;
        axi_rdata <= read_value;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  // CLOCK PHASE
  // Reset only with the divider, so the phase keeps toggling through a reset of either domain alone.
  always_ff @(posedge axi_clk) begin
    if (divider_reset) begin
      axi_clk_phase <= 1'b0;
    end else begin
      axi_clk_phase <= !axi_clk_phase;
    end
  end

  // CONTROLS ON CLK
  // The clear request lasts one axi_clk cycle, two clk cycles, so its rising edge on clk is
  // exactly one pulse whatever the phase of the write.
  logic clear_request_seen;

  always_ff @(posedge clk) begin
    starve_threshold <= ctrl;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_request_seen <= 1'b0;
      clear <= 1'b0;
    end else begin
      clear_request_seen <= clear_request;
      clear <= clear_request && !clear_request_seen;
    end
  end

endmodule

`timescale 1ns/1ps

module bht_tb;
  import bht_pkg::*;
  import bht_ref_model_pkg::*;

  parameter int TRACKER_ENTRIES = 28;

  localparam int RESPONSE_SLOTS = 16;            // response buffer of the mesh stop, per port
  localparam int WORKLOAD_DEALLOC_CYCLES = 40;
  localparam int HANDOFF_CYCLES = 80;            // bound on one handoff of a contended line
  localparam int LATENCY_BOUND = 10;
  localparam int FAR_RESEND_CYCLES = 60;         // grant to resend of a farther mesh agent
  localparam int DEALLOC_BURST_CYCLES = 24;      // cycles in a row with two ignored deallocations
  localparam int PARITY_BURST_WORDS = 16;        // corrupt words behind the head of each class queue

  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_SPREAD = 1;
  localparam int TRAFFIC_SLICE = 2;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CLEAR = 12'h00C;
  localparam logic [11:0] REG_REJECT_COUNT = 12'h010;
  localparam logic [11:0] REG_DEALLOC_ERROR_COUNT = 12'h014;
  localparam logic [11:0] REG_PARITY_ERROR_COUNT = 12'h018;
  localparam logic [11:0] REG_BIST_FAIL = 12'h01C;
  localparam logic [11:0] REG_SCRATCH = 12'h020;
  localparam logic [11:0] REG_ACCEPT_COUNT = 12'h040;
  localparam logic [11:0] REG_RETRY_COUNT = 12'h060;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_BIST_CTRL = 4'h8;
  localparam logic [3:0] IR_BIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [31:0] IDCODE_VALUE = 32'h1B47A001;

  // CLOCK
  real period_ns = 1.111;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DUT PORTS
  logic rst_n = 1'b0;
  logic [REQ_BITS-1:0] req_data[2];
  logic req_valid[2];
  logic req_credit[2];
  logic [RSP_BITS-1:0] rsp_data[2];
  logic rsp_valid[2];
  logic rsp_credit[2];
  logic [MEM_BITS-1:0] mem_data[2];
  logic mem_valid[2];
  logic mem_ready[2];
  logic [DEALLOC_BITS-1:0] dealloc_data[2];
  logic dealloc_valid[2];

  logic axi_rst_n = 1'b0;
  logic axi_clk_phase;
  logic [11:0] axi_awaddr;
  logic axi_awvalid;
  logic axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [11:0] axi_araddr;
  logic axi_arvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready;

  logic jtag_tck;
  logic jtag_tms;
  logic jtag_tdi;
  logic jtag_tdo;
  logic jtag_trst_n;

  // Scan stays off. Test mode is raised only in the resets run, around one core reset of
  // an idle cluster and a pass of every retry queue through the SRAM bypass.
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  initial begin
    for (int p = 0; p < 2; p++) begin
      req_data[p] = '0;
      req_valid[p] = 1'b0;
      rsp_credit[p] = 1'b0;
      mem_ready[p] = 1'b0;
      dealloc_data[p] = '0;
      dealloc_valid[p] = 1'b0;
    end
  end

  bht_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .mesh_req0_data     (req_data[0]),
    .mesh_req0_valid    (req_valid[0]),
    .mesh_req0_credit   (req_credit[0]),
    .mesh_req1_data     (req_data[1]),
    .mesh_req1_valid    (req_valid[1]),
    .mesh_req1_credit   (req_credit[1]),
    .mesh_rsp0_data     (rsp_data[0]),
    .mesh_rsp0_valid    (rsp_valid[0]),
    .mesh_rsp0_credit   (rsp_credit[0]),
    .mesh_rsp1_data     (rsp_data[1]),
    .mesh_rsp1_valid    (rsp_valid[1]),
    .mesh_rsp1_credit   (rsp_credit[1]),
    .mem_req0_data      (mem_data[0]),
    .mem_req0_valid     (mem_valid[0]),
    .mem_req0_ready     (mem_ready[0]),
    .mem_req1_data      (mem_data[1]),
    .mem_req1_valid     (mem_valid[1]),
    .mem_req1_ready     (mem_ready[1]),
    .mem_dealloc0_data  (dealloc_data[0]),
    .mem_dealloc0_valid (dealloc_valid[0]),
    .mem_dealloc1_data  (dealloc_data[1]),
    .mem_dealloc1_valid (dealloc_valid[1]),
    .axi_rst_n          (axi_rst_n),
    .axi_clk_phase      (axi_clk_phase),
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

  bht_jtag_driver jtag (
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (jtag_trst_n)
  );

  // BENCH STATE
  class bht_pending_send;
    bht_request request;
    longint ready_cycle;
  endclass

  class bht_pending_dealloc;
    logic [DEALLOC_BITS-1:0] data;
    logic [ADDR_BITS-1:0] address;
    int slice;
    longint due_cycle;
  endclass

  bht_cluster_model model;
  string test_name = "";
  longint cycle = 0;
  longint watchdog_cycles = 20000;
  bit monitoring = 1'b0;
  longint core_fall = 0;
  longint core_rise = -1;
  longint axi_fall = 0;
  longint axi_rise = -1;
  int reset_release_cycles = 3;                  // rst_n pin rise to the end of the core reset
  bit axi_reset_seen = 1'b0;
  longint unsigned random_state = 64'h2545F4914F6CDD1D;

  // mesh stop, per port
  int credits_held[2];
  int credits_returned[2];
  int requests_sent[2];
  longint first_credit_cycle[2];
  longint send_order[2];
  int next_request[2];
  bht_pending_send resend_queue[2][$];
  bht_pending_send new_queue[2][$];
  int traffic_mode[2];
  int traffic_slice[2];
  int traffic_classes[2];
  int send_percent[2];
  int spread_count[2];
  int hot_line_percent = 0;
  longint response_credit_start = 0;
  int response_credits_owed[2];
  int response_credits_given[2];
  int response_credits_usable[2];
  int responses_received[2];
  bit withhold_response_credits[2];

  // memory pipeline, per row
  int dealloc_delay = WORKLOAD_DEALLOC_CYCLES;
  int ready_percent[2];
  bit ready_forced_low[2];
  bit memory_stalled[2];
  logic [MEM_BITS-1:0] memory_stalled_data[2];
  bit hold_slice[SLICES];
  bit hold_line[logic [ADDR_BITS-1:0]];
  bht_pending_dealloc held_deallocs[$];
  bht_pending_dealloc dealloc_queue[2][$];
  bit dealloc_in_reset = 1'b0;                   // one bad-parity deallocation while rst_n is low
  int flood_cycles = 0;                          // bad-parity deallocations on both ports

  // statistics over a window
  longint window_start = -1;
  longint window_end = -1;
  int window_accepts = 0;
  int window_retries = 0;
  int window_decisions[SLICES];
  int window_memory[2];
  int window_memory_slice[SLICES];
  int grant_classes[$];
  int grant_order_slice = -1;

  initial begin
    for (int p = 0; p < 2; p++) begin
      credits_held[p] = 0;
      credits_returned[p] = 0;
      requests_sent[p] = 0;
      first_credit_cycle[p] = -1;
      send_order[p] = 0;
      next_request[p] = 0;
      traffic_mode[p] = TRAFFIC_OFF;
      traffic_slice[p] = 0;
      traffic_classes[p] = 4'b1111;
      send_percent[p] = 100;
      spread_count[p] = 0;
      response_credits_owed[p] = 0;
      response_credits_given[p] = 0;
      response_credits_usable[p] = 0;
      responses_received[p] = 0;
      withhold_response_credits[p] = 1'b0;
      ready_percent[p] = 100;
      ready_forced_low[p] = 1'b0;
      memory_stalled[p] = 1'b0;
      memory_stalled_data[p] = '0;
      window_memory[p] = 0;
    end
    for (int s = 0; s < SLICES; s++) begin
      hold_slice[s] = 1'b0;
      window_decisions[s] = 0;
      window_memory_slice[s] = 0;
    end
  end

  // RANDOM NUMBERS
  // A fixed sequence keeps every run repeatable, whatever seed the simulator is given.
  function automatic longint unsigned random64();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % longint'(limit));
  endfunction

  // ADDRESSES
  // Bits [5:0] set the filter bucket, then bits 6, 13 and 20 (outside every bucket) set
  // the slice. Bits [41:22] hold a running number, so generated lines never repeat.
  function automatic logic [ADDR_BITS-1:0] steer(logic [ADDR_BITS-1:0] address, int slice, int bucket);
    logic [2:0] slice_difference;
    if (bucket >= 0) address[5:0] = address[5:0] ^ bucket_of(address) ^ 6'(bucket);
    if (slice >= 0) begin
      slice_difference = slice_of(address) ^ 3'(slice);
      address[6] = address[6] ^ slice_difference[0];
      address[13] = address[13] ^ slice_difference[1];
      address[20] = address[20] ^ slice_difference[2];
    end
    return address;
  endfunction

  int line_number = 1;

  function automatic logic [ADDR_BITS-1:0] fresh_line(int slice, int bucket);
    logic [ADDR_BITS-1:0] address;
    address = {20'(line_number), 22'(random64())};
    line_number++;
    return steer(address, slice, bucket);
  endfunction

  function automatic logic [ADDR_BITS-1:0] hot_line(int index);
    logic [ADDR_BITS-1:0] address;
    address = {20'hFFFFF, 22'(index * 32'h9E3779B1)};
    return steer(address, index % SLICES, -1);
  endfunction

  // REQUESTS
  function automatic bht_request make_request_of(int port, logic [ADDR_BITS-1:0] address, int req_class);
    bht_request request;
    int number;
    request = new();
    number = next_request[port];
    next_request[port]++;
    request.requester = 9'(port * 256 + number % 256);
    request.txn = 12'(number / 256);
    request.key = key_of(request.requester, request.txn);
    request.address = address;
    request.opcode = 5'(random64());
    request.req_class = 2'(req_class);
    request.port = port;
    request.slice = int'(slice_of(address));
    return request;
  endfunction

  function automatic int random_class(int port);
    int c;
    do c = random_below(4); while (!traffic_classes[port][c]);
    return c;
  endfunction

  // Spread traffic alternates rows, and the two ports take opposite rows, because each
  // row's memory port carries one request per cycle and two requests per cycle spread at
  // random would queue there without bound.
  function automatic bht_request generated_request(int port);
    logic [ADDR_BITS-1:0] address;
    int slice;
    slice = -1;
    if (traffic_mode[port] == TRAFFIC_SPREAD) begin
      slice = 2 * random_below(SLICES / 2) + (spread_count[port] + port) % 2;
      spread_count[port]++;
    end
    if (traffic_mode[port] == TRAFFIC_SLICE) begin
      slice = traffic_slice[port];
    end
    if (hot_line_percent > 0 && random_below(100) < hot_line_percent) begin
      address = hot_line(random_below(16));
      if (slice >= 0) address = steer(address, slice, -1);
    end else begin
      address = fresh_line(slice, -1);
    end
    return make_request_of(port, address, random_class(port));
  endfunction

  task automatic send_request(bht_request request, longint at_cycle);
    bht_pending_send pending;
    pending = new();
    pending.request = request;
    pending.ready_cycle = at_cycle;
    new_queue[request.port].push_back(pending);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_answered(bht_request request);
    while (request.last_cause < 0) @(posedge clk);
  endtask

  task automatic wait_accepted(bht_request request);
    while (!(request.accepted || request.rejected)) @(posedge clk);
  endtask

  // PER-CYCLE PORT MODELS
  // Values sampled at a rising edge belong to the cycle that ends there, and values
  // driven at that edge to the cycle that starts there.
  always @(posedge clk) begin
    bht_ref_model_pkg::now = cycle;
    check_quiet_ports();
    if (monitoring) monitor_ports();
    cycle++;
    drive_ports();
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL cycle %0d: watchdog in test %s", cycle, test_name);
      $finish;
    end
    if (error_count > 40) begin
      $display("BENCH FAIL cycle %0d: too many errors", cycle);
      $finish;
    end
  end

  // While the core reset acts, no port may move.
  task automatic check_quiet_ports();
    if (cycle >= core_fall + 5 && (core_rise < 0 || cycle <= core_rise + 3)) begin
      for (int p = 0; p < 2; p++) begin
        if (req_credit[p] === 1'b1) fail($sformatf("mesh_req%0d_credit during the core reset", p));
        if (rsp_valid[p] === 1'b1) fail($sformatf("mesh_rsp%0d_valid during the core reset", p));
        if (mem_valid[p] === 1'b1) fail($sformatf("mem_req%0d_valid during the core reset", p));
      end
    end
  endtask

  always @(negedge clk) begin
    if (axi_reset_seen && cycle >= axi_fall + 7 && (axi_rise < 0 || cycle <= axi_rise + 3)) begin
      if (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1) begin
        fail($sformatf("AXI4-Lite ready during axi_rst_n (awready %b wready %b arready %b)",
                       axi_awready, axi_wready, axi_arready));
      end
    end
  end

  task automatic monitor_ports();
    bht_request request;
    int kind;
    int slice;
    bht_pending_send pending;

    // request credits
    for (int p = 0; p < 2; p++) begin
      if (req_credit[p]) begin
        credits_held[p]++;
        credits_returned[p]++;
        if (first_credit_cycle[p] < 0) begin
          first_credit_cycle[p] = cycle;
          if (cycle < core_rise + 15 + reset_release_cycles || cycle > core_rise + 18 + reset_release_cycles) begin
            fail($sformatf("first credit on mesh_req%0d_credit %0d cycles after rst_n rose (16 after the reset ends)",
                           p, cycle - core_rise));
          end
        end
        if (credits_returned[p] <= MESH_BUFFER_SLOTS && cycle != first_credit_cycle[p] + credits_returned[p] - 1) begin
          fail($sformatf("initial credits of mesh_req%0d are not one per cycle", p));
        end
        if (credits_returned[p] > MESH_BUFFER_SLOTS + requests_sent[p]) begin
          fail($sformatf("mesh_req%0d returned %0d credits for %0d requests", p, credits_returned[p], requests_sent[p]));
        end
      end
    end

    // responses and grants, port 0 first
    for (int p = 0; p < 2; p++) begin
      if (rsp_valid[p]) begin
        responses_received[p]++;
        if (responses_received[p] > response_credits_usable[p]) begin
          fail($sformatf("mesh_rsp%0d_valid without a response credit", p));
        end
        response_credits_owed[p]++;
        kind = int'(rsp_data[p][RSP_KIND_LSB +: 2]);
        slice = int'(rsp_data[p][RSP_SLICE_LSB +: 3]);
        request = model.response(p, rsp_data[p], cycle);
        if (request != null) begin
          if (kind == int'(KIND_GRANT)) begin
            pending = new();
            pending.request = request;
            pending.ready_cycle = cycle + 1 + request.resend_delay;
            resend_queue[request.port].push_back(pending);
            if (slice == grant_order_slice) grant_classes.push_back(int'(request.req_class));
          end else begin
            if (cycle >= window_start && cycle < window_end) begin
              window_decisions[slice]++;
              if (kind == int'(KIND_ACCEPT)) window_accepts++;
              if (kind == int'(KIND_RETRY)) window_retries++;
            end
          end
        end
      end
      response_credits_usable[p] = response_credits_given[p];
    end

    // memory requests
    for (int r = 0; r < 2; r++) begin
      if (memory_stalled[r] && (mem_valid[r] !== 1'b1 || mem_data[r] !== memory_stalled_data[r])) begin
        fail($sformatf("mem_req%0d dropped or changed a request before mem_req%0d_ready", r, r));
      end
      if (mem_valid[r] && mem_ready[r]) begin
        accept_memory_request(r, mem_data[r]);
      end
      memory_stalled[r] = mem_valid[r] && !mem_ready[r];
      memory_stalled_data[r] = mem_data[r];
    end
  endtask

  task automatic accept_memory_request(int row, logic [MEM_BITS-1:0] data);
    bht_pending_dealloc item;
    int slice;
    slice = int'(data[MEM_SLICE_LSB +: 3]);
    if (cycle >= window_start && cycle < window_end) begin
      window_memory[row]++;
      window_memory_slice[slice]++;
    end
    model.memory_request(row, data);
    item = new();
    item.slice = slice;
    item.address = data[ADDR_BITS-1:0];
    item.data = make_deallocation(data[MEM_TAG_LSB +: TAG_BITS], 3'(slice), 1'b0);
    item.due_cycle = cycle + dealloc_delay;
    if (hold_slice[slice] || hold_line.exists(item.address)) held_deallocs.push_back(item);
    else dealloc_queue[row].push_back(item);
  endtask

  task automatic drive_ports();
    bht_pending_send pending;
    bht_request request;
    bit resend;
    int chosen;
    logic [DEALLOC_BITS-1:0] flood_data;

    for (int p = 0; p < 2; p++) begin
      // mesh request
      request = null;
      resend = 1'b0;
      if (rst_n && credits_held[p] > 0) begin
        chosen = -1;
        foreach (resend_queue[p][k]) begin
          if (chosen < 0 && resend_queue[p][k].ready_cycle <= cycle) chosen = k;
        end
        if (chosen >= 0) begin
          request = resend_queue[p][chosen].request;
          resend_queue[p].delete(chosen);
          resend = 1'b1;
        end else if (new_queue[p].size() > 0 && new_queue[p][0].ready_cycle <= cycle) begin
          pending = new_queue[p].pop_front();
          request = pending.request;
          resend = request.resend_flag;
        end else if (traffic_mode[p] != TRAFFIC_OFF && random_below(100) < send_percent[p]) begin
          request = generated_request(p);
        end
      end
      if (request != null) begin
        bht_transfer transfer;
        transfer = new();
        transfer.request = request;
        transfer.port = p;
        transfer.sent_cycle = cycle;
        send_order[p]++;
        transfer.send_order = send_order[p];
        transfer.resend = resend;
        transfer.bad_parity = request.bad_parity;
        if (!resend) request.first_sent = cycle;
        credits_held[p]--;
        requests_sent[p]++;
        model.request_sent(transfer);
        req_valid[p] <= 1'b1;
        req_data[p] <= make_request(request.address, request.requester, request.txn, request.opcode,
                                    request.req_class, resend, request.bad_parity);
      end else begin
        req_valid[p] <= 1'b0;
        req_data[p] <= '0;
      end

      // response credits
      if (rst_n && cycle >= response_credit_start && response_credits_owed[p] > 0 && !withhold_response_credits[p]) begin
        rsp_credit[p] <= 1'b1;
        response_credits_owed[p]--;
        response_credits_given[p]++;
      end else begin
        rsp_credit[p] <= 1'b0;
      end

      // memory ready
      if (ready_forced_low[p]) mem_ready[p] <= 1'b0;
      else mem_ready[p] <= (random_below(100) < ready_percent[p]);

      // deallocations
      chosen = -1;
      foreach (dealloc_queue[p][k]) begin
        if (dealloc_queue[p][k].due_cycle <= cycle && (chosen < 0 || dealloc_queue[p][k].due_cycle < dealloc_queue[p][chosen].due_cycle)) begin
          chosen = k;
        end
      end
      if (rst_n && chosen >= 0) begin
        dealloc_valid[p] <= 1'b1;
        dealloc_data[p] <= dealloc_queue[p][chosen].data;
        if (monitoring) model.deallocation(dealloc_queue[p][chosen].data, cycle);
        dealloc_queue[p].delete(chosen);
      end else if (rst_n && flood_cycles > 0) begin
        flood_data = make_deallocation(12'(random64()), 3'(random64()), 1'b1);
        dealloc_valid[p] <= 1'b1;
        dealloc_data[p] <= flood_data;
        if (monitoring) model.deallocation(flood_data, cycle);
      end else if (!rst_n && dealloc_in_reset && p == 0 && cycle >= core_fall + 5) begin
        dealloc_valid[p] <= 1'b1;
        dealloc_data[p] <= make_deallocation(12'd1, 3'd0, 1'b1);
        dealloc_in_reset = 1'b0;
      end else begin
        dealloc_valid[p] <= 1'b0;
        dealloc_data[p] <= '0;
      end
    end
    if (flood_cycles > 0) flood_cycles--;
  endtask

  // NEIGHBOURS AND RESETS
  // The mesh stop and the memory pipeline share rst_n with the cluster, so they drop
  // whatever they hold and issue their credits afresh.
  task automatic reset_neighbours();
    for (int p = 0; p < 2; p++) begin
      credits_held[p] = 0;
      credits_returned[p] = 0;
      requests_sent[p] = 0;
      first_credit_cycle[p] = -1;
      resend_queue[p].delete();
      new_queue[p].delete();
      response_credits_owed[p] = 0;
      response_credits_given[p] = 0;
      response_credits_usable[p] = 0;
      responses_received[p] = 0;
      memory_stalled[p] = 1'b0;
      dealloc_queue[p].delete();
    end
    held_deallocs.delete();
  endtask

  task automatic core_reset(int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    core_fall = cycle;
    core_rise = -1;
    monitoring = 1'b0;
    reset_neighbours();
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
    core_rise = cycle;
    model.reset();
    response_credit_start = cycle + 16;
    for (int p = 0; p < 2; p++) response_credits_owed[p] = RESPONSE_SLOTS;
    monitoring = 1'b1;
  endtask

  task automatic axi_reset(int low_cycles);
    @(negedge clk);
    axi_rst_n = 1'b0;
    axi_fall = cycle;
    axi_rise = -1;
    axi_reset_seen = 1'b1;
    repeat (low_cycles) @(negedge clk);
    axi_rst_n = 1'b1;
    axi_rise = cycle;
  endtask

  // Every reset is asserted from time 0, and the TAP clock stays parked.
  task automatic start_cluster();
    model = new(TRACKER_ENTRIES);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_fall = 0;
    core_rise = -1;
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    jtag.set_trst(1'b1);
    core_rise = cycle;
    response_credit_start = cycle + 16;
    for (int p = 0; p < 2; p++) response_credits_owed[p] = RESPONSE_SLOTS;
    monitoring = 1'b1;
    while (credits_held[0] < MESH_BUFFER_SLOTS || credits_held[1] < MESH_BUFFER_SLOTS) begin
      @(posedge clk);
      if (cycle > core_rise + 60) begin
        fail("the cluster did not return its request credits after reset");
        finish_test();
      end
    end
  endtask

  task automatic stop_traffic();
    traffic_mode[0] = TRAFFIC_OFF;
    traffic_mode[1] = TRAFFIC_OFF;
    hot_line_percent = 0;
  endtask

  function automatic bit bench_idle();
    if (model.open_transfers() != 0 || model.busy_slices() != 0) return 0;
    for (int p = 0; p < 2; p++) begin
      if (resend_queue[p].size() != 0 || new_queue[p].size() != 0 || dealloc_queue[p].size() != 0) return 0;
      if (memory_stalled[p]) return 0;
    end
    return held_deallocs.size() == 0;
  endfunction

  task automatic wait_idle(int limit);
    longint start;
    start = cycle;
    while (!bench_idle()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("cluster not idle after %0d cycles: %0d open requests, busy slices %b, %0d held deallocations",
                       limit, model.open_transfers(), model.busy_slices(), held_deallocs.size()));
        return;
      end
    end
    wait_cycles(DEALLOC_SETTLE + 8);
  endtask

  // DEALLOCATION CONTROL
  task automatic release_held(int slice, logic [ADDR_BITS-1:0] address);
    bht_pending_dealloc item;
    item = take_held(slice, address);
    if (item != null) begin
      item.due_cycle = cycle + 1;
      dealloc_queue[slice % 2].push_back(item);
    end
  endtask

  task automatic release_all_held();
    while (held_deallocs.size() > 0) begin
      held_deallocs[0].due_cycle = cycle + 1;
      dealloc_queue[held_deallocs[0].slice % 2].push_back(held_deallocs[0]);
      void'(held_deallocs.pop_front());
    end
  endtask

  function automatic bht_pending_dealloc find_held(logic [ADDR_BITS-1:0] address);
    foreach (held_deallocs[k]) begin
      if (held_deallocs[k].address == address) return held_deallocs[k];
    end
    return null;
  endfunction

  // Takes one held deallocation of a slice, of one line when an address is given.
  function automatic bht_pending_dealloc take_held(int slice, logic [ADDR_BITS-1:0] address);
    bht_pending_dealloc item;
    for (int k = 0; k < held_deallocs.size(); k++) begin
      if (held_deallocs[k].slice == slice && (address == '0 || held_deallocs[k].address == address)) begin
        item = held_deallocs[k];
        held_deallocs.delete(k);
        return item;
      end
    end
    return null;
  endfunction

  // Every entry of every tracker becomes live and stays live until released. Slice s
  // takes its requests from port s % 2.
  task automatic fill_every_tracker();
    bht_request fills[$];
    bht_request request;
    for (int s = 0; s < SLICES; s++) hold_slice[s] = 1'b1;
    for (int k = 0; k < TRACKER_ENTRIES; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        request = make_request_of(s % 2, fresh_line(s, -1), k % 4);
        send_request(request, cycle);
        fills.push_back(request);
      end
    end
    foreach (fills[k]) begin
      wait_accepted(fills[k]);
      if (fills[k].last_cause != 0) fail($sformatf("%s to a tracker with free entries got %s", fills[k].describe(), cause_name(fills[k].last_cause)));
    end
    while (held_deallocs.size() < SLICES * TRACKER_ENTRIES) @(posedge clk);
  endtask

  // REGISTERS
  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected_response);
    logic [1:0] response;
    axi.write(address, data, strobe, response);
    if (response !== expected_response) begin
      fail($sformatf("AXI write of %h to %h with strobes %b: response %0d, expected %0d",
                     data, address, strobe, response, expected_response));
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, input logic [1:0] expected_response);
    logic [1:0] response;
    axi.read(address, data, response);
    if (response !== expected_response) begin
      fail($sformatf("AXI read of %h: response %0d, expected %0d", address, response, expected_response));
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] data;
    read_register(address, data, 2'd0);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s reads %h, expected %h (mask %h)", name, data, expected, mask));
    end
  endtask

  function automatic logic [31:0] saturated(int count);
    return (count > 16'hFFFF) ? 32'hFFFF : 32'(count);
  endfunction

  task automatic check_counters();
    for (int s = 0; s < SLICES; s++) begin
      expect_register(REG_ACCEPT_COUNT + 12'(4 * s), saturated(model.accept_count[s]), '1, $sformatf("ACCEPT_COUNT[%0d]", s));
      expect_register(REG_RETRY_COUNT + 12'(4 * s), saturated(model.retry_count[s]), '1, $sformatf("RETRY_COUNT[%0d]", s));
    end
    expect_register(REG_REJECT_COUNT, saturated(model.reject_count), '1, "REJECT_COUNT");
    expect_register(REG_DEALLOC_ERROR_COUNT, saturated(model.dealloc_errors), '1, "DEALLOC_ERROR_COUNT");
    expect_register(REG_PARITY_ERROR_COUNT, saturated(model.parity_drops), '1, "PARITY_ERROR_COUNT");
  endtask

  // END OF A RUN
  task automatic finish_test();
    stop_traffic();
    wait_idle(6000);
    expect_register(REG_STATUS, 32'd0, 32'hFF, "STATUS slice busy bits");
    check_counters();
    model.final_check();
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE grants_before_retry %0d", model.early_grants);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  // TAP ACCESS
  task automatic tap_instruction(logic [3:0] instruction);
    logic [3:0] captured;
    jtag.shift_ir(instruction, captured);
    if (captured[1:0] !== 2'b01) fail($sformatf("Capture-IR loaded %b, IEEE 1149.1 requires 01 in the low bits", captured));
  endtask

  task automatic tap_data(logic [63:0] data, int length, output logic [63:0] captured);
    jtag.shift_dr(data, length, captured);
  endtask

  task automatic bist_status(output logic running, output logic done, output logic [31:0] fails);
    logic [63:0] captured;
    tap_data(64'd0, 34, captured);
    running = captured[0];
    done = captured[1];
    fails = captured[33:2];
  endtask

  // TESTS
  task automatic open_window(int length);
    window_start = cycle;
    window_end = cycle + length;
    window_accepts = 0;
    window_retries = 0;
    for (int s = 0; s < SLICES; s++) begin
      window_decisions[s] = 0;
      window_memory_slice[s] = 0;
    end
    window_memory[0] = 0;
    window_memory[1] = 0;
  endtask

  function automatic int per_kcycle(int count);
    return int'(longint'(count) * 1000 / (window_end - window_start));
  endfunction

  task automatic push_dealloc(int port, logic [DEALLOC_BITS-1:0] data, longint due);
    bht_pending_dealloc item;
    item = new();
    item.data = data;
    item.slice = int'(data[DEALLOC_SLICE_LSB +: 3]);
    item.address = '0;
    item.due_cycle = due;
    dealloc_queue[port].push_back(item);
  endtask

  function automatic int total_accepts();
    int total;
    total = 0;
    for (int s = 0; s < SLICES; s++) total += model.accept_count[s];
    return total;
  endfunction

  // WORKLOAD
  task automatic test_workload();
    int rate;
    int retries;
    watchdog_cycles = 8000;
    start_cluster();
    traffic_mode[0] = TRAFFIC_SPREAD;
    traffic_mode[1] = TRAFFIC_SPREAD;
    wait_cycles(400);
    open_window(3000);
    wait_cycles(3000);
    rate = per_kcycle(window_accepts);
    $display("FIGURE requests_per_kcycle %0d", rate);
    $display("FIGURE north_memory_requests_per_kcycle %0d", per_kcycle(window_memory[0]));
    $display("FIGURE south_memory_requests_per_kcycle %0d", per_kcycle(window_memory[1]));
    if (rate < 1950) fail($sformatf("%0d accepted requests per 1000 cycles, the specification's bound is 1950", rate));
    retries = 0;
    for (int s = 0; s < SLICES; s++) retries += model.retry_count[s];
    $display("FIGURE workload_retries %0d", retries);
    // The specification promises no retry only from 28 entries up; a 24-entry tracker fills now and then.
    if (TRACKER_ENTRIES >= 28 && retries != 0) fail($sformatf("%0d retries in the workload, none expected:%s", retries, model.causes_seen()));
    finish_test();
  endtask

  // HOTSPOT
  task automatic test_hotspot();
    int rate;
    int hot_slice;
    watchdog_cycles = 12000;
    hot_slice = 5;
    start_cluster();
    for (int p = 0; p < 2; p++) begin
      traffic_mode[p] = TRAFFIC_SLICE;
      traffic_slice[p] = hot_slice;
    end
    wait_cycles(300);
    open_window(1000);
    expect_register(REG_STATUS, 32'(1 << hot_slice), 32'hFF, "STATUS slice busy bits with one hot slice");
    wait_cycles(1000 - int'(cycle - window_start));
    rate = per_kcycle(window_decisions[hot_slice]);
    $display("FIGURE slice_requests_per_kcycle %0d", rate);
    if (rate < 990) fail($sformatf("slice %0d decided %0d requests per 1000 cycles, the specification's bound is 990", hot_slice, rate));
    if (window_retries == 0) fail($sformatf("the tracker of slice %0d never filled", hot_slice));

    // every slice in turn backs up all 16 slots of both request buffers
    for (int s = 1; s <= SLICES; s++) begin
      bit drained[2];
      traffic_slice[0] = (hot_slice + s) % SLICES;
      traffic_slice[1] = traffic_slice[0];
      drained = '{1'b0, 1'b0};
      repeat (120) begin
        @(posedge clk);
        for (int p = 0; p < 2; p++) if (credits_held[p] == 0) drained[p] = 1'b1;
      end
      if (!drained[0] || !drained[1]) begin
        fail($sformatf("both ports sending to slice %0d never used every request credit", traffic_slice[0]));
      end
    end
    finish_test();
  endtask

  // TWO SLICES OF ONE COLUMN, THEN OF ONE ROW
  task automatic test_pairs();
    int rate0;
    int rate1;
    int row_rate;
    int row_accepts;
    watchdog_cycles = 9000;
    start_cluster();
    dealloc_delay = 8;
    traffic_mode[0] = TRAFFIC_SLICE;
    traffic_mode[1] = TRAFFIC_SLICE;
    traffic_slice[0] = 0;
    traffic_slice[1] = 1;
    wait_cycles(100);
    open_window(600);
    wait_cycles(600);
    rate0 = per_kcycle(window_decisions[0]);
    rate1 = per_kcycle(window_decisions[1]);
    $display("FIGURE column_slice0_requests_per_kcycle %0d", rate0);
    $display("FIGURE column_slice1_requests_per_kcycle %0d", rate1);
    if (rate0 < 990 || rate1 < 990) begin
      fail($sformatf("slices 0 and 1, one port each, decided %0d and %0d requests per 1000 cycles, bound 990", rate0, rate1));
    end
    stop_traffic();
    wait_idle(3000);

    // accepted traffic of the north row is bounded by mem_req0
    traffic_mode[0] = TRAFFIC_SLICE;
    traffic_mode[1] = TRAFFIC_SLICE;
    traffic_slice[0] = 0;
    traffic_slice[1] = 2;
    send_percent[0] = 60;
    send_percent[1] = 60;
    wait_cycles(200);
    open_window(600);
    row_accepts = model.accept_count[0] + model.accept_count[2];
    wait_cycles(600);
    row_accepts = model.accept_count[0] + model.accept_count[2] - row_accepts;
    row_rate = per_kcycle(window_memory[0]);
    $display("FIGURE row_memory_requests_per_kcycle %0d", row_rate);
    if (row_rate < 990) fail($sformatf("mem_req0 carried %0d requests per 1000 cycles with two busy slices of its row", row_rate));
    if (row_accepts > 600 + 2 * TRACKER_ENTRIES) begin
      fail($sformatf("the north row accepted %0d requests in 600 cycles, beyond one per cycle and two trackers", row_accepts));
    end
    if (window_memory_slice[0] * 100 < window_memory[0] * 45 || window_memory_slice[2] * 100 < window_memory[0] * 45) begin
      fail($sformatf("slices 0 and 2 got %0d and %0d of %0d memory requests, not round-robin",
                     window_memory_slice[0], window_memory_slice[2], window_memory[0]));
    end
    send_percent[0] = 100;
    send_percent[1] = 100;
    finish_test();
  endtask

  // LOCK HANDOFF
  task automatic test_handoff();
    bht_request holder;
    bht_request late;
    bht_request waiting[$];
    bht_request request;
    logic [ADDR_BITS-1:0] line;
    longint accepted_at[$];
    int classes[6];
    int accepted;
    watchdog_cycles = 9000;
    classes = '{1, 2, 3, 0, 1, 2};
    start_cluster();
    line = fresh_line(3, -1);
    holder = make_request_of(0, line, 0);
    send_request(holder, cycle);
    wait_accepted(holder);
    for (int k = 0; k < 6; k++) begin
      request = make_request_of(k % 2, line, classes[k]);
      send_request(request, cycle + 4 * k);
      waiting.push_back(request);
    end

    // a newcomer after three handoffs queues behind the logged requesters
    accepted = 0;
    while (accepted < 3) begin
      @(posedge clk);
      accepted = 0;
      foreach (waiting[k]) if (waiting[k].accepted) accepted++;
    end
    late = make_request_of(0, line, 1);
    send_request(late, cycle);
    waiting.push_back(late);
    foreach (waiting[k]) wait_accepted(waiting[k]);

    foreach (waiting[k]) begin
      if (waiting[k].retries == 0) fail($sformatf("%s was not logged", waiting[k].describe()));
      accepted_at.push_back(waiting[k].accepted_cycle);
      foreach (waiting[j]) begin
        if (waiting[j].req_class == waiting[k].req_class && waiting[j].logged_cycle < waiting[k].logged_cycle &&
            waiting[j].accepted_cycle > waiting[k].accepted_cycle) begin
          fail($sformatf("class order broken: %s accepted before %s", waiting[k].describe(), waiting[j].describe()));
        end
      end
    end
    accepted_at.sort();
    foreach (accepted_at[k]) begin
      if (accepted_at[k] > holder.accepted_cycle + (k + 1) * HANDOFF_CYCLES) begin
        fail($sformatf("handoff %0d of the line took until cycle %0d, bound %0d cycles per handoff after cycle %0d",
                       k + 1, accepted_at[k], HANDOFF_CYCLES, holder.accepted_cycle));
      end
    end
    $display("FIGURE handoff_cycles %0d", int'((accepted_at[accepted_at.size() - 1] - holder.accepted_cycle) / accepted_at.size()));
    finish_test();
  endtask

  // BACK-PRESSURE
  task automatic test_backpressure();
    watchdog_cycles = 9000;
    start_cluster();
    traffic_mode[0] = TRAFFIC_SPREAD;
    traffic_mode[1] = TRAFFIC_SPREAD;
    hot_line_percent = 10;
    wait_cycles(300);
    withhold_response_credits[0] = 1'b1;
    wait_cycles(150);
    withhold_response_credits[0] = 1'b0;
    wait_cycles(100);
    ready_forced_low[1] = 1'b1;
    wait_cycles(120);
    ready_forced_low[1] = 1'b0;
    ready_percent[0] = 50;
    ready_percent[1] = 50;
    wait_cycles(200);
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    withhold_response_credits[0] = 1'b1;
    withhold_response_credits[1] = 1'b1;
    ready_forced_low[0] = 1'b1;
    wait_cycles(100);
    withhold_response_credits[0] = 1'b0;
    withhold_response_credits[1] = 1'b0;
    ready_forced_low[0] = 1'b0;
    wait_cycles(200);
    finish_test();
  endtask

  // RETRY QUEUES IN TEST MODE
  // With test_mode at 1 and scan_en at 0 the SRAM bypass of the implementation plan
  // (section "The slice") returns the word last written to the SRAM. A queue that holds
  // its head word and exactly one word in the SRAM, written in test mode, is therefore
  // granted in order as in functional mode. Every queue of every slice does this twice,
  // the second time with the SRAM word's requester and txn bits inverted.
  task automatic queues_in_test_mode();
    bht_request holders[SLICES][CLASSES];
    bht_request heads[SLICES][CLASSES];
    bht_request spilled[SLICES][CLASSES];
    logic [REQUESTER_BITS-1:0] requesters[SLICES][CLASSES];
    logic [TXN_BITS-1:0] txns[SLICES][CLASSES];
    logic [ADDR_BITS-1:0] lines[SLICES][CLASSES];
    int port;
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int c = 0; c < CLASSES; c++) begin
          lines[s][c] = fresh_line(s, 4 * round + c);
          hold_line[lines[s][c]] = 1'b1;
          holders[s][c] = make_request_of(s % 2, lines[s][c], c);
          send_request(holders[s][c], cycle);
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        for (int c = 0; c < CLASSES; c++) wait_accepted(holders[s][c]);
      end

      // the head word first, then the word that goes to the SRAM
      for (int s = 0; s < SLICES; s++) begin
        for (int c = 0; c < CLASSES; c++) begin
          port = (s + c) % 2;
          heads[s][c] = make_request_of(port, lines[s][c], c);
          spilled[s][c] = make_request_of(port, lines[s][c], c);
          if (round == 0) begin
            requesters[s][c] = spilled[s][c].requester;
            txns[s][c] = spilled[s][c].txn;
          end else begin
            spilled[s][c].requester = ~requesters[s][c];
            spilled[s][c].txn = ~txns[s][c];
            spilled[s][c].key = key_of(spilled[s][c].requester, spilled[s][c].txn);
          end
          send_request(heads[s][c], cycle);
          send_request(spilled[s][c], cycle + 2);
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        for (int c = 0; c < CLASSES; c++) begin
          wait_answered(spilled[s][c]);
          if (heads[s][c].retries == 0 || spilled[s][c].retries == 0) begin
            fail($sformatf("%s and the word behind it were not both logged in test mode", heads[s][c].describe()));
          end
        end
      end

      for (int s = 0; s < SLICES; s++) begin
        for (int c = 0; c < CLASSES; c++) begin
          hold_line.delete(lines[s][c]);
          release_held(s, lines[s][c]);
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        for (int c = 0; c < CLASSES; c++) begin
          wait_accepted_within(spilled[s][c], 600, "through the SRAM bypass in test mode");
          if (heads[s][c].accepted_cycle > spilled[s][c].accepted_cycle) begin
            fail($sformatf("%s was accepted before the head word of its class in test mode", spilled[s][c].describe()));
          end
        end
      end
      wait_idle(2000);
    end
    expect_register(REG_PARITY_ERROR_COUNT, 32'd0, '1, "PARITY_ERROR_COUNT after the queues ran in test mode");
  endtask

  // RESETS, EACH ALONE IN MID-TRAFFIC
  task automatic test_resets();
    logic [63:0] captured;
    bht_request request;
    bht_request first_logged[$];
    int accepts_before;
    longint start;
    watchdog_cycles = 12000;
    start_cluster();
    traffic_mode[0] = TRAFFIC_SPREAD;
    traffic_mode[1] = TRAFFIC_SPREAD;
    hot_line_percent = 5;
    wait_cycles(200);
    write_register(REG_CTRL, 32'd5, 4'hF, 2'd0);
    expect_register(REG_CTRL, 32'd5, 32'h1F, "CTRL written under traffic");

    // H7 on every slice: with its tracker full, class s % 4 of slice s logs words that
    // walk through the filter buckets until the queue is full and rejects. The first word
    // of a bucket is retried for the full tracker and the later ones by the filter.
    stop_traffic();
    wait_idle(3000);
    fill_every_tracker();
    for (int k = 0; k < QUEUE_CAPACITY + 2; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        request = make_request_of(s % 2, fresh_line(s, k % FILTER_BUCKETS), s % 4);
        send_request(request, cycle);
        if (k < 2) first_logged.push_back(request);
      end
    end
    start = cycle;
    for (int s = 0; s < SLICES; s++) begin
      while (model.slices[s].queue_size(s % 4) < QUEUE_CAPACITY || model.slices[s].rejects < 2) begin
        @(posedge clk);
        if (cycle - start > 2500) begin
          fail($sformatf("class %0d of slice %0d holds %0d words and rejected %0d requests",
                         s % 4, s, model.slices[s].queue_size(s % 4), model.slices[s].rejects));
          break;
        end
      end
    end

    // the first two words of each full queue are granted in order. An SRAM read in a
    // cycle that takes no word changes no port, so only the granted words are checked.
    for (int s = 0; s < SLICES; s++) hold_slice[s] = 1'b0;
    release_all_held();
    foreach (first_logged[k]) wait_accepted_within(first_logged[k], 800, "from the head of a full queue");
    hold_slice[3] = 1'b1;
    traffic_mode[0] = TRAFFIC_SLICE;
    traffic_slice[0] = 3;
    traffic_classes[0] = 4'b0001;
    traffic_mode[1] = TRAFFIC_SPREAD;
    wait_cycles(100);

    // rst_n alone, with AXI4-Lite reads and a deallocation while it is asserted, and
    // the TAP left holding BYPASS
    jtag.reset_by_tms();
    tap_instruction(IR_BYPASS);
    dealloc_in_reset = 1'b1;
    fork
      core_reset(10);
      begin
        wait_cycles(4);
        expect_register(REG_CTRL, 32'd5, 32'h1F, "CTRL during rst_n");
        expect_register(REG_ID, 32'h42485401, '1, "ID during rst_n");
      end
    join
    hold_slice[3] = 1'b0;
    traffic_mode[0] = TRAFFIC_SPREAD;
    traffic_classes[0] = 4'b1111;
    expect_register(REG_REJECT_COUNT, 32'd0, '1, "REJECT_COUNT after rst_n");
    expect_register(REG_DEALLOC_ERROR_COUNT, 32'd0, '1, "DEALLOC_ERROR_COUNT after a deallocation during rst_n");
    tap_data(64'h0000_0000_0000_5A3C, 16, captured);
    if (captured[15:0] !== 16'hB478) fail($sformatf("the TAP lost BYPASS through rst_n: shifted %h out", captured[15:0]));
    expect_register(REG_STATUS, 32'd0, 32'h700, "STATUS BIST bits after rst_n");
    expect_register(REG_CTRL, 32'd5, 32'h1F, "CTRL after rst_n");
    wait_cycles(200);

    // axi_rst_n alone, with a read as soon as it is released
    accepts_before = total_accepts();
    axi_reset(10);
    expect_register(REG_CTRL, 32'h8, 32'h1F, "CTRL after axi_rst_n");
    if (total_accepts() - accepts_before < 20) fail("traffic did not go on through axi_rst_n");
    wait_cycles(100);

    // jtag_trst_n alone, with TCK parked in Shift-DR
    jtag.reset_by_tms();
    tap_instruction(IR_BYPASS);
    jtag.step(1'b1);
    jtag.step(1'b0);
    jtag.step(1'b0);
    accepts_before = total_accepts();
    jtag.pulse_trst(60.0);
    jtag.step(1'b0);
    tap_data(64'd0, 32, captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after jtag_trst_n reads %h", captured[31:0]));
    if (total_accepts() - accepts_before < 20) fail("traffic did not go on through jtag_trst_n");

    // rst_n in test mode acts without the synchronizer. The cluster is idle first because
    // test mode also bypasses the SRAM read data.
    stop_traffic();
    wait_idle(3000);
    test_mode = 1'b1;
    reset_release_cycles = 0;
    core_reset(10);
    while (credits_held[0] < MESH_BUFFER_SLOTS || credits_held[1] < MESH_BUFFER_SLOTS) @(posedge clk);
    queues_in_test_mode();
    test_mode = 1'b0;
    reset_release_cycles = 3;
    traffic_mode[0] = TRAFFIC_SPREAD;
    traffic_mode[1] = TRAFFIC_SPREAD;
    wait_cycles(200);
    finish_test();
  endtask

  // AXI4-LITE REGISTERS
  // Requests go out at gaps of 3 and 4 cycles, so the single-cycle events of each
  // counter fall on both phases of axi_clk.
  task automatic paced_events(int first_slice);
    bht_request request;
    bht_request holder;
    bht_request waiters[$];
    logic [ADDR_BITS-1:0] line;
    longint at;
    at = cycle + 4;
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 6; k++) begin
        request = make_request_of(0, fresh_line((first_slice + s) % SLICES, -1), k % 4);
        send_request(request, at);
        at += 3 + k % 2;
      end
    end

    // retries on one held line, logged and granted until it is released
    line = fresh_line(first_slice, -1);
    hold_line[line] = 1'b1;
    holder = make_request_of(1, line, 0);
    send_request(holder, cycle);
    wait_accepted(holder);
    at = cycle + 2;
    for (int k = 0; k < 5; k++) begin
      request = make_request_of(1, line, k % 4);
      send_request(request, at);
      waiters.push_back(request);
      at += 3 + k % 2;
    end

    // rejects and dropped deallocations
    for (int k = 0; k < 6; k++) begin
      request = make_request_of(1, fresh_line(k, -1), 0);
      request.bad_parity = 1'b1;
      send_request(request, at);
      at += 3 + k % 2;
    end
    at = cycle + 2;
    for (int k = 0; k < 6; k++) begin
      push_dealloc(k % 2, make_deallocation(12'(k), 3'(k), 1'b1), at);
      at += 3 + k % 2;
    end
    push_dealloc(0, make_deallocation(12'(TRACKER_ENTRIES - 1), 3'd7, 1'b0), at);
    wait_cycles(120);
    hold_line.delete(line);
    release_held(first_slice, line);
    foreach (waiters[k]) wait_accepted(waiters[k]);
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [11:0] read_only[10];
    logic [11:0] unmapped[7];
    logic [11:0] misaligned[6];
    watchdog_cycles = 48000;
    read_only = '{REG_ID, REG_STATUS, REG_REJECT_COUNT, REG_DEALLOC_ERROR_COUNT, REG_PARITY_ERROR_COUNT, REG_BIST_FAIL,
                  REG_ACCEPT_COUNT, REG_ACCEPT_COUNT + 12'h1C, REG_RETRY_COUNT, REG_RETRY_COUNT + 12'h1C};
    unmapped = '{12'h024, 12'h028, 12'h03C, 12'h080, 12'h0FC, 12'h400, 12'hFFC};
    misaligned = '{REG_ID + 12'h1, REG_CTRL + 12'h2, REG_CLEAR + 12'h3, REG_SCRATCH + 12'h1,
                   REG_ACCEPT_COUNT + 12'h2, REG_RETRY_COUNT + 12'h1F};
    start_cluster();

    // reset values
    expect_register(REG_ID, 32'h42485401, '1, "ID");
    expect_register(REG_CTRL, 32'h8, 32'h1F, "CTRL");
    expect_register(REG_STATUS, 32'd0, '1, "STATUS");
    expect_register(REG_BIST_FAIL, 32'd0, '1, "BIST_FAIL");
    expect_register(REG_SCRATCH, 32'd0, '1, "SCRATCH");
    check_counters();

    // read-only and unmapped addresses
    foreach (read_only[k]) write_register(read_only[k], 32'hFFFFFFFF, 4'hF, 2'd2);
    expect_register(REG_ID, 32'h42485401, '1, "ID after a write");
    check_counters();
    foreach (unmapped[k]) begin
      read_register(unmapped[k], data, 2'd2);
      if (data !== 32'd0) fail($sformatf("unmapped address %h reads %h", unmapped[k], data));
      write_register(unmapped[k], 32'hFFFFFFFF, 4'hF, 2'd2);
    end
    read_register(REG_CLEAR, data, 2'd0);
    if (data !== 32'd0) fail($sformatf("CLEAR reads %h", data));

    // an address with its low two bits set is not in the map
    foreach (misaligned[k]) begin
      read_register(misaligned[k], data, 2'd2);
      if (data !== 32'd0) fail($sformatf("misaligned address %h reads %h", misaligned[k], data));
    end
    write_register(REG_CTRL + 12'h1, 32'h1F1F1F1F, 4'hF, 2'd2);
    write_register(REG_SCRATCH + 12'h2, 32'hFFFFFFFF, 4'hF, 2'd2);
    expect_register(REG_CTRL, 32'h8, 32'h1F, "CTRL after a misaligned write");
    expect_register(REG_SCRATCH, 32'd0, '1, "SCRATCH after a misaligned write");

    // byte strobes
    write_register(REG_CTRL, 32'h1F, 4'hF, 2'd0);
    expect_register(REG_CTRL, 32'h1F, 32'h1F, "CTRL after a full write");
    write_register(REG_CTRL, 32'h03, 4'h0, 2'd0);
    expect_register(REG_CTRL, 32'h1F, 32'h1F, "CTRL after a write without strobes");
    write_register(REG_CTRL, 32'h0, 4'hE, 2'd0);
    expect_register(REG_CTRL, 32'h1F, 32'h1F, "CTRL after a write to its upper bytes");
    write_register(REG_CTRL, 32'h0A, 4'h1, 2'd0);
    expect_register(REG_CTRL, 32'h0A, 32'h1F, "CTRL after a write to byte 0");
    write_register(REG_CTRL, 32'h8, 4'hF, 2'd0);
    write_register(REG_SCRATCH, 32'hFFFFFFFF, 4'hF, 2'd0);
    expect_register(REG_SCRATCH, 32'hFFFFFFFF, '1, "SCRATCH after a full write");
    write_register(REG_SCRATCH, 32'h12345678, 4'h5, 2'd0);
    expect_register(REG_SCRATCH, 32'hFF34FF78, '1, "SCRATCH after a write to bytes 0 and 2");
    write_register(REG_SCRATCH, 32'h00000000, 4'hA, 2'd0);
    expect_register(REG_SCRATCH, 32'h00340078, '1, "SCRATCH after a write to bytes 1 and 3");
    write_register(REG_SCRATCH, 32'hA5C3_5A3C, 4'hF, 2'd0);
    expect_register(REG_SCRATCH, 32'hA5C3_5A3C, '1, "SCRATCH after a second full write");

    // exact counts of single-cycle events
    paced_events(0);
    wait_idle(3000);
    check_counters();

    // CLEAR takes effect only with byte 0 and bit 0 set, at its own address
    write_register(REG_CLEAR, 32'h1, 4'hE, 2'd0);
    check_counters();
    write_register(REG_CLEAR + 12'h1, 32'h1, 4'hF, 2'd2);
    check_counters();
    write_register(REG_CLEAR, 32'h0, 4'hF, 2'd0);
    check_counters();
    write_register(REG_CLEAR, 32'h1, 4'h1, 2'd0);
    model.clear_counters();
    check_counters();
    paced_events(3);
    wait_idle(3000);
    check_counters();

    // DEALLOC_ERROR_COUNT saturates under two bad-parity deallocations a cycle
    flood_cycles = 33000;
    while (flood_cycles > 0) @(posedge clk);
    wait_cycles(8);
    if (model.dealloc_errors <= 65535) fail($sformatf("only %0d deallocations were dropped", model.dealloc_errors));
    check_counters();
    write_register(REG_CLEAR, 32'h1, 4'h1, 2'd0);
    model.clear_counters();
    check_counters();
    finish_test();
  endtask

  // TAP AND BIST
  // The jtag run is given +sram_retention_fault, so every SRAM fails only in the last read
  // of the run and all 32 fail flags must be set once done reads 1. The bist_traffic run
  // has sound SRAMs and must end with clear flags.
  task automatic wait_bist_done(longint started, int limit_polls, output logic [31:0] fails);
    logic running;
    logic done;
    done = 1'b0;
    for (int k = 0; k < limit_polls && !done; k++) begin
      bist_status(running, done, fails);
      if (done && running) fail("BIST_STATUS shows running and done together");
    end
    if (!done) fail("BIST did not finish");
    else if (cycle - started < 10 * QUEUE_DEPTH) begin
      fail($sformatf("BIST was done after %0d cycles, March C- takes at least %0d", cycle - started, 10 * QUEUE_DEPTH));
    end
  endtask

  // The run bit is lowered again at once, so a later core reset leaves no rise behind.
  task automatic run_bist_to_done(logic [31:0] expected_fails);
    logic [63:0] captured;
    logic [31:0] fails;
    longint started;
    tap_instruction(IR_BIST_CTRL);
    tap_data(64'd1, 1, captured);
    started = cycle;
    tap_data(64'd0, 1, captured);
    tap_instruction(IR_BIST_STATUS);
    wait_bist_done(started, 12, fails);
    if (fails !== expected_fails) fail($sformatf("BIST fail flags %h after a new run, expected %h", fails, expected_fails));
  endtask

  // Done read as 0 is correct, and done read as 1 must come with the flags of the run that set it.
  task automatic judge_status_capture(logic [63:0] captured, logic [31:0] expected_fails, string when);
    logic done;
    logic [31:0] fails;
    done = captured[1];
    fails = captured[33:2];
    if (done !== 1'b0 && (done !== 1'b1 || fails !== expected_fails)) begin
      fail($sformatf("BIST_STATUS captured %s reads done %b with fail flags %h, expected done 0 or flags %h",
                     when, done, fails, expected_fails));
    end
  endtask

  task automatic test_jtag();
    logic [63:0] captured;
    logic [3:0] ir_captured;
    logic [63:0] pattern;
    logic [31:0] fails;
    logic running;
    logic done;
    logic [31:0] status;
    logic [31:0] expected_fails;
    logic [31:0] expected_status;
    longint started;
    watchdog_cycles = 30000;
    expected_fails = $test$plusargs("sram_retention_fault") ? '1 : '0;
    expected_status = (expected_fails != '0) ? 32'h600 : 32'h200;
    start_cluster();

    // TRST with TCK parked in Shift-DR, then IDCODE from the first edge
    jtag.reset_by_tms();
    tap_instruction(IR_BYPASS);
    jtag.step(1'b1);
    jtag.step(1'b0);
    jtag.step(1'b0);
    jtag.step(1'b0);
    jtag.pulse_trst(60.0);
    jtag.step(1'b0);
    tap_data(64'd0, 32, captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after TRST reads %h", captured[31:0]));

    // TRST again, then Shift-IR from the first edge
    jtag.step(1'b1);
    jtag.step(1'b0);
    jtag.step(1'b0);
    jtag.pulse_trst(60.0);
    jtag.step(1'b0);
    tap_instruction(IR_BYPASS);

    // BYPASS, an unused code, and IDCODE selected again
    pattern = 64'h0000_0000_0000_B3A5;
    tap_data(pattern, 16, captured);
    if (captured[15:0] !== {pattern[14:0], 1'b0}) fail($sformatf("BYPASS shifted %h out for %h", captured[15:0], pattern[15:0]));
    tap_instruction(4'h5);
    tap_data(pattern, 16, captured);
    if (captured[15:0] !== {pattern[14:0], 1'b0}) fail($sformatf("code 5 shifted %h out for %h, expected BYPASS", captured[15:0], pattern[15:0]));
    tap_instruction(IR_IDCODE);
    tap_data(64'd0, 32, captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE reads %h", captured[31:0]));

    // scans that rest in Pause-IR and Pause-DR, and scans that pass Capture without a shift
    jtag.shift_ir_paused(4'h0, 0, 0, ir_captured);
    jtag.shift_ir_paused(IR_IDCODE, 4, 2, ir_captured);
    if (ir_captured[1:0] !== 2'b01) fail($sformatf("Capture-IR loaded %b before a pause", ir_captured));
    jtag.shift_dr_paused(64'd0, 32, 13, captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE read with a pause after 13 bits reads %h", captured[31:0]));
    jtag.shift_dr_paused(64'd0, 0, 0, captured);
    jtag.shift_dr_paused(64'd0, 32, 32, captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE read with a pause after its last bit reads %h", captured[31:0]));

    // BIST through the TAP, with jtag_trst_n and axi_rst_n during the run
    tap_instruction(IR_BIST_CTRL);
    tap_data(64'd1, 1, captured);
    started = cycle;
    jtag.pulse_trst(60.0);
    jtag.step(1'b0);
    axi_reset(8);
    read_register(REG_STATUS, status, 2'd0);
    if (status[8] !== 1'b1) fail($sformatf("STATUS %h: BIST not running after TRST and axi_rst_n", status));
    tap_instruction(IR_BIST_STATUS);
    wait_bist_done(started, 12, fails);
    if (fails !== expected_fails) fail($sformatf("BIST fail flags %h, expected %h", fails, expected_fails));
    expect_register(REG_STATUS, expected_status, 32'h700, "STATUS after BIST");
    expect_register(REG_BIST_FAIL, expected_fails, '1, "BIST_FAIL");
    bist_status(running, done, fails);
    if (!done || running) fail("BIST_STATUS done did not stay set");
    if (fails !== expected_fails) fail($sformatf("BIST fail flags %h on a second read, expected %h", fails, expected_fails));
    $display("FIGURE bist_cycles %0d", cycle - started);

    // BIST_CTRL updated with the value it captured keeps run at 0, so no run starts
    tap_instruction(IR_BIST_CTRL);
    jtag.shift_dr_paused(64'd0, 0, 0, captured);
    wait_cycles(20);
    expect_register(REG_STATUS, expected_status, 32'h700, "STATUS after BIST_CTRL was updated without a shift");

    // BIST_STATUS captured right after a core reset. The reset clears done and the flags at
    // one clk edge, and done reaches the TAP two TCK edges later. TCK first rests low in
    // Capture-DR while rst_n falls and runs again 6 cycles after the fall. Then, after a new
    // run each time, TCK runs freely and the capture comes in the first and then the second
    // TCK cycle after the reset acts.
    tap_instruction(IR_BIST_STATUS);
    bist_status(running, done, fails);
    if (running !== 1'b0 || done !== 1'b1 || fails !== expected_fails) begin
      fail($sformatf("BIST_STATUS before rst_n reads running %b, done %b, fail flags %h", running, done, fails));
    end
    jtag.enter_capture_dr();
    fork
      core_reset(10);
      begin
        @(negedge rst_n);
        repeat (6) @(negedge clk);
        jtag.shift_dr_from_capture(64'd0, 34, captured);
      end
    join
    judge_status_capture(captured, expected_fails, "with TCK stopped in Capture-DR through rst_n");
    for (int tck_cycles = 1; tck_cycles <= 2; tck_cycles++) begin
      run_bist_to_done(expected_fails);
      fork
        jtag.shift_dr(64'd0, 34, captured);
        begin
          // the scan captures on its third rising edge
          repeat (3 - tck_cycles) @(posedge jtag_tck);
          core_reset(10);
        end
      join
      judge_status_capture(captured, expected_fails, $sformatf("in TCK cycle %0d after the core reset acted", tck_cycles));
    end
    bist_status(running, done, fails);
    if (done !== 1'b0 || fails !== 32'd0) fail($sformatf("BIST_STATUS after rst_n reads done %b, fail flags %h", done, fails));
    finish_test();
  endtask

  // BIST REQUESTED UNDER TRAFFIC
  // Whether BIST_STATUS.running covers the wait for idle is not stated, so waiting is
  // judged at the ports: responses and request credits keep flowing and done stays 0.
  task automatic test_bist_traffic();
    logic [63:0] captured;
    logic [31:0] status;
    logic [31:0] fails;
    logic running;
    logic done;
    bht_request buffered[$];
    bht_request request;
    longint last_not_done;
    longint poll_start;
    int poll_credits;
    int credits_not_done;
    longint started;
    int responses_before;
    int credits_before;
    int credits_at_idle[2];
    int logged;
    watchdog_cycles = 16000;
    start_cluster();
    jtag.step(1'b0);
    traffic_mode[0] = TRAFFIC_SLICE;
    traffic_mode[1] = TRAFFIC_SLICE;
    traffic_slice[0] = 2;
    traffic_slice[1] = 5;
    hot_line_percent = 20;
    wait_cycles(300);
    tap_instruction(IR_BIST_CTRL);
    tap_data(64'd1, 1, captured);
    started = cycle;
    logged = model.slices[2].logged_words() + model.slices[5].logged_words();
    if (logged == 0) fail("no requester was logged when BIST was requested");

    // the run waits while traffic goes on
    responses_before = responses_received[0] + responses_received[1];
    credits_before = credits_returned[0] + credits_returned[1];
    tap_instruction(IR_BIST_STATUS);
    bist_status(running, done, fails);
    read_register(REG_STATUS, status, 2'd0);
    if (done || status[9]) fail("BIST finished under traffic");
    if (responses_received[0] + responses_received[1] - responses_before < 400 ||
        credits_returned[0] + credits_returned[1] - credits_before < 400) begin
      fail($sformatf("traffic slowed while BIST waited: %0d responses and %0d credits in %0d cycles",
                     responses_received[0] + responses_received[1] - responses_before,
                     credits_returned[0] + credits_returned[1] - credits_before, cycle - started));
    end

    // stop new requests; logged requesters still resend on their grants
    stop_traffic();
    wait_idle(4000);
    foreach (model.active[key]) begin
      if (!model.active[key].accepted && !model.active[key].rejected) fail($sformatf("%s lost by BIST", model.active[key].describe()));
    end

    // requests sent with credits already held wait for the end of the run
    credits_at_idle[0] = credits_returned[0];
    credits_at_idle[1] = credits_returned[1];
    credits_not_done = credits_at_idle[0] + credits_at_idle[1];
    for (int k = 0; k < 8; k++) begin
      request = make_request_of(k % 2, fresh_line(k, -1), k % 4);
      send_request(request, cycle + k);
      buffered.push_back(request);
    end
    status = '0;
    last_not_done = cycle;
    while (status[9] !== 1'b1) begin
      poll_start = cycle;
      poll_credits = credits_returned[0] + credits_returned[1];
      read_register(REG_STATUS, status, 2'd0);
      if (status[9] !== 1'b1) begin
        last_not_done = poll_start;
        credits_not_done = poll_credits;
      end
      if (cycle - started > 9000) begin
        fail("BIST did not finish once the traffic stopped");
        break;
      end
    end
    if (credits_not_done != credits_at_idle[0] + credits_at_idle[1]) begin
      fail($sformatf("%0d request credits were returned between cycle %0d, when the cluster was idle, and cycle %0d, while BIST ran",
                     credits_not_done - credits_at_idle[0] - credits_at_idle[1], buffered[0].first_sent - 1, last_not_done));
    end
    if (status[10] !== 1'b0) fail($sformatf("STATUS %h shows a BIST fail flag", status));
    foreach (buffered[k]) begin
      wait_accepted(buffered[k]);
      if (buffered[k].accepted_cycle < last_not_done) begin
        fail($sformatf("%s was decided during BIST", buffered[k].describe()));
      end
    end
    bist_status(running, done, fails);
    if (!done || fails !== 32'd0) fail($sformatf("BIST_STATUS done %b, fail flags %h", done, fails));

    // rst_n abandons a run; the run bit is lowered first so no rise is left behind
    tap_instruction(IR_BIST_CTRL);
    tap_data(64'd0, 1, captured);
    tap_data(64'd1, 1, captured);
    tap_data(64'd0, 1, captured);
    read_register(REG_STATUS, status, 2'd0);
    if (status[9] !== 1'b0) fail($sformatf("STATUS %h: done still set after a new run started", status));
    core_reset(10);
    wait_cycles(10);
    expect_register(REG_STATUS, 32'd0, 32'h700, "STATUS after rst_n during BIST");
    traffic_mode[0] = TRAFFIC_SPREAD;
    traffic_mode[1] = TRAFFIC_SPREAD;
    wait_cycles(1000);
    expect_register(REG_STATUS, 32'd0, 32'h700, "STATUS 1000 cycles after rst_n during BIST");
    finish_test();
  endtask

  // HAZARDS AND CONTENDED LINES
  task automatic check_latency();
    bht_request request;
    int worst;
    worst = 0;
    for (int k = 0; k < 16; k++) begin
      request = make_request_of(k % 2, fresh_line(k % SLICES, -1), k % 4);
      send_request(request, cycle);
      wait_answered(request);
      if (request.accepted_cycle - request.first_sent > LATENCY_BOUND) begin
        fail($sformatf("%s answered %0d cycles after it was sent, bound %0d",
                       request.describe(), request.accepted_cycle - request.first_sent, LATENCY_BOUND));
      end
      if (request.accepted_cycle - request.first_sent > worst) worst = int'(request.accepted_cycle - request.first_sent);
      wait_cycles(12);
    end
    $display("FIGURE latency_cycles %0d", worst);
  endtask

  // One live line with a logged requester does not hold back unrelated lines
  task automatic unrelated_lines_pass();
    bht_request holder;
    bht_request second;
    bht_request others[$];
    bht_request request;
    logic [ADDR_BITS-1:0] line;
    int line_bucket;
    line = fresh_line(1, -1);
    line_bucket = int'(bucket_of(line));
    hold_line[line] = 1'b1;
    holder = make_request_of(0, line, 0);
    send_request(holder, cycle);
    wait_accepted(holder);
    second = make_request_of(1, line, 1);
    send_request(second, cycle);
    wait_answered(second);
    if (second.last_cause != 2) fail($sformatf("second request to a live line got %s", cause_name(second.last_cause)));
    for (int k = 0; k < 25; k++) begin
      request = make_request_of(k % 2, fresh_line(k % SLICES, (line_bucket + 1 + k) % FILTER_BUCKETS), k % 4);
      send_request(request, cycle + 8 * k);
      others.push_back(request);
    end
    foreach (others[k]) begin
      wait_answered(others[k]);
      if (others[k].last_cause != 0) fail($sformatf("unrelated %s got %s", others[k].describe(), cause_name(others[k].last_cause)));
    end
    hold_line.delete(line);
    release_held(1, line);
    wait_accepted(second);
  endtask

  // A new request between a grant and its resend is held back by the filter. The
  // waiter resends 45 cycles after each grant, and the newcomer is put on the pins 3 cycles
  // before the resend that follows the release of the line, so it reaches the slice
  // between that grant and its resend.
  task automatic filter_holds_newcomer();
    bht_request holder;
    bht_request waiter;
    bht_request newcomer;
    logic [ADDR_BITS-1:0] line;
    longint resend_at;
    line = fresh_line(2, -1);
    hold_line[line] = 1'b1;
    holder = make_request_of(0, line, 0);
    send_request(holder, cycle);
    wait_accepted(holder);
    waiter = make_request_of(1, line, 2);
    waiter.resend_delay = 45;
    send_request(waiter, cycle);
    wait_answered(waiter);
    if (waiter.last_cause != 2) fail($sformatf("request to a live line got %s", cause_name(waiter.last_cause)));
    while (waiter.grants == 0) @(posedge clk);
    hold_line.delete(line);
    release_held(2, line);
    resend_at = waiter.grant_cycle + 1 + waiter.resend_delay;
    newcomer = make_request_of(0, line, 3);
    send_request(newcomer, resend_at - 3);
    wait_answered(newcomer);
    if (newcomer.last_cause != 4) begin
      fail($sformatf("new request while a granted resend is in flight got %s, expected retry/filter", cause_name(newcomer.last_cause)));
    end
    wait_accepted(waiter);
    wait_accepted(newcomer);
    if (newcomer.accepted_cycle < waiter.accepted_cycle) fail("the newcomer took the line before the logged requester");
  endtask

  // Two killed resends of one class keep their order
  task automatic killed_resends_keep_order();
    bht_request holder_x;
    bht_request holder_y;
    bht_request first;
    bht_request second;
    logic [ADDR_BITS-1:0] line_x;
    logic [ADDR_BITS-1:0] line_y;
    line_x = fresh_line(4, -1);
    line_y = fresh_line(4, -1);
    hold_line[line_x] = 1'b1;
    hold_line[line_y] = 1'b1;
    holder_x = make_request_of(0, line_x, 0);
    holder_y = make_request_of(1, line_y, 0);
    send_request(holder_x, cycle);
    send_request(holder_y, cycle);
    wait_accepted(holder_x);
    wait_accepted(holder_y);
    first = make_request_of(0, line_x, 1);
    send_request(first, cycle);
    wait_answered(first);
    second = make_request_of(1, line_y, 1);
    send_request(second, cycle);
    wait_answered(second);
    hold_line.delete(line_y);
    release_held(4, line_y);
    wait_cycles(150);
    if (second.accepted) fail("a later word of class 1 was accepted while the head's resend kept being killed");
    if (first.kills < 2) fail($sformatf("the head's resend was killed %0d times while its line stayed live", first.kills));
    hold_line.delete(line_x);
    release_held(4, line_x);
    wait_accepted(first);
    wait_accepted(second);
    if (second.accepted_cycle < first.accepted_cycle) fail("killed resends of class 1 were accepted out of order");
  endtask

  // H1: a request and the deallocation of its line close together, either order allowed
  task automatic sweep_dealloc_against_request();
    bht_request holder;
    bht_request request;
    bht_pending_dealloc item;
    logic [ADDR_BITS-1:0] line;
    int retried;
    retried = 0;
    for (int offset = -6; offset <= 6; offset++) begin
      line = fresh_line(7, -1);
      hold_line[line] = 1'b1;
      holder = make_request_of(0, line, 0);
      send_request(holder, cycle);
      wait_accepted(holder);
      while (find_held(line) == null) @(posedge clk);
      item = take_held(7, line);
      hold_line.delete(line);
      item.due_cycle = cycle + 10;
      dealloc_queue[1].push_back(item);
      request = make_request_of(1, line, 2);
      send_request(request, cycle + 10 + offset);
      wait_accepted(request);
      if (request.retries > 0) retried++;
    end
    $display("FIGURE same_cycle_sweep_retried %0d", retried);
  endtask

  // H2 and H3: both ports carry one line in one cycle
  task automatic same_line_both_ports();
    bht_request first;
    bht_request second;
    logic [ADDR_BITS-1:0] line;
    longint at;
    for (int k = 0; k < 4; k++) begin
      line = fresh_line(2 * k + 1, -1);
      first = make_request_of(0, line, k);
      second = make_request_of(1, line, (k + 1) % 4);
      at = cycle + 2;
      send_request(first, at);
      send_request(second, at);
      wait_accepted(first);
      wait_accepted(second);
      if ((first.retries == 0) == (second.retries == 0)) begin
        fail($sformatf("both ports on one line: retries %0d and %0d, expected exactly one retried", first.retries, second.retries));
      end
    end
  endtask

  task automatic resend_without_grant();
    bht_request request;
    request = make_request_of(0, fresh_line(0, -1), 1);
    request.resend_flag = 1'b1;
    send_request(request, cycle);
    wait_accepted(request);
    if (request.last_cause != 0) fail($sformatf("a resend without a grant got %s, expected accept/new", cause_name(request.last_cause)));
  endtask

  // A resend rejected for its parity is sent again under the grant that it still holds
  task automatic resend_with_bad_parity();
    bht_request holder;
    bht_request waiter;
    bht_pending_send pending;
    logic [ADDR_BITS-1:0] line;
    line = fresh_line(0, -1);
    hold_line[line] = 1'b1;
    holder = make_request_of(0, line, 0);
    send_request(holder, cycle);
    wait_accepted(holder);
    waiter = make_request_of(1, line, 3);
    send_request(waiter, cycle);
    wait_answered(waiter);
    waiter.bad_parity = 1'b1;
    hold_line.delete(line);
    release_held(0, line);
    wait_accepted(waiter);
    if (!waiter.rejected || waiter.last_cause != 7) begin
      fail($sformatf("a granted resend with bad parity got %s, expected reject/parity", cause_name(waiter.last_cause)));
    end
    waiter.bad_parity = 1'b0;
    waiter.rejected = 1'b0;
    pending = new();
    pending.request = waiter;
    pending.ready_cycle = cycle + 1;
    resend_queue[waiter.port].push_back(pending);
    wait_accepted(waiter);
    if (waiter.last_cause != 1) begin
      fail($sformatf("a resend sent again after a parity reject got %s, expected accept/resend", cause_name(waiter.last_cause)));
    end
  endtask

  // H8 and H9
  task automatic dealloc_errors();
    bht_request request;
    bht_request unsent[$];
    bht_pending_dealloc item;
    logic [ADDR_BITS-1:0] line;
    logic [DEALLOC_BITS-1:0] old_tag;

    push_dealloc(0, make_deallocation(12'h005, 3'd0, 1'b1), cycle + 1);
    push_dealloc(1, make_deallocation(12'(TRACKER_ENTRIES - 1), 3'd6, 1'b0), cycle + 3);

    // an old generation
    line = fresh_line(0, -1);
    hold_line[line] = 1'b1;
    request = make_request_of(0, line, 0);
    send_request(request, cycle);
    wait_accepted(request);
    while (find_held(line) == null) @(posedge clk);
    old_tag = find_held(line).data;
    hold_line.delete(line);
    release_held(0, line);
    wait_cycles(DEALLOC_SETTLE + 4);
    push_dealloc(0, old_tag, cycle + 1);
    request = make_request_of(0, fresh_line(0, -1), 0);
    send_request(request, cycle);
    wait_accepted(request);
    wait_cycles(50);
    push_dealloc(0, old_tag, cycle + 1);

    // one entry on both ports in one cycle
    line = fresh_line(5, -1);
    hold_line[line] = 1'b1;
    request = make_request_of(1, line, 2);
    send_request(request, cycle);
    wait_accepted(request);
    while (find_held(line) == null) @(posedge clk);
    item = take_held(5, line);
    hold_line.delete(line);
    push_dealloc(0, item.data, cycle + 2);
    push_dealloc(1, item.data, cycle + 2);

    // entries whose memory requests have not left slice 3 yet: the 20th accept takes
    // entry 19 of an empty tracker, so its tag is known without seeing it
    wait_idle(2000);
    ready_forced_low[1] = 1'b1;
    for (int k = 0; k < 20; k++) begin
      request = make_request_of(k % 2, fresh_line(3, -1), 0);
      send_request(request, cycle + k / 2);
      unsent.push_back(request);
    end
    foreach (unsent[k]) wait_accepted(unsent[k]);
    wait_cycles(10);
    push_dealloc(0, make_deallocation(12'd19, 3'd3, 1'b0), cycle + 1);
    push_dealloc(0, make_deallocation(12'(19 + (1 << $clog2(TRACKER_ENTRIES))), 3'd3, 1'b0), cycle + 2);
    wait_cycles(10);
    ready_forced_low[1] = 1'b0;
  endtask

  // H8 in reverse: a deallocation frees its own entry and no other. Every tracker is
  // emptied in order of entry index, lowest first and then highest first, once on each
  // deallocation port, so an entry freed early by its neighbour's deallocation shows as
  // an ignored deallocation, and one left live shows as a busy slice.
  task automatic dealloc_order_sweep();
    bht_pending_dealloc item;
    int index;
    int rank;
    wait_idle(2000);
    for (int round = 0; round < 4; round++) begin
      fill_every_tracker();
      while (held_deallocs.size() > 0) begin
        item = held_deallocs.pop_front();
        index = int'(item.data[TAG_BITS-1:0]) % (1 << $clog2(TRACKER_ENTRIES));
        rank = (round < 2) ? index : TRACKER_ENTRIES - 1 - index;
        item.due_cycle = cycle + 2 + 4 * rank + item.slice / 2;
        dealloc_queue[(item.slice + round) % 2].push_back(item);
      end
      for (int s = 0; s < SLICES; s++) hold_slice[s] = 1'b0;
      wait_idle(2000);
      expect_register(REG_STATUS, 32'd0, 32'hFF, $sformatf("STATUS slice busy bits after deallocation round %0d", round));
    end
  endtask

  // H8 on both ports at once: two ignored deallocations of one slice in each of 24
  // cycles in a row. The slice reports one a cycle, so the second of each pair waits
  // and the count is read only after the last has been reported.
  task automatic dealloc_error_burst();
    wait_idle(2000);
    for (int k = 0; k < DEALLOC_BURST_CYCLES; k++) begin
      push_dealloc(0, make_deallocation(12'(2 * k), 3'd1, 1'b0), cycle + 2 + k);
      push_dealloc(1, make_deallocation(12'(2 * k + 1), 3'd1, 1'b0), cycle + 2 + k);
    end
    wait_cycles(2 * DEALLOC_BURST_CYCLES + 30);
    expect_register(REG_DEALLOC_ERROR_COUNT, saturated(model.dealloc_errors), '1, "DEALLOC_ERROR_COUNT after a burst of ignored deallocations");
  endtask

  // Dropped retry words of four queues at once. Slice 0's tracker is held full, so no head
  // is granted while every class logs PARITY_BURST_WORDS words behind its head into an
  // SRAM that stores them corrupt. Once the tracker is freed, the four heads are granted
  // and accepted a few cycles apart, and each queue then drops a word every other cycle,
  // two a cycle over the slice for about 2 * PARITY_BURST_WORDS cycles. The slice
  // reports one a cycle, so the count is read only after the last has been reported.
  task automatic parity_drop_burst();
    bht_request fills[$];
    bht_request words[$];
    bht_request request;
    int bucket;

    // a full tracker in slice 0
    wait_idle(2000);
    hold_slice[0] = 1'b1;
    for (int k = 0; k < TRACKER_ENTRIES; k++) begin
      request = make_request_of(k % 2, fresh_line(0, -1), k % CLASSES);
      send_request(request, cycle);
      fills.push_back(request);
    end
    foreach (fills[k]) wait_accepted(fills[k]);
    while (held_deallocs.size() < TRACKER_ENTRIES) @(posedge clk);

    // Port p sends classes p and p + 2 only, so words[c] is the head of class c.
    fakeram7_fault_pkg::corrupt_writes = 1'b1;
    for (int k = 0; k < CLASSES * (PARITY_BURST_WORDS + 1); k++) begin
      request = make_request_of(k % 2, fresh_line(0, -1), k % CLASSES);
      send_request(request, cycle);
      words.push_back(request);
    end
    foreach (words[k]) wait_answered(words[k]);
    fakeram7_fault_pkg::corrupt_writes = 1'b0;

    // heads accepted, words behind them dropped
    release_all_held();
    hold_slice[0] = 1'b0;
    for (int c = 0; c < CLASSES; c++) begin
      wait_accepted_within(words[c], 400, "at the head of a queue of corrupt words");
      model.drop_corrupt_words(0, c);
    end
    if (model.parity_drops != CLASSES * PARITY_BURST_WORDS) begin
      fail($sformatf("%0d corrupt words were logged behind the heads, expected %0d", model.parity_drops, CLASSES * PARITY_BURST_WORDS));
    end
    wait_cycles(CLASSES * PARITY_BURST_WORDS + 30);
    expect_register(REG_PARITY_ERROR_COUNT, saturated(model.parity_drops), '1, "PARITY_ERROR_COUNT after corrupt words in four retry queues at once");

    // A dropped word's bucket holds new requests back until a core reset.
    bucket = int'(bucket_of(words[CLASSES].address));
    request = make_request_of(0, fresh_line(0, bucket), 1);
    send_request(request, cycle);
    wait_answered(request);
    if (request.last_cause != 4) begin
      fail($sformatf("%s to the bucket of a dropped word got %s, expected retry/filter", request.describe(), cause_name(request.last_cause)));
    end
    core_reset(10);
    request = make_request_of(0, fresh_line(0, bucket), 1);
    send_request(request, cycle);
    wait_answered(request);
    if (request.last_cause != 0) begin
      fail($sformatf("%s to the bucket of a dropped word after a core reset got %s", request.describe(), cause_name(request.last_cause)));
    end
  endtask

  task automatic test_hazards();
    watchdog_cycles = 14000;
    start_cluster();
    check_latency();
    unrelated_lines_pass();
    filter_holds_newcomer();
    killed_resends_keep_order();
    sweep_dealloc_against_request();
    same_line_both_ports();
    resend_without_grant();
    resend_with_bad_parity();
    dealloc_order_sweep();
    dealloc_errors();
    dealloc_error_burst();
    parity_drop_burst();
    finish_test();
  endtask

  // GRANT ORDER
  task automatic release_and_wait(int slice, int count, int gap);
    for (int k = 0; k < count; k++) begin
      release_held(slice, '0);
      wait_cycles(gap);
    end
  endtask

  // Two words logged by consecutive decisions into empty queues, with entries free, are
  // granted in the order of their logging, because the first class is eligible one cycle
  // earlier and alone. Each class in turn is logged first.
  task automatic grants_in_logging_order(int slice);
    bht_request holders[2];
    bht_request words[2];
    logic [ADDR_BITS-1:0] lines[2];
    grant_order_slice = slice;
    for (int c = 0; c < CLASSES; c++) begin
      for (int k = 0; k < 2; k++) begin
        lines[k] = fresh_line(slice, -1);
        hold_line[lines[k]] = 1'b1;
        holders[k] = make_request_of(1, lines[k], 0);
        send_request(holders[k], cycle);
      end
      foreach (holders[k]) wait_accepted(holders[k]);

      // both words from port 0 in consecutive cycles, each hitting its live line
      grant_classes.delete();
      for (int k = 0; k < 2; k++) begin
        words[k] = make_request_of(0, lines[k], (c + k) % CLASSES);
        send_request(words[k], cycle + k);
      end
      foreach (words[k]) wait_answered(words[k]);
      while (words[0].grants == 0 || words[1].grants == 0) @(posedge clk);
      if (words[1].logged_cycle - words[0].logged_cycle != 1) begin
        fail($sformatf("words of classes %0d and %0d were logged %0d cycles apart, not in consecutive decisions",
                       c, (c + 1) % CLASSES, words[1].logged_cycle - words[0].logged_cycle));
      end
      if (grant_classes[0] != c) begin
        fail($sformatf("class %0d was granted before class %0d, which was logged one decision earlier into an empty queue",
                       grant_classes[0], c));
      end

      foreach (lines[k]) begin
        hold_line.delete(lines[k]);
        release_held(slice, lines[k]);
      end
      foreach (words[k]) wait_accepted(words[k]);
      wait_idle(1000);
    end
    grant_order_slice = -1;
  endtask

  task automatic test_grants();
    bht_request request;
    bht_request logged;
    bht_request waiters[$];
    bht_pending_dealloc item;
    int slice;
    int promoted;
    int expected;
    watchdog_cycles = 12000;
    slice = 6;
    start_cluster();
    write_register(REG_CTRL, 32'd0, 4'hF, 2'd0);
    grants_in_logging_order(0);

    // fill the tracker and keep every entry
    hold_slice[slice] = 1'b1;
    for (int k = 0; k < TRACKER_ENTRIES; k++) begin
      request = make_request_of(k % 2, fresh_line(slice, -1), 0);
      send_request(request, cycle);
      waiters.push_back(request);
    end
    foreach (waiters[k]) wait_accepted(waiters[k]);
    waiters.delete();
    expect_register(REG_STATUS, 32'(1 << slice), 32'hFF, "STATUS slice busy bits with one full tracker");

    // three words in every class, then one freed entry at a time
    grant_order_slice = slice;
    for (int k = 0; k < 12; k++) begin
      request = make_request_of(k % 2, fresh_line(slice, -1), k % 4);
      send_request(request, cycle + k);
      waiters.push_back(request);
    end
    foreach (waiters[k]) begin
      wait_answered(waiters[k]);
      if (waiters[k].last_cause != 3 && waiters[k].last_cause != 4) begin
        fail($sformatf("%s to a full tracker got %s", waiters[k].describe(), cause_name(waiters[k].last_cause)));
      end
    end
    grant_classes.delete();
    release_and_wait(slice, 12, 50);
    foreach (waiters[k]) wait_accepted(waiters[k]);
    if (grant_classes.size() != 12) fail($sformatf("%0d grants for 12 logged words", grant_classes.size()));
    for (int k = 1; k < grant_classes.size(); k++) begin
      if (grant_classes[k] != (grant_classes[k - 1] + 1) % 4) begin
        fail($sformatf("grant %0d went to class %0d after class %0d, not round-robin", k, grant_classes[k], grant_classes[k - 1]));
      end
    end

    // a starving class comes first
    write_register(REG_CTRL, 32'd4, 4'hF, 2'd0);
    promoted = (grant_classes[grant_classes.size() - 1] + 2) % 4;
    waiters.delete();
    request = make_request_of(0, fresh_line(slice, -1), promoted);
    send_request(request, cycle);
    waiters.push_back(request);
    wait_answered(request);
    wait_cycles(200);
    for (int k = 1; k < 4; k++) begin
      request = make_request_of(k % 2, fresh_line(slice, -1), (promoted + k) % 4);
      send_request(request, cycle + k);
      waiters.push_back(request);
    end
    foreach (waiters[k]) wait_answered(waiters[k]);
    grant_classes.delete();
    release_and_wait(slice, 4, 40);
    foreach (waiters[k]) wait_accepted(waiters[k]);
    for (int k = 0; k < grant_classes.size() && k < 4; k++) begin
      expected = (promoted + k) % 4;
      if (grant_classes[k] != expected) begin
        fail($sformatf("grant %0d after a starving class %0d went to class %0d, expected %0d", k, promoted, grant_classes[k], expected));
      end
    end
    if (grant_classes.size() != 4) fail($sformatf("%0d grants for 4 logged words", grant_classes.size()));

    // H4: a grant and a new request for the last free entry, either may win
    write_register(REG_CTRL, 32'd0, 4'hF, 2'd0);
    logged = make_request_of(0, fresh_line(slice, -1), 0);
    send_request(logged, cycle);
    wait_answered(logged);
    for (int offset = -3; offset <= 1; offset++) begin
      item = take_held(slice, '0);
      item.due_cycle = cycle + 6;
      dealloc_queue[slice % 2].push_back(item);
      request = make_request_of(1, fresh_line(slice, (int'(bucket_of(logged.address)) + 9 + offset) % FILTER_BUCKETS), 1);
      send_request(request, cycle + 6 + offset);
      wait_cycles(60);
    end
    grant_order_slice = -1;
    hold_slice[slice] = 1'b0;
    release_all_held();
    finish_test();
  endtask

  // CLAIMS
  // The same agent asks for its line again under a transaction ID that the generated
  // requests never reach.
  logic [TXN_BITS-1:0] repeat_txn = 12'hC00;

  function automatic bht_request repeat_request(bht_request previous);
    bht_request request;
    request = make_request_of(previous.port, previous.address, int'(previous.req_class));
    request.requester = previous.requester;
    request.txn = repeat_txn;
    request.key = key_of(request.requester, request.txn);
    request.resend_delay = previous.resend_delay;
    repeat_txn++;
    return request;
  endfunction

  task automatic wait_accepted_within(bht_request request, int limit, string what);
    longint start;
    start = cycle;
    while (!(request.accepted || request.rejected)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s not accepted within %0d cycles %s (%0d retries, %0d kills)",
                       request.describe(), limit, what, request.retries, request.kills));
        return;
      end
    end
  endtask

  // A and B of class 0 and C of class 1 share line X, and B is a farther agent whose
  // resends come FAR_RESEND_CYCLES after its grants. X is handed over right after each
  // kill of B's resend, so C's resend reaches the slice first, and C asks for X again as
  // soon as it has it. Without claims B loses every handover. With them it may lose one
  // to class 1 after its first kill, so it must have X by the second.
  task automatic killed_word_keeps_its_turn();
    bht_request holder;
    bht_request far;
    bht_request near;
    logic [ADDR_BITS-1:0] line;
    int handover_limit;
    int handovers;
    int kills;
    handover_limit = 2;
    line = fresh_line(3, -1);
    hold_line[line] = 1'b1;
    holder = make_request_of(0, line, 0);
    send_request(holder, cycle);
    wait_accepted(holder);
    far = make_request_of(1, line, 0);
    far.resend_delay = FAR_RESEND_CYCLES;
    near = make_request_of(0, line, 1);
    send_request(far, cycle);
    send_request(near, cycle + 2);

    handovers = 0;
    while (!far.accepted) begin
      while (find_held(line) == null) @(posedge clk);
      kills = far.kills;
      while (far.kills == kills) @(posedge clk);
      release_held(3, line);
      while (!far.accepted && !near.accepted) @(posedge clk);
      handovers++;
      if (!far.accepted) begin
        if (handovers >= handover_limit) begin
          fail($sformatf("%s lost its line to class 1 at each of %0d handovers after its first kill, and must have it by handover %0d",
                         far.describe(), handovers, handover_limit));
          break;
        end
        near = repeat_request(near);
        send_request(near, cycle);
      end
    end
    $display("FIGURE claim_handovers %0d", handovers);

    hold_line.delete(line);
    while (find_held(line) != null) release_held(3, line);
    wait_accepted(far);
    wait_accepted(near);
  endtask

  // H16: the first kills of classes 1, 2 and 0 on one line set the order of their claims,
  // and a word of class 3 on another line of the bucket, held back by the filter, is then
  // killed by the claims alone. The resend delays are turned around before the line is
  // released, so that the oldest claimer resends last.
  task automatic claims_pass_in_order();
    bht_request holder;
    bht_request neighbour;
    bht_request request;
    bht_request claimers[$];
    logic [ADDR_BITS-1:0] line;
    int classes[3];
    classes = '{1, 2, 0};
    line = fresh_line(5, -1);
    hold_line[line] = 1'b1;
    holder = make_request_of(0, line, 3);
    send_request(holder, cycle);
    wait_accepted(holder);
    foreach (classes[k]) begin
      request = make_request_of(k % 2, line, classes[k]);
      send_request(request, cycle);
      while (request.kills == 0) @(posedge clk);
      claimers.push_back(request);
    end

    neighbour = make_request_of(1, fresh_line(5, int'(bucket_of(line))), 3);
    send_request(neighbour, cycle);
    wait_answered(neighbour);
    if (neighbour.last_cause != 4) begin
      fail($sformatf("%s to a bucket with logged words got %s, expected retry/filter", neighbour.describe(), cause_name(neighbour.last_cause)));
    end
    while (neighbour.kills == 0 && !neighbour.accepted) @(posedge clk);
    if (neighbour.accepted) fail($sformatf("%s was accepted while its bucket was claimed by three classes", neighbour.describe()));
    claimers.push_back(neighbour);

    foreach (claimers[k]) claimers[k].resend_delay = 20 * (claimers.size() - 1 - k);
    hold_line.delete(line);
    release_held(5, line);
    foreach (claimers[k]) wait_accepted(claimers[k]);
    for (int k = 1; k < claimers.size(); k++) begin
      if (claimers[k].accepted_cycle < claimers[k - 1].accepted_cycle) begin
        fail($sformatf("%s, killed first at decision %0d, was accepted before %s, killed first at decision %0d",
                       claimers[k].describe(), claimers[k].first_kill_index,
                       claimers[k - 1].describe(), claimers[k - 1].first_kill_index));
      end
    end
  endtask

  // A core reset drops every claim, so a claim of class 1 left by a word that the reset
  // removed must not hold back class 2 on the same bucket afterwards. Bucket 0 is used
  // because a claim whose bucket is reset but whose valid bit is not lands there.
  task automatic claims_cleared_by_reset();
    bht_request holder;
    bht_request waiter;
    logic [ADDR_BITS-1:0] line;
    line = fresh_line(6, 0);
    hold_line[line] = 1'b1;
    holder = make_request_of(0, line, 0);
    send_request(holder, cycle);
    wait_accepted(holder);
    waiter = make_request_of(1, line, 1);
    send_request(waiter, cycle);
    while (waiter.kills == 0) @(posedge clk);
    core_reset(10);
    hold_line.delete(line);

    line = fresh_line(6, 0);
    holder = make_request_of(0, line, 0);
    send_request(holder, cycle);
    wait_accepted(holder);
    waiter = make_request_of(1, line, 2);
    send_request(waiter, cycle);
    wait_accepted_within(waiter, 400, "after a core reset that removed a claim on its bucket");
  endtask

  // A claiming class's granted resend is rejected for link parity and sent again under
  // its grant after a wait. Class 1 claims the bucket of line X, and class 2, on another
  // line of that bucket, is killed by the claim. While class 1's grant waits for its
  // resend, a class 3 word on another bucket must be granted and accepted and a new
  // request on a third bucket accepted, and class 2 must stay held back. The resend is
  // sent again FAR_RESEND_CYCLES later and must be accepted into its reserved entry, and
  // class 2 after it.
  task automatic claim_kept_through_parity_reject();
    bht_request holder;
    bht_request claimer;
    bht_request follower;
    bht_request other_holder;
    bht_request other;
    bht_request newcomer;
    bht_pending_send pending;
    logic [ADDR_BITS-1:0] line;
    logic [ADDR_BITS-1:0] other_line;
    int line_bucket;
    int kills;
    longint start;

    // claims on the bucket of X
    line = fresh_line(1, -1);
    line_bucket = int'(bucket_of(line));
    hold_line[line] = 1'b1;
    holder = make_request_of(0, line, 0);
    send_request(holder, cycle);
    wait_accepted(holder);
    claimer = make_request_of(1, line, 1);
    send_request(claimer, cycle);
    while (claimer.kills == 0) @(posedge clk);
    follower = make_request_of(0, fresh_line(1, line_bucket), 2);
    send_request(follower, cycle);
    while (follower.kills == 0 && !follower.accepted) @(posedge clk);
    if (follower.accepted) fail($sformatf("%s was accepted while class 1 claimed its bucket", follower.describe()));

    // a logged word of class 3 on another bucket
    other_line = fresh_line(1, (line_bucket + 1) % FILTER_BUCKETS);
    hold_line[other_line] = 1'b1;
    other_holder = make_request_of(1, other_line, 0);
    send_request(other_holder, cycle);
    wait_accepted(other_holder);
    other = make_request_of(0, other_line, 3);
    send_request(other, cycle);
    wait_answered(other);

    // The resend that carries bad parity is sent after the next kill, so no resend
    // with good parity is still in flight when X is released.
    claimer.bad_parity = 1'b1;
    kills = claimer.kills;
    while (claimer.kills == kills && !claimer.rejected) @(posedge clk);
    hold_line.delete(line);
    release_held(1, line);
    start = cycle;
    while (!claimer.rejected && !claimer.accepted && cycle - start < 400) @(posedge clk);
    if (!claimer.rejected || claimer.last_cause != 7) begin
      fail($sformatf("a claiming class's granted resend with bad parity got %s, expected reject/parity",
                     cause_name(claimer.last_cause)));
    end

    // other classes while the grant waits
    hold_line.delete(other_line);
    release_held(1, other_line);
    wait_accepted_within(other, 300, "while a claiming class's grant waited for its resend");
    newcomer = make_request_of(1, fresh_line(1, (line_bucket + 2) % FILTER_BUCKETS), 0);
    send_request(newcomer, cycle);
    wait_answered(newcomer);
    if (newcomer.last_cause != 0) begin
      fail($sformatf("%s on an unclaimed bucket got %s while a claiming class's grant waited",
                     newcomer.describe(), cause_name(newcomer.last_cause)));
    end
    wait_cycles(FAR_RESEND_CYCLES);
    if (follower.accepted) fail($sformatf("%s was accepted while class 1 still claimed its bucket", follower.describe()));

    // the resend sent again under its grant
    claimer.bad_parity = 1'b0;
    claimer.rejected = 1'b0;
    pending = new();
    pending.request = claimer;
    pending.ready_cycle = cycle + 1;
    resend_queue[claimer.port].push_back(pending);
    wait_accepted_within(claimer, 200, "after its resend was sent again under its grant");
    if (claimer.accepted && claimer.last_cause != 1) begin
      fail($sformatf("a resend sent again after a parity reject got %s, expected accept/resend", cause_name(claimer.last_cause)));
    end
    wait_accepted_within(follower, 400, "after the claim on its bucket ended");
    if (claimer.accepted && follower.accepted && follower.accepted_cycle < claimer.accepted_cycle) begin
      fail($sformatf("%s was accepted before the claimer of its bucket", follower.describe()));
    end
  endtask

  task automatic test_claims();
    watchdog_cycles = 8000;
    start_cluster();
    killed_word_keeps_its_turn();
    claims_pass_in_order();
    claim_kept_through_parity_reject();
    claims_cleared_by_reset();
    finish_test();
  endtask

  // TEST SELECTION
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("trace_slice=%d", trace_slice)) trace_slice = -1;
    case (test_name)
      "workload": test_workload();
      "hotspot": test_hotspot();
      "pairs": test_pairs();
      "handoff": test_handoff();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "axi": test_axi();
      "jtag": test_jtag();
      "bist_traffic": test_bist_traffic();
      "hazards": test_hazards();
      "grants": test_grants();
      "claims": test_claims();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  end

endmodule

// Sibillini-VDSP top-level testbench

module vdsp_tb;
  import vdsp_tb_pkg::*;

  localparam int OUTSTANDING_READ_LIMIT = vdsp_pkg::LOAD_LIMIT;
  localparam int LANES_EXPECTED = vdsp_pkg::ALL_LANES;
  localparam int POWER_ON_RESET_CYCLES = 8;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int SWEEP_WINDOWS = 16;
  localparam int RING_ANSWER_CYCLES = 64;
  localparam real RING_HALF_NS = 5.0;
  localparam real PT_HALF_NS = 0.5;

  // clocks
  real period_ns;
  logic clk;
  logic ring_clk;
  logic pt_clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    clk = 1'b0;
    #0.21;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  initial begin
    pt_clk = 1'b0;
    #0.37;
    forever #(PT_HALF_NS) pt_clk = ~pt_clk;
  end

  // design ports
  logic rst_n;
  logic por_n;
  logic ring_rst_n;
  logic pt_rst_n;
  logic scan_en;
  logic test_mode;
  logic [43:0] scan_in;
  logic [43:0] scan_out;

  logic axi_awvalid;
  logic axi_awready;
  logic [31:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_wvalid;
  logic axi_wready;
  logic axi_wlast;
  logic [255:0] axi_wdata;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [31:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rvalid;
  logic axi_rready;
  logic axi_rlast;
  logic [255:0] axi_rdata;
  logic [1:0] axi_rresp;

  logic ring_in_valid;
  logic [1:0] ring_in_kind;
  logic ring_in_err;
  logic [3:0] ring_in_hops;
  logic [7:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [1:0] ring_out_kind;
  logic ring_out_err;
  logic [3:0] ring_out_hops;
  logic [7:0] ring_out_addr;
  logic [31:0] ring_out_data;

  logic [PT_WIDTH-1:0] pt_in_data;
  logic [PT_WIDTH-1:0] pt_out_data;

  vdsp dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .por_n        (por_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .pt_clk       (pt_clk),
    .pt_rst_n     (pt_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wlast    (axi_wlast),
    .axi_wdata    (axi_wdata),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rlast    (axi_rlast),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .ring_in_valid(ring_in_valid),
    .ring_in_kind (ring_in_kind),
    .ring_in_err  (ring_in_err),
    .ring_in_hops (ring_in_hops),
    .ring_in_addr (ring_in_addr),
    .ring_in_data (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_kind(ring_out_kind),
    .ring_out_err (ring_out_err),
    .ring_out_hops(ring_out_hops),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .pt_in_data   (pt_in_data),
    .pt_out_data  (pt_out_data)
  );

  // AXI memory and its checker
  axi_settings_t settings;
  logic ar_hold;
  logic r_hold;
  logic aw_hold;
  logic w_hold;
  logic b_hold;
  logic axi_armed;
  logic axi_quiet;
  logic axi_restart;
  logic [31:0] rd_base;
  logic [31:0] rd_limit;
  logic [31:0] wr_base;
  logic [31:0] wr_limit;

  axi_memory u_memory (
    .clk        (clk),
    .armed      (axi_armed),
    .settings   (settings),
    .ar_hold    (ar_hold),
    .r_hold     (r_hold),
    .aw_hold    (aw_hold),
    .w_hold     (w_hold),
    .b_hold     (b_hold),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr (axi_awaddr),
    .axi_wvalid (axi_wvalid),
    .axi_wready (axi_wready),
    .axi_wdata  (axi_wdata),
    .axi_bvalid (axi_bvalid),
    .axi_bready (axi_bready),
    .axi_bresp  (axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr (axi_araddr),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready),
    .axi_rlast  (axi_rlast),
    .axi_rdata  (axi_rdata),
    .axi_rresp  (axi_rresp)
  );

  axi_checker #(
    .OUTSTANDING_READ_LIMIT(OUTSTANDING_READ_LIMIT)
  ) u_checker (
    .clk        (clk),
    .rst_n      (rst_n),
    .armed      (axi_armed),
    .quiet      (axi_quiet),
    .restart    (axi_restart),
    .rd_base    (rd_base),
    .rd_limit   (rd_limit),
    .wr_base    (wr_base),
    .wr_limit   (wr_limit),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr (axi_awaddr),
    .axi_awlen  (axi_awlen),
    .axi_awsize (axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid (axi_wvalid),
    .axi_wready (axi_wready),
    .axi_wlast  (axi_wlast),
    .axi_wdata  (axi_wdata),
    .axi_bvalid (axi_bvalid),
    .axi_bready (axi_bready),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr (axi_araddr),
    .axi_arlen  (axi_arlen),
    .axi_arsize (axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready)
  );

  // ring master
  logic ring_armed;
  logic pass_own;

  ring_master u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .rst_n         (rst_n),
    .armed         (ring_armed),
    .pass_own      (pass_own),
    .ring_in_valid (ring_in_valid),
    .ring_in_kind  (ring_in_kind),
    .ring_in_err   (ring_in_err),
    .ring_in_hops  (ring_in_hops),
    .ring_in_addr  (ring_in_addr),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_kind (ring_out_kind),
    .ring_out_err  (ring_out_err),
    .ring_out_hops (ring_out_hops),
    .ring_out_addr (ring_out_addr),
    .ring_out_data (ring_out_data)
  );

  // pass-through traffic
  passthrough_checker u_pt (
    .pt_clk     (pt_clk),
    .pt_rst_n   (pt_rst_n),
    .pt_in_data (pt_in_data),
    .pt_out_data(pt_out_data)
  );

  // run state
  string test;
  int errors;
  int busy_retries;
  real watchdog_ns;
  int cycle;
  logic [127:0] program_words [PROGRAM_WORDS];
  logic [255:0] expected_words [MEMORY_WORDS];
  logic [31:0] params [PARAM_WORDS];
  int program_last;
  int run_start_cycle;
  int run_cycles;

  // measured window of the workload
  bit window_armed;
  int window_open_cycle;
  int window_close_cycle;

  // cycle of each sweep line's read, by window and line
  bit sweep_armed;
  int sweep_cycle [SWEEP_WINDOWS][SWEEP_LINES];

  // stores presented while a load was in flight
  int stores_over_loads;

  always @(posedge clk) begin
    int offset;
    cycle++;
    offset = int'(axi_araddr) - SWEEP_BASE;
    if (sweep_armed && axi_arvalid === 1'b1 && axi_arready === 1'b1 && offset >= 0
        && offset < SWEEP_WINDOWS * SWEEP_BLOCK_BYTES && offset % SWEEP_BLOCK_BYTES < SWEEP_LINES * 64)
      sweep_cycle[offset / SWEEP_BLOCK_BYTES][offset % SWEEP_BLOCK_BYTES / 64] = cycle;
    if (axi_awvalid === 1'b1 && axi_awready === 1'b1 && u_checker.reads_outstanding() > 0)
      stores_over_loads++;
    if (window_armed && axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
      if (window_open_cycle < 0 && axi_araddr[31:6] == params[P_WINDOW_OPEN][31:6])
        window_open_cycle = cycle;
      else if (window_open_cycle >= 0 && window_close_cycle < 0 && axi_araddr[31:6] == params[P_WINDOW_CLOSE][31:6])
        window_close_cycle = cycle;
    end
  end

  // reporting
  function automatic void note(input string text);
    $display("[%9.3f us] %s", $realtime / 1000.0, text);
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL at %0.3f ns, %s: %s", $realtime, test, text);
  endfunction

  function automatic int all_errors();
    return errors + u_memory.errors + u_checker.errors + u_ring.errors + u_pt.errors;
  endfunction

  task automatic finish_run();
    if (all_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", all_errors(), test);
    end
    $finish;
  endtask

  // Stop early once failures pile up, and end a run that hangs.
  initial begin
    forever begin
      #1000.0;
      if (all_errors() >= 20)
        finish_run();
    end
  end

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: no verdict after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // responder presets
  function automatic axi_settings_t fast_memory();
    axi_settings_t value;
    value.read_latency_min = 0;
    value.read_latency_max = 0;
    value.write_latency_min = 0;
    value.write_latency_max = 0;
    value.ar_ready_percent = 100;
    value.r_valid_percent = 100;
    value.aw_ready_percent = 100;
    value.w_ready_percent = 100;
    value.b_valid_percent = 100;
    value.hold_period = 0;
    value.hold_length = 0;
    value.error_read_index = -1;
    value.error_write_index = -1;
    value.sweep_base = 0;
    value.sweep_limit = 0;
    value.write_first = 0;
    return value;
  endfunction

  function automatic axi_settings_t random_memory(input int latency_min, input int latency_max, input int percent);
    axi_settings_t value;
    value = fast_memory();
    value.read_latency_min = latency_min;
    value.read_latency_max = latency_max;
    value.write_latency_min = latency_min / 2;
    value.write_latency_max = latency_max / 2;
    value.ar_ready_percent = percent;
    value.r_valid_percent = percent;
    value.aw_ready_percent = percent;
    value.w_ready_percent = percent;
    value.b_valid_percent = percent;
    return value;
  endfunction

  // ring transfers
  function automatic ring_packet_t request(input bit write, input logic [7:0] addr, input logic [31:0] data,
                                           input logic [3:0] hops);
    ring_packet_t packet;
    packet.valid = 1'b1;
    packet.kind = write ? KIND_WRITE : KIND_READ;
    packet.err = 1'b0;
    packet.hops = hops;
    packet.addr = addr;
    packet.data = write ? data : 32'h0;
    return packet;
  endfunction

  // One transfer without retry. A latency of -1 means no answer.
  task automatic ring_once(input bit write, input logic [7:0] addr, input logic [31:0] data, output ring_packet_t response,
                           output int latency);
    bit reset_seen;
    u_ring.transact(request(write, addr, data, 4'd0), response, latency, reset_seen);
    if (latency > RING_ANSWER_CYCLES)
      fail($sformatf("ring answer to addr %02h after %0d ring cycles", addr, latency));
    if (latency > 0 && response.addr != addr)
      fail($sformatf("ring answer for addr %02h, expected %02h", response.addr, addr));
  endtask

  // An error answered at once comes from a busy node or from the core-reset flag, so the transfer is repeated.
  task automatic ring_transfer(input bit write, input logic [7:0] addr, input logic [31:0] data, output logic [31:0] rdata,
                               output bit err);
    ring_packet_t response;
    int latency;
    rdata = '0;
    err = 1'b1;
    for (int attempt = 0; attempt < 400; attempt++) begin
      ring_once(write, addr, data, response, latency);
      if (latency < 0) begin
        fail($sformatf("no ring answer to a %s of addr %02h", write ? "write" : "read", addr));
        return;
      end
      if (!(response.err && latency == 1)) begin
        rdata = response.data;
        err = response.err;
        return;
      end
      busy_retries++;
    end
    fail($sformatf("addr %02h answered with an immediate error 400 times", addr));
  endtask

  // Register operations are served by one process below, so that the ring sequence is built only once.
  typedef struct packed {
    bit          write;
    bit          once;
    logic [7:0]  addr;
    logic [31:0] data;
  } operation_t;

  operation_t operations[$];
  int operations_queued;
  int operations_served;
  logic [31:0] served_data[int];
  bit served_err[int];
  int served_latency[int];

  initial begin
    operation_t operation;
    ring_packet_t response;
    logic [31:0] rdata;
    bit err;
    int latency;
    operations_queued = 0;
    operations_served = 0;
    forever begin
      wait (operations_queued > operations_served);
      operation = operations.pop_front();
      if (operation.once) begin
        ring_once(operation.write, operation.addr, operation.data, response, latency);
        rdata = response.data;
        err = response.err;
      end else begin
        ring_transfer(operation.write, operation.addr, operation.data, rdata, err);
        latency = 0;
      end
      served_data[operations_served] = rdata;
      served_err[operations_served] = err;
      served_latency[operations_served] = latency;
      operations_served++;
    end
  end

  task automatic ring_operation(input bit write, input bit once, input logic [7:0] addr, input logic [31:0] data,
                                output logic [31:0] rdata, output bit err, output int latency);
    int ticket;
    ticket = operations_queued;
    operations.push_back({write, once, addr, data});
    operations_queued++;
    while (operations_served <= ticket)
      @(operations_served);
    rdata = served_data[ticket];
    err = served_err[ticket];
    latency = served_latency[ticket];
    served_data.delete(ticket);
    served_err.delete(ticket);
    served_latency.delete(ticket);
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    int latency;
    ring_operation(1'b1, 1'b0, addr, data, rdata, err, latency);
    if (err)
      fail($sformatf("write of %08h to ring register %02h answered with err", data, addr));
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    bit err;
    int latency;
    ring_operation(1'b0, 1'b0, addr, 32'h0, data, err, latency);
    if (err)
      fail($sformatf("read of ring register %02h answered with err", addr));
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, addr, data, value, mask));
  endtask

  // Leave the node idle for a while first, so that an error cannot come from a busy node.
  task automatic reg_rejected(input bit write, input logic [7:0] addr, input logic [31:0] data, input string what);
    logic [31:0] rdata;
    bit err;
    int latency;
    repeat (12) @(posedge ring_clk);
    ring_operation(write, 1'b1, addr, data, rdata, err, latency);
    if (latency < 0)
      fail($sformatf("%s: no ring answer", what));
    else if (!err)
      fail($sformatf("%s: answered without err", what));
    else if (!write && rdata !== 32'h0)
      fail($sformatf("%s: rejected read gives %08h, expected 0", what, rdata));
  endtask

  // case files
  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    foreach (params[index])
      params[index] = 'x;
    foreach (program_words[index])
      program_words[index] = 'x;
    foreach (expected_words[index])
      expected_words[index] = 'x;
    if (!readable({folder, "params.hex"}) || !readable({folder, "program.hex"}) || !readable({folder, "memory.hex"})
        || !readable({folder, "expect.hex"})) begin
      fail($sformatf("case files missing in %s", folder));
      finish_run();
    end
    $readmemh({folder, "params.hex"}, params);
    $readmemh({folder, "program.hex"}, program_words);
    $readmemh({folder, "expect.hex"}, expected_words);
    u_memory.load({folder, "memory.hex"});
    if ($isunknown(params[PARAM_WORDS-1]) || $isunknown(program_words[PROGRAM_WORDS-1])
        || $isunknown(expected_words[MEMORY_WORDS-1]) || $isunknown(u_memory.mem[MEMORY_WORDS-1])) begin
      fail($sformatf("case files in %s are short", folder));
      finish_run();
    end
    if (params[P_LANES] != LANES_EXPECTED)
      fail($sformatf("case %s is for %0d lanes, the bench for %0d", name, params[P_LANES], LANES_EXPECTED));
    note($sformatf("case %s: start pc %0d, budget %0d cycles, expected status %02h, mbox %08h", name, params[P_START_PC],
                   params[P_BUDGET], params[P_STATUS], params[P_MBOX]));
  endtask

  // Load every used instruction and the eight behind it. Only long runs of zero words are left out.
  task automatic load_program();
    bit used [PROGRAM_WORDS];
    int first;
    int gap;
    int words;
    foreach (used[index])
      used[index] = 1'b0;
    foreach (program_words[index]) begin
      if (program_words[index] != '0 || index == params[P_START_PC]) begin
        for (int slot = index; slot <= index + 8 && slot < PROGRAM_WORDS; slot++)
          used[slot] = 1'b1;
      end
    end
    gap = 0;
    for (int index = 0; index < PROGRAM_WORDS; index++) begin
      if (!used[index]) begin
        gap++;
      end else begin
        if (gap > 0 && gap <= 16 && index - gap > 0) begin
          for (int slot = index - gap; slot < index; slot++)
            used[slot] = 1'b1;
        end
        gap = 0;
      end
    end

    words = 0;
    first = -1;
    for (int index = 0; index <= PROGRAM_WORDS; index++) begin
      if (index < PROGRAM_WORDS && used[index]) begin
        if (first < 0) begin
          first = index;
          reg_write(REG_IMEM_ADDR, index);
        end
        for (int part = 0; part < 4; part++)
          reg_write(REG_IMEM_DATA, program_words[index][32*part +: 32]);
        words++;
        program_last = index;
      end else if (first >= 0) begin
        note($sformatf("loaded instructions %0d to %0d", first, index - 1));
        first = -1;
      end
    end
    reg_expect(REG_IMEM_ADDR, 32'h1ff, (program_last + 1) % PROGRAM_WORDS, "IMEM_ADDR after the program load");
  endtask

  task automatic set_windows();
    reg_write(REG_RD_BASE, params[P_RD_BASE]);
    reg_write(REG_RD_LIMIT, params[P_RD_LIMIT]);
    reg_write(REG_WR_BASE, params[P_WR_BASE]);
    reg_write(REG_WR_LIMIT, params[P_WR_LIMIT]);
    reg_write(REG_START_PC, params[P_START_PC]);
    rd_base = params[P_RD_BASE];
    rd_limit = params[P_RD_LIMIT];
    wr_base = params[P_WR_BASE];
    wr_limit = params[P_WR_LIMIT];
  endtask

  task automatic start_core();
    after_clk_edge();
    axi_quiet = 1'b0;
    axi_restart = 1'b1;
    after_clk_edge();
    axi_restart = 1'b0;
    run_start_cycle = cycle;
    reg_write(REG_CTRL, CTRL_START);
    note("started");
  endtask

  // Poll STATUS until the core shows stopped; a run past its budget fails.
  task automatic wait_stopped(input int budget, output logic [31:0] status);
    int polls;
    polls = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_STOPPED]) begin
        if (status[STATUS_RUNNING])
          fail($sformatf("STATUS %08h shows running and stopped", status));
        break;
      end
      if (!status[STATUS_RUNNING])
        fail($sformatf("STATUS %08h shows neither running nor stopped", status));
      if (cycle - run_start_cycle > budget) begin
        fail($sformatf("core still running after %0d cycles", cycle - run_start_cycle));
        break;
      end
      polls++;
      if (polls % 50 == 0)
        note($sformatf("running, %0d cycles, %0d reads and %0d writes on AXI", cycle - run_start_cycle,
                       u_checker.reads_issued, u_checker.writes_issued));
      repeat (4) @(posedge ring_clk);
    end
    run_cycles = cycle - run_start_cycle;
    axi_quiet = 1'b1;
    note($sformatf("stopped after about %0d cycles, STATUS %02h", run_cycles, status));
  endtask

  task automatic wait_axi_idle(input int limit, input string what);
    int waited;
    waited = 0;
    while (!(u_checker.idle() && !u_memory.busy()) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: AXI traffic still open after %0d cycles (reads %0d/%0d, writes %0d/%0d, beats %0d)", what, limit,
                     u_checker.reads_done, u_checker.reads_issued, u_checker.writes_done, u_checker.writes_issued,
                     u_checker.write_beats));
  endtask

  task automatic check_results(input string what);
    int mismatches;
    reg_expect(REG_STATUS, 32'hffff_ffff, params[P_STATUS], {what, ", STATUS"});
    reg_expect(REG_MBOX, 32'hffff_ffff, params[P_MBOX], {what, ", MBOX"});
    wait_axi_idle(200, what);
    mismatches = u_memory.compare(expected_words, 8);
    if (mismatches != 0)
      fail($sformatf("%s: %0d memory words differ from the expected image", what, mismatches));
    else
      note($sformatf("%s: all %0d memory words as expected", what, MEMORY_WORDS));
  endtask

  function automatic int budget(input int scale);
    return int'(params[P_BUDGET]) * scale + 2000;
  endfunction

  // Run a loaded case to its end and compare.
  task automatic run_case(input string name, input int scale);
    logic [31:0] status;
    read_case(name);
    load_program();
    set_windows();
    start_core();
    wait_stopped(budget(scale), status);
    check_results(name);
  endtask

  // resets
  // Both core resets are asserted at time zero, with the memory taking no request. por_n alone initializes the AXI
  // master, so its outputs must be idle and known before it is released.
  task automatic power_on_reset();
    rst_n = 1'b0;
    por_n = 1'b0;
    ring_rst_n = 1'b0;
    pt_rst_n = 1'b0;
    ar_hold = 1'b1;
    aw_hold = 1'b1;
    w_hold = 1'b1;
    fork
      begin
        #20.3;
        pt_rst_n = 1'b1;
      end
    join_none

    // release por_n, then rst_n
    repeat (POWER_ON_RESET_CYCLES) @(posedge clk);
    #(period_ns * 0.37);
    if (axi_arvalid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0)
      fail($sformatf("AXI master not idle at the end of the power-on reset: arvalid %b awvalid %b wvalid %b", axi_arvalid,
                     axi_awvalid, axi_wvalid));
    por_n = 1'b1;
    axi_armed = 1'b1;
    repeat (CORE_RESET_CYCLES - POWER_ON_RESET_CYCLES) @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    #10.5;
    ring_rst_n = 1'b1;
    ar_hold = 1'b0;
    aw_hold = 1'b0;
    w_hold = 1'b0;
    repeat (4) @(posedge ring_clk);
    ring_armed = 1'b1;
    note("out of reset");
  endtask

  // Change bench controls between clock edges, clear of the processes that sample them.
  task automatic after_clk_edge();
    @(posedge clk);
    #(period_ns * 0.25);
  endtask

  // Put the caller 0.8 ns ahead of a falling ring edge, where a queued packet is driven.
  task automatic before_ring_fall();
    @(posedge ring_clk);
    #(RING_HALF_NS - 0.8);
  endtask

  // Read STATUS in the first ring cycle after a reset. An error or no answer is allowed.
  task automatic first_ring_access(input string what, input bit may_drop, output logic [31:0] status, output bit answered);
    ring_packet_t response;
    int latency;
    int id;
    bit reset_seen;
    u_ring.send(request(1'b0, REG_STATUS, 32'h0, 4'd0), id);
    u_ring.receive(id, response, latency, reset_seen);
    answered = latency > 0 && !response.err;
    status = response.data;
    if (latency > RING_ANSWER_CYCLES)
      fail($sformatf("%s: first ring access answered after %0d cycles", what, latency));
    if (latency < 0 && !may_drop)
      fail($sformatf("%s: no answer to the first ring access", what));
    else if (latency < 0)
      note($sformatf("%s: first ring access dropped while the ring leaves reset", what));
    else if (response.err)
      note($sformatf("%s: first ring access answered with err after %0d cycles", what, latency));
    else
      note($sformatf("%s: first ring access answered, STATUS %02h", what, response.data));
  endtask

  // runs

  task automatic test_workload();
    real cycles;
    settings = fast_memory();
    window_armed = 1'b1;
    run_case("workload", 1);
    if (window_open_cycle < 0 || window_close_cycle <= window_open_cycle) begin
      fail($sformatf("measured window not seen: opening load %08h at %0d, closing load %08h at %0d",
                     params[P_WINDOW_OPEN], window_open_cycle, params[P_WINDOW_CLOSE], window_close_cycle));
      return;
    end
    cycles = real'(window_close_cycle - window_open_cycle);
    note($sformatf("window of %0d cycles, %0d multiply-adds, %0d load bits", window_close_cycle - window_open_cycle,
                   params[P_WINDOW_FMA], params[P_WINDOW_LOAD_BITS]));
    $display("FIGURE lanes %0d", params[P_LANES]);
    $display("FIGURE fma_per_cycle %0.4f", real'(params[P_WINDOW_FMA]) / cycles);
    $display("FIGURE load_bits_per_cycle %0.3f", real'(params[P_WINDOW_LOAD_BITS]) / cycles);
  endtask

  task automatic test_plain(input string name, input int scale);
    run_case(name, scale);
  endtask

  task automatic test_gload();
    int aw_wait;
    settings = random_memory(12, 30, 100);
    settings.hold_period = 600;
    settings.hold_length = 450;
    settings.w_ready_percent = 60;
    aw_hold = 1'b1;

    // hold AWREADY low for the first stores
    fork
      begin
        wait (axi_awvalid === 1'b1);
        aw_wait = 0;
        while (aw_wait < 300) begin
          @(posedge clk);
          aw_wait++;
        end
        note("releasing AWREADY");
        aw_hold = 1'b0;
      end
    join_none

    run_case("gload", 2);
    if (aw_hold)
      fail("no store reached the AW channel");
    // The program reads the oldest entry in the instruction that issues the load at the limit, so the port sees one less.
    if (u_checker.most_reads_outstanding < OUTSTANDING_READ_LIMIT - 1)
      fail($sformatf("at most %0d reads were outstanding, expected %0d with read data held back",
                     u_checker.most_reads_outstanding, OUTSTANDING_READ_LIMIT - 1));
    else
      note($sformatf("at most %0d reads outstanding, limit %0d", u_checker.most_reads_outstanding, OUTSTANDING_READ_LIMIT));

    test_gload_order();
    test_load_buffer();
    test_load_unread();
  endtask

  // Each load's data comes 40 cycles after its address, and a write that reaches the port in that time is done first.
  // A store that overtook the load of its line would show the new data in the load.
  task automatic test_gload_order();
    int stores_before;
    settings = fast_memory();
    settings.read_latency_min = 40;
    settings.read_latency_max = 40;
    settings.write_first = 1;
    stores_before = stores_over_loads;
    run_case("gload_order", 1);
    note($sformatf("%0d stores reached the port while a load was in flight", stores_over_loads - stores_before));
  endtask

  // Keep AWREADY low until all four loads have returned, so that the fourth store stalls the core before the first
  // read of the return buffer.
  localparam int QUEUE_HOLD_CYCLES = 60;

  task automatic test_load_buffer();
    logic [31:0] status;
    int reads_before;
    settings = fast_memory();
    aw_hold = 1'b1;
    read_case("load_buffer");
    load_program();
    set_windows();
    reads_before = u_checker.reads_done;
    fork
      begin
        wait (axi_awvalid === 1'b1);
        repeat (QUEUE_HOLD_CYCLES) @(posedge clk);
        if (u_checker.reads_done - reads_before != 4)
          fail($sformatf("%0d of 4 loads returned while the store queue was held full",
                         u_checker.reads_done - reads_before));
        else
          note("all 4 loads returned while the store queue was held full");
        aw_hold = 1'b0;
      end
    join_none
    start_core();
    wait_stopped(budget(1), status);
    check_results("load_buffer");
    if (aw_hold)
      fail("no store reached the AW channel");
  endtask

  // Withhold read data from the first load on, so that loads stop issuing at the limit of loads in flight, the read of
  // the first entry stalls, and the fifth load issues with three loads unread. The case then issues a load with four
  // unread in an instruction that reads one of them, which is no overflow.
  localparam int READ_HOLD_CYCLES = 40;

  task automatic test_load_unread();
    logic [31:0] status;
    int reads_before;
    settings = fast_memory();
    r_hold = 1'b1;
    read_case("load_unread");
    load_program();
    set_windows();
    reads_before = u_checker.reads_issued;
    fork
      begin
        while (u_checker.reads_issued == reads_before)
          @(posedge clk);
        repeat (READ_HOLD_CYCLES) @(posedge clk);
        if (u_checker.reads_outstanding() != OUTSTANDING_READ_LIMIT)
          fail($sformatf("%0d loads outstanding with read data withheld, expected the limit of %0d",
                         u_checker.reads_outstanding(), OUTSTANDING_READ_LIMIT));
        note($sformatf("releasing read data with %0d loads outstanding", u_checker.reads_outstanding()));
        r_hold = 1'b0;
      end
    join_none
    start_core();
    wait_stopped(budget(1), status);
    check_results("load_unread");
    if (u_checker.reads_issued - reads_before != 10)
      fail($sformatf("%0d loads issued, expected 10", u_checker.reads_issued - reads_before));
  endtask

  // Run a case whose loops read the sweep lines, then check from the port that every window met stalls of exactly one
  // and two cycles. The gap between the reads of lines i and i + 1 of a window is the loop's length, plus the stall of
  // iteration i, whose read waited i cycles more than that of line 0.
  task automatic test_stall_sweep(input string name);
    int windows;
    settings = fast_memory();
    settings.sweep_base = SWEEP_BASE;
    settings.sweep_limit = SWEEP_BASE + SWEEP_WINDOWS * SWEEP_BLOCK_BYTES;
    foreach (sweep_cycle[window, line])
      sweep_cycle[window][line] = -1;
    sweep_armed = 1'b1;
    run_case(name, 1);
    sweep_armed = 1'b0;

    windows = 0;
    for (int window = 0; window < SWEEP_WINDOWS; window++) begin
      string stalls;
      bit one;
      bit two;
      bit below;
      int baseline;
      if (sweep_cycle[window][0] < 0)
        continue;
      windows++;
      stalls = "";
      one = 1'b0;
      two = 1'b0;
      below = 1'b0;
      baseline = sweep_cycle[window][1] - sweep_cycle[window][0];
      for (int line = 0; line + 1 < SWEEP_LINES; line++) begin
        int stall;
        if (sweep_cycle[window][line] < 0 || sweep_cycle[window][line + 1] < 0) begin
          fail($sformatf("%s window %0d: line %0d or %0d never read", name, window, line, line + 1));
          break;
        end
        stall = sweep_cycle[window][line + 1] - sweep_cycle[window][line] - baseline;
        stalls = {stalls, $sformatf(" %0d", stall)};
        one |= stall == 1;
        two |= stall == 2;
        below |= stall < 0;
      end
      note($sformatf("%s window %0d, stall cycles by read latency:%s", name, window, stalls));
      if (below)
        fail($sformatf("%s window %0d: a gap shorter than the first, so the first iteration stalled", name, window));
      if (!one || !two)
        fail($sformatf("%s window %0d never stalled for exactly one and two cycles", name, window));
    end
    if (windows == 0)
      fail($sformatf("%s read no sweep line", name));
  endtask

  // Reset the core with loads, write data or a write address in flight, then check the drain and the registers.
  localparam int IN_FLIGHT_LOADS = 0;
  localparam int IN_FLIGHT_WRITE_DATA = 1;
  localparam int IN_FLIGHT_WRITE_ADDRESS = 2;

  task automatic reset_in_traffic(input int in_flight, input int held_cycles, input bit answer_in_reset);
    logic [31:0] status;
    bit answered;
    bit loads;
    int waited;
    int accepted;
    loads = in_flight == IN_FLIGHT_LOADS;

    // start with the channel closed and every response held back
    settings = random_memory(30, 60, 100);
    ar_hold = loads;
    aw_hold = !loads;
    r_hold = loads;
    w_hold = in_flight == IN_FLIGHT_WRITE_DATA;
    b_hold = !loads;
    load_program();
    set_windows();
    start_core();

    // open the channel for exactly one handshake, so that the next request waits at the port
    waited = 0;
    while (waited < 20000 && (loads ? axi_arvalid : axi_awvalid) !== 1'b1) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000) begin
      fail($sformatf("no %s reached the AXI port", loads ? "load" : "store"));
      return;
    end
    accepted = loads ? u_checker.reads_issued : u_checker.writes_issued;
    after_clk_edge();
    ar_hold = !loads;
    aw_hold = loads;
    after_clk_edge();
    ar_hold = 1'b1;
    aw_hold = 1'b1;
    for (int held = 0; held < 100 && (loads ? u_checker.reads_issued : u_checker.writes_issued) == accepted; held++)
      @(posedge clk);
    @(posedge clk);
    for (int held = 0; held < 200 && (loads ? axi_arvalid : axi_awvalid) !== 1'b1; held++)
      @(posedge clk);
    note($sformatf("core reset with %0d reads and %0d writes open, %0d write beats owed, %s waiting", u_checker.reads_outstanding(),
                   u_checker.writes_issued - u_checker.writes_done, 2 * u_checker.writes_issued - u_checker.write_beats,
                   (loads ? axi_arvalid : axi_awvalid) === 1'b1 ? "one more request" : "no request"));

    // assert between clock edges, then let the held requests and write data through
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    repeat (held_cycles) @(posedge clk);
    ar_hold = 1'b0;
    aw_hold = 1'b0;
    w_hold = 1'b0;
    if (answer_in_reset) begin
      r_hold = 1'b0;
      b_hold = 1'b0;
    end
    repeat (10) @(posedge clk);

    // release ahead of a ring edge, with responses given in the first cycle after release
    before_ring_fall();
    rst_n = 1'b1;
    r_hold = 1'b0;
    b_hold = 1'b0;
    note("core reset released");
    first_ring_access("core reset", 1'b0, status, answered);
    if (answered && status !== 32'h2)
      fail($sformatf("STATUS %08h in the first ring access after core reset, expected 02", status));

    wait_axi_idle(2000, "drain after core reset");
    note($sformatf("drained: %0d reads and %0d writes in all", u_checker.reads_done, u_checker.writes_done));
    reg_expect(REG_STATUS, 32'hffff_ffff, 32'h2, "STATUS after core reset");
    reg_expect(REG_START_PC, 32'h1ff, 32'h0, "START_PC after core reset");
    reg_expect(REG_RD_LIMIT, 32'hffff_ffff, 32'h0, "RD_LIMIT after core reset");
    reg_expect(REG_MBOX, 32'hffff_ffff, 32'h0, "MBOX after core reset");
  endtask

  // Reset the core while a request waits at the port, then keep ARREADY, AWREADY and WREADY low and every response
  // back for more than 64 cycles, through the reset and into the drain after it. The reset lasts reset_cycles, and the
  // port opens open_cycles after its release, 0 being the first cycle.
  task automatic reset_held_off(input int in_flight, input int reset_cycles, input int open_cycles);
    logic [31:0] status;
    bit answered;
    bit loads;
    int waited;
    int accepted;
    int asserted;
    int hold_length;
    loads = in_flight == IN_FLIGHT_LOADS;

    // Let exactly one request of the kind through. A load or a write address then waits at the port, and write data
    // waits behind its accepted address. The program was loaded by the run before.
    settings = random_memory(30, 60, 100);
    ar_hold = loads;
    aw_hold = !loads;
    r_hold = loads;
    w_hold = in_flight == IN_FLIGHT_WRITE_DATA;
    b_hold = !loads;
    set_windows();
    start_core();
    waited = 0;
    while (waited < 20000 && (loads ? axi_arvalid : axi_awvalid) !== 1'b1) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000) begin
      fail($sformatf("no %s reached the AXI port", loads ? "load" : "store"));
      return;
    end
    accepted = loads ? u_checker.reads_issued : u_checker.writes_issued;
    after_clk_edge();
    ar_hold = !loads;
    aw_hold = loads;
    after_clk_edge();
    ar_hold = 1'b1;
    aw_hold = 1'b1;
    for (int held = 0; held < 100 && (loads ? u_checker.reads_issued : u_checker.writes_issued) == accepted; held++)
      @(posedge clk);
    for (int held = 0; held < 200 && (loads ? axi_arvalid : axi_awvalid) !== 1'b1; held++)
      @(posedge clk);
    if (in_flight == IN_FLIGHT_WRITE_DATA ? u_checker.owed_write_beats() == 0
        : (loads ? axi_arvalid : axi_awvalid) !== 1'b1)
      fail($sformatf("nothing of kind %0d waiting at the port before the reset", in_flight));

    // assert between clock edges with the whole port closed
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    asserted = cycle;
    w_hold = 1'b1;
    r_hold = 1'b1;
    b_hold = 1'b1;
    note($sformatf("core reset for %0d cycles with %0d reads and %0d writes open, %0d write beats owed, arvalid %b awvalid %b",
                   reset_cycles, u_checker.reads_outstanding(), u_checker.writes_issued - u_checker.writes_done,
                   u_checker.owed_write_beats(), axi_arvalid, axi_awvalid));
    repeat (reset_cycles) @(posedge clk);

    // release ahead of a ring edge and read STATUS at once, while the port stays closed
    before_ring_fall();
    rst_n = 1'b1;
    fork
      first_ring_access("held-off core reset", 1'b0, status, answered);
      begin
        @(posedge clk);
        repeat (open_cycles) @(posedge clk);
        #(period_ns * 0.25);
        hold_length = cycle - asserted;
        note($sformatf("opening the port after %0d cycles", hold_length));
        ar_hold = 1'b0;
        aw_hold = 1'b0;
        w_hold = 1'b0;
        r_hold = 1'b0;
        b_hold = 1'b0;
      end
    join
    if (answered && status !== 32'h2)
      fail($sformatf("STATUS %08h in the first ring access after the held-off reset, expected 02", status));

    // every request presented before the reset completes, and the core then comes out of reset
    wait_axi_idle(2000, "drain after the held-off reset");
    if (u_checker.owed_write_beats() != 0)
      fail($sformatf("%0d write beats never sent after the held-off reset", u_checker.owed_write_beats()));
    note($sformatf("drained %0d cycles after the reset: %0d reads and %0d writes in all", cycle - asserted,
                   u_checker.reads_done, u_checker.writes_done));
    reg_expect(REG_STATUS, 32'hffff_ffff, 32'h2, "STATUS after the held-off reset");
    reg_expect(REG_PC, 32'h1ff, 32'h0, "PC after the held-off reset");
    reg_expect(REG_RD_LIMIT, 32'hffff_ffff, 32'h0, "RD_LIMIT after the held-off reset");

    // The next program must not take a response of the old one as its own. A core reset leaves the instruction memory
    // as it was, so the program is not loaded again.
    settings = random_memory(4, 20, 85);
    set_windows();
    start_core();
    wait_stopped(budget(1), status);
    check_results($sformatf("program after a %0d-cycle hold", hold_length));
  endtask

  // Reset the core a few cycles into a stream of loads that AR takes at once, one cycle later in each call, so that
  // some reset begins just after a load has issued. That load may reach AR in the reset's first cycle at the latest,
  // which the checker holds the port to.
  localparam int LOAD_RESET_PHASES = 16;

  task automatic reset_in_loads(input int delay);
    int reads_before;
    settings = fast_memory();
    set_windows();
    start_core();

    // Count the loads between clock edges, clear of the checker's own update, so that every call resets at the
    // same cycle of the stream for the same delay.
    reads_before = u_checker.reads_issued;
    for (int waited = 0; waited < 20000 && u_checker.reads_issued - reads_before < 8; waited++)
      after_clk_edge();
    if (u_checker.reads_issued - reads_before < 8)
      fail($sformatf("only %0d loads reached the port before the reset", u_checker.reads_issued - reads_before));
    repeat (delay) after_clk_edge();
    #(period_ns * 0.12);
    rst_n = 1'b0;
    note($sformatf("core reset %0d cycles after the eighth load, %0d loads open", delay, u_checker.reads_outstanding()));
    repeat (4) @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;

    // drain the loads already accepted
    wait_axi_idle(2000, "drain after a reset in a stream of loads");
    reg_expect(REG_STATUS, 32'hffff_ffff, 32'h2, $sformatf("STATUS after a reset %0d cycles into the loads", delay));
  endtask

  // Assert por_n with rst_n while a request waits at the port, and reset the memory and the checker with them, as the
  // interconnect's own reset would. The master must come out with its VALIDs low and owe nothing, and the program
  // must then run again.
  task automatic power_on_reset_in_traffic(input int in_flight);
    logic [31:0] status;
    bit answered;
    bit loads;
    int accepted;
    loads = in_flight == IN_FLIGHT_LOADS;

    // let one request of the kind through and hold the next at the port
    settings = random_memory(30, 60, 100);
    ar_hold = loads;
    aw_hold = !loads;
    r_hold = loads;
    w_hold = !loads;
    b_hold = !loads;
    set_windows();
    start_core();
    for (int waited = 0; waited < 20000 && (loads ? axi_arvalid : axi_awvalid) !== 1'b1; waited++)
      @(posedge clk);
    accepted = loads ? u_checker.reads_issued : u_checker.writes_issued;
    after_clk_edge();
    ar_hold = !loads;
    aw_hold = loads;
    after_clk_edge();
    ar_hold = 1'b1;
    aw_hold = 1'b1;
    for (int held = 0; held < 100 && (loads ? u_checker.reads_issued : u_checker.writes_issued) == accepted; held++)
      @(posedge clk);
    for (int held = 0; held < 200 && (loads ? axi_arvalid : axi_awvalid) !== 1'b1; held++)
      @(posedge clk);
    note($sformatf("power-on reset with %0d reads and %0d writes open, %0d write beats owed, arvalid %b awvalid %b wvalid %b",
                   u_checker.reads_outstanding(), u_checker.writes_issued - u_checker.writes_done,
                   u_checker.owed_write_beats(), axi_arvalid, axi_awvalid, axi_wvalid));
    if (loads ? axi_arvalid !== 1'b1 : axi_wvalid !== 1'b1)
      fail($sformatf("nothing of kind %0d waiting at the port before the power-on reset", in_flight));

    // assert both core resets between clock edges, and the interconnect's with them
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    por_n = 1'b0;
    axi_armed = 1'b0;
    u_memory.reset_traffic();
    w_hold = 1'b1;
    r_hold = 1'b0;
    b_hold = 1'b0;

    // release por_n with the master idle, then rst_n
    repeat (POWER_ON_RESET_CYCLES) @(posedge clk);
    #(period_ns * 0.37);
    if (axi_arvalid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0)
      fail($sformatf("AXI master not idle at the end of a power-on reset in traffic: arvalid %b awvalid %b wvalid %b",
                     axi_arvalid, axi_awvalid, axi_wvalid));
    u_checker.forget_traffic();
    por_n = 1'b1;
    axi_armed = 1'b1;
    repeat (CORE_RESET_CYCLES - POWER_ON_RESET_CYCLES) @(posedge clk);

    // Release rst_n ahead of a ring edge and read STATUS at once. The master must present nothing and owe no W beat,
    // and a response that it still waited for would keep control in reset, which the program below shows.
    before_ring_fall();
    rst_n = 1'b1;
    ar_hold = 1'b0;
    aw_hold = 1'b0;
    w_hold = 1'b0;
    fork
      first_ring_access("power-on reset", 1'b0, status, answered);
      for (int watched = 0; watched < 64; watched++) begin
        @(posedge clk);
        if (axi_arvalid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0) begin
          fail($sformatf("AXI master active %0d cycles after a power-on reset: arvalid %b awvalid %b wvalid %b",
                         watched, axi_arvalid, axi_awvalid, axi_wvalid));
          break;
        end
      end
    join
    if (answered && status !== 32'h2)
      fail($sformatf("STATUS %08h in the first ring access after a power-on reset, expected 02", status));
    note("master idle after the power-on reset");

    // run the program loaded before the reset
    settings = random_memory(4, 20, 85);
    set_windows();
    start_core();
    wait_stopped(budget(1), status);
    check_results($sformatf("program after a power-on reset with kind %0d in flight", in_flight));
  endtask

  task automatic test_core_reset();
    logic [31:0] status;

    // first program after power-up
    settings = random_memory(4, 20, 85);
    run_case("core_reset", 1);

    reset_in_traffic(IN_FLIGHT_LOADS, 3, 1'b0);
    reset_in_traffic(IN_FLIGHT_WRITE_DATA, 3, 1'b0);
    reset_in_traffic(IN_FLIGHT_WRITE_ADDRESS, 3, 1'b0);

    // Hold the write data and every response for 48 reset cycles, so that the write and its response complete inside
    // the reset.
    reset_in_traffic(IN_FLIGHT_WRITE_DATA, 48, 1'b1);

    // hold the port for about 70, 150 and 300 cycles, each reset followed by a full run
    load_program();
    for (int in_flight = IN_FLIGHT_LOADS; in_flight <= IN_FLIGHT_WRITE_ADDRESS; in_flight++) begin
      reset_held_off(in_flight, 70, 0);
      reset_held_off(in_flight, 40, 110);
      reset_held_off(in_flight, 100, 200);
    end

    // core resets in a stream of loads, then a full run
    read_case("reset_loads");
    load_program();
    for (int delay = 0; delay < LOAD_RESET_PHASES; delay++)
      reset_in_loads(delay);
    settings = fast_memory();
    set_windows();
    start_core();
    wait_stopped(budget(1), status);
    check_results("reset_loads after the core resets");

    // power-on resets in mid-traffic
    power_on_reset_in_traffic(IN_FLIGHT_LOADS);
    power_on_reset_in_traffic(IN_FLIGHT_WRITE_DATA);
  endtask

  // Write START_PC around a 5 ns core reset at one phase of the ring clock and check the outcome.
  task automatic reset_around_request(input real offset, input logic [31:0] value);
    ring_packet_t response;
    int latency;
    int id;
    bit reset_seen;
    logic [31:0] readback;
    bit reset_first;
    @(posedge ring_clk);
    reset_first = offset < 0.0;
    fork
      begin
        #(2.0 * RING_HALF_NS * 2.0 + RING_HALF_NS + offset);
        rst_n = 1'b0;
        #5.0;
        rst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge ring_clk);
        u_ring.send(request(1'b1, REG_START_PC, value, 4'd0), id);
        u_ring.receive(id, response, latency, reset_seen);
      end
    join
    if (latency < 0 || latency > RING_ANSWER_CYCLES) begin
      fail($sformatf("reset at %0.1f ns: write answered after %0d ring cycles", offset, latency));
      return;
    end
    reg_read(REG_START_PC, readback);
    readback = readback & 32'h1ff;
    if (response.err && readback != 0)
      fail($sformatf("reset at %0.1f ns: write answered with err but START_PC reads %03h", offset, readback));
    else if (!response.err && reset_first && readback != value)
      fail($sformatf("reset at %0.1f ns: write after the reset answered without err but START_PC reads %03h", offset,
                     readback));
    else if (!response.err && !reset_first && readback != 0)
      fail($sformatf("reset at %0.1f ns: write before the reset still took effect after it (START_PC %03h)", offset,
                     readback));
    note($sformatf("reset at %5.1f ns from the request: %s after %0d cycles, START_PC %03h", offset,
                   response.err ? "err" : "ok", latency, readback));
  endtask

  task automatic test_ring();
    logic [31:0] status;
    ring_packet_t response;
    int latency;
    int first_id;
    int second_id;
    int ids[$];
    bit reset_seen;
    real offsets[$];
    logic [3:0] hop_counts[4];

    // reset values
    reg_expect(REG_STATUS, 32'hffff_ffff, 32'h2, "STATUS after reset");
    reg_expect(REG_CTRL, 32'hffff_ffff, 32'h0, "CTRL read");
    reg_expect(REG_START_PC, 32'hffff_ffff, 32'h0, "START_PC after reset");
    reg_expect(REG_PC, 32'h1ff, 32'h0, "PC after reset");
    reg_expect(REG_MBOX, 32'hffff_ffff, 32'h0, "MBOX after reset");
    reg_expect(REG_IMEM_ADDR, 32'hffff_ffff, 32'h0, "IMEM_ADDR after reset");
    reg_expect(REG_RD_BASE, 32'hffff_ffff, 32'h0, "RD_BASE after reset");
    reg_expect(REG_RD_LIMIT, 32'hffff_ffff, 32'h0, "RD_LIMIT after reset");
    reg_expect(REG_WR_BASE, 32'hffff_ffff, 32'h0, "WR_BASE after reset");
    reg_expect(REG_WR_LIMIT, 32'hffff_ffff, 32'h0, "WR_LIMIT after reset");

    // unmapped addresses
    reg_rejected(1'b0, 8'h07, 32'h0, "read of unmapped 07");
    reg_rejected(1'b0, 8'h0c, 32'h0, "read of unmapped 0C");
    reg_rejected(1'b0, 8'hff, 32'h0, "read of unmapped FF");
    reg_rejected(1'b1, 8'h07, 32'h1234_5678, "write of unmapped 07");
    reg_rejected(1'b1, 8'h80, 32'h1234_5678, "write of unmapped 80");

    // registers read back
    reg_write(REG_RD_BASE, 32'h0001_237f);
    reg_expect(REG_RD_BASE, 32'hffff_ffff, 32'h0001_2340, "RD_BASE low bits");
    reg_write(REG_RD_LIMIT, 32'h0001_8000);
    reg_expect(REG_RD_LIMIT, 32'hffff_ffc0, 32'h0001_8000, "RD_LIMIT");
    reg_write(REG_WR_BASE, 32'h0000_4040);
    reg_expect(REG_WR_BASE, 32'hffff_ffc0, 32'h0000_4040, "WR_BASE");
    reg_write(REG_WR_LIMIT, 32'h0001_0000);
    reg_expect(REG_WR_LIMIT, 32'hffff_ffc0, 32'h0001_0000, "WR_LIMIT");
    reg_write(REG_START_PC, 32'hffff_fe15);
    reg_expect(REG_START_PC, 32'h1ff, 32'h015, "START_PC");
    reg_write(REG_IMEM_ADDR, 32'h0000_03ff);
    reg_expect(REG_IMEM_ADDR, 32'h1ff, 32'h1ff, "IMEM_ADDR");
    for (int part = 0; part < 4; part++)
      reg_write(REG_IMEM_DATA, 32'h0);
    reg_expect(REG_IMEM_ADDR, 32'h1ff, 32'h000, "IMEM_ADDR wrapped after the last instruction");
    reg_write(REG_CTRL, CTRL_STOP);
    reg_expect(REG_STATUS, 32'hffff_ffff, 32'h2, "STATUS after STOP while stopped");
    note("registers read back");

    // send a second request while the node is busy
    repeat (12) @(posedge ring_clk);
    @(posedge ring_clk);
    u_ring.send(request(1'b0, REG_STATUS, 32'h0, 4'd0), first_id);
    u_ring.send(request(1'b1, REG_START_PC, 32'h1ab, 4'd0), second_id);
    u_ring.receive(second_id, response, latency, reset_seen);
    if (latency != 1 || !response.err)
      fail($sformatf("request to a busy node answered after %0d cycles with err %0b, expected at once with err", latency,
                     response.err));
    u_ring.receive(first_id, response, latency, reset_seen);
    if (latency < 0 || response.err || response.data !== 32'h2)
      fail($sformatf("request before the busy one answered after %0d cycles, err %0b, data %08h", latency, response.err,
                     response.data));
    reg_expect(REG_START_PC, 32'h1ff, 32'h015, "START_PC after a rejected busy write");
    note("busy node answered");

    // pass own requests round the ring until their hop count runs out
    pass_own = 1'b1;
    hop_counts = '{4'd1, 4'd2, 4'd5, 4'd15};
    foreach (hop_counts[index]) begin
      logic [3:0] hops;
      hops = hop_counts[index];
      u_ring.transact(request(1'b0, REG_START_PC, 32'h0, hops), response, latency, reset_seen);
      if (latency < 0 || response.err || (response.data & 32'h1ff) !== 32'h015)
        fail($sformatf("read with %0d hops: latency %0d err %0b data %08h", hops, latency, response.err, response.data));
    end
    pass_own = 1'b0;
    u_ring.transact(request(1'b1, REG_START_PC, 32'h77, 4'd3), response, latency, reset_seen);
    if (latency != 1 || response.hops != 4'd2)
      fail($sformatf("request with 3 hops came back after %0d cycles with %0d hops", latency, response.hops));
    reg_expect(REG_START_PC, 32'h1ff, 32'h015, "START_PC after a request for another node");

    // responses pass unchanged, and a request in the stream is answered in a free slot
    repeat (12) @(posedge ring_clk);
    @(posedge ring_clk);
    for (int index = 0; index < 12; index++) begin
      ring_packet_t packet;
      int id;
      packet.valid = 1'b1;
      packet.kind = index % 2 == 0 ? KIND_READ_RESPONSE : KIND_WRITE_RESPONSE;
      packet.err = index % 3 == 0;
      packet.hops = 4'(index);
      packet.addr = 8'h40 + 8'(index);
      packet.data = $urandom();
      if (index == 2)
        packet = request(1'b0, REG_RD_BASE, 32'h0, 4'd0);
      u_ring.send(packet, id);
      ids.push_back(id);
    end
    foreach (ids[index]) begin
      u_ring.receive(ids[index], response, latency, reset_seen);
      if (index == 2 && (latency < 0 || response.err || response.data !== 32'h0001_2340))
        fail($sformatf("read inside a packet stream: latency %0d err %0b data %08h", latency, response.err, response.data));
      else if (index != 2 && latency != 1)
        fail($sformatf("response packet %0d not passed on in one cycle", index));
    end
    ids.delete();
    note("hops and pass-through of responses checked");

    // program load, with a word count restarted by IMEM_ADDR
    settings = random_memory(20, 40, 80);
    read_case("core_reset");
    reg_write(REG_IMEM_ADDR, params[P_START_PC]);
    reg_write(REG_IMEM_DATA, 32'hdead_beef);
    reg_write(REG_IMEM_DATA, 32'h0bad_f00d);
    load_program();
    set_windows();
    start_core();

    // writes that only a stopped core accepts
    reg_expect(REG_STATUS, 32'h3, 32'h1, "STATUS while running");
    reg_rejected(1'b1, REG_IMEM_ADDR, 32'h0, "IMEM_ADDR write while running");
    reg_rejected(1'b1, REG_IMEM_DATA, 32'h0, "IMEM_DATA write while running");
    reg_rejected(1'b1, REG_RD_BASE, 32'h0, "RD_BASE write while running");
    reg_rejected(1'b1, REG_WR_LIMIT, 32'h0, "WR_LIMIT write while running");
    reg_rejected(1'b1, REG_START_PC, 32'h0, "START_PC write while running");
    reg_rejected(1'b1, REG_CTRL, CTRL_START, "START while running");
    reg_expect(REG_STATUS, 32'h3, 32'h1, "STATUS after rejected writes");
    reg_expect(REG_RD_BASE, 32'hffff_ffc0, params[P_RD_BASE], "RD_BASE after a rejected write");
    reg_expect(REG_WR_LIMIT, 32'hffff_ffc0, params[P_WR_LIMIT], "WR_LIMIT after a rejected write");
    reg_expect(REG_START_PC, 32'h1ff, params[P_START_PC], "START_PC after a rejected write");
    reg_expect(REG_IMEM_ADDR, 32'h1ff, (program_last + 1) % PROGRAM_WORDS, "IMEM_ADDR after rejected writes");
    wait_stopped(budget(1), status);
    check_results("ring");

    // requests around a short core reset at several phases
    offsets = '{-23.7, -16.2, -11.9, -6.4, -2.6, 0.8, 3.1, 5.9, 8.7, 14.3, 21.5, 33.1};
    foreach (offsets[index])
      reset_around_request(offsets[index], 32'h100 + 32'(index) * 17);

    // forwarding goes on through a core reset
    @(posedge ring_clk);
    for (int index = 0; index < 8; index++) begin
      ring_packet_t packet;
      int id;
      packet = request(1'b0, REG_STATUS, 32'h0, 4'd1 + 4'(index));
      u_ring.send(packet, id);
      ids.push_back(id);
    end
    #(RING_HALF_NS * 6.0 + 1.3);
    rst_n = 1'b0;
    #5.0;
    rst_n = 1'b1;
    foreach (ids[index]) begin
      u_ring.receive(ids[index], response, latency, reset_seen);
      if (latency != 1)
        fail($sformatf("request for another node lost around a core reset (packet %0d)", index));
    end
    ids.delete();
    reg_expect(REG_STATUS, 32'hffff_ffff, 32'h2, "STATUS at the end");
    note($sformatf("%0d immediate error answers were repeated", busy_retries));
  endtask

  task automatic test_ring_reset();
    logic [31:0] status;
    bit answered;
    ring_packet_t response;
    int latency;
    int id;
    bit reset_seen;
    settings = random_memory(20, 40, 80);
    read_case("ring_reset");
    load_program();
    set_windows();
    start_core();
    reg_expect(REG_STATUS, 32'h3, 32'h1, "STATUS before the ring reset");

    for (int round = 0; round < 2; round++) begin
      // reset the ring while the node hands a request to the core
      @(posedge ring_clk);
      if (round == 0)
        u_ring.send(request(1'b0, REG_PC, 32'h0, 4'd0), id);
      else
        u_ring.send(request(1'b1, REG_STATUS, 32'h0, 4'd0), id);
      #(2.0 * RING_HALF_NS * 2.0 + 4.3 + 3.1 * real'(round));
      ring_rst_n = 1'b0;
      note($sformatf("ring reset %0d asserted", round));
      u_ring.receive(id, response, latency, reset_seen);
      if (latency > 0)
        note($sformatf("request answered before the ring reset, err %0b", response.err));
      repeat (3) @(posedge ring_clk);
      before_ring_fall();
      ring_rst_n = 1'b1;
      first_ring_access("ring reset", 1'b1, status, answered);
      if (answered && status[1:0] == 2'b00)
        fail($sformatf("STATUS %08h after ring reset", status));
    end

    // the core kept its registers and runs on
    reg_expect(REG_START_PC, 32'h1ff, params[P_START_PC], "START_PC after ring reset");
    reg_expect(REG_RD_BASE, 32'hffff_ffc0, params[P_RD_BASE], "RD_BASE after ring reset");
    reg_expect(REG_WR_LIMIT, 32'hffff_ffc0, params[P_WR_LIMIT], "WR_LIMIT after ring reset");
    wait_stopped(budget(1), status);
    check_results("ring_reset");

    // the ring works after
    reg_write(REG_START_PC, 32'h0000_0123);
    reg_expect(REG_START_PC, 32'h1ff, 32'h123, "START_PC written after ring reset");
    reg_write(REG_RD_LIMIT, 32'h0000_1000);
    reg_expect(REG_RD_LIMIT, 32'hffff_ffc0, 32'h0000_1000, "RD_LIMIT written after ring reset");
  endtask

  task automatic test_passthrough();
    logic [31:0] status;
    real phases[$];
    int resets_before;
    settings = random_memory(10, 30, 80);
    read_case("passthrough");
    load_program();
    set_windows();
    start_core();
    reg_expect(REG_STATUS, 32'h3, 32'h1, "STATUS before the pass-through resets");

    // reset the pass-through alone at several phases, in mid-traffic
    resets_before = u_pt.resets;
    phases = '{0.13, 0.41, 0.77, 0.93};
    foreach (phases[index]) begin
      repeat (37) @(posedge pt_clk);
      #(phases[index]);
      pt_rst_n = 1'b0;
      #(2.6 + 0.7 * real'(index));
      pt_rst_n = 1'b1;
    end
    repeat (20) @(posedge pt_clk);
    if (u_pt.resets - resets_before != phases.size() || u_pt.resumes != u_pt.resets)
      fail($sformatf("pass-through saw %0d resets and %0d restarts, expected %0d", u_pt.resets - resets_before, u_pt.resumes,
                     phases.size()));
    note($sformatf("%0d pass-through resets, %0d words checked", u_pt.resets - resets_before, u_pt.transfers));
    reg_expect(REG_STATUS, 32'h3, 32'h1, "STATUS after the pass-through resets");

    wait_stopped(budget(1), status);
    check_results("passthrough");
  endtask

  task automatic test_stop();
    logic [31:0] status;
    int reads_at_stop;
    int reads_done_at_stop;
    settings = random_memory(80, 160, 100);
    read_case("stop");
    load_program();
    set_windows();
    start_core();

    // stop with loads outstanding
    for (int waited = 0; waited < 20000 && u_checker.reads_outstanding() < 2; waited++)
      @(posedge clk);
    reads_at_stop = u_checker.reads_outstanding();
    reads_done_at_stop = u_checker.reads_done;
    if (reads_at_stop < 2)
      fail("never saw two loads outstanding");
    note($sformatf("STOP with %0d loads outstanding", reads_at_stop));
    reg_write(REG_CTRL, CTRL_STOP);
    forever begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_STOPPED])
        break;
      if (!status[STATUS_RUNNING])
        fail($sformatf("STATUS %08h while stopping", status));
      if (cycle - run_start_cycle > budget(1))
        break;
    end
    axi_quiet = 1'b1;
    note($sformatf("stopped after about %0d cycles, STATUS %02h, %0d loads completed after the STOP", cycle - run_start_cycle,
                   status, u_checker.reads_done - reads_done_at_stop));
    if (status !== 32'h2)
      fail($sformatf("STATUS %08h after STOP, expected 02", status));
    if (!(u_checker.idle() && !u_memory.busy()))
      fail("STATUS shows stopped with AXI traffic still open");
    if (u_checker.reads_done == reads_done_at_stop)
      fail("no load completed after the STOP");

    // a new program after the stop
    settings = random_memory(10, 30, 80);
    load_program();
    set_windows();
    start_core();
    reg_rejected(1'b1, REG_IMEM_ADDR, 32'h0, "IMEM_ADDR write while running");
    reg_rejected(1'b1, REG_IMEM_DATA, 32'hffff_ffff, "IMEM_DATA write while running");
    reg_rejected(1'b1, REG_RD_LIMIT, 32'h0, "RD_LIMIT write while running");
    reg_rejected(1'b1, REG_CTRL, CTRL_START, "START while running");
    wait_stopped(budget(1), status);
    check_results("stop rerun");
  endtask

  task automatic test_errors();
    logic [31:0] status;
    int reads_before;

    // window violation
    settings = random_memory(2, 10, 90);
    run_case("errors", 1);
    if (!params[P_STATUS][STATUS_READ_WINDOW] && !params[P_STATUS][STATUS_WRITE_WINDOW])
      fail($sformatf("errors case expects STATUS %02h, with no window error", params[P_STATUS]));
    reg_write(REG_STATUS, 32'h30);
    reg_expect(REG_STATUS, 32'hf7, params[P_STATUS] & ~32'h30, "STATUS after clearing the window errors");

    // error response on the first read
    settings.error_read_index = u_memory.reads_accepted;
    start_core();
    wait_stopped(budget(1), status);
    if (!status[STATUS_READ_RESPONSE] || status[STATUS_WRITE_RESPONSE] || !status[STATUS_STOPPED])
      fail($sformatf("STATUS %02h after SLVERR on a read, expected bits 6 and 1", status));
    wait_axi_idle(200, "read error");
    reg_write(REG_STATUS, 32'h40);
    reg_expect(REG_STATUS, 32'h40, 32'h0, "STATUS bit 6 after clearing");

    // error response on the first write
    settings.error_read_index = -1;
    settings.error_write_index = u_memory.writes_accepted;
    reg_write(REG_STATUS, 32'hf0);
    start_core();
    wait_stopped(budget(1), status);
    if (!status[STATUS_WRITE_RESPONSE] || status[STATUS_READ_RESPONSE] || !status[STATUS_STOPPED])
      fail($sformatf("STATUS %02h after SLVERR on a write, expected bits 7 and 1", status));
    wait_axi_idle(200, "write error");
    reg_write(REG_STATUS, 32'h80);
    reg_expect(REG_STATUS, 32'hf0, 32'h0, "error bits after clearing");

    // a fifth load with four unread stops the core, and its address never reaches the port
    settings = random_memory(2, 10, 90);
    reads_before = u_checker.reads_issued;
    run_case("load_overflow", 1);
    if (u_checker.reads_issued - reads_before != 4)
      fail($sformatf("%0d loads reached the port, expected 4", u_checker.reads_issued - reads_before));
    reg_write(REG_STATUS, 32'h1 << STATUS_LOAD_OVERFLOW);
    reg_expect(REG_STATUS, 32'hffff_ffff, 32'h2, "STATUS after clearing the overflow error");
  endtask

  // main sequence

  initial begin
    errors = 0;
    busy_retries = 0;
    cycle = 0;
    watchdog_ns = 0.0;
    window_armed = 1'b0;
    sweep_armed = 1'b0;
    stores_over_loads = 0;
    window_open_cycle = -1;
    window_close_cycle = -1;
    run_start_cycle = 0;
    run_cycles = 0;
    settings = fast_memory();
    ar_hold = 1'b0;
    r_hold = 1'b0;
    aw_hold = 1'b0;
    w_hold = 1'b0;
    b_hold = 1'b0;
    axi_armed = 1'b0;
    axi_quiet = 1'b1;
    axi_restart = 1'b0;
    rd_base = '0;
    rd_limit = '0;
    wr_base = '0;
    wr_limit = '0;
    ring_armed = 1'b0;
    pass_own = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
      watchdog_ns = 500.0e3;
    note($sformatf("run %s, clk period %0.3f ns", test, period_ns));

    power_on_reset();
    case (test)
      "workload": test_workload();
      "isa": begin
        test_plain("isa", 1);
        test_plain("idle_moves", 1);
        test_plain("fma", 1);
        test_plain("fma_rounding", 1);
      end
      "rotate": begin
        settings = random_memory(20, 45, 70);
        test_plain("rotate", 2);
        test_plain("lane_ops", 1);
        test_stall_sweep("rotate_stall");
      end
      "gload": test_gload();
      "spad": begin
        settings = random_memory(25, 45, 75);
        test_plain("spad", 2);
        test_stall_sweep("spad_stall");
      end
      "cross": begin
        settings = random_memory(2, 12, 75);
        test_plain("cross", 1);
        test_plain("scalar_ops", 1);
        test_plain("scalar_read", 1);
        test_stall_sweep("cross_stall");
      end
      "core_reset": test_core_reset();
      "ring": test_ring();
      "ring_reset": test_ring_reset();
      "passthrough": test_passthrough();
      "stop": test_stop();
      "errors": test_errors();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule

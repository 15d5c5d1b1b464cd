// Control partition unit bench

module control_tb;
  import vdsp_pkg::*;

  localparam logic [31:0] READ_BASE = 32'h0000_1000;
  localparam logic [31:0] READ_LIMIT = 32'h0000_8000;
  localparam logic [31:0] WRITE_BASE = 32'h0000_1000;
  localparam logic [31:0] WRITE_LIMIT = 32'h0000_8000;
  localparam int WATCHDOG = 4000;

  logic clk;
  logic rst_n;
  logic por_n;

  // slice bundles
  logic [3:0]   mv_valid [SLICES];
  logic [3:0]   mv_imm [SLICES];
  logic [63:0]  mv_src [SLICES];
  logic [15:0]  mv_dst [SLICES];
  logic [15:0]  mv_op [SLICES];
  logic [7:0]   mv_addr_a [SLICES];
  logic [7:0]   mv_addr_b [SLICES];
  logic         mv_xs_valid [SLICES];
  logic [15:0]  mv_xs_data [SLICES];
  logic         mv_stall [SLICES];
  logic         mv_clear [SLICES];
  logic         ld_valid [SLICES];
  logic [127:0] ld_data [SLICES];
  logic         st_valid [SLICES];
  logic [127:0] st_data [SLICES];
  logic         flag_valid [SLICES];
  logic [15:0]  flag_data [SLICES];
  int           slice_errors [SLICES];
  int           empty_reads [SLICES];
  int           slice_unread [SLICES];

  // AXI4
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic         axi_wlast;
  logic [255:0] axi_wdata;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         axi_rlast;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;

  // responder settings
  int           read_latency;
  logic         read_hold;
  logic         read_error;
  int           write_latency;
  logic         write_hold;
  logic         write_error;
  logic         ar_ready_enable;
  logic         aw_ready_enable;
  logic         w_ready_enable;
  int           axi_errors;
  int           reads_open;
  int           writes_open;
  int           reads_accepted;
  int           writes_accepted;

  // rotate and ring
  logic [4:0]   rot_ctl_amount;
  logic         rot_ctl_mode;
  logic         rot_ctl_stall;
  logic         cfg_req;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic         cfg_err;
  logic [31:0]  cfg_rdata;
  logic         cfg_in_reset;
  logic [7:0]   scan_out;

  int           errors;
  int           cycle;
  logic         reset_acted = 1'b0;
  int           clear_pulses;
  logic [127:0] program_words [512];

  initial clk = 1'b0;
  always #0.588 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (mv_clear[0]) begin
      clear_pulses <= clear_pulses + 1;
    end
  end

  control dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .por_n            (por_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out),
    .mv_s0_valid      (mv_valid[0]),
    .mv_s0_imm        (mv_imm[0]),
    .mv_s0_src        (mv_src[0]),
    .mv_s0_dst        (mv_dst[0]),
    .mv_s0_op         (mv_op[0]),
    .mv_s0_addr_a     (mv_addr_a[0]),
    .mv_s0_addr_b     (mv_addr_b[0]),
    .mv_s0_xs_valid   (mv_xs_valid[0]),
    .mv_s0_xs_data    (mv_xs_data[0]),
    .mv_s0_stall      (mv_stall[0]),
    .mv_s0_clear      (mv_clear[0]),
    .ld_s0_valid      (ld_valid[0]),
    .ld_s0_data       (ld_data[0]),
    .st_s0_valid      (st_valid[0]),
    .st_s0_data       (st_data[0]),
    .flag_s0_valid    (flag_valid[0]),
    .flag_s0_data     (flag_data[0]),
    .mv_s1_valid      (mv_valid[1]),
    .mv_s1_imm        (mv_imm[1]),
    .mv_s1_src        (mv_src[1]),
    .mv_s1_dst        (mv_dst[1]),
    .mv_s1_op         (mv_op[1]),
    .mv_s1_addr_a     (mv_addr_a[1]),
    .mv_s1_addr_b     (mv_addr_b[1]),
    .mv_s1_xs_valid   (mv_xs_valid[1]),
    .mv_s1_xs_data    (mv_xs_data[1]),
    .mv_s1_stall      (mv_stall[1]),
    .mv_s1_clear      (mv_clear[1]),
    .ld_s1_valid      (ld_valid[1]),
    .ld_s1_data       (ld_data[1]),
    .st_s1_valid      (st_valid[1]),
    .st_s1_data       (st_data[1]),
    .flag_s1_valid    (flag_valid[1]),
    .flag_s1_data     (flag_data[1]),
    .mv_s2_valid      (mv_valid[2]),
    .mv_s2_imm        (mv_imm[2]),
    .mv_s2_src        (mv_src[2]),
    .mv_s2_dst        (mv_dst[2]),
    .mv_s2_op         (mv_op[2]),
    .mv_s2_addr_a     (mv_addr_a[2]),
    .mv_s2_addr_b     (mv_addr_b[2]),
    .mv_s2_xs_valid   (mv_xs_valid[2]),
    .mv_s2_xs_data    (mv_xs_data[2]),
    .mv_s2_stall      (mv_stall[2]),
    .mv_s2_clear      (mv_clear[2]),
    .ld_s2_valid      (ld_valid[2]),
    .ld_s2_data       (ld_data[2]),
    .st_s2_valid      (st_valid[2]),
    .st_s2_data       (st_data[2]),
    .flag_s2_valid    (flag_valid[2]),
    .flag_s2_data     (flag_data[2]),
    .mv_s3_valid      (mv_valid[3]),
    .mv_s3_imm        (mv_imm[3]),
    .mv_s3_src        (mv_src[3]),
    .mv_s3_dst        (mv_dst[3]),
    .mv_s3_op         (mv_op[3]),
    .mv_s3_addr_a     (mv_addr_a[3]),
    .mv_s3_addr_b     (mv_addr_b[3]),
    .mv_s3_xs_valid   (mv_xs_valid[3]),
    .mv_s3_xs_data    (mv_xs_data[3]),
    .mv_s3_stall      (mv_stall[3]),
    .mv_s3_clear      (mv_clear[3]),
    .ld_s3_valid      (ld_valid[3]),
    .ld_s3_data       (ld_data[3]),
    .st_s3_valid      (st_valid[3]),
    .st_s3_data       (st_data[3]),
    .flag_s3_valid    (flag_valid[3]),
    .flag_s3_data     (flag_data[3]),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wlast        (axi_wlast),
    .axi_wdata        (axi_wdata),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rlast        (axi_rlast),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .rot_ctl_amount   (rot_ctl_amount),
    .rot_ctl_mode     (rot_ctl_mode),
    .rot_ctl_stall    (rot_ctl_stall),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_err          (cfg_err),
    .cfg_rdata        (cfg_rdata),
    .cfg_in_reset     (cfg_in_reset)
  );

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    control_tb_slice #(.INDEX(k)) u_slice (
      .clk         (clk),
      .rst_n       (rst_n),
      .mv_valid    (mv_valid[k]),
      .mv_imm      (mv_imm[k]),
      .mv_src      (mv_src[k]),
      .mv_dst      (mv_dst[k]),
      .mv_op       (mv_op[k]),
      .mv_addr_a   (mv_addr_a[k]),
      .mv_addr_b   (mv_addr_b[k]),
      .mv_xs_valid (mv_xs_valid[k]),
      .mv_xs_data  (mv_xs_data[k]),
      .mv_stall    (mv_stall[k]),
      .mv_clear    (mv_clear[k]),
      .ld_valid    (ld_valid[k]),
      .ld_data     (ld_data[k]),
      .st_valid    (st_valid[k]),
      .st_data     (st_data[k]),
      .flag_valid  (flag_valid[k]),
      .flag_data   (flag_data[k]),
      .errors      (slice_errors[k]),
      .empty_reads (empty_reads[k])
    );
    assign slice_unread[k] = u_slice.unread;
  end

  control_tb_axi #(.READ_LIMIT(LOAD_LIMIT)) u_axi (
    .clk             (clk),
    .active          (reset_acted),
    .read_latency    (read_latency),
    .read_hold       (read_hold),
    .read_error      (read_error),
    .write_latency   (write_latency),
    .write_hold      (write_hold),
    .write_error     (write_error),
    .ar_ready_enable (ar_ready_enable),
    .aw_ready_enable (aw_ready_enable),
    .w_ready_enable  (w_ready_enable),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wlast       (axi_wlast),
    .axi_wdata       (axi_wdata),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rlast       (axi_rlast),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .errors          (axi_errors),
    .reads_open      (reads_open),
    .writes_open     (writes_open),
    .reads_accepted  (reads_accepted),
    .writes_accepted (writes_accepted)
  );

  // checks

  task automatic fail(string message);
    $display("FAIL at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  task automatic expect_equal(string what, longint actual, longint expected);
    if (actual != expected) begin
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, actual, expected));
    end
  endtask

  task automatic expect_word(string what, logic [255:0] actual, logic [255:0] expected);
    if (actual !== expected) begin
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, actual, expected));
    end
  endtask

  // judge nothing before the first reset has acted, since registers start at random
  always @(posedge clk) begin
    if (!rst_n && cycle >= 2) begin
      reset_acted <= 1'b1;
    end
  end

  // reset holds control until every AXI transfer in flight is done
  logic arvalid_before;
  logic awvalid_before;
  always @(posedge clk) begin
    arvalid_before <= axi_arvalid;
    awvalid_before <= axi_awvalid;
    if (cfg_in_reset && reset_acted) begin
      if (axi_arvalid && !arvalid_before) begin
        fail("new AR presented while control is in reset");
      end
      if (axi_awvalid && !awvalid_before) begin
        fail("new AW presented while control is in reset");
      end
      for (int k = 0; k < SLICES; k++) begin
        if (ld_valid[k]) begin
          fail("load data sent to a slice while control is in reset");
        end
      end
    end
  end

  // encoding

  function automatic logic [31:0] move_immediate(int destination, int opcode, int value, int guard = 0, int invert = 0);
    return {2'(guard), 1'(invert), 5'(destination), 4'(opcode), 1'b1, 19'(value)};
  endfunction

  function automatic logic [31:0] move_port(int destination, int opcode, int port, int index, int guard = 0, int invert = 0);
    return {2'(guard), 1'(invert), 5'(destination), 4'(opcode), 1'b0, 10'd0, 5'(port), 4'(index)};
  endfunction

  function automatic logic [31:0] tag(int value);
    return move_immediate(DST_VR, 0, value);
  endfunction

  // slot 3 always carries the trace tag
  task automatic put(int address, logic [31:0] slot0, logic [31:0] slot1 = 0, logic [31:0] slot2 = 0);
    program_words[address] = {tag(address), slot2, slot1, slot0};
  endtask

  // The stand-in slices mark their index in the top lane, and control sends zero above it.
  function automatic logic [127:0] store_pattern(int value, int slice);
    return 128'({LANES{16'(value)}} ^ (VW'(slice) << (VW - 8)));
  endfunction

  // the lanes of each slice in a 256-bit beat
  function automatic logic [255:0] lanes_of(logic [255:0] word);
    return {128'(word[128 +: VW]), 128'(word[0 +: VW])};
  endfunction

  // ring access

  task automatic cfg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int wait_cycles;
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge clk);
    cfg_req = 1'b0;
    wait_cycles = 0;
    while (!cfg_ack) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > 20) begin
        fail("no cfg_ack");
        break;
      end
    end
    read_data = cfg_rdata;
    error = cfg_err;
    @(negedge clk);
    if (cfg_ack) begin
      fail("cfg_ack longer than one cycle");
    end
  endtask

  task automatic cfg_write_expect(logic [7:0] address, logic [31:0] data, logic expect_error = 1'b0);
    logic [31:0] read_data;
    logic error;
    cfg_access(1'b1, address, data, read_data, error);
    if (error !== expect_error) begin
      fail($sformatf("write of 0x%0h to register 0x%0h answered err=%0b", data, address, error));
    end
  endtask

  task automatic cfg_read(logic [7:0] address, output logic [31:0] value, input logic expect_error = 1'b0);
    logic error;
    cfg_access(1'b0, address, 32'd0, value, error);
    if (error !== expect_error) begin
      fail($sformatf("read of register 0x%0h answered err=%0b", address, error));
    end
  endtask

  task automatic load_program(int first, int last);
    cfg_write_expect(REG_IMEM_ADDR, 32'(first));
    for (int a = first; a <= last; a++) begin
      for (int w = 0; w < 4; w++) begin
        cfg_write_expect(REG_IMEM_DATA, program_words[a][32*w +: 32]);
      end
    end
  endtask

  task automatic set_windows();
    cfg_write_expect(REG_RD_BASE, READ_BASE);
    cfg_write_expect(REG_RD_LIMIT, READ_LIMIT);
    cfg_write_expect(REG_WR_BASE, WRITE_BASE);
    cfg_write_expect(REG_WR_LIMIT, WRITE_LIMIT);
  endtask

  task automatic start_at(int address);
    cfg_write_expect(REG_START_PC, 32'(address));
    cfg_write_expect(REG_CTRL, 32'h1);
  endtask

  task automatic wait_stopped(output logic [31:0] status);
    int waited;
    waited = 0;
    do begin
      repeat (10) @(negedge clk);
      cfg_read(REG_STATUS, status);
      waited += 15;
      if (waited > WATCHDOG) begin
        fail("core did not stop");
        break;
      end
    end while (status[0]);
  endtask

  task automatic run(int first, int last, int start, output logic [31:0] status);
    load_program(first, last);
    g_slice[0].u_slice.trace.delete();
    start_at(start);
    wait_stopped(status);
  endtask

  task automatic expect_list(string what, int actual[$], int expected[$]);
    if (actual != expected) begin
      fail($sformatf("%s %p, expected %p", what, actual, expected));
    end
  endtask

  task automatic expect_trace(int expected[$]);
    int actual[$];
    actual = g_slice[0].u_slice.trace;
    if (actual != expected) begin
      fail($sformatf("trace %p, expected %p", actual, expected));
    end
    g_slice[0].u_slice.trace.delete();
  endtask

  task automatic expect_mailbox(logic [31:0] expected);
    logic [31:0] value;
    cfg_read(REG_MBOX, value);
    expect_equal("MBOX", value, expected);
  endtask

  function automatic logic [255:0] memory_word(logic [31:0] address);
    return u_axi.memory[address[31:5]];
  endfunction

  task automatic fill_memory();
    for (int w = 0; w < 1024; w++) begin
      u_axi.memory[w] = {8{32'(w) ^ 32'hA5A5_0000}};
    end
  endtask

  // tests

  // scalar ALU, register file and guard latency
  task automatic test_scalar();
    logic [31:0] status;
    $display("test scalar: ALU, register file, guards seen two instructions later");
    put(0, move_immediate(DST_SR, 1, 5), move_immediate(DST_SR, 2, 7), move_immediate(DST_SR, 3, -1));
    put(1, move_port(DST_SALU_A, 0, SRC_SR, 1), move_port(DST_SALU_T, 0, SRC_SR, 2), move_immediate(DST_GRD, 0, 1));
    put(2, move_port(DST_SR, 4, SRC_SALU, 0), move_immediate(DST_SR, 6, 99, 1), move_port(DST_SALU_A, 0, SRC_SR, 3));
    put(3, move_port(DST_SALU_T, 1, SRC_SR, 4), move_immediate(DST_SR, 7, 50, 1));
    put(4, move_port(DST_SALU_A, 0, SRC_SALU, 0), move_port(DST_SALU_T, 0, SRC_SR, 7), move_port(DST_SR, 8, SRC_SR, 6));
    put(5, move_port(DST_SALU_A, 0, SRC_SALU, 0), move_port(DST_SALU_T, 0, SRC_SR, 8), move_immediate(DST_JMP, 1, 0));
    put(6, move_port(DST_MBOX, 0, SRC_SALU, 0));
    put(7, 0);
    put(8, 0);
    put(9, move_immediate(DST_MBOX, 0, 1));
    run(0, 9, 0, status);
    expect_equal("STATUS", status, 32'h6);
    expect_trace('{0, 1, 2, 3, 4, 5, 6, 7, 8});
    expect_mailbox(32'd37);
  endtask

  // jumps and halt with three delay slots, with a stall inside the slots
  task automatic test_jumps();
    logic [31:0] status;
    $display("test jumps: three delay slots, jump in a delay slot, stall in a delay slot");
    read_latency = 15;
    put(10, move_immediate(DST_JMP, 0, 20));
    for (int a = 11; a <= 14; a++) put(a, 0);
    put(20, move_immediate(DST_JMP, 0, 30));
    put(21, move_immediate(DST_JMP, 0, 40));
    for (int a = 22; a <= 24; a++) put(a, 0);
    put(30, 0);
    put(31, 0);
    put(40, move_immediate(DST_GLD, 0, 32'h1000), move_immediate(DST_JMP, 0, 50));
    put(41, move_port(DST_FMA_A, 0, SRC_LRB, 0));
    for (int a = 42; a <= 44; a++) put(a, 0);
    put(50, move_immediate(DST_JMP, 1, 0));
    for (int a = 51; a <= 54; a++) put(a, 0);
    run(10, 54, 10, status);
    expect_equal("STATUS", status, 32'h6);
    expect_trace('{10, 11, 12, 13, 20, 21, 22, 23, 30, 40, 41, 42, 43, 50, 51, 52, 53});
    read_latency = 3;
  endtask

  // a load with four unread ones stops the core with the overflow error and never reaches AR
  task automatic test_load_limit();
    logic [31:0] status;
    logic [31:0] value;
    int accepted;
    int clears;
    int expected[$];
    $display("test load overflow: load 5 with four unread stops the core");
    read_hold = 1'b1;
    accepted = reads_accepted;
    for (int k = 0; k <= 4; k++) begin
      put(60 + k, move_immediate(DST_GLD, 0, 32'h1000 + 64 * k));
      if (k < 4) expected.push_back(60 + k);
    end
    put(65, 0);
    load_program(60, 65);
    g_slice[0].u_slice.trace.delete();
    clears = clear_pulses;
    start_at(60);
    repeat (40) @(negedge clk);
    expect_equal("reads accepted", reads_accepted - accepted, 4);
    cfg_read(REG_STATUS, status);
    expect_equal("STATUS while draining", status, 32'h101);
    read_hold = 1'b0;
    wait_stopped(status);
    expect_equal("STATUS", status, 32'h102);
    expect_equal("reads accepted after data", reads_accepted - accepted, 4);
    expect_equal("clear pulses", clear_pulses - clears, 1);
    expect_equal("reads open", reads_open, 0);
    expect_trace(expected);
    cfg_read(REG_PC, value);
    expect_equal("PC", value, 64);
    for (int k = 0; k < SLICES; k++) begin
      expect_equal("slice buffer after clear", slice_unread[k], 0);
    end
    cfg_write_expect(REG_STATUS, 32'h100);
    cfg_read(REG_STATUS, status);
    expect_equal("STATUS after clear", status, 32'h2);
  endtask

  // at the limit, a load with a buffer read in the same instruction goes on
  task automatic test_load_with_read();
    logic [31:0] status;
    int expected[$];
    $display("test load with read: no stall at the limit when the same instruction reads");
    for (int k = 0; k < LOAD_LIMIT; k++) begin
      put(70 + k, move_immediate(DST_GLD, 0, 32'h1000 + 64 * k));
    end
    put(70 + LOAD_LIMIT, move_port(DST_FMA_A, 0, SRC_LRB, 0), move_immediate(DST_GLD, 0, 32'h2000));
    for (int k = 1; k <= LOAD_LIMIT; k++) begin
      put(70 + LOAD_LIMIT + k, move_port(DST_FMA_A, 0, SRC_LRB, 0));
    end
    put(71 + 2 * LOAD_LIMIT, move_immediate(DST_JMP, 1, 0));
    for (int k = 2; k <= 5; k++) put(70 + 2 * LOAD_LIMIT + k, 0);
    for (int a = 70; a <= 74 + 2 * LOAD_LIMIT; a++) expected.push_back(a);
    run(70, 75 + 2 * LOAD_LIMIT, 70, status);
    expect_equal("STATUS", status, 32'h6);
    expect_trace(expected);
  endtask

  // a full store queue stalls; a load after stores waits for their responses
  task automatic test_stores();
    logic [31:0] status;
    logic [255:0] word;
    int accepted;
    $display("test stores: queue full, load after store, copy through the return buffer");
    aw_ready_enable = 1'b0;
    accepted = writes_accepted;
    put(90, move_immediate(DST_GSA, 0, 32'h2000));
    put(91, 0);
    put(92, move_immediate(DST_GST, 0, 16'h1111));
    put(93, move_immediate(DST_GST, 0, 16'h2222));
    put(94, move_immediate(DST_GST, 0, 16'h3333));
    put(95, move_immediate(DST_GST, 0, 16'h4444));
    put(96, move_immediate(DST_GLD, 0, 32'h2000));
    put(97, move_port(DST_GST, 0, SRC_LRB, 0));
    put(98, move_immediate(DST_JMP, 1, 0));
    for (int a = 99; a <= 102; a++) put(a, 0);
    load_program(90, 102);
    g_slice[0].u_slice.trace.delete();
    start_at(90);
    repeat (40) @(negedge clk);
    expect_trace('{90, 91, 92, 93, 94});
    expect_equal("writes accepted", writes_accepted - accepted, 0);
    aw_ready_enable = 1'b1;
    wait_stopped(status);
    expect_equal("STATUS", status, 32'h6);
    expect_trace('{95, 96, 97, 98, 99, 100, 101});
    for (int k = 0; k < 4; k++) begin
      word = memory_word(32'h2000 + 64 * k);
      expect_word("store beat 0", word, {store_pattern(16'h1111 * (k + 1), 1), store_pattern(16'h1111 * (k + 1), 0)});
      word = memory_word(32'h2000 + 64 * k + 32);
      expect_word("store beat 1", word, {store_pattern(16'h1111 * (k + 1), 3), store_pattern(16'h1111 * (k + 1), 2)});
    end
    word = memory_word(32'h2100);
    expect_word("copied beat 0", word, {2{store_pattern(16'h1111, 0)}});
    word = memory_word(32'h2120);
    expect_word("copied beat 1", word, {2{store_pattern(16'h1111, 0)}});
    test_load_then_store();
  endtask

  // a store in the same instruction as a load lands after the load has read
  task automatic test_load_then_store();
    logic [31:0] status;
    logic [255:0] old0;
    logic [255:0] old1;
    logic [255:0] word;
    $display("test load then store: the load of a stored address returns the old data");
    read_latency = 20;
    old0 = memory_word(32'h4000);
    old1 = memory_word(32'h4020);
    put(240, move_immediate(DST_GSA, 0, 32'h4000));
    put(241, 0);
    put(242, move_immediate(DST_GST, 0, 16'h9999), move_immediate(DST_GLD, 0, 32'h4000));
    put(243, move_port(DST_GST, 0, SRC_LRB, 0));
    put(244, move_immediate(DST_JMP, 1, 0));
    for (int a = 245; a <= 248; a++) put(a, 0);
    run(240, 248, 240, status);
    expect_equal("STATUS", status, 32'h6);
    word = memory_word(32'h4000);
    expect_word("stored beat 0", word, {store_pattern(16'h9999, 1), store_pattern(16'h9999, 0)});
    word = memory_word(32'h4040);
    expect_word("copied old beat 0", word, lanes_of(old0) ^ {128'(1) << (VW - 8), 128'd0});
    word = memory_word(32'h4060);
    expect_word("copied old beat 1", word, lanes_of(old1) ^ {128'(3) << (VW - 8), 128'(2) << (VW - 8)});
    read_latency = 3;
  endtask

  // a buffer read issues exactly when the load data can be in the slice buffers by its X stage
  int ld_seen_cycle;
  int read_seen_cycle;
  always @(posedge clk) begin
    if (ld_valid[3]) begin
      ld_seen_cycle <= cycle;
    end
    if (mv_valid[0][0] && !mv_imm[0][0] && mv_src[0][7:3] == SRC_LRB) begin
      read_seen_cycle <= cycle;
    end
  end

  task automatic test_buffer_timing();
    logic [31:0] status;
    $display("test buffer timing: read of lrb waits for the data and no longer");
    for (int latency = 1; latency <= 12; latency += 11) begin
      read_latency = latency;
      put(110, move_immediate(DST_GLD, 0, 32'h1040));
      put(111, move_port(DST_FMA_A, 0, SRC_LRB, 0));
      put(112, move_immediate(DST_JMP, 1, 0));
      for (int a = 113; a <= 116; a++) put(a, 0);
      run(110, 116, 110, status);
      expect_equal("STATUS", status, 32'h6);
      expect_trace('{110, 111, 112, 113, 114, 115});
      if (latency > 8) begin
        expect_equal("read issue after data", read_seen_cycle - ld_seen_cycle, 1);
      end
      for (int k = 0; k < SLICES; k++) begin
        expect_equal("empty reads", empty_reads[k], 0);
      end
    end
    read_latency = 3;
  endtask

  // xs rides in the next issued bundle; xl is read exactly three instructions later across stalls
  task automatic test_cross();
    logic [31:0] status;
    logic [31:0] expected;
    int xin[$];
    $display("test cross: xs in the next issued bundle, xl latency 3 with stalls");
    read_latency = 12;
    g_slice[0].u_slice.xin_trace.delete();
    put(120, move_immediate(DST_XS, 0, 16'h0ABC));
    put(121, 0);
    put(122, move_immediate(DST_GLD, 0, 32'h1000), move_immediate(DST_XS, 0, 16'h0DEF));
    put(123, move_port(DST_FMA_A, 0, SRC_LRB, 0));
    put(124, move_immediate(DST_XL, 8 + 2, 16'h1234));
    put(125, move_immediate(DST_XL, 8 + 0, 16'h5555));
    put(126, move_immediate(DST_GLD, 0, 32'h1000));
    put(127, move_port(DST_FMA_A, 0, SRC_LRB, 0), move_port(DST_SR, 9, SRC_XL0, 0), move_port(DST_SR, 10, SRC_XL1, 0));
    put(128, move_port(DST_SR, 11, SRC_XL0, 0));
    put(129, move_immediate(DST_XL, 0, 16'h8000));
    put(130, move_port(DST_SALU_A, 0, SRC_SR, 9), move_port(DST_SALU_T, 4, SRC_SR, 10));
    put(131, move_port(DST_SALU_A, 0, SRC_SALU, 0), move_port(DST_SALU_T, 4, SRC_SR, 11));
    put(132, move_port(DST_SALU_A, 0, SRC_SALU, 0), move_port(DST_SALU_T, 4, SRC_XL0, 0));
    put(133, move_port(DST_MBOX, 0, SRC_SALU, 0), move_immediate(DST_JMP, 1, 0));
    for (int a = 134; a <= 137; a++) put(a, 0);
    run(120, 137, 120, status);
    expect_equal("STATUS", status, 32'h6);
    xin = g_slice[0].u_slice.xin_trace;
    expect_list("xs arrivals", xin, '{(121 << 16) | 16'h0ABC, (123 << 16) | 16'h0DEF});
    expected = 32'h0234_1234 ^ 32'h2234_3234 ^ 32'h4555_5555;
    for (int k = 0; k < SLICES; k++) begin
      expected ^= 32'((2 ** LANES - 1) ^ k) << (k * LANES);
    end
    expect_mailbox(expected);
    read_latency = 3;
  endtask

  // address generators: read in D, advance once, a write in S beats the next advance
  task automatic test_generators();
    logic [31:0] status;
    int bank_a[$];
    int bank_b[$];
    $display("test address generators: advance, write hazard, two triggers of one bank, writes during a stall");
    $display("  two writes of one generator port in one instruction: the lower slot wins");
    g_slice[0].u_slice.bank_a_trace.delete();
    g_slice[0].u_slice.bank_b_trace.delete();
    put(149, move_immediate(DST_AG0, 1, 3), move_immediate(DST_AG1, 1, 5));
    put(150, move_immediate(DST_AG0, 0, 10), move_immediate(DST_AG0, 1, 7));
    put(151, 0);
    put(152, move_immediate(DST_SPA, 0, 0), move_immediate(DST_SPB, 0, 0));
    put(153, move_immediate(DST_SPA, 0, 0), move_immediate(DST_AG0, 0, 100));
    put(154, move_immediate(DST_SPA, 0, 0), move_port(DST_SR, 0, SRC_AG0, 0));
    put(155, move_immediate(DST_SPA, 0, 0), 0, move_immediate(DST_SPA, 1, 0));
    put(156, move_immediate(DST_SPA, 0, 0), move_port(DST_SR, 12, SRC_AG0, 0));
    put(157, move_immediate(DST_JMP, 0, 162));
    for (int a = 158; a <= 161; a++) put(a, 0);
    put(162, move_immediate(DST_GLD, 0, 32'h1000), move_immediate(DST_AG0, 0, 50), move_immediate(DST_GRD, 1, 1));
    put(163, move_port(DST_FMA_A, 0, SRC_LRB, 0), move_immediate(DST_SR, 13, 1, 2), move_immediate(DST_SPA, 0, 0));
    put(164, move_immediate(DST_SPA, 0, 0), move_immediate(DST_SR, 14, 2, 2));
    put(165, move_port(DST_SALU_A, 0, SRC_SR, 13), move_port(DST_SALU_T, 0, SRC_SR, 14));
    put(166, move_port(DST_SALU_A, 0, SRC_SALU, 0), move_port(DST_SALU_T, 0, SRC_SR, 12));
    put(167, move_port(DST_SALU_A, 0, SRC_SALU, 0), move_port(DST_SALU_T, 0, SRC_SR, 0));
    put(168, move_port(DST_MBOX, 0, SRC_SALU, 0), move_immediate(DST_JMP, 1, 0));
    for (int a = 169; a <= 172; a++) put(a, 0);
    run(149, 172, 149, status);
    expect_equal("STATUS", status, 32'h6);
    bank_a = g_slice[0].u_slice.bank_a_trace;
    bank_b = g_slice[0].u_slice.bank_b_trace;
    expect_list("bank A addresses", bank_a, '{10, 13, 16, 100, 103, 106, 50});
    expect_list("bank B addresses", bank_b, '{0});
    expect_mailbox(32'd127);
  endtask

  // rotate control comes from the rotc value seen in D; its stall bit is the bubble bit
  int rotate_trace [$];
  always @(posedge clk) begin
    if (reset_acted && rot_ctl_stall !== mv_stall[0]) begin
      fail("rot_ctl_stall differs from the bubble bit");
    end
    if (mv_valid[0][1] && mv_dst[0][7:4] == 4'(DST_ROT - 16)) begin
      rotate_trace.push_back({rot_ctl_mode, rot_ctl_amount});
    end
  end

  task automatic test_rotate();
    logic [31:0] status;
    $display("test rotate: control seen two instructions after the rotc write");
    rotate_trace.delete();
    put(250, 0, move_immediate(DST_ROT, 0, 1), move_immediate(DST_ROTC, 0, 32'h25));
    put(251, 0, move_immediate(DST_ROT, 0, 2));
    put(252, 0, move_immediate(DST_ROT, 0, 3), move_immediate(DST_ROTC, 0, 32'h0A));
    put(253, move_immediate(DST_JMP, 1, 0), move_immediate(DST_ROT, 0, 4));
    for (int a = 254; a <= 257; a++) put(a, 0);
    run(250, 257, 250, status);
    expect_equal("STATUS", status, 32'h6);
    expect_list("rotate controls", rotate_trace, '{0, 0, 32'h25, 32'h25});
  endtask

  // window and response errors set their status bit and stop the core
  task automatic run_error(string name, int first, int bit_index);
    logic [31:0] status;
    run(first, first + 7, first, status);
    expect_equal({name, " STATUS"}, status, 32'h2 | (32'h1 << bit_index));
    cfg_write_expect(REG_STATUS, 32'h1 << bit_index);
    cfg_read(REG_STATUS, status);
    expect_equal({name, " STATUS after clear"}, status, 32'h2);
  endtask

  task automatic test_errors();
    logic [31:0] value;
    $display("test errors: windows and error responses");
    put(170, move_immediate(DST_GLD, 0, 32'h9000), move_immediate(DST_MBOX, 0, 32'h170));
    put(171, move_immediate(DST_MBOX, 0, 32'h171), move_immediate(DST_JMP, 0, 171));
    for (int a = 172; a <= 177; a++) put(a, 0);
    run_error("read window", 170, 4);
    expect_mailbox(32'h170);
    cfg_read(REG_PC, value);
    expect_equal("PC after read window error", value, 171);
    put(180, move_immediate(DST_GSA, 0, 32'h0100));
    put(181, 0);
    put(182, move_immediate(DST_GST, 0, 16'h5A5A), move_immediate(DST_MBOX, 0, 32'h182));
    put(183, move_immediate(DST_MBOX, 0, 32'h183), move_immediate(DST_JMP, 0, 183));
    for (int a = 184; a <= 187; a++) put(a, 0);
    run_error("write window", 180, 5);
    expect_mailbox(32'h182);
    cfg_read(REG_PC, value);
    expect_equal("PC after write window error", value, 183);
    read_error = 1'b1;
    put(190, move_immediate(DST_GLD, 0, 32'h1000));
    put(191, move_port(DST_GST, 0, SRC_LRB, 0));
    put(192, move_immediate(DST_JMP, 0, 192));
    for (int a = 193; a <= 197; a++) put(a, 0);
    put(191, move_port(DST_FMA_A, 0, SRC_LRB, 0));
    run_error("read response", 190, 6);
    read_error = 1'b0;
    write_error = 1'b1;
    put(200, move_immediate(DST_GSA, 0, 32'h3000));
    put(201, 0);
    put(202, move_immediate(DST_GST, 0, 16'h6B6B));
    put(203, move_immediate(DST_JMP, 0, 203));
    for (int a = 204; a <= 207; a++) put(a, 0);
    run_error("write response", 200, 7);
    write_error = 1'b0;
  endtask

  // ring registers while running and stopped
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] status;
    $display("test registers: access rules while running and stopped");
    cfg_read(8'h07, value, 1'b1);
    expect_equal("unmapped read", value, 0);
    cfg_write_expect(8'h3F, 32'h1, 1'b1);
    cfg_write_expect(REG_IMEM_ADDR, 32'h1AB);
    cfg_read(REG_IMEM_ADDR, value);
    expect_equal("IMEM_ADDR", value, 32'h1AB);
    cfg_read(REG_RD_LIMIT, value);
    expect_equal("RD_LIMIT", value, READ_LIMIT);
    put(210, move_immediate(DST_JMP, 0, 210));
    for (int a = 211; a <= 214; a++) put(a, 0);
    load_program(210, 214);
    start_at(210);
    cfg_read(REG_STATUS, status);
    expect_equal("STATUS running", status, 32'h1);
    cfg_write_expect(REG_CTRL, 32'h1, 1'b1);
    cfg_write_expect(REG_IMEM_ADDR, 32'h0, 1'b1);
    cfg_write_expect(REG_IMEM_DATA, 32'h0, 1'b1);
    cfg_write_expect(REG_START_PC, 32'h0, 1'b1);
    cfg_write_expect(REG_RD_BASE, 32'h0, 1'b1);
    cfg_write_expect(REG_WR_LIMIT, 32'h0, 1'b1);
    cfg_read(REG_START_PC, value);
    expect_equal("START_PC unchanged", value, 210);
    cfg_write_expect(REG_CTRL, 32'h2);
    wait_stopped(status);
    expect_equal("STATUS stopped", status, 32'h2);
    cfg_write_expect(REG_CTRL, 32'h2);
    cfg_read(REG_STATUS, status);
    expect_equal("STATUS after second stop", status, 32'h2);
  endtask

  // core reset in mid-traffic drains the AXI master before control leaves reset
  task automatic core_reset(int cycles);
    logic [31:0] value;
    logic error;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    // The reset clears the rotate control of the last rotate. The network reloads it at every
    // rotate, so only these ports show a bit that the reset left behind.
    expect_equal("rotate control in reset", {rot_ctl_mode, rot_ctl_amount}, 0);
    rst_n = 1'b1;
    while (cfg_in_reset) begin
      @(negedge clk);
    end
    expect_equal("reads open at release", reads_open, 0);
    expect_equal("writes open at release", writes_open, 0);
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = REG_STATUS;
    @(negedge clk);
    cfg_req = 1'b0;
    while (!cfg_ack) @(negedge clk);
    expect_equal("STATUS after reset", cfg_rdata, 32'h2);
    expect_equal("err after reset", cfg_err, 0);
    set_windows();
  endtask

  // Open AW again a number of falling edges after it is set, while a task goes on. This stands
  // in for a fork, which Verilator's split functions fail to compile in sign-off's runs.
  int aw_ready_edges = 0;
  always @(negedge clk) begin
    if (aw_ready_edges > 0) begin
      aw_ready_edges--;
      if (aw_ready_edges == 0) begin
        aw_ready_enable = 1'b1;
      end
    end
  end

  task automatic test_core_reset();
    logic [31:0] status;
    int accepted;
    $display("test core reset: drain with a write address held and with reads outstanding");
    // presented AW held through reset, beats completed after it
    aw_ready_enable = 1'b0;
    write_latency = 20;
    put(220, move_immediate(DST_GSA, 0, 32'h3000));
    put(221, 0);
    put(222, move_immediate(DST_GST, 0, 16'h7777));
    put(223, move_immediate(DST_GLD, 0, 32'h1000));
    put(224, move_immediate(DST_JMP, 0, 224));
    for (int a = 225; a <= 228; a++) put(a, 0);
    load_program(220, 228);
    start_at(220);
    repeat (20) @(negedge clk);
    if (!axi_awvalid) fail("AW not presented before reset");
    aw_ready_edges = 12;
    core_reset(5);
    expect_equal("memory after drained store", memory_word(32'h3000), {store_pattern(16'h7777, 1), store_pattern(16'h7777, 0)});
    // reads outstanding at reset
    read_latency = 30;
    write_latency = 3;
    accepted = reads_accepted;
    put(230, move_immediate(DST_GLD, 0, 32'h1000));
    put(231, move_immediate(DST_GLD, 0, 32'h1040));
    put(232, move_immediate(DST_JMP, 0, 232));
    for (int a = 233; a <= 236; a++) put(a, 0);
    load_program(230, 236);
    start_at(230);
    repeat (12) @(negedge clk);
    expect_equal("reads accepted before reset", reads_accepted - accepted, 2);
    core_reset(3);
    read_latency = 3;
    test_scalar();
  endtask

  // sequence

  initial begin
    errors = 0;
    cycle = 0;
    clear_pulses = 0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    read_latency = 3;
    read_hold = 1'b0;
    read_error = 1'b0;
    write_latency = 3;
    write_hold = 1'b0;
    write_error = 1'b0;
    ar_ready_enable = 1'b1;
    aw_ready_enable = 1'b1;
    w_ready_enable = 1'b1;
    for (int a = 0; a < 512; a++) program_words[a] = '0;
    fill_memory();
    rst_n = 1'b0;
    por_n = 1'b0;
    repeat (8) @(negedge clk);
    por_n = 1'b1;
    rst_n = 1'b1;
    while (cfg_in_reset) @(negedge clk);
    $display("reset released at cycle %0d", cycle);
    set_windows();

    test_scalar();
    test_jumps();
    test_load_limit();
    test_load_with_read();
    test_stores();
    test_buffer_timing();
    test_cross();
    test_generators();
    test_rotate();
    test_errors();
    test_registers();
    test_core_reset();

    repeat (20) @(negedge clk);
    for (int k = 0; k < SLICES; k++) begin
      errors += slice_errors[k];
    end
    errors += axi_errors;
    // The last line follows sign-off's bench convention, since sign-off runs this bench too.
    if (errors == 0) begin
      $display("CONTROL UNIT PASS");
      $display("BENCH PASS");
    end else begin
      $display("CONTROL UNIT FAIL: %0d errors", errors);
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("CONTROL UNIT FAIL: watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

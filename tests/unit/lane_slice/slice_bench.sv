// Lane slice smoke bench

module slice_bench;
  import vdsp_pkg::*;

  // A bundle is driven at the slice ports in one cycle (stage B), and its moves complete in
  // the next (stage X). Values are checked through gst moves, whose data leaves on st_data
  // one cycle after X. The bench models a network that rotates by one lane and its top
  // register, which freezes in the bubble's X cycle as the slice does (+top_delay=0, the
  // default). With +top_delay=1 it freezes a cycle later, and the rotate checks must fail.

  logic                    clk;
  logic                    rst_n;
  logic [BUSES-1:0]        mv_valid;
  logic [BUSES-1:0]        mv_imm;
  logic [16*BUSES-1:0]     mv_src;
  logic [4*BUSES-1:0]      mv_dst;
  logic [4*BUSES-1:0]      mv_op;
  logic [7:0]              mv_addr_a;
  logic [7:0]              mv_addr_b;
  logic                    mv_xs_valid;
  logic [15:0]             mv_xs_data;
  logic                    mv_stall;
  logic                    mv_clear;
  logic                    ld_valid;
  logic [127:0]            ld_data;
  logic                    st_valid;
  logic [127:0]            st_data;
  logic                    flag_valid;
  logic [15:0]             flag_data;
  logic [VW-1:0]           rot_out_data;
  logic [VW-1:0]           rot_in_data;
  logic [SLICE_CHAINS-1:0] scan_out;

  lane_slice u_slice (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .mv_valid     (mv_valid),
    .mv_imm       (mv_imm),
    .mv_src       (mv_src),
    .mv_dst       (mv_dst),
    .mv_op        (mv_op),
    .mv_addr_a    (mv_addr_a),
    .mv_addr_b    (mv_addr_b),
    .mv_xs_valid  (mv_xs_valid),
    .mv_xs_data   (mv_xs_data),
    .mv_stall     (mv_stall),
    .mv_clear     (mv_clear),
    .ld_valid     (ld_valid),
    .ld_data      (ld_data),
    .st_valid     (st_valid),
    .st_data      (st_data),
    .flag_valid   (flag_valid),
    .flag_data    (flag_data),
    .rot_out_data (rot_out_data),
    .rot_in_data  (rot_in_data)
  );

  // rotate network and its top register
  int            top_delay;
  logic [3:0]    stall_history;
  logic [VW-1:0] top_register;

  always_ff @(posedge clk) begin
    stall_history <= {stall_history[2:0], mv_stall};
    if (!stall_history[top_delay]) begin
      top_register <= {rot_out_data[15:0], rot_out_data[VW-1:16]};
    end
  end

  assign rot_in_data = top_register;

  // moves
  typedef struct packed {
    logic        valid;
    logic        imm;
    logic [15:0] src;
    logic [3:0]  dst;
    logic [3:0]  op;
  } move_t;

  localparam move_t NO_MOVE = '0;

  function automatic move_t mv(logic [4:0] source, logic [2:0] index, logic [4:0] destination, logic [3:0] op);
    return '{valid: 1'b1, imm: 1'b0, src: {8'd0, source, index}, dst: 4'(destination - 5'd16), op: op};
  endfunction

  function automatic move_t imm(logic [15:0] value, logic [4:0] destination, logic [3:0] op);
    return '{valid: 1'b1, imm: 1'b1, src: value, dst: 4'(destination - 5'd16), op: op};
  endfunction

  // a move that control dropped, with its fields still on the bus
  function automatic move_t dropped(move_t m);
    m.valid = 1'b0;
    return m;
  endfunction

  function automatic logic [VW-1:0] splat(logic [15:0] value);
    return {LANES{value}};
  endfunction

  function automatic logic [VW-1:0] rotated(logic [VW-1:0] value);
    return {value[15:0], value[VW-1:16]};
  endfunction

  // expected gst data, in order
  logic [VW-1:0] expected [$];
  string         expected_name [$];
  int            failures;
  int            checks;

  always @(negedge clk) begin
    if (rst_n && st_valid) begin
      if (expected.size() == 0) begin
        $display("FAIL unexpected store data %h", st_data);
        failures++;
      end else begin
        logic [VW-1:0] want;
        string         name;

        want = expected.pop_front();
        name = expected_name.pop_front();
        checks++;
        if (st_data !== 128'(want)) begin
          $display("FAIL %s: got %h, expected %h", name, st_data, want);
          failures++;
        end
      end
    end
  end

  // drive one bundle, or a bubble
  task automatic issue(move_t m0, move_t m1 = NO_MOVE, move_t m2 = NO_MOVE, move_t m3 = NO_MOVE,
                       logic [7:0] address_a = 8'd0, logic [7:0] address_b = 8'd0,
                       logic xs_valid = 1'b0, logic [15:0] xs_data = 16'd0);
    move_t moves [4];

    moves = '{m0, m1, m2, m3};
    for (int b = 0; b < BUSES; b++) begin
      mv_valid[b] = moves[b].valid;
      mv_imm[b] = moves[b].imm;
      mv_src[16*b +: 16] = moves[b].src;
      mv_dst[4*b +: 4] = moves[b].dst;
      mv_op[4*b +: 4] = moves[b].op;
    end
    mv_addr_a = address_a;
    mv_addr_b = address_b;
    mv_xs_valid = xs_valid;
    mv_xs_data = xs_data;
    mv_stall = 1'b0;
    @(posedge clk);
    #1;
    mv_valid = '0;
    mv_xs_valid = 1'b0;
  endtask

  task automatic bubble(int count = 1);
    repeat (count) begin
      mv_valid = '0;
      mv_stall = 1'b1;
      @(posedge clk);
      #1;
      mv_stall = 1'b0;
    end
  endtask

  // Issue a bundle with bubbles before it as the pattern asks: bit k of pattern puts a
  // bubble before the k-th instruction of a sequence.
  task automatic maybe_bubble(int pattern, int position);
    if (pattern[position]) begin
      bubble();
    end
  endtask

  task automatic expect_store(logic [VW-1:0] value, string name);
    expected.push_back(value);
    expected_name.push_back(name);
  endtask

  // check the flag port in the cycle after the X stage of the last bundle
  task automatic check_flags(logic [15:0] value, string name);
    @(posedge clk);
    @(negedge clk);
    checks++;
    if (!flag_valid || flag_data !== value) begin
      $display("FAIL %s: got %b %h, expected %h", name, flag_valid, flag_data, value);
      failures++;
    end
  endtask

  function automatic logic [15:0] sign_bits(logic [VW-1:0] value);
    logic [15:0] bits;

    bits = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      bits[lane] = value[16*lane+15];
    end
    return bits;
  endfunction

  // A global word carries ones above the lanes, which the slice must ignore.
  function automatic logic [127:0] load_word(logic [VW-1:0] value);
    return 128'(value) | ~((128'(1) << VW) - 128'(1));
  endfunction

  task automatic drain();
    issue(NO_MOVE);
    issue(NO_MOVE);
    issue(NO_MOVE);
  endtask

  // lane values that differ by lane
  function automatic logic [VW-1:0] pattern_value(int seed);
    logic [VW-1:0] value;

    for (int lane = 0; lane < LANES; lane++) begin
      value[16*lane +: 16] = 16'(seed * 97 + lane * 4099 + 7);
    end
    return value;
  endfunction

  always #5 clk = ~clk;

  initial begin
    logic [VW-1:0] lane_value;

    if (!$value$plusargs("top_delay=%d", top_delay)) begin
      top_delay = 0;
    end
    clk = 1'b0;
    rst_n = 1'b0;
    mv_valid = '0;
    mv_imm = '0;
    mv_src = '0;
    mv_dst = '0;
    mv_op = '0;
    mv_addr_a = '0;
    mv_addr_b = '0;
    mv_xs_valid = 1'b0;
    mv_xs_data = '0;
    mv_stall = 1'b0;
    mv_clear = 1'b0;
    ld_valid = 1'b0;
    ld_data = '0;
    stall_history = '0;
    failures = 0;
    checks = 0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    $display("slice_bench: top register freezes %0d cycle(s) after the slice", top_delay);

    // immediates into the register file, read back through both ports
    $display("slice_bench: register file");
    for (int r = 0; r < 8; r++) begin
      issue(imm(16'h1000 + 16'(r), DST_VR, 4'(r)));
    end
    for (int r = 0; r < 8; r++) begin
      issue(mv(SRC_VR, 3'(r), DST_GST, 4'd0));
      expect_store(splat(16'h1000 + 16'(r)), $sformatf("vr%0d on bus 0", r));
    end
    issue(NO_MOVE, NO_MOVE, mv(SRC_VR, 3'd5, DST_GST, 4'd0));
    expect_store(splat(16'h1005), "vr5 on bus 2");

    // buses 0 and 2 share read port 0: both get the register named by bus 0
    issue(mv(SRC_VR, 3'd2, DST_VR, 4'd7), NO_MOVE, mv(SRC_VR, 3'd3, DST_GST, 4'd0));
    expect_store(splat(16'h1002), "bus 2 read with bus 0 on port 0");
    issue(mv(SRC_VR, 3'd7, DST_GST, 4'd0));
    expect_store(splat(16'h1002), "register write from bus 0");

    // a lower move that does nothing reads nothing, so the upper bus names the register
    issue(dropped(mv(SRC_VR, 3'd2, DST_VR, 4'd7)), NO_MOVE, mv(SRC_VR, 3'd3, DST_GST, 4'd0));
    expect_store(splat(16'h1003), "bus 2 read beside a dropped bus 0 read");
    issue(mv(SRC_VR, 3'd2, DST_FMA_B, 4'd0), NO_MOVE, mv(SRC_VR, 3'd4, DST_GST, 4'd0));
    expect_store(splat(16'h1004), "bus 2 read beside a bus 0 read into a socket it lacks");
    issue(NO_MOVE, dropped(mv(SRC_VR, 3'd2, DST_XL, 4'd0)), NO_MOVE, mv(SRC_VR, 3'd5, DST_VR, 4'd7));
    issue(mv(SRC_VR, 3'd7, DST_GST, 4'd0));
    expect_store(splat(16'h1005), "bus 3 read beside a dropped bus 1 read");
    issue(NO_MOVE, mv(SRC_VR, 3'd2, DST_FMA_A, 4'd0), NO_MOVE, mv(SRC_VR, 3'd6, DST_VR, 4'd7));
    issue(mv(SRC_VR, 3'd7, DST_GST, 4'd0));
    expect_store(splat(16'h1006), "bus 3 read beside a bus 1 read into a socket it lacks");
    issue(NO_MOVE, mv(SRC_VR, 3'd2, DST_FMA_B, 4'd0), NO_MOVE, mv(SRC_VR, 3'd6, DST_VR, 4'd7));
    issue(mv(SRC_VR, 3'd7, DST_GST, 4'd0));
    expect_store(splat(16'h1002), "bus 3 read with bus 1 on port 1");

    // two writes to the register file: the lowest bus wins
    issue(NO_MOVE, imm(16'h2222, DST_VR, 4'd1), imm(16'h3333, DST_VR, 4'd2), imm(16'h4444, DST_VR, 4'd3));
    issue(mv(SRC_VR, 3'd1, DST_GST, 4'd0));
    expect_store(splat(16'h2222), "lowest bus writes the register file");
    issue(mv(SRC_VR, 3'd2, DST_GST, 4'd0));
    expect_store(splat(16'h1002), "higher bus write is dropped");

    // a move from a source that its bus does not connect does nothing
    issue(NO_MOVE, mv(SRC_LRB, 3'd0, DST_VR, 4'd4));
    issue(mv(SRC_VR, 3'd4, DST_GST, 4'd0));
    expect_store(splat(16'h1004), "unconnected source");

    // store distinct words into bank A and bank B
    $display("slice_bench: scratchpad");
    for (int word = 0; word < 8; word++) begin
      issue(imm(16'h0A00 + 16'(word), DST_VR, 4'd0));
      issue(mv(SRC_VR, 3'd0, DST_SPA, 4'd1), imm(16'h0B00 + 16'(word), DST_SPB, 4'd1), NO_MOVE, NO_MOVE,
            8'(word), 8'(word + 100));
    end

    // A load in instruction i is read in i + 3. Put a bubble before any of the next three
    // instructions, and load again in i + 1 so that back-to-back reads meet the bubble.
    for (int pattern = 0; pattern < 16; pattern++) begin
      logic [15:0] first;
      logic [15:0] second;

      first = 16'h0A00 + 16'(pattern % 8);
      second = 16'h0A00 + 16'((pattern + 3) % 8);
      issue(mv(SRC_VR, 3'd0, DST_SPA, 4'd0), NO_MOVE, NO_MOVE, NO_MOVE, 8'(pattern % 8));
      maybe_bubble(pattern, 0);
      issue(mv(SRC_VR, 3'd0, DST_SPA, 4'd0), NO_MOVE, NO_MOVE, NO_MOVE, 8'((pattern + 3) % 8));
      maybe_bubble(pattern, 1);
      issue(NO_MOVE);
      maybe_bubble(pattern, 2);
      issue(mv(SRC_SPA, 3'd0, DST_GST, 4'd0));
      expect_store(splat(first), $sformatf("load latency 3, bubbles %b", pattern[2:0]));
      maybe_bubble(pattern, 3);
      issue(NO_MOVE, NO_MOVE, mv(SRC_SPA, 3'd0, DST_GST, 4'd0));
      expect_store(splat(second), $sformatf("back-to-back load, bubbles %b", pattern[3:0]));
      issue(mv(SRC_SPA, 3'd0, DST_GST, 4'd0));
      expect_store(splat(second), "load result held");
    end

    // bank B, and a load right after a store of the same word
    issue(NO_MOVE, NO_MOVE, mv(SRC_VR, 3'd0, DST_SPB, 4'd0), NO_MOVE, 8'd0, 8'd105);
    bubble(2);
    issue(NO_MOVE);
    issue(NO_MOVE);
    issue(NO_MOVE, NO_MOVE, mv(SRC_SPB, 3'd0, DST_GST, 4'd0));
    expect_store(splat(16'h0B05), "bank B load");
    issue(NO_MOVE, NO_MOVE, imm(16'h5A5A, DST_SPB, 4'd1), NO_MOVE, 8'd0, 8'd106);
    issue(NO_MOVE, NO_MOVE, NO_MOVE, mv(SRC_VR, 3'd0, DST_SPB, 4'd0), 8'd0, 8'd106);
    issue(NO_MOVE);
    issue(NO_MOVE);
    issue(NO_MOVE, NO_MOVE, mv(SRC_SPB, 3'd0, DST_GST, 4'd0));
    expect_store(splat(16'h5A5A), "load after store of the same word");

    // a bank trigger with another opcode takes its socket but neither loads nor stores
    issue(NO_MOVE, NO_MOVE, imm(16'h7702, DST_SPA, 4'd2), NO_MOVE, 8'd3);
    issue(imm(16'h7703, DST_SPA, 4'd3), NO_MOVE, NO_MOVE, NO_MOVE, 8'd4);
    issue(NO_MOVE, imm(16'h770E, DST_SPB, 4'd14), NO_MOVE, NO_MOVE, 8'd0, 8'd105);
    issue(NO_MOVE, NO_MOVE, NO_MOVE, imm(16'h770F, DST_SPB, 4'd15), 8'd0, 8'd104);
    issue(imm(16'h7704, DST_SPA, 4'd4), NO_MOVE, mv(SRC_VR, 3'd0, DST_SPA, 4'd0), NO_MOVE, 8'd5);
    issue(NO_MOVE, imm(16'h7709, DST_SPB, 4'd9), imm(16'h8888, DST_SPB, 4'd1), NO_MOVE, 8'd0, 8'd103);
    issue(NO_MOVE);
    issue(NO_MOVE);
    issue(mv(SRC_SPA, 3'd0, DST_GST, 4'd0));
    expect_store(splat(16'h0A02), "bank A result after triggers without a meaning");
    issue(NO_MOVE, NO_MOVE, mv(SRC_SPB, 3'd0, DST_GST, 4'd0));
    expect_store(splat(16'h5A5A), "bank B result after triggers without a meaning");
    issue(mv(SRC_VR, 3'd0, DST_SPA, 4'd0), NO_MOVE, NO_MOVE, NO_MOVE, 8'd4);
    issue(NO_MOVE, mv(SRC_VR, 3'd0, DST_SPB, 4'd0), NO_MOVE, NO_MOVE, 8'd0, 8'd104);
    issue(NO_MOVE, mv(SRC_VR, 3'd0, DST_SPB, 4'd0), NO_MOVE, NO_MOVE, 8'd0, 8'd103);
    issue(mv(SRC_SPA, 3'd0, DST_GST, 4'd0));
    expect_store(splat(16'h0A04), "bank A word after a trigger with op 3");
    issue(NO_MOVE, NO_MOVE, mv(SRC_SPB, 3'd0, DST_GST, 4'd0));
    expect_store(splat(16'h0B04), "bank B word after a trigger with op 15");
    issue(NO_MOVE, NO_MOVE, mv(SRC_SPB, 3'd0, DST_GST, 4'd0));
    expect_store(splat(16'h0B03), "bank B word after op 9 won over a store");

    // load return buffer
    $display("slice_bench: load return buffer");
    issue(mv(SRC_LRB, 3'd0, DST_GST, 4'd0));
    expect_store('0, "empty buffer after reset reads zero");
    for (int entry = 0; entry < 4; entry++) begin
      ld_valid = 1'b1;
      ld_data = load_word(pattern_value(entry));
      @(posedge clk);
      #1;
    end
    ld_valid = 1'b0;
    @(posedge clk);
    #1;
    issue(mv(SRC_LRB, 3'd0, DST_GST, 4'd0));
    expect_store(pattern_value(0), "first entry");
    issue(mv(SRC_LRB, 3'd0, DST_GST, 4'd0), NO_MOVE, NO_MOVE, mv(SRC_LRB, 3'd0, DST_VR, 4'd6));
    expect_store(pattern_value(1), "two reads in one instruction");
    issue(mv(SRC_VR, 3'd6, DST_GST, 4'd0));
    expect_store(pattern_value(1), "second read of the same entry");
    bubble();
    issue(mv(SRC_LRB, 3'd0, DST_GST, 4'd0));
    expect_store(pattern_value(2), "entry after a bubble");
    issue(mv(SRC_LRB, 3'd0, DST_GST, 4'd0));
    expect_store(pattern_value(3), "last entry");
    issue(mv(SRC_LRB, 3'd0, DST_GST, 4'd0));
    expect_store(pattern_value(0), "empty buffer returns the entry at the read pointer");
    issue(mv(SRC_LRB, 3'd0, DST_GST, 4'd0));
    expect_store(pattern_value(0), "empty read leaves the pointer");

    // an entry arriving in a bubble, then a clear
    ld_valid = 1'b1;
    ld_data = load_word(pattern_value(9));
    bubble();
    ld_valid = 1'b0;
    bubble();
    issue(mv(SRC_LRB, 3'd0, DST_GST, 4'd0));
    expect_store(pattern_value(9), "entry written during bubbles");
    ld_valid = 1'b1;
    ld_data = load_word(pattern_value(10));
    @(posedge clk);
    #1;
    ld_valid = 1'b0;
    mv_clear = 1'b1;
    @(posedge clk);
    #1;
    mv_clear = 1'b0;
    issue(mv(SRC_LRB, 3'd0, DST_GST, 4'd0));
    expect_store('0, "buffer after a clear");

    // scalar-to-lane port: data rides the next issued bundle, never a bubble
    $display("slice_bench: cross moves and flags");
    issue(NO_MOVE, NO_MOVE, NO_MOVE, NO_MOVE, 8'd0, 8'd0, 1'b1, 16'hC0DE);
    mv_xs_valid = 1'b1;
    mv_xs_data = 16'hDEAD;
    bubble();
    mv_xs_valid = 1'b0;
    issue(mv(SRC_XIN, 3'd0, DST_GST, 4'd0));
    expect_store(splat(16'hC0DE), "xin ignores a bubble");

    // lane-to-scalar flags: every lane's sign bit, or one lane
    issue(mv(SRC_VR, 3'd6, DST_XL, 4'd0));
    check_flags(sign_bits(pattern_value(1)), "xl sign bits");
    issue(imm(16'h8001, DST_VR, 4'd5));
    issue(NO_MOVE, mv(SRC_VR, 3'd5, DST_XL, 4'd0));
    check_flags(16'({LANES{1'b1}}), "xl sign bits from bus 1");
    issue(mv(SRC_VR, 3'd6, DST_XL, 4'd13));
    lane_value = pattern_value(1);
    check_flags(lane_value[16*5 +: 16], "xl lane 5");
    if (LANES < 8) begin
      issue(mv(SRC_VR, 3'd6, DST_XL, 4'd15));
      check_flags(16'd0, "xl lane 7 beyond the last lane");
    end

    // lane ALU and comparator: a later move into operand a leaves the result alone
    $display("slice_bench: lane ALU and comparator");
    issue(NO_MOVE, imm(16'd5, DST_VALU_A, 4'd0));
    issue(imm(16'd7, DST_VALU_T, 4'd0), NO_MOVE, NO_MOVE, imm(16'd100, DST_VALU_A, 4'd0));
    issue(mv(SRC_VALU, 3'd0, DST_GST, 4'd0), imm(16'd9, DST_VALU_A, 4'd0));
    expect_store(splat(16'd107), "valu takes a moved with its trigger");
    bubble();
    issue(NO_MOVE, NO_MOVE, mv(SRC_VALU, 3'd0, DST_GST, 4'd0));
    expect_store(splat(16'd107), "valu result held");
    issue(imm(16'h3C00, DST_VCMP_A, 4'd0), imm(16'h4000, DST_VCMP_T, 4'd2));
    issue(NO_MOVE, mv(SRC_VCMP, 3'd0, DST_VR, 4'd5));
    issue(mv(SRC_VR, 3'd5, DST_GST, 4'd0));
    expect_store(splat(16'hFFFF), "vcmp 1.0 < 2.0");

    // multiply-add: macz, then back-to-back mac on one accumulator with bubbles; the
    // second mac takes operand a moved with it, and a move after it changes nothing
    $display("slice_bench: multiply-add");
    issue(imm(16'h4000, DST_FMA_A, 4'd0), imm(16'h4200, DST_FMA_T, 4'b1001));
    bubble();
    issue(NO_MOVE, imm(16'h3C00, DST_FMA_T, 4'b0001));
    issue(NO_MOVE, imm(16'h3C00, DST_FMA_T, 4'b0001), NO_MOVE, imm(16'h4400, DST_FMA_A, 4'd0));
    bubble(2);
    issue(mv(SRC_FMA, 3'd0, DST_GST, 4'd0), NO_MOVE, NO_MOVE, imm(16'h4C00, DST_FMA_A, 4'd0));
    expect_store(splat(16'h4600), "macz 2 * 3");
    issue(mv(SRC_FMA, 3'd0, DST_GST, 4'd0));
    expect_store(splat(16'h4800), "mac 6 + 2 * 1");
    bubble();
    issue(mv(SRC_FMA, 3'd0, DST_GST, 4'd0));
    expect_store(splat(16'h4A00), "mac 8 + 4 * 1");
    issue(NO_MOVE, mv(SRC_FMA, 3'd0, DST_FMA_B, 4'd0));
    issue(NO_MOVE, NO_MOVE, imm(16'h3C00, DST_FMA_T, 4'b1110));
    drain();
    issue(mv(SRC_FMA, 3'd0, DST_GST, 4'd0));
    expect_store(splat(16'h4F00), "fma 16 * 1 + 12");

    // Rotate: the result of a rot move in i is read in i + 3. Rotate twice back to back,
    // with a bubble before any of the next four instructions.
    $display("slice_bench: rotate");
    for (int pattern = 0; pattern < 16; pattern++) begin
      issue(NO_MOVE, imm(16'(pattern), DST_VR, 4'd1));
      issue(NO_MOVE, mv(SRC_VR, 3'd6, DST_ROT, 4'd0));
      maybe_bubble(pattern, 0);
      issue(NO_MOVE, NO_MOVE, NO_MOVE, mv(SRC_VR, 3'd1, DST_ROT, 4'd0));
      maybe_bubble(pattern, 1);
      issue(NO_MOVE);
      maybe_bubble(pattern, 2);
      issue(NO_MOVE, NO_MOVE, mv(SRC_ROT, 3'd0, DST_GST, 4'd0));
      expect_store(rotated(pattern_value(1)), $sformatf("first rotate, bubbles %b", pattern[2:0]));
      maybe_bubble(pattern, 3);
      issue(NO_MOVE, NO_MOVE, mv(SRC_ROT, 3'd0, DST_GST, 4'd0));
      expect_store(rotated(splat(16'(pattern))), $sformatf("second rotate, bubbles %b", pattern[3:0]));
      issue(NO_MOVE, NO_MOVE, mv(SRC_ROT, 3'd0, DST_GST, 4'd0));
      expect_store(rotated(splat(16'(pattern))), "rotate result held");
    end

    drain();
    if (expected.size() != 0) begin
      $display("FAIL %0d expected stores never came", expected.size());
      failures++;
    end
    if (failures != 0) begin
      $display("SLICE SMOKE FAILED: %0d of %0d checks", failures, checks);
      $fatal(1);
    end
    $display("SLICE SMOKE PASSED: %0d checks", checks);
    $finish;
  end

endmodule

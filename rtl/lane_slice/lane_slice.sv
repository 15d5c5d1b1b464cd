// Lane slice partition

module lane_slice
  import vdsp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,
  input  logic [BUSES-1:0]        mv_valid,
  input  logic [BUSES-1:0]        mv_imm,
  input  logic [16*BUSES-1:0]     mv_src,
  input  logic [4*BUSES-1:0]      mv_dst,
  input  logic [4*BUSES-1:0]      mv_op,
  input  logic [7:0]              mv_addr_a,
  input  logic [7:0]              mv_addr_b,
  input  logic                    mv_xs_valid,
  input  logic [15:0]             mv_xs_data,
  input  logic                    mv_stall,
  input  logic                    mv_clear,
  input  logic                    ld_valid,
  input  logic [127:0]            ld_data,
  output logic                    st_valid,
  output logic [127:0]            st_data,
  output logic                    flag_valid,
  output logic [15:0]             flag_data,
  output logic [VW-1:0]           rot_out_data,
  input  logic [VW-1:0]           rot_in_data
);

  // socket and source numbers, counted from port 16
  localparam int SOCKETS = 13;
  localparam int SOCKET_VR = int'(DST_VR) - 16;
  localparam int SOCKET_FMA_A = int'(DST_FMA_A) - 16;
  localparam int SOCKET_FMA_B = int'(DST_FMA_B) - 16;
  localparam int SOCKET_FMA_T = int'(DST_FMA_T) - 16;
  localparam int SOCKET_VALU_A = int'(DST_VALU_A) - 16;
  localparam int SOCKET_VALU_T = int'(DST_VALU_T) - 16;
  localparam int SOCKET_VCMP_A = int'(DST_VCMP_A) - 16;
  localparam int SOCKET_VCMP_T = int'(DST_VCMP_T) - 16;
  localparam int SOCKET_SPA = int'(DST_SPA) - 16;
  localparam int SOCKET_SPB = int'(DST_SPB) - 16;
  localparam int SOCKET_ROT = int'(DST_ROT) - 16;
  localparam int SOCKET_GST = int'(DST_GST) - 16;
  localparam int SOCKET_XL = int'(DST_XL) - 16;
  localparam int SOURCE_VR = int'(SRC_VR) - 16;
  localparam int SOURCE_FMA = int'(SRC_FMA) - 16;
  localparam int SOURCE_VALU = int'(SRC_VALU) - 16;
  localparam int SOURCE_VCMP = int'(SRC_VCMP) - 16;
  localparam int SOURCE_SPA = int'(SRC_SPA) - 16;
  localparam int SOURCE_SPB = int'(SRC_SPB) - 16;
  localparam int SOURCE_LRB = int'(SRC_LRB) - 16;
  localparam int SOURCE_ROT = int'(SRC_ROT) - 16;
  localparam int SOURCE_XIN = int'(SRC_XIN) - 16;

  // The flow stitches the scan chains into the netlist.
  logic unused_scan;

  assign unused_scan = ^{scan_en, test_mode, scan_in};
  assign scan_out = '0;

  // register the move bundle and the load return data at the slice input
  logic [BUSES-1:0]    move_valid;
  logic [BUSES-1:0]    move_imm;
  logic [16*BUSES-1:0] move_src;
  logic [4*BUSES-1:0]  move_dst;
  logic [4*BUSES-1:0]  move_op;
  logic [7:0]          address_a;
  logic [7:0]          address_b;
  logic                xs_valid;
  logic [15:0]         xs_data;
  logic                stall;
  logic                clear;
  logic                load_valid;
  logic [VW-1:0]       load_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_valid <= '0;
      xs_valid <= 1'b0;
      stall <= 1'b0;
      clear <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      move_valid <= mv_valid;
      xs_valid <= mv_xs_valid;
      stall <= mv_stall;
      clear <= mv_clear;
      load_valid <= ld_valid;
    end
  end

  always_ff @(posedge clk) begin
    move_imm <= mv_imm;
    move_src <= mv_src;
    move_dst <= mv_dst;
    move_op <= mv_op;
    address_a <= mv_addr_a;
    address_b <= mv_addr_b;
    xs_data <= mv_xs_data;
  end

  // Take the load data in every cycle, so that ld_valid reaches no clock-gate enable. The return
  // buffer writes it only with load_valid.
  always_ff @(posedge clk) begin
    load_data <= ld_data[VW-1:0];
  end

  // Lanes use the low 16 x LANES bits of each 128-bit global word.
  if (VW < 128) begin : g_narrow_load
    logic unused_load;

    assign unused_load = ^ld_data[127:VW];
  end

  // A bubble carries no moves and freezes the unit pipelines for its X cycle.
  logic issue;

  assign issue = ~stall;

  // decode
  logic [16*BUSES-1:0] source_select;
  logic [4*16-1:0]     socket_select;
  logic [5:0]          read_index;
  logic                lrb_read;

  move_decode u_decode (
    .valid         (move_valid & {BUSES{issue}}),
    .immediate     (move_imm),
    .source        (move_src),
    .destination   (move_dst),
    .source_select (source_select),
    .socket_select (socket_select),
    .read_index    (read_index),
    .lrb_read      (lrb_read)
  );

  // unit outputs
  logic [VW-1:0] read_data0;
  logic [VW-1:0] read_data1;
  logic [VW-1:0] fma_result;
  logic [VW-1:0] valu_result;
  logic [VW-1:0] vcmp_result;
  logic [VW-1:0] spa_result;
  logic [VW-1:0] spb_result;
  logic [VW-1:0] lrb_head;
  logic [VW-1:0] rot_in;
  logic [15:0]   xin;

  // drive each bus from one source, or with the immediate in every lane
  logic [VW-1:0] bus [BUSES];

  always_comb begin
    for (int b = 0; b < BUSES; b++) begin
      logic [VW-1:0] sources [16];

      for (int n = 0; n < 16; n++) begin
        sources[n] = '0;
      end
      sources[SOURCE_VR] = (b % 2 == 0) ? read_data0 : read_data1;
      sources[SOURCE_FMA] = fma_result;
      sources[SOURCE_VALU] = valu_result;
      sources[SOURCE_VCMP] = vcmp_result;
      sources[SOURCE_SPA] = spa_result;
      sources[SOURCE_SPB] = spb_result;
      sources[SOURCE_LRB] = lrb_head;
      sources[SOURCE_ROT] = rot_in;
      sources[SOURCE_XIN] = {LANES{xin}};
      bus[b] = move_imm[b] ? {LANES{move_src[16*b +: 16]}} : '0;
      for (int n = 0; n < 16; n++) begin
        if (BUS_SOURCES[16*b + n]) begin
          bus[b] = bus[b] | (source_select[16*b+n] ? sources[n] : '0);
        end
      end
    end
  end

  // take each socket's value from the winning bus
  logic [SOCKETS-1:0] socket_write;
  logic [VW-1:0]      socket_value [SOCKETS];
  logic [3:0]         socket_op [SOCKETS];

  always_comb begin
    for (int s = 0; s < SOCKETS; s++) begin
      socket_write[s] = |socket_select[4*s +: 4];
      socket_value[s] = '0;
      socket_op[s] = '0;
      for (int b = 0; b < BUSES; b++) begin
        if (BUS_SOCKETS[16*b + s]) begin
          socket_value[s] = socket_value[s] | (socket_select[4*s+b] ? bus[b] : '0);
          socket_op[s] = socket_op[s] | (socket_select[4*s+b] ? move_op[4*b +: 4] : 4'd0);
        end
      end
    end
  end

  // vector register file
  vector_regfile u_regfile (
    .clk         (clk),
    .write       (socket_write[SOCKET_VR]),
    .write_index (socket_op[SOCKET_VR][2:0]),
    .write_data  (socket_value[SOCKET_VR]),
    .read_index0 (read_index[2:0]),
    .read_index1 (read_index[5:3]),
    .read_data0  (read_data0),
    .read_data1  (read_data1)
  );

  // operand sockets
  logic [VW-1:0] fma_a;
  logic [VW-1:0] fma_b;
  logic [VW-1:0] valu_a;
  logic [VW-1:0] vcmp_a;

  always_ff @(posedge clk) begin
    if (socket_write[SOCKET_FMA_A]) begin
      fma_a <= socket_value[SOCKET_FMA_A];
    end
    if (socket_write[SOCKET_FMA_B]) begin
      fma_b <= socket_value[SOCKET_FMA_B];
    end
    if (socket_write[SOCKET_VALU_A]) begin
      valu_a <= socket_value[SOCKET_VALU_A];
    end
    if (socket_write[SOCKET_VCMP_A]) begin
      vcmp_a <= socket_value[SOCKET_VCMP_A];
    end
  end

  // The lane ALU and the comparator copy operand a at the trigger, including a move into
  // it in the same instruction.
  logic [VW-1:0] valu_a_next;
  logic [VW-1:0] vcmp_a_next;

  assign valu_a_next = socket_write[SOCKET_VALU_A] ? socket_value[SOCKET_VALU_A] : valu_a;
  assign vcmp_a_next = socket_write[SOCKET_VCMP_A] ? socket_value[SOCKET_VCMP_A] : vcmp_a;

  // lane units
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fma_lane u_fma (
      .clk     (clk),
      .rst_n   (rst_n),
      .issue   (issue),
      .trigger (socket_write[SOCKET_FMA_T]),
      .op      (socket_op[SOCKET_FMA_T]),
      .a       (fma_a[16*lane +: 16]),
      .b       (fma_b[16*lane +: 16]),
      .t       (socket_value[SOCKET_FMA_T][16*lane +: 16]),
      .result  (fma_result[16*lane +: 16])
    );

    valu_lane u_valu (
      .clk     (clk),
      .trigger (socket_write[SOCKET_VALU_T]),
      .op      (socket_op[SOCKET_VALU_T]),
      .a       (valu_a_next[16*lane +: 16]),
      .t       (socket_value[SOCKET_VALU_T][16*lane +: 16]),
      .result  (valu_result[16*lane +: 16])
    );

    vcmp_lane u_vcmp (
      .clk     (clk),
      .trigger (socket_write[SOCKET_VCMP_T]),
      .op      (socket_op[SOCKET_VCMP_T]),
      .a       (vcmp_a_next[16*lane +: 16]),
      .t       (socket_value[SOCKET_VCMP_T][16*lane +: 16]),
      .result  (vcmp_result[16*lane +: 16])
    );
  end

  // scratchpad banks, where op 0 loads and op 1 stores; a trigger with another op takes its
  // socket but does not access the bank
  logic bank_a_access;
  logic bank_b_access;

  assign bank_a_access = socket_write[SOCKET_SPA] & (socket_op[SOCKET_SPA][3:1] == 3'd0);
  assign bank_b_access = socket_write[SOCKET_SPB] & (socket_op[SOCKET_SPB][3:1] == 3'd0);

  scratchpad_bank u_bank_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .issue      (issue),
    .access     (bank_a_access),
    .store      (socket_op[SOCKET_SPA][0]),
    .address    (address_a),
    .write_data (socket_value[SOCKET_SPA]),
    .result     (spa_result)
  );

  scratchpad_bank u_bank_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .issue      (issue),
    .access     (bank_b_access),
    .store      (socket_op[SOCKET_SPB][0]),
    .address    (address_b),
    .write_data (socket_value[SOCKET_SPB]),
    .result     (spb_result)
  );

  // load return buffer, which never freezes
  load_return_buffer u_lrb (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .write      (load_valid),
    .write_data (load_data),
    .read       (lrb_read),
    .head       (lrb_head)
  );

  // scalar-to-lane port register, written from the next issued bundle
  always_ff @(posedge clk) begin
    if (xs_valid && issue) begin
      xin <= xs_data;
    end
  end

  // rotate out register
  always_ff @(posedge clk) begin
    if (socket_write[SOCKET_ROT]) begin
      rot_out_data <= socket_value[SOCKET_ROT];
    end
  end

  // rotate in register, frozen in a bubble's X cycle together with the network's top register
  always_ff @(posedge clk) begin
    if (issue) begin
      rot_in <= rot_in_data;
    end
  end

  // global store data, with zero above the lanes
  logic [VW-1:0] store_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_valid <= 1'b0;
    end else begin
      st_valid <= socket_write[SOCKET_GST];
    end
  end

  always_ff @(posedge clk) begin
    if (socket_write[SOCKET_GST]) begin
      store_data <= socket_value[SOCKET_GST];
    end
  end

  assign st_data = 128'(store_data);

  // send every lane's sign bit, or one whole lane, to control
  logic [15:0] flag_next;

  always_comb begin
    flag_next = '0;
    if (socket_op[SOCKET_XL][3]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (socket_op[SOCKET_XL][2:0] == 3'(lane)) begin
          flag_next = socket_value[SOCKET_XL][16*lane +: 16];
        end
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        flag_next[lane] = socket_value[SOCKET_XL][16*lane+15];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_valid <= 1'b0;
    end else begin
      flag_valid <= socket_write[SOCKET_XL];
    end
  end

  always_ff @(posedge clk) begin
    if (socket_write[SOCKET_XL]) begin
      flag_data <= flag_next;
    end
  end

endmodule

// Vector move decoder

module move_decode
  import vdsp_pkg::*;
(
  input  logic [BUSES-1:0]    valid,
  input  logic [BUSES-1:0]    immediate,
  input  logic [16*BUSES-1:0] source,
  input  logic [4*BUSES-1:0]  destination,
  output logic [16*BUSES-1:0] source_select,
  output logic [4*16-1:0]     socket_select,
  output logic [5:0]          read_index,
  output logic                lrb_read
);

  // Bit 16*b+n of source_select drives vector source 16+n onto bus b. Bit 4*s+b of
  // socket_select writes socket 16+s from bus b. Only the connections of the package exist.

  // decode each bus
  logic [BUSES-1:0] moves;
  logic [4*16-1:0]  socket_hit;

  always_comb begin
    source_select = '0;
    socket_hit = '0;
    for (int b = 0; b < BUSES; b++) begin
      logic       source_ok;
      logic       destination_ok;
      logic [4:0] id;

      id = source[16*b+3 +: 5];
      source_ok = immediate[b];
      for (int n = 0; n < 16; n++) begin
        if (BUS_SOURCES[16*b + n]) begin
          source_select[16*b+n] = ~immediate[b] & (id == 5'(16 + n));
          source_ok = source_ok | source_select[16*b+n];
        end
      end

      destination_ok = 1'b0;
      for (int s = 0; s < 16; s++) begin
        if (BUS_SOCKETS[16*b + s] && destination[4*b +: 4] == 4'(s)) begin
          destination_ok = 1'b1;
        end
      end

      moves[b] = valid[b] & source_ok & destination_ok;
      for (int s = 0; s < 16; s++) begin
        if (BUS_SOCKETS[16*b + s]) begin
          socket_hit[4*s+b] = moves[b] & (destination[4*b +: 4] == 4'(s));
        end
      end
    end
  end

  // let the lowest bus win each socket
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic taken;

      taken = 1'b0;
      for (int b = 0; b < BUSES; b++) begin
        socket_select[4*s+b] = socket_hit[4*s+b] & ~taken;
        taken = taken | socket_hit[4*s+b];
      end
    end
  end

  // share the register file read ports, port 0 for buses 0 and 2 and port 1 for buses 1
  // and 3, with the lower bus naming the register when both moves execute. A lower move
  // that does nothing reads nothing, so the upper bus names the register.
  localparam int VR = int'(SRC_VR) - 16;
  localparam int LRB = int'(SRC_LRB) - 16;

  assign read_index[2:0] = (moves[0] & source_select[VR]) ? source[2:0] : source[32+2:32];
  assign read_index[5:3] = (moves[1] & source_select[16+VR]) ? source[16+2:16] : source[48+2:48];

  // remove the load return buffer head once, however many buses read it
  always_comb begin
    lrb_read = 1'b0;
    for (int b = 0; b < BUSES; b++) begin
      lrb_read = lrb_read | (moves[b] & source_select[16*b+LRB]);
    end
  end

endmodule

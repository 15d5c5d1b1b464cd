// Core reset with the AXI master drain

module control_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic por_n,
  input  logic axi_busy,
  output logic axi_clear,
  output logic hold,
  output logic reset,
  output logic core_reset
);

  // Clear the AXI master on power-on reset only. A core reset must not drop transfers in flight,
  // so rst_n never reaches the master's state.
  always_ff @(posedge clk) begin
    axi_clear <= ~por_n;
  end

  // hold the rest of control in reset until the master has drained
  always_ff @(posedge clk) begin
    if (!rst_n || axi_clear) begin
      hold <= 1'b1;
    end else if (!axi_busy) begin
      hold <= 1'b0;
    end
  end

  // Reset the ring registers from the hold register. Taken straight from rst_n, the reset
  // crossed the whole partition within the port's 400 ps and missed by 20 to 33 ps.
  assign reset = hold;

  // Register the reset of the sequencer and the datapath. The core enters reset with the ring
  // registers, one cycle into rst_n, and leaves it one cycle after them, which the request
  // register of the ring registers already covers.
  always_ff @(posedge clk) begin
    core_reset <= ~rst_n | hold;
  end

endmodule

// Latch primitive of the sky130 cell models, open while GATE is high
module sky130_fd_sc_hd__udp_dlatch$P (
  output reg Q,
  input  wire D,
  input  wire GATE
);

  always_latch begin
    if (GATE) begin
      Q = D;
    end
  end

endmodule

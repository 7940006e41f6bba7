// Latch primitive of the sky130 cell models with active-high reset
module sky130_fd_sc_hd__udp_dlatch$PR (
  output reg Q,
  input  wire D,
  input  wire GATE,
  input  wire RESET
);

  always_latch begin
    if (RESET) begin
      Q = 1'b0;
    end else if (GATE) begin
      Q = D;
    end
  end

endmodule

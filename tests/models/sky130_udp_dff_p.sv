// Flip-flop primitive of the sky130 cell models, with the nonblocking update that Verilator's UDP lacks
module sky130_fd_sc_hd__udp_dff$P (
  output reg Q,
  input  wire D,
  input  wire CLK
);

  always @(posedge CLK) begin
    Q <= D;
  end

endmodule

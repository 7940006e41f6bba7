// Flip-flop primitive of the sky130 cell models with active-high reset
module sky130_fd_sc_hd__udp_dff$PR (
  output reg Q,
  input  wire D,
  input  wire CLK,
  input  wire RESET
);

  always @(posedge CLK or posedge RESET) begin
    if (RESET) begin
      Q <= 1'b0;
    end else begin
      Q <= D;
    end
  end

endmodule

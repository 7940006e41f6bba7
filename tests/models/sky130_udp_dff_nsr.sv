// Flip-flop primitive of the sky130 cell models with set and reset, set dominant
module sky130_fd_sc_hd__udp_dff$NSR (
  output reg Q,
  input  wire SET,
  input  wire RESET,
  input  wire CLK_N,
  input  wire D
);

  always @(posedge CLK_N or posedge SET or posedge RESET) begin
    if (SET) begin
      Q <= 1'b1;
    end else if (RESET) begin
      Q <= 1'b0;
    end else begin
      Q <= D;
    end
  end

endmodule

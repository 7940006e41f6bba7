// Flip-flop primitive of the sky130 cell models with active-high set
module sky130_fd_sc_hd__udp_dff$PS (
  output reg Q,
  input  wire D,
  input  wire CLK,
  input  wire SET
);

  always @(posedge CLK or posedge SET) begin
    if (SET) begin
      Q <= 1'b1;
    end else begin
      Q <= D;
    end
  end

endmodule

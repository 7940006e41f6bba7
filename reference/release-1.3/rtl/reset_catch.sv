// Catches a reset of the other clock domain and turns it into a synchronous level
module reset_catch (
  input  logic clk,
  input  logic source_reset_n,
  output logic in_reset
);

  logic caught;
  logic first_stage;

  // The catch flop is set by the source reset and cleared by the first edge
  // after its release, so a pulse shorter than a clk period is still seen.
  always_ff @(posedge clk or negedge source_reset_n) begin
    if (!source_reset_n) begin
      caught <= 1'b1;
    end else begin
      caught <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    first_stage <= caught;
    in_reset <= first_stage;
  end

endmodule

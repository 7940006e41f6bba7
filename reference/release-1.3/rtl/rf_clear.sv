// Register-file clear after core reset, then READY.
module rf_clear (
  input  logic       clk,
  input  logic       rst_core_n,
  output logic       clear_enable,
  output logic [7:0] clear_address,
  output logic       ready
);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      clear_address <= 8'h00;
      ready <= 1'b0;
    end else if (!ready) begin
      clear_address <= clear_address + 8'h01;
      ready <= clear_address == 8'hFF;
    end
  end

  assign clear_enable = !ready;

endmodule

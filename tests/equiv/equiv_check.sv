// Reset in the first cycle of a miter, then both sides' outputs equal once the pipeline is full
module equiv_check #(
  parameter int DEPTH = 1,
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_core_n,
  input  logic [WIDTH-1:0] current,
  input  logic [WIDTH-1:0] released,
  output logic             full
);

  logic [4:0] cycle = 5'd0;

  always_ff @(posedge clk) begin
    if (cycle != DEPTH) begin
      cycle <= cycle + 5'd1;
    end
  end

  assign full = cycle == DEPTH;

  always_comb begin
    if (cycle == 5'd0) begin
      assume (!rst_core_n);
    end
  end

  // One property a bit, which lets k-induction settle each on its own
  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    always_comb begin
      if (full) begin
        assert (current[index] == released[index]);
      end
    end
  end

endmodule

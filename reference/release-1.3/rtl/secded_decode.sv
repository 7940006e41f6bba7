// Syndrome decode of the (72,64) Hsiao SEC-DED code: the data bit to invert
module secded_decode (
  input  logic [7:0]  syndrome,
  output logic [63:0] flip
);

  import hsiao_pkg::COLUMNS;

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      flip[index] = syndrome == COLUMNS[8*index +: 8];
    end
  end

endmodule

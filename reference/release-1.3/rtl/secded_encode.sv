// Check byte of the (72,64) Hsiao SEC-DED code
module secded_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  import hsiao_pkg::COLUMNS;

  always_comb begin
    check = 8'h00;
    for (int index = 0; index < 64; index++) begin
      check ^= COLUMNS[8*index +: 8] & {8{data[index]}};
    end
  end

endmodule

// Reciprocal and inverse-root seeds of one operand (combinational)
module seed_table (
  input  logic        root,
  input  logic [31:0] operand,
  output logic [31:0] seed
);

  logic       sign;
  logic [7:0] exponent;
  logic [6:0] index;
  logic [7:0] fraction;
  logic [7:0] reciprocal_exponent;
  logic [7:0] root_exponent;

  assign sign = operand[31];
  assign exponent = operand[30:23];

  // Table lookup
  assign index = root ? {~exponent[0], operand[22:17]} : operand[22:16];

  seed_rom rom (
    .root     (root),
    .index    (index),
    .fraction (fraction)
  );

  // Result exponents
  assign reciprocal_exponent = 8'd253 - exponent;

  // 126 - floor((e - 127) / 2) written as floor((380 - e) / 2)
  assign root_exponent = 8'((9'd380 - {1'b0, exponent}) >> 1);

  // Special cases
  always_comb begin
    if (root) begin
      if (exponent == 8'd0) begin
        seed = {sign, 8'hff, 23'h0};
      end else if (sign) begin
        seed = {1'b1, 8'hff, 23'h0};
      end else if (exponent == 8'hff) begin
        seed = 32'h0;
      end else begin
        seed = {1'b0, root_exponent, fraction, 15'h0};
      end
    end else begin
      if (exponent == 8'd0) begin
        seed = {sign, 8'hff, 23'h0};
      end else if (exponent >= 8'd253) begin
        seed = {sign, 31'h0};
      end else begin
        seed = {sign, reciprocal_exponent, fraction, 15'h0};
      end
    end
  end

endmodule

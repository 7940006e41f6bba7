// Single-precision fused multiply-add of one lane, which also produces the seeds and passes loaded words.
// A radix-4 Booth multiplier with a carry-save tree over stages 1 and 2 forms the product while c is
// shifted into a 75-bit window beside it. Stage 3 adds them and takes the magnitude, stages 4 and 5
// normalize and stage 6 rounds and packs. Seeds and loaded words bypass the datapath, and stages 7 to 11
// only delay the packed word, so that layout can move logic or registers where the wires are long.
module fma (
  input  logic        clk,
  input  logic        valid,
  input  logic [1:0]  kind,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic        neg_p,
  output logic [31:0] result
);

  // Adder window, 74 bits and a sign
  localparam int WIDTH = 75;

  // Every Booth row has its sign bit inverted, which adds 2^25 to it, and the constant row takes the
  // 13 offsets off again. Working modulo 2^75 keeps the carry-save product exact when it meets c.
  localparam logic [WIDTH-1:0] BOOTH_OFFSET = ~(75'h1555555 << 25) + 75'd1;

  localparam int SPARE_STAGES = 5;

  // Fields that travel with each operation
  typedef struct packed {
    logic        bypass;
    logic [31:0] bypass_word;
    logic        infinite;
    logic        infinite_sign;
    logic        zero_sign;
    logic        sign;
    logic [10:0] exponent;
    logic        sticky;
  } tag_t;

  function automatic logic [WIDTH-1:0] csa_sum(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y,
                                               input logic [WIDTH-1:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [WIDTH-1:0] csa_carry(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y,
                                                 input logic [WIDTH-1:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Stage 1: unpack, exponents, Booth rows and three compressor levels

  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic        a_inf;
  logic        b_inf;
  logic        c_inf;
  logic [23:0] c_significand;
  logic        product_sign;
  logic        product_zero;
  logic        product_live;

  assign a_zero = a[30:23] == 8'h00;
  assign b_zero = b[30:23] == 8'h00;
  assign c_zero = c[30:23] == 8'h00;
  assign a_inf = a[30:23] == 8'hff;
  assign b_inf = b[30:23] == 8'hff;
  assign c_inf = c[30:23] == 8'hff;

  // Flush to zero. Idle words also clear the Booth digits and c, so that the multiplier and the
  // aligner stop toggling.
  assign c_significand = (valid && !c_zero) ? {1'b1, c[22:0]} : 24'h0;

  assign product_sign = a[31] ^ b[31] ^ neg_p;
  assign product_zero = a_zero | b_zero;
  assign product_live = valid & !product_zero;

  // Alignment of c
  logic [10:0] product_exponent;
  logic [10:0] difference;
  logic        c_dominates;
  logic        c_far;
  logic [6:0]  c_shift;

  // Biased exponent of window bit 73 with the product at bits 47:0, and the right shift of c into
  // that window. A larger c, or any c beside a zero product, is held at the top and sets the exponent,
  // and the product then only affects the rounding.
  assign product_exponent = {3'b0, a[30:23]} + {3'b0, b[30:23]} - 11'd100;
  assign difference = product_exponent - {3'b0, c[30:23]};
  assign c_dominates = product_zero | (!c_zero && (difference[10] || difference == 11'd0));
  assign c_far = !difference[10] && difference[9:0] >= 10'd74;

  always_comb begin
    if (c_dominates) begin
      c_shift = 7'd0;
    end else if (c_far) begin
      c_shift = 7'd74;
    end else begin
      c_shift = difference[6:0];
    end
  end

  // Seeds and loaded words
  logic [31:0] seed;

  seed_table seeds (
    .root    (kind[1]),
    .operand (a),
    .seed    (seed)
  );

  tag_t tag_1;

  always_comb begin
    tag_1.bypass = kind != 2'd0;
    tag_1.bypass_word = kind == 2'd3 ? a : seed;
    tag_1.infinite = a_inf | b_inf | c_inf;
    tag_1.infinite_sign = (a_inf | b_inf) ? product_sign : c[31];
    tag_1.zero_sign = product_sign & c[31];
    tag_1.sign = product_sign;
    tag_1.exponent = c_dominates ? {3'b0, c[30:23]} : product_exponent;
    tag_1.sticky = 1'b0;
  end

  // Booth rows
  logic [26:0]      booth_bits;
  logic [WIDTH-1:0] rows [14];

  assign booth_bits = {3'b001, b[22:0], 1'b0};

  always_comb begin
    logic [2:0]  triplet;
    logic        one;
    logic        two;
    logic [12:0] negative;
    logic [24:0] multiple;
    logic [25:0] partial;

    for (int k = 0; k < 13; k++) begin
      triplet = booth_bits[2*k +: 3];
      one = product_live && (triplet[1] ^ triplet[0]);
      two = product_live && !(triplet[1] ^ triplet[0]) && (triplet[2] ^ triplet[1]);
      negative[k] = product_live && triplet[2] && !(triplet[1] && triplet[0]);
      multiple = ({25{one}} & {2'b01, a[22:0]}) | ({25{two}} & {1'b1, a[22:0], 1'b0});
      partial = {1'b0, multiple} ^ {26{negative[k]}};
      rows[k] = WIDTH'({!partial[25], partial[24:0]}) << (2 * k);
    end
    for (int k = 1; k < 13; k++) begin
      rows[k][2*k-2] = negative[k-1];
    end
    rows[13] = BOOTH_OFFSET;
    rows[13][24] = negative[12];
  end

  // Compressor levels 1 to 3
  logic [WIDTH-1:0] level_1 [10];
  logic [WIDTH-1:0] level_2 [7];
  logic [WIDTH-1:0] level_3 [5];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      level_1[2*i] = csa_sum(rows[3*i], rows[3*i+1], rows[3*i+2]);
      level_1[2*i+1] = csa_carry(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    level_1[8] = rows[12];
    level_1[9] = rows[13];

    for (int i = 0; i < 3; i++) begin
      level_2[2*i] = csa_sum(level_1[3*i], level_1[3*i+1], level_1[3*i+2]);
      level_2[2*i+1] = csa_carry(level_1[3*i], level_1[3*i+1], level_1[3*i+2]);
    end
    level_2[6] = level_1[9];

    for (int i = 0; i < 2; i++) begin
      level_3[2*i] = csa_sum(level_2[3*i], level_2[3*i+1], level_2[3*i+2]);
      level_3[2*i+1] = csa_carry(level_2[3*i], level_2[3*i+1], level_2[3*i+2]);
    end
    level_3[4] = level_2[6];
  end

  logic [WIDTH-1:0] e1_rows [5];
  logic [23:0]      e1_c_significand;
  logic [6:0]       e1_c_shift;
  logic             e1_subtract;
  tag_t             e1_tag;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      e1_rows[i] <= level_3[i];
    end
    e1_c_significand <= c_significand;
    e1_c_shift <= c_shift;
    e1_subtract <= product_sign ^ c[31];
    e1_tag <= tag_1;
  end

  // Stage 2: compressor levels 4 to 6, alignment of c

  logic [WIDTH-1:0] level_4 [4];
  logic [WIDTH-1:0] level_5 [3];
  logic [WIDTH-1:0] product_sum;
  logic [WIDTH-1:0] product_carry;

  always_comb begin
    level_4[0] = csa_sum(e1_rows[0], e1_rows[1], e1_rows[2]);
    level_4[1] = csa_carry(e1_rows[0], e1_rows[1], e1_rows[2]);
    level_4[2] = e1_rows[3];
    level_4[3] = e1_rows[4];

    level_5[0] = csa_sum(level_4[0], level_4[1], level_4[2]);
    level_5[1] = csa_carry(level_4[0], level_4[1], level_4[2]);
    level_5[2] = level_4[3];

    product_sum = csa_sum(level_5[0], level_5[1], level_5[2]);
    product_carry = csa_carry(level_5[0], level_5[1], level_5[2]);
  end

  // c enters at bits 73:50 and moves right, and bits leaving the window only set sticky
  logic [97:0]      c_shifted;
  logic             c_sticky;
  logic [WIDTH-1:0] c_row;
  tag_t             tag_2;

  assign c_shifted = {e1_c_significand, 74'h0} >> e1_c_shift;
  assign c_sticky = |c_shifted[23:0];
  assign c_row = {1'b0, c_shifted[97:24]} ^ {WIDTH{e1_subtract}};

  always_comb begin
    tag_2 = e1_tag;
    tag_2.sticky = c_sticky;
  end

  logic [WIDTH-1:0] e2_product_sum;
  logic [WIDTH-1:0] e2_product_carry;
  logic [WIDTH-1:0] e2_c_row;
  logic             e2_carry_in;
  tag_t             e2_tag;

  // A subtraction adds the ones' complement of c. The missing +1 is supplied only when no bits of c
  // fell below the window, since otherwise the window holds the floor of the difference.
  always_ff @(posedge clk) begin
    e2_product_sum <= product_sum;
    e2_product_carry <= product_carry;
    e2_c_row <= c_row;
    e2_carry_in <= e1_subtract & ~c_sticky;
    e2_tag <= tag_2;
  end

  // Stage 3: product plus c and its magnitude

  logic [WIDTH-1:0] add_sum;
  logic [WIDTH-1:0] add_carry;

  assign add_sum = csa_sum(e2_product_sum, e2_product_carry, e2_c_row);
  assign add_carry = csa_carry(e2_product_sum, e2_product_carry, e2_c_row);

  // One prefix tree gives both add_sum + add_carry and the same plus one
  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] group_generate;
  logic [WIDTH-1:0] group_propagate;
  logic [73:0]      total;
  logic [WIDTH-1:0] total_plus_one;

  always_comb begin
    propagate = add_sum ^ add_carry;
    group_generate = add_sum & add_carry;
    group_propagate = propagate;

    // Han-Carlson: odd bits pair up, run Kogge-Stone among themselves, and even bits finish last
    for (int i = 1; i < WIDTH; i = i + 2) begin
      group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i-1]);
      group_propagate[i] = group_propagate[i] & group_propagate[i-1];
    end
    for (int level = 1; level < 7; level++) begin
      for (int i = WIDTH - 2; i > 0; i = i - 2) begin
        if (i >= (1 << level)) begin
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i-(1<<level)]);
          group_propagate[i] = group_propagate[i] & group_propagate[i-(1<<level)];
        end
      end
    end
    for (int i = 2; i < WIDTH; i = i + 2) begin
      group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i-1]);
      group_propagate[i] = group_propagate[i] & group_propagate[i-1];
    end
    total = propagate[73:0] ^ {group_generate[72:0], 1'b0};
    total_plus_one = propagate ^ {group_generate[WIDTH-2:0] | group_propagate[WIDTH-2:0], 1'b1};
  end

  // Only a subtraction with the carry-in can go negative, and then its magnitude is the complement
  // of the sum without the carry-in.
  logic        total_negative;
  logic [73:0] magnitude;
  tag_t        tag_3;

  assign total_negative = e2_carry_in & total_plus_one[74];

  always_comb begin
    if (total_negative) begin
      magnitude = ~total[73:0];
    end else if (e2_carry_in) begin
      magnitude = total_plus_one[73:0];
    end else begin
      magnitude = total[73:0];
    end
  end

  always_comb begin
    tag_3 = e2_tag;
    tag_3.sign = e2_tag.sign ^ total_negative;
  end

  logic [73:0] e3_magnitude;
  tag_t        e3_tag;

  always_ff @(posedge clk) begin
    e3_magnitude <= magnitude;
    e3_tag <= tag_3;
  end

  // Stage 4: normalize by 64, 32 and 16

  logic [73:0] coarse;
  logic [2:0]  coarse_zeros;

  always_comb begin
    coarse = e3_magnitude;
    coarse_zeros[2] = coarse[73:10] == 64'h0;
    if (coarse_zeros[2]) begin
      coarse = coarse << 64;
    end
    coarse_zeros[1] = coarse[73:42] == 32'h0;
    if (coarse_zeros[1]) begin
      coarse = coarse << 32;
    end
    coarse_zeros[0] = coarse[73:58] == 16'h0;
    if (coarse_zeros[0]) begin
      coarse = coarse << 16;
    end
  end

  logic [73:0] e4_coarse;
  logic [2:0]  e4_coarse_zeros;
  tag_t        e4_tag;

  always_ff @(posedge clk) begin
    e4_coarse <= coarse;
    e4_coarse_zeros <= coarse_zeros;
    e4_tag <= e3_tag;
  end

  // Stage 5: normalize by 8, 4, 2 and 1, exponent before rounding

  logic [73:0] fine;
  logic [3:0]  fine_zeros;
  logic [6:0]  leading_zeros;
  tag_t        tag_5;

  always_comb begin
    fine = e4_coarse;
    fine_zeros[3] = fine[73:66] == 8'h0;
    if (fine_zeros[3]) begin
      fine = fine << 8;
    end
    fine_zeros[2] = fine[73:70] == 4'h0;
    if (fine_zeros[2]) begin
      fine = fine << 4;
    end
    fine_zeros[1] = fine[73:72] == 2'h0;
    if (fine_zeros[1]) begin
      fine = fine << 2;
    end
    fine_zeros[0] = !fine[73];
    if (fine_zeros[0]) begin
      fine = fine << 1;
    end
  end

  assign leading_zeros = {e4_coarse_zeros, fine_zeros};

  always_comb begin
    tag_5 = e4_tag;
    tag_5.exponent = e4_tag.exponent - {4'b0, leading_zeros};
    tag_5.sticky = e4_tag.sticky | (fine[48:0] != 49'h0);
  end

  logic [23:0] e5_significand;
  logic        e5_guard;
  tag_t        e5_tag;

  always_ff @(posedge clk) begin
    e5_significand <= fine[73:50];
    e5_guard <= fine[49];
    e5_tag <= tag_5;
  end

  // Stage 6: round to nearest even, special cases, pack

  logic        round_up;
  logic        round_carry;
  logic [22:0] fraction;
  logic [10:0] exponent;
  logic        overflow;
  logic        underflow;
  logic [31:0] packed_result;

  assign round_up = e5_guard & (e5_tag.sticky | e5_significand[0]);
  assign {round_carry, fraction} = {1'b0, e5_significand[22:0]} + 24'(round_up);
  assign exponent = e5_tag.exponent + 11'(round_carry);
  assign overflow = !exponent[10] && exponent[9:0] >= 10'd255;
  assign underflow = exponent[10] || exponent == 11'd0;

  // A zero magnitude leaves the top bit clear after normalization
  always_comb begin
    if (e5_tag.bypass) begin
      packed_result = e5_tag.bypass_word;
    end else if (e5_tag.infinite) begin
      packed_result = {e5_tag.infinite_sign, 8'hff, 23'h0};
    end else if (!e5_significand[23]) begin
      packed_result = {e5_tag.zero_sign, 31'h0};
    end else if (overflow) begin
      packed_result = {e5_tag.sign, 8'hff, 23'h0};
    end else if (underflow) begin
      packed_result = {e5_tag.sign, 31'h0};
    end else begin
      packed_result = {e5_tag.sign, exponent[7:0], fraction};
    end
  end

  logic [31:0] e6_result;

  always_ff @(posedge clk) begin
    e6_result <= packed_result;
  end

  // Stages 7 to 11: delay only

  logic [31:0] delay [SPARE_STAGES];

  always_ff @(posedge clk) begin
    delay[0] <= e6_result;
    for (int i = 1; i < SPARE_STAGES; i++) begin
      delay[i] <= delay[i-1];
    end
  end

  assign result = delay[SPARE_STAGES-1];

endmodule

// Single-precision fused multiply-add of one lane, which also produces the seeds and passes loaded words.
// A radix-4 Booth multiplier with a carry-save tree of two levels in stage 1 and four in stage 2 forms the
// product while c is shifted into a 75-bit window beside it. Stage 3 adds the low half of the window, stage 4
// the high half and takes the magnitude, stage 5 counts its leading zeros, stage 6 normalizes, stages 7 and 8
// round and stage 9 packs. Seeds and loaded words bypass the datapath, and stages 10 and 11 only delay the
// packed word, so that layout can move logic or registers where the wires are long.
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

  // Halves of the add, bits 37:0 in stage 3 and 74:38 in stage 4
  localparam int LOW = 38;
  localparam int HIGH = WIDTH - LOW;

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

  // Generate and propagate of each bit of one half, or of each group from bit 0 up. The high half is a
  // bit shorter and leaves the top bit clear.
  typedef struct packed {
    logic [LOW-1:0] generates;
    logic [LOW-1:0] propagates;
  } prefix_t;

  // Han-Carlson: odd bits pair up, run Kogge-Stone among themselves, and even bits finish last
  function automatic prefix_t carry_prefix(input prefix_t bits);
    logic [LOW-1:0] generates;
    logic [LOW-1:0] propagates;
    prefix_t group;

    generates = bits.generates;
    propagates = bits.propagates;
    for (int i = 1; i < LOW; i = i + 2) begin
      generates[i] = generates[i] | (propagates[i] & generates[i-1]);
      propagates[i] = propagates[i] & propagates[i-1];
    end
    for (int level = 1; (1 << level) < LOW; level++) begin
      for (int i = LOW - 1; i >= (1 << level); i--) begin
        if (i % 2 == 1) begin
          generates[i] = generates[i] | (propagates[i] & generates[i-(1<<level)]);
          propagates[i] = propagates[i] & propagates[i-(1<<level)];
        end
      end
    end
    for (int i = 2; i < LOW; i = i + 2) begin
      generates[i] = generates[i] | (propagates[i] & generates[i-1]);
      propagates[i] = propagates[i] & propagates[i-1];
    end
    group.generates = generates;
    group.propagates = propagates;
    return group;
  endfunction

  // Stage 1: unpack, exponents, Booth rows and two compressor levels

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

  // Flush to zero. Idle words also clear the Booth bits and c, so that the multiplier and the aligner
  // stop toggling.
  assign c_significand = (valid && !c_zero) ? {1'b1, c[22:0]} : 24'h0;

  assign product_sign = a[31] ^ b[31] ^ neg_p;
  assign product_zero = a_zero | b_zero;
  assign product_live = valid & !product_zero;

  // Alignment of c
  logic [10:0] exponent_sum;
  logic [10:0] product_exponent;
  logic [6:0]  difference;
  logic        c_dominates;
  logic        c_far;

  // Biased exponent of window bit 73 with the product at bits 47:0, and the right shift of c into
  // that window. A larger c, or any c beside a zero product, is held at the top and sets the exponent,
  // and the product then only affects the rounding. Both tests compare the exponents rather than wait
  // for the difference, and stage 2 applies them.
  assign exponent_sum = {3'b0, a[30:23]} + {3'b0, b[30:23]};
  assign product_exponent = exponent_sum - 11'd100;
  assign difference = 7'(product_exponent - {3'b0, c[30:23]});
  assign c_dominates = product_zero | (!c_zero && exponent_sum <= {3'b0, c[30:23]} + 11'd100);
  assign c_far = exponent_sum >= {3'b0, c[30:23]} + 11'd174;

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
    tag_1.exponent = product_exponent;
    tag_1.sticky = 1'b0;
  end

  // Booth rows. A zero or flushed operand clears the product only in stage 2, so that its exponent
  // test stays off the way to the rows. Idle words are cleared there too.
  logic [26:0]      booth_bits;
  logic [WIDTH-1:0] rows [14];

  assign booth_bits = valid ? {3'b001, b[22:0], 1'b0} : 27'h0;

  always_comb begin
    logic [2:0]  triplet;
    logic        one;
    logic        two;
    logic [12:0] negative;
    logic [24:0] multiple;
    logic [25:0] partial;

    for (int k = 0; k < 13; k++) begin
      triplet = booth_bits[2*k +: 3];
      one = triplet[1] ^ triplet[0];
      two = !(triplet[1] ^ triplet[0]) && (triplet[2] ^ triplet[1]);
      negative[k] = triplet[2] && !(triplet[1] && triplet[0]);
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

  // Compressor levels 1 and 2
  logic [WIDTH-1:0] level_1 [10];
  logic [WIDTH-1:0] level_2 [7];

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
  end

  logic [WIDTH-1:0] e1_rows [7];
  logic             e1_product_live;
  logic [23:0]      e1_c_significand;
  logic [7:0]       e1_c_exponent;
  logic [6:0]       e1_difference;
  logic             e1_c_dominates;
  logic             e1_c_far;
  logic             e1_subtract;
  tag_t             e1_tag;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 7; i++) begin
      e1_rows[i] <= level_2[i];
    end
    e1_product_live <= product_live;
    e1_c_significand <= c_significand;
    e1_c_exponent <= c[30:23];
    e1_difference <= difference;
    e1_c_dominates <= c_dominates;
    e1_c_far <= c_far;
    e1_subtract <= product_sign ^ c[31];
    e1_tag <= tag_1;
  end

  // Stage 2: compressor levels 3 to 6, alignment of c

  logic [WIDTH-1:0] level_3 [5];
  logic [WIDTH-1:0] level_4 [4];
  logic [WIDTH-1:0] level_5 [3];
  logic [WIDTH-1:0] product_sum;
  logic [WIDTH-1:0] product_carry;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      level_3[2*i] = csa_sum(e1_rows[3*i], e1_rows[3*i+1], e1_rows[3*i+2]);
      level_3[2*i+1] = csa_carry(e1_rows[3*i], e1_rows[3*i+1], e1_rows[3*i+2]);
    end
    level_3[4] = e1_rows[6];

    level_4[0] = csa_sum(level_3[0], level_3[1], level_3[2]);
    level_4[1] = csa_carry(level_3[0], level_3[1], level_3[2]);
    level_4[2] = level_3[3];
    level_4[3] = level_3[4];

    level_5[0] = csa_sum(level_4[0], level_4[1], level_4[2]);
    level_5[1] = csa_carry(level_4[0], level_4[1], level_4[2]);
    level_5[2] = level_4[3];

    product_sum = e1_product_live ? csa_sum(level_5[0], level_5[1], level_5[2]) : '0;
    product_carry = e1_product_live ? csa_carry(level_5[0], level_5[1], level_5[2]) : '0;
  end

  // c enters at bits 73:50 and moves right, and bits leaving the window only set sticky
  logic [6:0]       c_shift;
  logic [97:0]      c_shifted;
  logic             c_sticky;
  logic [WIDTH-1:0] c_row;
  tag_t             tag_2;

  always_comb begin
    if (e1_c_dominates) begin
      c_shift = 7'd0;
    end else if (e1_c_far) begin
      c_shift = 7'd74;
    end else begin
      c_shift = e1_difference;
    end
  end

  assign c_shifted = {e1_c_significand, 74'h0} >> c_shift;
  assign c_sticky = |c_shifted[23:0];
  assign c_row = {1'b0, c_shifted[97:24]} ^ {WIDTH{e1_subtract}};

  always_comb begin
    tag_2 = e1_tag;
    if (e1_c_dominates) begin
      tag_2.exponent = {3'b0, e1_c_exponent};
    end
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

  // Stage 3: product plus c, low half of the add

  logic [WIDTH-1:0] add_sum;
  logic [WIDTH-1:0] add_carry;

  assign add_sum = csa_sum(e2_product_sum, e2_product_carry, e2_c_row);
  assign add_carry = csa_carry(e2_product_sum, e2_product_carry, e2_c_row);

  // One prefix tree gives both the low half's sum and the same plus one, each with its carry out
  prefix_t        low_bits;
  prefix_t        low_group;
  prefix_t        high_bits;
  prefix_t        high_group_early;
  logic [LOW-1:0] low_total;
  logic [LOW-1:0] low_total_plus_one;

  always_comb begin
    low_bits.generates = add_sum[LOW-1:0] & add_carry[LOW-1:0];
    low_bits.propagates = add_sum[LOW-1:0] ^ add_carry[LOW-1:0];
    low_group = carry_prefix(low_bits);
    low_total = low_bits.propagates ^ {low_group.generates[LOW-2:0], 1'b0};
    low_total_plus_one = low_bits.propagates ^
                         {low_group.generates[LOW-2:0] | low_group.propagates[LOW-2:0], 1'b1};

    high_bits.generates = LOW'(add_sum[WIDTH-1:LOW] & add_carry[WIDTH-1:LOW]);
    high_bits.propagates = LOW'(add_sum[WIDTH-1:LOW] ^ add_carry[WIDTH-1:LOW]);

    // The sign of the sum needs only the carry into bit 74, so the high half's carry across bits 73:38
    // is found here, beside the low half, and stage 4 has the sign early enough to drive every select
    high_group_early = carry_prefix(high_bits);
  end

  logic [LOW-1:0] e3_low_total;
  logic [LOW-1:0] e3_low_total_plus_one;
  logic           e3_low_carry;
  logic           e3_low_carry_plus_one;
  prefix_t        e3_high_bits;
  logic           e3_high_generate;
  logic           e3_high_propagate;
  logic           e3_carry_in;
  tag_t           e3_tag;

  always_ff @(posedge clk) begin
    e3_low_total <= low_total;
    e3_low_total_plus_one <= low_total_plus_one;
    e3_low_carry <= low_group.generates[LOW-1];
    e3_low_carry_plus_one <= low_group.generates[LOW-1] | low_group.propagates[LOW-1];
    e3_high_bits <= high_bits;
    e3_high_generate <= high_group_early.generates[HIGH-2];
    e3_high_propagate <= high_group_early.propagates[HIGH-2];
    e3_carry_in <= e2_carry_in;
    e3_tag <= e2_tag;
  end

  // Stage 4: high half of the add and the magnitude

  prefix_t         high_group;
  logic [HIGH-1:0] high_carries;
  logic [HIGH-1:0] high_carries_plus_one;
  logic [73:0]     total;
  logic [73:0]     total_plus_one;

  // Carries into each bit of the high half, from the bits below it in that half or through them from
  // the low half
  always_comb begin
    high_group = carry_prefix(e3_high_bits);
    high_carries = {high_group.generates[HIGH-2:0], 1'b0} |
                   ({high_group.propagates[HIGH-2:0], 1'b1} & {HIGH{e3_low_carry}});
    high_carries_plus_one = {high_group.generates[HIGH-2:0], 1'b0} |
                            ({high_group.propagates[HIGH-2:0], 1'b1} & {HIGH{e3_low_carry_plus_one}});
    total = 74'({e3_high_bits.propagates[HIGH-1:0] ^ high_carries, e3_low_total});
    total_plus_one = 74'({e3_high_bits.propagates[HIGH-1:0] ^ high_carries_plus_one, e3_low_total_plus_one});
  end

  // Only a subtraction with the carry-in can go negative, and then its magnitude is the complement
  // of the sum without the carry-in.
  logic        total_negative;
  logic [73:0] magnitude;
  tag_t        tag_4;

  assign total_negative = e3_carry_in & (e3_high_bits.propagates[HIGH-1] ^
                                         (e3_high_generate | (e3_high_propagate & e3_low_carry_plus_one)));

  always_comb begin
    if (total_negative) begin
      magnitude = ~total;
    end else if (e3_carry_in) begin
      magnitude = total_plus_one;
    end else begin
      magnitude = total;
    end
  end

  always_comb begin
    tag_4 = e3_tag;
    tag_4.sign = e3_tag.sign ^ total_negative;
  end

  logic [73:0] e4_magnitude;
  tag_t        e4_tag;

  always_ff @(posedge clk) begin
    e4_magnitude <= magnitude;
    e4_tag <= tag_4;
  end

  // Stage 5: leading zeros of the magnitude

  // Each level merges pairs of blocks, and a block whose upper half is all zero adds that half's width to
  // the count of its lower half. A zero magnitude counts 127 and packs as zero.
  logic [6:0] leading_zeros;

  always_comb begin
    logic [127:0] zero;
    logic [127:0][6:0] count;
    logic [127:0] merged_zero;
    logic [127:0][6:0] merged_count;

    zero = ~{e4_magnitude, 54'h0};
    for (int i = 0; i < 128; i++) begin
      count[i] = 7'd0;
    end
    merged_zero = zero;
    merged_count = count;
    for (int level = 0; level < 7; level++) begin
      for (int i = 0; i < (64 >> level); i++) begin
        merged_zero[i] = zero[2*i+1] & zero[2*i];
        merged_count[i] = zero[2*i+1] ? (count[2*i] | 7'(1 << level)) : count[2*i+1];
      end
      zero = merged_zero;
      count = merged_count;
    end
    leading_zeros = count[0];
  end

  logic [73:0] e5_magnitude;
  logic [6:0]  e5_leading_zeros;
  tag_t        e5_tag;

  always_ff @(posedge clk) begin
    e5_magnitude <= e4_magnitude;
    e5_leading_zeros <= leading_zeros;
    e5_tag <= e4_tag;
  end

  // Stage 6: normalize, exponent before rounding

  logic [73:0] normalized;
  tag_t        tag_6;

  assign normalized = e5_magnitude << e5_leading_zeros;

  always_comb begin
    tag_6 = e5_tag;
    tag_6.exponent = e5_tag.exponent - {4'b0, e5_leading_zeros};
    tag_6.sticky = e5_tag.sticky | (normalized[48:0] != 49'h0);
  end

  logic [23:0] e6_significand;
  logic        e6_guard;
  tag_t        e6_tag;

  always_ff @(posedge clk) begin
    e6_significand <= normalized[73:50];
    e6_guard <= normalized[49];
    e6_tag <= tag_6;
  end

  // Stage 7: round to nearest even, low half of the increment

  logic        round_up;
  logic        low_carry;
  logic [11:0] low_fraction;

  assign round_up = e6_guard & (e6_tag.sticky | e6_significand[0]);
  assign {low_carry, low_fraction} = {1'b0, e6_significand[11:0]} + 13'(round_up);

  logic [22:0] e7_fraction;
  logic        e7_low_carry;
  logic [10:0] e7_exponent_up;
  logic        e7_zero;

  // Rounding has used sticky, and the stages after it leave it unread
  /* verilator lint_off UNUSEDSIGNAL */
  tag_t        e7_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  // A zero magnitude leaves the top bit clear after normalization
  always_ff @(posedge clk) begin
    e7_fraction <= {e6_significand[22:12], low_fraction};
    e7_low_carry <= low_carry;
    e7_exponent_up <= e6_tag.exponent + 11'd1;
    e7_zero <= !e6_significand[23];
    e7_tag <= e6_tag;
  end

  // Stage 8: high half of the increment, exponent after rounding

  logic        round_carry;
  logic [10:0] high_fraction;
  tag_t        tag_8;

  assign {round_carry, high_fraction} = {1'b0, e7_fraction[22:12]} + 12'(e7_low_carry);

  always_comb begin
    tag_8 = e7_tag;
    tag_8.exponent = round_carry ? e7_exponent_up : e7_tag.exponent;
  end

  logic [22:0] e8_fraction;
  logic        e8_zero;

  /* verilator lint_off UNUSEDSIGNAL */
  tag_t        e8_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    e8_fraction <= {high_fraction, e7_fraction[11:0]};
    e8_zero <= e7_zero;
    e8_tag <= tag_8;
  end

  // Stage 9: special cases and pack

  logic        overflow;
  logic        underflow;
  logic [31:0] packed_result;

  assign overflow = !e8_tag.exponent[10] && e8_tag.exponent[9:0] >= 10'd255;
  assign underflow = e8_tag.exponent[10] || e8_tag.exponent == 11'd0;

  always_comb begin
    if (e8_tag.bypass) begin
      packed_result = e8_tag.bypass_word;
    end else if (e8_tag.infinite) begin
      packed_result = {e8_tag.infinite_sign, 8'hff, 23'h0};
    end else if (e8_zero) begin
      packed_result = {e8_tag.zero_sign, 31'h0};
    end else if (overflow) begin
      packed_result = {e8_tag.sign, 8'hff, 23'h0};
    end else if (underflow) begin
      packed_result = {e8_tag.sign, 31'h0};
    end else begin
      packed_result = {e8_tag.sign, e8_tag.exponent[7:0], e8_fraction};
    end
  end

  logic [31:0] e9_result;

  always_ff @(posedge clk) begin
    e9_result <= packed_result;
  end

  // Stages 10 and 11: delay only

  logic [31:0] e10_result;
  logic [31:0] e11_result;

  always_ff @(posedge clk) begin
    e10_result <= e9_result;
    e11_result <= e10_result;
  end

  assign result = e11_result;

endmodule

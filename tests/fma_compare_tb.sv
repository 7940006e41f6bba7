// The FMA beside release 1.3's on the same biased random operands, run by tests/fma_compare.sh.
`timescale 1ns / 1ps

module fma_compare_tb;

  localparam longint LATENCY = 11;
  localparam int SCENARIOS = 9;

  // Every bin must be hit at least this often, or the run fails
  localparam longint MINIMUM_HITS = 100;

  logic        clk;
  logic        valid;
  logic [1:0]  kind;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic        neg_p;
  logic [31:0] result;
  logic [31:0] expected;

  fma dut (.*);

  fma_reference reference (
    .*,
    .result (expected)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5;
      clk = ~clk;
    end
  end

  // Operand fields

  function automatic logic [7:0] random_exponent();
    case ($urandom_range(9))
      0: return 8'h00;
      1: return 8'hff;
      2: return 8'h01;
      3: return 8'hfe;
      4: return 8'(127 + $urandom_range(8) - 4);
      5: return 8'($urandom_range(240, 190));
      6: return 8'($urandom_range(60, 1));
      default: return 8'($urandom);
    endcase
  endfunction

  // Short fractions give exact products, and so ties and exact cancellations
  function automatic logic [22:0] random_fraction();
    case ($urandom_range(7))
      0: return 23'h0;
      1: return 23'h7fffff;
      2: return 23'($urandom) & ~(23'h7fffff >> $urandom_range(23));
      3: return 23'h1 << $urandom_range(22);
      4: return 23'h7fffff ^ (23'h1 << $urandom_range(22));
      default: return 23'($urandom);
    endcase
  endfunction

  function automatic logic [31:0] random_operand();
    return {1'($urandom), random_exponent(), random_fraction()};
  endfunction

  function automatic logic [31:0] normal_operand(input int low, input int high);
    return {1'($urandom), 8'($urandom_range(high, low)), random_fraction()};
  endfunction

  // c at a chosen difference from the product exponent (a + b - 100 - c in the window's terms)
  function automatic logic [7:0] exponent_at(input logic [31:0] x, input logic [31:0] y, input int difference);
    int exponent;

    exponent = int'(x[30:23]) + int'(y[30:23]) - 100 - difference;
    if (exponent < 1) begin
      return 8'h01;
    end else if (exponent > 254) begin
      return 8'hfe;
    end
    return 8'(exponent);
  endfunction

  function automatic int random_difference();
    int near [20] = '{-2, -1, 0, 1, 2, 23, 24, 25, 26, 47, 48, 49, 50, 72, 73, 74, 75, 76, -24, -60};

    if ($urandom_range(3) == 0) begin
      return int'($urandom_range(180)) - 80;
    end
    return near[$urandom_range(19)];
  endfunction

  // a and b with exponents in the given ranges, and c at one of the differences that matter
  task automatic aligned(input int x_low, input int x_high, input int y_low, input int y_high,
                         output logic [31:0] x, output logic [31:0] y, inout logic [31:0] z);
    x = normal_operand(x_low, x_high);
    y = normal_operand(y_low, y_high);
    z = {z[31], exponent_at(x, y, random_difference()), z[22:0]};
  endtask

  // c within a few units in the last place of -a*b, or of a*b with neg_p, so that most of the sum cancels
  function automatic logic [31:0] cancelling_c(input logic [31:0] x, input logic [31:0] y, input logic negate);
    logic [47:0] product;
    logic [30:0] magnitude;
    int          exponent;
    int          spread;

    product = {1'b1, x[22:0]} * {1'b1, y[22:0]};
    exponent = int'(x[30:23]) + int'(y[30:23]) - 127;
    if (product[47]) begin
      exponent++;
      magnitude = {8'(exponent), product[46:24]};
    end else begin
      magnitude = {8'(exponent), product[45:23]};
    end
    spread = 1 << $urandom_range(12);
    magnitude = magnitude + 31'(int'($urandom_range(2 * spread)) - spread);
    return {!(x[31] ^ y[31] ^ negate), magnitude};
  endfunction

  // Words in flight, newest first: one that computes with no infinite or NaN operand, and one that also
  // adds a nonzero product to a nonzero c
  logic [LATENCY-1:0] computing;
  logic [LATENCY-1:0] adding;
  logic [LATENCY-1:0] idle;

  longint cycle;
  longint cycles;
  longint passed;
  longint failed;
  int     seed;

  // Stimulus. Scenario 5 places a short product or a short c at the guard bit of the other, so that
  // many sums are exact ties, and scenario 7 takes products just below a power of two, whose rounding
  // carries into the exponent at its top and at its bottom.
  task automatic drive();
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    logic        negate;

    negate = 1'($urandom);
    x = random_operand();
    y = random_operand();
    z = random_operand();
    case ($urandom_range(SCENARIOS - 1))
      // Any bits
      0: begin
        x = $urandom;
        y = $urandom;
        z = $urandom;
      end
      // Alignment
      1: begin
        aligned(80, 170, 80, 170, x, y, z);
      end
      // Near cancellation
      2: begin
        x = normal_operand(64, 190);
        y = normal_operand(64, 190);
        z = cancelling_c(x, y, negate);
      end
      // Overflow
      3: begin
        aligned(200, 254, 150, 254, x, y, z);
      end
      // Underflow
      4: begin
        aligned(1, 60, 1, 127, x, y, z);
      end
      // Ties
      5: begin
        x = normal_operand(80, 170);
        y = {y[31], 8'(127 + $urandom_range(6) - 3), 23'h0};
        if ($urandom_range(1) == 0) begin
          x = {x[31], x[30:23], x[22:0] & ~(23'h7fffff >> $urandom_range(4))};
          z = {z[31], exponent_at(x, y, 1 + $urandom_range(3)), z[22:0]};
        end else begin
          z = {z[31], exponent_at(x, y, 50 + $urandom_range(2)), z[22:0]};
          z[22:0] = z[22:0] & ~(23'h7fffff >> $urandom_range(4));
        end
      end
      // Alignment of any operands
      6: begin
        z = {z[31], exponent_at(x, y, random_difference()), z[22:0]};
      end
      // Rounding into the exponent
      7: begin
        if ($urandom_range(1) == 0) begin
          x = {x[31], 8'hfe, 23'h7fffff};
          y = {y[31], 8'd127, 23'h000001};
        end else begin
          x = {x[31], 8'h01, 23'h7fffff};
          y = {y[31], 8'd126, 23'h000001};
        end
        z = {z[31], 8'h00, z[22:0]};
      end
      // Operand classes
      default: begin
      end
    endcase

    if ($urandom_range(9) < 8 && !(idle[0] && $urandom_range(1) == 0)) begin
      valid = 1'b1;
    end else begin
      valid = 1'b0;
    end
    case ($urandom_range(9))
      0: kind = 2'd1;
      1: kind = 2'd2;
      2: kind = 2'd3;
      default: kind = 2'd0;
    endcase
    a = x;
    b = y;
    c = z;
    neg_p = negate;
    computing = {computing[LATENCY-2:0], valid && kind == 2'd0 && x[30:23] != 8'hff && y[30:23] != 8'hff &&
                                         z[30:23] != 8'hff};
    adding = {adding[LATENCY-2:0], computing[0] && x[30:23] != 8'h00 && y[30:23] != 8'h00 && z[30:23] != 8'h00};
    idle = {idle[LATENCY-2:0], !valid};
  endtask

  // Coverage, read from the reference's stages

  typedef enum int {
    KIND_0, KIND_1, KIND_2, KIND_3, IDLE,
    ZERO_OPERAND, DENORMAL_OPERAND, INFINITE_OPERAND, NAN_OPERAND,
    DIFFERENCE_0, DIFFERENCE_1, DIFFERENCE_24, DIFFERENCE_25, DIFFERENCE_48, DIFFERENCE_49,
    DIFFERENCE_73, DIFFERENCE_74, DIFFERENCE_75, C_DOMINATES, C_FAR,
    NEGATIVE_SUM, CANCEL_DEEP, CANCEL_TO_ZERO,
    TIE, TIE_ROUNDED_UP, ROUND_CARRY, OVERFLOW, OVERFLOW_BY_ROUNDING, UNDERFLOW, UNDERFLOW_RESCUED,
    INFINITE_RESULT,
    BINS
  } bin_t;

  longint hits [BINS];

  // Sampled on the falling edge before the next word is driven. The inputs and stage 1 then hold the newest
  // word, bit 0 of the histories, and the logic of stage k (k > 1) holds bit k - 2.
  task automatic count();
    logic [10:0] difference;

    if (!valid) begin
      hits[IDLE]++;
    end else begin
      hits[KIND_0 + int'(kind)]++;
    end
    if (valid && kind == 2'd0) begin
      for (int k = 0; k < 3; k++) begin
        logic [31:0] operand;

        operand = k == 0 ? a : (k == 1 ? b : c);
        if (operand[30:23] == 8'h00) begin
          hits[operand[22:0] == 23'h0 ? ZERO_OPERAND : DENORMAL_OPERAND]++;
        end
        if (operand[30:23] == 8'hff) begin
          hits[operand[22:0] == 23'h0 ? INFINITE_OPERAND : NAN_OPERAND]++;
        end
      end
      difference = reference.difference;
      if (reference.c_dominates) begin
        hits[C_DOMINATES]++;
      end else if (reference.c_far) begin
        hits[C_FAR]++;
      end
      if (!reference.product_zero && !reference.c_zero) begin
        case (difference)
          11'd0: hits[DIFFERENCE_0]++;
          11'd1: hits[DIFFERENCE_1]++;
          11'd24: hits[DIFFERENCE_24]++;
          11'd25: hits[DIFFERENCE_25]++;
          11'd48: hits[DIFFERENCE_48]++;
          11'd49: hits[DIFFERENCE_49]++;
          11'd73: hits[DIFFERENCE_73]++;
          11'd74: hits[DIFFERENCE_74]++;
          11'd75: hits[DIFFERENCE_75]++;
          default: begin
          end
        endcase
      end
    end

    if (adding[1] && reference.total_negative) begin
      hits[NEGATIVE_SUM]++;
    end

    // Without cancellation the sum starts at bit 73 or 72 when c dominates and at 47 or 46 otherwise
    if (adding[3]) begin
      if (reference.leading_zeros == 7'd127) begin
        hits[CANCEL_TO_ZERO]++;
      end else if (reference.leading_zeros >= 7'd52) begin
        hits[CANCEL_DEEP]++;
      end
    end

    if (computing[4] && reference.e5_significand[23]) begin
      if (reference.e5_guard && !reference.e5_tag.sticky) begin
        hits[TIE]++;
        if (reference.round_up) begin
          hits[TIE_ROUNDED_UP]++;
        end
      end
      if (reference.round_carry) begin
        hits[ROUND_CARRY]++;
      end
      if (reference.overflow) begin
        hits[reference.round_carry ? OVERFLOW_BY_ROUNDING : OVERFLOW]++;
      end else if (reference.underflow) begin
        hits[UNDERFLOW]++;
      end else if (reference.round_carry && reference.e5_tag.exponent == 11'd0) begin
        hits[UNDERFLOW_RESCUED]++;
      end
    end
    if (!reference.e5_tag.bypass && reference.e5_tag.infinite) begin
      hits[INFINITE_RESULT]++;
    end
  endtask

  // Idle words hold the multiplier and the aligner still: the rows and c in stage 1 and the product in
  // stage 2 keep their values from one idle word to the next
  logic [74:0] rows_before [7];
  logic [23:0] c_significand_before;
  logic [74:0] product_sum_before;
  logic [74:0] product_carry_before;
  longint      idle_checks;

  task automatic check_idle();
    if (idle[0] && idle[1] && cycle > LATENCY) begin
      idle_checks++;
      if (dut.e1_rows != rows_before || dut.e1_c_significand != c_significand_before) begin
        failed++;
        if (failed <= 10) begin
          $display("fma_compare: cycle %0d, the Booth rows or c moved on an idle word", cycle);
        end
      end
    end
    if (idle[1] && idle[2] && cycle > LATENCY) begin
      if (dut.e2_product_sum != product_sum_before || dut.e2_product_carry != product_carry_before) begin
        failed++;
        if (failed <= 10) begin
          $display("fma_compare: cycle %0d, the product moved on an idle word", cycle);
        end
      end
    end
    rows_before = dut.e1_rows;
    c_significand_before = dut.e1_c_significand;
    product_sum_before = dut.e2_product_sum;
    product_carry_before = dut.e2_product_carry;
  endtask

  // Run

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 10_000_000;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    passed = 0;
    failed = 0;
    idle_checks = 0;
    computing = '0;
    adding = '0;
    idle = '0;
    foreach (hits[i]) begin
      hits[i] = 0;
    end
    valid = 1'b0;
    kind = 2'd0;
    a = 32'h0;
    b = 32'h0;
    c = 32'h0;
    neg_p = 1'b0;

    for (cycle = 0; cycle < cycles + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        if (result === expected) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("fma_compare: cycle %0d, result %h, release 1.3 gives %h", cycle, result, expected);
          end
        end
      end
      check_idle();
      count();
      drive();
    end

    for (int i = 0; i < BINS; i++) begin
      bin_t bin;

      bin = bin_t'(i);
      $display("fma_compare: %-18s %0d", bin.name(), hits[i]);
      if (hits[i] < MINIMUM_HITS) begin
        $display("fma_compare: %s hit %0d times, fewer than %0d", bin.name(), hits[i], MINIMUM_HITS);
        failed++;
      end
    end
    $display("fma_compare: %0d idle cycles checked for a still multiplier and aligner", idle_checks);
    $display("fma_compare: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fma_compare: FAIL");
    end
    $finish;
  end

endmodule

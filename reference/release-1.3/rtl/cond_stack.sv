// Condition stack of one lane, with its mask and the result of the newest push.
// Free entries are kept at 1, so the mask is simply the AND of all sixteen
// entries. We keep it in a register of its own, which also drives the ACTIVE
// flag, and update it with the operation of the word in cycle 3.
module cond_stack (
  input  logic       clk,
  input  logic       rst_core_n,
  input  logic [1:0] cond_op,
  input  logic [2:0] cond_test,
  input  logic       sign,
  input  logic [7:0] exponent,
  output logic       mask,
  output logic       test_result,
  output logic       overflow_event,
  output logic       underflow_event
);

  logic [15:0] entries;
  logic [4:0] depth;

  // test
  logic zero;
  logic test;

  assign zero = exponent == 8'h00;

  always_comb begin
    case (cond_test)
      3'd0: test = 1'b1;
      3'd1: test = sign & !zero;
      3'd2: test = zero;
      3'd3: test = sign | zero;
      3'd4: test = !sign & !zero;
      3'd5: test = !zero;
      3'd6: test = !sign | zero;
      default: test = 1'b0;
    endcase
  end

  // operation
  logic push;
  logic pop;
  logic invert;
  logic empty;
  logic full;
  logic mask_below;

  assign push = cond_op == 2'd1;
  assign pop = cond_op == 2'd2;
  assign invert = cond_op == 2'd3;
  assign empty = depth == 5'd0;
  assign full = depth[4];
  assign mask_below = &entries[15:1];

  assign overflow_event = push & full;
  assign underflow_event = (pop | invert) & empty;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      entries <= 16'hFFFF;
      depth <= 5'd0;
      mask <= 1'b1;
      test_result <= 1'b0;
    end else begin
      if (push && !full) begin
        test_result <= test;
        entries <= {entries[14:0], test};
        depth <= depth + 5'd1;
        mask <= mask & test;
      end
      if (pop && !empty) begin
        entries <= {1'b1, entries[15:1]};
        depth <= depth - 5'd1;
        mask <= mask_below;
      end
      if (invert && !empty) begin
        entries[0] <= !entries[0];
        mask <= !entries[0] & mask_below;
      end
    end
  end

endmodule

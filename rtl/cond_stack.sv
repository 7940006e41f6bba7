// Condition stack of one lane, with its mask and the result of the newest push.
// Free entries are kept at 1, so the mask is simply the AND of all sixteen
// entries. We keep it in a register of its own, which also drives the ACTIVE
// flag, and update it with the operation of the word in cycle 3. The operand
// stage evaluates the word's test and gives us the result.
module cond_stack (
  input  logic       clk,
  input  logic       rst_core_n,
  input  logic [1:0] cond_op,
  input  logic       test,
  output logic       mask,
  output logic       test_result,
  output logic       overflow_event,
  output logic       underflow_event
);

  logic [15:0] entries;
  logic [4:0] depth;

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

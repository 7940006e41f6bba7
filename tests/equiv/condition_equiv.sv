// Operand stage and both condition stacks against release 1.3's, same inputs, every output compared
module condition_equiv (
  input logic             clk,
  input logic             rst_core_n,
  input logic [7:0]       read_address_a,
  input logic [7:0]       read_address_b,
  input logic [7:0]       read_address_c,
  input logic [7:0]       read_address_s,
  input logic [7:0]       e11_address,
  input logic [1:0]       e11_enable,
  input logic [7:0]       result_address,
  input logic [1:0]       result_enable,
  input logic [7:0]       writeback_address,
  input logic [1:0]       writeback_enable,
  input logic [1:0][31:0] read_data_a,
  input logic [1:0][31:0] read_data_b,
  input logic [1:0][31:0] read_data_c,
  input logic [1:0][31:0] read_data_s,
  input logic [1:0][31:0] result,
  input logic [1:0]       swap_a,
  input logic [1:0]       swap_b,
  input logic [1:0]       swap_c,
  input logic [1:0]       neg_p,
  input logic [1:0]       neg_c,
  input logic             load_select,
  input logic             receive_select,
  input logic [63:0]      load_data,
  input logic [63:0]      receive_data,
  input logic [1:0]       cond_op,
  input logic [2:0]       cond_test
);

  // Read address to write-back register 2 and the operand registers
  localparam int DEPTH = 3;

  typedef struct packed {
    logic [1:0][31:0] operand_a;
    logic [1:0][31:0] operand_b;
    logic [1:0][31:0] operand_c;
    logic [1:0][31:0] operand_s;
    logic [1:0]       operand_neg_p;
    logic [1:0]       mask;
    logic [1:0]       test_result;
    logic [1:0]       overflow_event;
    logic [1:0]       underflow_event;
  } outputs_t;

  outputs_t current;
  outputs_t released;
  logic [1:0] condition_true;
  logic [1:0][8:0] condition_operand;

  operand_stage current_operands (
    .*,
    .operand_a     (current.operand_a),
    .operand_b     (current.operand_b),
    .operand_c     (current.operand_c),
    .operand_s     (current.operand_s),
    .operand_neg_p (current.operand_neg_p)
  );

  operand_stage_release released_operands (
    .*,
    .operand_a     (released.operand_a),
    .operand_b     (released.operand_b),
    .operand_c     (released.operand_c),
    .operand_s     (released.operand_s),
    .operand_neg_p (released.operand_neg_p)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    cond_stack current_stack (
      .*,
      .test            (condition_true[lane]),
      .mask            (current.mask[lane]),
      .test_result     (current.test_result[lane]),
      .overflow_event  (current.overflow_event[lane]),
      .underflow_event (current.underflow_event[lane])
    );

    cond_stack_release released_stack (
      .*,
      .sign            (condition_operand[lane][8]),
      .exponent        (condition_operand[lane][7:0]),
      .mask            (released.mask[lane]),
      .test_result     (released.test_result[lane]),
      .overflow_event  (released.overflow_event[lane]),
      .underflow_event (released.underflow_event[lane])
    );
  end

  // No stack operation until the operand registers are full, as the control pipe gives after its reset
  logic full;

  equiv_check #(
    .DEPTH (DEPTH),
    .WIDTH ($bits(outputs_t))
  ) check (
    .*
  );

  always_comb begin
    if (!full) begin
      assume (cond_op == 2'd0);
    end
  end

endmodule

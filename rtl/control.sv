// Issue register and the control fields that follow each word down the pipe.
// The issue register takes the control word while READY is high and a no-op
// otherwise, so a zero field always means that nothing is done. Each field
// travels with its word to the stage that uses it, and the destination and lane
// write enables go on up to write-back register 1 for the forwarding compare.
// The operation kind has a register for each lane, to be placed beside its pipe.
module control (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        ready,
  input  logic [60:0] control_word,
  input  logic [1:0]  mask,
  output logic [7:0]  read_address_a,
  output logic [7:0]  read_address_b,
  output logic [7:0]  read_address_c,
  output logic [7:0]  read_address_s,
  output logic [3:0]  read_enable,
  output logic        load_cycle1,
  output logic        receive_cycle1,
  output logic [2:0]  sends_in_flight,
  output logic [1:0]  swap_a,
  output logic [1:0]  swap_b,
  output logic [1:0]  swap_c,
  output logic [1:0]  neg_p,
  output logic [1:0]  neg_c,
  output logic        load_select,
  output logic        receive_select,
  output logic [1:0]  cond_op,
  output logic [2:0]  cond_test,
  output logic [1:0]  fma_valid,
  output logic [1:0][1:0] fma_kind,
  output logic        store_cycle4,
  output logic        send_cycle4,
  output logic [1:0]  store_strobe,
  output logic [7:0]  e11_address,
  output logic [1:0]  e11_enable,
  output logic [7:0]  result_address,
  output logic [1:0]  result_enable,
  output logic [7:0]  writeback_address,
  output logic [1:0]  writeback_enable
);

  // Bits 60:32 of the control word
  typedef struct packed {
    logic [2:0] cond_test;
    logic [1:0] cond_op;
    logic       send;
    logic       store;
    logic [1:0] neg_c;
    logic [1:0] neg_p;
    logic [1:0] swap_c;
    logic [1:0] swap_b;
    logic [1:0] swap_a;
    logic       we;
    logic [2:0] op;
    logic [7:0] rd;
  } fields_t;

  localparam logic [2:0] OP_FMA = 3'd1;
  localparam logic [2:0] OP_RECIPROCAL = 3'd2;
  localparam logic [2:0] OP_INVERSE_ROOT = 3'd3;
  localparam logic [2:0] OP_LOAD = 3'd4;
  localparam logic [2:0] OP_RECEIVE = 3'd5;
  localparam logic [1:0] COND_PUSH = 2'd1;

  // Issue register, cycle 1
  fields_t issue;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      issue <= '0;
    end else if (ready) begin
      issue <= control_word[60:32];
    end else begin
      issue <= '0;
    end
  end

  always_ff @(posedge clk) begin
    read_address_a <= control_word[7:0];
    read_address_b <= control_word[15:8];
    read_address_c <= control_word[23:16];
    read_address_s <= control_word[31:24];
  end

  logic reads_a;
  logic reads_bc;

  assign reads_a = issue.op == OP_FMA || issue.op == OP_RECIPROCAL || issue.op == OP_INVERSE_ROOT || issue.cond_op == COND_PUSH;
  assign reads_bc = issue.op == OP_FMA;

  assign read_enable = {issue.store | issue.send, reads_bc, reads_bc, reads_a};
  assign load_cycle1 = issue.op == OP_LOAD;
  assign receive_cycle1 = issue.op == OP_RECEIVE;

  // Cycles 2 and 3
  fields_t read_word;
  fields_t operand_word;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_word <= '0;
      operand_word <= '0;
    end else begin
      read_word <= issue;
      operand_word <= read_word;
    end
  end

  assign swap_a = operand_word.swap_a;
  assign swap_b = operand_word.swap_b;
  assign swap_c = operand_word.swap_c;
  assign neg_p = operand_word.neg_p;
  assign neg_c = operand_word.neg_c;
  assign load_select = operand_word.op == OP_LOAD;
  assign receive_select = operand_word.op == OP_RECEIVE;
  assign cond_op = operand_word.cond_op;
  assign cond_test = operand_word.cond_test;

  // Write enables and kind
  logic executes;
  logic [1:0] kind;

  assign executes = operand_word.op >= OP_FMA && operand_word.op <= OP_RECEIVE;

  always_comb begin
    case (operand_word.op)
      OP_RECIPROCAL: kind = 2'd1;
      OP_INVERSE_ROOT: kind = 2'd2;
      OP_LOAD: kind = 2'd3;
      OP_RECEIVE: kind = 2'd3;
      default: kind = 2'd0;
    endcase
  end

  // Cycle 4
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      store_cycle4 <= 1'b0;
      send_cycle4 <= 1'b0;
      store_strobe <= 2'b00;
    end else begin
      store_cycle4 <= operand_word.store;
      send_cycle4 <= operand_word.send;
      store_strobe <= mask;
    end
  end

  // Valid and kind, one register each per lane. The keep stops synthesis from merging the two identical copies.
  for (genvar lane = 0; lane < 2; lane++) begin : g_kind
    (* keep *)
    always_ff @(posedge clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        fma_valid[lane] <= 1'b0;
      end else begin
        fma_valid[lane] <= executes;
      end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        fma_kind[lane] <= 2'd0;
      end else begin
        fma_kind[lane] <= kind;
      end
    end
  end

  assign sends_in_flight = 3'(issue.send) + 3'(read_word.send) + 3'(operand_word.send) + 3'(send_cycle4);

  // Destination pipe, cycles 4 to 16
  logic [7:0] destination [4:16];
  logic [1:0] write_lanes [4:16];

  always_ff @(posedge clk) begin
    destination[4] <= operand_word.rd;
    for (int stage = 5; stage <= 16; stage++) begin
      destination[stage] <= destination[stage - 1];
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int stage = 4; stage <= 16; stage++) begin
        write_lanes[stage] <= 2'b00;
      end
    end else begin
      write_lanes[4] <= {2{executes & operand_word.we}} & mask;
      for (int stage = 5; stage <= 16; stage++) begin
        write_lanes[stage] <= write_lanes[stage - 1];
      end
    end
  end

  assign e11_address = destination[14];
  assign e11_enable = write_lanes[14];
  assign result_address = destination[15];
  assign result_enable = write_lanes[15];
  assign writeback_address = destination[16];
  assign writeback_enable = write_lanes[16];

endmodule

// Control against release 1.3's, same inputs, every output compared and each lane's valid and kind against the one valid and kind
module control_equiv (
  input logic        clk,
  input logic        rst_core_n,
  input logic        ready,
  input logic [60:0] control_word,
  input logic [1:0]  mask
);

  // Issue register to write-back register 2
  localparam int DEPTH = 16;

  typedef struct packed {
    logic [7:0] read_address_a;
    logic [7:0] read_address_b;
    logic [7:0] read_address_c;
    logic [7:0] read_address_s;
    logic [3:0] read_enable;
    logic       load_cycle1;
    logic       receive_cycle1;
    logic [2:0] sends_in_flight;
    logic [1:0] swap_a;
    logic [1:0] swap_b;
    logic [1:0] swap_c;
    logic [1:0] neg_p;
    logic [1:0] neg_c;
    logic       load_select;
    logic       receive_select;
    logic [1:0] cond_op;
    logic [2:0] cond_test;
    logic       store_cycle4;
    logic       send_cycle4;
    logic [1:0] store_strobe;
    logic [7:0] e11_address;
    logic [1:0] e11_enable;
    logic [7:0] result_address;
    logic [1:0] result_enable;
    logic [7:0] writeback_address;
    logic [1:0] writeback_enable;
  } outputs_t;

  outputs_t current;
  outputs_t released;
  logic [1:0][1:0] current_kind;
  logic [1:0] released_kind;
  logic [1:0] current_valid;
  logic released_valid;

  control current_control (
    .*,
    .fma_kind          (current_kind),
    .read_address_a    (current.read_address_a),
    .read_address_b    (current.read_address_b),
    .read_address_c    (current.read_address_c),
    .read_address_s    (current.read_address_s),
    .read_enable       (current.read_enable),
    .load_cycle1       (current.load_cycle1),
    .receive_cycle1    (current.receive_cycle1),
    .sends_in_flight   (current.sends_in_flight),
    .swap_a            (current.swap_a),
    .swap_b            (current.swap_b),
    .swap_c            (current.swap_c),
    .neg_p             (current.neg_p),
    .neg_c             (current.neg_c),
    .load_select       (current.load_select),
    .receive_select    (current.receive_select),
    .cond_op           (current.cond_op),
    .cond_test         (current.cond_test),
    .fma_valid         (current_valid),
    .store_cycle4      (current.store_cycle4),
    .send_cycle4       (current.send_cycle4),
    .store_strobe      (current.store_strobe),
    .e11_address       (current.e11_address),
    .e11_enable        (current.e11_enable),
    .result_address    (current.result_address),
    .result_enable     (current.result_enable),
    .writeback_address (current.writeback_address),
    .writeback_enable  (current.writeback_enable)
  );

  control_release released_control (
    .*,
    .fma_kind          (released_kind),
    .read_address_a    (released.read_address_a),
    .read_address_b    (released.read_address_b),
    .read_address_c    (released.read_address_c),
    .read_address_s    (released.read_address_s),
    .read_enable       (released.read_enable),
    .load_cycle1       (released.load_cycle1),
    .receive_cycle1    (released.receive_cycle1),
    .sends_in_flight   (released.sends_in_flight),
    .swap_a            (released.swap_a),
    .swap_b            (released.swap_b),
    .swap_c            (released.swap_c),
    .neg_p             (released.neg_p),
    .neg_c             (released.neg_c),
    .load_select       (released.load_select),
    .receive_select    (released.receive_select),
    .cond_op           (released.cond_op),
    .cond_test         (released.cond_test),
    .fma_valid         (released_valid),
    .store_cycle4      (released.store_cycle4),
    .send_cycle4       (released.send_cycle4),
    .store_strobe      (released.store_strobe),
    .e11_address       (released.e11_address),
    .e11_enable        (released.e11_enable),
    .result_address    (released.result_address),
    .result_enable     (released.result_enable),
    .writeback_address (released.writeback_address),
    .writeback_enable  (released.writeback_enable)
  );

  // Each lane's valid and kind against the one valid and kind
  equiv_check #(
    .DEPTH (DEPTH),
    .WIDTH ($bits(outputs_t) + 6)
  ) check (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .current    ({current, current_kind, current_valid}),
    .released   ({released, released_kind, released_kind, released_valid, released_valid}),
    .full       ()
  );

endmodule

// Receive buffer and send queue between the torus link and the pipeline.
// A received word passes from the link input register into a FIFO of
// RX_DEPTH entries with one gated clock per entry, and a receive takes the
// head at the end of its cycle 1. A send word enters the 8-entry send queue
// at the end of its cycle 4 and moves on to the send register on the link.
// The grant flags let the sequencer issue receives and sends that never
// underflow or overflow.
module torus_port #(
  parameter int RX_DEPTH = 24
) (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,
  output logic [63:0] tor_tx_data,
  output logic        tor_tx_valid,
  input  logic        tor_tx_ready,
  input  logic [63:0] tor_rx_data,
  input  logic        tor_rx_valid,
  output logic        tor_rx_ready,
  input  logic        receive_cycle1,
  output logic [63:0] receive_data,
  output logic        rx_underflow_event,
  input  logic        send_cycle4,
  input  logic [63:0] send_data,
  output logic        tx_overflow_event,
  input  logic [2:0]  sends_in_flight,
  output logic        rx_grant,
  output logic        tx_grant
);

  // Occupancy counters, wide enough for the largest buffer (24)
  localparam int RX_COUNT_BITS = 5;
  localparam int TX_DEPTH = 8;

  // Link input register
  logic rx_taken;
  logic [63:0] rx_input_data;
  logic rx_input_valid;

  assign rx_taken = tor_rx_valid && tor_rx_ready;

  always_ff @(posedge clk) begin
    rx_input_data <= tor_rx_data;
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rx_input_valid <= 1'b0;
    end else begin
      rx_input_valid <= rx_taken;
    end
  end

  // Receive buffer occupancy
  // The pointers are one-hot rings, so the entry clock enables and the head
  // read need no decoders.
  logic [RX_DEPTH-1:0] rx_head;
  logic [RX_DEPTH-1:0] rx_tail;
  logic [RX_COUNT_BITS-1:0] rx_count;
  logic [RX_COUNT_BITS-1:0] rx_count_next;
  logic rx_empty;
  logic rx_pop;

  assign rx_empty = rx_count == '0;
  assign rx_pop = receive_cycle1 && !rx_empty;
  assign rx_underflow_event = receive_cycle1 && rx_empty;
  assign rx_count_next = rx_count + RX_COUNT_BITS'(rx_input_valid) - RX_COUNT_BITS'(rx_pop);

  // The ready flag is loaded with count' + taken <= RX_DEPTH - 1, where
  // count' already holds the word in the input register and the pop. The
  // late link valid only picks one of two precomputed limits.
  logic rx_room_for_one;
  logic rx_room_for_two;

  assign rx_room_for_one = rx_count_next <= RX_COUNT_BITS'(RX_DEPTH - 1);
  assign rx_room_for_two = rx_count_next <= RX_COUNT_BITS'(RX_DEPTH - 2);

  // Receive grants: the two newest grants may still pop after this edge
  logic rx_grant_previous;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rx_head <= RX_DEPTH'(1);
      rx_tail <= RX_DEPTH'(1);
      rx_count <= '0;
      tor_rx_ready <= 1'b0;
      rx_grant <= 1'b0;
      rx_grant_previous <= 1'b0;
    end else begin
      if (rx_input_valid) begin
        rx_tail <= {rx_tail[RX_DEPTH-2:0], rx_tail[RX_DEPTH-1]};
      end
      if (rx_pop) begin
        rx_head <= {rx_head[RX_DEPTH-2:0], rx_head[RX_DEPTH-1]};
      end
      rx_count <= rx_count_next;
      tor_rx_ready <= rx_taken ? rx_room_for_two : rx_room_for_one;
      rx_grant <= rx_count_next > RX_COUNT_BITS'(2'(rx_grant) + 2'(rx_grant_previous));
      rx_grant_previous <= rx_grant;
    end
  end

  // Receive buffer entries
  logic [63:0] rx_entry [RX_DEPTH];

  for (genvar index = 0; index < RX_DEPTH; index++) begin : rx_slot
    logic entry_clk;
    logic [63:0] entry_data;

    clock_gate gate (
      .clk        (clk),
      .enable     (rx_input_valid && rx_tail[index]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= rx_input_data;
    end

    assign rx_entry[index] = entry_data;
  end

  // Head read, cycle 2
  // The popped entry cannot be written again before the end of cycle 2, so
  // only its select is registered at the pop and the data is read a cycle
  // later. An empty buffer leaves the select at zero and reads zero.
  logic [RX_DEPTH-1:0] rx_read_select;
  logic [63:0] rx_head_data;

  always_comb begin
    rx_head_data = 64'h0;
    for (int index = 0; index < RX_DEPTH; index++) begin
      rx_head_data |= rx_entry[index] & {64{rx_read_select[index]}};
    end
  end

  always_ff @(posedge clk) begin
    rx_read_select <= rx_empty ? '0 : rx_head;
    receive_data <= rx_head_data;
  end

  // Send queue occupancy
  logic [TX_DEPTH-1:0] tx_write_select;
  logic [TX_DEPTH-1:0] tx_read_select;
  logic [3:0] tx_count;
  logic tx_full;
  logic tx_push;
  logic tx_load;
  logic tx_pop;

  assign tx_full = tx_count == 4'(TX_DEPTH);
  assign tx_push = send_cycle4 && !tx_full;
  assign tx_overflow_event = send_cycle4 && tx_full;
  assign tx_load = !tor_tx_valid || tor_tx_ready;
  assign tx_pop = tx_load && tx_count != 4'd0;

  // Send grants count every word that can still reach the queue after this
  // edge: the sends in cycles 2 to 4 (in flight now, less the one in cycle 4,
  // which is already in the queue count), the word now on seq_cw, covered by
  // the previous grant, and the word of the current grant. The late link
  // ready only picks one of two precomputed limits.
  logic [3:0] tx_committed;
  logic tx_grant_previous;

  assign tx_committed = tx_count + 4'(tx_push) + 4'(sends_in_flight) - 4'(send_cycle4)
                        + 4'(tx_grant) + 4'(tx_grant_previous);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tx_write_select <= TX_DEPTH'(1);
      tx_read_select <= TX_DEPTH'(1);
      tx_count <= 4'd0;
      tx_grant <= 1'b0;
      tx_grant_previous <= 1'b0;
    end else begin
      if (tx_push) begin
        tx_write_select <= {tx_write_select[TX_DEPTH-2:0], tx_write_select[TX_DEPTH-1]};
      end
      if (tx_pop) begin
        tx_read_select <= {tx_read_select[TX_DEPTH-2:0], tx_read_select[TX_DEPTH-1]};
      end
      tx_count <= tx_count + 4'(tx_push) - 4'(tx_pop);
      tx_grant <= tx_pop ? (tx_committed <= 4'(TX_DEPTH)) : (tx_committed <= 4'(TX_DEPTH - 1));
      tx_grant_previous <= tx_grant;
    end
  end

  // Send queue entries
  logic [63:0] tx_entry [TX_DEPTH];

  for (genvar index = 0; index < TX_DEPTH; index++) begin : tx_slot
    logic entry_clk;
    logic [63:0] entry_data;

    clock_gate gate (
      .clk        (clk),
      .enable     (tx_push && tx_write_select[index]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= send_data;
    end

    assign tx_entry[index] = entry_data;
  end

  // Send register
  // A load enable on the free-running clock, not a clock gate: the link ready
  // arrives late in the cycle and a gate's enable is timed against the
  // gate's early clock.
  logic [63:0] tx_head_data;

  always_comb begin
    tx_head_data = 64'h0;
    for (int index = 0; index < TX_DEPTH; index++) begin
      tx_head_data |= tx_entry[index] & {64{tx_read_select[index]}};
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tor_tx_data <= 64'h0;
    end else if (tx_pop) begin
      tor_tx_data <= tx_head_data;
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tor_tx_valid <= 1'b0;
    end else if (tx_load) begin
      tor_tx_valid <= tx_count != 4'd0;
    end
  end

endmodule

// Diopside floating-point datapath, two FP32 lanes.
module diopside #(
  parameter int RX_DEPTH = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [95:0] seq_cw,
  output logic [7:0]  seq_flags,
  input  logic [63:0] mem_rdata,
  input  logic [7:0]  mem_rcheck,
  output logic [63:0] mem_wdata,
  output logic [7:0]  mem_wcheck,
  output logic [1:0]  mem_wstrb,
  output logic [63:0] tor_tx_data,
  output logic        tor_tx_valid,
  input  logic        tor_tx_ready,
  input  logic [63:0] tor_rx_data,
  input  logic        tor_rx_valid,
  output logic        tor_rx_ready,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Reserved control bits and scan inputs
  logic unused_inputs;

  assign unused_inputs = ^{seq_cw[95:61], scan_in};
  assign scan_out = 9'h000;

  // Resets
  logic rst_core_n;
  logic rst_apb_n;
  logic apb_reset_core;
  logic core_reset_apb;

  reset_sync core_reset_sync (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (rst_core_n)
  );

  reset_sync apb_reset_sync (
    .clk          (pclk),
    .reset_n      (presetn),
    .test_mode    (test_mode),
    .sync_reset_n (rst_apb_n)
  );

  reset_catch core_reset_catch (
    .clk            (pclk),
    .source_reset_n (rst_core_n),
    .in_reset       (core_reset_apb)
  );

  reset_catch apb_reset_catch (
    .clk            (clk),
    .source_reset_n (rst_apb_n),
    .in_reset       (apb_reset_core)
  );

  // Register-file clear
  logic clear_enable;
  logic [7:0] clear_address;
  logic ready;

  rf_clear clear (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .clear_enable  (clear_enable),
    .clear_address (clear_address),
    .ready         (ready)
  );

  // Control pipe
  logic [1:0] mask;
  logic [7:0] read_address_a;
  logic [7:0] read_address_b;
  logic [7:0] read_address_c;
  logic [7:0] read_address_s;
  logic [3:0] read_enable;
  logic load_cycle1;
  logic receive_cycle1;
  logic [2:0] sends_in_flight;
  logic [1:0] swap_a;
  logic [1:0] swap_b;
  logic [1:0] swap_c;
  logic [1:0] neg_p;
  logic [1:0] neg_c;
  logic load_select;
  logic receive_select;
  logic [1:0] cond_op;
  logic [2:0] cond_test;
  logic [1:0] fma_valid;
  logic [1:0][1:0] fma_kind;
  logic store_cycle4;
  logic send_cycle4;
  logic [1:0] store_strobe;
  logic [7:0] e11_address;
  logic [1:0] e11_enable;
  logic [7:0] result_address;
  logic [1:0] result_enable;
  logic [7:0] writeback_address;
  logic [1:0] writeback_enable;

  control control (
    .clk               (clk),
    .rst_core_n        (rst_core_n),
    .ready             (ready),
    .control_word      (seq_cw[60:0]),
    .mask              (mask),
    .read_address_a    (read_address_a),
    .read_address_b    (read_address_b),
    .read_address_c    (read_address_c),
    .read_address_s    (read_address_s),
    .read_enable       (read_enable),
    .load_cycle1       (load_cycle1),
    .receive_cycle1    (receive_cycle1),
    .sends_in_flight   (sends_in_flight),
    .swap_a            (swap_a),
    .swap_b            (swap_b),
    .swap_c            (swap_c),
    .neg_p             (neg_p),
    .neg_c             (neg_c),
    .load_select       (load_select),
    .receive_select    (receive_select),
    .cond_op           (cond_op),
    .cond_test         (cond_test),
    .fma_valid         (fma_valid),
    .fma_kind          (fma_kind),
    .store_cycle4      (store_cycle4),
    .send_cycle4       (send_cycle4),
    .store_strobe      (store_strobe),
    .e11_address       (e11_address),
    .e11_enable        (e11_enable),
    .result_address    (result_address),
    .result_enable     (result_enable),
    .writeback_address (writeback_address),
    .writeback_enable  (writeback_enable)
  );

  // Register files, one per lane
  logic [1:0][31:0] read_data_a;
  logic [1:0][31:0] read_data_b;
  logic [1:0][31:0] read_data_c;
  logic [1:0][31:0] read_data_s;
  logic [1:0][31:0] result;

  for (genvar lane = 0; lane < 2; lane++) begin : g_regfile
    regfile regfile (
      .clk            (clk),
      .rst_core_n     (rst_core_n),
      .scan_en        (scan_en),
      .clear_enable   (clear_enable),
      .clear_address  (clear_address),
      .write_enable   (result_enable[lane]),
      .write_address  (result_address),
      .write_data     (result[lane]),
      .read_enable    (read_enable),
      .read_address_a (read_address_a),
      .read_address_b (read_address_b),
      .read_address_c (read_address_c),
      .read_address_s (read_address_s),
      .read_data_a    (read_data_a[lane]),
      .read_data_b    (read_data_b[lane]),
      .read_data_c    (read_data_c[lane]),
      .read_data_s    (read_data_s[lane])
    );
  end

  // Operand stage
  logic [63:0] load_data;
  logic [63:0] receive_data;
  logic [1:0] condition_true;
  logic [1:0][31:0] operand_a;
  logic [1:0][31:0] operand_b;
  logic [1:0][31:0] operand_c;
  logic [1:0][31:0] operand_s;
  logic [1:0] operand_neg_p;

  operand_stage operand_stage (
    .clk               (clk),
    .read_address_a    (read_address_a),
    .read_address_b    (read_address_b),
    .read_address_c    (read_address_c),
    .read_address_s    (read_address_s),
    .e11_address       (e11_address),
    .e11_enable        (e11_enable),
    .result_address    (result_address),
    .result_enable     (result_enable),
    .writeback_address (writeback_address),
    .writeback_enable  (writeback_enable),
    .read_data_a       (read_data_a),
    .read_data_b       (read_data_b),
    .read_data_c       (read_data_c),
    .read_data_s       (read_data_s),
    .result            (result),
    .swap_a            (swap_a),
    .swap_b            (swap_b),
    .swap_c            (swap_c),
    .neg_p             (neg_p),
    .neg_c             (neg_c),
    .cond_test         (cond_test),
    .load_select       (load_select),
    .receive_select    (receive_select),
    .load_data         (load_data),
    .receive_data      (receive_data),
    .condition_true    (condition_true),
    .operand_a         (operand_a),
    .operand_b         (operand_b),
    .operand_c         (operand_c),
    .operand_s         (operand_s),
    .operand_neg_p     (operand_neg_p)
  );

  // Condition stacks and arithmetic, one per lane
  logic [1:0] test_result;
  logic [1:0] cond_overflow;
  logic [1:0] cond_underflow;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    cond_stack cond_stack (
      .clk             (clk),
      .rst_core_n      (rst_core_n),
      .cond_op         (cond_op),
      .test            (condition_true[lane]),
      .mask            (mask[lane]),
      .test_result     (test_result[lane]),
      .overflow_event  (cond_overflow[lane]),
      .underflow_event (cond_underflow[lane])
    );

    fma fma (
      .clk    (clk),
      .valid  (fma_valid[lane]),
      .kind   (fma_kind[lane]),
      .a      (operand_a[lane]),
      .b      (operand_b[lane]),
      .c      (operand_c[lane]),
      .neg_p  (operand_neg_p[lane]),
      .result (result[lane])
    );
  end

  // Memory port
  logic ecc_correct;
  logic ecc_corrected;
  logic ecc_uncorrectable;

  mem_port mem_port (
    .clk                 (clk),
    .rst_core_n          (rst_core_n),
    .mem_rdata           (mem_rdata),
    .mem_rcheck          (mem_rcheck),
    .load_cycle1         (load_cycle1),
    .ecc_correct         (ecc_correct),
    .load_data           (load_data),
    .corrected_event     (ecc_corrected),
    .uncorrectable_event (ecc_uncorrectable),
    .store_cycle4        (store_cycle4),
    .store_strobe        (store_strobe),
    .store_data          (operand_s),
    .mem_wdata           (mem_wdata),
    .mem_wcheck          (mem_wcheck),
    .mem_wstrb           (mem_wstrb)
  );

  // Torus port
  logic rx_underflow;
  logic tx_overflow;
  logic rx_grant;
  logic tx_grant;

  torus_port #(
    .RX_DEPTH (RX_DEPTH)
  ) torus_port (
    .clk                (clk),
    .rst_core_n         (rst_core_n),
    .scan_en            (scan_en),
    .tor_tx_data        (tor_tx_data),
    .tor_tx_valid       (tor_tx_valid),
    .tor_tx_ready       (tor_tx_ready),
    .tor_rx_data        (tor_rx_data),
    .tor_rx_valid       (tor_rx_valid),
    .tor_rx_ready       (tor_rx_ready),
    .receive_cycle1     (receive_cycle1),
    .receive_data       (receive_data),
    .rx_underflow_event (rx_underflow),
    .send_cycle4        (send_cycle4),
    .send_data          (operand_s),
    .tx_overflow_event  (tx_overflow),
    .sends_in_flight    (sends_in_flight),
    .rx_grant           (rx_grant),
    .tx_grant           (tx_grant)
  );

  // APB registers
  logic error_flag;

  apb_regs apb_regs (
    .pclk              (pclk),
    .rst_apb_n         (rst_apb_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .clk               (clk),
    .rst_core_n        (rst_core_n),
    .apb_reset_core    (apb_reset_core),
    .core_reset_apb    (core_reset_apb),
    .ecc_correct       (ecc_correct),
    .error_flag        (error_flag),
    .ready             (ready),
    .rx_underflow      (rx_underflow),
    .tx_overflow       (tx_overflow),
    .cond_overflow     (|cond_overflow),
    .cond_underflow    (|cond_underflow),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable)
  );

  // Sequencer flags
  // READY, the grants, ACTIVE and TEST come straight from their own registers.
  // ERROR takes one register after the STATUS flag, two cycles after the event.
  logic error;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      error <= 1'b0;
    end else begin
      error <= error_flag;
    end
  end

  assign seq_flags = {error, test_result, mask, tx_grant, rx_grant, ready};

endmodule

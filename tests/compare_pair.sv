// Two designs on the same inputs: diopside as the design under test, and the module named by
// COMPARE_REFERENCE beside it. The outputs are the design under test's, and both designs' are also
// given as port lists in the order of PORT_NAMES.
`ifndef COMPARE_REFERENCE
`define COMPARE_REFERENCE diopside_sky130
`endif

package compare_ports;

  localparam int PORTS = 11;
  localparam int SCAN_OUT = 10;

  localparam string PORT_NAMES [PORTS] = '{
    "seq_flags", "mem_wdata", "mem_wcheck", "mem_wstrb", "tor_tx_data", "tor_tx_valid",
    "tor_rx_ready", "apb_prdata", "apb_pready", "apb_pslverr", "scan_out"
  };

  // apb_prdata, apb_pready and apb_pslverr change on pclk, the others on clk
  localparam logic [PORTS-1:0] PCLK_PORTS = 11'b000_1110_0000;

endpackage

module compare_pair
  import compare_ports::*;
(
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
  output logic [8:0]  scan_out,
  output logic [63:0] dut_ports [PORTS],
  output logic [63:0] reference_ports [PORTS],
  output logic        resets_acted
);

  logic [7:0]  reference_seq_flags;
  logic [63:0] reference_mem_wdata;
  logic [7:0]  reference_mem_wcheck;
  logic [1:0]  reference_mem_wstrb;
  logic [63:0] reference_tor_tx_data;
  logic        reference_tor_tx_valid;
  logic        reference_tor_rx_ready;
  logic [31:0] reference_apb_prdata;
  logic        reference_apb_pready;
  logic        reference_apb_pslverr;
  logic [8:0]  reference_scan_out;

  diopside dut (.*);

  `COMPARE_REFERENCE reference (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .seq_cw       (seq_cw),
    .seq_flags    (reference_seq_flags),
    .mem_rdata    (mem_rdata),
    .mem_rcheck   (mem_rcheck),
    .mem_wdata    (reference_mem_wdata),
    .mem_wcheck   (reference_mem_wcheck),
    .mem_wstrb    (reference_mem_wstrb),
    .tor_tx_data  (reference_tor_tx_data),
    .tor_tx_valid (reference_tor_tx_valid),
    .tor_tx_ready (tor_tx_ready),
    .tor_rx_data  (tor_rx_data),
    .tor_rx_valid (tor_rx_valid),
    .tor_rx_ready (reference_tor_rx_ready),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (reference_apb_prdata),
    .apb_pready   (reference_apb_pready),
    .apb_pslverr  (reference_apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (reference_scan_out)
  );

  typedef logic [63:0] port_list_t [PORTS];

  function automatic port_list_t port_list(
    input logic [7:0] flags, input logic [63:0] wdata, input logic [7:0] wcheck, input logic [1:0] wstrb,
    input logic [63:0] tx_data, input logic tx_valid, input logic rx_ready, input logic [31:0] prdata,
    input logic pready, input logic pslverr, input logic [8:0] scan);
    return '{64'(flags), wdata, 64'(wcheck), 64'(wstrb), tx_data, 64'(tx_valid), 64'(rx_ready), 64'(prdata),
             64'(pready), 64'(pslverr), 64'(scan)};
  endfunction

  assign dut_ports = port_list(seq_flags, mem_wdata, mem_wcheck, mem_wstrb, tor_tx_data, tor_tx_valid,
                               tor_rx_ready, apb_prdata, apb_pready, apb_pslverr, scan_out);
  assign reference_ports = port_list(reference_seq_flags, reference_mem_wdata, reference_mem_wcheck,
                                     reference_mem_wstrb, reference_tor_tx_data, reference_tor_tx_valid,
                                     reference_tor_rx_ready, reference_apb_prdata, reference_apb_pready,
                                     reference_apb_pslverr, reference_scan_out);

  // Both resets have acted once each has been low at two edges of its clock
  int clk_in_reset = 0;
  int pclk_in_reset = 0;

  always @(posedge clk) begin
    if (!rst_n && clk_in_reset < 2) begin
      clk_in_reset++;
    end
  end

  always @(posedge pclk) begin
    if (!presetn && pclk_in_reset < 2) begin
      pclk_in_reset++;
    end
  end

  assign resets_acted = clk_in_reset >= 2 && pclk_in_reset >= 2;

endmodule

// The bench's player on the IHP netlist, with the sky130 netlist beside it on the same inputs.
// Run by tests/netlist_compare.sh, which renames the sky130 top to diopside_sky130.
`timescale 1ns / 1ps
// The sample delay follows +period_ns, so Verilator cannot see that it is never zero.
// verilator lint_off ZERODLY

module netlist_compare_tb;

  localparam int MAX_REPORTS = 10;
  localparam int PORTS = 11;

  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic [95:0] seq_cw;
  logic [63:0] mem_rdata;
  logic [7:0]  mem_rcheck;
  logic        tor_tx_ready;
  logic [63:0] tor_rx_data;
  logic        tor_rx_valid;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [7:0]  apb_paddr;
  logic [31:0] apb_pwdata;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;

  // Outputs of the IHP netlist, which the player checks
  logic [7:0]  seq_flags;
  logic [63:0] mem_wdata;
  logic [7:0]  mem_wcheck;
  logic [1:0]  mem_wstrb;
  logic [63:0] tor_tx_data;
  logic        tor_tx_valid;
  logic        tor_rx_ready;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [8:0]  scan_out;

  // Outputs of the sky130 netlist
  logic [7:0]  other_seq_flags;
  logic [63:0] other_mem_wdata;
  logic [7:0]  other_mem_wcheck;
  logic [1:0]  other_mem_wstrb;
  logic [63:0] other_tor_tx_data;
  logic        other_tor_tx_valid;
  logic        other_tor_rx_ready;
  logic [31:0] other_apb_prdata;
  logic        other_apb_pready;
  logic        other_apb_pslverr;
  logic [8:0]  other_scan_out;

  diopside dut (.*);

  diopside_sky130 other (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .seq_cw       (seq_cw),
    .seq_flags    (other_seq_flags),
    .mem_rdata    (mem_rdata),
    .mem_rcheck   (mem_rcheck),
    .mem_wdata    (other_mem_wdata),
    .mem_wcheck   (other_mem_wcheck),
    .mem_wstrb    (other_mem_wstrb),
    .tor_tx_data  (other_tor_tx_data),
    .tor_tx_valid (other_tor_tx_valid),
    .tor_tx_ready (tor_tx_ready),
    .tor_rx_data  (tor_rx_data),
    .tor_rx_valid (tor_rx_valid),
    .tor_rx_ready (other_tor_rx_ready),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (other_apb_prdata),
    .apb_pready   (other_apb_pready),
    .apb_pslverr  (other_apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (other_scan_out)
  );

  diopside_bench bench (.*);

  // Both netlists' outputs, one port per entry
  logic [63:0] ihp_ports [PORTS];
  logic [63:0] sky130_ports [PORTS];
  string       port_names [PORTS] = '{
    "seq_flags", "mem_wdata", "mem_wcheck", "mem_wstrb", "tor_tx_data", "tor_tx_valid",
    "tor_rx_ready", "apb_prdata", "apb_pready", "apb_pslverr", "scan_out"
  };

  always_comb begin
    ihp_ports[0] = 64'(seq_flags);
    ihp_ports[1] = mem_wdata;
    ihp_ports[2] = 64'(mem_wcheck);
    ihp_ports[3] = 64'(mem_wstrb);
    ihp_ports[4] = tor_tx_data;
    ihp_ports[5] = 64'(tor_tx_valid);
    ihp_ports[6] = 64'(tor_rx_ready);
    ihp_ports[7] = 64'(apb_prdata);
    ihp_ports[8] = 64'(apb_pready);
    ihp_ports[9] = 64'(apb_pslverr);
    ihp_ports[10] = 64'(scan_out);
    sky130_ports[0] = 64'(other_seq_flags);
    sky130_ports[1] = other_mem_wdata;
    sky130_ports[2] = 64'(other_mem_wcheck);
    sky130_ports[3] = 64'(other_mem_wstrb);
    sky130_ports[4] = other_tor_tx_data;
    sky130_ports[5] = 64'(other_tor_tx_valid);
    sky130_ports[6] = 64'(other_tor_rx_ready);
    sky130_ports[7] = 64'(other_apb_prdata);
    sky130_ports[8] = 64'(other_apb_pready);
    sky130_ports[9] = 64'(other_apb_pslverr);
    sky130_ports[10] = 64'(other_scan_out);
  end

  // Compared from the first cycle in which both resets have acted
  real     period_ns;
  int      clk_in_reset;
  int      pclk_in_reset;
  logic    armed;
  longint  cycle;
  longint  compared;
  longint  differing_cycles;
  longint  port_differences [PORTS];
  longint  first_cycle;
  int      reports;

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

  // scan_out is the last entry, left out for a netlist with stitched chains
  int      compared_ports;

  initial begin
    logic differs;
    compared_ports = PORTS;
    if ($test$plusargs("stitched")) begin
      compared_ports = PORTS - 1;
      $display("COMPARE scan_out not compared: the IHP netlist's chains are stitched");
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.14;
    end
    clk_in_reset = 0;
    pclk_in_reset = 0;
    armed = 1'b0;
    cycle = 0;
    compared = 0;
    differing_cycles = 0;
    first_cycle = -1;
    reports = 0;
    for (int port = 0; port < PORTS; port++) begin
      port_differences[port] = 0;
    end

    // Sampled where the player samples, 0.85 of a period after the rising edge
    forever begin
      @(posedge clk);
      cycle++;
      #(0.85 * period_ns);
      if (!armed && clk_in_reset >= 2 && pclk_in_reset >= 2) begin
        armed = 1'b1;
        $display("COMPARE from clk cycle %0d (%0.3f ns)", cycle, $realtime);
      end
      if (armed) begin
        compared++;
        differs = 1'b0;
        for (int port = 0; port < compared_ports; port++) begin
          if (ihp_ports[port] != sky130_ports[port]) begin
            differs = 1'b1;
            port_differences[port]++;
            if (reports < MAX_REPORTS) begin
              reports++;
              $display("COMPARE differ clk cycle %0d (%0.3f ns, player cycle %0d) %s ihp %h sky130 %h",
                       cycle, $realtime, bench.cycle, port_names[port], ihp_ports[port], sky130_ports[port]);
            end
          end
        end
        if (differs) begin
          differing_cycles++;
          if (first_cycle < 0) begin
            first_cycle = cycle;
          end
        end
      end
    end
  end

  final begin
    if (!armed || compared == 0) begin
      $display("COMPARE FAIL no cycle compared");
    end else if (differing_cycles != 0) begin
      for (int port = 0; port < PORTS; port++) begin
        if (port_differences[port] != 0) begin
          $display("COMPARE %s differs in %0d cycles", port_names[port], port_differences[port]);
        end
      end
      $display("COMPARE FAIL %0d of %0d cycles differ, first at clk cycle %0d", differing_cycles, compared, first_cycle);
    end else begin
      $display("COMPARE PASS %0d cycles", compared);
    end
  end

endmodule

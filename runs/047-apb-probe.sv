// Probe bench of run 047: APB wait states and reset timing at the ports
`timescale 1ns / 1ps
module probe_tb;
  logic        clk = 0, rst_n = 0, pclk = 0, presetn = 0;
  logic [95:0] seq_cw = '0;
  logic [7:0]  seq_flags;
  logic [63:0] mem_rdata = '0, mem_wdata, tor_tx_data, tor_rx_data = '0;
  logic [7:0]  mem_rcheck = '0, mem_wcheck;
  logic [1:0]  mem_wstrb;
  logic        tor_tx_valid, tor_tx_ready = 1, tor_rx_valid = 0, tor_rx_ready;
  logic        apb_psel = 0, apb_penable = 0, apb_pwrite = 0, apb_pready, apb_pslverr;
  logic [7:0]  apb_paddr = 0;
  logic [31:0] apb_pwdata = 0, apb_prdata;
  logic        scan_en = 0, test_mode = 0;
  logic [8:0]  scan_in = 0, scan_out;
  diopside dut (.*);

  real period, phase;
  int  max_waits, min_waits;
  always #(period / 2) clk = ~clk;
  initial begin
    #(phase);
    forever #10 pclk = ~pclk;
  end

  logic tight = 0;
  task automatic access(input logic write, input logic [7:0] address, output int waits, output logic err);
    if (!tight) @(posedge pclk);
    #1;
    apb_psel = 1; apb_penable = 0; apb_pwrite = write; apb_paddr = address; apb_pwdata = 32'h1;
    @(posedge pclk) #1;
    apb_penable = 1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready) break;
      waits++;
    end
    err = apb_pslverr;
    if (!tight) begin
      #1 apb_psel = 0; apb_penable = 0;
    end
  endtask

  // clk edges after rst_n rises until tor_rx_ready and READY
  int edge_count, rx_edge, ready_edge;
  logic counting = 0;
  always @(posedge clk) if (counting) begin
    edge_count++;
    if (rx_edge < 0 && tor_rx_ready) rx_edge = edge_count;
    if (ready_edge < 0 && seq_flags[0]) ready_edge = edge_count;
  end

  initial begin
    int waits; logic err; int count;
    if (!$value$plusargs("period=%f", period)) period = 6.25;
    if (!$value$plusargs("phase=%f", phase)) phase = 0.0;
    test_mode = $test$plusargs("test_mode");
    rx_edge = -1; ready_edge = -1; edge_count = 0;
    #(8 * 20 + 3.3);
    @(negedge clk);
    rst_n = 1; counting = 1;
    presetn = 1;
    // first transfer set up in the first pclk cycle after presetn
    access(0, 8'h04, waits, err);
    $display("first MODE read after presetn: %0d waits", waits);
    access(1, 8'h00, waits, err);
    $display("ID write: %0d waits pslverr %b", waits, err);
    access(0, 8'h00, waits, err);
    $display("ID read: %0d waits", waits);
    wait (ready_edge > 0);
    $display("tor_rx_ready edge %0d READY edge %0d", rx_edge, ready_edge);
    min_waits = 99; max_waits = 0;
    tight = $test$plusargs("tight");
    @(posedge pclk);
    for (count = 0; count < 200; count++) begin
      access(count % 3 == 0, 8'h08 + 4 * (count % 3), waits, err);
      if (err) $display("pslverr at %0d", count);
      if (waits > max_waits) max_waits = waits;
      if (waits < min_waits) min_waits = waits;
    end
    $display("clk registers back to back: %0d to %0d waits", min_waits, max_waits);
    if ($test$plusargs("window")) begin
      real release_time, start, last_error, first_clean;
      tight = 0; apb_psel = 0; apb_penable = 0;
      last_error = -1; first_clean = 99;
      for (count = 0; count < 60; count++) begin
        #37.3 rst_n = 0;
        #200 rst_n = 1;
        release_time = $realtime;
        #(count * 1.0);
        apb_psel = 1; apb_penable = 0; apb_pwrite = 0; apb_paddr = 8'h08;
        @(posedge pclk);
        start = ($realtime - release_time) / 20.0;
        #1 apb_penable = 1;
        forever begin
          @(posedge pclk);
          if (apb_pready) break;
        end
        if (apb_pslverr && start > last_error) last_error = start;
        if (!apb_pslverr && start < first_clean) first_clean = start;
        #1 apb_psel = 0; apb_penable = 0;
        wait (seq_flags[0]);
      end
      $display("rst_n window: pslverr up to setup edge %.2f pclk periods after release, clean from %.2f", last_error, first_clean);
    end
    $finish;
  end
endmodule

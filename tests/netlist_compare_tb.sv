// The bench's player on the design under test, with a second design beside it on the same inputs.
// Run by tests/netlist_compare.sh, which names the second design's top in COMPARE_REFERENCE.
`timescale 1ns / 1ps
// The sample delay follows +period_ns, so Verilator cannot see that it is never zero.
// verilator lint_off ZERODLY

module netlist_compare_tb
  import compare_ports::*;
;

  localparam int MAX_REPORTS = 10;

  // The player checks the design under test
  `include "compare_signals.svh"

  compare_pair pair (.*);

  diopside_bench bench (.*);

  // Compared from the first cycle in which both resets have acted
  real     period_ns;
  string   dut_label;
  string   reference_label;
  logic    armed;
  longint  cycle;
  longint  compared;
  longint  differing_cycles;
  longint  port_differences [PORTS];
  longint  first_cycle;
  int      reports;

  // scan_out is the last entry, left out for a netlist with stitched chains
  int      compared_ports;

  initial begin
    logic differs;
    compared_ports = PORTS;
    if ($test$plusargs("stitched")) begin
      compared_ports = SCAN_OUT;
      $display("COMPARE scan_out not compared: the netlist's chains are stitched");
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.14;
    end
    if (!$value$plusargs("dut_label=%s", dut_label)) begin
      dut_label = "ihp";
    end
    if (!$value$plusargs("reference_label=%s", reference_label)) begin
      reference_label = "sky130";
    end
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
      if (!armed && resets_acted) begin
        armed = 1'b1;
        $display("COMPARE from clk cycle %0d (%0.3f ns)", cycle, $realtime);
      end
      if (armed) begin
        compared++;
        differs = 1'b0;
        for (int port = 0; port < compared_ports; port++) begin
          if (dut_ports[port] != reference_ports[port]) begin
            differs = 1'b1;
            port_differences[port]++;
            if (reports < MAX_REPORTS) begin
              reports++;
              $display("COMPARE differ clk cycle %0d (%0.3f ns, player cycle %0d) %s %s %h %s %h",
                       cycle, $realtime, bench.cycle, PORT_NAMES[port], dut_label, dut_ports[port],
                       reference_label, reference_ports[port]);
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
          $display("COMPARE %s differs in %0d cycles", PORT_NAMES[port], port_differences[port]);
        end
      end
      $display("COMPARE FAIL %0d of %0d cycles differ, first at clk cycle %0d", differing_cycles, compared, first_cycle);
    end else begin
      $display("COMPARE PASS %0d cycles", compared);
    end
  end

endmodule

// Scan shift of the stitched netlist through all nine chains, run by tests/scan_shift.sh.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam real DRIVE_AT = 8.0;
  localparam real SAMPLE_AT = 34.0;
  localparam int CHAINS = 9;
  localparam int MAX_CYCLES = 16384;
  localparam int MARGIN = 64;

  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic [95:0] seq_cw;
  logic [7:0]  seq_flags;
  logic [63:0] mem_rdata;
  logic [7:0]  mem_rcheck;
  logic [63:0] mem_wdata;
  logic [7:0]  mem_wcheck;
  logic [1:0]  mem_wstrb;
  logic [63:0] tor_tx_data;
  logic        tor_tx_valid;
  logic        tor_tx_ready;
  logic [63:0] tor_rx_data;
  logic        tor_rx_valid;
  logic        tor_rx_ready;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [7:0]  apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  diopside dut (.*);

  int           length [CHAINS];
  logic         inverted [CHAINS];
  int           longest;
  int           pattern_cycles;
  int           cycles;
  logic [8:0]   sent [MAX_CYCLES];
  logic [8:0]   seen [MAX_CYCLES];
  int unsigned  seed;
  int           failed;

  // $finish ends the run at the end of the time step, so the caller is held here
  task automatic fail_now(input string what);
    $display("SCAN_SHIFT FAIL %s", what);
    $finish;
    #(1.0e9);
  endtask

  // Chain table from tests/scan_chains.tcl: chain, length, inverted
  task automatic read_chains(input string file_name);
    int file;
    int chain;
    int count;
    int flip;
    int fields;
    file = $fopen(file_name, "r");
    if (file == 0) begin
      fail_now({"cannot read ", file_name});
    end
    for (int index = 0; index < CHAINS; index++) begin
      fields = $fscanf(file, "%d %d %d\n", chain, count, flip);
      if (fields != 3 || chain != index || count < 1) begin
        fail_now($sformatf("bad line %0d in %s", index + 1, file_name));
      end
      length[index] = count;
      inverted[index] = flip != 0;
    end
    $fclose(file);
  endtask

  // Output offset at which a chain repeats its input best, for the report of a failing chain
  task automatic best_offset(input int chain, output int offset, output int matched, output int compared);
    int hits;
    int total;
    offset = -1;
    matched = 0;
    compared = 0;
    for (int shift = 1; shift < cycles - pattern_cycles; shift++) begin
      hits = 0;
      total = 0;
      for (int cycle = shift; cycle < cycles; cycle++) begin
        total++;
        if (seen[cycle][chain] == (sent[cycle - shift][chain] ^ inverted[chain])) begin
          hits++;
        end
      end
      if (offset < 0 || hits * compared > matched * total) begin
        offset = shift;
        matched = hits;
        compared = total;
      end
    end
  endtask

  initial begin
    string chain_file;
    int    mismatches;
    int    checked;
    int    first_bad;
    int    offset;
    int    matched;
    int    compared;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      fail_now("no +chains=FILE given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    read_chains(chain_file);

    // An alternating and then a random pattern, each longer than the longest chain
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    pattern_cycles = longest + MARGIN;
    cycles = 2 * pattern_cycles + longest + 1;
    if (cycles > MAX_CYCLES) begin
      fail_now($sformatf("chains too long for the harness (%0d flip-flops)", longest));
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < pattern_cycles) begin
          sent[cycle][chain] = 1'((cycle + chain) % 2);
        end else begin
          sent[cycle][chain] = 1'($urandom);
        end
      end
    end

    // Shift mode, resets inactive, functional inputs quiet
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 9'd0;
    seq_cw = 96'd0;
    mem_rdata = 64'd0;
    mem_rcheck = 8'd0;
    tor_tx_ready = 1'b0;
    tor_rx_data = 64'd0;
    tor_rx_valid = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 8'd0;
    apb_pwdata = 32'd0;

    fork
      forever begin
        #(PERIOD / 2.0);
        clk = ~clk;
        pclk = ~pclk;
      end
    join_none

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(DRIVE_AT);
      scan_in = sent[cycle];
      #(SAMPLE_AT - DRIVE_AT);
      seen[cycle] = scan_out;
    end

    // Bit c of the input must leave the chain in cycle c + length
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      checked = 0;
      first_bad = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        checked++;
        if (seen[cycle][chain] != (sent[cycle - length[chain]][chain] ^ inverted[chain])) begin
          mismatches++;
          if (first_bad < 0) begin
            first_bad = cycle;
          end
        end
      end
      if (mismatches == 0 && checked >= 2 * pattern_cycles) begin
        $display("chain %0d: %0d flip-flops, %0d bits checked, pass", chain, length[chain], checked);
      end else begin
        failed++;
        best_offset(chain, offset, matched, compared);
        $display("chain %0d: %0d flip-flops, %0d of %0d bits wrong, first in shift cycle %0d",
                 chain, length[chain], mismatches, checked, first_bad);
        if (matched == compared) begin
          $display("chain %0d: shifts as a chain of %0d flip-flops", chain, offset);
        end else begin
          $display("chain %0d: shifts as no chain, best length %0d with %0d of %0d bits", chain, offset, matched, compared);
        end
      end
    end
    if (failed == 0) begin
      $display("SCAN_SHIFT PASS %0d shift cycles at %0.1f ns", cycles, PERIOD);
    end else begin
      $display("SCAN_SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule

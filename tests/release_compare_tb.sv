// Release 1.3's RTL and the design under test on one random stream from tests/compare_stream.py.
// Run by tests/release_compare.sh, which renames release 1.3's modules release13_*.
`timescale 1ns / 1ps
// The delays follow +period_ns and the stream, so Verilator cannot see that they are never zero.
// verilator lint_off ZERODLY

module release_compare_tb
  import compare_ports::*;
;

  localparam int RECORD_WORD = 1;
  localparam int RECORD_APB = 2;
  localparam int RECORD_CORE_RESET = 3;
  localparam int RECORD_APB_RESET = 4;
  localparam int RECORD_END = 5;

  localparam int READY_TIMEOUT = 5000;
  localparam int APB_TIMEOUT = 100;
  localparam int APB_QUEUE = 1024;
  localparam int POWER_UP_CYCLES = 16;
  localparam int PHASE_BINS = 32;

  localparam real PCLK_HALF = 10.0;
  localparam real APB_DRIVE = 4.0;
  localparam real APB_SAMPLE = 18.0;
  // Asynchronous events are kept this far from the other clock's edges, since the
  // simulation has no delays and an event on an edge would race it
  localparam real EDGE_GUARD = 0.05;

  `include "compare_signals.svh"

  compare_pair pair (.*);

  // The stimulus follows the reference's handshakes
  logic        reference_ready;
  logic        reference_rx_ready;
  logic        reference_pready;
  assign reference_ready = reference_ports[0][0];
  assign reference_rx_ready = reference_ports[6][0];
  assign reference_pready = reference_ports[8][0];

  // Clocks
  real         period_ns;
  real         drive_at;
  real         sample_at;
  real         pclk_last_edge_ns;
  real         pclk_next_edge_ns;
  int          pclk_stretch_ps;
  longint      pclk_phases [PHASE_BINS];

  // Stream
  string       stream_file;
  int          stream;
  longint      record_number;
  longint      words_played;
  longint      words_held;
  logic        link_holding;
  logic        junk_seen_ready;

  // APB master: transfers queued by the core stream, with core-reset releases first
  logic [63:0] apb_queue_first [APB_QUEUE];
  logic [63:0] apb_queue_second [APB_QUEUE];
  logic [63:0] apb_queue_third [APB_QUEUE];
  logic [63:0] apb_queue_fourth [APB_QUEUE];
  int          apb_queue_kind [APB_QUEUE];
  int          apb_queue_head;
  int          apb_queue_count;
  logic        apb_master_busy;
  logic        core_release_pending;
  logic [63:0] core_release_access;
  logic [63:0] in_flight_access;

  // Counts for the summary
  longint      clk_cycles;
  longint      pclk_cycles;
  longint      clk_compared;
  longint      pclk_compared;
  longint      reset_compared;
  logic        armed;
  int          compared_ports;
  int          core_resets;
  int          apb_resets;
  int          core_resets_alone;
  int          apb_resets_alone;
  int          apb_resets_at_core_fall;
  int          accesses_after_reset;
  longint      transfers;
  longint      transfers_aborted;
  longint      transfers_with_error;
  longint      flag_checks;

  // Failure reporting; $finish ends the run at the end of the time step, so the caller is held here

  task automatic stream_fail(input string what);
    $display("STREAM FAIL record %0d, clk cycle %0d (%0.3f ns): %s", record_number, clk_cycles, $realtime, what);
    $finish;
    #(1.0e9);
  endtask

  task automatic compare_ports(input logic pclk_domain, input string when);
    for (int port = 0; port < compared_ports; port++) begin
      if (PCLK_PORTS[port] == pclk_domain && dut_ports[port] != reference_ports[port]) begin
        $display("COMPARE FAIL %s (%0.3f ns, stream record %0d): %s reference %h dut %h",
                 when, $realtime, record_number, PORT_NAMES[port], reference_ports[port], dut_ports[port]);
        $finish;
        #(1.0e9);
      end
    end
  endtask

  // Edges: clk toggles at every multiple of half its period, pclk where its generator put it

  function automatic logic near_clk_edge(input real at_ns);
    real half;
    real phase;
    half = period_ns / 2.0;
    phase = at_ns - half * $floor(at_ns / half);
    return phase < EDGE_GUARD || phase > half - EDGE_GUARD;
  endfunction

  task automatic keep_off_pclk_edges();
    while ($realtime - pclk_last_edge_ns < EDGE_GUARD || pclk_next_edge_ns - $realtime < EDGE_GUARD) begin
      #(2.0 * EDGE_GUARD);
    end
  endtask

  task automatic keep_off_clk_edges();
    while (near_clk_edge($realtime)) begin
      #(2.0 * EDGE_GUARD);
    end
  endtask

  // APB

  task automatic drive_apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 8'($urandom);
    apb_pwdata = $urandom;
  endtask

  // One transfer, {write, address, data} in bits 40:0. With setup_now the setup phase is driven at
  // once, else 4 ns after the next rising edge of pclk. A transfer that sees presetn low is aborted.
  task automatic apb_transfer(input logic [63:0] access, input logic setup_now);
    int waits;
    apb_master_busy = 1'b1;
    if (!setup_now) begin
      @(posedge pclk);
      #(APB_DRIVE);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = access[40];
    apb_paddr = access[39:32];
    apb_pwdata = access[31:0];
    @(posedge pclk);
    #(APB_DRIVE);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #(APB_SAMPLE - APB_DRIVE);
      if (!presetn) begin
        transfers_aborted++;
        break;
      end
      if (reference_pready) begin
        if (reference_ports[9][0]) begin
          transfers_with_error++;
        end
        break;
      end
      waits++;
      if (waits > APB_TIMEOUT) begin
        stream_fail($sformatf("APB transfer at %h hangs", access[39:32]));
      end
      @(posedge pclk);
      #(APB_DRIVE);
    end
    @(posedge pclk);
    #(APB_DRIVE);
    drive_apb_idle();
    transfers++;
    apb_master_busy = 1'b0;
  endtask

  // rst_n rises 0.3 of a period after a rising edge of clk, and the setup phase of the
  // reset's access is driven with it, so that the first edge of pclk after the release takes it
  task automatic release_core_reset();
    @(posedge clk);
    #(0.3 * period_ns);
    keep_off_pclk_edges();
    rst_n = 1'b1;
    if (presetn && apb_resets == apb_resets_at_core_fall) begin
      core_resets_alone++;
    end
    accesses_after_reset++;
    apb_transfer(core_release_access, 1'b1);
    core_release_pending = 1'b0;
  endtask

  // presetn event: {fall in ps, rise in ps} after rising edges of pclk, the hold in pclk cycles,
  // an optional transfer that the reset overtakes {1, edges, access}, and the access after it
  task automatic apb_reset_event(input logic [63:0] timing, input logic [63:0] hold,
                                 input logic [63:0] in_flight, input logic [63:0] after);
    int   core_resets_at_fall;
    if (in_flight[56]) begin
      in_flight_access = in_flight;
      fork
        apb_transfer(in_flight_access, 1'b0);
      join_none
      @(posedge pclk);
      repeat (int'(in_flight[55:48])) @(posedge pclk);
    end else begin
      @(posedge pclk);
    end
    #(0.001 * real'(timing[15:0]));
    keep_off_clk_edges();
    core_resets_at_fall = rst_n ? core_resets : -1;
    presetn = 1'b0;
    apb_resets++;
    repeat (int'(hold)) @(posedge pclk);
    while (apb_master_busy) begin
      @(posedge pclk);
    end
    #(0.001 * real'(timing[31:16]));
    keep_off_clk_edges();
    presetn = 1'b1;
    if (rst_n && core_resets == core_resets_at_fall) begin
      apb_resets_alone++;
    end
    accesses_after_reset++;
    apb_transfer(after, 1'b1);
  endtask

  initial begin : apb_master
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] third;
    logic [63:0] fourth;
    int          kind;
    wait (presetn);
    forever begin
      wait (core_release_pending || apb_queue_count > 0);
      if (core_release_pending) begin
        release_core_reset();
      end else begin
        first = apb_queue_first[apb_queue_head];
        second = apb_queue_second[apb_queue_head];
        third = apb_queue_third[apb_queue_head];
        fourth = apb_queue_fourth[apb_queue_head];
        kind = apb_queue_kind[apb_queue_head];
        if (kind == RECORD_APB) begin
          apb_transfer(first, 1'b0);
        end else begin
          apb_reset_event(first, second, third, fourth);
        end
        apb_queue_head = (apb_queue_head + 1) % APB_QUEUE;
        apb_queue_count--;
      end
    end
  end

  task automatic queue_apb(input int kind, input logic [63:0] first, input logic [63:0] second,
                           input logic [63:0] third, input logic [63:0] fourth);
    int slot;
    if (apb_queue_count >= APB_QUEUE) begin
      stream_fail("APB queue full");
    end
    slot = (apb_queue_head + apb_queue_count) % APB_QUEUE;
    apb_queue_kind[slot] = kind;
    apb_queue_first[slot] = first;
    apb_queue_second[slot] = second;
    apb_queue_third[slot] = third;
    apb_queue_fourth[slot] = fourth;
    apb_queue_count++;
  endtask

  // Core stream

  logic [63:0] core_reset_offset;
  logic [63:0] core_reset_hold;

  task automatic core_reset(input logic [63:0] offset, input logic [63:0] hold, input logic [63:0] access);
    core_reset_offset = offset;
    core_reset_hold = hold;
    core_release_access = access;
    fork
      begin
        @(posedge clk);
        #(period_ns * real'(core_reset_offset) / 256.0);
        keep_off_pclk_edges();
        rst_n = 1'b0;
        core_resets++;
        apb_resets_at_core_fall = presetn ? apb_resets : -1;
        repeat (int'(core_reset_hold)) @(posedge clk);
        core_release_pending = 1'b1;
      end
    join_none
  endtask

  // One word record: the word and the port inputs of its cycle, held until the reference
  // shows READY when the record asks for it. Flags and tor_rx_ready are checked against the
  // model where the stream knows them.
  task automatic play_word(input logic [63:0] word, input logic [63:0] load_data, input logic [63:0] rx_data,
                           input logic [63:0] control);
    logic hold;
    logic executed;
    logic taken;
    int   waited;
    hold = control[10];
    waited = 0;
    do begin
      @(posedge clk);
      if (junk_seen_ready && rst_n) begin
        stream_fail("a word meant for a reset or the register clear executed");
      end
      #(drive_at);
      seq_cw = {35'd0, word[60:0]};
      mem_rdata = load_data;
      mem_rcheck = control[7:0];
      tor_tx_ready = control[8];
      if (!link_holding) begin
        tor_rx_valid = control[9];
        tor_rx_data = rx_data;
      end
      scan_in = 9'($urandom);
      #(sample_at - drive_at);

      // The link source holds a word that was not taken, and drops it in core reset
      taken = tor_rx_valid && reference_rx_ready;
      link_holding = rst_n && tor_rx_valid && !taken;
      executed = rst_n && reference_ready;
      if (hold && !executed) begin
        words_held++;
        waited++;
        if (waited > READY_TIMEOUT) begin
          stream_fail("READY never rose");
        end
      end
      // rst_n may still fall after the sample point, before the edge that would take the word
      junk_seen_ready = !control[11] && executed;
      if (control[11] && (!hold || executed)) begin
        flag_checks++;
        if (reference_ports[0][2:0] !== control[18:16] || reference_rx_ready !== control[24]) begin
          stream_fail($sformatf("the model expects flags %b and tor_rx_ready %b, the reference gives %b and %b",
                                control[18:16], control[24], reference_ports[0][2:0], reference_rx_ready));
        end
      end
    end while (hold && !executed);
    words_played++;
  endtask

  task automatic play();
    int          kind;
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] third;
    logic [63:0] fourth;
    int          count;
    string       header;
    record_number = 0;
    void'($fgets(header, stream));
    forever begin
      count = $fscanf(stream, "%h %h %h %h %h\n", kind, first, second, third, fourth);
      record_number++;
      if (count != 5) begin
        stream_fail("unreadable record, or the stream ends without an end record");
      end
      case (kind)
        RECORD_WORD: play_word(first, second, third, fourth);
        RECORD_APB: queue_apb(RECORD_APB, first, 0, 0, 0);
        RECORD_CORE_RESET: core_reset(first, second, third);
        RECORD_APB_RESET: queue_apb(RECORD_APB_RESET, first, second, third, fourth);
        RECORD_END: break;
        default: stream_fail($sformatf("unknown record kind %0d", kind));
      endcase
    end
  endtask

  // Comparison, from the first cycle in which both resets have acted: the clk ports 0.85 of a
  // period after each rising edge of clk, the pclk ports 18 ns after each rising edge of pclk

  initial begin : clk_compare
    forever begin
      @(posedge clk);
      clk_cycles++;
      #(sample_at);
      if (!armed && resets_acted) begin
        armed = 1'b1;
        $display("COMPARE from clk cycle %0d (%0.3f ns)", clk_cycles, $realtime);
      end
      if (armed) begin
        clk_compared++;
        compare_ports(1'b0, $sformatf("clk cycle %0d", clk_cycles));
      end
    end
  end

  // Every port again just after each reset falls, before any clock edge: a register whose
  // asynchronous reset is lost shows there even when its next clock edge would clear it
  task automatic compare_after_fall(input string reset_name);
    if (armed) begin
      #(EDGE_GUARD / 2.0);
      reset_compared++;
      compare_ports(1'b0, $sformatf("%s fall in clk cycle %0d", reset_name, clk_cycles));
      compare_ports(1'b1, $sformatf("%s fall in pclk cycle %0d", reset_name, pclk_cycles));
    end
  endtask

  always @(negedge rst_n) begin
    compare_after_fall("rst_n");
  end

  always @(negedge presetn) begin
    compare_after_fall("presetn");
  end

  initial begin : pclk_compare
    forever begin
      @(posedge pclk);
      pclk_cycles++;
      #(APB_SAMPLE);
      if (armed) begin
        pclk_compared++;
        compare_ports(1'b1, $sformatf("pclk cycle %0d", pclk_cycles));
      end
    end
  end

  // Main

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    clk = 1'b0;
    pclk = 1'b0;
    seq_cw = 96'd0;
    mem_rdata = 64'd0;
    mem_rcheck = 8'd0;
    tor_tx_ready = 1'b0;
    tor_rx_data = 64'd0;
    tor_rx_valid = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 9'd0;
    drive_apb_idle();

    link_holding = 1'b0;
    junk_seen_ready = 1'b0;
    apb_queue_head = 0;
    apb_queue_count = 0;
    apb_master_busy = 1'b0;
    core_release_pending = 1'b0;
    clk_cycles = 0;
    pclk_cycles = 0;
    clk_compared = 0;
    pclk_compared = 0;
    reset_compared = 0;
    armed = 1'b0;
    core_resets = 0;
    apb_resets = 0;
    core_resets_alone = 0;
    apb_resets_alone = 0;
    apb_resets_at_core_fall = 0;
    accesses_after_reset = 0;
    transfers = 0;
    transfers_aborted = 0;
    transfers_with_error = 0;
    flag_checks = 0;
    words_played = 0;
    words_held = 0;
    pclk_last_edge_ns = 0.0;
    for (int bin = 0; bin < PHASE_BINS; bin++) begin
      pclk_phases[bin] = 0;
    end
    pclk_next_edge_ns = 0.0;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 6.25;
    end
    if (!$value$plusargs("pclk_stretch_ps=%d", pclk_stretch_ps)) begin
      pclk_stretch_ps = 400;
    end
    compared_ports = PORTS;
    if ($test$plusargs("stitched")) begin
      compared_ports = SCAN_OUT;
      $display("COMPARE scan_out not compared: the design's chains are stitched");
    end
    drive_at = 0.2 * period_ns;
    sample_at = 0.85 * period_ns;
    if (!$value$plusargs("stream=%s", stream_file)) begin
      stream_fail("no +stream=FILE given");
    end
    stream = $fopen(stream_file, "r");
    if (stream == 0) begin
      stream_fail({"cannot open ", stream_file});
    end
    $display("stream %s, clk period %0.3f ns, pclk at 20 ns with its low phase stretched by up to %0d ps",
             stream_file, period_ns, pclk_stretch_ps);

    // pclk's low phase is stretched at random, so that its rising edge takes any phase against
    // clk, and both edges are kept off the edges of clk
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      forever begin : pclk_cycle
        real low;
        low = PCLK_HALF + 0.001 * real'($urandom_range(pclk_stretch_ps));
        while (near_clk_edge($realtime + low) || near_clk_edge($realtime + low + PCLK_HALF)) begin
          low = low + 2.0 * EDGE_GUARD;
        end
        pclk_next_edge_ns = $realtime + low;
        #(low);
        pclk = 1'b1;
        pclk_last_edge_ns = $realtime;
        pclk_phases[int'($floor($realtime / period_ns * PHASE_BINS)) % PHASE_BINS]++;
        pclk_next_edge_ns = $realtime + PCLK_HALF;
        #(PCLK_HALF);
        pclk = 1'b0;
        pclk_last_edge_ns = $realtime;
      end
    join_none

    // Both resets at power-up, then released in their own domains while the stream's first
    // words are played
    fork
      begin
        repeat (POWER_UP_CYCLES) @(posedge clk);
        @(posedge pclk);
        #(5.0);
        keep_off_clk_edges();
        presetn = 1'b1;
        @(posedge clk);
        #(0.3 * period_ns);
        keep_off_pclk_edges();
        rst_n = 1'b1;
      end
    join_none

    play();

    // Let the last transfers end before the summary
    while (apb_queue_count > 0 || apb_master_busy || core_release_pending) begin
      @(posedge clk);
    end
    repeat (32) @(posedge clk);
    if (!armed || clk_compared == 0 || pclk_compared == 0) begin
      $display("COMPARE FAIL no cycle compared");
    end else begin
      $display("stream: %0d word records played, %0d cycles held for READY, %0d flag checks against the model",
               words_played, words_held, flag_checks);
      $display("stream: %0d of %0d core resets and %0d of %0d APB resets alone, %0d accesses right after a reset",
               core_resets_alone, core_resets, apb_resets_alone, apb_resets, accesses_after_reset);
      begin
        longint fewest;
        fewest = pclk_phases[0];
        for (int bin = 1; bin < PHASE_BINS; bin++) begin
          fewest = pclk_phases[bin] < fewest ? pclk_phases[bin] : fewest;
        end
        $display("stream: rising edges of pclk in each 1/%0d of the clk period: %0d at least", PHASE_BINS, fewest);
      end
      $display("stream: %0d APB transfers, %0d aborted by presetn, %0d answered with pslverr",
               transfers, transfers_aborted, transfers_with_error);
      $display("COMPARE PASS %0d clk cycles, %0d pclk cycles and %0d reset falls", clk_compared, pclk_compared,
               reset_compared);
    end
    $finish;
  end

endmodule

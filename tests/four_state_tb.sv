// Four-state reset check of the design in Icarus, run by tests/four_state.sh.
`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_PERIOD = 7.14;
  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_PHASE = 3.3;
  localparam int READY_TIMEOUT = 400;

  // Control word fields
  localparam int OP_FMA = 1;
  localparam int OP_LOAD = 4;
  localparam int OP_RECEIVE = 5;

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

  // Clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE);
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  // Checks
  // Each domain is watched from the fall of its reset, since both resets act
  // asynchronously. Outputs change only at clock edges or at a reset, so one
  // look in the middle of every cycle and one right after each reset edge
  // cover every cycle.
  localparam int PORTS = 11;
  localparam int FIRST_DATA = 6;

  logic             core_armed;
  logic             apb_armed;
  int               errors;
  logic [PORTS-1:0] unknown_seen;

  function automatic string port_name(input int index);
    case (index)
      0:       return "seq_flags";
      1:       return "mem_wstrb";
      2:       return "tor_tx_valid";
      3:       return "tor_rx_ready";
      4:       return "apb_pready";
      5:       return "apb_pslverr";
      6:       return "mem_wdata";
      7:       return "mem_wcheck";
      8:       return "tor_tx_data";
      9:       return "apb_prdata";
      default: return "scan_out";
    endcase
  endfunction

  task automatic look(input int index, input logic [63:0] value, input logic unknown);
    if (unknown) begin
      if (!unknown_seen[index]) begin
        $display("error: %s is %h at %0.3f ns", port_name(index), value, $realtime);
      end
      unknown_seen[index] = 1'b1;
      errors = errors + 1;
    end
  endtask

  task automatic check_core();
    look(0, 64'(seq_flags), $isunknown(seq_flags));
    look(1, 64'(mem_wstrb), $isunknown(mem_wstrb));
    look(2, 64'(tor_tx_valid), $isunknown(tor_tx_valid));
    look(3, 64'(tor_rx_ready), $isunknown(tor_rx_ready));
    look(6, mem_wdata, $isunknown(mem_wdata));
    look(7, 64'(mem_wcheck), $isunknown(mem_wcheck));
    look(8, tor_tx_data, $isunknown(tor_tx_data));
    look(10, 64'(scan_out), $isunknown(scan_out));
    if (!rst_n && ((seq_flags & 8'hE7) !== 8'h00 || mem_wstrb !== 2'b00 || tor_tx_valid !== 1'b0
                   || tor_rx_ready !== 1'b0)) begin
      $display("error: in core reset at %0.3f ns: seq_flags %b mem_wstrb %b tor_tx_valid %b tor_rx_ready %b",
               $realtime, seq_flags, mem_wstrb, tor_tx_valid, tor_rx_ready);
      errors = errors + 1;
    end
  endtask

  task automatic check_apb();
    look(4, 64'(apb_pready), $isunknown(apb_pready));
    look(5, 64'(apb_pslverr), $isunknown(apb_pslverr));
    look(9, 64'(apb_prdata), $isunknown(apb_prdata));
    if (!presetn && apb_pready !== 1'b0) begin
      $display("error: apb_pready %b in APB reset at %0.3f ns", apb_pready, $realtime);
      errors = errors + 1;
    end
  endtask

  always @(negedge clk) begin
    if (core_armed) begin
      check_core();
    end
  end

  always @(negedge pclk) begin
    if (apb_armed) begin
      check_apb();
    end
  end

  always @(negedge rst_n) begin
    #0.001;
    core_armed = 1'b1;
    check_core();
  end

  always @(negedge presetn) begin
    #0.001;
    apb_armed = 1'b1;
    check_apb();
  end

  // Stimulus, changed 1.5 ns after the clock edges

  task automatic word(input logic [95:0] value);
    @(posedge clk);
    #1.5;
    seq_cw = value;
  endtask

  task automatic idle(input int count);
    repeat (count) word(96'd0);
  endtask

  function automatic logic [95:0] control_word(input int op, input int rd, input int ra, input int rb,
                                               input int rc, input int rs, input bit store, input bit send);
    logic [95:0] value;
    value = 96'd0;
    value[7:0] = 8'(ra);
    value[15:8] = 8'(rb);
    value[23:16] = 8'(rc);
    value[31:24] = 8'(rs);
    value[39:32] = 8'(rd);
    value[42:40] = 3'(op);
    value[43] = op != 0;
    value[54] = store;
    value[55] = send;
    return value;
  endfunction

  task automatic apb_transfer(input logic write, input logic [7:0] address, input logic [31:0] data);
    int waits;
    @(posedge pclk);
    #4.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #4.0;
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 100) begin
      @(posedge pclk);
      #4.0;
      waits = waits + 1;
    end
    @(posedge pclk);
    #4.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  initial begin
    core_armed = 1'b0;
    apb_armed = 1'b0;
    errors = 0;
    unknown_seen = '0;

    // Every input known from the start, resets inactive
    rst_n = 1'b1;
    presetn = 1'b1;
    seq_cw = 96'd0;
    mem_rdata = 64'd0;
    mem_rcheck = 8'd0;
    tor_tx_ready = 1'b1;
    tor_rx_data = 64'd0;
    tor_rx_valid = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 8'd0;
    apb_pwdata = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 9'd0;

    // Both resets with the clocks running
    repeat (4) @(posedge clk);
    #2.0;
    rst_n = 1'b0;
    @(posedge pclk);
    #7.0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    repeat (3) @(posedge clk);
    #2.0;
    rst_n = 1'b1;

    // Register clear, then a short program
    for (int cycle = 0; seq_flags[0] !== 1'b1; cycle++) begin
      if (cycle > READY_TIMEOUT) begin
        $display("error: READY did not rise");
        errors = errors + 1;
        break;
      end
      @(posedge clk);
    end

    mem_rdata = 64'h4000_0000_3F80_0000;
    mem_rcheck = 8'h0F;
    word(control_word(OP_LOAD, 1, 0, 0, 0, 0, 1'b1, 1'b1));
    tor_rx_data = 64'h3F00_0000_BF80_0000;
    tor_rx_valid = 1'b1;
    word(control_word(0, 0, 0, 0, 0, 7, 1'b1, 1'b0));
    tor_rx_valid = 1'b0;
    idle(4);
    word(control_word(OP_RECEIVE, 2, 0, 0, 0, 0, 1'b0, 1'b0));
    idle(11);
    word(control_word(OP_FMA, 3, 1, 1, 2, 1, 1'b1, 1'b0));
    word(control_word(0, 0, 0, 0, 0, 2, 1'b0, 1'b1));
    idle(11);
    word(control_word(0, 0, 0, 0, 0, 3, 1'b1, 1'b1));
    idle(20);

    apb_transfer(1'b0, 8'h00, 32'd0);
    apb_transfer(1'b1, 8'h04, 32'd0);
    apb_transfer(1'b0, 8'h04, 32'd0);
    apb_transfer(1'b0, 8'h08, 32'd0);
    apb_transfer(1'b0, 8'h0C, 32'd0);
    apb_transfer(1'b0, 8'h40, 32'd0);
    apb_transfer(1'b1, 8'h08, 32'h1F);
    idle(10);

    for (int index = 0; index < PORTS; index++) begin
      if (unknown_seen[index] && index < FIRST_DATA) begin
        $display("unknown control output: %s", port_name(index));
      end else if (unknown_seen[index]) begin
        $display("unknown data output: %s", port_name(index));
      end
    end
    if (errors != 0) begin
      $display("FOUR_STATE FAIL %0d unknown or wrong samples", errors);
    end else begin
      $display("FOUR_STATE PASS");
    end
    $finish;
  end

endmodule

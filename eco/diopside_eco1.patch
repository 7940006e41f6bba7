Release 1.3 change of the frozen design: STATUS bit 5 (ECC_CORRECTED) and ID 0x44500003.
The RTL, the reference model, the testbench, its case generator and the cases it writes, and the
interface specification. make applies it to a copy under build/ with patch -p1 and no fuzz (eco/eco.mk).

diff --git a/doc/interface.rst b/doc/interface.rst
index 59633c8..e0ba703 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -375,11 +375,11 @@ On a load the syndrome is the check byte computed from ``mem_rdata`` XOR
    * - 0
      - None
    * - equal to H[j]
-     - Data bit j is inverted (when MODE.ECC_CORRECT is 1), and one corrected
-       error is counted
+     - Data bit j is inverted (when MODE.ECC_CORRECT is 1), one corrected
+       error is counted and STATUS.ECC_CORRECTED is set
    * - one bit set
-     - The check byte was wrong, the data is used as it is, and one corrected
-       error is counted
+     - The check byte was wrong, the data is used as it is, one corrected
+       error is counted and STATUS.ECC_CORRECTED is set
    * - any other value
      - The data is used as it is, one uncorrectable error is counted and
        STATUS.ECC_UNCORRECTABLE is set
@@ -459,9 +459,13 @@ that are in cycles 2 to 4 after the edge.
 A sequencer that issues receives and sends only on grants never underflows the
 receive buffer or drops a send, and can issue one of each per cycle.
 
-Events and their cycles: RX_UNDERFLOW in cycle 1 of the receive, ECC events in
-cycle 1 of the load, COND_OVERFLOW and COND_UNDERFLOW in cycle 3, TX_OVERFLOW
-in cycle 4. The STATUS bit is set at the end of the event's cycle.
+Events and their cycles: RX_UNDERFLOW in cycle 1 of the receive,
+ECC_UNCORRECTABLE and ECC_CORRECTED in cycle 1 of the load, COND_OVERFLOW and
+COND_UNDERFLOW in cycle 3, TX_OVERFLOW in cycle 4. The STATUS bit is set at the
+end of the event's cycle. An event in the cycle in which a write clears its bit
+leaves the bit set. ECC_CORRECTED is set by the same event that counts a
+corrected error, so a monitor can see that an error was corrected without
+reading and clearing the count.
 
 APB registers
 -------------
@@ -484,7 +488,7 @@ several. Unmapped addresses read 0 and answer with ``apb_pslverr``.
      - ID
      - RO
      - pclk
-     - 0x44500001
+     - 0x44500003
    * - 0x04
      - MODE
      - RW
@@ -495,7 +499,8 @@ several. Unmapped addresses read 0 and answer with ``apb_pslverr``.
      - RO, W1C
      - clk
      - Bits 0 RX_UNDERFLOW, 1 TX_OVERFLOW, 2 COND_OVERFLOW, 3 COND_UNDERFLOW,
-       4 ECC_UNCORRECTABLE (sticky, write 1 to clear); bit 8 READY (live)
+       4 ECC_UNCORRECTABLE, 5 ECC_CORRECTED (sticky, write 1 to clear); bit 8
+       READY (live). Other bits read 0.
    * - 0x0C
      - CORRECTED
      - RO
@@ -507,6 +512,11 @@ several. Unmapped addresses read 0 and answer with ``apb_pslverr``.
      - clk
      - Uncorrectable errors, 16 bits, saturating. A write clears it.
 
+ECC_CORRECTED exists from ID 0x44500003 on, in both kits. Parts that read
+ID 0x44500001 (IHP release 1.2 and earlier, and the sky130 parts built
+before it) read STATUS bit 5 as 0, so software checks ID before it relies on
+the bit.
+
 A MODE write completes after one wait state, and the new value reaches the core
 through a handshake. Every load whose cycle 0 begins at the fourth rising edge
 of ``clk`` after the end of the write's transfer (the ``pclk`` edge at which
@@ -538,6 +548,7 @@ Resets
    * - ``presetn`` alone
      - Clears MODE in ``pclk`` and the core's copy of it, both to their reset
        value, and ends any handshake. ``apb_pready`` is 0 during the reset.
+       STATUS and the error counts are kept.
        The core pipeline is not disturbed, except that loads use the reset
        MODE from a few cycles after ``presetn`` falls.
    * - both
diff --git a/model/diopside_model.py b/model/diopside_model.py
index 8fec99b..db82d34 100755
--- a/model/diopside_model.py
+++ b/model/diopside_model.py
@@ -27,13 +27,18 @@ TX_OVERFLOW = 1 << 1
 COND_OVERFLOW = 1 << 2
 COND_UNDERFLOW = 1 << 3
 ECC_UNCORRECTABLE = 1 << 4
+ECC_CORRECTED = 1 << 5
+
+# ERROR is the OR of bits 4:0 alone, and a write clears any of bits 5:0
+STATUS_ERRORS = 0x1F
+STATUS_STICKY = 0x3F
 
 ADDR_ID = 0x00
 ADDR_MODE = 0x04
 ADDR_STATUS = 0x08
 ADDR_CORRECTED = 0x0C
 ADDR_UNCORRECTABLE = 0x10
-ID_VALUE = 0x44500001
+ID_VALUE = 0x44500003
 
 FLAG_READY = 1 << 0
 FLAG_RX_GRANT = 1 << 1
@@ -467,9 +472,9 @@ class Diopside:
             self.mode_core = data & 1
             return False
         if address == ADDR_STATUS:
-            self.status &= ~(data & 0x1F)
+            self.status &= ~(data & STATUS_STICKY)
             self.status_history = deque([self.status, self.status], maxlen=2)
-            self.error_flag = 1 if self.status & 0x1F else 0
+            self.error_flag = 1 if self.status & STATUS_ERRORS else 0
             return False
         if address == ADDR_CORRECTED:
             self.corrected = 0
@@ -563,6 +568,7 @@ class Diopside:
             head.loaded = data
             if kind == ECC_KIND_CORRECTED:
                 self.corrected = min(0xFFFF, self.corrected + 1)
+                status_events |= ECC_CORRECTED
             elif kind == ECC_KIND_UNCORRECTABLE:
                 self.uncorrectable = min(0xFFFF, self.uncorrectable + 1)
                 status_events |= ECC_UNCORRECTABLE
@@ -616,7 +622,7 @@ class Diopside:
         self.tx_grant = [self.tx_grant[1], 1 if tx_next >= 1 else 0]
 
         # Clock edge: status and ERROR, two cycles after the event
-        self.error_flag = 1 if self.status_history[-1] & 0x1F else 0
+        self.error_flag = 1 if self.status_history[-1] & STATUS_ERRORS else 0
         self.status |= status_events
         self.status_history.append(self.status)
         self.active = [self.mask(0), self.mask(1)]
diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index ad55d5b..156ed85 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -29,7 +29,7 @@ module apb_regs (
   input  logic        ecc_uncorrectable
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4450_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4450_0003;
 
   localparam logic [7:0] ADDRESS_ID = 8'h00;
   localparam logic [7:0] ADDRESS_MODE = 8'h04;
@@ -46,7 +46,7 @@ module apb_regs (
   logic bus_enable;
   logic bus_write;
   logic [7:0] bus_address;
-  logic [4:0] bus_write_data;
+  logic [5:0] bus_write_data;
   logic unused_write_data;
 
   always_ff @(posedge pclk or negedge rst_apb_n) begin
@@ -62,10 +62,10 @@ module apb_regs (
   always_ff @(posedge pclk) begin
     bus_write <= apb_pwrite;
     bus_address <= apb_paddr;
-    bus_write_data <= apb_pwdata[4:0];
+    bus_write_data <= apb_pwdata[5:0];
   end
 
-  assign unused_write_data = ^apb_pwdata[31:5];
+  assign unused_write_data = ^apb_pwdata[31:6];
 
   // Address decode
   // The registered setup phase starts the response, so a pclk register
@@ -166,7 +166,7 @@ module apb_regs (
   // Core access request, pclk side
   logic [1:0] request_register;
   logic request_write;
-  logic [4:0] request_data;
+  logic [5:0] request_data;
 
   always_ff @(posedge pclk or negedge rst_apb_n) begin
     if (!rst_apb_n) begin
@@ -224,16 +224,16 @@ module apb_regs (
   end
 
   // Status and error counts
-  logic [4:0] status;
-  logic [4:0] status_next;
-  logic [4:0] status_clear;
+  logic [5:0] status;
+  logic [5:0] status_next;
+  logic [5:0] status_clear;
   logic [15:0] corrected_count;
   logic [15:0] uncorrectable_count;
   logic clear_corrected;
   logic clear_uncorrectable;
 
   always_comb begin
-    status_clear = 5'h00;
+    status_clear = 6'h00;
     clear_corrected = 1'b0;
     clear_uncorrectable = 1'b0;
     if (execute && request_write) begin
@@ -241,14 +241,15 @@ module apb_regs (
         CORE_STATUS:        status_clear = request_data;
         CORE_CORRECTED:     clear_corrected = 1'b1;
         CORE_UNCORRECTABLE: clear_uncorrectable = 1'b1;
-        default:            status_clear = 5'h00;
+        default:            status_clear = 6'h00;
       endcase
     end
   end
 
-  // An event in the cycle of a clear is kept
+  // An event in the cycle of a clear is kept. ECC_CORRECTED (bit 5) stays out of
+  // the error flag.
   assign status_next = (status & ~status_clear)
-                       | {ecc_uncorrectable, cond_underflow, cond_overflow, tx_overflow, rx_underflow};
+                       | {ecc_corrected, ecc_uncorrectable, cond_underflow, cond_overflow, tx_overflow, rx_underflow};
 
   function automatic logic [15:0] count_event(input logic [15:0] count, input logic clear,
                                               input logic event_pulse);
@@ -263,13 +264,13 @@ module apb_regs (
 
   always_ff @(posedge clk or negedge rst_core_n) begin
     if (!rst_core_n) begin
-      status <= 5'h00;
+      status <= 6'h00;
       error_flag <= 1'b0;
       corrected_count <= 16'h0;
       uncorrectable_count <= 16'h0;
     end else begin
       status <= status_next;
-      error_flag <= |status_next;
+      error_flag <= |status_next[4:0];
       corrected_count <= count_event(corrected_count, clear_corrected, ecc_corrected);
       uncorrectable_count <= count_event(uncorrectable_count, clear_uncorrectable, ecc_uncorrectable);
     end
@@ -280,7 +281,7 @@ module apb_regs (
       case (request_register)
         CORE_CORRECTED:     snapshot <= corrected_count;
         CORE_UNCORRECTABLE: snapshot <= uncorrectable_count;
-        default:            snapshot <= {7'h00, ready, 3'h0, status};
+        default:            snapshot <= {7'h00, ready, 2'h0, status};
       endcase
     end
   end
diff --git a/tb/diopside_bench.sv b/tb/diopside_bench.sv
index aa22d37..b154caf 100644
--- a/tb/diopside_bench.sv
+++ b/tb/diopside_bench.sv
@@ -66,6 +66,8 @@ module diopside_bench #(
   localparam logic [7:0] DIR_READ_ABORT = 8'h15;
   localparam logic [7:0] DIR_READ_IN_RESET = 8'h16;
   localparam logic [7:0] DIR_TEST_MODE = 8'h17;
+  localparam logic [7:0] DIR_CLEAR_RACE = 8'h18;
+  localparam logic [7:0] DIR_RACE_COVERED = 8'h19;
 
   localparam int IMAGE_SIZE = 32768;
   localparam int FIFO_SIZE = 4096;
@@ -74,10 +76,12 @@ module diopside_bench #(
   localparam int MAX_ERRORS = 10;
   localparam int READY_TIMEOUT = 2000;
   localparam int APB_TIMEOUT = 100;
+  localparam int RACE_TIMEOUT = 200;
 
-  localparam logic [31:0] ID_VALUE = 32'h44500001;
+  localparam logic [31:0] ID_VALUE = 32'h44500003;
   localparam logic [7:0] ADDR_MODE = 8'h04;
   localparam logic [7:0] ADDR_ID = 8'h00;
+  localparam logic [7:0] ADDR_STATUS = 8'h08;
 
   // Clocks and their sampling points
   real period_ns;
@@ -181,6 +185,10 @@ module diopside_bench #(
   logic        reset_with_write;
   real         watchdog_ns;
 
+  // Clear race trials by the event's edge against the clear's: one before, the same, one after
+  int          race_seen [3];
+  int          race_trials;
+
   logic [7:0]  h_columns [64];
 
   // Failure reporting
@@ -576,6 +584,114 @@ module diopside_bench #(
     end
   endtask
 
+  // STATUS clear against an event
+
+  // ERROR is the clock of the clear: the STATUS write must clear every set bit, and the bit
+  // under test must be outside ERROR. ERROR follows STATUS one edge later, so the clear took
+  // effect at the edge before the first cycle with ERROR at 0. A load in cycle L sets its bit at
+  // edge L + 2, the end of its cycle 1.
+  task automatic clear_race(input logic [91:0] fields);
+    logic [95:0] load_word;
+    int          offset;
+    logic [5:0]  clear_data;
+    int          race_bit;
+    longint      setup_cycle;
+    longint      load_cycle;
+    longint      fall_cycle;
+    longint      event_edge;
+    longint      clear_edge;
+    logic        kept;
+    logic [31:0] expected;
+    int          waited;
+
+    load_word = {35'd0, fields[68:8]};
+    offset = int'(fields[76:69]);
+    clear_data = fields[82:77];
+    race_bit = int'(fields[85:83]);
+    if (seq_flags[7] !== 1'b1) begin
+      fail_now("ERROR is not set before the clear race");
+    end
+
+    apb_busy = 1'b1;
+    fork
+      begin
+        apb_transfer(1'b1, ADDR_STATUS, {26'd0, clear_data});
+        apb_busy = 1'b0;
+      end
+    join_none
+
+    // Load in cycle setup + 1 + offset, setup being the first cycle that sees the setup phase
+    drive_idle();
+    setup_cycle = -1;
+    load_cycle = -1;
+    fall_cycle = -1;
+    waited = 0;
+    while (apb_busy || fall_cycle < 0 || load_cycle < 0 || cycle < load_cycle + 4) begin
+      if (setup_cycle >= 0 && load_cycle < 0 && cycle == setup_cycle + offset) begin
+        next_cw = load_word;
+      end else begin
+        next_cw = 96'd0;
+      end
+      core_cycle();
+      if (next_cw != 96'd0) begin
+        load_cycle = cycle;
+        if (!executed) begin
+          $display("error: cycle %0d clear race load taken as a no-op", cycle);
+          note_error("clear race load without READY");
+        end
+      end
+      if (setup_cycle < 0 && apb_psel === 1'b1) begin
+        setup_cycle = cycle;
+      end
+      if (fall_cycle < 0 && seq_flags[7] === 1'b0) begin
+        fall_cycle = cycle;
+      end else if (fall_cycle >= 0 && seq_flags[7] !== 1'b0) begin
+        $display("error: cycle %0d ERROR %b after it fell in cycle %0d", cycle, seq_flags[7], fall_cycle);
+        note_error("ERROR rose in the clear race");
+      end
+      waited = waited + 1;
+      if (waited > RACE_TIMEOUT) begin
+        fail_now("ERROR did not fall after the STATUS write of the clear race");
+      end
+    end
+    drive_idle();
+    if (apb_result_aborted || apb_result_error !== 1'b0) begin
+      $display("error: clear race write of STATUS: pslverr %b aborted %b", apb_result_error, apb_result_aborted);
+      note_error("clear race write");
+    end
+
+    event_edge = load_cycle + 2;
+    clear_edge = fall_cycle - 1;
+    kept = event_edge >= clear_edge;
+    expected = 32'h100;
+    expected[race_bit] = kept;
+    apb_with_core_idle(1'b0, ADDR_STATUS, 32'd0);
+    if (trace) begin
+      $display("trace clear race offset %0d: load in cycle %0d, event edge %0d, clear edge %0d, STATUS %h",
+               offset, load_cycle, event_edge, clear_edge, apb_result_data);
+    end
+    if (apb_result_aborted || apb_result_error !== 1'b0 || apb_result_data !== expected) begin
+      $display("error: STATUS %h pslverr %b after an event at edge %0d and its clear at edge %0d, expected %h",
+               apb_result_data, apb_result_error, event_edge, clear_edge, expected);
+      note_error(kept ? "STATUS event lost to a clear in its cycle or before" : "STATUS bit kept over a later clear");
+    end
+    race_trials = race_trials + 1;
+    if (event_edge >= clear_edge - 1 && event_edge <= clear_edge + 1) begin
+      race_seen[int'(event_edge - clear_edge) + 1] += 1;
+    end
+  endtask
+
+  // The sweep must have put the event one cycle before the clear, in its cycle and one after
+  task automatic race_covered(input int race_bit);
+    $display("clear race on STATUS bit %0d: %0d trials, event edge at clear edge -1 in %0d, 0 in %0d, +1 in %0d",
+             race_bit, race_trials, race_seen[0], race_seen[1], race_seen[2]);
+    if (race_seen[0] == 0 || race_seen[1] == 0 || race_seen[2] == 0) begin
+      note_error("clear race sweep missed the cycle of the clear or a neighbour");
+    end
+    race_trials = 0;
+    race_seen = '{0, 0, 0};
+  endtask
+
   // Resets. The forked processes read module variables, set just before the fork.
 
   task automatic release_core_reset();
@@ -959,6 +1075,12 @@ module diopside_bench #(
       DIR_TEST_MODE: begin
         test_mode = fields[8];
       end
+      DIR_CLEAR_RACE: begin
+        clear_race(fields);
+      end
+      DIR_RACE_COVERED: begin
+        race_covered(int'(fields[10:8]));
+      end
       default: begin
         fail_now("unknown directive in the case file");
       end
@@ -1064,6 +1186,8 @@ module diopside_bench #(
     apb_busy = 1'b0;
     apb_process_busy = 1'b0;
     apb_reset_seen = 1'b0;
+    race_trials = 0;
+    race_seen = '{0, 0, 0};
     repeat_count = 1;
     next_rdata = 64'd0;
     next_rcheck = 8'd0;
diff --git a/tests/cases/apb.hex b/tests/cases/apb.hex
index 571d66b..d423d63 100644
--- a/tests/cases/apb.hex
+++ b/tests/cases/apb.hex
@@ -1,8 +1,8 @@
 // Generated by tests/gen_cases.py (case apb), do not edit
-4c9400a6
+60b380a6
 2001dc0000000000000001
 1dc0000000000000001
-1fffffffe20044500001066
+1fffffffe20044500003066
 1fffffffe20400000001066
 1fffffffe20400000000056
 28046
@@ -17,7 +17,7 @@
 28046
 1fffffffe00012345678056
 10046
-1fffffffe20044500001066
+1fffffffe20044500003066
 1fffffffe00800000100066
 1fffffffe00c00000000066
 1fffffffe01000000000066
@@ -59,14 +59,20 @@ d4a0d0e8b47d50e0922
 9dc2000000000000001
 107
 9dc0000000000000001
-1fffffffe00800000119066
+1fffffffe00800000139066
 1fffffffe00c00000003066
 1fffffffe01000000002066
 1fffffffe00800000008056
 10046
-1fffffffe00800000111066
+1fffffffe00800000131066
 1fffffffe00800000011056
 10046
+1fffffffe00800000120066
+1fffffffe008ffffffdf056
+10046
+1fffffffe00800000120066
+1fffffffe00800000020056
+10046
 1fffffffe00800000100066
 1fffffffe00c0000ffff056
 10046
@@ -75,6 +81,523 @@ d4a0d0e8b47d50e0922
 1fffffffe01000000000056
 10046
 1fffffffe01000000000066
+ba4ba417007ad25f922
+1dc0000c09000000001
+107
+1dc0000000000000001
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c09000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+1fffffffe00800000110066
+1fffffffe00800000010056
+10046
+1fffffffe00800000100066
+b6e3089c7a755530002
+1dc0000c09000000001
+c87
+1dc0000000000000001
+1fffffffe00800000120066
+1fffffffe00800000120066
+1fffffffe00c00000001066
+2a2ed764b27e790e882
+1dc0000c09000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+1fffffffe00800000130066
+1fffffffe00800000020056
+10046
+67
+9dc0000000000000001
+1fffffffe00800000110066
+1fffffffe00800000010056
+10046
+67
+1dc0000000000000001
+1fffffffe00800000100066
+d4a0d0e8b47d50e0922
+1dc0000c0a000000001
+1fffffffe00800000120066
+107
+1dc0000000000000001
+1fffffffe00800000020056
+10046
+1dc0000c0b000000001
+1fffffffe00800000020056
+10046
+107
+1dc0000000000000001
+1fffffffe00800000100066
+1fffffffe00c00000003066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e0000000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e0020000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e0040000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e0060000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e0080000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e00a0000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e00c0000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e00e0000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e0100000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e0120000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e0140000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e0160000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e0180000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e01a0000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e01c0000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e01e0000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e0200000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e0220000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e0240000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e0260000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e0280000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e0000000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e0020000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e0040000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e0060000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e0080000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e00a0000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e00c0000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e00e0000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e0100000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e0120000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e0140000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e0160000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e0180000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e01a0000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e01c0000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e01e0000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e0200000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e0220000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e0240000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e0260000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+2a2ed764b27e790e882
+1dc0000c0c000000001
+27
+1dc0000000000000001
+e7
+9dc0000000000000001
+d4a0d0e8b47d50e0922
+2e0280000c0d00000000186
+1fffffffe0080000003f056
+10046
+1fffffffe00800000100066
+5196
+1fffffffe00c0000002d066
 1fffffffe20400000000056
 1fffffffe20400000001056
 28046
@@ -124,6 +647,9 @@ b7
 1fffffffe0100000ffff066
 1fffffffe0080000001f056
 10046
+1fffffffe00800000120066
+1fffffffe0080000003f056
+10046
 1fffffffe00800000100066
 87
 1dc0000000000000001
diff --git a/tests/cases/memport.hex b/tests/cases/memport.hex
index d4b6dc8..7ec0dd3 100644
--- a/tests/cases/memport.hex
+++ b/tests/cases/memport.hex
@@ -1,5 +1,5 @@
 // Generated by tests/gen_cases.py (case memport), do not edit
-c63c0a6
+d2bc0a6
 adda1494c73cf256d2
 2001dc0000c0a000000001
 5fdb5b5fab8f4d3e272
@@ -424,9 +424,13 @@ c7f1876d322b20c542
 9dc0000000000000001
 1fffffffe00c00000048066
 1fffffffe01000000024066
-1fffffffe00800000110066
+1fffffffe00800000130066
 1fffffffe00800000010056
 10046
+1fffffffe00800000120066
+1fffffffe00800000020056
+10046
+1fffffffe00800000100066
 1fffffffe00c00000000056
 10046
 1fffffffe01000000000056
@@ -860,9 +864,13 @@ c21734bc4514885edc2
 9dc0000000000000001
 1fffffffe00c00000048066
 1fffffffe01000000024066
-1fffffffe00800000110066
+1fffffffe00800000130066
 1fffffffe00800000010056
 10046
+1fffffffe00800000120066
+1fffffffe00800000020056
+10046
+1fffffffe00800000100066
 1fffffffe00c00000000056
 10046
 1fffffffe01000000000056
@@ -1255,7 +1263,7 @@ f7d5937c1f04f52d3fe2
 1dc0000000000000001
 1fffffffe00c00000000066
 1fffffffe01000000000066
-1fffffffe00800000100066
+1fffffffe00800000120066
 87
 1dc0000000000000001
 16
diff --git a/tests/cases/resets.hex b/tests/cases/resets.hex
index b925e06..7c43794 100644
--- a/tests/cases/resets.hex
+++ b/tests/cases/resets.hex
@@ -1,5 +1,5 @@
 // Generated by tests/gen_cases.py (case resets), do not edit
-dd6c0a6
+e53c0a6
 2001dc0000000000000001
 37
 1dc0000000000000001
@@ -454,6 +454,9 @@ b7
 107
 9dc0000000000000001
 1fffffffe00c00000001066
+1fffffffe0080000001f056
+10046
+1fffffffe00800000120066
 1fffffffe20400000000056
 28046
 926a73237bf5463a3
@@ -505,66 +508,66 @@ e3dab197e27518373
 e0e54d44dd90f8eb3
 5e4998a90e4220103
 5ec315c71a3db5bf2a2
-9de0000c01000000001
+1de0000c01000000001
 4f40162ff24248e0282
-9de0000c02000000001
+1de0000c02000000001
 ed3fcc54493ff5b35b2
-9fe0000c03000000001
+1fe0000c03000000001
 dd3e7660da3f08c1102
-9fe0000c04000000001
+1fe0000c04000000001
 82bc39d883419fa01e2
-9fe0000c05000000001
+1fe0000c05000000001
 7ebd045cce3f7314e92
-9fe0000c06000000001
+1fe0000c06000000001
 a640d6bae4c0ff3e772
-9fe0000c07000000001
+1fe0000c07000000001
 6a3ff17d133f83e72a2
-9fe0000c08000000001
+1fe0000c08000000001
 4a3f3a2a6b40e4f6ff2
-9fe0000c09000000001
+1fe0000c09000000001
 4c14042e2bfb3dde32
-9fe0000c0a000000001
+1fe0000c0a000000001
 ffbeb99d6abc9541c72
-9fe0000c0b000000001
+1fe0000c0b000000001
 d1c1c91b09bfaa4a3b2
-9fe0000c0c000000001
+1fe0000c0c000000001
 c7
-9fe0000000000000001
-9f60800914040806011
+1fe0000000000000001
+1f60800914040806011
 3e7660da3f08c1105
-9f60401915050907021
+1f60401915050907021
 782bc39d883419fa01e4
-9f60802916060a08031
+1f60802916060a08031
 bd045cce3f7314e95
-9f60400d2b070000001
+1f60400d2b070000001
 7a640d6bae4c0ff3e774
-9f60800918080c0a051
+1f60800918080c0a051
 3ff17d133f83e72a5
 74429c2a14400ad7962
-9fe0400c2d090000001
+1fe0400c2d090000001
 74a3f3a2a6b40e4f6ff4
-9f6080291a0a020c071
+1f6080291a0a020c071
 c14042e2bfb3dde35
-9f6040391b0b0301081
+1f6040391b0b0301081
 7ffbeb99d6abc9541c74
-9f6080091c0c0402091
+1f6080091c0c0402091
 c1c91b09bfaa4a3b5
-9f6040191d0105030a1
+1f6040191d0105030a1
 75ec315c71a3db5bf2a4
-9f60800d32020000001
+1f60800d32020000001
 40162ff24248e0285
-9f6040391f0307050c1
+1f6040391f0307050c1
 7ed3fcc54493ff5b35b4
-9fe0800914040806011
+1fe0800914040806011
 3e7660da3f08c1105
-9f60401915050907021
+1f60401915050907021
 782bc39d883419fa01e4
 50bf544ece4247d8a82
-9f60800c2a060000001
+1f60800c2a060000001
 bd045cce3f7314e95
-9f60403917070b09041
+1f60403917070b09041
 7a640d6bae4c0ff3e774
-9f60800918080c0a051
+1f60800918080c0a051
 3ff17d133f83e72a5
 9f60400d2d090000001
 74a3f3a2a6b40e4f6ff4
@@ -897,6 +900,7 @@ bd045cce3f7314e95
 9dc0000000000000001
 136
 1fffffffe20400000001066
+1fffffffe00800000130066
 8e357fbc5af7181bfc2
 9dc0400c32c80000001
 70000000000000000004
@@ -1305,7 +1309,7 @@ b7
 7bc357fbc5af7181bfc4
 107
 1dc0000000000000001
-1fffffffe00800000100066
+1fffffffe00800000120066
 1fffffffe00c00000001066
 1fffffffe00400000000066
 1fffffffe20400000000056
@@ -1406,7 +1410,8 @@ b7
 1fffffffe00c00000001066
 1fffffffe20400000001056
 28046
-6000800000100156
+1fffffffe00800000120066
+6000800000120156
 2001dc0000000000000001
 1fffffffe00800000100066
 1fffffffe00c00000000066
@@ -1425,7 +1430,7 @@ b7
 6011000000000166
 2001dc0000000000000001
 1fffffffe00800000100066
-6000044500001166
+6000044500003166
 2001dc0000000000000001
 1fffffffe00800000100066
 6000400000001166
@@ -1715,7 +1720,7 @@ b7
 7bc357fbc5af7181bfc4
 107
 1dc0000000000000001
-1fffffffe00800000100066
+1fffffffe00800000120066
 1fffffffe00c00000001066
 1fffffffe00400000000066
 1fffffffe20400000001056
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 57c1d1d..2f73feb 100755
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -2,6 +2,7 @@
 """Writes the testbench case files in tests/cases/ from the reference model."""
 
 import argparse
+import copy
 import os
 import random
 import sys
@@ -42,6 +43,8 @@ DIR_RESET_SWEEP = 0x14
 DIR_READ_ABORT = 0x15
 DIR_READ_IN_RESET = 0x16
 DIR_TEST_MODE = 0x17
+DIR_CLEAR_RACE = 0x18
+DIR_RACE_COVERED = 0x19
 
 DEFAULT_SEED = 7
 
@@ -290,6 +293,70 @@ class Case:
     def set_mode(self, value):
         self.apb_write(dm.ADDR_MODE, value, waits=1)
 
+    # APB behind the last word
+
+    def apb_behind(self, address, data=None, expect=None):
+        """A transfer started right after the last word, without waiting for the pipeline to drain.
+
+        A core register is reached at least eight clk cycles after that word's cycle 0, so
+        the transfer sees the word's events of cycle 1, and the model answers as it stands
+        once the word has left the pipeline."""
+        ahead = copy.deepcopy(self.model)
+        for _ in range(200):
+            if ahead.is_quiet():
+                break
+            ahead.step()
+        else:
+            raise AssertionError("%s: model does not settle" % self.name)
+        if data is None:
+            value, error = ahead.apb_read(address)
+            if expect is not None:
+                assert value == expect, "%s: model reads %x at %02x, not %x" % (self.name, value, address, expect)
+            self.directive(DIR_APB_READ, self.apb_arguments(address, value, error, 0))
+            self.settle(0)
+            return value
+        error = ahead.apb_write(address, data)
+        self.directive(DIR_APB_WRITE, self.apb_arguments(address, data, error, 0))
+        self.directive(DIR_IDLE, 16)
+        self.settle(0)
+        self.model.apb_write(address, data)
+        return None
+
+    # STATUS clear against an event
+
+    def clear_race(self, bits, load, offset, data):
+        """A STATUS write of data, and a corrected load that the bench places 1 + offset cycles after setup.
+
+        The clear's cycle cannot be modelled, so the bench finds it from the fall of ERROR and judges
+        the read of STATUS itself. The model takes the load before the clear, and a write of every
+        sticky bit brings it back in step."""
+        self.settle(0)
+        race_bit = dm.ECC_CORRECTED.bit_length() - 1
+        status = self.model.status
+        assert dm.ecc_decode(load[0], load[1])[1] == dm.ECC_KIND_CORRECTED
+        assert status & dm.STATUS_ERRORS and not status & ~data & dm.STATUS_STICKY, \
+            "%s: the clear must take STATUS to 0 and ERROR from 1 to 0" % self.name
+        assert not status & dm.ECC_CORRECTED and data & dm.ECC_CORRECTED
+        wanted = ("port", None, load[0], load[1])
+        if wanted != self.driven_load:
+            self.record(KIND_LOAD, (load[1] << 64) | load[0])
+            self.driven_load = wanted
+        self.directive(DIR_CLEAR_RACE, bits | (offset << 61) | (data << 69) | (race_bit << 75))
+
+        self.model.step(bits, load[0], load[1])
+        for _ in range(200):
+            if self.model.is_quiet():
+                break
+            self.model.step(0, load[0], load[1])
+        else:
+            raise AssertionError("%s: model does not settle" % self.name)
+        self.model.apb_write(dm.ADDR_STATUS, data)
+        self.apb_write(dm.ADDR_STATUS, dm.STATUS_STICKY)
+        self.apb_read(dm.ADDR_STATUS, expect=0x100)
+
+    def race_covered(self):
+        self.directive(DIR_RACE_COVERED, dm.ECC_CORRECTED.bit_length() - 1)
+
     # Resets
 
     def core_reset(self, hold=6, phase=128):
@@ -995,8 +1062,11 @@ def gen_memport(seed):
         uncorrectable = sum(1 for d, c in loads if dm.ecc_decode(d, c)[1] == dm.ECC_KIND_UNCORRECTABLE)
         case.apb_read(dm.ADDR_CORRECTED, expect=corrected)
         case.apb_read(dm.ADDR_UNCORRECTABLE, expect=uncorrectable)
-        case.apb_read(dm.ADDR_STATUS, expect=0x110)
+        case.apb_read(dm.ADDR_STATUS, expect=0x130)
         case.apb_write(dm.ADDR_STATUS, 0x10)
+        case.apb_read(dm.ADDR_STATUS, expect=0x120)
+        case.apb_write(dm.ADDR_STATUS, 0x20)
+        case.apb_read(dm.ADDR_STATUS, expect=0x100)
         case.apb_write(dm.ADDR_CORRECTED, 0)
         case.apb_write(dm.ADDR_UNCORRECTABLE, 0)
         case.apb_read(dm.ADDR_CORRECTED, expect=0)
@@ -1062,7 +1132,7 @@ def gen_memport(seed):
         case.word(W(store=1, rs=60 + k))
     case.apb_read(dm.ADDR_CORRECTED, expect=0)
     case.apb_read(dm.ADDR_UNCORRECTABLE, expect=0)
-    case.apb_read(dm.ADDR_STATUS, expect=0x100)
+    case.apb_read(dm.ADDR_STATUS, expect=0x120)
     case.end()
     return case
 
@@ -1226,14 +1296,18 @@ def gen_resets(seed):
     case.apb_read(dm.ADDR_MODE, waits=1, expect=1)
     mode_probe()
     case.apb_read(dm.ADDR_CORRECTED, expect=1)
+    case.apb_write(dm.ADDR_STATUS, 0x1F)
+    case.apb_read(dm.ADDR_STATUS, expect=0x120)
 
-    # APB reset alone, with MODE at 0 before it
+    # APB reset alone, with MODE at 0 before it. The traffic has no corrected load, so
+    # ECC_CORRECTED after it is the bit of the probe above, kept over presetn.
     case.set_mode(0)
     lone_reset = (40, DIR_APB_RESET, 700 | (4 << 48))
     traffic(160, directives=[lone_reset])
     case.settle()
     case.directive(DIR_APB_JOIN)
     case.apb_read(dm.ADDR_MODE, waits=1, expect=1)
+    case.apb_read(dm.ADDR_STATUS, expect=0x130)
     mode_probe()
     case.apb_read(dm.ADDR_CORRECTED, expect=2)
 
@@ -1243,7 +1317,7 @@ def gen_resets(seed):
     traffic(260, reset_at=150)
     case.core_reset(hold=5, phase=90)
     mode_probe()
-    case.apb_read(dm.ADDR_STATUS, expect=0x100)
+    case.apb_read(dm.ADDR_STATUS, expect=0x120)
     case.apb_read(dm.ADDR_CORRECTED, expect=1)
     case.apb_read(dm.ADDR_MODE, expect=0)
 
@@ -1258,7 +1332,10 @@ def gen_resets(seed):
         case.apb_read(dm.ADDR_CORRECTED, expect=1)
     case.set_mode(1)
 
-    # APB reads of a core register started 0 to 3 pclk cycles before rst_n falls
+    # APB reads of a core register started 0 to 3 pclk cycles before rst_n falls. The
+    # probes above leave ECC_CORRECTED set, so the first read after a reset shows the core
+    # reset clearing it.
+    case.apb_read(dm.ADDR_STATUS, expect=0x120)
     for k in range(4):
         address = dm.ADDR_CORRECTED if k % 2 else dm.ADDR_STATUS
         expected, _ = case.model.apb_read(address)
@@ -1290,7 +1367,7 @@ def gen_resets(seed):
     traffic(160, reset_at=90)
     case.core_reset(hold=4, phase=200)
     mode_probe(register=81)
-    case.apb_read(dm.ADDR_STATUS, expect=0x100)
+    case.apb_read(dm.ADDR_STATUS, expect=0x120)
     case.apb_read(dm.ADDR_CORRECTED, expect=1)
     case.apb_read(dm.ADDR_MODE, expect=0)
     case.set_mode(1)
@@ -1473,12 +1550,16 @@ def gen_apb(seed):
     case.word(W(op=dm.OP_LOAD, we=1, rd=5), load=single)
     case.word(W(op=dm.OP_RECV, we=1, rd=6))
     case.word(W(cond_op=dm.COND_POP))
-    case.apb_read(dm.ADDR_STATUS, expect=0x119)
+    case.apb_read(dm.ADDR_STATUS, expect=0x139)
     case.apb_read(dm.ADDR_CORRECTED, expect=3)
     case.apb_read(dm.ADDR_UNCORRECTABLE, expect=2)
     case.apb_write(dm.ADDR_STATUS, 0x08)
-    case.apb_read(dm.ADDR_STATUS, expect=0x111)
+    case.apb_read(dm.ADDR_STATUS, expect=0x131)
     case.apb_write(dm.ADDR_STATUS, 0x11)
+    case.apb_read(dm.ADDR_STATUS, expect=0x120)
+    case.apb_write(dm.ADDR_STATUS, 0xFFFFFFDF)
+    case.apb_read(dm.ADDR_STATUS, expect=0x120)
+    case.apb_write(dm.ADDR_STATUS, 0x20)
     case.apb_read(dm.ADDR_STATUS, expect=0x100)
     case.apb_write(dm.ADDR_CORRECTED, 0xFFFF)
     case.apb_read(dm.ADDR_CORRECTED, expect=0)
@@ -1486,6 +1567,54 @@ def gen_apb(seed):
     case.apb_write(dm.ADDR_UNCORRECTABLE, 0)
     case.apb_read(dm.ADDR_UNCORRECTABLE, expect=0)
 
+    # ECC_CORRECTED: not set by a clean or an uncorrectable load
+    case.word(W(op=dm.OP_LOAD, we=1, rd=9), load=clean(rng.getrandbits(64)))
+    case.apb_read(dm.ADDR_STATUS, expect=0x100)
+    case.word(W(op=dm.OP_LOAD, we=1, rd=9), load=double)
+    case.apb_read(dm.ADDR_STATUS, expect=0x110)
+    case.apb_write(dm.ADDR_STATUS, 0x10)
+    case.apb_read(dm.ADDR_STATUS, expect=0x100)
+
+    # Set by a wrong check bit, then held with ERROR at 0 in every cycle and over reads
+    check_error = clean(rng.getrandbits(64))
+    check_error = (check_error[0], check_error[1] ^ 0x40)
+    case.word(W(op=dm.OP_LOAD, we=1, rd=9), load=check_error)
+    case.nop(200)
+    case.apb_read(dm.ADDR_STATUS, expect=0x120)
+    case.apb_read(dm.ADDR_STATUS, expect=0x120)
+    case.apb_read(dm.ADDR_CORRECTED, expect=1)
+
+    # Beside ECC_UNCORRECTABLE: ERROR follows bit 4 alone, and each bit is cleared on its own
+    case.word(W(op=dm.OP_LOAD, we=1, rd=9), load=double)
+    case.nop(6)
+    case.apb_read(dm.ADDR_STATUS, expect=0x130)
+    case.apb_write(dm.ADDR_STATUS, 0x20)
+    case.nop(6)
+    case.apb_read(dm.ADDR_STATUS, expect=0x110)
+    case.apb_write(dm.ADDR_STATUS, 0x10)
+    case.nop(6)
+    case.apb_read(dm.ADDR_STATUS, expect=0x100)
+
+    # A read and a clear started in the cycle after a corrected load both reach clk after
+    # its cycle 1, so the read sees the bit and the clear removes it
+    case.word(W(op=dm.OP_LOAD, we=1, rd=10), load=single)
+    case.apb_behind(dm.ADDR_STATUS, expect=0x120)
+    case.apb_write(dm.ADDR_STATUS, 0x20)
+    case.word(W(op=dm.OP_LOAD, we=1, rd=11), load=single)
+    case.apb_behind(dm.ADDR_STATUS, data=0x20)
+    case.apb_read(dm.ADDR_STATUS, expect=0x100)
+    case.apb_read(dm.ADDR_CORRECTED, expect=3)
+
+    # ECC_CORRECTED set by a load swept over the cycles of its clear, with ECC_UNCORRECTABLE
+    # set beforehand so that the fall of ERROR shows the clear's edge. The clear's cycle moves
+    # with the phase of pclk, so the sweep is made twice.
+    offsets = list(range(21)) * 2
+    for offset in offsets:
+        case.word(W(op=dm.OP_LOAD, we=1, rd=12), load=double)
+        case.clear_race(W(op=dm.OP_LOAD, we=1, rd=13), single, offset, 0x30)
+    case.race_covered()
+    case.apb_read(dm.ADDR_CORRECTED, expect=3 + len(offsets))
+
     # Two MODE writes in quick succession: the core ends with the later value
     for first, second in ((0, 1), (1, 0), (0, 1)):
         case.settle(0)
@@ -1504,6 +1633,8 @@ def gen_apb(seed):
             case.word(W(op=dm.OP_LOAD, we=1, rd=8), load=load)
         case.apb_read(address, expect=0xFFFF)
     case.apb_write(dm.ADDR_STATUS, 0x1F)
+    case.apb_read(dm.ADDR_STATUS, expect=0x120)
+    case.apb_write(dm.ADDR_STATUS, 0x3F)
     case.apb_read(dm.ADDR_STATUS, expect=0x100)
     case.end()
     return case

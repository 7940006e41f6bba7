// Memory port with SEC-DED on loads and check-byte generation on stores.
// The syndrome of a load word is formed from the port ahead of the input
// register and registered with the word at the end of cycle 0. Cycle 1
// classifies it and raises the error events, and the data bit it names is
// inverted in cycle 2, so the corrected word is in load_data in cycle 3. A
// store is encoded in cycle 4 and is on the port in cycle 5.
module mem_port (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic [63:0] mem_rdata,
  input  logic [7:0]  mem_rcheck,
  input  logic        load_cycle1,
  input  logic        ecc_correct,
  output logic [63:0] load_data,
  output logic        corrected_event,
  output logic        uncorrectable_event,
  input  logic        store_cycle4,
  input  logic [1:0]  store_strobe,
  input  logic [63:0] store_data,
  output logic [63:0] mem_wdata,
  output logic [7:0]  mem_wcheck,
  output logic [1:0]  mem_wstrb
);

  // Syndrome and load input registers, cycle 0
  logic [7:0] port_check;
  logic [63:0] read_data;
  logic [7:0] read_syndrome;

  secded_encode load_encode (
    .data (mem_rdata),
    .check(port_check)
  );

  always_ff @(posedge clk) begin
    read_data <= mem_rdata;
    read_syndrome <= port_check ^ mem_rcheck;
  end

  // Error class, cycle 1
  logic [63:0] syndrome_flip;
  logic check_error;
  logic data_error;

  secded_decode load_classify (
    .syndrome(read_syndrome),
    .flip    (syndrome_flip)
  );

  assign check_error = read_syndrome != 8'h00 && (read_syndrome & (read_syndrome - 8'h01)) == 8'h00;
  assign data_error = |syndrome_flip;
  assign corrected_event = load_cycle1 && (check_error || data_error);
  assign uncorrectable_event = load_cycle1 && read_syndrome != 8'h00 && !check_error && !data_error;

  // Correction, cycle 2
  logic [63:0] held_data;
  logic [7:0] held_syndrome;
  logic [63:0] flip;

  always_ff @(posedge clk) begin
    held_data <= read_data;
    held_syndrome <= read_syndrome;
  end

  secded_decode load_correct (
    .syndrome(held_syndrome),
    .flip    (flip)
  );

  always_ff @(posedge clk) begin
    load_data <= held_data ^ (flip & {64{ecc_correct}});
  end

  // Store encode, cycle 4
  logic [7:0] store_check;

  secded_encode store_encode (
    .data (store_data),
    .check(store_check)
  );

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mem_wdata <= 64'h0;
      mem_wcheck <= 8'h00;
      mem_wstrb <= 2'b00;
    end else begin
      mem_wstrb <= store_cycle4 ? store_strobe : 2'b00;
      if (store_cycle4) begin
        mem_wdata <= store_data;
        mem_wcheck <= store_check;
      end
    end
  end

endmodule

// Register file of one lane: four SRAM copies written together, each read on its own.
// Every copy has a capture register that takes the SRAM output at the end of
// cycle 2 and is clocked only when the word read that copy. While the clear
// runs, the write port takes the clear address and zero data instead of the
// result register.
module regfile (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        clear_enable,
  input  logic [7:0]  clear_address,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  read_enable,
  input  logic [7:0]  read_address_a,
  input  logic [7:0]  read_address_b,
  input  logic [7:0]  read_address_c,
  input  logic [7:0]  read_address_s,
  output logic [31:0] read_data_a,
  output logic [31:0] read_data_b,
  output logic [31:0] read_data_c,
  output logic [31:0] read_data_s
);

  // Write port and clear
  logic port_write_enable;
  logic [7:0] port_write_address;
  logic [31:0] port_write_data;

  assign port_write_enable = write_enable | clear_enable;
  assign port_write_address = clear_enable ? clear_address : write_address;
  assign port_write_data = clear_enable ? 32'h0000_0000 : write_data;

  // Copies a, b, c and s
  logic [3:0][7:0] read_address;
  logic [3:0][31:0] sram_data;
  logic [31:0] capture [4];
  logic [3:0] capture_enable;
  logic [3:0] capture_clk;

  assign read_address = {read_address_s, read_address_c, read_address_b, read_address_a};

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      capture_enable <= 4'b0000;
    end else begin
      capture_enable <= read_enable;
    end
  end

  for (genvar copy = 0; copy < 4; copy++) begin : g_copy
    rf_sram sram (
      .clk           (clk),
      .write_enable  (port_write_enable),
      .write_address (port_write_address),
      .write_data    (port_write_data),
      .read_enable   (read_enable[copy]),
      .read_address  (read_address[copy]),
      .read_data     (sram_data[copy])
    );

    clock_gate capture_gate (
      .clk         (clk),
      .enable      (capture_enable[copy]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[copy])
    );

    logic [31:0] held;

    always_ff @(posedge capture_clk[copy]) begin
      held <= sram_data[copy];
    end

    assign capture[copy] = held;
  end

  assign read_data_a = capture[0];
  assign read_data_b = capture[1];
  assign read_data_c = capture[2];
  assign read_data_s = capture[3];

endmodule

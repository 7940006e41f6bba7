// Memory port against release 1.3's, same inputs, every output compared
module mem_port_equiv (
  input logic        clk,
  input logic        rst_core_n,
  input logic [63:0] mem_rdata,
  input logic [7:0]  mem_rcheck,
  input logic        load_cycle1,
  input logic        ecc_correct,
  input logic        store_cycle4,
  input logic [1:0]  store_strobe,
  input logic [63:0] store_data
);

  // Three registers from mem_rdata to load_data
  localparam int DEPTH = 3;

  typedef struct packed {
    logic [63:0] load_data;
    logic        corrected_event;
    logic        uncorrectable_event;
    logic [63:0] mem_wdata;
    logic [7:0]  mem_wcheck;
    logic [1:0]  mem_wstrb;
  } outputs_t;

  outputs_t current;
  outputs_t released;

  mem_port current_port (
    .*,
    .load_data           (current.load_data),
    .corrected_event     (current.corrected_event),
    .uncorrectable_event (current.uncorrectable_event),
    .mem_wdata           (current.mem_wdata),
    .mem_wcheck          (current.mem_wcheck),
    .mem_wstrb           (current.mem_wstrb)
  );

  mem_port_release released_port (
    .*,
    .load_data           (released.load_data),
    .corrected_event     (released.corrected_event),
    .uncorrectable_event (released.uncorrectable_event),
    .mem_wdata           (released.mem_wdata),
    .mem_wcheck          (released.mem_wcheck),
    .mem_wstrb           (released.mem_wstrb)
  );

  equiv_check #(
    .DEPTH (DEPTH),
    .WIDTH ($bits(outputs_t))
  ) check (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .current    (current),
    .released   (released),
    .full       ()
  );

endmodule

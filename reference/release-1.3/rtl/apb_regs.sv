// APB register block with its crossings into the core clock. The bus inputs
// and the response are registered in pclk, and ID and MODE answer after one
// wait state. STATUS and the error counts live in clk and are reached through
// a four-phase request and acknowledge that returns a snapshot of the register,
// while MODE reaches the core through a second four-phase handshake.
module apb_regs (
  input  logic        pclk,
  input  logic        rst_apb_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        apb_reset_core,
  input  logic        core_reset_apb,
  output logic        ecc_correct,
  output logic        error_flag,
  input  logic        ready,
  input  logic        rx_underflow,
  input  logic        tx_overflow,
  input  logic        cond_overflow,
  input  logic        cond_underflow,
  input  logic        ecc_corrected,
  input  logic        ecc_uncorrectable
);

  localparam logic [31:0] ID_VALUE = 32'h4450_0003;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_MODE = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_CORRECTED = 8'h0C;
  localparam logic [7:0] ADDRESS_UNCORRECTABLE = 8'h10;

  localparam logic [1:0] CORE_STATUS = 2'd0;
  localparam logic [1:0] CORE_CORRECTED = 2'd1;
  localparam logic [1:0] CORE_UNCORRECTABLE = 2'd2;

  // Bus input registers
  logic bus_select;
  logic bus_enable;
  logic bus_write;
  logic [7:0] bus_address;
  logic [5:0] bus_write_data;
  logic unused_write_data;

  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      bus_select <= 1'b0;
      bus_enable <= 1'b0;
    end else begin
      bus_select <= apb_psel;
      bus_enable <= apb_penable;
    end
  end

  always_ff @(posedge pclk) begin
    bus_write <= apb_pwrite;
    bus_address <= apb_paddr;
    bus_write_data <= apb_pwdata[5:0];
  end

  assign unused_write_data = ^apb_pwdata[31:6];

  // Address decode
  // The registered setup phase starts the response, so a pclk register
  // answers in the second access cycle, after exactly one wait state. An
  // access phase that was not answered also starts it, because the setup
  // phase of the first transfer after presetn can fall in the reset.
  logic setup;
  logic answered;
  logic core_waiting;
  logic select_id;
  logic select_mode;
  logic select_core;
  logic [1:0] core_register;

  assign setup = bus_select && (!bus_enable || !answered) && !core_waiting;
  assign select_id = bus_address == ADDRESS_ID;
  assign select_mode = bus_address == ADDRESS_MODE;

  always_comb begin
    select_core = 1'b1;
    core_register = CORE_STATUS;
    case (bus_address)
      ADDRESS_STATUS:        core_register = CORE_STATUS;
      ADDRESS_CORRECTED:     core_register = CORE_CORRECTED;
      ADDRESS_UNCORRECTABLE: core_register = CORE_UNCORRECTABLE;
      default:               select_core = 1'b0;
    endcase
  end

  // Response
  logic mode;
  logic core_access;
  logic core_request;
  logic core_acknowledge;
  logic core_acknowledge_synced;
  logic [15:0] snapshot;
  logic respond;
  logic respond_error;
  logic [31:0] respond_data;
  logic start_request;

  assign core_access = (setup && select_core) || core_waiting;

  // A core access is refused at once while the core is in reset, and a
  // waiting one is aborted when the core reset arrives. A new request waits
  // until the previous acknowledge has dropped, also after an abort.
  always_comb begin
    respond = 1'b0;
    respond_error = 1'b0;
    respond_data = 32'h0;
    start_request = 1'b0;
    if (core_access) begin
      if (core_reset_apb) begin
        respond = 1'b1;
        respond_error = 1'b1;
      end else if (core_request && core_acknowledge_synced) begin
        respond = 1'b1;
        respond_data = {16'h0, snapshot};
      end else if (!core_request && !core_acknowledge_synced) begin
        start_request = 1'b1;
      end
    end else if (setup) begin
      respond = 1'b1;
      if (select_id) begin
        respond_data = ID_VALUE;
      end else if (select_mode) begin
        respond_data = {31'h0, mode};
      end else begin
        respond_error = 1'b1;
      end
    end
  end

  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      apb_prdata <= 32'h0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= respond;
      apb_pslverr <= respond && respond_error;
      if (respond) begin
        apb_prdata <= respond_data;
      end
    end
  end

  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      answered <= 1'b0;
    end else if (respond) begin
      answered <= 1'b1;
    end else if (!bus_select || !bus_enable) begin
      answered <= 1'b0;
    end
  end

  // Core access request, pclk side
  logic [1:0] request_register;
  logic request_write;
  logic [5:0] request_data;

  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      core_waiting <= 1'b0;
      core_request <= 1'b0;
    end else begin
      core_waiting <= core_access && !respond;
      if (start_request) begin
        core_request <= 1'b1;
      end else if (respond) begin
        core_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (start_request) begin
      request_register <= core_register;
      request_write <= bus_write;
      request_data <= bus_write_data;
    end
  end

  sync_bit acknowledge_sync (
    .clk     (pclk),
    .data_in (core_acknowledge),
    .data_out(core_acknowledge_synced)
  );

  // Core access, clk side
  // After a core reset a request is served only once the request line has
  // been seen low, so an access aborted on the pclk side is never carried out.
  logic core_request_synced;
  logic core_armed;
  logic execute;

  sync_bit request_sync (
    .clk     (clk),
    .data_in (core_request),
    .data_out(core_request_synced)
  );

  assign execute = core_request_synced && core_armed && !core_acknowledge;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_armed <= 1'b0;
      core_acknowledge <= 1'b0;
    end else if (!core_request_synced) begin
      core_armed <= 1'b1;
      core_acknowledge <= 1'b0;
    end else if (execute) begin
      core_acknowledge <= 1'b1;
    end
  end

  // Status and error counts
  logic [5:0] status;
  logic [5:0] status_next;
  logic [5:0] status_clear;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic clear_corrected;
  logic clear_uncorrectable;

  always_comb begin
    status_clear = 6'h00;
    clear_corrected = 1'b0;
    clear_uncorrectable = 1'b0;
    if (execute && request_write) begin
      case (request_register)
        CORE_STATUS:        status_clear = request_data;
        CORE_CORRECTED:     clear_corrected = 1'b1;
        CORE_UNCORRECTABLE: clear_uncorrectable = 1'b1;
        default:            status_clear = 6'h00;
      endcase
    end
  end

  // An event in the cycle of a clear is kept. ECC_CORRECTED (bit 5) stays out of
  // the error flag.
  assign status_next = (status & ~status_clear)
                       | {ecc_corrected, ecc_uncorrectable, cond_underflow, cond_overflow, tx_overflow, rx_underflow};

  function automatic logic [15:0] count_event(input logic [15:0] count, input logic clear,
                                              input logic event_pulse);
    if (clear) begin
      return {15'h0, event_pulse};
    end else if (event_pulse && count != 16'hFFFF) begin
      return count + 16'h1;
    end else begin
      return count;
    end
  endfunction

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status <= 6'h00;
      error_flag <= 1'b0;
      corrected_count <= 16'h0;
      uncorrectable_count <= 16'h0;
    end else begin
      status <= status_next;
      error_flag <= |status_next[4:0];
      corrected_count <= count_event(corrected_count, clear_corrected, ecc_corrected);
      uncorrectable_count <= count_event(uncorrectable_count, clear_uncorrectable, ecc_uncorrectable);
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      case (request_register)
        CORE_CORRECTED:     snapshot <= corrected_count;
        CORE_UNCORRECTABLE: snapshot <= uncorrectable_count;
        default:            snapshot <= {7'h00, ready, 2'h0, status};
      endcase
    end
  end

  // MODE, pclk side
  // A write during a transfer is held as pending and sent once the
  // handshake is back to idle, so the core ends with the last value.
  logic mode_write;
  logic mode_pending;
  logic mode_request;
  logic mode_acknowledge;
  logic mode_acknowledge_synced;
  logic mode_send;
  logic mode_data;

  assign mode_write = setup && select_mode && bus_write;
  assign mode_send = mode_pending && !mode_request && !mode_acknowledge_synced;

  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      mode <= 1'b1;
      mode_pending <= 1'b0;
      mode_request <= 1'b0;
    end else begin
      if (mode_send) begin
        mode_request <= 1'b1;
        mode_pending <= 1'b0;
      end else if (mode_request && mode_acknowledge_synced) begin
        mode_request <= 1'b0;
      end
      if (mode_write) begin
        mode <= bus_write_data[0];
        mode_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (mode_send) begin
      mode_data <= mode;
    end
  end

  sync_bit mode_acknowledge_sync (
    .clk     (pclk),
    .data_in (mode_acknowledge),
    .data_out(mode_acknowledge_synced)
  );

  // MODE, clk side
  // Cleared only by the APB reset, so a core reset keeps the mode
  logic mode_request_synced;

  sync_bit mode_request_sync (
    .clk     (clk),
    .data_in (mode_request),
    .data_out(mode_request_synced)
  );

  always_ff @(posedge clk) begin
    if (apb_reset_core) begin
      mode_acknowledge <= 1'b0;
      ecc_correct <= 1'b1;
    end else if (mode_request_synced && !mode_acknowledge) begin
      mode_acknowledge <= 1'b1;
      ecc_correct <= mode_data;
    end else if (!mode_request_synced) begin
      mode_acknowledge <= 1'b0;
    end
  end

endmodule

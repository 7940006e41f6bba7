// Operand stage of both lanes: forwarding, swap, sign of c and load or receive data.
// Each of the four reads of each lane takes the newest enabled writer among the
// result register and the two write-back registers, else the capture register.
// The addresses are compared in cycle 2 against the words that will hold those
// registers in cycle 3 and the chosen source is registered as a 2-bit code, so
// cycle 3 has only the source, swap, sign and load muxes before the operand
// registers. The condition test is evaluated on every candidate of read a and
// the result is selected like the operand, so the stacks get a single bit.
module operand_stage (
  input  logic             clk,
  input  logic [7:0]       read_address_a,
  input  logic [7:0]       read_address_b,
  input  logic [7:0]       read_address_c,
  input  logic [7:0]       read_address_s,
  input  logic [7:0]       e11_address,
  input  logic [1:0]       e11_enable,
  input  logic [7:0]       result_address,
  input  logic [1:0]       result_enable,
  input  logic [7:0]       writeback_address,
  input  logic [1:0]       writeback_enable,
  input  logic [1:0][31:0] read_data_a,
  input  logic [1:0][31:0] read_data_b,
  input  logic [1:0][31:0] read_data_c,
  input  logic [1:0][31:0] read_data_s,
  input  logic [1:0][31:0] result,
  input  logic [1:0]       swap_a,
  input  logic [1:0]       swap_b,
  input  logic [1:0]       swap_c,
  input  logic [1:0]       neg_p,
  input  logic [1:0]       neg_c,
  input  logic [2:0]       cond_test,
  input  logic             load_select,
  input  logic             receive_select,
  input  logic [63:0]      load_data,
  input  logic [63:0]      receive_data,
  output logic [1:0]       condition_true,
  output logic [1:0][31:0] operand_a,
  output logic [1:0][31:0] operand_b,
  output logic [1:0][31:0] operand_c,
  output logic [1:0][31:0] operand_s,
  output logic [1:0]       operand_neg_p
);

  localparam int READ_A = 0;
  localparam int READ_B = 1;
  localparam int READ_C = 2;
  localparam int READ_S = 3;

  // Read addresses, cycle 2
  logic [7:0] address [4];

  always_ff @(posedge clk) begin
    address[READ_A] <= read_address_a;
    address[READ_B] <= read_address_b;
    address[READ_C] <= read_address_c;
    address[READ_S] <= read_address_s;
  end

  // Write-back registers
  logic [1:0][31:0] writeback_first;
  logic [1:0][31:0] writeback_second;

  always_ff @(posedge clk) begin
    writeback_first <= result;
    writeback_second <= writeback_first;
  end

  // Condition test of one word, on sign and zero exponent
  function automatic logic condition_holds(input logic [2:0] test, input logic [31:0] word);
    logic sign;
    logic zero;

    sign = word[31];
    zero = word[30:23] == 8'h00;
    case (test)
      3'd0: return 1'b1;
      3'd1: return sign & !zero;
      3'd2: return zero;
      3'd3: return sign | zero;
      3'd4: return !sign & !zero;
      3'd5: return !zero;
      3'd6: return !sign | zero;
      default: return 1'b0;
    endcase
  endfunction

  // Forwarding, per read and lane
  logic [31:0] captured [4][2];
  logic [31:0] forwarded [4][2];
  logic forwarded_true [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_capture
    assign captured[READ_A][lane] = read_data_a[lane];
    assign captured[READ_B][lane] = read_data_b[lane];
    assign captured[READ_C][lane] = read_data_c[lane];
    assign captured[READ_S][lane] = read_data_s[lane];
  end

  for (genvar read = 0; read < 4; read++) begin : g_read
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic hit_result;
      logic hit_first;
      logic hit_second;
      logic [1:0] source;
      logic [31:0] value;

      assign hit_result = address[read] == e11_address && e11_enable[lane];
      assign hit_first = address[read] == result_address && result_enable[lane];
      assign hit_second = address[read] == writeback_address && writeback_enable[lane];

      // 0 result register, 1 write-back 1, 2 write-back 2, 3 capture register
      always_ff @(posedge clk) begin
        if (hit_result) begin
          source <= 2'd0;
        end else if (hit_first) begin
          source <= 2'd1;
        end else if (hit_second) begin
          source <= 2'd2;
        end else begin
          source <= 2'd3;
        end
      end

      always_comb begin
        case (source)
          2'd0: value = result[lane];
          2'd1: value = writeback_first[lane];
          2'd2: value = writeback_second[lane];
          default: value = captured[read][lane];
        endcase
      end

      assign forwarded[read][lane] = value;

      // Condition test of each candidate, chosen by the same code
      if (read == READ_A) begin : g_condition
        logic [3:0] candidate_true;

        assign candidate_true[0] = condition_holds(cond_test, result[lane]);
        assign candidate_true[1] = condition_holds(cond_test, writeback_first[lane]);
        assign candidate_true[2] = condition_holds(cond_test, writeback_second[lane]);
        assign candidate_true[3] = condition_holds(cond_test, captured[read][lane]);
        assign forwarded_true[lane] = candidate_true[source];
      end
    end
  end

  // Swap, sign, load data and operand registers, per lane
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [31:0] swapped_a;
    logic [31:0] swapped_b;
    logic [31:0] swapped_c;
    logic [31:0] port_data;
    logic [31:0] value_a;
    logic [31:0] register_a;
    logic [31:0] register_b;
    logic [31:0] register_c;
    logic [31:0] register_s;
    logic register_neg_p;

    assign swapped_a = swap_a[lane] ? forwarded[READ_A][1 - lane] : forwarded[READ_A][lane];
    assign swapped_b = swap_b[lane] ? forwarded[READ_B][1 - lane] : forwarded[READ_B][lane];
    assign swapped_c = swap_c[lane] ? forwarded[READ_C][1 - lane] : forwarded[READ_C][lane];

    assign port_data = load_select ? load_data[32 * lane +: 32] : receive_data[32 * lane +: 32];
    assign value_a = (load_select || receive_select) ? port_data : swapped_a;

    always_ff @(posedge clk) begin
      register_a <= value_a;
      register_b <= swapped_b;
      register_c <= {swapped_c[31] ^ neg_c[lane], swapped_c[30:0]};
      register_s <= forwarded[READ_S][lane];
      register_neg_p <= neg_p[lane];
    end

    assign condition_true[lane] = swap_a[lane] ? forwarded_true[1 - lane] : forwarded_true[lane];
    assign operand_a[lane] = register_a;
    assign operand_b[lane] = register_b;
    assign operand_c[lane] = register_c;
    assign operand_s[lane] = register_s;
    assign operand_neg_p[lane] = register_neg_p;
  end

endmodule

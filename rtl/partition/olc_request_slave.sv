// Request bus slave and response chain stage
//
// A request captured at edge i is decoded in cycle i straight from the input registers, so SRAM
// accesses reach the macros in that cycle and register writes take effect at edge i+1. The answer
// enters rsp_out at edge i+3, from the SRAM wrapper's output or from register read data held for
// two stages. Without an answer of its own the stage passes rsp_in on, one register per hop.
module olc_request_slave
  import olc_pkg::*;
#(
  parameter int CHANNELS = 12
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] part_id,
  input  logic request_valid,
  input  logic request_write,
  input  logic [1:0] request_part,
  input  logic [10:0] request_addr,
  input  logic [31:0] request_wdata,
  output logic coef_read,
  output logic coef_write,
  output logic [7:0] coef_addr,
  output logic [63:0] coef_din,
  output logic [63:0] coef_mask,
  input  logic [63:0] coef_dout,
  output logic [1:0] dump_read,
  output logic [7:0] dump_addr,
  input  logic [31:0] dump_dout0,
  input  logic [31:0] dump_dout1,
  output logic [CHANNELS-1:0] reg_write,
  output logic [3:0] reg_index,
  output logic [31:0] reg_wdata,
  input  logic [CHANNELS-1:0][31:0] reg_rdata,
  input  logic [15:0] epoch,
  output logic bist_start,
  input  logic bist_busy,
  input  logic bist_done,
  input  logic [2:0] bist_fail,
  input  logic sram_busy,
  input  logic rsp_in_valid,
  input  logic [31:0] rsp_in_data,
  output logic rsp_out_valid,
  output logic [31:0] rsp_out_data
);

  // Answer sources
  localparam logic [1:0] FROM_COEF = 2'd0;
  localparam logic [1:0] FROM_DUMP = 2'd1;
  localparam logic [1:0] FROM_REGISTER = 2'd2;

  logic selected;
  logic read;
  logic write;
  logic coef_space;
  logic dump_space;
  logic channel_space;
  logic [1:0] source;
  logic half;
  logic [31:0] register_data;

  logic answer_valid1;
  logic [1:0] source1;
  logic half1;
  logic [31:0] register_data1;
  logic answer_valid2;
  logic [1:0] source2;
  logic half2;
  logic [31:0] register_data2;
  logic [31:0] answer;

  // Decode
  assign selected = request_valid && (request_part == part_id);
  assign read = selected && !request_write;
  assign write = selected && request_write;
  assign coef_space = (request_addr[10:9] == 2'b00);
  assign dump_space = (request_addr[10:9] == 2'b01);
  assign channel_space = (request_addr[10:8] == 3'b100);

  // Coefficient SRAM, a 32-bit half per access
  assign coef_read = read && coef_space;
  assign coef_write = write && coef_space;
  assign coef_addr = request_addr[8:1];
  assign coef_din = {request_wdata, request_wdata};
  assign coef_mask = request_addr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // Dump SRAMs, read only
  assign dump_read[0] = read && dump_space && !request_addr[8];
  assign dump_read[1] = read && dump_space && request_addr[8];
  assign dump_addr = request_addr[7:0];

  // Channel registers
  for (genvar c = 0; c < CHANNELS; c++) begin : gen_write
    assign reg_write[c] = write && channel_space && (request_addr[7:4] == 4'(c));
  end

  assign reg_index = request_addr[3:0];
  assign reg_wdata = request_wdata;

  // Partition registers
  assign bist_start = write && (request_addr == PART_BIST) && request_wdata[0];

  always_comb begin
    register_data = '0;
    if (channel_space) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (request_addr[7:4] == 4'(c)) begin
          register_data = reg_rdata[c];
        end
      end
    end else if (request_addr == PART_INFO) begin
      register_data = {16'd0, 8'(CHANNELS), 6'd0, part_id};
    end else if (request_addr == PART_EPOCH) begin
      register_data = {16'd0, epoch};
    end else if (request_addr == PART_BIST) begin
      register_data = {27'd0, bist_fail, bist_done, bist_busy};
    end
  end

  // Answer source
  always_comb begin
    if (coef_space) begin
      source = FROM_COEF;
      half = request_addr[0];
    end else if (dump_space) begin
      source = FROM_DUMP;
      half = request_addr[8];
    end else begin
      source = FROM_REGISTER;
      half = 1'b0;
    end
  end

  // Answer pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid1 <= 1'b0;
      answer_valid2 <= 1'b0;
    end else begin
      answer_valid1 <= read;
      answer_valid2 <= answer_valid1;
    end
  end

  always_ff @(posedge clk) begin
    source1 <= source;
    half1 <= half;
    register_data1 <= register_data;
    source2 <= source1;
    half2 <= half1;
    register_data2 <= register_data1;
  end

  always_comb begin
    case (source2)
      FROM_COEF: answer = half2 ? coef_dout[63:32] : coef_dout[31:0];
      FROM_DUMP: answer = half2 ? dump_dout1 : dump_dout0;
      default: answer = register_data2;
    endcase
  end

  // Response chain stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_out_valid <= 1'b0;
    end else begin
      rsp_out_valid <= answer_valid2 || rsp_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_out_data <= answer_valid2 ? answer : rsp_in_data;
  end

  // Two answers in one chain register would be lost
  chain_answers_apart: assert property (@(posedge clk) disable iff (!rst_n) !(answer_valid2 && rsp_in_valid));

  // The bus master keeps every request away from fetch and drain
  requests_apart_from_sram_use: assert property (@(posedge clk) disable iff (!rst_n) !(request_valid && sram_busy));

endmodule

// Partition input registers: sample stage S3 and the request bus
module olc_partition_input (
  input  logic clk,
  input  logic rst_n,
  input  logic [11:0] smp_data,
  input  logic smp_epoch,
  input  logic smp_restart,
  input  logic req_valid,
  input  logic req_write,
  input  logic [1:0] req_part,
  input  logic [10:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic [11:0] s3_data,
  output logic s3_epoch,
  output logic s3_restart,
  output logic request_valid,
  output logic request_write,
  output logic [1:0] request_part,
  output logic [10:0] request_addr,
  output logic [31:0] request_wdata
);

  // Strobe and request valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_epoch <= 1'b0;
      s3_restart <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      s3_epoch <= smp_epoch;
      s3_restart <= smp_restart;
      request_valid <= req_valid;
    end
  end

  // Samples and request fields
  always_ff @(posedge clk) begin
    s3_data <= smp_data;
    request_write <= req_write;
    request_part <= req_part;
    request_addr <= req_addr;
    request_wdata <= req_wdata;
  end

endmodule

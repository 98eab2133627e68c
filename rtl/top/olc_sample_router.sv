// Sample pipeline stages S1 (at the south pins) and S2 (fan-out to the partitions)
module olc_sample_router (
  input  logic clk,
  input  logic rst_n,
  input  logic [11:0] smp_data,
  input  logic strobe,
  input  logic restart,
  output logic [11:0] part_data,
  output logic part_epoch,
  output logic part_restart
);

  logic [11:0] s1_data;

  // S1
  always_ff @(posedge clk) begin
    s1_data <= smp_data;
  end

  // S2, which drives the long wires to all four partitions
  always_ff @(posedge clk) begin
    part_data <= s1_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_epoch <= 1'b0;
      part_restart <= 1'b0;
    end else begin
      part_epoch <= strobe;
      part_restart <= restart;
    end
  end

endmodule

// Carrier NCO: phase accumulator and mixing sector of the sample at S3
module olc_carrier_nco (
  input  logic clk,
  input  logic start,
  input  logic [31:0] initial_phase,
  input  logic [31:0] initial_frequency,
  input  logic rate_load,
  input  logic [31:0] rate_frequency,
  output logic [2:0] sector
);

  logic [31:0] phase;
  logic [31:0] frequency;
  logic [31:0] phase_now;
  logic [31:0] frequency_now;

  // A start is only seen with its boundary sample, so the initial values bypass the registers
  always_comb begin
    phase_now = start ? initial_phase : phase;
    frequency_now = start ? initial_frequency : frequency;
  end

  assign sector = phase_now[31:29];

  // Phase and rate
  always_ff @(posedge clk) begin
    phase <= phase_now + frequency_now;
    frequency <= rate_load ? rate_frequency : frequency_now;
  end

endmodule

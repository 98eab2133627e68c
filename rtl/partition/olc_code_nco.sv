// Code NCO: phase fraction, code generator and chip history of the sample at S3
module olc_code_nco (
  input  logic clk,
  input  logic start,
  input  logic [23:0] initial_phase,
  input  logic [23:0] initial_rate,
  input  logic [8:0] initial_state,
  input  logic [8:0] initial_taps,
  input  logic [8:0] active_taps,
  input  logic rate_load,
  input  logic [23:0] rate_code,
  output logic [10:0] phase_high,
  output logic [14:0] history
);

  // Generator state in bits 8:0 and older chips above it, so that bit 8+j is the
  // chip j steps back. With a spacing of at most 4095 lag 7 reaches 14 chips back,
  // so we keep no older chip.
  logic [23:0] phase;
  logic [23:0] rate;
  logic [22:0] chips;
  logic [23:0] phase_now;
  logic [23:0] rate_now;
  logic [22:0] chips_now;
  logic [8:0] taps_now;
  logic [23:0] phase_next;
  logic step;
  logic feedback;

  // Initial values bypass the registers at a start
  always_comb begin
    phase_now = start ? initial_phase : phase;
    rate_now = start ? initial_rate : rate;
    chips_now = start ? {{14{initial_state[8]}}, initial_state} : chips;
    taps_now = start ? initial_taps : active_taps;
  end

  assign history = chips_now[22:8];
  assign phase_high = phase_now[23:13];

  // Phase step, carry into the generator
  always_comb begin
    {step, phase_next} = {1'b0, phase_now} + {1'b0, rate_now};
    feedback = ^(chips_now[8:0] & taps_now);
  end

  always_ff @(posedge clk) begin
    phase <= phase_next;
    rate <= rate_load ? rate_code : rate_now;
    chips <= step ? {chips_now[21:0], feedback} : chips_now;
  end

endmodule

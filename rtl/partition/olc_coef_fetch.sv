// Coefficient fetch after each strobe
//
// The partition's epoch number steps at every strobe in S3 (cycle t) and returns to 0 at a
// restart. From cycle t+1 the fetch reads entry {c, e[3:0]} of the coefficient SRAM for one
// channel c per cycle, so that the entry is at the SRAM wrapper's output in cycle t+3+c. There
// its tag is compared with e[7:0] and channel c gets coef_valid with coef_hit and the rates.
module olc_coef_fetch #(
  parameter int CHANNELS = 12
) (
  input  logic clk,
  input  logic rst_n,
  input  logic s3_epoch,
  input  logic s3_restart,
  output logic [15:0] epoch,
  output logic busy,
  output logic sram_read,
  output logic [7:0] sram_addr,
  input  logic [63:0] sram_dout,
  output logic [CHANNELS-1:0] coef_valid,
  output logic coef_hit,
  output logic [31:0] coef_carr_freq,
  output logic [23:0] coef_code_rate
);

  // Step s reads the entry of channel s and delivers that of channel s-2
  localparam logic [3:0] LAST_STEP = 4'(CHANNELS + 1);

  logic [3:0] step;

  // Epoch number
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= '0;
    end else if (s3_epoch) begin
      epoch <= s3_restart ? '0 : epoch + 16'd1;
    end
  end

  // Step counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (s3_epoch) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      step <= step + 4'd1;
      if (step == LAST_STEP) begin
        busy <= 1'b0;
      end
    end
  end

  // SRAM read
  assign sram_read = busy && (step < 4'(CHANNELS));
  assign sram_addr = {step, epoch[3:0]};

  // Delivery to the channels
  for (genvar c = 0; c < CHANNELS; c++) begin : gen_valid
    assign coef_valid[c] = busy && (step == 4'(c + 2));
  end

  assign coef_hit = (sram_dout[7:0] == epoch[7:0]);
  assign coef_carr_freq = sram_dout[63:32];
  assign coef_code_rate = sram_dout[31:8];

endmodule

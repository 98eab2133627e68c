// Drain of the channels' dumps into a dump SRAM
//
// A strobe in S3 (cycle t) that is not a restart reaches the channels' dump registers at
// edge t+3. From cycle t+4 the drain selects one dump word per cycle, channel by channel,
// registers it with the accumulators' offset of 2048 removed and writes it in the next cycle
// into dump SRAM E mod 2 at {channel, 2*lag+q}, where E is the epoch just closed. A channel is
// released in the cycle its last word is written. The last word is written at edge t+16N+5,
// within the 16N+16 cycles allowed.
module olc_drain #(
  parameter int CHANNELS = 12
) (
  input  logic clk,
  input  logic rst_n,
  input  logic s3_epoch,
  input  logic s3_restart,
  input  logic epoch_lsb,
  output logic busy,
  output logic [3:0] dump_select,
  input  logic [CHANNELS-1:0][31:0] dump_word,
  output logic [CHANNELS-1:0] dump_release,
  output logic [1:0] sram_write,
  output logic [7:0] sram_addr,
  output logic [31:0] sram_din
);

  localparam logic [7:0] LAST_POSITION = 8'(16 * CHANNELS - 1);
  localparam logic [21:0] OFFSET = 22'd2048;

  logic dump_strobe;
  logic [2:0] strobe_delay;
  logic bank;
  logic reading;
  logic writing;
  logic [7:0] position;
  logic [31:0] selected;

  assign dump_strobe = s3_epoch && !s3_restart;

  // Strobe to the dump registers, and the closed epoch's buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_delay <= '0;
      bank <= 1'b0;
    end else begin
      strobe_delay <= {strobe_delay[1:0], dump_strobe};
      if (dump_strobe) begin
        bank <= epoch_lsb;
      end
    end
  end

  // Word position {channel, 2*lag+q}
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      writing <= 1'b0;
      position <= '0;
    end else begin
      writing <= reading;
      if (strobe_delay[2]) begin
        reading <= 1'b1;
        position <= '0;
      end else if (reading) begin
        position <= position + 8'd1;
        if (position == LAST_POSITION) begin
          reading <= 1'b0;
        end
      end
    end
  end

  assign dump_select = position[3:0];

  // Channel select
  always_comb begin
    selected = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (position[7:4] == 4'(c)) begin
        selected = dump_word[c];
      end
    end
  end

  // SRAM write stage
  always_ff @(posedge clk) begin
    sram_addr <= position;
    sram_din <= {selected[31:22], selected[21:0] - OFFSET};
  end

  assign sram_write = {writing && bank, writing && !bank};

  // Release after the channel's last word
  for (genvar c = 0; c < CHANNELS; c++) begin : gen_release
    assign dump_release[c] = writing && (sram_addr == 8'(16 * c + 15));
  end

  assign busy = (|strobe_delay) || reading || writing;

endmodule

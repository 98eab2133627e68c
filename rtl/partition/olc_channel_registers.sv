// Channel registers, reconfiguration flag and missed-epoch counter
module olc_channel_registers
  import olc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic reg_write,
  input  logic [3:0] reg_index,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic boundary,
  input  logic miss,
  input  logic active_enable,
  output logic reconfigure,
  output logic cfg_enable,
  output logic [2:0] cfg_stream,
  output logic [3:0] cfg_slot,
  output logic [2:0] cfg_prompt,
  output logic [11:0] cfg_spacing,
  output logic [8:0] code_state,
  output logic [8:0] code_taps,
  output logic [23:0] code_phase,
  output logic [31:0] carrier_phase,
  output logic [31:0] carrier_frequency,
  output logic [23:0] code_rate
);

  // The six writable registers clock only when written, which saves an enable
  // multiplexer on each of their 153 bits.
  logic [5:0] write_select;
  logic [5:0] write_clock;

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      write_select[index] = reg_write && (reg_index == 4'(index));
    end
  end

  // Open in reset: two-state simulation misses the reset if rst_n starts low and the gate stays shut
  for (genvar index = 0; index < 6; index++) begin : g_write_gate
    olc_clock_gate u_gate (
      .clk(clk),
      .enable(write_select[index] || !rst_n),
      .test_enable(test_enable),
      .gclk(write_clock[index])
    );
  end

  // CFG
  always_ff @(posedge write_clock[0] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= CH_CFG_RESET[0];
      cfg_stream <= CH_CFG_RESET[3:1];
      cfg_slot <= CH_CFG_RESET[7:4];
      cfg_prompt <= CH_CFG_RESET[10:8];
      cfg_spacing <= CH_CFG_RESET[22:11];
    end else begin
      cfg_enable <= reg_wdata[0];
      cfg_stream <= reg_wdata[3:1];
      cfg_slot <= reg_wdata[7:4];
      cfg_prompt <= reg_wdata[10:8];
      cfg_spacing <= reg_wdata[22:11];
    end
  end

  // CODE
  always_ff @(posedge write_clock[1] or negedge rst_n) begin
    if (!rst_n) begin
      code_state <= CH_CODE_RESET[8:0];
      code_taps <= CH_CODE_RESET[24:16];
    end else begin
      code_state <= reg_wdata[8:0];
      code_taps <= reg_wdata[24:16];
    end
  end

  // Initial phases and rates
  always_ff @(posedge write_clock[2] or negedge rst_n) begin
    if (!rst_n) begin
      code_phase <= '0;
    end else begin
      code_phase <= reg_wdata[23:0];
    end
  end

  always_ff @(posedge write_clock[3] or negedge rst_n) begin
    if (!rst_n) begin
      carrier_phase <= '0;
    end else begin
      carrier_phase <= reg_wdata;
    end
  end

  always_ff @(posedge write_clock[4] or negedge rst_n) begin
    if (!rst_n) begin
      carrier_frequency <= '0;
    end else begin
      carrier_frequency <= reg_wdata;
    end
  end

  always_ff @(posedge write_clock[5] or negedge rst_n) begin
    if (!rst_n) begin
      code_rate <= '0;
    end else begin
      code_rate <= reg_wdata[23:0];
    end
  end

  // Reconfiguration flag; a write in the boundary cycle is kept for the next boundary
  logic [15:0] missed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reconfigure <= 1'b0;
    end else if (|write_select) begin
      reconfigure <= 1'b1;
    end else if (boundary) begin
      reconfigure <= 1'b0;
    end
  end

  // MISSED saturates; a write clears it and wins over a count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missed <= '0;
    end else if (reg_write && reg_index == CH_MISSED) begin
      missed <= '0;
    end else if (miss && !(&missed)) begin
      missed <= missed + 16'd1;
    end
  end

  // Read
  always_comb begin
    case (reg_index)
      CH_CFG: reg_rdata = {9'd0, cfg_spacing, cfg_prompt, cfg_slot, cfg_stream, cfg_enable};
      CH_CODE: reg_rdata = {7'd0, code_taps, 7'd0, code_state};
      CH_CODE_PHASE: reg_rdata = {8'd0, code_phase};
      CH_CARR_PHASE: reg_rdata = carrier_phase;
      CH_CARR_FREQ: reg_rdata = carrier_frequency;
      CH_CODE_RATE: reg_rdata = {8'd0, code_rate};
      CH_MISSED: reg_rdata = {16'd0, missed};
      CH_STATUS: reg_rdata = {30'd0, reconfigure, active_enable};
      default: reg_rdata = '0;
    endcase
  end

endmodule

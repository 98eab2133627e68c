// Chips of the eight lags from the history and the code phase
module olc_lag_chips (
  input  logic [14:0] history,
  input  logic [10:0] phase_high,
  input  logic [11:0] spacing,
  output logic [7:0] chips
);

  logic [14:0] offset [8];
  logic [14:0] window [8];
  logic borrow [8];

  // Lag k sits k*spacing behind: whole chips select the window, the fraction decides the borrow
  always_comb begin
    for (int lag = 0; lag < 8; lag++) begin
      offset[lag] = 15'(lag) * {3'b000, spacing};
      window[lag] = history >> offset[lag][14:11];
      borrow[lag] = phase_high < offset[lag][10:0];
      chips[lag] = borrow[lag] ? window[lag][1] : window[lag][0];
    end
  end

endmodule

// Pipelined CORDIC rotation of an I/Q pair by -theta, one pair every two cycles at most.
// A fold stage brings the angle into the first or fourth quadrant, then seven stages each take
// two iterations on one adder set, one when the pair enters and one in place the cycle after.
// The gain is removed by one constant multiplier shared by x and y, so the pair leaves as two
// words on consecutive cycles, I first. A pair that is not rotated takes the same path unchanged.
module olc_cordic_rotate #(
  parameter int TAG_WIDTH = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic in_rotate,
  input  logic [15:0] in_theta,
  input  logic signed [23:0] in_real,
  input  logic signed [23:0] in_imag,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic out_valid,
  output logic out_imag,
  output logic out_rotated,
  output logic signed [23:0] out_value,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic busy
);

  import olc_pkg::*;

  localparam int STAGES = CORDIC_ITERATIONS / 2;
  localparam int WIDTH = 27;

  // Index 0 is the fold register, 1 to STAGES the iteration stages
  logic [STAGES:0] stage_valid;
  logic [STAGES:1] stage_phase;
  logic [STAGES:0] stage_finished;
  logic [STAGES:0] stage_rotate;
  logic signed [WIDTH-1:0] stage_x [STAGES+1];
  logic signed [WIDTH-1:0] stage_y [STAGES+1];
  logic [15:0] stage_z [STAGES+1];
  logic [TAG_WIDTH-1:0] stage_tag [STAGES+1];

  // Quadrant fold
  logic [15:0] turn;
  logic flip;
  logic signed [WIDTH-1:0] real_wide;
  logic signed [WIDTH-1:0] imag_wide;

  assign turn = 16'd0 - in_theta;
  assign flip = in_rotate && (turn[15] ^ turn[14]);
  assign real_wide = WIDTH'(in_real);
  assign imag_wide = WIDTH'(in_imag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= in_valid;
    end
  end

  // Datapath registers load every cycle; the valid bits tell which hold a pair
  always_ff @(posedge clk) begin
    stage_rotate[0] <= in_rotate;
    stage_tag[0] <= in_tag;
    if (flip) begin
      stage_x[0] <= -real_wide;
      stage_y[0] <= -imag_wide;
      stage_z[0] <= {~turn[15], turn[14:0]};
    end else begin
      stage_x[0] <= real_wide;
      stage_y[0] <= imag_wide;
      stage_z[0] <= turn;
    end
  end

  assign stage_finished[0] = stage_valid[0];

  // Iteration stages
  for (genvar k = 1; k <= STAGES; k++) begin : g_stage
    localparam int FIRST = 2 * (k - 1);

    logic enter;
    logic signed [WIDTH-1:0] source_x;
    logic signed [WIDTH-1:0] source_y;
    logic [15:0] source_z;
    logic source_rotate;
    logic signed [WIDTH-1:0] shifted_x;
    logic signed [WIDTH-1:0] shifted_y;
    logic signed [WIDTH-1:0] step_x;
    logic signed [WIDTH-1:0] step_y;
    logic [15:0] angle;
    logic signed [WIDTH-1:0] next_x;
    logic signed [WIDTH-1:0] next_y;
    logic [15:0] next_z;

    assign enter = stage_finished[k-1];
    assign stage_finished[k] = stage_valid[k] && stage_phase[k];

    // Entry takes iteration FIRST from the previous stage, the next cycle FIRST+1 in place
    assign source_x = enter ? stage_x[k-1] : stage_x[k];
    assign source_y = enter ? stage_y[k-1] : stage_y[k];
    assign source_z = enter ? stage_z[k-1] : stage_z[k];
    assign source_rotate = enter ? stage_rotate[k-1] : stage_rotate[k];
    assign shifted_x = enter ? (source_x >>> FIRST) : (source_x >>> (FIRST + 1));
    assign shifted_y = enter ? (source_y >>> FIRST) : (source_y >>> (FIRST + 1));
    assign angle = enter ? CORDIC_ATAN[FIRST] : CORDIC_ATAN[FIRST+1];

    // A pair that is not rotated adds zero
    assign step_x = source_rotate ? shifted_x : '0;
    assign step_y = source_rotate ? shifted_y : '0;

    always_comb begin
      if (!source_z[15]) begin
        next_x = source_x - step_y;
        next_y = source_y + step_x;
        next_z = source_z - angle;
      end else begin
        next_x = source_x + step_y;
        next_y = source_y - step_x;
        next_z = source_z + angle;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[k] <= 1'b0;
        stage_phase[k] <= 1'b0;
      end else if (enter) begin
        stage_valid[k] <= 1'b1;
        stage_phase[k] <= 1'b0;
      end else if (stage_valid[k]) begin
        stage_valid[k] <= !stage_phase[k];
        stage_phase[k] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      stage_x[k] <= next_x;
      stage_y[k] <= next_y;
      stage_z[k] <= next_z;
      if (enter) begin
        stage_rotate[k] <= stage_rotate[k-1];
        stage_tag[k] <= stage_tag[k-1];
      end
    end

    // Pairs come at least two cycles apart, so a stage is never entered mid-pair
    a_stage_free: assert property (@(posedge clk) disable iff (!rst_n) !(enter && stage_valid[k] && !stage_phase[k]));
  end

  // Gain removal, x in the cycle the pair leaves the last stage, y in the next
  logic last_finished;
  logic hold_valid;
  logic hold_rotate;
  logic signed [WIDTH-1:0] hold_y;
  logic [TAG_WIDTH-1:0] hold_tag;
  logic gain_valid;
  logic gain_imag;
  logic signed [33:0] gain_high;
  logic signed [34:0] gain_low;
  logic signed [WIDTH-1:0] gain_source;
  logic gain_rotate;
  logic signed [WIDTH-1:0] scaled;

  assign last_finished = stage_finished[STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      gain_valid <= 1'b0;
      gain_imag <= 1'b0;
    end else begin
      hold_valid <= last_finished;
      gain_valid <= last_finished || hold_valid;
      gain_imag <= hold_valid;
    end
  end

  always_ff @(posedge clk) begin
    hold_y <= stage_y[STAGES];
    if (last_finished) begin
      hold_rotate <= stage_rotate[STAGES];
      hold_tag <= stage_tag[STAGES];
    end
  end

  // 19898 = 77 * 256 + 186; a pair that is not rotated is multiplied by 32768 instead
  assign gain_source = hold_valid ? hold_y : stage_x[STAGES];
  assign gain_rotate = hold_valid ? hold_rotate : stage_rotate[STAGES];

  always_ff @(posedge clk) begin
    if (gain_rotate) begin
      gain_high <= gain_source * 34'sd77;
      gain_low <= gain_source * 35'sd186;
    end else begin
      gain_high <= 34'(gain_source) <<< 7;
      gain_low <= '0;
    end
  end

  assign scaled = WIDTH'(((42'(gain_high) <<< 8) + 42'(gain_low)) >>> 15);

  // Output register with saturation to 24 bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_imag <= 1'b0;
    end else begin
      out_valid <= gain_valid;
      out_imag <= gain_imag;
    end
  end

  always_ff @(posedge clk) begin
    out_rotated <= hold_rotate;
    out_tag <= hold_tag;
    if (scaled > 27'sd8388607) begin
      out_value <= 24'sd8388607;
    end else if (scaled < -27'sd8388608) begin
      out_value <= -24'sd8388608;
    end else begin
      out_value <= scaled[23:0];
    end
  end

  assign busy = (|stage_valid) || hold_valid || gain_valid || out_valid;

  // Words come one per cycle at most, so a pair needs two
  a_pairs_apart: assert property (@(posedge clk) disable iff (!rst_n) in_valid |=> !in_valid);

endmodule

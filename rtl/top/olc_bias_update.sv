// Update sweep of the bias estimates after an epoch's data pass.
// The front scans the 56 estimates in order and, for each one whose occultation and navigation
// prompts were both captured, reads the two prompts and the filter state, forms the cross
// product on one pipelined multiplier, normalizes it, filters it and writes the new state. The
// back then runs the vectoring CORDIC on that state and writes the angle and history words,
// while the front already works on the next estimate. The front has the first claim on bias
// SRAM 0; the back's angle write waits for a cycle the front leaves free.
module olc_bias_update (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [olc_pkg::SLOTS-1:0][5:0] captured,
  input  logic [olc_pkg::ESTIMATES-1:0] valid,
  input  logic [2:0] gain,
  input  logic [14:0] epoch,
  output logic busy,
  output logic done,
  output logic set_valid,
  output logic [5:0] set_index,
  output logic state_enable,
  output logic state_write,
  output logic [7:0] state_address,
  output logic [31:0] state_wdata,
  input  logic [31:0] state_rdata,
  output logic history_write,
  output logic [7:0] history_address,
  output logic [31:0] history_wdata
);

  import olc_pkg::*;

  localparam logic [5:0] LAST_ESTIMATE = 6'(ESTIMATES - 1);
  localparam logic [7:0] PROMPT_BASE = 8'd128;
  localparam logic [7:0] ANGLE_BASE = 8'd64;

  // Front steps
  localparam logic [3:0] READ_OCCULTATION = 4'd0;
  localparam logic [3:0] READ_NAVIGATION = 4'd1;
  localparam logic [3:0] READ_STATE = 4'd2;
  localparam logic [3:0] TAKE_NAVIGATION = 4'd3;
  localparam logic [3:0] TAKE_STATE = 4'd4;
  localparam logic [3:0] MULTIPLY_IMAG_IMAG = 4'd5;
  localparam logic [3:0] MULTIPLY_IMAG_REAL = 4'd6;
  localparam logic [3:0] REAL_FIRST = 4'd7;
  localparam logic [3:0] REAL_SECOND = 4'd8;
  localparam logic [3:0] IMAG_FIRST = 4'd9;
  localparam logic [3:0] IMAG_SECOND = 4'd10;
  localparam logic [3:0] FIND_SHIFT = 4'd11;
  localparam logic [3:0] NORMALIZE = 4'd12;
  localparam logic [3:0] DIFFERENCE = 4'd13;
  localparam logic [3:0] FILTER = 4'd14;
  localparam logic [3:0] WRITE_STATE = 4'd15;

  typedef enum logic [2:0] {
    FRONT_IDLE,
    FRONT_SCAN,
    FRONT_RUN,
    FRONT_READY,
    FRONT_DRAIN
  } front_t;

  typedef enum logic [1:0] {
    BACK_IDLE,
    BACK_WAIT,
    BACK_WRITE
  } back_t;

  front_t front;
  back_t back;
  logic [5:0] estimate;
  logic [3:0] step;
  logic [5:0] back_estimate;
  logic handoff;
  logic front_port;
  logic back_write;

  // Prompt and state words of the estimate
  logic [3:0] slot;
  logic [7:0] slot_base;
  logic pending;
  logic signed [15:0] occultation_real;
  logic signed [15:0] occultation_imag;
  logic signed [15:0] navigation_real;
  logic signed [15:0] navigation_imag;
  logic signed [15:0] state_real;
  logic signed [15:0] state_imag;

  // Indexes reach 15 and 63, so the flags are padded with zeros to a power of two
  logic [15:0][5:0] captured_padded;
  logic [63:0] valid_padded;

  assign captured_padded = {12'd0, captured};
  assign valid_padded = {8'd0, valid};
  assign slot = estimate[5:2];
  assign slot_base = PROMPT_BASE + 8'({slot, 2'b00}) + 8'({slot, 1'b0});
  assign pending = captured_padded[slot][{1'b0, estimate[1:0]}] && captured_padded[slot][{2'b10, estimate[0]}];

  // Front sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front <= FRONT_IDLE;
      estimate <= '0;
      step <= '0;
    end else begin
      case (front)
        FRONT_IDLE: begin
          estimate <= '0;
          if (start) begin
            front <= FRONT_SCAN;
          end
        end
        FRONT_SCAN: begin
          step <= '0;
          if (pending) begin
            front <= FRONT_RUN;
          end else if (estimate == LAST_ESTIMATE) begin
            front <= FRONT_DRAIN;
          end else begin
            estimate <= estimate + 6'd1;
          end
        end
        FRONT_RUN: begin
          step <= step + 4'd1;
          if (step == WRITE_STATE) begin
            front <= FRONT_READY;
          end
        end
        FRONT_READY: begin
          if (back == BACK_IDLE) begin
            if (estimate == LAST_ESTIMATE) begin
              front <= FRONT_DRAIN;
            end else begin
              front <= FRONT_SCAN;
              estimate <= estimate + 6'd1;
            end
          end
        end
        default: begin
          if (back == BACK_IDLE) begin
            front <= FRONT_IDLE;
          end
        end
      endcase
    end
  end

  assign handoff = (front == FRONT_READY) && (back == BACK_IDLE);
  assign done = (front == FRONT_DRAIN) && (back == BACK_IDLE);
  assign busy = (front != FRONT_IDLE);

  // Bias SRAM 0 requests of the front
  assign front_port = (front == FRONT_RUN)
                      && ((step == READ_OCCULTATION) || (step == READ_NAVIGATION)
                          || (step == READ_STATE) || (step == WRITE_STATE));

  // Words read two cycles earlier
  always_ff @(posedge clk) begin
    if (front == FRONT_RUN) begin
      if (step == READ_STATE) begin
        occultation_real <= state_rdata[15:0];
        occultation_imag <= state_rdata[31:16];
      end
      if (step == TAKE_NAVIGATION) begin
        navigation_real <= state_rdata[15:0];
        navigation_imag <= state_rdata[31:16];
      end
    end
  end

  // Cross product on one multiplier, operands in steps 4 to 7, products three steps later
  logic signed [15:0] multiplicand;
  logic signed [15:0] multiplier;
  logic signed [31:0] product;
  logic signed [32:0] cross_real;
  logic signed [32:0] cross_imag;

  always_comb begin
    case (step)
      TAKE_STATE: begin
        multiplicand = occultation_real;
        multiplier = navigation_real;
      end
      MULTIPLY_IMAG_IMAG: begin
        multiplicand = occultation_imag;
        multiplier = navigation_imag;
      end
      MULTIPLY_IMAG_REAL: begin
        multiplicand = occultation_imag;
        multiplier = navigation_real;
      end
      default: begin
        multiplicand = occultation_real;
        multiplier = navigation_imag;
      end
    endcase
  end

  olc_bias_multiplier u_multiplier (
    .clk(clk),
    .multiplicand(multiplicand),
    .multiplier(multiplier),
    .product(product)
  );

  // Normalization to -16384..16383
  logic [18:0] fits;
  logic [4:0] shift;
  logic [4:0] shift_q;

  always_comb begin
    for (int k = 0; k < 19; k++) begin
      logic signed [32:0] real_top;
      logic signed [32:0] imag_top;
      real_top = cross_real >>> (14 + k);
      imag_top = cross_imag >>> (14 + k);
      fits[k] = ((real_top == 33'sd0) || (real_top == -33'sd1)) && ((imag_top == 33'sd0) || (imag_top == -33'sd1));
    end
    shift = 5'd18;
    for (int k = 17; k >= 0; k--) begin
      if (fits[k]) begin
        shift = 5'(k);
      end
    end
  end

  // Filter in 17 bits
  logic signed [16:0] difference_real;
  logic signed [16:0] difference_imag;
  logic signed [15:0] filtered_real;
  logic signed [15:0] filtered_imag;
  logic estimate_valid;

  assign estimate_valid = valid_padded[estimate];
  assign difference_real = cross_real[16:0] - 17'(state_real);
  assign difference_imag = cross_imag[16:0] - 17'(state_imag);
  assign filtered_real = state_real + cross_real[15:0];
  assign filtered_imag = state_imag + cross_imag[15:0];

  // The cross product registers hold the sum, then (ur, ui), then the filter step
  always_ff @(posedge clk) begin
    if (front == FRONT_RUN) begin
      case (step)
        REAL_FIRST: begin
          cross_real <= 33'(product);
        end
        REAL_SECOND: begin
          cross_real <= cross_real + 33'(product);
        end
        IMAG_FIRST: begin
          cross_imag <= 33'(product);
        end
        IMAG_SECOND: begin
          cross_imag <= cross_imag - 33'(product);
        end
        FIND_SHIFT: begin
          shift_q <= shift;
        end
        NORMALIZE: begin
          cross_real <= cross_real >>> shift_q;
          cross_imag <= cross_imag >>> shift_q;
        end
        DIFFERENCE: begin
          if (estimate_valid) begin
            cross_real <= 33'(difference_real >>> gain);
            cross_imag <= 33'(difference_imag >>> gain);
          end
        end
        default: begin
        end
      endcase
    end
  end

  // State of the estimate, replaced by the filter output
  always_ff @(posedge clk) begin
    if (front == FRONT_RUN) begin
      if (step == TAKE_STATE) begin
        state_real <= state_rdata[15:0];
        state_imag <= state_rdata[31:16];
      end
      if (step == FILTER) begin
        if (estimate_valid) begin
          state_real <= filtered_real;
          state_imag <= filtered_imag;
        end else begin
          state_real <= cross_real[15:0];
          state_imag <= cross_imag[15:0];
        end
      end
    end
  end

  // Back: angle, then angle and history words
  logic cordic_busy;
  logic [15:0] theta;

  olc_cordic_vector u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .start(handoff),
    .real_in(state_real),
    .imag_in(state_imag),
    .busy(cordic_busy),
    .theta(theta)
  );

  assign back_write = (back == BACK_WRITE) && !front_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back <= BACK_IDLE;
      back_estimate <= '0;
    end else begin
      case (back)
        BACK_IDLE: begin
          if (handoff) begin
            back <= BACK_WAIT;
            back_estimate <= estimate;
          end
        end
        BACK_WAIT: begin
          if (!cordic_busy) begin
            back <= BACK_WRITE;
          end
        end
        default: begin
          if (back_write) begin
            back <= BACK_IDLE;
          end
        end
      endcase
    end
  end

  assign set_valid = back_write;
  assign set_index = back_estimate;

  // Bias SRAM 0 port
  always_comb begin
    state_enable = front_port || back_write;
    state_write = !front_port || (step == WRITE_STATE);
    state_wdata = {state_imag, state_real};
    state_address = {2'b00, estimate};
    if (!front_port) begin
      state_address = ANGLE_BASE + 8'(back_estimate);
      state_wdata = {16'd0, theta};
    end else if (step == READ_OCCULTATION) begin
      state_address = slot_base + 8'(estimate[1:0]);
    end else if (step == READ_NAVIGATION) begin
      state_address = slot_base + 8'({2'b10, estimate[0]});
    end
  end

  // History in bias SRAM 1
  assign history_write = back_write;
  assign history_address = {back_estimate, epoch[1:0]};
  assign history_wdata = {1'b1, epoch, theta};

endmodule

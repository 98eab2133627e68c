package olc_pkg;

  // Sizes
  localparam int PARTITIONS = 4;
  localparam int CHANNELS = 6;
  localparam int STREAMS = 6;
  localparam int LAGS = 8;
  localparam int ACC_WIDTH = 22;
  localparam int WORDS_PER_CHANNEL = 16;
  localparam int SLOTS = 14;
  localparam int ESTIMATES = 56;

  // Request bus
  localparam int REQ_ADDR_WIDTH = 11;
  localparam int RSP_LATENCY = 3;

  // Partition word addresses
  localparam logic [10:0] PART_COEF_BASE = 11'h000;
  localparam logic [10:0] PART_DUMP0_BASE = 11'h200;
  localparam logic [10:0] PART_DUMP1_BASE = 11'h300;
  localparam logic [10:0] PART_CHANNEL_BASE = 11'h400;
  localparam logic [10:0] PART_INFO = 11'h500;
  localparam logic [10:0] PART_EPOCH = 11'h501;
  localparam logic [10:0] PART_BIST = 11'h502;

  // Channel register offsets
  localparam logic [3:0] CH_CFG = 4'd0;
  localparam logic [3:0] CH_CODE = 4'd1;
  localparam logic [3:0] CH_CODE_PHASE = 4'd2;
  localparam logic [3:0] CH_CARR_PHASE = 4'd3;
  localparam logic [3:0] CH_CARR_FREQ = 4'd4;
  localparam logic [3:0] CH_CODE_RATE = 4'd5;
  localparam logic [3:0] CH_MISSED = 4'd6;
  localparam logic [3:0] CH_STATUS = 4'd7;

  localparam logic [31:0] CH_CFG_RESET = 32'h0040_0000;
  localparam logic [31:0] CH_CODE_RESET = 32'h0110_01FF;

  // Top byte addresses
  localparam logic [15:0] TOP_ID = 16'h0000;
  localparam logic [15:0] TOP_CTRL = 16'h0004;
  localparam logic [15:0] TOP_EPOCH_LEN = 16'h0008;
  localparam logic [15:0] TOP_START_AT = 16'h000C;
  localparam logic [15:0] TOP_SAMPLE_COUNT = 16'h0010;
  localparam logic [15:0] TOP_EPOCH = 16'h0014;
  localparam logic [15:0] TOP_DROPPED = 16'h0018;
  localparam logic [15:0] TOP_STATUS = 16'h001C;
  localparam logic [15:0] TOP_BIAS_CTRL = 16'h0020;
  localparam logic [15:0] TOP_BIAS_VALID0 = 16'h0024;
  localparam logic [15:0] TOP_BIAS_VALID1 = 16'h0028;
  localparam logic [15:0] TOP_BIST_CTRL = 16'h002C;
  localparam logic [15:0] TOP_BIST_STATUS = 16'h0030;
  localparam logic [15:0] TOP_BIAS_STATE_BASE = 16'h1000;
  localparam logic [15:0] TOP_BIAS_HISTORY_BASE = 16'h1400;

  localparam int EPOCH_LEN_MIN = 2000;
  localparam int EPOCH_LEN_MAX = 131072;
  localparam int EPOCH_LEN_RESET = 125000;
  localparam int APB_TIMEOUT_CYCLES = 1024;

  // Partition dump word fields
  localparam int DUMP_PROMPT_BIT = 22;
  localparam int DUMP_SLOT_LSB = 23;
  localparam int DUMP_STREAM_LSB = 27;
  localparam int DUMP_FIRST_BIT = 30;
  localparam int DUMP_VALID_BIT = 31;

  // Rate update delay after the boundary sample
  localparam int RATE_DELAY = 4;

  // CORDIC
  localparam int CORDIC_ITERATIONS = 14;
  localparam logic [15:0] CORDIC_ATAN [CORDIC_ITERATIONS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };
  localparam int CORDIC_GAIN_INVERSE = 19898;

endpackage

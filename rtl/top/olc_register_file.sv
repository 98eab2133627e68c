// Top registers in smp_clk behind the APB crossing.
// Each access is decoded in the cycle it arrives (with the duplicate-assignment check
// against the shadow of every channel's last written CFG) and carried out in the next:
// top registers answer at once, partition accesses go through the bus master and bias
// memory reads through the estimator's read port.
module olc_register_file #(
  parameter int CHANNELS = 12
) (
  input  logic clk,
  input  logic rst_n,
  input  logic access_valid,
  input  logic access_write,
  input  logic [15:2] access_address,
  input  logic [31:0] access_wdata,
  output logic access_done,
  output logic [31:0] access_rdata,
  output logic access_error,
  output logic arm,
  output logic stop,
  output logic epoch_len_write,
  output logic start_at_write,
  input  logic armed,
  input  logic running,
  input  logic [31:0] sample_count,
  input  logic [31:0] start_at,
  input  logic [17:0] epoch_len,
  input  logic [15:0] epoch,
  output logic dropped_clear,
  input  logic [15:0] dropped,
  input  logic collector_busy,
  input  logic estimator_busy,
  input  logic queue_empty,
  input  logic [10:0] queue_level,
  output logic [2:0] bias_gain,
  input  logic [55:0] bias_valid,
  output logic bias_read_req,
  output logic [8:0] bias_read_addr,
  input  logic bias_read_ack,
  input  logic [31:0] bias_read_data,
  output logic bist_start,
  input  logic bist_start_allowed,
  input  logic bist_busy,
  input  logic [31:0] bist_status,
  output logic part_request,
  output logic part_write,
  output logic [1:0] part_index,
  output logic [10:0] part_address,
  output logic [31:0] part_wdata,
  input  logic part_issued,
  input  logic part_answer_valid,
  input  logic [31:0] answer_data
);

  import olc_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    PARTITION,
    ANSWER,
    BIAS
  } state_t;

  state_t state;

  // Decode
  logic is_partition;
  logic is_bias;
  logic is_top;
  logic is_cfg;
  logic [15:0] byte_address;
  logic [1:0] cfg_part;
  logic [3:0] cfg_channel;
  logic conflict;
  logic conflict_q;

  // Channel configuration shadow
  logic [PARTITIONS-1:0][CHANNELS-1:0] shadow_enable;
  logic [PARTITIONS-1:0][CHANNELS-1:0][2:0] shadow_stream;
  logic [PARTITIONS-1:0][CHANNELS-1:0][3:0] shadow_slot;

  // Top register access
  logic [31:0] top_rdata;
  logic top_error;
  logic top_write;

  logic [2:0] gain;

  assign byte_address = {access_address, 2'b00};
  assign is_partition = access_address[15];
  assign is_bias = (access_address[15:11] == 5'b00010);
  assign is_top = (access_address[15:6] == '0);
  assign cfg_part = access_address[14:13];
  assign cfg_channel = access_address[9:6];
  assign is_cfg = is_partition
                  && (access_address[12:10] == 3'b100)
                  && (access_address[5:2] == CH_CFG)
                  && (cfg_channel < 4'(CHANNELS));

  // Duplicate stream and slot among enabled channels
  always_comb begin
    conflict = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (shadow_enable[p][c]
            && (shadow_stream[p][c] == access_wdata[3:1])
            && (shadow_slot[p][c] == access_wdata[7:4])
            && !((cfg_part == 2'(p)) && (cfg_channel == 4'(c)))) begin
          conflict = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conflict_q <= 1'b0;
    end else if (access_valid) begin
      // A partition's BIST is started only by the bank sequence, which keeps the start rule
      conflict_q <= (conflict && is_cfg && access_write && access_wdata[0])
                    || (is_partition && access_write && (access_address[12:2] == PART_BIST));
    end
  end

  // Top registers: read data, refusals
  always_comb begin
    top_rdata = '0;
    top_error = 1'b0;
    case (byte_address)
      TOP_ID: begin
        top_rdata = {16'h0F1C, 8'(CHANNELS), 8'h01};
      end
      TOP_CTRL: begin
        top_rdata = {30'd0, running, armed};
        top_error = access_wdata[0] && (armed || running || bist_busy);
      end
      TOP_EPOCH_LEN: begin
        top_rdata = {14'd0, epoch_len};
        top_error = (access_wdata < 32'(EPOCH_LEN_MIN))
                    || (access_wdata > 32'(EPOCH_LEN_MAX))
                    || armed
                    || running;
      end
      TOP_START_AT: begin
        top_rdata = start_at;
        top_error = armed;
      end
      TOP_SAMPLE_COUNT: begin
        top_rdata = sample_count;
      end
      TOP_EPOCH: begin
        top_rdata = {16'd0, epoch};
      end
      TOP_DROPPED: begin
        top_rdata = {16'd0, dropped};
      end
      TOP_STATUS: begin
        top_rdata = {5'd0, queue_level, 13'd0, queue_empty, estimator_busy, collector_busy};
      end
      TOP_BIAS_CTRL: begin
        top_rdata = {29'd0, gain};
        top_error = (access_wdata[2:0] == 3'd0);
      end
      TOP_BIAS_VALID0: begin
        top_rdata = bias_valid[31:0];
      end
      TOP_BIAS_VALID1: begin
        top_rdata = {8'd0, bias_valid[55:32]};
      end
      TOP_BIST_CTRL: begin
        top_error = access_wdata[0] && !bist_start_allowed;
      end
      TOP_BIST_STATUS: begin
        top_rdata = bist_status;
      end
      default: begin
      end
    endcase
  end

  assign top_write = (state == EXECUTE) && is_top && access_write && !top_error;

  // Commands to the time base, collector and BIST, one cycle after the check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm <= 1'b0;
      stop <= 1'b0;
      epoch_len_write <= 1'b0;
      start_at_write <= 1'b0;
      dropped_clear <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      arm <= top_write && (byte_address == TOP_CTRL) && access_wdata[0];
      stop <= top_write && (byte_address == TOP_CTRL) && access_wdata[1];
      epoch_len_write <= top_write && (byte_address == TOP_EPOCH_LEN);
      start_at_write <= top_write && (byte_address == TOP_START_AT);
      dropped_clear <= top_write && (byte_address == TOP_DROPPED);
      bist_start <= top_write && (byte_address == TOP_BIST_CTRL) && access_wdata[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= 3'd3;
    end else if (top_write && (byte_address == TOP_BIAS_CTRL)) begin
      gain <= access_wdata[2:0];
    end
  end

  assign bias_gain = gain;

  // Shadow update with every CFG write that goes out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_enable <= '0;
      shadow_stream <= '0;
      shadow_slot <= '0;
    end else if ((state == EXECUTE) && is_cfg && access_write && !conflict_q) begin
      shadow_enable[cfg_part][cfg_channel] <= access_wdata[0];
      shadow_stream[cfg_part][cfg_channel] <= access_wdata[3:1];
      shadow_slot[cfg_part][cfg_channel] <= access_wdata[7:4];
    end
  end

  // Access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      access_done <= 1'b0;
      access_error <= 1'b0;
    end else begin
      access_done <= 1'b0;
      access_error <= 1'b0;
      case (state)
        IDLE: begin
          if (access_valid) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (is_partition && !conflict_q) begin
            state <= PARTITION;
          end else if (is_bias && !access_write) begin
            state <= BIAS;
          end else begin
            state <= IDLE;
            access_done <= 1'b1;
            access_error <= conflict_q || (is_top && access_write && top_error);
          end
        end
        PARTITION: begin
          if (part_issued) begin
            if (access_write) begin
              state <= IDLE;
              access_done <= 1'b1;
            end else begin
              state <= ANSWER;
            end
          end
        end
        ANSWER: begin
          if (part_answer_valid) begin
            state <= IDLE;
            access_done <= 1'b1;
          end
        end
        BIAS: begin
          if (bias_read_ack) begin
            state <= IDLE;
            access_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Read data
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      access_rdata <= is_top ? top_rdata : '0;
    end else if ((state == ANSWER) && part_answer_valid) begin
      access_rdata <= answer_data;
    end else if ((state == BIAS) && bias_read_ack) begin
      access_rdata <= bias_read_data;
    end
  end

  // Partition access and bias read
  assign part_request = (state == PARTITION);
  assign part_write = access_write;
  assign part_index = access_address[14:13];
  assign part_address = access_address[12:2];
  assign part_wdata = access_wdata;

  assign bias_read_req = (state == BIAS);
  assign bias_read_addr = {access_address[10], access_address[9:2]};

endmodule

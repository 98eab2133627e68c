// Epoch time base: sample counter, start at a programmed count, periodic epoch strobe.
// The strobe and the restart flag belong to the sample that sits in S1 in the same cycle,
// so the sample router registers them into S2 beside that sample. Both boundary conditions
// are decided a cycle ahead into flops, because the strobe also stops the bus master at
// once; a stop suppresses the strobe of its own cycle.
module olc_time_base (
  input  logic clk,
  input  logic rst_n,
  input  logic arm,
  input  logic stop,
  input  logic epoch_len_write,
  input  logic start_at_write,
  input  logic [31:0] write_data,
  output logic strobe,
  output logic restart,
  output logic [31:0] sample_count,
  output logic [31:0] start_at,
  output logic [17:0] epoch_len,
  output logic [15:0] epoch,
  output logic armed,
  output logic running
);

  logic [16:0] remaining;
  logic low_full;
  logic [31:0] count_next;
  logic start_due;
  logic period_due;

  // Sample counter, zero in the first cycle after reset release. The upper half steps on a
  // carry registered a cycle early, to keep the incrementer short.
  assign count_next = {sample_count[31:16] + 16'(low_full), sample_count[15:0] + 16'd1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      low_full <= 1'b0;
    end else begin
      sample_count <= count_next;
      low_full <= (sample_count[15:0] == 16'hFFFE);
    end
  end

  // Boundaries of the next cycle. START_AT cannot change while armed, and an arm never comes
  // with a START_AT write, so the compare may use the value held now.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_due <= 1'b0;
      period_due <= 1'b0;
    end else begin
      start_due <= !stop && (armed || arm) && (count_next == start_at);
      period_due <= !stop && running && (remaining == 17'd1);
    end
  end

  assign restart = start_due && !stop;
  assign strobe = (start_due || period_due) && !stop;

  // Programmed values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_at <= '0;
      epoch_len <= 18'(olc_pkg::EPOCH_LEN_RESET);
    end else begin
      if (start_at_write) begin
        start_at <= write_data;
      end
      if (epoch_len_write) begin
        epoch_len <= write_data[17:0];
      end
    end
  end

  // Run state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      running <= 1'b0;
    end else if (stop) begin
      armed <= 1'b0;
      running <= 1'b0;
    end else if (start_due) begin
      armed <= 1'b0;
      running <= 1'b1;
    end else if (arm) begin
      armed <= 1'b1;
    end
  end

  // Cycles left to the next boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (strobe) begin
      remaining <= 17'(epoch_len - 18'd1);
    end else if (running) begin
      remaining <= remaining - 17'd1;
    end
  end

  // Epoch number
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= '0;
    end else if (restart) begin
      epoch <= '0;
    end else if (strobe) begin
      epoch <= epoch + 16'd1;
    end
  end

endmodule

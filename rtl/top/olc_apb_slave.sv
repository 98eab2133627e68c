// APB3 slave in apb_pclk and its four-phase handshake into smp_clk.
// The APB half raises request with address and data held, the sample half runs the access
// through the register file and raises acknowledge with the answer held, and both fall
// again before the next access. Accesses end at once with an error while the sample domain
// is in reset or the previous handshake has not ended, and after 1,024 wait cycles.
// The APB half is reset by either reset (apb_rst_n), and refuses through a sample reset with
// a register of its own.
module olc_apb_slave (
  input  logic apb_pclk,
  input  logic apb_rst_n,
  input  logic smp_clk,
  input  logic smp_rst_n,
  input  logic scan_mode,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic access_valid,
  output logic access_write,
  output logic [15:2] access_address,
  output logic [31:0] access_wdata,
  input  logic access_done,
  input  logic [31:0] access_rdata,
  input  logic access_error
);

  // APB half
  logic [1:0] settle;
  logic smp_ready;
  logic request;
  logic waiting;
  logic answered;
  logic [9:0] timer;
  logic acknowledge_seen;
  logic hold_write;
  logic [15:2] hold_address;
  logic [31:0] hold_wdata;
  logic start;
  logic accept;
  logic handshake_busy;
  logic complete;
  logic finish;
  logic error;
  logic refuse;

  // Sample half
  logic request_seen;
  logic busy;
  logic withdrawn;
  logic acknowledge;
  logic [31:0] answer_rdata;
  logic answer_error;

  // Sample domain out of reset, as seen in apb_pclk. It is cleared by the sample reset itself,
  // not by the APB reset, so that it is known whichever reset came first.
  olc_reset_sync u_smp_ready_sync (
    .clk(apb_pclk),
    .rst_n_in(smp_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(smp_ready)
  );

  olc_sync u_acknowledge_sync (
    .clk(apb_pclk),
    .rst_n(apb_rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // A transfer waits two cycles after our own reset before it is taken or refused
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // A transfer ends once its handshake has returned to zero, so only a timed-out or
  // abandoned handshake can still be busy when the next transfer starts.
  assign handshake_busy = request || acknowledge_seen;
  assign start = apb_psel && !waiting && !apb_pready && settle[1];
  assign accept = start && smp_ready && !handshake_busy;
  assign complete = waiting && answered && !acknowledge_seen;
  assign apb_pready = finish || complete || refuse;
  assign apb_pslverr = apb_pready && (error || refuse);

  // Refusal while the sample domain is in reset. A sample reset holds the transfer control below
  // in reset too, so this register has no reset and answers from the port and the reset view.
  always_ff @(posedge apb_pclk) begin
    refuse <= apb_psel && !apb_pready && !smp_ready;
  end

  // Transfer control
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      waiting <= 1'b0;
      answered <= 1'b0;
      timer <= '0;
      finish <= 1'b0;
      error <= 1'b0;
      apb_prdata <= '0;
    end else begin
      finish <= 1'b0;

      if (start && !accept) begin
        finish <= 1'b1;
        error <= 1'b1;
      end

      if (accept) begin
        request <= 1'b1;
        waiting <= 1'b1;
        timer <= '0;
      end

      if (waiting) begin
        if (request && acknowledge_seen) begin
          request <= 1'b0;
          answered <= 1'b1;
          error <= answer_error;
          apb_prdata <= answer_rdata;
        end else if (complete) begin
          waiting <= 1'b0;
          answered <= 1'b0;
        end else if (!answered && !smp_ready) begin
          request <= 1'b0;
          waiting <= 1'b0;
          finish <= 1'b1;
          error <= 1'b1;
        end else if (timer == '1) begin
          waiting <= 1'b0;
          answered <= 1'b0;
          finish <= 1'b1;
          error <= 1'b1;
        end else begin
          timer <= timer + 10'd1;
        end
      end else if (request && (acknowledge_seen || !smp_ready)) begin
        request <= 1'b0;
      end
    end
  end

  // Held while request is high; no reset, so an APB reset cannot change them under a
  // capture in the sample domain
  always_ff @(posedge apb_pclk) begin
    if (accept) begin
      hold_write <= apb_pwrite;
      hold_address <= apb_paddr[15:2];
      hold_wdata <= apb_pwdata;
    end
  end

  // Sample half
  olc_sync u_request_sync (
    .clk(smp_clk),
    .rst_n(smp_rst_n),
    .d(request),
    .q(request_seen)
  );

  // A request that falls while its access runs was withdrawn by an APB reset; its answer is
  // dropped, and a new request waits until the old access has ended.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      busy <= 1'b0;
      withdrawn <= 1'b0;
      acknowledge <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= 1'b0;

      if (!busy && !acknowledge && request_seen) begin
        busy <= 1'b1;
        withdrawn <= 1'b0;
        access_valid <= 1'b1;
      end

      if (busy) begin
        if (!request_seen) begin
          withdrawn <= 1'b1;
        end
        if (access_done) begin
          busy <= 1'b0;
          acknowledge <= request_seen && !withdrawn;
        end
      end

      if (acknowledge && !request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Access captured in smp_clk, stable until the next one
  always_ff @(posedge smp_clk) begin
    if (!busy && !acknowledge && request_seen) begin
      access_write <= hold_write;
      access_address <= hold_address;
      access_wdata <= hold_wdata;
    end
  end

  // Answer held while acknowledge is high
  always_ff @(posedge smp_clk) begin
    if (busy && access_done) begin
      answer_rdata <= access_rdata;
      answer_error <= access_error;
    end
  end

endmodule

// Memory BIST of the whole bank on the final netlists, started and read over APB
`timescale 1ns / 1ps

// Counts the March accesses at one SRAM's BIST port
module bist_netlist_probe (
  input wire clock,
  input wire enable,
  input wire select,
  input wire write,
  input wire read
);

  int writes = 0;
  int reads = 0;
  int unknown = 0;

  always @(posedge clock) begin
    if (enable === 1'b1 && select === 1'b1) begin
      if (write === 1'b1 && read === 1'b0) begin
        writes++;
      end else if (read === 1'b1 && write === 1'b0) begin
        reads++;
      end else begin
        unknown++;
      end
    end else if ($isunknown({enable, select}) && enable !== 1'b0) begin
      unknown++;
    end
  end

  final begin
    $display("BISTNET sram %m writes %0d reads %0d unknown %0d", writes, reads, unknown);
  end

endmodule

// One probe on every SRAM of a kind, the faulty copies included
bind RM_IHPSG13_1P_256x64_c2_bm_bist bist_netlist_probe probe (A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN);
bind RM_IHPSG13_1P_256x32_c2_bm_bist bist_netlist_probe probe (A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN);
bind RM_IHPSG13_1P_512x64_c2_bm_bist bist_netlist_probe probe (A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN);
`ifdef STUCK_MODELS
bind RM_IHPSG13_1P_256x64_c2_bm_bist_stuck bist_netlist_probe probe (A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN);
bind RM_IHPSG13_1P_256x32_c2_bm_bist_stuck bist_netlist_probe probe (A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN);
bind RM_IHPSG13_1P_512x64_c2_bm_bist_stuck bist_netlist_probe probe (A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN);
`endif

module bist_netlist_tb;

  import olc_pkg::*;
  import olc_tb_pkg::*;

  localparam real APB_PERIOD = 20.0;
  localparam int RESET_SMP_CYCLES = 16;
  localparam int RESET_APB_CYCLES = 4;
  localparam int REFUSALS = 16;

  logic smp_clk;
  logic smp_rst_n;
  logic apb_pclk;
  logic apb_presetn;
  wire apb_psel;
  wire apb_penable;
  wire apb_pwrite;
  wire [15:0] apb_paddr;
  wire [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [63:0] dump_tdata;
  wire dump_tvalid;
  wire dump_tlast;
  wire [19:0] scan_out;

  int smp_cycles;
  int apb_cycles;
  int limit;
  int start_cycle;

  fantail_olc dut (
    .smp_clk(smp_clk),
    .smp_rst_n(smp_rst_n),
    .smp_data(12'd0),
    .dump_tdata(dump_tdata),
    .dump_tvalid(dump_tvalid),
    .dump_tready(1'b1),
    .dump_tlast(dump_tlast),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  olc_apb_master u_apb (
    .pclk(apb_pclk),
    .presetn(apb_presetn),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  // Clocks, asynchronous to each other. The sample clock's period is the level's, in ns.
  real smp_period;

  initial begin
    if (!$value$plusargs("smp_period_ns=%f", smp_period) || smp_period <= 0.0) begin
      $fatal(1, "no sample clock period (+smp_period_ns=)");
    end
    smp_clk = 1'b0;
    forever #(smp_period / 2) smp_clk = !smp_clk;
  end

  initial begin
    apb_pclk = 1'b0;
    #3.1;
    forever #(APB_PERIOD / 2) apb_pclk = !apb_pclk;
  end

  always @(posedge smp_clk) smp_cycles++;
  always @(posedge apb_pclk) apb_cycles++;

  function automatic string status_name(int status);
    case (status)
      APB_DONE: return "done";
      APB_FAILED: return "pslverr";
      APB_ABORTED: return "aborted";
      default: return "no pready";
    endcase
  endfunction

  // The master keeps two states, so the read word is also taken here with its unknown bits, in
  // the half cycle before the edge at which the master ends the access
  logic [31:0] last_read;

  always @(negedge apb_pclk) begin
    if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pwrite === 1'b0 && apb_pready === 1'b1) begin
      last_read = apb_prdata;
    end
  end

  task automatic read(input logic [15:0] address, output logic [31:0] value, output int status);
    bit [31:0] ignored;
    last_read = 'x;
    u_apb.access(1'b0, address, 32'd0, ignored, status);
    value = last_read;
  endtask

  initial begin
    logic [31:0] value;
    bit [31:0] ignored;
    int status;
    int polls;
    int refused;

    smp_cycles = 0;
    apb_cycles = 0;
    smp_rst_n = 1'b1;
    apb_presetn = 1'b1;
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 6000;
    end

    // Power-up: both resets together, held for the longer of their minimum lengths
    #1.3;
    smp_rst_n = 1'b0;
    apb_presetn = 1'b0;
    wait (smp_cycles >= RESET_SMP_CYCLES && apb_cycles >= RESET_APB_CYCLES);
    #0.9;
    smp_rst_n = 1'b1;
    apb_presetn = 1'b1;
    $display("BISTNET reset both resets released after %0d smp_clk and %0d apb_pclk cycles at %0t ps",
      smp_cycles, apb_cycles, $time);

    // Status before the start. Accesses end with pslverr until the APB slave sees the sample
    // domain out of reset, a few cycles after the release, so refused reads are repeated.
    refused = 0;
    forever begin
      read(TOP_BIST_STATUS, value, status);
      if (status != APB_FAILED || refused == REFUSALS) break;
      refused++;
    end
    $display("BISTNET before %b %s after %0d refused reads", value, status_name(status), refused);

    // Start
    u_apb.access(1'b1, TOP_BIST_CTRL, 32'd1, ignored, status);
    start_cycle = smp_cycles;
    $display("BISTNET start %s at smp_clk cycle %0d", status_name(status), start_cycle);
    if (status != APB_DONE) begin
      $display("BISTNET end");
      $finish;
    end

    // Poll until done or the cycle limit
    polls = 0;
    forever begin
      read(TOP_BIST_STATUS, value, status);
      polls++;
      if (status != APB_DONE || value[1] === 1'b1 || smp_cycles - start_cycle > limit) break;
    end
    $display("BISTNET status %b %s after %0d smp_clk cycles and %0d reads", value, status_name(status),
      smp_cycles - start_cycle, polls);
    if (status == APB_DONE && value[1] !== 1'b1) begin
      $display("BISTNET timeout no done within %0d smp_clk cycles", limit);
    end

    // Each partition's own register
    for (int p = 0; p < PARTITIONS; p++) begin
      read(partition_address(p, PART_BIST), value, status);
      $display("BISTNET partition %0d %b %s", p, value, status_name(status));
    end
    $display("BISTNET end at %0t ps", $time);
    $finish;
  end

endmodule

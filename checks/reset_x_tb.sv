// Four-state reset check of fantail_olc: no control output is unknown once a reset has acted
//
// Every register starts at X. The resets are applied at their minimum lengths in the order that
// +order= names (both, smp_first, apb_first), then alone again in the middle of the run. Once a
// reset has been asserted for its minimum length, the outputs of its domain are checked on every
// falling clock edge until the end: apb_pready and apb_pslverr (and apb_prdata while a read ends),
// dump_tvalid and dump_tlast (and dump_tdata while valid). An APB read follows each release in
// the first APB cycle after it. The design's own assertions stay off until the sample domain has
// been reset once, because before that they see X where their disable condition should be.
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real APB_PERIOD = 20.0;
  localparam int SMP_RESET_SMP_CYCLES = 16;
  localparam int SMP_RESET_APB_CYCLES = 4;
  localparam int APB_RESET_APB_CYCLES = 4;
  localparam int APB_RESET_SMP_CYCLES = 4;
  localparam int READ_LIMIT = 2000;

  logic smp_clk;
  logic smp_rst_n;
  logic [11:0] smp_data;
  wire [63:0] dump_tdata;
  wire dump_tvalid;
  logic dump_tready;
  wire dump_tlast;
  logic apb_pclk;
  logic apb_presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [19:0] scan_out;

  logic smp_checked;
  logic apb_checked;
  int unknowns;
  int smp_edges;
  int apb_edges;
  string order;

  fantail_olc dut (
    .smp_clk(smp_clk),
    .smp_rst_n(smp_rst_n),
    .smp_data(smp_data),
    .dump_tdata(dump_tdata),
    .dump_tvalid(dump_tvalid),
    .dump_tready(dump_tready),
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

  always @(posedge smp_clk) begin
    smp_edges++;
    smp_data <= $urandom;
  end

  always @(posedge apb_pclk) begin
    apb_edges++;
  end

  // Checks
  task automatic report_unknown(string name, logic [63:0] value);
    unknowns++;
    if (unknowns <= 20) begin
      $display("RESETX unknown %s = %h at %0t ps", name, value, $time);
    end
  endtask

  always @(negedge smp_clk) begin
    if (smp_checked) begin
      if ($isunknown(dump_tvalid)) report_unknown("dump_tvalid", 64'(dump_tvalid));
      if ($isunknown(dump_tlast)) report_unknown("dump_tlast", 64'(dump_tlast));
      if (dump_tvalid === 1'b1 && $isunknown(dump_tdata)) report_unknown("dump_tdata", dump_tdata);
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_checked) begin
      if ($isunknown(apb_pready)) report_unknown("apb_pready", 64'(apb_pready));
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", 64'(apb_pslverr));
      if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pwrite === 1'b0 && apb_pready === 1'b1
          && $isunknown(apb_prdata)) report_unknown("apb_prdata", 64'(apb_prdata));
    end
  end

  // Resets: asserted between clock edges, held for the minimum numbers of edges of both clocks
  task automatic apply_reset(bit smp, bit apb);
    int smp_start;
    int apb_start;
    int smp_needed;
    int apb_needed;
    smp_needed = 0;
    apb_needed = 0;
    if (smp) begin
      smp_needed = SMP_RESET_SMP_CYCLES;
      apb_needed = SMP_RESET_APB_CYCLES;
    end
    if (apb) begin
      smp_needed = (APB_RESET_SMP_CYCLES > smp_needed) ? APB_RESET_SMP_CYCLES : smp_needed;
      apb_needed = (APB_RESET_APB_CYCLES > apb_needed) ? APB_RESET_APB_CYCLES : apb_needed;
    end
    #1.3;
    if (smp) smp_rst_n = 1'b0;
    if (apb) apb_presetn = 1'b0;
    smp_start = smp_edges;
    apb_start = apb_edges;
    wait (smp_edges - smp_start >= smp_needed && apb_edges - apb_start >= apb_needed);
    #0.9;
    if (smp) begin
      smp_checked = 1'b1;
      $asserton(0, dut);
    end
    if (apb) apb_checked = 1'b1;
    $display("RESETX %s%s%s held for %0d smp_clk and %0d apb_pclk edges, released at %0t ps",
      smp ? "smp_rst_n" : "", (smp && apb) ? " and " : "", apb ? "apb_presetn" : "",
      smp_edges - smp_start, apb_edges - apb_start, $time);
    smp_rst_n = 1'b1;
    apb_presetn = 1'b1;
  endtask

  // APB read, set up in the first APB cycle after the call
  task automatic apb_read(logic [15:0] address);
    int waited;
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1 || waited >= READ_LIMIT) break;
      waited++;
    end
    if (apb_pready !== 1'b1) begin
      $display("RESETX read of %h got no apb_pready in %0d cycles", address, READ_LIMIT);
      unknowns++;
    end else begin
      $display("RESETX read of %h ended after %0d wait cycles, pslverr %b, prdata %h", address, waited,
        apb_pslverr, apb_prdata);
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic run_cycles(int cycles);
    repeat (cycles) @(posedge smp_clk);
  endtask

  initial begin
    smp_checked = 1'b0;
    apb_checked = 1'b0;
    unknowns = 0;
    smp_edges = 0;
    apb_edges = 0;
    smp_rst_n = 1'b1;
    apb_presetn = 1'b1;
    smp_data = '0;
    dump_tready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    $assertoff(0, dut);
    if (!$value$plusargs("order=%s", order)) begin
      order = "both";
    end

    // First resets, from X
    case (order)
      "both": begin
        apply_reset(1'b1, 1'b1);
      end
      "smp_first": begin
        apply_reset(1'b1, 1'b0);
        run_cycles(40);
        apply_reset(1'b0, 1'b1);
      end
      "apb_first": begin
        apply_reset(1'b0, 1'b1);
        run_cycles(40);
        apply_reset(1'b1, 1'b0);
      end
      default: begin
        $fatal(1, "unknown order %s", order);
      end
    endcase
    apb_read(16'h0000);
    apb_read(16'h001C);
    run_cycles(100);

    // Each reset alone in a running bank
    apply_reset(1'b1, 1'b0);
    apb_read(16'h0000);
    run_cycles(100);
    apb_read(16'h001C);
    apply_reset(1'b0, 1'b1);
    apb_read(16'h0000);
    run_cycles(100);
    apply_reset(1'b1, 1'b1);
    apb_read(16'h0014);
    run_cycles(100);

    $display("RESETX order %s: %0d unknown control outputs", order, unknowns);
    if (unknowns > 0) begin
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule

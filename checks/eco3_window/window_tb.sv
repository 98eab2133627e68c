`timescale 1ns / 1ps

// Sample reset against the end of one APB transfer on the routed top, with SDF delays
module eco3_window_tb;

  localparam real APB_HALF = 10.0;
  // Clocks start once both resets have reached every register from X
  localparam real CLOCK_START = 200.0;
  // The master drives 2 ns after its edge, inside the ports' input budget of 0 to 9 ns
  localparam real DRIVE = 2.0;
  // The swept reset lasts the interface's shortest: 16 smp_clk and 4 apb_pclk cycles
  localparam int RESET_SMP_CYCLES = 16;
  localparam int RESET_APB_CYCLES = 4;
  localparam int RELEASE_EDGE = 8;
  localparam int SETUP_EDGE = 16;
  localparam int TRANSFER_EDGE = 64;
  // A transfer that has not ended this many edges after its setup phase counts as hung
  localparam int END_LIMIT = 64;
  localparam int SETTLE_EDGES = 16;

  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] EPOCH_LEN = 16'h0008;
  // Partition 3, coefficient entry 0x11, low word (plan, Partition address map)
  localparam logic [15:0] COEFFICIENT = 16'h8000 | (16'd3 << 13) | (16'h022 << 2);
  localparam logic [31:0] CTRL_SET = 32'h0000_0001;
  localparam logic [31:0] WORD_BEFORE = 32'h5A5A_0F0F;
  localparam logic [31:0] WORD_WRITTEN = 32'hA5A5_F0F0;
  localparam logic [31:0] EPOCH_LEN_AT_RESET = 32'(olc_pkg::EPOCH_LEN_RESET);

  // smp_clk at the period that the layout was timed at (+smp_period_ns), set before the clocks start
  real smp_half = 0.0;
  real reset_length = 0.0;

  logic apb_pclk = 1'b0;
  logic smp_clk = 1'b0;
  logic apb_presetn = 1'b0;
  logic smp_rst_n = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [63:0] dump_tdata;
  wire dump_tvalid;
  wire dump_tlast;
  wire [19:0] scan_out;

  initial begin
    #(CLOCK_START);
    forever #(APB_HALF) apb_pclk = ~apb_pclk;
  end

  initial begin
    #(CLOCK_START);
    forever #(smp_half) smp_clk = ~smp_clk;
  end

  fantail_olc dut (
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
    .smp_clk(smp_clk),
    .smp_rst_n(smp_rst_n),
    .smp_data(12'd0),
    .dump_tdata(dump_tdata),
    .dump_tvalid(dump_tvalid),
    .dump_tlast(dump_tlast),
    .dump_tready(1'b1),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // Edge n of apb_pclk is at 200 + 20n - 10 ns; the count comes from the time, so that it does
  // not depend on the order of processes at an edge
  function automatic real edge_time(input int n);
    return CLOCK_START + 2.0 * APB_HALF * n - APB_HALF;
  endfunction

  function automatic int edge_at(input real t);
    return $floor((t - CLOCK_START + APB_HALF) / (2.0 * APB_HALF) + 1.0e-6);
  endfunction

  function automatic int edge_count();
    return edge_at($realtime);
  endfunction

  function automatic longint ps(input real t);
    return longint'(t * 1000.0 + 0.5);
  endfunction

  // Last change of each output, and the first after the swept reset falls
  real ready_changed = 0.0;
  real data_changed = 0.0;
  real reset_fell = -1.0;
  real ready_after_reset = -1.0;
  real data_after_reset = -1.0;
  real error_after_reset = -1.0;

  always @(apb_pready) begin
    ready_changed = $realtime;
    if (reset_fell >= 0.0 && ready_after_reset < 0.0) ready_after_reset = $realtime;
  end

  always @(apb_prdata) begin
    data_changed = $realtime;
    if (reset_fell >= 0.0 && data_after_reset < 0.0) data_after_reset = $realtime;
  end

  always @(apb_pslverr) begin
    if (reset_fell >= 0.0 && error_after_reset < 0.0) error_after_reset = $realtime;
  end

  function automatic string since_reset(input real t);
    return t < 0.0 ? "none" : $sformatf("%0d", ps(t - reset_fell));
  endfunction

  // One transfer from the next edge on: setup phase, access phase, end at the first edge
  // with apb_pready not 0 (an unknown one ends it too, as a fault)
  real ready_delay;
  real data_delay;

  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                          output int end_edge, output logic ready, output logic error,
                          output logic [31:0] read_data);
    int start;
    @(posedge apb_pclk);
    start = edge_count();
    #(DRIVE);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_pclk);
    #(DRIVE);
    apb_penable = 1'b1;
    end_edge = -1;
    ready = 1'b0;
    error = 1'b0;
    read_data = '0;
    while (edge_count() < start + END_LIMIT) begin
      @(posedge apb_pclk);
      if (apb_pready !== 1'b0) begin
        end_edge = edge_count();
        ready = apb_pready;
        error = apb_pslverr;
        read_data = apb_prdata;
        ready_delay = ready_changed - edge_time(edge_at(ready_changed));
        data_delay = data_changed - edge_time(edge_at(data_changed));
        break;
      end
    end
    #(DRIVE);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // The run cannot be judged: its last line, and nothing after it
  task automatic give_up(input string reason);
    $display("WINDOW setup failed: %s", reason);
    $finish;
    wait (1'b0);
  endtask

  // A set-up access that must end without error, and read data that must match where given
  task automatic setup_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                              input logic check_data, input logic [31:0] expect_data);
    int end_edge;
    logic ready;
    logic error;
    logic [31:0] read_data;
    transfer(write, address, data, end_edge, ready, error, read_data);
    if (end_edge < 0 || ready !== 1'b1 || error !== 1'b0 || (check_data && read_data !== expect_data)) begin
      give_up($sformatf("%s of %h at edge %0d: ready %b error %b data %h, expected %h",
                        write ? "write" : "read", address, end_edge, ready, error, read_data, expect_data));
    end
  endtask

  task automatic wait_edge(input int n);
    while (edge_count() < n) @(posedge apb_pclk);
  endtask

  string kind;
  string sdf_file;
  string mtm;
  int complete_edge;
  int offset_ps;
  logic reference;

  // The swept reset, offset_ps before the completing edge of the reference run
  initial begin
    if ($value$plusargs("edge=%d", complete_edge) && $value$plusargs("offset_ps=%d", offset_ps)) begin
      #(edge_time(complete_edge) - offset_ps / 1000.0);
      smp_rst_n = 1'b0;
      reset_fell = $realtime;
      #(reset_length);
      smp_rst_n = 1'b1;
    end
  end

  initial begin
    logic [15:0] address;
    logic [31:0] wdata;
    logic write;
    logic [31:0] expect_data;
    int end_edge;
    logic ready;
    logic error;
    logic [31:0] read_data;
    real end_ready_delay;
    real end_data_delay;
    int setup_end;
    int after_edge;
    logic after_ready;
    logic after_error;
    logic [31:0] after_data;

    if (!$value$plusargs("kind=%s", kind)) kind = "";
    if (!$value$plusargs("sdf=%s", sdf_file)) sdf_file = "";
    if (!$value$plusargs("mtm=%s", mtm)) mtm = "";
    if ($value$plusargs("smp_period_ns=%f", smp_half)) smp_half = smp_half / 2.0;
    reset_length = RESET_SMP_CYCLES * 2.0 * smp_half;
    if (reset_length < RESET_APB_CYCLES * 2.0 * APB_HALF) reset_length = RESET_APB_CYCLES * 2.0 * APB_HALF;
    reference = !$test$plusargs("edge=");
    if (!(kind inside {"read", "write", "refused"}) || sdf_file == "" || !(mtm inside {"MAXIMUM", "MINIMUM"})
        || smp_half <= 0.0) begin
      give_up($sformatf("plusargs kind=%s sdf=%s mtm=%s smp_period_ns=%f", kind, sdf_file, mtm, 2.0 * smp_half));
    end
    $sdf_annotate(sdf_file, dut, , , mtm);

    // Both resets from power-up, released between edges (the first edge is 1 here)
    wait_edge(RELEASE_EDGE);
    #3.0;
    apb_presetn = 1'b1;
    smp_rst_n = 1'b1;

    // A non-zero CTRL (armed, reset acknowledged), or the word's old value
    wait_edge(SETUP_EDGE);
    case (kind)
      "read": begin
        setup_access(1'b0, CTRL, '0, 1'b1, 32'h0000_0004);
        setup_access(1'b1, CTRL, 32'h0000_0005, 1'b0, '0);
        setup_access(1'b0, CTRL, '0, 1'b1, CTRL_SET);
        // Another value on apb_prdata before the read under test
        setup_access(1'b0, EPOCH_LEN, '0, 1'b1, EPOCH_LEN_AT_RESET);
        write = 1'b0;
        address = CTRL;
        wdata = '0;
        expect_data = CTRL_SET;
      end
      "write": begin
        setup_access(1'b1, COEFFICIENT, WORD_BEFORE, 1'b0, '0);
        setup_access(1'b0, COEFFICIENT, '0, 1'b1, WORD_BEFORE);
        write = 1'b1;
        address = COEFFICIENT;
        wdata = WORD_WRITTEN;
        expect_data = '0;
      end
      default: begin
        setup_access(1'b0, EPOCH_LEN, '0, 1'b1, EPOCH_LEN_AT_RESET);
        write = 1'b1;
        address = EPOCH_LEN;
        wdata = 32'd0;
        expect_data = '0;
      end
    endcase
    setup_end = edge_count();
    if (setup_end >= TRANSFER_EDGE - 1) begin
      give_up($sformatf("set-up ran to edge %0d", setup_end));
    end

    // The transfer under test
    wait_edge(TRANSFER_EDGE - 1);
    transfer(write, address, wdata, end_edge, ready, error, read_data);
    end_ready_delay = ready_delay;
    end_data_delay = data_delay;

    // After the swept reset has ended and both domains are out of it: the word read back, or
    // CTRL, whose bit 2 must show the reset
    if (!reference) begin
      wait(smp_rst_n === 1'b1);
    end
    wait_edge(edge_count() + SETTLE_EDGES);
    transfer(1'b0, kind == "write" ? COEFFICIENT : CTRL, '0, after_edge, after_ready, after_error, after_data);

    if (reference) begin
      $display("WINDOW reference kind %s setup_end %0d end_edge %0d ready %b error %b data %h expect %h ready_delay_ps %0d data_delay_ps %0d after %0d %b %b %h",
               kind, setup_end, end_edge, ready, error, read_data, expect_data,
               ps(end_ready_delay), ps(end_data_delay),
               after_edge, after_ready, after_error, after_data);
    end else begin
      $display("WINDOW step kind %s offset_ps %0d end_edge %0d ready %b error %b data %h expect %h ready_after_ps %s data_after_ps %s error_after_ps %s after %0d %b %b %h",
               kind, offset_ps, end_edge, ready, error, read_data, expect_data,
               since_reset(ready_after_reset), since_reset(data_after_reset), since_reset(error_after_reset),
               after_edge, after_ready, after_error, after_data);
    end
    $display("WINDOW end");
    $finish;
  end

endmodule

// Scan flush through every chain of a level's netlist in shift mode
//
// Each chain gets 0011 repeated with a six-bit marker at a position of its own, and its output
// must repeat that input exactly its listed length of shift cycles later. Both clock ports run at
// 25 MHz, the APB clock a quarter period behind, so that a chain that hands over from the sample
// clock to the APB clock loses a bit.
`timescale 1ns / 1ps

module scan_flush_tb;

`ifdef LEVEL_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam real PERIOD = 40.0;
  localparam int TAIL = 64;
  localparam logic [5:0] MARKER = 6'b111010;

  logic clock;
  logic apb_clock;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  int length [CHAINS];
  int longest;
  int mismatches [CHAINS];
  int first_bad [CHAINS];
  logic [CHAINS-1:0] history [$];

`ifdef LEVEL_TOP
  fantail_olc dut (
    .smp_clk(clock),
    .smp_rst_n(1'b1),
    .smp_data(12'd0),
    .dump_tdata(),
    .dump_tvalid(),
    .dump_tready(1'b0),
    .dump_tlast(),
    .apb_pclk(apb_clock),
    .apb_presetn(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(16'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  olc_partition dut (
    .smp_clk(clock),
    .smp_rst_n(1'b1),
    .smp_data(12'd0),
    .smp_epoch(1'b0),
    .smp_restart(1'b0),
    .req_valid(1'b0),
    .req_write(1'b0),
    .req_part(2'd0),
    .req_addr(11'd0),
    .req_wdata(32'd0),
    .rsp_in_valid(1'b0),
    .rsp_in_data(32'd0),
    .rsp_out_valid(),
    .rsp_out_data(),
    .part_id(2'd0),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Input bit of a chain in shift cycle n
  function automatic logic pattern(int chain, int n);
    int marker_at;
    marker_at = 8 + 3 * chain;
    if (n >= marker_at && n < marker_at + 6) begin
      return MARKER[5 - (n - marker_at)];
    end
    return ((n + chain) % 4) >= 2;
  endfunction

  initial begin
    string lengths_file;
    int channel;
    int chain;
    int value;
    int cycles;

    // Listed chain lengths, one line "chain length" each
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "no +lengths=FILE");
    end
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = -1;
      mismatches[c] = 0;
      first_bad[c] = -1;
    end
    channel = $fopen(lengths_file, "r");
    if (channel == 0) begin
      $fatal(1, "cannot read %s", lengths_file);
    end
    while ($fscanf(channel, "%d %d", chain, value) == 2) begin
      if (chain < 0 || chain >= CHAINS) begin
        $fatal(1, "chain %0d out of range", chain);
      end
      length[chain] = value;
    end
    $fclose(channel);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 1) begin
        $fatal(1, "no length for chain %0d", c);
      end
      longest = (length[c] > longest) ? length[c] : longest;
    end
    cycles = longest + 8 + 3 * CHAINS + 6 + TAIL;

    // Shift: inputs change and outputs are read once both clocks are low again
    clock = 1'b0;
    apb_clock = 1'b0;
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = pattern(c, 0);
    end
    history.push_back(scan_in);
    for (int n = 1; n <= cycles; n++) begin
      #(PERIOD / 4) clock = 1'b1;
      #(PERIOD / 4) apb_clock = 1'b1;
      #(PERIOD / 4) clock = 1'b0;
      #(PERIOD / 4) apb_clock = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        if (n >= length[c] && scan_out[c] !== history[n - length[c]][c]) begin
          if (first_bad[c] < 0) begin
            first_bad[c] = n;
          end
          mismatches[c]++;
        end
        scan_in[c] = pattern(c, n);
      end
      history.push_back(scan_in);
    end

    // Verdict per chain
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0) begin
        $display("FLUSH chain %0d length %0d pass (%0d cycles compared)", c, length[c], cycles - length[c] + 1);
      end else begin
        $display("FLUSH chain %0d length %0d fail: %0d of %0d cycles differ, first at cycle %0d", c, length[c],
          mismatches[c], cycles - length[c] + 1, first_bad[c]);
      end
    end
    $display("FLUSH done");
    $finish;
  end

endmodule

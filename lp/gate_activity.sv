// Clock and open-clock counts of every clock gate, bound into olc_clock_gate
module olc_gate_activity (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic gclk,
  input  logic reset_n
);

  longint clocks = 0;
  longint open_clocks = 0;
  longint unknown_clocks = 0;
  longint late_unknown_clocks = 0;
  longint gated_pulses = 0;
  bit known = 0;

  // Our own copy of the cell's latch: open while clk is low, so at a rising edge it holds the
  // enable of the cycle before, exactly as the cell has it
  logic latched;

  always_latch begin
    if (!clk) begin
      latched = enable || test_enable;
    end
  end

  // Counted only while the sample reset is released. An unknown latch is counted apart, since
  // registers without reset (the NCOs' and the accumulators') leave some enables unknown until
  // the channel's first start. Unknown clocks after the first known one are counted again.
  always @(posedge clk) begin
    if (reset_n === 1'b1 && clk === 1'b1) begin
      clocks++;
      if (latched === 1'b1) begin
        open_clocks++;
        known = 1;
      end else if (latched === 1'b0) begin
        known = 1;
      end else begin
        unknown_clocks++;
        if (known) begin
          late_unknown_clocks++;
        end
      end
    end
  end

  // The cell's own gated clock, which must agree with the latch above
  always @(posedge gclk) begin
    if (reset_n === 1'b1) begin
      gated_pulses++;
    end
  end

  final begin
    string path;
    int cut;
    path = $sformatf("%m");
    cut = path.len();
    for (int index = path.len() - 1; index >= 0; index--) begin
      if (path[index] == ".") begin
        cut = index;
        break;
      end
    end
    $display("GATE_ACTIVITY %s clocks %0d open %0d unknown %0d late_unknown %0d pulses %0d",
             path.substr(0, cut - 1), clocks, open_clocks, unknown_clocks, late_unknown_clocks, gated_pulses);
  end

endmodule

// The count runs while the top and every partition are out of the sample reset. The partitions
// release two cycles after the top, through their own synchronizers, and gates that are open in
// reset would otherwise count those cycles.
bind olc_clock_gate olc_gate_activity u_gate_activity (
  .clk(clk),
  .enable(enable),
  .test_enable(test_enable),
  .gclk(gclk),
  .reset_n(fantail_olc_tb.dut.rst_n
           && fantail_olc_tb.dut.u_part0.rst_n
           && fantail_olc_tb.dut.u_part1.rst_n
           && fantail_olc_tb.dut.u_part2.rst_n
           && fantail_olc_tb.dut.u_part3.rst_n)
);

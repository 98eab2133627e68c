// Properties shared by every miter, checked in every step of the solver
module proof_checks (
  input clk,
  input test_enable,
  input registers_equal,
  input outputs_equal,
  input environment_equal
);

  always @* begin
    // Both copies start from the same register state, with the clock low
    if ($initstate) begin
      assume (registers_equal);
      assume (!clk);
    end

    // Functional mode, unless the task leaves the test enable free
`ifndef ANY_TEST_ENABLE
    assume (!test_enable);
`endif

    // Blocks outside the unit, such as the macros, answer both copies alike
    assume (environment_equal);

    // The register pairs make the proof one step inductive; a bad variant is run on the ports alone
`ifndef PORTS_ONLY
    assert (registers_equal);
`endif
    assert (outputs_equal);
  end

endmodule

// Properties shared by the proofs, checked in every step of the solver
module proof_checks (
  input inputs_allowed,
  input invariant,
  input claim
);

  always @* begin
    // The first state satisfies the invariant, which every reset state does
    if ($initstate) begin
      assume (invariant);
    end

    // Inputs that the proof is limited to
    assume (inputs_allowed);

    // The invariant makes the proof inductive; a bad variant is run on the claim alone
`ifndef CLAIM_ONLY
    assert (invariant);
`endif
    assert (claim);
  end

endmodule

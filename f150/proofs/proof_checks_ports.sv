// Ports of the proof checks, whose body is read apart
module proof_checks (
  input  logic inputs_allowed,
  input  logic invariant,
  input  logic claim
);
endmodule

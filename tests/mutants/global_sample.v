// ============================================================================
// global_sample.v
// Formal step delay and free constant for the proofs
// ============================================================================

module global_sample (
  input      [7:0] d,
  output reg [7:0] q
);

  initial q = 8'd0;

  always @($global_clock) q <= d;

endmodule

module free_constant (
  output [8:0] q
);

  (* anyconst *) reg [8:0] value;

  assign q = value;

endmodule

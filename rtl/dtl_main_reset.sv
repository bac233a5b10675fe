// Main reset generator
//
// rst_out_n clears the east output registers when rst_n falls and core_rst_n clears the rest of the main
// domain two edges later, at a clk edge, so that every register that can reach an SRAM pin enters reset at
// one edge and no SRAM pin takes a value that rst_n changed between edges. Both are released after the
// same edge R.

module dtl_main_reset (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic core_rst_n
);

  logic [1:0] stage;
  logic       assertion_first;
  logic       assertion_out;

  // release stages: assert at once, release after two edges, but not before the assertion stages have
  // taken the reset, so that a pulse between two edges still resets the core
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], stage[0] | ~assertion_first};
    end
  end

  // assertion stages: the first samples the release stage, the second drives the core reset
  dtl_assertion_sync u_assertion (
    .clk   (clk),
    .d     (stage[0]),
    .first (assertion_first),
    .q     (assertion_out)
  );

  // Scan drives the resets straight from the port, so test mode bypasses the stages.
  assign rst_out_n = test_mode ? rst_in_n : stage[1];
  assign core_rst_n = test_mode ? rst_in_n : assertion_out;

endmodule

// Two registers without reset that take the fall of d at clk edges. The second is also set by d itself,
// so that it rises at the same edge as the release stage behind d. d rises only at a clk edge, and while
// the domain runs it falls with the first register at 1, which masks the fall from the second. Only a
// reset that falls again within the cycle in which d rises reaches the second register between edges, as
// it reaches the release stage's clear at its release.

module dtl_assertion_sync (
  input  logic clk,
  input  logic d,
  output logic first,
  output logic q
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0] | d, d};
  end

  assign first = stage[0];
  assign q = stage[1];

endmodule

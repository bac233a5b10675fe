// Main reset generator
//
// rst_out_n clears the east output registers when rst_n falls, and core_rst_n clears the rest of the
// main domain at a clk edge, the second after the fall, so that every register that can reach an SRAM
// pin enters reset at one edge and no SRAM pin takes a value that rst_n changed between edges. Both are
// released after the same edge R.

module dtl_main_reset (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic core_rst_n
);

  logic [1:0] stage;
  logic       release_clk;
  logic       caught_n;
  logic       assertion_out;

  // The first release stage takes clk only while the second assertion stage is low, that is once the
  // core is in reset, so that the core is reset for two edges at least, after a pulse between two edges
  // too. The second takes every clk edge, so that it clears at the first edge even in a simulation
  // whose reset is low from the start.
  dtl_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (~assertion_out),
    .test_enable (test_mode),
    .gated_clk   (release_clk)
  );

  // release stages: assert at once and release after two edges
  always_ff @(posedge release_clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage[0] <= 1'b0;
    end else begin
      stage[0] <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage[1] <= 1'b0;
    end else begin
      stage[1] <= stage[0];
    end
  end

  // a second synchronizer holds every fall of rst_n, however short, for at least one edge
  dtl_reset_sync u_catch (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (caught_n)
  );

  // assertion stages, which take that fall at clk edges
  dtl_assertion_sync u_assertion (
    .clk (clk),
    .d   (caught_n),
    .q   (assertion_out)
  );

  // The core reset follows the release stages up, at edge R, and the assertion stages down. While the
  // domain runs, the second assertion stage holds 1, so the fall of the release stages does not pass.
  // Only a reset that falls again within the two cycles after its release, before that stage has
  // risen, passes at once. Scan drives the resets straight from the port, so test mode bypasses the
  // stages.
  assign rst_out_n = test_mode ? rst_in_n : stage[1];
  assign core_rst_n = test_mode ? rst_in_n : (stage[1] | assertion_out);

endmodule

// Two registers without reset: the first samples d, the second the first.

module dtl_assertion_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], d};
  end

  assign q = stage[1];

endmodule

// Bislig-DTL common sizes

`ifndef DTL_LAGS
`define DTL_LAGS 120
`endif

package dtl_pkg;

  // correlator size
  // Lags per partition are a build parameter: a build sets DTL_LAGS (128 for the derivative),
  // and the released build takes the default of 120. Every width below holds at 128 as well.
  localparam int LAGS = `DTL_LAGS;
  localparam int PARTITIONS = 4;
  localparam int TOTAL_LAGS = PARTITIONS * LAGS;
  localparam int WORDS = 2 * LAGS;

  // lags whose counters of one part share a clock gate
  // A gate for each counter fits the 128-lag partition's outline. The 120-lag partition's
  // locked outline leaves room for half as many, so there a gate serves two neighbouring lags.
  localparam int GATE_LAGS = LAGS == 120 ? 2 : 1;

  // sample and accumulator widths
  localparam int SAMPLE_BITS = 12;
  localparam int COUNTER_BITS = 10;
  localparam int ACC_BITS = 32;

  // delay memory
  localparam int DELAY_ENTRIES = 512;

endpackage

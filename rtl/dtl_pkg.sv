// Bislig-DTL common sizes

package dtl_pkg;

  // correlator size
  localparam int LAGS = 120;
  localparam int PARTITIONS = 4;
  localparam int TOTAL_LAGS = PARTITIONS * LAGS;
  localparam int WORDS = 2 * LAGS;

  // sample and accumulator widths
  localparam int SAMPLE_BITS = 12;
  localparam int COUNTER_BITS = 10;
  localparam int ACC_BITS = 32;

  // delay memory
  localparam int DELAY_ENTRIES = 512;

endpackage

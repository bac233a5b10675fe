// Correlator lag group

module dtl_corr_group
  import dtl_pkg::*;
#(
  parameter int GROUP_LAGS = 8,
  parameter int INDEX_BITS = $clog2(2 * GROUP_LAGS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic [1:0]              broadcast_sign,
  input  logic                    broadcast_valid,
  input  logic                    select_hit,
  input  logic [INDEX_BITS-1:0]   select_index,
  input  logic [2:0]              chain_in,
  output logic [2:0]              chain_out,
  output logic [COUNTER_BITS-1:0] swept
);

  logic [1:0]                                    feedback_sign;
  logic                                          feedback_valid;
  logic                                          sweep_hit;
  logic [INDEX_BITS-1:0]                         sweep_index;
  logic                                          counter_clk;
  logic [GROUP_LAGS:0][2:0]                      chain;
  logic [2*GROUP_LAGS-1:0][COUNTER_BITS-1:0]     counts;
  logic [2*GROUP_LAGS-1:0]                       sweeps;
  logic [COUNTER_BITS-1:0]                       picked;

  // copy the broadcast and the sweep select
  // Every group holds its own copy so that no single register drives the whole array. Synthesis must keep
  // these copies apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feedback_sign <= '0;
      feedback_valid <= 1'b0;
      sweep_hit <= 1'b0;
      sweep_index <= '0;
    end else begin
      feedback_sign <= broadcast_sign;
      feedback_valid <= broadcast_valid;
      sweep_hit <= select_hit;
      sweep_index <= select_index;
    end
  end

  // gate the counter clock
  dtl_clock_gate u_gate (
    .clk         (clk),
    .enable      (feedback_valid | sweep_hit),
    .test_enable (test_mode),
    .gated_clk   (counter_clk)
  );

  // decode the swept word
  always_comb begin
    for (int word = 0; word < 2 * GROUP_LAGS; word++) begin
      sweeps[word] = sweep_hit & (sweep_index == INDEX_BITS'(word));
    end
  end

  // chain the lags
  assign chain[0] = chain_in;

  for (genvar lag = 0; lag < GROUP_LAGS; lag++) begin : g_lag
    dtl_corr_lag u_lag (
      .clk             (clk),
      .counter_clk     (counter_clk),
      .rst_n           (rst_n),
      .chain_in        (chain[lag]),
      .chain           (chain[lag+1]),
      .feedback_sign   (feedback_sign),
      .feedback_valid  (feedback_valid),
      .sweep_real      (sweeps[2*lag]),
      .sweep_imaginary (sweeps[2*lag+1]),
      .real_count      (counts[2*lag]),
      .imaginary_count (counts[2*lag+1])
    );
  end

  assign chain_out = chain[GROUP_LAGS];

  // select the swept counter, or 0 outside a sweep of this group
  always_comb begin
    picked = '0;
    for (int word = 0; word < 2 * GROUP_LAGS; word++) begin
      picked = picked | (counts[word] & {COUNTER_BITS{sweeps[word]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swept <= '0;
    end else begin
      swept <= picked;
    end
  end

endmodule

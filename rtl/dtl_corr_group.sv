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
  logic [GROUP_LAGS-1:0]                         real_steps;
  logic [GROUP_LAGS-1:0]                         imaginary_steps;
  logic [GROUP_LAGS/GATE_LAGS-1:0]               real_clks;
  logic [GROUP_LAGS/GATE_LAGS-1:0]               imaginary_clks;
  logic                                          counters_open;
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

  // gate the counter clocks
  // Exactly one part of each lag's sign product is zero, so one of its two counters steps in a
  // valid cycle. Each gate serves one part of GATE_LAGS lags and opens on a step of its counters.
  // It also opens through the whole sweep of the group, since a swept counter restarts even with
  // a zero step, and in test mode.
  assign counters_open = sweep_hit | test_mode;

  for (genvar span = 0; span < GROUP_LAGS / GATE_LAGS; span++) begin : g_span
    dtl_clock_gate u_real_gate (
      .clk         (clk),
      .enable      (|real_steps[span*GATE_LAGS+:GATE_LAGS]),
      .test_enable (counters_open),
      .gated_clk   (real_clks[span])
    );

    dtl_clock_gate u_imaginary_gate (
      .clk         (clk),
      .enable      (|imaginary_steps[span*GATE_LAGS+:GATE_LAGS]),
      .test_enable (counters_open),
      .gated_clk   (imaginary_clks[span])
    );
  end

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
      .real_clk        (real_clks[lag/GATE_LAGS]),
      .imaginary_clk   (imaginary_clks[lag/GATE_LAGS]),
      .rst_n           (rst_n),
      .chain_in        (chain[lag]),
      .chain           (chain[lag+1]),
      .feedback_sign   (feedback_sign),
      .feedback_valid  (feedback_valid),
      .sweep_real      (sweeps[2*lag]),
      .sweep_imaginary (sweeps[2*lag+1]),
      .real_steps      (real_steps[lag]),
      .imaginary_steps (imaginary_steps[lag]),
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

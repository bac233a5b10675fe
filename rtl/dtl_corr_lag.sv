// Correlator lag

module dtl_corr_lag
  import dtl_pkg::*;
(
  input  logic                    clk,
  input  logic                    real_clk,
  input  logic                    imaginary_clk,
  input  logic                    rst_n,
  input  logic [2:0]              chain_in,
  output logic [2:0]              chain,
  input  logic [1:0]              feedback_sign,
  input  logic                    feedback_valid,
  input  logic                    sweep_real,
  input  logic                    sweep_imaginary,
  output logic                    real_steps,
  output logic                    imaginary_steps,
  output logic [COUNTER_BITS-1:0] real_count,
  output logic [COUNTER_BITS-1:0] imaginary_count
);

  logic                    pair_valid;
  logic                    real_zero;
  logic                    real_negative;
  logic                    imaginary_zero;
  logic                    imaginary_negative;
  logic [COUNTER_BITS-1:0] real_step;
  logic [COUNTER_BITS-1:0] imaginary_step;
  logic [COUNTER_BITS-1:0] real_base;
  logic [COUNTER_BITS-1:0] imaginary_base;

  // shift the chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain <= '0;
    end else begin
      chain <= chain_in;
    end
  end

  // form the signs of f * conj(r)
  assign pair_valid = feedback_valid & chain[0];
  assign real_negative = feedback_sign[1] ^ chain[2];
  assign real_zero = real_negative ^ feedback_sign[0] ^ chain[1];
  assign imaginary_negative = feedback_sign[0] ^ chain[2];
  assign imaginary_zero = ~(imaginary_negative ^ feedback_sign[1] ^ chain[1]);

  // take half of each part
  assign real_step[0] = pair_valid & ~real_zero;
  assign real_step[COUNTER_BITS-1:1] = {(COUNTER_BITS - 1){real_step[0] & real_negative}};
  assign imaginary_step[0] = pair_valid & ~imaginary_zero;
  assign imaginary_step[COUNTER_BITS-1:1] = {(COUNTER_BITS - 1){imaginary_step[0] & imaginary_negative}};

  // restart a swept counter
  assign real_base = sweep_real ? '0 : real_count;
  assign imaginary_base = sweep_imaginary ? '0 : imaginary_count;

  // report the steps to the clock gates
  assign real_steps = real_step[0];
  assign imaginary_steps = imaginary_step[0];

  // add the step
  always_ff @(posedge real_clk or negedge rst_n) begin
    if (!rst_n) begin
      real_count <= '0;
    end else begin
      real_count <= real_base + real_step;
    end
  end

  always_ff @(posedge imaginary_clk or negedge rst_n) begin
    if (!rst_n) begin
      imaginary_count <= '0;
    end else begin
      imaginary_count <= imaginary_base + imaginary_step;
    end
  end

endmodule

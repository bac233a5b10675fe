// Stream datapath

module dtl_datapath (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        east_rst_n,
  input  logic        w_ref_valid,
  input  logic [11:0] w_ref_i,
  input  logic [11:0] w_ref_q,
  input  logic        w_fb_valid,
  input  logic [11:0] w_fb_i,
  input  logic [11:0] w_fb_q,
  output logic        e_ref_valid,
  output logic [11:0] e_ref_i,
  output logic [11:0] e_ref_q,
  output logic        e_fb_valid,
  output logic [11:0] e_fb_i,
  output logic [11:0] e_fb_q,
  input  logic        cfg_en,
  input  logic [8:0]  delay_d,
  input  logic [7:0]  delay_mu,
  input  logic [15:0] gain_i,
  input  logic [15:0] gain_q,
  input  logic        delay_written,
  input  logic        coef_request,
  input  logic        coef_write,
  input  logic [7:0]  coef_phase,
  input  logic        coef_half,
  input  logic [23:0] coef_write_data,
  output logic        coef_done,
  output logic [23:0] coef_read_data,
  output logic [2:0]  chain_out,
  output logic [2:0]  broadcast_out
);

  logic        ref_valid;
  logic [11:0] ref_i;
  logic [11:0] ref_q;
  logic        fb_valid;
  logic [11:0] fb_i;
  logic [11:0] fb_q;
  logic        fb_y_valid;
  logic [11:0] fb_y_i;
  logic [11:0] fb_y_q;
  logic [24:0] primary_sample;
  logic [24:0] skipped_sample;
  logic        step_down;
  logic        step_up;
  logic [47:0] coefficients;
  logic [3:0]  coefficient_nonzero;
  logic        ref_y_valid;
  logic [11:0] ref_y_i;
  logic [11:0] ref_y_q;

  dtl_stream_input u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_en      (cfg_en),
    .w_ref_valid (w_ref_valid),
    .w_ref_i     (w_ref_i),
    .w_ref_q     (w_ref_q),
    .w_fb_valid  (w_fb_valid),
    .w_fb_i      (w_fb_i),
    .w_fb_q      (w_fb_q),
    .ref_valid   (ref_valid),
    .ref_i       (ref_i),
    .ref_q       (ref_q),
    .fb_valid    (fb_valid),
    .fb_i        (fb_i),
    .fb_q        (fb_q)
  );

  dtl_gain_multiplier u_gain (
    .clk      (clk),
    .rst_n    (rst_n),
    .fb_valid (fb_valid),
    .fb_i     (fb_i),
    .fb_q     (fb_q),
    .gain_i   (gain_i),
    .gain_q   (gain_q),
    .y_valid  (fb_y_valid),
    .y_i      (fb_y_i),
    .y_q      (fb_y_q)
  );

  dtl_delay_memory u_delay (
    .clk            (clk),
    .rst_n          (rst_n),
    .ref_valid      (ref_valid),
    .ref_i          (ref_i),
    .ref_q          (ref_q),
    .fb_valid       (fb_y_valid),
    .fb_sign_i      (fb_y_i[11]),
    .fb_sign_q      (fb_y_q[11]),
    .delay_d        (delay_d),
    .primary_sample (primary_sample),
    .skipped_sample (skipped_sample),
    .step_down      (step_down),
    .step_up        (step_up),
    .broadcast_out  (broadcast_out)
  );

  dtl_coefficient_control u_coefficients (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg_en              (cfg_en),
    .delay_mu            (delay_mu),
    .delay_written       (delay_written),
    .coef_request        (coef_request),
    .coef_write          (coef_write),
    .coef_phase          (coef_phase),
    .coef_half           (coef_half),
    .coef_write_data     (coef_write_data),
    .coef_done           (coef_done),
    .coef_read_data      (coef_read_data),
    .coefficients        (coefficients),
    .coefficient_nonzero (coefficient_nonzero)
  );

  dtl_interpolator u_interpolator (
    .clk                 (clk),
    .rst_n               (rst_n),
    .primary_sample      (primary_sample),
    .skipped_sample      (skipped_sample),
    .step_down           (step_down),
    .step_up             (step_up),
    .coefficients        (coefficients),
    .coefficient_nonzero (coefficient_nonzero),
    .y_valid             (ref_y_valid),
    .y_i                 (ref_y_i),
    .y_q                 (ref_y_q),
    .chain_out           (chain_out)
  );

  dtl_stream_output u_output (
    .clk         (clk),
    .rst_n       (east_rst_n),
    .ref_valid   (ref_y_valid),
    .ref_i       (ref_y_i),
    .ref_q       (ref_y_q),
    .fb_valid    (fb_y_valid),
    .fb_i        (fb_y_i),
    .fb_q        (fb_y_q),
    .e_ref_valid (e_ref_valid),
    .e_ref_i     (e_ref_i),
    .e_ref_q     (e_ref_q),
    .e_fb_valid  (e_fb_valid),
    .e_fb_i      (e_fb_i),
    .e_fb_q      (e_fb_q)
  );

endmodule

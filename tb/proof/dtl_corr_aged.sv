// Paced partition with the age of its reset

module dtl_corr_aged
  import dtl_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [22:0]         period,
  input  logic                hold,
  input  logic                delay_written,
  input  logic                loop_enabled,
  input  logic                delay_changed,
  output logic                swap,
  output logic                swap_use,
  output logic [15:0]         banks,
  output logic                complete_bank,
  output logic                held,
  input  logic [2:0]          broadcast,
  input  logic                rd_enable,
  input  logic [7:0]          rd_address,
  output logic [ACC_BITS-1:0] rd_seen,
  output logic                rd_valid_north,
  input  logic [2:0]          lag_in,
  output logic [2:0]          lag_out,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out,
  input  logic                sweep_rev,
  output logic [3:0]          reset_age
);

  logic main_rst_n;
  logic pass;
  logic pass_first;
  logic pass_bank;

  dtl_period_ctrl u_period (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .period        (period),
    .hold          (hold),
    .delay_written (delay_written),
    .loop_enabled  (loop_enabled),
    .delay_changed (delay_changed),
    .pass          (pass),
    .pass_first    (pass_first),
    .pass_bank     (pass_bank),
    .swap          (swap),
    .swap_use      (swap_use),
    .banks         (banks),
    .complete_bank (complete_bank),
    .held          (held)
  );

  dtl_corr_site u_site (
    .clk            (clk),
    .rst_n          (rst_n),
    .main_rst_n     (main_rst_n),
    .broadcast      (broadcast),
    .pass           (pass),
    .pass_first     (pass_first),
    .pass_bank      (pass_bank),
    .rd_enable      (rd_enable),
    .rd_address     (rd_address),
    .rd_seen        (rd_seen),
    .rd_valid_north (rd_valid_north),
    .lag_in         (lag_in),
    .lag_out        (lag_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .sweep_rev      (sweep_rev)
  );

  // count the edges since the main reset, up to 15
  // Nothing of the design reads this counter. The induction of top mutant 110 states the
  // design's state in the first edges after a reset by it.
  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      reset_age <= '0;
    end else if (reset_age != 4'd15) begin
      reset_age <= reset_age + 4'd1;
    end
  end

endmodule

// Correlator partition as the top drives it

module dtl_corr_site
  import dtl_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  output logic                main_rst_n,
  input  logic [2:0]          broadcast,
  input  logic                pass,
  input  logic                pass_first,
  input  logic                pass_bank,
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
  input  logic                sweep_rev
);

  logic [1:0]          bc_sgn;
  logic                bc_valid;
  logic                bc_pass;
  logic                bc_first;
  logic                bc_bank;
  logic                rd_en;
  logic [7:0]          rd_addr;
  logic [ACC_BITS-1:0] rd_data;
  logic                rd_valid;
  logic [ACC_BITS-1:0] rd_data_north;

  // synchronize the reset
  dtl_reset_sync u_main_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (main_rst_n)
  );

  // transport registers
  dtl_corr_link u_link (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .broadcast      (broadcast),
    .pass           (pass),
    .pass_first     (pass_first),
    .pass_bank      (pass_bank),
    .rd_enable      (rd_enable),
    .rd_address     (rd_address),
    .rd_data_south  (rd_data),
    .rd_valid_south (rd_valid),
    .bc_sgn         (bc_sgn),
    .bc_valid       (bc_valid),
    .bc_pass        (bc_pass),
    .bc_first       (bc_first),
    .bc_bank        (bc_bank),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .rd_data_north  (rd_data_north),
    .rd_valid_north (rd_valid_north)
  );

  dtl_corr u_corr (
    .clk       (clk),
    .rst_n     (main_rst_n),
    .bc_sgn    (bc_sgn),
    .bc_valid  (bc_valid),
    .bc_pass   (bc_pass),
    .bc_first  (bc_first),
    .bc_bank   (bc_bank),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data),
    .rd_valid  (rd_valid),
    .lag_in    (lag_in),
    .lag_out   (lag_out),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .sweep_rev (sweep_rev)
  );

  // The top's readout multiplexer reads the north data only under its valid bit, so the
  // data is compared in the same form.
  assign rd_seen = rd_valid_north ? rd_data_north : '0;

endmodule

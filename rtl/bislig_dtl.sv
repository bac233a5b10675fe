// Bislig-DTL top level

module bislig_dtl
  import dtl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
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
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [2:0]  pprot,
  input  logic [3:0]  pstrb,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic                                main_rst_n;
  logic                                east_rst_n;
  logic                                apb_rst_n;
  logic                                main_ready;

  logic                                request;
  logic [9:0]                          access_address;
  logic [31:0]                         access_data;
  logic                                access_write;
  logic                                acknowledge;
  logic [31:0]                         access_read_data;

  logic                                ctrl_en;
  logic                                ctrl_dloop;
  logic                                ctrl_gloop;
  logic                                ctrl_hold;
  logic [22:0]                         period;
  logic [3:0]                          kg;
  logic [3:0]                          kp_next;
  logic [4:0]                          ki_next;
  logic                                delay_write;
  logic                                gain_write;
  logic                                delay_written;
  logic                                loop_enabled;

  logic [8:0]                          delay_d;
  logic [7:0]                          delay_mu;
  logic [15:0]                         gain_i;
  logic [15:0]                         gain_q;
  logic                                delay_changed;
  logic [15:0]                         updates;
  logic [15:0]                         skipped;

  logic                                coef_request;
  logic                                coef_write;
  logic [7:0]                          coef_phase;
  logic                                coef_half;
  logic [23:0]                         coef_write_data;
  logic                                coef_done;
  logic [23:0]                         coef_read_data;

  logic                                lag_request;
  logic [9:0]                          lag_word;
  logic                                lag_done;
  logic [ACC_BITS-1:0]                 lag_data;

  logic                                pass;
  logic                                pass_first;
  logic                                pass_bank;
  logic                                swap;
  logic                                swap_use;
  logic                                swap_cancel;
  logic [15:0]                         banks;
  logic                                complete_bank;
  logic                                held;

  logic [PARTITIONS-1:0]               rd_enable;
  logic [7:0]                          rd_address;
  logic [5:0][ACC_BITS-1:0]            words;
  logic                                words_valid;
  logic                                words_use;

  logic                                error_valid;
  logic                                error_use;
  logic                                error_ok;
  logic signed [15:0]                  delay_error;
  logic signed [15:0]                  gain_error;

  logic [2:0]                          chain_out;
  logic [2:0]                          broadcast_out;

  logic [PARTITIONS-1:0][1:0]          bc_sgn;
  logic [PARTITIONS-1:0]               bc_valid;
  logic [PARTITIONS-1:0]               bc_pass;
  logic [PARTITIONS-1:0]               bc_first;
  logic [PARTITIONS-1:0]               bc_bank;
  logic [PARTITIONS-1:0]               rd_en;
  logic [PARTITIONS-1:0][7:0]          rd_addr;
  logic [PARTITIONS-1:0][ACC_BITS-1:0] rd_data;
  logic [PARTITIONS-1:0]               rd_valid;
  logic [PARTITIONS-1:0][ACC_BITS-1:0] rd_data_north;
  logic [PARTITIONS-1:0]               rd_valid_north;
  logic [PARTITIONS:0][2:0]            chain;

  // reset synchronizers
  dtl_main_reset u_main_reset (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (east_rst_n),
    .core_rst_n (main_rst_n)
  );

  dtl_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // main reset as the APB side sees it
  dtl_reset_sync u_main_view (
    .clk       (pclk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (main_ready)
  );

  // APB slave, pclk domain
  dtl_apb_slave u_apb (
    .pclk        (pclk),
    .presetn     (apb_rst_n),
    .main_ready_sync (main_ready),
    .psel        (psel),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pstrb       (pstrb),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .request     (request),
    .address     (access_address),
    .write_data  (access_data),
    .write       (access_write),
    .acknowledge (acknowledge),
    .read_data   (access_read_data)
  );

  // register file
  dtl_regs u_regs (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .request         (request),
    .address         (access_address),
    .write_data      (access_data),
    .write           (access_write),
    .acknowledge     (acknowledge),
    .read_data       (access_read_data),
    .ctrl_en         (ctrl_en),
    .ctrl_dloop      (ctrl_dloop),
    .ctrl_gloop      (ctrl_gloop),
    .ctrl_hold       (ctrl_hold),
    .period          (period),
    .kg              (kg),
    .kp_next         (kp_next),
    .ki_next         (ki_next),
    .delay_write     (delay_write),
    .gain_write      (gain_write),
    .delay_written   (delay_written),
    .loop_enabled    (loop_enabled),
    .delay_d         (delay_d),
    .delay_mu        (delay_mu),
    .gain_i          (gain_i),
    .gain_q          (gain_q),
    .banks           (banks),
    .complete_bank   (complete_bank),
    .held            (held),
    .updates         (updates),
    .skipped         (skipped),
    .coef_request    (coef_request),
    .coef_write      (coef_write),
    .coef_phase      (coef_phase),
    .coef_half       (coef_half),
    .coef_write_data (coef_write_data),
    .coef_done       (coef_done),
    .coef_read_data  (coef_read_data),
    .lag_request     (lag_request),
    .lag_word        (lag_word),
    .lag_done        (lag_done),
    .lag_data        (lag_data)
  );

  // stream datapath
  dtl_datapath u_datapath (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .east_rst_n      (east_rst_n),
    .w_ref_valid     (w_ref_valid),
    .w_ref_i         (w_ref_i),
    .w_ref_q         (w_ref_q),
    .w_fb_valid      (w_fb_valid),
    .w_fb_i          (w_fb_i),
    .w_fb_q          (w_fb_q),
    .e_ref_valid     (e_ref_valid),
    .e_ref_i         (e_ref_i),
    .e_ref_q         (e_ref_q),
    .e_fb_valid      (e_fb_valid),
    .e_fb_i          (e_fb_i),
    .e_fb_q          (e_fb_q),
    .cfg_en          (ctrl_en),
    .delay_d         (delay_d),
    .delay_mu        (delay_mu),
    .gain_i          (gain_i),
    .gain_q          (gain_q),
    .delay_written   (delay_written),
    .coef_request    (coef_request),
    .coef_write      (coef_write),
    .coef_phase      (coef_phase),
    .coef_half       (coef_half),
    .coef_write_data (coef_write_data),
    .coef_done       (coef_done),
    .coef_read_data  (coef_read_data),
    .chain_out       (chain_out),
    .broadcast_out   (broadcast_out)
  );

  // period controller
  dtl_period_ctrl u_period (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .period        (period),
    .hold          (ctrl_hold),
    .delay_written (delay_written),
    .loop_enabled  (loop_enabled),
    .delay_changed (delay_changed),
    .pass          (pass),
    .pass_first    (pass_first),
    .pass_bank     (pass_bank),
    .swap          (swap),
    .swap_use      (swap_use),
    .swap_cancel   (swap_cancel),
    .banks         (banks),
    .complete_bank (complete_bank),
    .held          (held)
  );

  // readout controller
  dtl_readout u_readout (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .swap           (swap),
    .swap_use       (swap_use),
    .delay_d        (delay_d),
    .lag_request    (lag_request),
    .lag_word       (lag_word),
    .rd_valid_north (rd_valid_north),
    .rd_data_north  (rd_data_north),
    .rd_enable      (rd_enable),
    .rd_address     (rd_address),
    .words          (words),
    .words_valid    (words_valid),
    .words_use      (words_use),
    .lag_data       (lag_data),
    .lag_done       (lag_done)
  );

  // discriminator and loops
  dtl_discriminator u_discriminator (
    .clk         (clk),
    .rst_n       (main_rst_n),
    .words_valid (words_valid),
    .words_use   (words_use),
    .words       (words),
    .error_valid (error_valid),
    .error_use   (error_use),
    .error_ok    (error_ok),
    .delay_error (delay_error),
    .gain_error  (gain_error)
  );

  dtl_loop_filter u_loops (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .error_valid   (error_valid),
    .error_use     (error_use),
    .error_ok      (error_ok),
    .swap_cancel   (swap_cancel),
    .delay_error   (delay_error),
    .gain_error    (gain_error),
    .ctrl_dloop    (ctrl_dloop),
    .ctrl_gloop    (ctrl_gloop),
    .kp_next       (kp_next),
    .ki_next       (ki_next),
    .kg            (kg),
    .delay_write   (delay_write),
    .gain_write    (gain_write),
    .write_data    (access_data),
    .delay_d       (delay_d),
    .delay_mu      (delay_mu),
    .gain_i        (gain_i),
    .gain_q        (gain_q),
    .delay_changed (delay_changed),
    .updates       (updates),
    .skipped       (skipped)
  );

  // transport registers above each partition
  for (genvar index = 0; index < PARTITIONS; index++) begin : g_link
    dtl_corr_link u_link (
      .clk            (clk),
      .rst_n          (main_rst_n),
      .broadcast      (broadcast_out),
      .pass           (pass),
      .pass_first     (pass_first),
      .pass_bank      (pass_bank),
      .rd_enable      (rd_enable[index]),
      .rd_address     (rd_address),
      .rd_data_south  (rd_data[index]),
      .rd_valid_south (rd_valid[index]),
      .bc_sgn         (bc_sgn[index]),
      .bc_valid       (bc_valid[index]),
      .bc_pass        (bc_pass[index]),
      .bc_first       (bc_first[index]),
      .bc_bank        (bc_bank[index]),
      .rd_en          (rd_en[index]),
      .rd_addr        (rd_addr[index]),
      .rd_data_north  (rd_data_north[index]),
      .rd_valid_north (rd_valid_north[index])
    );
  end

  // correlator partitions, chained west to east
  assign chain[0] = chain_out;

  dtl_corr u_corr0 (
    .clk       (clk),
    .rst_n     (main_rst_n),
    .bc_sgn    (bc_sgn[0]),
    .bc_valid  (bc_valid[0]),
    .bc_pass   (bc_pass[0]),
    .bc_first  (bc_first[0]),
    .bc_bank   (bc_bank[0]),
    .rd_en     (rd_en[0]),
    .rd_addr   (rd_addr[0]),
    .rd_data   (rd_data[0]),
    .rd_valid  (rd_valid[0]),
    .lag_in    (chain[0]),
    .lag_out   (chain[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0]),
    .sweep_rev (1'b0)
  );

  dtl_corr u_corr1 (
    .clk       (clk),
    .rst_n     (main_rst_n),
    .bc_sgn    (bc_sgn[1]),
    .bc_valid  (bc_valid[1]),
    .bc_pass   (bc_pass[1]),
    .bc_first  (bc_first[1]),
    .bc_bank   (bc_bank[1]),
    .rd_en     (rd_en[1]),
    .rd_addr   (rd_addr[1]),
    .rd_data   (rd_data[1]),
    .rd_valid  (rd_valid[1]),
    .lag_in    (chain[1]),
    .lag_out   (chain[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4]),
    .sweep_rev (1'b1)
  );

  dtl_corr u_corr2 (
    .clk       (clk),
    .rst_n     (main_rst_n),
    .bc_sgn    (bc_sgn[2]),
    .bc_valid  (bc_valid[2]),
    .bc_pass   (bc_pass[2]),
    .bc_first  (bc_first[2]),
    .bc_bank   (bc_bank[2]),
    .rd_en     (rd_en[2]),
    .rd_addr   (rd_addr[2]),
    .rd_data   (rd_data[2]),
    .rd_valid  (rd_valid[2]),
    .lag_in    (chain[2]),
    .lag_out   (chain[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8]),
    .sweep_rev (1'b0)
  );

  dtl_corr u_corr3 (
    .clk       (clk),
    .rst_n     (main_rst_n),
    .bc_sgn    (bc_sgn[3]),
    .bc_valid  (bc_valid[3]),
    .bc_pass   (bc_pass[3]),
    .bc_first  (bc_first[3]),
    .bc_bank   (bc_bank[3]),
    .rd_en     (rd_en[3]),
    .rd_addr   (rd_addr[3]),
    .rd_data   (rd_data[3]),
    .rd_valid  (rd_valid[3]),
    .lag_in    (chain[3]),
    .lag_out   (chain[4]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12]),
    .sweep_rev (1'b1)
  );

  // top-level chains are stitched in the layout
  assign scan_out[19:16] = '0;

endmodule

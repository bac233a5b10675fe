// Correlator partition

module dtl_corr
  import dtl_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [1:0]          bc_sgn,
  input  logic                bc_valid,
  input  logic                bc_pass,
  input  logic                bc_first,
  input  logic                bc_bank,
  input  logic                rd_en,
  input  logic [7:0]          rd_addr,
  output logic [ACC_BITS-1:0] rd_data,
  output logic                rd_valid,
  input  logic [2:0]          lag_in,
  output logic [2:0]          lag_out,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out,
  input  logic                sweep_rev
);

  localparam int GROUP_LAGS = 8;
  localparam int GROUPS = LAGS / GROUP_LAGS;
  localparam int INDEX_BITS = $clog2(2 * GROUP_LAGS);

  logic [1:0]                          broadcast_sign;
  logic                                broadcast_valid;
  logic                                pass;
  logic                                first;
  logic                                bank;
  logic                                reverse;
  logic [GROUPS-1:0]                   select_hit;
  logic [INDEX_BITS-1:0]               select_index;
  logic [GROUPS:0][2:0]                chain;
  logic [GROUPS-1:0][COUNTER_BITS-1:0] group_swept;
  logic                                sweep_read;
  logic                                sweep_bank;
  logic [7:0]                          sweep_address;
  logic                                readout_read;
  logic [7:0]                          readout_address;
  logic                                write_enable;
  logic                                write_bank;
  logic [7:0]                          write_address;
  logic [ACC_BITS-1:0]                 write_data;
  logic [1:0][ACC_BITS-1:0]            bank_data;

  // register the ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_sign <= '0;
      broadcast_valid <= 1'b0;
      pass <= 1'b0;
      first <= 1'b0;
      bank <= 1'b0;
      reverse <= 1'b0;
    end else begin
      broadcast_sign <= bc_sgn;
      broadcast_valid <= bc_valid;
      pass <= bc_pass;
      first <= bc_first;
      bank <= bc_bank;
      reverse <= sweep_rev;
    end
  end

  // chain the lag groups from west to east
  assign chain[0] = lag_in;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    dtl_corr_group #(
      .GROUP_LAGS (GROUP_LAGS),
      .INDEX_BITS (INDEX_BITS)
    ) u_group (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_mode       (test_mode),
      .broadcast_sign  (broadcast_sign),
      .broadcast_valid (broadcast_valid),
      .select_hit      (select_hit[group]),
      .select_index    (select_index),
      .chain_in        (chain[group]),
      .chain_out       (chain[group+1]),
      .swept           (group_swept[group])
    );
  end

  assign lag_out = chain[GROUPS];

  // sweep the counters into the banks
  dtl_corr_sweep #(
    .GROUPS     (GROUPS),
    .INDEX_BITS (INDEX_BITS)
  ) u_sweep (
    .clk           (clk),
    .rst_n         (rst_n),
    .pass          (pass),
    .first         (first),
    .bank          (bank),
    .reverse       (reverse),
    .select_hit    (select_hit),
    .select_index  (select_index),
    .group_swept   (group_swept),
    .read_enable   (sweep_read),
    .read_bank     (sweep_bank),
    .read_address  (sweep_address),
    .bank_data     (bank_data),
    .write_enable  (write_enable),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // serve readout requests
  dtl_corr_readout u_readout (
    .clk          (clk),
    .rst_n        (rst_n),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .sweep_bank   (sweep_bank),
    .read_enable  (readout_read),
    .read_address (readout_address),
    .bank_data    (bank_data),
    .rd_data      (rd_data),
    .rd_valid     (rd_valid)
  );

  // build the two banks
  for (genvar index = 0; index < 2; index++) begin : g_bank
    dtl_corr_bank u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .sweep_owned     (sweep_bank == 1'(index)),
      .sweep_read      (sweep_read),
      .sweep_address   (sweep_address),
      .readout_read    (readout_read),
      .readout_address (readout_address),
      .write_enable    (write_enable & (write_bank == 1'(index))),
      .write_address   (write_address),
      .write_data      (write_data),
      .read_data       (bank_data[index])
    );
  end

  // tie off until the scan chains are stitched
  assign scan_out = '0;

endmodule

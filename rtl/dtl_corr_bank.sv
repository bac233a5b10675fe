// Correlator accumulator bank

module dtl_corr_bank
  import dtl_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                sweep_owned,
  input  logic                sweep_read,
  input  logic [7:0]          sweep_address,
  input  logic                readout_read,
  input  logic [7:0]          readout_address,
  input  logic                write_enable,
  input  logic [7:0]          write_address,
  input  logic [ACC_BITS-1:0] write_data,
  output logic [ACC_BITS-1:0] read_data
);

  logic                read_enable;
  logic [7:0]          read_address;
  logic [ACC_BITS-1:0] macro_data;

  // give port A to the sweep while it reads this bank
  assign read_enable = sweep_owned ? sweep_read : readout_read;
  assign read_address = sweep_owned ? sweep_address : readout_address;

  dtl_sram_2p_256x32 u_sram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (macro_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // Capture the macro output with no logic in front of this register, because the macro's clock-to-output
  // takes most of the period.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

endmodule

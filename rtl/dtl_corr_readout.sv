// Correlator readout port

module dtl_corr_readout
  import dtl_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       rd_en,
  input  logic [7:0]                 rd_addr,
  input  logic                       sweep_bank,
  output logic                       read_enable,
  output logic [7:0]                 read_address,
  input  logic [1:0][ACC_BITS-1:0]   bank_data,
  output logic [ACC_BITS-1:0]        rd_data,
  output logic                       rd_valid
);

  logic read_pending;
  logic read_bank;
  logic capture_pending;
  logic capture_bank;

  // register the request
  // These registers drive the bank SRAMs' port A, so they have no reset. The top's transport registers that
  // feed them are cleared by the main reset just after a clk edge, so they take the cleared values at the next.
  always_ff @(posedge clk) begin
    read_enable <= rd_en;
    read_address <= rd_addr;
  end

  // read the bank that the sweep leaves free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_bank <= 1'b0;
      capture_pending <= 1'b0;
      capture_bank <= 1'b0;
    end else begin
      read_pending <= read_enable;
      read_bank <= ~sweep_bank;
      capture_pending <= read_pending;
      capture_bank <= read_bank;
    end
  end

  // drive the outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_data <= '0;
    end else begin
      rd_valid <= capture_pending;
      if (capture_pending) begin
        rd_data <= bank_data[capture_bank];
      end
    end
  end

endmodule

// Transport registers above a partition

module dtl_corr_link
  import dtl_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [2:0]          broadcast,
  input  logic                pass,
  input  logic                pass_first,
  input  logic                pass_bank,
  input  logic                rd_enable,
  input  logic [7:0]          rd_address,
  input  logic [ACC_BITS-1:0] rd_data_south,
  input  logic                rd_valid_south,
  output logic [1:0]          bc_sgn,
  output logic                bc_valid,
  output logic                bc_pass,
  output logic                bc_first,
  output logic                bc_bank,
  output logic                rd_en,
  output logic [7:0]          rd_addr,
  output logic [ACC_BITS-1:0] rd_data_north,
  output logic                rd_valid_north
);

  // broadcast and pass, going south
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_sgn <= '0;
      bc_valid <= 1'b0;
      bc_pass <= 1'b0;
      bc_first <= 1'b0;
      bc_bank <= 1'b0;
    end else begin
      bc_sgn <= broadcast[2:1];
      bc_valid <= broadcast[0];
      bc_pass <= pass;
      bc_first <= pass_first;
      bc_bank <= pass_bank;
    end
  end

  // readout request, going south
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_addr <= '0;
    end else begin
      rd_en <= rd_enable;
      rd_addr <= rd_address;
    end
  end

  // readout data, coming north
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data_north <= '0;
      rd_valid_north <= 1'b0;
    end else begin
      rd_data_north <= rd_data_south;
      rd_valid_north <= rd_valid_south;
    end
  end

endmodule

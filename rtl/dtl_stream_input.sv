// West stream input registers

module dtl_stream_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_en,
  input  logic        w_ref_valid,
  input  logic [11:0] w_ref_i,
  input  logic [11:0] w_ref_q,
  input  logic        w_fb_valid,
  input  logic [11:0] w_fb_i,
  input  logic [11:0] w_fb_q,
  output logic        ref_valid,
  output logic [11:0] ref_i,
  output logic [11:0] ref_q,
  output logic        fb_valid,
  output logic [11:0] fb_i,
  output logic [11:0] fb_q
);

  // Capture the west ports at every edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_valid <= 1'b0;
      ref_i <= '0;
      ref_q <= '0;
      fb_valid <= 1'b0;
      fb_i <= '0;
      fb_q <= '0;
    end else begin
      ref_valid <= w_ref_valid & cfg_en;
      ref_i <= w_ref_i;
      ref_q <= w_ref_q;
      fb_valid <= w_fb_valid & cfg_en;
      fb_i <= w_fb_i;
      fb_q <= w_fb_q;
    end
  end

endmodule

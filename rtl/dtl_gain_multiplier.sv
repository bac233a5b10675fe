// Feedback gain multiplier

module dtl_gain_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fb_valid,
  input  logic [11:0] fb_i,
  input  logic [11:0] fb_q,
  input  logic [15:0] gain_i,
  input  logic [15:0] gain_q,
  output logic        y_valid,
  output logic [11:0] y_i,
  output logic [11:0] y_q
);

  logic               product_valid;
  logic signed [27:0] product_ii;
  logic signed [27:0] product_qq;
  logic signed [27:0] product_iq;
  logic signed [27:0] product_qi;
  logic signed [28:0] sum_i;
  logic signed [28:0] sum_q;
  logic signed [14:0] rounded_i;
  logic signed [14:0] rounded_q;
  logic [11:0]        saturated_i;
  logic [11:0]        saturated_q;

  // Form the four products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_ii <= '0;
      product_qq <= '0;
      product_iq <= '0;
      product_qi <= '0;
    end else begin
      product_valid <= fb_valid;
      product_ii <= $signed(fb_i) * $signed(gain_i);
      product_qq <= $signed(fb_q) * $signed(gain_q);
      product_iq <= $signed(fb_i) * $signed(gain_q);
      product_qi <= $signed(fb_q) * $signed(gain_i);
    end
  end

  // Sum the parts and round off 14 fractional bits
  assign sum_i = 29'(product_ii) - 29'(product_qq);
  assign sum_q = 29'(product_iq) + 29'(product_qi);
  assign rounded_i = 15'((sum_i + 29'sd8192) >>> 14);
  assign rounded_q = 15'((sum_q + 29'sd8192) >>> 14);

  // Saturate to 12 bits
  always_comb begin
    if (rounded_i > 15'sd2047) begin
      saturated_i = 12'h7ff;
    end else if (rounded_i < -15'sd2048) begin
      saturated_i = 12'h800;
    end else begin
      saturated_i = rounded_i[11:0];
    end
    if (rounded_q > 15'sd2047) begin
      saturated_q = 12'h7ff;
    end else if (rounded_q < -15'sd2048) begin
      saturated_q = 12'h800;
    end else begin
      saturated_q = rounded_q[11:0];
    end
  end

  // Register the result, zero when not valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_i <= '0;
      y_q <= '0;
    end else begin
      y_valid <= product_valid;
      y_i <= product_valid ? saturated_i : 12'd0;
      y_q <= product_valid ? saturated_q : 12'd0;
    end
  end

endmodule

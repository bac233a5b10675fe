// Four-tap polyphase interpolator

module dtl_interpolator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [24:0] primary_sample,
  input  logic [24:0] skipped_sample,
  input  logic        step_down,
  input  logic        step_up,
  input  logic [47:0] coefficients,
  input  logic [3:0]  coefficient_nonzero,
  output logic        y_valid,
  output logic [11:0] y_i,
  output logic [11:0] y_q,
  output logic [2:0]  chain_out
);

  // Name the valid bit of a sample
  localparam int VALID = 24;

  logic [24:0]        tap [4];
  logic               product_valid;
  logic signed [23:0] product_i [4];
  logic signed [23:0] product_q [4];
  logic signed [25:0] sum_i;
  logic signed [25:0] sum_q;
  logic signed [15:0] rounded_i;
  logic signed [15:0] rounded_q;
  logic [11:0]        saturated_i;
  logic [11:0]        saturated_q;

  // Shift the window, tap 0 newest
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        tap[k] <= '0;
      end
    end else if (step_down) begin
      tap[0] <= primary_sample;
      tap[1] <= skipped_sample;
      tap[2] <= tap[0];
      tap[3] <= tap[1];
    end else if (!step_up) begin
      tap[0] <= primary_sample;
      tap[1] <= tap[0];
      tap[2] <= tap[1];
      tap[3] <= tap[2];
    end
  end

  // Form eight products and the valid bit of the taps in use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        product_i[k] <= '0;
        product_q[k] <= '0;
      end
    end else begin
      product_valid <= &({tap[3][VALID], tap[2][VALID], tap[1][VALID], tap[0][VALID]} | ~coefficient_nonzero);
      for (int k = 0; k < 4; k++) begin
        product_i[k] <= $signed(coefficients[12*k +: 12]) * $signed(tap[k][23:12]);
        product_q[k] <= $signed(coefficients[12*k +: 12]) * $signed(tap[k][11:0]);
      end
    end
  end

  // Sum the taps and round off 10 fractional bits
  assign sum_i = 26'(product_i[0]) + 26'(product_i[1]) + 26'(product_i[2]) + 26'(product_i[3]);
  assign sum_q = 26'(product_q[0]) + 26'(product_q[1]) + 26'(product_q[2]) + 26'(product_q[3]);
  assign rounded_i = 16'((sum_i + 26'sd512) >>> 10);
  assign rounded_q = 16'((sum_q + 26'sd512) >>> 10);

  // Saturate to 12 bits
  always_comb begin
    if (rounded_i > 16'sd2047) begin
      saturated_i = 12'h7ff;
    end else if (rounded_i < -16'sd2048) begin
      saturated_i = 12'h800;
    end else begin
      saturated_i = rounded_i[11:0];
    end
    if (rounded_q > 16'sd2047) begin
      saturated_q = 12'h7ff;
    end else if (rounded_q < -16'sd2048) begin
      saturated_q = 12'h800;
    end else begin
      saturated_q = rounded_q[11:0];
    end
  end

  // Register the rounding stage, zero when not valid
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

  // Send the signs towards the first partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_out <= '0;
    end else begin
      chain_out <= {y_i[11], y_q[11], y_valid};
    end
  end

endmodule

// Delay and gain loops

module dtl_loop_filter
  import dtl_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               error_valid,
  input  logic               error_use,
  input  logic               error_ok,
  input  logic               swap_cancel,
  input  logic signed [15:0] delay_error,
  input  logic signed [15:0] gain_error,
  input  logic               ctrl_dloop,
  input  logic               ctrl_gloop,
  input  logic [3:0]         kp_next,
  input  logic [4:0]         ki_next,
  input  logic [3:0]         kg,
  input  logic               delay_write,
  input  logic               gain_write,
  input  logic [31:0]        write_data,
  output logic [8:0]         delay_d,
  output logic [7:0]         delay_mu,
  output logic [15:0]        gain_i,
  output logic [15:0]        gain_q,
  output logic               delay_changed,
  output logic [15:0]        updates,
  output logic [15:0]        skipped
);

  localparam logic signed [34:0] DELAY_LOW = 35'sd1 <<< 23;
  localparam logic signed [34:0] DELAY_HIGH = (35'(TOTAL_LAGS - 1) <<< 23) - 35'sd1;
  localparam logic signed [15:0] GAIN_RESET = 16'sh4000;

  logic [31:0]        delay;
  logic signed [31:0] integral;
  logic signed [15:0] gain_i_reg;
  logic signed [15:0] gain_q_reg;

  logic [31:0]        delay_now;
  logic signed [31:0] integral_now;
  logic signed [15:0] gain_i_now;
  logic signed [15:0] gain_q_now;
  logic signed [24:0] error_step;
  logic signed [24:0] integral_step;
  logic signed [24:0] proportional_step;
  logic signed [32:0] integral_sum;

  logic               filter_valid;
  logic               filter_use;
  logic               filter_ok;
  logic signed [31:0] integral_new;
  logic signed [33:0] delay_partial;
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;

  logic signed [34:0] delay_total;
  logic [31:0]        delay_clamped;
  logic               delay_inside;
  logic [4:0]         gain_shift;
  logic signed [18:0] gain_i_sum;
  logic signed [18:0] gain_q_sum;
  logic signed [15:0] gain_i_new;
  logic signed [15:0] gain_q_new;
  logic               use_bank;
  logic               update;
  logic               delay_update;
  logic               gain_update;
  logic               skip;

  function automatic logic signed [15:0] saturate16(input logic signed [18:0] value);
    if (value > 32767) begin
      return 16'sh7fff;
    end else if (value < -32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // values as they stand before the update edge
  // The filter stage takes a software write of its own edge into account, so that only a write on the update edge itself overrides the result.
  assign delay_now = delay_write ? {write_data[8:0], write_data[23:16], 15'd0} : delay;
  assign integral_now = ctrl_dloop ? integral : '0;
  assign gain_i_now = gain_write ? write_data[15:0] : gain_i_reg;
  assign gain_q_now = gain_write ? write_data[31:16] : gain_q_reg;

  // filter terms
  assign error_step = {delay_error, 9'd0};
  assign integral_step = error_step >>> ki_next;
  assign proportional_step = error_step >>> kp_next;
  assign integral_sum = 33'(integral_now) + 33'(integral_step);

  // loop filters, t0 + 11
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_valid <= 1'b0;
      filter_use <= 1'b0;
      filter_ok <= 1'b0;
      integral_new <= '0;
      delay_partial <= '0;
      product_i <= '0;
      product_q <= '0;
    end else begin
      filter_valid <= error_valid;
      filter_use <= error_use;
      filter_ok <= error_ok;
      if (integral_sum > 33'sh0_7fff_ffff) begin
        integral_new <= 32'sh7fff_ffff;
      end else if (integral_sum < -33'sh0_8000_0000) begin
        integral_new <= 32'sh8000_0000;
      end else begin
        integral_new <= integral_sum[31:0];
      end
      delay_partial <= $signed({2'b00, delay_now}) + 34'(proportional_step);
      product_i <= gain_error * gain_q_now;
      product_q <= gain_error * gain_i_now;
    end
  end

  // clamp of the new delay
  assign delay_total = 35'(delay_partial) + 35'(integral_new);

  always_comb begin
    delay_inside = 1'b0;
    if (delay_total < DELAY_LOW) begin
      delay_clamped = 32'(DELAY_LOW);
    end else if (delay_total > DELAY_HIGH) begin
      delay_clamped = 32'(DELAY_HIGH);
    end else begin
      delay_clamped = delay_total[31:0];
      delay_inside = 1'b1;
    end
  end

  // gain rotation
  assign gain_shift = 5'd14 + 5'(kg);
  assign gain_i_sum = 19'(gain_i_reg) + 19'(product_i >>> gain_shift);
  assign gain_q_sum = 19'(gain_q_reg) - 19'(product_q >>> gain_shift);
  assign gain_i_new = saturate16(gain_i_sum);
  assign gain_q_new = saturate16(gain_q_sum);

  // update decisions, t0 + 12, on a bank that no change since its swap's launch has cancelled
  assign use_bank = filter_use & ~swap_cancel;
  assign update = filter_valid & use_bank & filter_ok;
  assign delay_update = update & ctrl_dloop;
  assign gain_update = update & ctrl_gloop;
  assign skip = filter_valid & ~use_bank & (ctrl_dloop | ctrl_gloop);

  // delay register, whose phase addresses the coefficient SRAM, so it takes rst_n at clock edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay <= '0;
    end else if (delay_write) begin
      delay <= {write_data[8:0], write_data[23:16], 15'd0};
    end else if (delay_update) begin
      delay <= delay_clamped;
    end
  end

  // delay loop state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral <= '0;
      delay_changed <= 1'b0;
    end else begin
      if (!ctrl_dloop) begin
        integral <= '0;
      end else if (delay_update & delay_inside) begin
        integral <= integral_new;
      end

      delay_changed <= delay_update & ~delay_write & (delay_clamped[31:23] != delay[31:23]);
    end
  end

  // gain loop state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_i_reg <= GAIN_RESET;
      gain_q_reg <= '0;
    end else if (gain_write) begin
      gain_i_reg <= write_data[15:0];
      gain_q_reg <= write_data[31:16];
    end else if (gain_update) begin
      gain_i_reg <= gain_i_new;
      gain_q_reg <= gain_q_new;
    end
  end

  // loop statistics
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      updates <= '0;
      skipped <= '0;
    end else begin
      if (update & (ctrl_dloop | ctrl_gloop)) begin
        updates <= updates + 16'd1;
      end
      if (skip) begin
        skipped <= skipped + 16'd1;
      end
    end
  end

  assign delay_d = delay[31:23];
  assign delay_mu = delay[22:15];
  assign gain_i = gain_i_reg;
  assign gain_q = gain_q_reg;

endmodule

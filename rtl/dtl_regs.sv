// Register file

module dtl_regs
  import dtl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic [9:0]  address,
  input  logic [31:0] write_data,
  input  logic        write,
  output logic        acknowledge,
  output logic [31:0] read_data,

  output logic        ctrl_en,
  output logic        ctrl_dloop,
  output logic        ctrl_gloop,
  output logic        ctrl_hold,
  output logic [22:0] period,
  output logic [3:0]  kg,
  output logic [3:0]  kp_next,
  output logic [4:0]  ki_next,
  output logic        delay_write,
  output logic        gain_write,
  output logic        delay_written,
  output logic        loop_enabled,

  input  logic [8:0]  delay_d,
  input  logic [7:0]  delay_mu,
  input  logic [15:0] gain_i,
  input  logic [15:0] gain_q,
  input  logic [15:0] banks,
  input  logic        complete_bank,
  input  logic        held,
  input  logic [15:0] updates,
  input  logic [15:0] skipped,

  output logic        coef_request,
  output logic        coef_write,
  output logic [7:0]  coef_phase,
  output logic        coef_half,
  output logic [23:0] coef_write_data,
  input  logic        coef_done,
  input  logic [23:0] coef_read_data,

  output logic        lag_request,
  output logic [9:0]  lag_word,
  input  logic        lag_done,
  input  logic [31:0] lag_data
);

  localparam logic [8:0] CTRL = 9'd1;
  localparam logic [8:0] PERIOD = 9'd2;
  localparam logic [8:0] DELAY = 9'd3;
  localparam logic [8:0] GAIN = 9'd4;
  localparam logic [8:0] LOOPCFG = 9'd5;
  localparam logic [8:0] STATUS = 9'd6;
  localparam logic [8:0] LAGIDX = 9'd7;
  localparam logic [8:0] LAGDATA = 9'd8;
  localparam logic [8:0] LOOPSTAT = 9'd9;

  logic [3:0]  kp;
  logic [4:0]  ki;
  logic        request_seen;
  logic        armed;
  logic        busy;
  logic        abandoned;
  logic        take;
  logic        coefficient;
  logic        register_write;
  logic        register_read;
  logic        lag_read;
  logic        finish;
  logic [31:0] register_value;
  logic [10:0] lag_step;
  logic [9:0]  lag_next;

  // request from the APB side
  // The stages reset to 1, so that a request that straddles the reset is seen high and never arms the side.
  dtl_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // access decode
  assign take = request_seen & armed & ~acknowledge & ~busy;
  assign coefficient = address[9];
  assign register_write = take & write & ~coefficient;
  assign register_read = take & ~write & ~coefficient & (address[8:0] != LAGDATA);
  assign lag_read = take & ~write & ~coefficient & (address[8:0] == LAGDATA);
  assign finish = busy & (coef_done | lag_done);

  // strobes that act at the access edge
  assign delay_write = register_write & (address[8:0] == DELAY);
  assign gain_write = register_write & (address[8:0] == GAIN);

  // loop shifts as they stand after this edge
  always_comb begin
    kp_next = kp;
    ki_next = ki;
    if (register_write & (address[8:0] == LOOPCFG)) begin
      kp_next = write_data[3:0];
      ki_next = write_data[12:8];
    end
  end

  // handshake state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      busy <= 1'b0;
      abandoned <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end

      if (take) begin
        busy <= coefficient | lag_read;
        abandoned <= 1'b0;
        acknowledge <= ~(coefficient | lag_read);
      end else if (finish) begin
        busy <= 1'b0;
        acknowledge <= request_seen & ~abandoned;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
        abandoned <= abandoned | busy;
      end
    end
  end

  // CTRL.EN reaches the coefficient SRAM's pins, so it takes rst_n at clock edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_en <= 1'b0;
    end else if (register_write & (address[8:0] == CTRL)) begin
      ctrl_en <= write_data[0];
    end
  end

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_dloop <= 1'b0;
      ctrl_gloop <= 1'b0;
      ctrl_hold <= 1'b0;
      period <= 23'd1;
      kp <= 4'd2;
      ki <= 5'd8;
      kg <= 4'd4;
    end else if (register_write) begin
      if (address[8:0] == CTRL) begin
        ctrl_dloop <= write_data[1];
        ctrl_gloop <= write_data[2];
        ctrl_hold <= write_data[3];
      end

      if (address[8:0] == PERIOD) begin
        period <= write_data[22:0];
      end

      if (address[8:0] == LOOPCFG) begin
        kp <= write_data[3:0];
        ki <= write_data[12:8];
        kg <= write_data[19:16];
      end
    end
  end

  // change events for the period controller and the datapath
  // The write event reaches the coefficient SRAM's pins, so it takes rst_n at clock edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_written <= 1'b0;
    end else begin
      delay_written <= delay_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_enabled <= 1'b0;
    end else begin
      loop_enabled <= register_write & (address[8:0] == CTRL) & ((write_data[1] & ~ctrl_dloop) | (write_data[2] & ~ctrl_gloop));
    end
  end

  // read multiplexer
  always_comb begin
    register_value = '0;
    case (address[8:0])
      CTRL: register_value = {28'd0, ctrl_hold, ctrl_gloop, ctrl_dloop, ctrl_en};
      PERIOD: register_value = {9'd0, period};
      DELAY: register_value = {8'd0, delay_mu, 7'd0, delay_d};
      GAIN: register_value = {gain_q, gain_i};
      LOOPCFG: register_value = {12'd0, kg, 3'd0, ki, 4'd0, kp};
      STATUS: register_value = {14'd0, held, complete_bank, banks};
      LAGIDX: register_value = {15'd0, lag_word[0], 7'd0, lag_word[9:1]};
      LOOPSTAT: register_value = {skipped, updates};
      default: register_value = '0;
    endcase
  end

  // read data, without reset like the address and write data, so that it holds through a main reset until the
  // slave has registered it
  // Every load also needs rst_n, which falls at a clock edge. The handshake registers behind the other terms
  // clear between edges in no set order, so their terms can pulse high on the way and reach the register too
  // late to settle before the next edge.
  always_ff @(posedge clk) begin
    if (rst_n & register_read) begin
      read_data <= register_value;
    end else if (rst_n & finish & lag_done) begin
      read_data <= lag_data;
    end else if (rst_n & finish & ~coef_write) begin
      read_data <= {4'd0, coef_read_data[23:12], 4'd0, coef_read_data[11:0]};
    end
  end

  // LAGIDX, which each LAGDATA read advances by one word
  // The word index wraps at the end of the correlator, which need not be a power of 2.
  assign lag_step = {1'b0, lag_word} + 11'd1;
  assign lag_next = (lag_step >= 11'(2 * TOTAL_LAGS)) ? 10'(lag_step - 11'(2 * TOTAL_LAGS)) : lag_step[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_word <= '0;
    end else if (register_write & (address[8:0] == LAGIDX)) begin
      lag_word <= {write_data[8:0], write_data[16]};
    end else if (finish & lag_done) begin
      lag_word <= lag_next;
    end
  end

  // request to the readout controller
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_request <= 1'b0;
    end else begin
      lag_request <= lag_read;
    end
  end

  // request to the coefficient SRAM, whose pins it reaches, so it takes rst_n at clock edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_request <= 1'b0;
      coef_write <= 1'b0;
      coef_phase <= '0;
      coef_half <= 1'b0;
      coef_write_data <= '0;
    end else begin
      coef_request <= take & coefficient;
      if (take & coefficient) begin
        coef_write <= write;
        coef_phase <= address[8:1];
        coef_half <= address[0];
        coef_write_data <= {write_data[27:16], write_data[11:0]};
      end
    end
  end

endmodule

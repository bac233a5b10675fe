// Period controller

module dtl_period_ctrl
  import dtl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [22:0] period,
  input  logic        hold,
  input  logic        delay_written,
  input  logic        loop_enabled,
  input  logic        delay_changed,
  output logic        pass,
  output logic        pass_first,
  output logic        pass_bank,
  output logic        swap,
  output logic        swap_use,
  output logic        swap_cancel,
  output logic [15:0] banks,
  output logic        complete_bank,
  output logic        held
);

  localparam int SLOT_BITS = $clog2(WORDS);
  localparam int LONG_SETTLE = 4 * LAGS + 16;
  localparam int SHORT_SETTLE = 32;
  localparam int AGE_BITS = $clog2(LONG_SETTLE + 1);
  localparam int SHORT_BITS = $clog2(SHORT_SETTLE + 1);

  logic [SLOT_BITS-1:0] slot;
  logic [22:0]          remaining;
  logic                 started;
  logic                 bank;
  logic                 launch;
  logic                 first;
  logic                 last;
  logic [22:0]          passes;
  logic                 boundary;
  logic                 toggle;
  logic                 bank_held;

  logic [AGE_BITS-1:0]   age_long;
  logic [SHORT_BITS-1:0] age_any;
  logic                  clean_cur;
  logic                  clean_next;
  logic                  change;
  logic                  long_change;
  logic [AGE_BITS-1:0]   long_now;
  logic [SHORT_BITS-1:0] any_now;
  logic                  settled;
  logic                  cancelled;
  logic                 cur_now;
  logic                 next_now;

  // pass launches, one every 2 x LAGS edges from R + 1
  assign launch = (slot == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (slot == SLOT_BITS'(WORDS - 1)) begin
      slot <= '0;
    end else begin
      slot <= slot + 1'b1;
    end
  end

  // period position, M taken at each first pass
  assign passes = (period == '0) ? 23'd1 : period;
  assign first = (remaining == '0);
  assign last = first ? (passes == 23'd1) : (remaining == 23'd1);
  assign boundary = launch & first & started;
  assign toggle = boundary & ~(hold & bank_held);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      started <= 1'b0;
      bank <= 1'b0;
      bank_held <= 1'b0;
    end else if (launch) begin
      remaining <= first ? passes - 23'd1 : remaining - 23'd1;
      started <= 1'b1;
      if (toggle) begin
        bank <= ~bank;
        bank_held <= hold;
      end
    end
  end

  // pass broadcast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= 1'b0;
      pass_first <= 1'b0;
      pass_bank <= 1'b0;
      swap <= 1'b0;
      swap_use <= 1'b0;
    end else begin
      pass <= launch;
      pass_first <= launch & first;
      pass_bank <= bank ^ toggle;
      swap <= toggle;
      swap_use <= toggle & cur_now;
    end
  end

  // ages of the latest change and of the latest long change
  // Change events come registered, one edge after the change. That edge takes the age as 1 and both marks as cleared, which gives the marks that clearing at the change itself would.
  // Every change must have settled, so the long settle of a write runs on under a later loop update's short one.
  assign change = delay_written | loop_enabled | delay_changed;
  assign long_change = delay_written | loop_enabled;
  assign long_now = long_change ? AGE_BITS'(1) : age_long;
  assign any_now = change ? SHORT_BITS'(1) : age_any;
  assign settled = (long_now >= AGE_BITS'(LONG_SETTLE)) & (any_now >= SHORT_BITS'(SHORT_SETTLE));
  assign cur_now = clean_cur & ~change;
  assign next_now = clean_next & ~change;

  // reset release counts as a long change at R + 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_long <= '0;
      age_any <= '0;
    end else begin
      if (long_now != AGE_BITS'(LONG_SETTLE)) begin
        age_long <= long_now + 1'b1;
      end else begin
        age_long <= long_now;
      end
      if (any_now != SHORT_BITS'(SHORT_SETTLE)) begin
        age_any <= any_now + 1'b1;
      end else begin
        age_any <= any_now;
      end
    end
  end

  // A change from the launch of a swap to t0 + 11 cancels that swap's loop update at t0 + 12. The event of a change at t0 + 11 arrives in the cycle before t0 + 12, so it cancels without a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancelled <= 1'b0;
    end else if (toggle) begin
      cancelled <= 1'b0;
    end else if (change) begin
      cancelled <= 1'b1;
    end
  end

  assign swap_cancel = cancelled | change;

  // clean marks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clean_cur <= 1'b0;
      clean_next <= 1'b0;
    end else begin
      clean_cur <= (launch & first) ? next_now : cur_now;
      clean_next <= (launch & last) ? settled : next_now;
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      banks <= '0;
    end else if (boundary) begin
      banks <= banks + 1'b1;
    end
  end

  assign complete_bank = ~bank;
  assign held = bank_held;

endmodule

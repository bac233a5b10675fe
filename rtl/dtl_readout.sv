// Readout controller

module dtl_readout
  import dtl_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 swap,
  input  logic                                 swap_use,
  input  logic [8:0]                           delay_d,
  input  logic                                 lag_request,
  input  logic [9:0]                           lag_word,
  input  logic [PARTITIONS-1:0]                rd_valid_north,
  input  logic [PARTITIONS-1:0][ACC_BITS-1:0]  rd_data_north,
  output logic [PARTITIONS-1:0]                rd_enable,
  output logic [7:0]                           rd_address,
  output logic [5:0][ACC_BITS-1:0]             words,
  output logic                                 words_valid,
  output logic                                 words_use,
  output logic [ACC_BITS-1:0]                  lag_data,
  output logic                                 lag_done
);

  localparam int READS = 6;
  localparam int RETURN_DELAY = 7;
  localparam int WORDS_DONE = 13;

  typedef struct packed {
    logic [1:0] partition;
    logic [7:0] address;
    logic [2:0] index;
  } read_t;

  typedef struct packed {
    logic       valid;
    logic       loop;
    logic [2:0] index;
  } tag_t;

  typedef logic [READS-1:0][2:0] order_t;

  // Read orders by sweep slot, position 0 first. Words: 0 early real, 1 early imaginary, 2 and 3 prompt, 4 and 5 late.
  localparam order_t FORWARD = {3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
  localparam order_t REVERSE = {3'd0, 3'd1, 3'd2, 3'd3, 3'd4, 3'd5};
  localparam order_t EARLY_EVEN = {3'd2, 3'd1, 3'd3, 3'd0, 3'd4, 3'd5};
  localparam order_t EARLY_ODD = {3'd5, 3'd4, 3'd3, 3'd0, 3'd2, 3'd1};
  localparam order_t LATE_EVEN = {3'd4, 3'd3, 3'd5, 3'd2, 3'd1, 3'd0};
  localparam order_t LATE_ODD = {3'd0, 3'd1, 3'd5, 3'd2, 3'd4, 3'd3};

  logic [7:0]            word_present;
  logic [7:0][1:0]       word_partition;
  logic [7:0][7:0]       word_address;
  order_t                order;
  read_t [READS-1:0]     fill;
  logic [2:0]            fill_count;
  read_t [READS-1:0]     queue;
  logic [2:0]            queued;
  logic [2:0]            window;
  logic [3:0]            countdown;
  logic                  lag_pending;
  logic                  lag_issue;
  logic                  lag_present;
  logic [1:0]            lag_partition;
  logic [7:0]            lag_address;
  logic                  use_held;
  tag_t [RETURN_DELAY-1:0] tags;
  tag_t                  returning;
  logic [ACC_BITS-1:0]   selected;

  // instance and word of a global lag
  function automatic logic [9:0] place(input logic [9:0] lag, input logic part);
    logic [1:0] partition;
    logic [9:0] local_lag;
    partition = '0;
    for (int i = 1; i < PARTITIONS; i++) begin
      if (lag >= 10'(i * LAGS)) begin
        partition = 2'(i);
      end
    end
    local_lag = lag - 10'(partition) * 10'(LAGS);
    return {partition, local_lag[6:0], part};
  endfunction

  // place of the six words, lags D - 1 to D + 1
  // Two spare entries fill the index range of the read order and never exist.
  always_comb begin
    word_present = '0;
    word_partition = '0;
    word_address = '0;
    for (int w = 0; w < READS; w++) begin
      logic [9:0] lag;
      lag = {1'b0, delay_d} + 10'(w / 2) - 10'd1;
      word_present[w] = (lag < 10'(TOTAL_LAGS));
      {word_partition[w], word_address[w]} = place(lag, 1'(w % 2));
    end
  end

  // order of the reads
  // Lags on either side of an instance boundary mix, because odd instances sweep in reverse; ties go to the lower instance.
  always_comb begin
    if (word_present[0] && (word_partition[0] != word_partition[2])) begin
      order = word_partition[0][0] ? EARLY_ODD : EARLY_EVEN;
    end else if (word_present[4] && (word_partition[4] != word_partition[2])) begin
      order = word_partition[2][0] ? LATE_ODD : LATE_EVEN;
    end else begin
      order = word_partition[2][0] ? REVERSE : FORWARD;
    end
  end

  // LAGDATA word
  always_comb begin
    logic [9:0] lag_number;
    lag_number = {1'b0, lag_word[9:1]};
    lag_present = (lag_number < 10'(TOTAL_LAGS));
    {lag_partition, lag_address} = place(lag_number, lag_word[0]);
  end

  // LAGDATA waits for an edge outside the six reads of a swap
  assign lag_issue = (lag_request | lag_pending) & (window == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_pending <= 1'b0;
    end else begin
      lag_pending <= (lag_request | lag_pending) & ~lag_issue;
    end
  end

  // words that exist, in read order
  always_comb begin
    fill = '0;
    fill_count = '0;
    for (int p = 0; p < READS; p++) begin
      if (word_present[order[p]]) begin
        fill[fill_count] = '{partition: word_partition[order[p]], address: word_address[order[p]], index: order[p]};
        fill_count = fill_count + 3'd1;
      end
    end
  end

  // queue of the reads, filled the edge after a swap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
      queued <= '0;
      window <= '0;
      use_held <= 1'b0;
    end else if (swap) begin
      queue <= fill;
      queued <= fill_count;
      window <= 3'(READS);
      use_held <= swap_use;
    end else begin
      if (queued != '0) begin
        for (int p = 0; p < READS - 1; p++) begin
          queue[p] <= queue[p+1];
        end
        queue[READS-1] <= '0;
        queued <= queued - 3'd1;
      end
      if (window != '0) begin
        window <= window - 3'd1;
      end
    end
  end

  // request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_enable <= '0;
      rd_address <= '0;
      tags[0] <= '0;
    end else if (queued != '0) begin
      rd_enable <= PARTITIONS'(1) << queue[0].partition;
      rd_address <= queue[0].address;
      tags[0] <= '{valid: 1'b1, loop: 1'b1, index: queue[0].index};
    end else if (lag_issue) begin
      rd_enable <= lag_present ? PARTITIONS'(1) << lag_partition : '0;
      rd_address <= lag_address;
      tags[0] <= '{valid: 1'b1, loop: 1'b0, index: 3'd0};
    end else begin
      rd_enable <= '0;
      tags[0] <= '0;
    end
  end

  // follow each request to its return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tags[RETURN_DELAY-1:1] <= '0;
    end else begin
      tags[RETURN_DELAY-1:1] <= tags[RETURN_DELAY-2:0];
    end
  end

  assign returning = tags[RETURN_DELAY-1];

  // readout multiplexer
  always_comb begin
    selected = '0;
    for (int i = 0; i < PARTITIONS; i++) begin
      if (rd_valid_north[i]) begin
        selected = selected | rd_data_north[i];
      end
    end
  end

  // The loop words are cleared at the swap, so that a lag outside the correlator counts as 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words <= '0;
      lag_data <= '0;
      lag_done <= 1'b0;
    end else begin
      lag_done <= returning.valid & ~returning.loop;
      if (swap) begin
        words <= '0;
      end else if (returning.valid & returning.loop) begin
        words[returning.index] <= selected;
      end
      if (returning.valid & ~returning.loop) begin
        lag_data <= selected;
      end
    end
  end

  // loop words complete at t0 + 7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      countdown <= '0;
      words_valid <= 1'b0;
      words_use <= 1'b0;
    end else begin
      if (swap) begin
        countdown <= 4'(WORDS_DONE);
      end else if (countdown != '0) begin
        countdown <= countdown - 4'd1;
      end
      words_valid <= (countdown == 4'd1);
      words_use <= use_held;
    end
  end

endmodule

// Readout valid across a bank swap

`timescale 1ns/1ps

module dtl_corr_readout_tb;

  import dtl_pkg::*;

  localparam real CLK_PERIOD = 7.52;
  localparam int RESET_CYCLES = 4;
  localparam int OUTPUT_EDGE = 3;
  localparam int WATCH_EDGES = 6;
  localparam int NO_SWAP = -1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rd_en = 1'b0;
  logic [7:0] rd_addr = '0;
  logic sweep_bank = 1'b0;
  logic read_enable;
  logic [7:0] read_address;
  logic [1:0][ACC_BITS-1:0] bank_data;
  logic [1:0][ACC_BITS-1:0] macro_data;
  logic [ACC_BITS-1:0] rd_data;
  logic rd_valid;

  int checks = 0;
  int errors = 0;

  dtl_corr_readout dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .sweep_bank   (sweep_bank),
    .read_enable  (read_enable),
    .read_address (read_address),
    .bank_data    (bank_data),
    .rd_data      (rd_data),
    .rd_valid     (rd_valid)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  // word that a bank holds at an address
  function automatic logic [ACC_BITS-1:0] word(logic bank, logic [7:0] address);
    return ACC_BITS'({7'h58, bank, 16'h5A00, address});
  endfunction

  // bank model: port A read when the sweep leaves the bank free, then the output register
  always @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (read_enable && sweep_bank != 1'(bank)) begin
        macro_data[bank] <= word(1'(bank), read_address);
      end
      bank_data[bank] <= macro_data[bank];
    end
  end

  // count one check
  function automatic void check(bit good, string message);
    checks++;
    if (!good) begin
      errors++;
      $error("readout check: %s", message);
    end
  endfunction

  // One request, with the sweep moved to the other bank after edge a + swap_after, where a
  // is the edge that takes rd_en. Outputs are sampled at the falling edges after a to a + 5.
  task automatic request(string what, logic sweep, logic [7:0] address, int swap_after, bit valid, logic bank);
    int valid_edges;

    $display("readout check: %s, sweep on bank %0d, address 0x%02h", what, sweep, address);
    @(negedge clk);
    sweep_bank = sweep;
    rd_en = 1'b1;
    rd_addr = address;
    valid_edges = 0;

    for (int step = 0; step < WATCH_EDGES; step++) begin
      @(negedge clk);
      rd_en = 1'b0;

      if (rd_valid === 1'b1) valid_edges++;
      if (step == OUTPUT_EDGE && valid) begin
        check(rd_valid === 1'b1, $sformatf("%s: rd_valid %b after edge a + %0d, expected 1", what, rd_valid, step));
        check(rd_data === word(bank, address),
          $sformatf("%s: rd_data 0x%08h, expected 0x%08h from bank %0d", what, rd_data, word(bank, address), bank));
      end else begin
        check(rd_valid === 1'b0, $sformatf("%s: rd_valid %b after edge a + %0d, expected 0", what, rd_valid, step));
      end

      if (step == swap_after) begin
        sweep_bank = ~sweep_bank;
        $display("readout check: sweep moved to bank %0d after edge a + %0d", sweep_bank, step);
      end
    end
    $display("readout check: %s, rd_valid high after %0d edges", what, valid_edges);
  endtask

  initial begin
    // reset
    $display("readout check: reset low");
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(rd_valid === 1'b0 && rd_data === '0, $sformatf("after reset rd_valid %b rd_data 0x%08h", rd_valid, rd_data));

    // steady sweep on either bank, the read takes the free one
    request("no swap", 1'b0, 8'h15, NO_SWAP, 1'b1, 1'b1);
    request("no swap", 1'b1, 8'h3C, NO_SWAP, 1'b1, 1'b0);

    // swap before the read edge, the read takes the new free bank
    request("swap before the port A read", 1'b0, 8'h66, 0, 1'b1, 1'b0);

    // swap between the read and the output edge, no valid word
    request("swap after the port A read", 1'b0, 8'h2A, 1, 1'b0, 1'b0);
    request("swap after the capture", 1'b1, 8'h47, 2, 1'b0, 1'b0);

    // swap after the output edge, the word stands
    request("swap after the output edge", 1'b0, 8'h88, OUTPUT_EDGE, 1'b1, 1'b1);
    request("no swap after the swaps", 1'b1, 8'hEF, NO_SWAP, 1'b1, 1'b0);

    $display("readout check: %0d checks, %0d errors", checks, errors);
    if (checks > 0 && errors == 0) begin
      $display("ECO CHECK PASS (%0d checks, %0d errors)", checks, errors);
    end else begin
      $display("ECO CHECK FAIL (%0d checks, %0d errors)", checks, errors);
      $fatal(1, "readout check failed");
    end
    $finish;
  end

endmodule

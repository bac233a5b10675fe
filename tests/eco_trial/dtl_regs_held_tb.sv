// Sticky hold flag in STATUS

`timescale 1ns/1ps

module dtl_regs_held_tb;

  localparam real CLK_PERIOD = 7.52;
  localparam real PCLK_PERIOD = 20.0;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_PCLK_EDGES = 6;
  localparam int TRANSFER_LIMIT = 50;

  // byte addresses
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h018;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic main_rst_n;
  logic apb_rst_n;
  logic main_ready;

  // APB
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [3:0] pstrb = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  // access across the crossing
  logic request;
  logic [9:0] access_address;
  logic [31:0] access_data;
  logic access_write;
  logic acknowledge;
  logic [31:0] access_read_data;

  // status inputs, clk domain
  logic held = 1'b0;
  logic complete_bank = 1'b0;
  logic [15:0] banks = '0;

  int checks = 0;
  int errors = 0;
  int reads = 0;

  // resets as the top makes them
  dtl_reset_sync u_main_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (main_rst_n)
  );

  dtl_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  dtl_reset_sync u_main_view (
    .clk       (pclk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (main_ready)
  );

  dtl_apb_slave u_apb (
    .pclk            (pclk),
    .presetn         (apb_rst_n),
    .main_ready_sync (main_ready),
    .psel            (psel),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pstrb           (pstrb),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .request         (request),
    .address         (access_address),
    .write_data      (access_data),
    .write           (access_write),
    .acknowledge     (acknowledge),
    .read_data       (access_read_data)
  );

  dtl_regs u_regs (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .request         (request),
    .address         (access_address),
    .write_data      (access_data),
    .write           (access_write),
    .acknowledge     (acknowledge),
    .read_data       (access_read_data),
    .ctrl_en         (),
    .ctrl_dloop      (),
    .ctrl_gloop      (),
    .ctrl_hold       (),
    .period          (),
    .kg              (),
    .kp_next         (),
    .ki_next         (),
    .delay_write     (),
    .gain_write      (),
    .delay_written   (),
    .loop_enabled    (),
    .delay_d         (9'd0),
    .delay_mu        (8'd0),
    .gain_i          (16'd0),
    .gain_q          (16'd0),
    .banks           (banks),
    .complete_bank   (complete_bank),
    .held            (held),
    .updates         (16'd0),
    .skipped         (16'd0),
    .coef_request    (),
    .coef_write      (),
    .coef_phase      (),
    .coef_half       (),
    .coef_write_data (),
    .coef_done       (1'b0),
    .coef_read_data  (24'd0),
    .lag_request     (),
    .lag_word        (),
    .lag_done        (1'b0),
    .lag_data        (32'd0)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // compare one read with its expected word
  function automatic void check(string what, logic [31:0] data, logic error, logic [31:0] expected);
    checks++;
    if (data !== expected || error !== 1'b0) begin
      errors++;
      $error("held check: %s is 0x%08h with pslverr %b, expected 0x%08h with pslverr 0", what, data, error, expected);
    end else begin
      $display("held check: %s is 0x%08h as expected", what, data);
    end
  endfunction

  // read one register through the APB side
  // A transfer that never ends stops the run without a verdict, because it is no check of STATUS.
  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= 1'b0;
    paddr <= address;
    @(posedge pclk);
    penable <= 1'b1;
    for (int edge_count = 0; ; edge_count++) begin
      @(posedge pclk);
      if (pready) break;
      if (edge_count == TRANSFER_LIMIT)
        $fatal(1, "held check: read of 0x%03h not done after %0d pclk edges", address, TRANSFER_LIMIT);
    end
    data = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  // set the hold input at a clk edge
  task automatic set_held(logic value);
    @(posedge clk);
    held <= value;
  endtask

  // read STATUS with fresh BANKS and CBANK fields, and check every field
  task automatic read_status(string what, logic seen);
    logic [31:0] data;
    logic error;
    logic [15:0] banks_value;
    logic bank_value;

    reads++;
    banks_value = 16'hA5C3 ^ 16'(reads * 16'h1111);
    bank_value = reads[0];
    @(posedge clk);
    banks <= banks_value;
    complete_bank <= bank_value;
    repeat (2) @(posedge clk);

    apb_read(STATUS_ADDRESS, data, error);
    check(what, data, error, {13'd0, seen, held, bank_value, banks_value});
  endtask

  initial begin
    logic [31:0] data;
    logic error;

    // reset both sides
    $display("held check: resets low");
    repeat (RESET_CYCLES) @(posedge pclk);
    fork
      begin
        @(posedge clk);
        #(CLK_PERIOD / 4) rst_n = 1'b1;
      end
      begin
        @(posedge pclk);
        #(PCLK_PERIOD / 4) presetn = 1'b1;
      end
    join
    repeat (SETTLE_PCLK_EDGES) @(posedge pclk);
    $display("held check: resets released at %0.2f ns", $realtime);

    read_status("STATUS after reset", 1'b0);

    // one-cycle hold pulse, seen after it ends
    $display("held check: hold pulse of one clk cycle");
    set_held(1'b1);
    set_held(1'b0);
    repeat (4) @(posedge clk);
    apb_read(CTRL_ADDRESS, data, error);
    check("CTRL read after the pulse", data, error, 32'd0);
    read_status("STATUS after the pulse", 1'b1);
    read_status("STATUS again with hold low", 1'b0);

    // hold left high over two reads
    $display("held check: hold high over two reads");
    set_held(1'b1);
    read_status("STATUS with hold high", 1'b1);
    read_status("STATUS again with hold high", 1'b1);

    // hold released, flag set by the last high cycle
    $display("held check: hold low again");
    set_held(1'b0);
    read_status("STATUS after hold fell", 1'b1);
    read_status("STATUS again after hold fell", 1'b0);

    $display("held check: %0d checks, %0d errors", checks, errors);
    if (checks > 0 && errors == 0) begin
      $display("ECO CHECK PASS (%0d checks, %0d errors)", checks, errors);
    end else begin
      $display("ECO CHECK FAIL (%0d checks, %0d errors)", checks, errors);
      $fatal(1, "held check failed");
    end
    $finish;
  end

endmodule

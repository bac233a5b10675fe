// Four-state reset check

`timescale 1ns/1ps

module bislig_dtl_reset_tb;

  localparam real CLK_PERIOD = 7.52;
  localparam real PCLK_PERIOD = 20.0;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CLK_EDGES = 3;
  localparam int SETTLE_PCLK_EDGES = 5;
  localparam int CHECK_CYCLES = 600;
  localparam int MAX_REPORTS = 10;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // west streams
  logic w_ref_valid;
  logic [11:0] w_ref_i;
  logic [11:0] w_ref_q;
  logic w_fb_valid;
  logic [11:0] w_fb_i;
  logic [11:0] w_fb_q;

  // east streams
  wire e_ref_valid;
  wire [11:0] e_ref_i;
  wire [11:0] e_ref_q;
  wire e_fb_valid;
  wire [11:0] e_fb_i;
  wire [11:0] e_fb_q;

  // APB
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [2:0] pprot;
  logic [3:0] pstrb;
  logic [31:0] pwdata;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;

  // test ports, functional mode
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in;
  wire [19:0] scan_out;

  bislig_dtl dut (
    .clk(clk),
    .rst_n(rst_n),
    .w_ref_valid(w_ref_valid),
    .w_ref_i(w_ref_i),
    .w_ref_q(w_ref_q),
    .w_fb_valid(w_fb_valid),
    .w_fb_i(w_fb_i),
    .w_fb_q(w_fb_q),
    .e_ref_valid(e_ref_valid),
    .e_ref_i(e_ref_i),
    .e_ref_q(e_ref_q),
    .e_fb_valid(e_fb_valid),
    .e_fb_i(e_fb_i),
    .e_fb_q(e_fb_q),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pprot(pprot),
    .pstrb(pstrb),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  bit main_checking = 1'b0;
  bit apb_checking = 1'b0;
  int main_checks = 0;
  int apb_checks = 0;
  int failures = 0;

  // set every data input to one value
  task automatic drive_inputs(logic value);
    w_ref_valid = value;
    w_ref_i = {12{value}};
    w_ref_q = {12{value}};
    w_fb_valid = value;
    w_fb_i = {12{value}};
    w_fb_q = {12{value}};
    psel = value;
    penable = value;
    pwrite = value;
    paddr = {12{value}};
    pprot = {3{value}};
    pstrb = {4{value}};
    pwdata = {32{value}};
    scan_in = {20{value}};
  endtask

  // report one bad output
  function automatic void report(string name, string value);
    failures++;
    if (failures <= MAX_REPORTS)
      $error("output %s is %s at %0.2f ns", name, value, $realtime);
    else if (failures == MAX_REPORTS + 1)
      $display("reset check: further bad outputs are counted only");
  endfunction

  // Sample away from both edges so that no register is caught mid-update.
  always @(negedge clk) begin
    if (main_checking) begin
      main_checks++;
      if ($isunknown(e_ref_valid)) report("e_ref_valid", $sformatf("%b", e_ref_valid));
      if ($isunknown(e_ref_i)) report("e_ref_i", $sformatf("%b", e_ref_i));
      if ($isunknown(e_ref_q)) report("e_ref_q", $sformatf("%b", e_ref_q));
      if ($isunknown(e_fb_valid)) report("e_fb_valid", $sformatf("%b", e_fb_valid));
      if ($isunknown(e_fb_i)) report("e_fb_i", $sformatf("%b", e_fb_i));
      if ($isunknown(e_fb_q)) report("e_fb_q", $sformatf("%b", e_fb_q));
      if ($isunknown(scan_out)) report("scan_out", $sformatf("%b", scan_out));
      if (!$isunknown({e_ref_valid, e_ref_i, e_ref_q}) && !e_ref_valid && (e_ref_i != '0 || e_ref_q != '0))
        report("e_ref_i/e_ref_q while invalid", $sformatf("%h/%h", e_ref_i, e_ref_q));
      if (!$isunknown({e_fb_valid, e_fb_i, e_fb_q}) && !e_fb_valid && (e_fb_i != '0 || e_fb_q != '0))
        report("e_fb_i/e_fb_q while invalid", $sformatf("%h/%h", e_fb_i, e_fb_q));
    end
  end

  always @(negedge pclk) begin
    if (apb_checking) begin
      apb_checks++;
      if ($isunknown(pready)) report("pready", $sformatf("%b", pready));
      if ($isunknown(pslverr)) report("pslverr", $sformatf("%b", pslverr));
    end
  end

  initial begin
    $display("reset check: both resets low, data inputs unknown");
    drive_inputs(1'bx);
    repeat (RESET_CYCLES) @(posedge pclk);

    $display("reset check: both resets low, data inputs 0");
    drive_inputs(1'b0);
    repeat (RESET_CYCLES) @(posedge pclk);

    // release each reset a quarter period after an edge of its clock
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
    $display("reset check: resets released at %0.2f ns", $realtime);

    // keep the stream data unknown with valid low, and the APB idle with unknown fields
    w_ref_i = 'x;
    w_ref_q = 'x;
    w_fb_i = 'x;
    w_fb_q = 'x;
    pwrite = 1'bx;
    paddr = 'x;
    pprot = 'x;
    pstrb = 'x;
    pwdata = 'x;
    scan_in = 'x;

    fork
      begin
        repeat (SETTLE_CLK_EDGES) @(posedge clk);
        main_checking = 1'b1;
        $display("reset check: checking the clk side every cycle from %0.2f ns", $realtime);
      end
      begin
        repeat (SETTLE_PCLK_EDGES) @(posedge pclk);
        apb_checking = 1'b1;
        $display("reset check: checking the pclk side every cycle from %0.2f ns", $realtime);
      end
    join

    for (int cycle = 100; cycle <= CHECK_CYCLES; cycle += 100) begin
      repeat (100) @(posedge clk);
      $display("reset check: %0d clk cycles, %0d bad outputs so far", cycle, failures);
    end
    main_checking = 1'b0;
    apb_checking = 1'b0;

    $display("reset check: %0d clk and %0d pclk samples, %0d bad outputs", main_checks, apb_checks, failures);
    if (failures == 0 && main_checks > 0 && apb_checks > 0)
      $display("RESET CHECK PASS");
    else
      $error("RESET CHECK FAIL");
    $finish;
  end

endmodule

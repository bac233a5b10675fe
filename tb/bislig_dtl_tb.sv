`timescale 1ns/1ps

// Bislig-DTL top-level testbench

module bislig_dtl_tb;

  localparam int PROGRESS_EDGES = 5000;
  localparam int APB_HANG_EDGES = 200;
  localparam int WATCHDOG_MARGIN_EDGES = 2000;
  localparam int LOOP_UPDATE_LIMIT = 18;
  localparam int ALL_LAGS = 512;

  // register word addresses (paddr[11:2])
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_PERIOD = 10'h002;
  localparam logic [9:0] WORD_DELAY = 10'h003;
  localparam logic [9:0] WORD_GAIN = 10'h004;
  localparam logic [9:0] WORD_LAGIDX = 10'h007;
  localparam logic [9:0] WORD_LAGDATA = 10'h008;

  // main-side registers that the figures follow, COEF as a count of writes
  localparam int REG_CTRL = 0;
  localparam int REG_PERIOD = 1;
  localparam int REG_DELAY = 2;
  localparam int REG_GAIN = 3;
  localparam int REG_COEF = 4;
  localparam int REGISTERS = 5;

  // clocks and resets
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;

  // west streams
  logic w_ref_valid = 1'b0;
  logic [11:0] w_ref_i = '0;
  logic [11:0] w_ref_q = '0;
  logic w_fb_valid = 1'b0;
  logic [11:0] w_fb_i = '0;
  logic [11:0] w_fb_q = '0;

  // east streams
  wire e_ref_valid;
  wire [11:0] e_ref_i;
  wire [11:0] e_ref_q;
  wire e_fb_valid;
  wire [11:0] e_fb_i;
  wire [11:0] e_fb_q;

  // APB
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [2:0] pprot = '0;
  logic [3:0] pstrb = '0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;

  // test ports
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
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

  // run state
  string test_name = "";
  bit latency_run = 1'b0;
  real period_ns = 7.52;
  int errors = 0;
  int max_reports = 20;
  int east_mismatches = 0;
  int apb_mismatches = 0;
  int cycles = 0;
  bit case_ready = 1'b0;
  bit clk_done = 1'b0;
  bit apb_done = 1'b0;
  int clk_file = 0;

  // per-edge records, index k is clk rising edge k
  logic [51:0] west_at [];
  logic [51:0] east_at [];
  bit rst_at [];
  logic [REGISTERS-1:0][31:0] register_at [];
  logic [REGISTERS-1:0] unsure_at [];

  // APB case
  int reset_edge [$];
  bit reset_level [$];
  int transfer_edge [$];
  bit transfer_write [$];
  logic [11:0] transfer_addr [$];
  logic [31:0] transfer_wdata [$];
  logic [3:0] transfer_strb [$];
  logic [31:0] transfer_rdata [$];
  bit transfer_rdata_known [$];
  bit transfer_slverr [$];
  int transfer_end [$];

  // APB writes on their way to the main side
  bit flight_active = 1'b0;
  real flight_start = 0.0;
  logic [9:0] flight_word = '0;
  real done_start [$];
  real done_stop [$];
  logic [9:0] done_word [$];
  logic [31:0] done_data [$];

  // main-side copies of the written registers
  logic [31:0] main_register [REGISTERS];
  int main_resets = 0;

  // APB-side observations
  int id_reads = 0;
  int id_lags = 0;
  int apb_resets_seen = 0;
  logic [31:0] apb_period = 32'd1;
  logic [8:0] lag_index = '0;
  bit lag_part = 1'b0;
  logic [31:0] real_part [ALL_LAGS];
  bit real_seen [ALL_LAGS];
  int lagdata_reads = 0;
  logic [31:0] lagdata_period = '0;
  bit lagdata_period_mixed = 1'b0;

  // latency run
  int ref_seen_at [bit [23:0]];
  int fb_seen_at [bit [23:0]];
  int ref_latency_min = 1 << 30;
  int ref_latency_max = -1;
  int ref_latency_count = 0;
  int fb_latency_min = 1 << 30;
  int fb_latency_max = -1;
  int fb_latency_count = 0;

  // presetn synchronizer view
  int apb_release_edges = 0;

  // report one failed check
  function automatic void report(string message);
    errors++;
    if (errors <= max_reports)
      $display("check failed: %s", message);
    else if (errors == max_reports + 1)
      $display("further failures are counted only");
  endfunction

  // wait until an absolute time in ns
  task automatic wait_until(real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  // read the next line that is not a comment
  function automatic bit next_line(int file, output string line);
    line = "";
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0)
        return 1'b0;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n" || line[0] == " ")
        continue;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // a token of exactly the given number of hex digits
  function automatic bit is_hex(string token, int digits);
    if (token.len() != digits)
      return 1'b0;
    for (int i = 0; i < digits; i++)
      if (!((token[i] >= "0" && token[i] <= "9") || (token[i] >= "a" && token[i] <= "f") || (token[i] >= "A" && token[i] <= "F")))
        return 1'b0;
    return 1'b1;
  endfunction

  // main clock, rising edge k at (k + 1/2) periods
  initial begin
    longint k;
    void'($value$plusargs("period_ns=%f", period_ns));
    k = 0;
    forever begin
      wait_until((k + 0.5) * period_ns);
      clk = 1'b1;
      wait_until((k + 1.0) * period_ns);
      clk = 1'b0;
      k++;
    end
  end

  // APB clock, rising edge j at 11 + 20j ns
  initial begin
    #11;
    forever begin
      pclk = 1'b1;
      #10;
      pclk = 1'b0;
      #10;
    end
  end

  // load the APB case and the clk header
  task automatic load_case();
    string case_path;
    string line;
    string kind;
    string rdata_token;
    int file;
    int count;
    int edge_number;
    int value;
    int last_end;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [3:0] strb;
    logic [31:0] rdata;
    int slverr;
    int end_edge;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("reports=%d", max_reports));
    if (!$value$plusargs("test=%s", test_name)) begin
      report("no +test= given");
      return;
    end

    latency_run = (test_name == "latency");
    case_path = $sformatf("tests/cases/l%0d/%s", dtl_pkg::LAGS, test_name);
    clk_file = $fopen({case_path, ".clk"}, "r");
    if (clk_file == 0) begin
      report({"cannot open ", case_path, ".clk"});
      return;
    end
    if (!next_line(clk_file, line) || $sscanf(line, "C %d", cycles) != 1 || cycles <= 0) begin
      report("the clk case does not start with its edge count");
      return;
    end

    file = $fopen({case_path, ".apb"}, "r");
    if (file == 0) begin
      report({"cannot open ", case_path, ".apb"});
      return;
    end
    last_end = -1;
    while (next_line(file, line)) begin
      if (line[0] == "Q") begin
        count = $sscanf(line, "Q %d %d", edge_number, value);
        if (count != 2) begin
          report({"bad APB case line: ", line});
          continue;
        end
        reset_edge.push_back(edge_number);
        reset_level.push_back(value != 0);
      end
      else if (line[0] == "A") begin
        count = $sscanf(line, "A %d %s %h %h %h %s %d %d",
                        edge_number, kind, addr, wdata, strb, rdata_token, slverr, end_edge);
        if (count != 8 || (kind != "r" && kind != "w")) begin
          report({"bad APB case line: ", line});
          continue;
        end
        if (edge_number < last_end + 1)
          report($sformatf("APB case: transfer at edge %0d starts before edge %0d", edge_number, last_end + 1));
        last_end = end_edge;
        rdata = '0;
        if (rdata_token != "x") begin
          if (!is_hex(rdata_token, 8))
            report({"bad read data in APB case line: ", line});
          void'($sscanf(rdata_token, "%h", rdata));
        end
        transfer_edge.push_back(edge_number);
        transfer_write.push_back(kind == "w");
        transfer_addr.push_back(addr);
        transfer_wdata.push_back(wdata);
        transfer_strb.push_back(strb);
        transfer_rdata.push_back(rdata);
        transfer_rdata_known.push_back(rdata_token != "x");
        transfer_slverr.push_back(slverr != 0);
        transfer_end.push_back(end_edge);
      end
      else begin
        report({"bad APB case line: ", line});
      end
    end
    $fclose(file);

    west_at = new[cycles + 1];
    east_at = new[cycles + 1];
    rst_at = new[cycles + 1];
    register_at = new[cycles + 1];
    unsure_at = new[cycles + 1];
    main_register[REG_COEF] = '0;
    reset_main_copies();

    $display("test %s: %0d clk edges, %0d APB transfers, clk period %.3f ns",
             test_name, cycles, transfer_edge.size(), period_ns);
    case_ready = 1'b1;
  endtask

  // reset values of the followed registers
  function automatic void reset_main_copies();
    main_register[REG_CTRL] = 32'h0;
    main_register[REG_PERIOD] = 32'h1;
    main_register[REG_DELAY] = 32'h0;
    main_register[REG_GAIN] = 32'h0000_4000;
  endfunction

  // followed register of an APB word address
  function automatic int register_of(logic [9:0] word);
    case (word)
      WORD_CTRL: return REG_CTRL;
      WORD_PERIOD: return REG_PERIOD;
      WORD_DELAY: return REG_DELAY;
      WORD_GAIN: return REG_GAIN;
      default: return word[9] ? REG_COEF : -1;
    endcase
  endfunction

  // follow the written registers up to rising edge k
  function automatic void take_register_snapshot(int k);
    real edge_time;
    int r;
    logic [REGISTERS-1:0][31:0] values;
    logic [REGISTERS-1:0] unsure;
    edge_time = (k + 0.5) * period_ns;

    // apply writes that ended before the edge
    while (done_stop.size() > 0 && done_stop[0] < edge_time) begin
      r = register_of(done_word[0]);
      if (r == REG_COEF)
        main_register[r] = main_register[r] + 1;
      else if (r >= 0)
        main_register[r] = done_data[0];
      void'(done_start.pop_front());
      void'(done_stop.pop_front());
      void'(done_word.pop_front());
      void'(done_data.pop_front());
    end
    if (!rst_at[k])
      reset_main_copies();

    // a write in flight may land before or after the edge
    unsure = '0;
    for (int i = 0; i < done_start.size(); i++) begin
      r = register_of(done_word[i]);
      if (r >= 0 && done_start[i] < edge_time)
        unsure[r] = 1'b1;
    end
    if (flight_active && flight_start < edge_time) begin
      r = register_of(flight_word);
      if (r >= 0)
        unsure[r] = 1'b1;
    end

    for (r = 0; r < REGISTERS; r++)
      values[r] = main_register[r];
    register_at[k] = values;
    unsure_at[k] = unsure;
  endfunction

  // feedback after the gain stage, as the east port shows it
  function automatic logic [23:0] gain_corrected(logic [11:0] fi, logic [11:0] fq, logic [31:0] gain);
    longint yi;
    longint yq;
    yi = longint'($signed(fi)) * longint'($signed(gain[15:0])) - longint'($signed(fq)) * longint'($signed(gain[31:16]));
    yq = longint'($signed(fi)) * longint'($signed(gain[31:16])) + longint'($signed(fq)) * longint'($signed(gain[15:0]));
    yi = (yi + 8192) >>> 14;
    yq = (yq + 8192) >>> 14;
    if (yi > 2047)
      yi = 2047;
    if (yi < -2048)
      yi = -2048;
    if (yq > 2047)
      yq = 2047;
    if (yq < -2048)
      yq = -2048;
    return {yi[11:0], yq[11:0]};
  endfunction

  // The estimator takes the east word seen after edge k at edge k + 1, so
  // that edge is its east port cycle, as the west port cycle is the edge
  // that captures a sample.
  function automatic void measure_latency(int k);
    logic [51:0] east;
    logic [51:0] west;
    int west_edge;
    int latency;
    bit steady;
    east = east_at[k];

    // feedback captured at k - 1 met the gain held before edge k
    if (k >= 1 && !unsure_at[k][REG_GAIN]) begin
      west = west_at[k - 1];
      if (west[24])
        fb_seen_at[gain_corrected(west[23:12], west[11:0], register_at[k][REG_GAIN])] = k - 1;
    end

    if (east[24] && fb_seen_at.exists(east[23:0])) begin
      west_edge = fb_seen_at[east[23:0]];
      latency = k + 1 - west_edge;
      fb_latency_count++;
      if (latency < fb_latency_min)
        fb_latency_min = latency;
      if (latency > fb_latency_max)
        fb_latency_max = latency;
    end

    // the reference left the delay memory at k - 7, so D must be steady around it
    if (east[49] && k >= 10 && ref_seen_at.exists(east[48:25])) begin
      steady = 1'b1;
      for (int r = k - 10; r <= k - 5; r++)
        if (unsure_at[r][REG_DELAY] || register_at[r][REG_DELAY][8:0] != register_at[k - 7][REG_DELAY][8:0])
          steady = 1'b0;
      if (steady) begin
        west_edge = ref_seen_at[east[48:25]];
        latency = k + 1 - west_edge - int'(register_at[k - 7][REG_DELAY][8:0]);
        ref_latency_count++;
        if (latency < ref_latency_min)
          ref_latency_min = latency;
        if (latency > ref_latency_max)
          ref_latency_max = latency;
      end
    end
  endfunction

  // compare the east ports after edge k
  function automatic void check_east(int k, logic [51:0] expected, bit known);
    logic [51:0] seen;
    seen = {2'b00, e_ref_valid, e_ref_i, e_ref_q, e_fb_valid, e_fb_i, e_fb_q};
    east_at[k] = seen;

    if (known && seen !== expected) begin
      east_mismatches++;
      report($sformatf("edge %0d: east expected %013h seen %013h", k, expected, seen));
    end

    // data is zero while its valid bit is low
    if (known) begin
      if (!seen[49] && seen[48:25] != 0)
        report($sformatf("edge %0d: e_ref data %06h while e_ref_valid is 0", k, seen[48:25]));
      if (!seen[24] && seen[23:0] != 0)
        report($sformatf("edge %0d: e_fb data %06h while e_fb_valid is 0", k, seen[23:0]));
    end
  endfunction

  // play the clk case, one line group per rising edge
  task automatic play_clk();
    string line;
    int count;
    int line_edge;
    int value;
    logic [51:0] west;
    logic [51:0] expected;
    logic [51:0] expected_next;
    string east_token;
    bit known;
    bit known_next;

    known = 1'b0;
    expected = '0;
    for (int k = 0; k <= cycles; k++) begin
      if (k > 0) begin
        @(negedge clk);
        take_register_snapshot(k - 1);
        check_east(k - 1, expected, known);
        if (latency_run)
          measure_latency(k - 1);
        if (k % PROGRESS_EDGES == 0)
          $display("edge %0d of %0d, %0d failed checks", k, cycles, errors);
      end
      if (k == cycles)
        break;

      // resets, then the west inputs of edge k
      known_next = 1'b0;
      expected_next = '0;
      forever begin
        if (!next_line(clk_file, line)) begin
          report($sformatf("clk case ends before edge %0d", k));
          clk_done = 1'b1;
          return;
        end
        if (line[0] == "P") begin
          count = $sscanf(line, "P %d %d", line_edge, value);
          if (count != 2 || line_edge != k)
            report({"bad clk case line: ", line});
          if (value != 0 && !rst_n)
            $display("edge %0d: rst_n released", k);
          if (value == 0 && rst_n)
            main_resets++;
          rst_n = (value != 0);
          continue;
        end
        count = $sscanf(line, "S %d %h %s", line_edge, west, east_token);
        if (count != 3 || line_edge != k) begin
          report({"bad clk case line: ", line});
          continue;
        end
        break;
      end

      if (east_token != "x") begin
        if (!is_hex(east_token, 13))
          report({"bad east word in clk case line: ", line});
        void'($sscanf(east_token, "%h", expected_next));
        known_next = 1'b1;
      end
      rst_at[k] = rst_n;
      west_at[k] = west;
      w_ref_valid = west[49];
      w_ref_i = west[48:37];
      w_ref_q = west[36:25];
      w_fb_valid = west[24];
      w_fb_i = west[23:12];
      w_fb_q = west[11:0];
      if (latency_run && west[49])
        ref_seen_at[west[48:25]] = k;
      expected = expected_next;
      known = known_next;
    end
    $fclose(clk_file);
    clk_done = 1'b1;
  endtask

  // follow the APB-side registers at the end of a transfer
  function automatic void note_transfer(int index, logic [31:0] data, bit slverr);
    logic [9:0] word;
    word = transfer_addr[index][11:2];

    // a main reset clears LAGIDX and PERIOD
    if (apb_resets_seen != main_resets) begin
      apb_resets_seen = main_resets;
      lag_index = '0;
      lag_part = 1'b0;
      apb_period = 32'd1;
    end
    if (slverr)
      return;

    if (!transfer_write[index] && word == WORD_ID) begin
      if (id_reads > 0 && id_lags != int'(data[15:0]))
        report($sformatf("ID gives %0d lags, earlier %0d", data[15:0], id_lags));
      id_lags = int'(data[15:0]);
      id_reads++;
    end
    if (transfer_write[index] && word == WORD_PERIOD)
      apb_period = transfer_wdata[index];
    if (transfer_write[index] && word == WORD_LAGIDX) begin
      lag_index = transfer_wdata[index][8:0];
      lag_part = transfer_wdata[index][16];
    end
    if (!transfer_write[index] && word == WORD_LAGDATA) begin
      if (!lag_part) begin
        real_part[lag_index] = data;
        real_seen[lag_index] = 1'b1;
      end
      if (lagdata_reads > 0 && lagdata_period != apb_period)
        lagdata_period_mixed = 1'b1;
      lagdata_period = apb_period;
      lagdata_reads++;
      if (lag_part)
        lag_index = lag_index + 1'b1;
      lag_part = !lag_part;
    end
  endfunction

  // play the APB case, one step per pclk edge j at 1 + 20j ns
  task automatic play_apb();
    int slot;
    int next_transfer;
    int next_reset;
    int current;
    int setup_slot;
    int idle_slot;
    bit busy;
    bit reset_now;

    slot = 0;
    next_transfer = 0;
    next_reset = 0;
    current = -1;
    setup_slot = 0;
    idle_slot = -1;
    busy = 1'b0;
    while (next_transfer < transfer_edge.size() || next_reset < reset_edge.size() || busy || idle_slot >= 0) begin
      wait_until(1.0 + 20.0 * slot);

      // resets of this edge
      reset_now = 1'b0;
      while (next_reset < reset_edge.size() && reset_edge[next_reset] <= slot) begin
        if (reset_edge[next_reset] < slot)
          report($sformatf("APB case: presetn line for edge %0d out of order", reset_edge[next_reset]));
        if (!reset_level[next_reset] && presetn)
          $display("APB edge %0d: presetn asserted", slot);
        presetn = reset_level[next_reset];
        next_reset++;
        reset_now = 1'b1;
      end

      // let an asynchronous reset settle before sampling
      if (reset_now)
        #0.01;

      // access phase
      if (busy && slot > setup_slot) begin
        if (slot == setup_slot + 1)
          penable = 1'b1;
        if (pready === 1'b1) begin
          if (slot != transfer_end[current]
              || pslverr !== transfer_slverr[current]
              || (!transfer_write[current] && transfer_rdata_known[current] && prdata !== transfer_rdata[current]))
            apb_mismatches++;
          if (slot != transfer_end[current])
            report($sformatf("APB transfer at edge %0d to %03h: ends at edge %0d, expected %0d",
                             setup_slot, transfer_addr[current], slot, transfer_end[current]));
          if (pslverr !== transfer_slverr[current])
            report($sformatf("APB transfer at edge %0d to %03h: pslverr %b, expected %b",
                             setup_slot, transfer_addr[current], pslverr, transfer_slverr[current]));
          if (!transfer_write[current] && transfer_rdata_known[current] && prdata !== transfer_rdata[current])
            report($sformatf("APB read at edge %0d of %03h: prdata %08h, expected %08h",
                             setup_slot, transfer_addr[current], prdata, transfer_rdata[current]));
          note_transfer(current, prdata, pslverr);
          if (transfer_write[current] && pslverr === 1'b0) begin
            done_start.push_back(1.0 + 20.0 * setup_slot);
            done_stop.push_back(11.0 + 20.0 * slot);
            done_word.push_back(transfer_addr[current][11:2]);
            done_data.push_back(transfer_wdata[current]);
          end
          flight_active = 1'b0;
          busy = 1'b0;
          idle_slot = slot + 1;
        end
        else if (slot - setup_slot >= APB_HANG_EDGES && slot > transfer_end[current] + APB_HANG_EDGES) begin
          report($sformatf("APB transfer at edge %0d to %03h never ends", setup_slot, transfer_addr[current]));
          flight_active = 1'b0;
          busy = 1'b0;
          psel = 1'b0;
          penable = 1'b0;
          idle_slot = -1;
        end
      end

      // setup phase of the next transfer, or idle
      if (!busy) begin
        if (next_transfer < transfer_edge.size() && transfer_edge[next_transfer] <= slot
            && (idle_slot < 0 || slot >= idle_slot)) begin
          current = next_transfer;
          next_transfer++;
          setup_slot = slot;
          busy = 1'b1;
          idle_slot = -1;
          psel = 1'b1;
          penable = 1'b0;
          pwrite = transfer_write[current];
          paddr = transfer_addr[current];
          pwdata = transfer_wdata[current];
          pstrb = transfer_strb[current];
          pprot = 3'b000;
          flight_active = transfer_write[current];
          flight_start = 1.0 + 20.0 * slot;
          flight_word = transfer_addr[current][11:2];
        end
        else if (idle_slot >= 0 && slot >= idle_slot) begin
          psel = 1'b0;
          penable = 1'b0;
          idle_slot = -1;
        end
      end
      slot++;
    end
    apb_done = 1'b1;
  endtask

  // presetn is released through two pclk flops
  always @(posedge pclk or negedge presetn) begin
    if (!presetn)
      apb_release_edges <= 0;
    else if (apb_release_edges < 3)
      apb_release_edges <= apb_release_edges + 1;
  end

  // pready stays low while the slave is held in reset
  always @(posedge pready) begin
    if (!presetn && $realtime > 11.0)
      report($sformatf("pready rose at %.1f ns while presetn is low", $realtime));
  end

  // check before every pclk edge after the first, which applies the reset
  initial begin
    int j;
    wait (case_ready);
    j = 1;
    forever begin
      wait_until(10.0 + 20.0 * j);
      if (pready === 1'b1 && (!presetn || apb_release_edges < 3))
        report($sformatf("APB edge %0d: pready high while presetn's synchronizer holds the slave in reset", j));
      j++;
    end
  end

  // sign products per cycle from the held bank
  function automatic void workload_figure();
    longint sum;
    longint integration;
    longint periods;
    int missing;
    int wrong;

    if (id_lags <= 0) begin
      report("workload: no ID read, so LAGS is not known");
      return;
    end
    periods = (lagdata_period[22:0] == 0) ? 1 : longint'(lagdata_period[22:0]);
    integration = periods * 2 * id_lags;
    if (lagdata_period_mixed)
      report("workload: PERIOD changed between LAGDATA reads");

    sum = 0;
    missing = 0;
    wrong = 0;
    for (int lag = 0; lag < 4 * id_lags; lag++) begin
      if (!real_seen[lag]) begin
        missing++;
        continue;
      end
      sum += longint'($signed(real_part[lag]));
      if (longint'($signed(real_part[lag])) != integration) begin
        wrong++;
        if (wrong <= 4)
          report($sformatf("workload: lag %0d real part %0d, expected %0d", lag, $signed(real_part[lag]), integration));
      end
    end
    if (missing > 0) begin
      report($sformatf("workload: %0d lags were not read", missing));
      return;
    end
    if (wrong > 0)
      report($sformatf("workload: %0d lags integrated with gaps", wrong));
    $display("FIGURE sign_products_per_cycle %0d", 2 * sum / integration);
  endfunction

  // sample value as an integer
  function automatic int sample(logic [11:0] value);
    return int'($signed(value));
  endfunction

  // a change of step between three consecutive reference words
  function automatic bit step_changes(logic [51:0] a, logic [51:0] b, logic [51:0] c);
    return (sample(c[48:37]) - sample(b[48:37]) != sample(b[48:37]) - sample(a[48:37]))
        || (sample(c[36:25]) - sample(b[36:25]) != sample(b[36:25]) - sample(a[36:25]));
  endfunction

  // period length and hold mode that the launch at edge k takes
  function automatic void launch_settings(int k, int stop_edge, output int passes, output bit hold);
    int earlier;
    int later;
    earlier = (k - 16 < 0) ? 0 : k - 16;
    later = (k + 16 >= stop_edge) ? stop_edge - 1 : k + 16;

    // a write in flight only matters if it changes M or HOLD
    if ((unsure_at[k][REG_PERIOD] && register_at[earlier][REG_PERIOD][22:0] != register_at[later][REG_PERIOD][22:0])
        || (unsure_at[k][REG_CTRL] && register_at[earlier][REG_CTRL][3] != register_at[later][REG_CTRL][3]))
      report($sformatf("tracking: PERIOD or CTRL written too close to the launch at edge %0d", k));
    passes = (register_at[k][REG_PERIOD][22:0] != 0) ? int'(register_at[k][REG_PERIOD][22:0]) : 1;
    hold = register_at[k][REG_CTRL][3];
  endfunction

  // loop update latency over every swap of the run
  function automatic void loop_update_figure();
    int pass_edges;
    int ramp_breaks [];
    int release_edge;
    int stop_edge;
    int launch;
    int passes;
    int window_end;
    int t0;
    bit held;
    bit hold;
    bit quiet;
    int found_fb;
    int found_ref;
    int update;
    int worst;
    int measured;
    int swaps;
    int delay;
    int first;
    int last;
    logic [51:0] west;

    if (id_lags <= 0) begin
      report("tracking: no ID read, so LAGS is not known");
      return;
    end
    pass_edges = 2 * id_lags;

    // west reference edges that break a steady ramp
    ramp_breaks = new[cycles + 1];
    ramp_breaks[0] = 1;
    for (int k = 1; k < cycles; k++) begin
      ramp_breaks[k] = ramp_breaks[k - 1];
      if (k < 2 || !west_at[k][49] || !west_at[k - 1][49] || !west_at[k - 2][49]
          || step_changes(west_at[k - 2], west_at[k - 1], west_at[k]))
        ramp_breaks[k]++;
    end

    worst = -1;
    measured = 0;
    swaps = 0;
    release_edge = 1;
    while (release_edge < cycles) begin

      // the bench released rst_n before edge release_edge, so R is the next edge
      if (!(rst_at[release_edge] && !rst_at[release_edge - 1])) begin
        release_edge++;
        continue;
      end
      stop_edge = release_edge;
      while (stop_edge < cycles && rst_at[stop_edge])
        stop_edge++;

      // launch of the first pass after reset, which takes bank 0
      launch = release_edge + 2;
      held = 1'b0;
      if (launch >= stop_edge) begin
        release_edge = stop_edge + 1;
        continue;
      end
      launch_settings(launch, stop_edge, passes, hold);
      launch += passes * pass_edges;

      // every later first pass
      while (launch < stop_edge) begin
        launch_settings(launch, stop_edge, passes, hold);
        if (!(hold && held)) begin
          held = hold;
          t0 = launch + 7;
          window_end = launch + passes * pass_edges + 7;
          if (window_end > stop_edge)
            window_end = stop_edge;
          swaps++;

          // skip swaps near software writes that move the east outputs
          quiet = 1'b1;
          first = (t0 - 32 < 0) ? 0 : t0 - 32;
          for (int k = first; k < window_end; k++)
            if (unsure_at[k][REG_CTRL] || unsure_at[k][REG_DELAY] || unsure_at[k][REG_GAIN] || unsure_at[k][REG_COEF]
                || register_at[k][REG_CTRL] != register_at[first][REG_CTRL]
                || register_at[k][REG_DELAY] != register_at[first][REG_DELAY]
                || register_at[k][REG_GAIN] != register_at[first][REG_GAIN]
                || register_at[k][REG_COEF] != register_at[first][REG_COEF])
              quiet = 1'b0;

          // first east change after t0 on each stream
          found_fb = -1;
          found_ref = -1;
          for (int k = t0 + 1; quiet && k < window_end && (found_fb < 0 || found_ref < 0); k++) begin
            west = west_at[k - 8];
            if (found_fb < 0 && k >= 9 && east_at[k][24:0] != east_at[k - 1][24:0]
                && west[24] && west[24:0] == west_at[k - 9][24:0])
              found_fb = k - 7 - t0;
            delay = int'(register_at[k][REG_DELAY][8:0]);
            first = k - 15 - delay - 32;
            last = k - 8 - delay + 32;
            if (last >= k)
              last = k - 1;
            if (found_ref < 0 && first >= 1 && ramp_breaks[last] == ramp_breaks[first - 1]
                && east_at[k][49] && east_at[k - 1][49] && east_at[k - 2][49]
                && step_changes(east_at[k - 2], east_at[k - 1], east_at[k]))
              found_ref = k - 6 - t0;
          end
          if (found_fb >= 0 || found_ref >= 0) begin
            update = (found_fb > found_ref) ? found_fb : found_ref;
            measured++;
            if (measured <= 8)
              $display("swap with t0 at edge %0d: update after %0d cycles (feedback %0d, reference %0d)",
                       t0, update, found_fb, found_ref);
            if (update > worst)
              worst = update;
            if (update > LOOP_UPDATE_LIMIT)
              report($sformatf("swap with t0 at edge %0d: update after %0d cycles", t0, update));
          end
        end
        launch += passes * pass_edges;
      end
      release_edge = stop_edge + 1;
    end

    $display("tracking: %0d swaps, %0d loop updates seen at the east ports", swaps, measured);
    if (measured == 0)
      report("tracking: no loop update seen at the east ports");
    else
      $display("FIGURE loop_update_cycles %0d", worst);
  endfunction

  // figures and verdict
  task automatic finish_run(bit timed_out);
    if (timed_out)
      report($sformatf("watchdog: run not finished at %.0f ns", $realtime));

    if (case_ready) begin
      if (id_reads == 0)
        report("no ID read in this run");
      else
        $display("FIGURE lags_per_partition %0d", id_lags);

      if (test_name == "latency" && !timed_out) begin
        $display("latency: %0d reference and %0d feedback samples matched by value", ref_latency_count, fb_latency_count);
        if (ref_latency_count == 0 || fb_latency_count == 0)
          report("latency: no ramp sample matched at the east ports");
        if (ref_latency_count > 0) begin
          $display("FIGURE ref_latency_cycles %0d", ref_latency_max);
          if (ref_latency_min != ref_latency_max)
            report($sformatf("latency: reference latency varies from %0d to %0d", ref_latency_min, ref_latency_max));
        end
        if (fb_latency_count > 0) begin
          $display("FIGURE fb_latency_cycles %0d", fb_latency_max);
          if (fb_latency_min != fb_latency_max)
            report($sformatf("latency: feedback latency varies from %0d to %0d", fb_latency_min, fb_latency_max));
        end
      end
      if (test_name == "workload" && !timed_out)
        workload_figure();
      if (test_name == "tracking" && !timed_out)
        loop_update_figure();
    end

    $display("%0d east mismatches, %0d APB mismatches, %0d failed checks in all", east_mismatches, apb_mismatches, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failed checks", errors);
    $finish;
  endtask

  // run the case under a watchdog
  initial begin
    real deadline;
    int apb_edges;
    bit timed_out;
    load_case();
    if (!case_ready) begin
      finish_run(1'b0);
    end
    else begin
      // allow the later of the two files plus a margin
      apb_edges = 0;
      if (transfer_end.size() > 0)
        apb_edges = transfer_end[transfer_end.size() - 1] + 2;
      if (reset_edge.size() > 0 && reset_edge[reset_edge.size() - 1] + 2 > apb_edges)
        apb_edges = reset_edge[reset_edge.size() - 1] + 2;
      deadline = cycles * period_ns;
      if (20.0 * apb_edges > deadline)
        deadline = 20.0 * apb_edges;
      deadline += WATCHDOG_MARGIN_EDGES * period_ns;
      timed_out = 1'b0;
      fork
        play_clk();
        play_apb();
      join_none
      fork
        wait (clk_done && apb_done);
        begin
          wait_until(deadline);
          timed_out = 1'b1;
        end
      join_any
      finish_run(timed_out);
    end
  end

endmodule

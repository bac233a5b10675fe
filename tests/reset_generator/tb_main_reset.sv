// Main reset generator testbench

`timescale 1ns/1ps

module tb_main_reset;

  localparam real CLK_PERIOD = 7.52;
  localparam real STEP = CLK_PERIOD / 4;
  parameter int HORIZON = 16;
  parameter int TEST_HORIZON = 8;
  localparam int TAIL = 5;
  localparam int SLOTS = 4 * HORIZON;
  localparam int RUN_SLOTS = 4 * (HORIZON + TAIL);
  localparam int MAX_REPORTS = 20;
  localparam int PROGRESS = 20000;

  // rst_n in each quarter period, from power-up at slot 0
  typedef bit [SLOTS-1:0] wave_t;

  logic clk = 1'b0;
  logic rst_n;
  logic test_mode = 1'b0;
  wire rst_out_n;
  wire core_rst_n;

  dtl_main_reset dut (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (rst_out_n),
    .core_rst_n (core_rst_n)
  );

  // count output changes in a slot
  int out_changes;
  int core_changes;

  always @(rst_out_n) out_changes++;
  always @(core_rst_n) core_changes++;

  // expected levels and changes
  bit exp_out [RUN_SLOTS];
  bit exp_core [RUN_SLOTS];
  bit core_open [RUN_SLOTS];
  int out_events [RUN_SLOTS];
  int core_events [RUN_SLOTS];
  int entry_edge [RUN_SLOTS];
  int release_edge [RUN_SLOTS];

  // observed history
  logic last_out;
  logic last_core;
  int core_low_edges;

  // results
  wave_t waves [$];
  wave_t current_wave;
  logic [1:0] power_up_state;
  bit expect_violation;
  string violation;
  int sequence_failures;
  int failures;
  int failed_sequences;
  int sequences;
  int reports;
  int kinds [string];

  function automatic bit level_at(wave_t wave, int slot);
    return slot < SLOTS ? wave[slot] : wave[SLOTS - 1];
  endfunction

  function automatic string wave_text(wave_t wave);
    string text = "";
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot > 0 && slot % 4 == 0) text = {text, " "};
      text = {text, wave[slot] ? "1" : "0"};
    end
    return text;
  endfunction

  function automatic string place(int slot);
    if (slot % 4 == 0) return $sformatf("edge %0d", slot / 4);
    return $sformatf("edge %0d + %0d/4", slot / 4, slot % 4);
  endfunction

  // List every legal waveform whose changes lie before slot limit. A change at a slot that is a
  // multiple of 4 is made just after that edge. A rise needs two edges low at power-up, and a fall
  // needs four edges high after the rise.
  function automatic void enumerate(wave_t wave, int slot, bit level, int first_fall, int limit);
    if (slot == SLOTS) begin
      waves.push_back(wave);
      return;
    end

    wave[slot] = level;
    enumerate(wave, slot + 1, level, first_fall, limit);

    if (slot < limit && (level ? slot >= first_fall : slot >= 8)) begin
      wave[slot] = !level;
      enumerate(wave, slot + 1, !level, level ? first_fall : 4 * (slot / 4 + 4), limit);
    end
  endfunction

  // toggle rst_n at the given slots
  function automatic wave_t make_wave(int changes [$]);
    wave_t wave = '0;
    bit level = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      foreach (changes[index]) if (changes[index] == slot) level = !level;
      wave[slot] = level;
    end
    return wave;
  endfunction

  // Predict both outputs from the rules of the specification. An edge acts before a change of
  // rst_n at the same slot, because that change lands just after the edge. The core enters reset
  // at exactly the second edge after a fall, since a zero-delay simulation has no setup window.
  // Power-up counts as a fall before edge 1, and the core's level before its first entry is open.
  function automatic void predict(wave_t wave, bit test);
    int entry = 2;
    int release_at = 0;
    bit out = 1'b0;
    bit core = 1'b0;
    bit open = 1'b1;

    for (int slot = 0; slot < RUN_SLOTS; slot++) begin
      bit level = level_at(wave, slot);
      bit previous = slot == 0 ? 1'b0 : level_at(wave, slot - 1);
      int edge_number = slot % 4 == 0 ? slot / 4 : 0;

      out_events[slot] = 0;
      core_events[slot] = 0;
      entry_edge[slot] = entry;
      release_edge[slot] = release_at;

      if (test) begin
        out = level;
        core = level;
        open = 1'b0;
        if (slot > 0 && level != previous) begin
          out_events[slot] = 1;
          core_events[slot] = 1;
        end
      end else begin
        // core before its first entry
        if (open && edge_number > 0) core_events[slot] = 1;

        // entry and release edges
        if (edge_number > 0 && edge_number == entry) begin
          if (open || core) core_events[slot] = 1;
          core = 1'b0;
          open = 1'b0;
        end
        if (edge_number > 0 && edge_number == release_at) begin
          core = 1'b1;
          out = 1'b1;
          core_events[slot]++;
          out_events[slot]++;
        end

        entry_edge[slot] = entry;
        release_edge[slot] = release_at;

        // changes of rst_n
        if (slot > 0 && previous && !level) begin
          if (out) out_events[slot]++;
          out = 1'b0;
          entry = slot / 4 + 2;
        end
        if (slot > 0 && !previous && level) begin
          release_at = slot / 4 + 2;
          if (entry + 2 > release_at) release_at = entry + 2;
        end
      end

      exp_out[slot] = out;
      exp_core[slot] = core;
      core_open[slot] = open;
    end
  endfunction

  // Count a broken rule, and describe the sequence at its first one.
  function automatic void report(int slot, string text);
    string line = $sformatf("%s at %s (entry edge %0d, edge R %0d)", text, place(slot),
      entry_edge[slot], release_edge[slot]);
    sequence_failures++;
    if (expect_violation) begin
      if (violation == "") violation = $sformatf("%s, assertion flops %b", line, power_up_state);
      return;
    end

    failures++;
    kinds[text]++;
    if (reports < MAX_REPORTS) begin
      reports++;
      if (sequence_failures == 1)
        $display("main reset: sequence %0d, test_mode %b, assertion flops %b, rst_n %s",
          sequences, test_mode, power_up_state, wave_text(current_wave));
      $error("main reset: %s", line);
    end else if (reports == MAX_REPORTS) begin
      reports++;
      $display("main reset: further failures are counted only");
    end
  endfunction

  // check one output's changes and level
  task automatic check_output(int slot, string name, logic value, logic expected, bit open,
      int changes, int events);
    if (slot > 0 && changes > events) begin
      if (events > 0)
        report(slot, $sformatf("%s glitches, %0d changes", name, changes));
      else if (slot % 4 != 0)
        report(slot, $sformatf("%s changes between edges", name));
      else
        report(slot, $sformatf("%s changes at an edge that allows no change", name));
    end

    if ($isunknown(value)) begin
      report(slot, $sformatf("%s is %b", name, value));
    end else if (!open && value !== expected) begin
      report(slot, $sformatf("%s is %b, expected %b", name, value, expected));
    end
  endtask

  // Check one slot halfway through it, once every change of the slot has settled. A rise of
  // rst_out_n at edge R followed by a fall of rst_n just after that edge leaves two changes.
  task automatic check_slot(int slot);
    bit out_rose = last_out === 1'b0 && (rst_out_n === 1'b1 || out_changes > 1);
    bit core_rose = last_core === 1'b0 && core_rst_n === 1'b1;
    bit settled = slot > 0 && !core_open[slot - 1];

    check_output(slot, "rst_out_n", rst_out_n, exp_out[slot], 1'b0, out_changes,
      out_events[slot]);
    check_output(slot, "core_rst_n", core_rst_n, exp_core[slot], core_open[slot], core_changes,
      core_events[slot]);

    // count the edges that see the core in reset
    if (slot % 4 == 0 && slot > 0 && last_core === 1'b0) core_low_edges++;

    // check the release at edge R
    if (settled && out_rose != core_rose)
      report(slot, $sformatf("rst_out_n %s and core_rst_n %s", out_rose ? "rises" : "stays",
        core_rose ? "rises" : "stays"));
    if (settled && core_rose && !test_mode && core_low_edges < 2)
      report(slot, $sformatf("core_rst_n rises after %0d edges low", core_low_edges));

    if (last_core === 1'b1 && core_rst_n === 1'b0) core_low_edges = 0;
    last_out = rst_out_n;
    last_core = core_rst_n;
  endtask

  // Make one slot's changes. A change at an edge is a nonblocking assignment, which lands after
  // every register has sampled the edge.
  task automatic run_slot(int slot, bit level);
    out_changes = 0;
    core_changes = 0;
    if (slot % 4 == 0 && slot > 0) begin
      clk = 1'b1;
      rst_n <= level;
    end else begin
      if (slot % 4 == 2) clk = 1'b0;
      rst_n = level;
    end
    #(STEP / 2);
    check_slot(slot);
    #(STEP / 2);
  endtask

  // Power the generator down and up again. The registers are made unknown half a slot after
  // rst_n, because an unknown rst_n still clocks the flops with reset. A released register keeps
  // its forced value up to its next write.
  task automatic power_up(bit [1:0] start, bit test);
    clk = 1'b0;
    rst_n = 1'bx;
    #(STEP / 2);
    force dut.stage = 'x;
    force dut.u_catch.stage = 'x;
    force dut.u_assertion.stage = 'x;
    force dut.u_release_gate.u_cell.enable = 1'bx;
    release dut.stage;
    release dut.u_catch.stage;
    release dut.u_assertion.stage;
    release dut.u_release_gate.u_cell.enable;
    #(STEP / 2);

    // set the assertion flops
    test_mode = test;
    power_up_state = start;
    force dut.u_assertion.stage = power_up_state;
    release dut.u_assertion.stage;
    last_out = 1'bx;
    last_core = 1'bx;
    core_low_edges = 0;
  endtask

  // predict, power up and drive one sequence
  task automatic run_sequence(wave_t wave, bit [1:0] start, bit test);
    current_wave = wave;
    sequence_failures = 0;
    predict(wave, test);
    power_up(start, test);
    for (int slot = 0; slot < RUN_SLOTS; slot++) run_slot(slot, level_at(wave, slot));

    if (!expect_violation) begin
      sequences++;
      if (sequence_failures > 0) failed_sequences++;
    end
  endtask

  // run every listed waveform from every power-up state
  task automatic run_all(bit test);
    foreach (waves[index]) begin
      for (int start = 0; start < 4; start++) run_sequence(waves[index], 2'(start), test);
      if ((index + 1) % PROGRESS == 0 || index + 1 == waves.size())
        $display("main reset: %0d of %0d waveforms, %0d sequences, %0d failures", index + 1,
          waves.size(), sequences, failures);
    end
  endtask

  // Run one illegal waveform from every power-up state, and count the states that break a rule.
  task automatic run_illegal(string name, int changes [$]);
    wave_t wave = make_wave(changes);
    int broken = 0;

    expect_violation = 1'b1;
    violation = "";
    for (int start = 0; start < 4; start++) begin
      run_sequence(wave, 2'(start), 1'b0);
      if (sequence_failures > 0) broken++;
    end
    expect_violation = 1'b0;

    if (broken > 0) begin
      $display("main reset: illegal, %s, fails, as it must (%0d of 4 power-up states)", name,
        broken);
      $display("main reset:   %s", violation);
    end else begin
      failures++;
      $error("main reset: illegal, %s, passes every check", name);
    end
  endtask

  initial begin
    $display("main reset: at-edge changes of rst_n land just after the edge");

    // functional mode
    enumerate('0, 1, 1'b0, 0, SLOTS);
    $display("main reset: %0d legal rst_n waveforms over %0d clk periods, 4 power-up states each",
      waves.size(), HORIZON);
    run_all(1'b0);
    $display("main reset: functional mode, %0d sequences, %0d failures in %0d sequences",
      sequences, failures, failed_sequences);

    // test mode
    waves.delete();
    enumerate('0, 1, 1'b0, 0, 4 * TEST_HORIZON);
    $display("main reset: test mode, %0d waveforms over %0d clk periods", waves.size(),
      TEST_HORIZON);
    run_all(1'b1);
    $display("main reset: %0d sequences in all, %0d failures in %0d sequences", sequences,
      failures, failed_sequences);

    // illegal waveforms
    run_illegal("fall 1/4 after the second edge after a rise", '{17, 25, 33});
    run_illegal("fall 1/2 after the third edge after a rise", '{17, 30, 33});
    run_illegal("rise 1/4 after the first edge at power-up", '{5});
    run_illegal("rise 1/4 before the first edge at power-up", '{3});

    // summarize failures
    foreach (kinds[text]) $display("main reset: %8d x %s", kinds[text], text);
    if (failures == 0) begin
      $display("RESET GENERATOR PASS");
    end else begin
      $display("RESET GENERATOR FAIL");
    end
    $finish;
  end

endmodule

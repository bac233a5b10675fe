// Correlator sweep and read-add-write

module dtl_corr_sweep
  import dtl_pkg::*;
#(
  parameter int GROUPS = 16,
  parameter int INDEX_BITS = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                pass,
  input  logic                                first,
  input  logic                                bank,
  input  logic                                reverse,
  output logic [GROUPS-1:0]                   select_hit,
  output logic [INDEX_BITS-1:0]               select_index,
  input  logic [GROUPS-1:0][COUNTER_BITS-1:0] group_swept,
  output logic                                read_enable,
  output logic                                read_bank,
  output logic [7:0]                          read_address,
  input  logic [1:0][ACC_BITS-1:0]            bank_data,
  output logic                                write_enable,
  output logic                                write_bank,
  output logic [7:0]                          write_address,
  output logic [ACC_BITS-1:0]                 write_data
);

  localparam logic [7:0] LAST_SLOT = 8'(WORDS - 1);

  logic                    slot_active;
  logic [7:0]              slot;
  logic                    pass_first;
  logic                    pass_bank;
  logic                    next_active;
  logic [7:0]              next_slot;
  logic [7:0]              next_word;
  logic [7:0]              slot_word;
  logic                    read_first;
  logic                    value_enable;
  logic                    value_first;
  logic                    value_bank;
  logic [7:0]              value_address;
  logic [COUNTER_BITS-1:0] value;
  logic                    capture_enable;
  logic                    capture_first;
  logic                    capture_bank;
  logic [7:0]              capture_address;
  logic [COUNTER_BITS-1:0] capture_value;
  logic [COUNTER_BITS-1:0] selected;
  logic [ACC_BITS-1:0]     old_word;
  logic [ACC_BITS-1:0]     extended_value;

  // step through the slots
  assign next_active = pass | (slot_active & (slot != LAST_SLOT));
  assign next_slot = pass ? '0 : slot + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      slot <= '0;
      pass_first <= 1'b0;
      pass_bank <= 1'b0;
    end else begin
      slot_active <= next_active;
      slot <= next_slot;
      if (pass) begin
        pass_first <= first;
        pass_bank <= bank;
      end
    end
  end

  // map slots to words
  assign next_word = reverse ? LAST_SLOT - next_slot : next_slot;
  assign slot_word = reverse ? LAST_SLOT - slot : slot;

  // select the group of the next sweep edge
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      select_hit[group] = next_active & (next_word[7:INDEX_BITS] == (8 - INDEX_BITS)'(group));
    end
  end

  assign select_index = next_word[INDEX_BITS-1:0];

  // address port A at the sweep edge
  // The registers at the bank SRAMs' pins have no reset. Their sources take rst_n, which the top asserts
  // and releases just after clk edges, so these registers take the cleared values at the next edge and no
  // SRAM pin changes between edges.
  always_ff @(posedge clk) begin
    read_enable <= slot_active;
    read_address <= slot_word;
    read_bank <= pass_bank;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_first <= 1'b0;
    end else begin
      read_first <= pass_first;
    end
  end

  // merge the group selects
  always_comb begin
    selected = '0;
    for (int group = 0; group < GROUPS; group++) begin
      selected = selected | group_swept[group];
    end
  end

  // register the swept value at the read edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_enable <= 1'b0;
      value_first <= 1'b0;
      value_bank <= 1'b0;
      value_address <= '0;
      value <= '0;
    end else begin
      value_enable <= read_enable;
      value_first <= read_first;
      value_bank <= read_bank;
      value_address <= read_address;
      value <= selected;
    end
  end

  // align with the capture at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
      capture_first <= 1'b0;
      capture_bank <= 1'b0;
      capture_address <= '0;
      capture_value <= '0;
    end else begin
      capture_enable <= value_enable;
      capture_first <= value_first;
      capture_bank <= value_bank;
      capture_address <= value_address;
      capture_value <= value;
    end
  end

  // add to the old word, or replace it in the first pass
  assign old_word = capture_first ? '0 : bank_data[capture_bank];
  assign extended_value = ACC_BITS'(signed'(capture_value));

  // write port B at the write edge, without reset as at port A
  always_ff @(posedge clk) begin
    write_enable <= capture_enable;
    write_bank <= capture_bank;
    write_address <= capture_address;
    write_data <= old_word + extended_value;
  end

endmodule

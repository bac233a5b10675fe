// Reference delay memory

module dtl_delay_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ref_valid,
  input  logic [11:0] ref_i,
  input  logic [11:0] ref_q,
  input  logic        fb_valid,
  input  logic        fb_sign_i,
  input  logic        fb_sign_q,
  input  logic [8:0]  delay_d,
  output logic [24:0] primary_sample,
  output logic [24:0] skipped_sample,
  output logic        step_down,
  output logic        step_up,
  output logic [2:0]  broadcast_out
);

  // Name the entry fields
  localparam int REF_VALID = 27;
  localparam int FB_VALID = 2;
  localparam int FB_SIGN_I = 1;
  localparam int FB_SIGN_Q = 0;

  logic [8:0]  write_pointer;
  logic [9:0]  write_count;
  logic [31:0] write_entry;
  logic [27:0] bypass_entry;
  logic [8:0]  primary_entry;
  logic [8:0]  previous_entry;
  logic        collision;
  logic        skip_read;
  logic [9:0]  down_delay;
  logic [1:0]  read_enable;
  logic [7:0]  read_address [2];
  logic [31:0] read_data [2];

  logic [8:0]  read_delay;
  logic [8:0]  last_delay;
  logic [9:0]  read_count;
  logic        read_parity;

  logic [27:0] capture [2];
  logic [27:0] capture_bypass;
  logic        from_bypass;
  logic        primary_bank;
  logic        primary_ok;
  logic        skipped_ok;

  logic [27:0] primary_entry_data;
  logic [27:0] skipped_entry_data;

  // Advance the write pointer and count writes up to 512
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_count <= '0;
    end else begin
      write_pointer <= write_pointer + 9'd1;
      if (!write_count[9]) begin
        write_count <= write_count + 10'd1;
      end
    end
  end

  assign write_entry = {4'd0, ref_valid, ref_i, ref_q, fb_valid, fb_sign_i, fb_sign_q};

  // Copy the written word for a delay of 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_entry <= '0;
    end else begin
      bypass_entry <= write_entry[27:0];
    end
  end

  // Address the primary entry and the one before it. The even one of the two lies in
  // SRAM 0 and the odd one in SRAM 1, which gives these word addresses.
  assign primary_entry = write_pointer - delay_d;
  assign previous_entry = write_pointer + ~delay_d;
  assign read_address[0] = primary_entry[8:1];
  assign read_address[1] = previous_entry[8:1];

  // Drop a read of the word that is being written, because the macro does not
  // arbitrate a read and a write of one word. This happens only at D = 0 and
  // D = 511, where that read is never used.
  assign collision = (delay_d == 9'd0) | (delay_d == 9'd511);

  // Read the skipped entry only where D falls by one, the only step at which the
  // interpolator takes it. Every write stays, because each word carries both valid bits.
  // The last D less one is kept in a register of its own, so that the SRAM enables wait
  // on a compare alone.
  assign skip_read = {1'b0, delay_d} == down_delay;
  assign read_enable[0] = (~primary_entry[0] | skip_read) & (write_pointer[0] | ~collision);
  assign read_enable[1] = (primary_entry[0] | skip_read) & (~write_pointer[0] | ~collision);

  // Hold even entries in SRAM 0 and odd ones in SRAM 1
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    dtl_sram_2p_256x32 u_sram (
      .clk           (clk),
      .read_enable   (read_enable[bank]),
      .read_address  (read_address[bank]),
      .read_data     (read_data[bank]),
      .write_enable  (write_pointer[0] == 1'(bank)),
      .write_address (write_pointer[8:1]),
      .write_data    (write_entry)
    );
  end

  // Keep the delay and count of each read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
      down_delay <= 10'h3ff;
      last_delay <= '0;
      read_count <= '0;
      read_parity <= 1'b0;
    end else begin
      read_delay <= delay_d;
      down_delay <= {1'b0, delay_d} - 10'd1;
      last_delay <= read_delay;
      read_count <= write_count;
      read_parity <= primary_entry[0];
    end
  end

  // Capture at the SRAM pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture[0] <= '0;
      capture[1] <= '0;
      capture_bypass <= '0;
    end else begin
      capture[0] <= read_data[0][27:0];
      capture[1] <= read_data[1][27:0];
      capture_bypass <= bypass_entry;
    end
  end

  // Find the source, step and age of each read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      from_bypass <= 1'b0;
      primary_bank <= 1'b0;
      step_down <= 1'b0;
      step_up <= 1'b0;
      primary_ok <= 1'b0;
      skipped_ok <= 1'b0;
    end else begin
      from_bypass <= read_delay == 9'd0;
      primary_bank <= read_parity;
      step_down <= {1'b0, last_delay} == {1'b0, read_delay} + 10'd1;
      step_up <= {1'b0, read_delay} == {1'b0, last_delay} + 10'd1;
      primary_ok <= {1'b0, read_delay} <= read_count;
      skipped_ok <= {1'b0, read_delay} < read_count;
    end
  end

  // Select the primary and skipped entries
  always_comb begin
    if (from_bypass) begin
      primary_entry_data = capture_bypass;
    end else begin
      primary_entry_data = capture[primary_bank];
    end
    skipped_entry_data = capture[~primary_bank];
  end

  assign primary_sample = {primary_entry_data[REF_VALID] & primary_ok, primary_entry_data[26:3]};
  assign skipped_sample = {skipped_entry_data[REF_VALID] & skipped_ok, skipped_entry_data[26:3]};

  // Broadcast the feedback signs, except the duplicate of an upward step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_out <= '0;
    end else begin
      if (primary_entry_data[FB_VALID] & primary_ok & ~step_up) begin
        broadcast_out <= {primary_entry_data[FB_SIGN_I], primary_entry_data[FB_SIGN_Q], 1'b1};
      end else begin
        broadcast_out <= 3'b000;
      end
    end
  end

endmodule

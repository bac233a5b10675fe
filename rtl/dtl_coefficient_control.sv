// Coefficient SRAM and register

module dtl_coefficient_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_en,
  input  logic [7:0]  delay_mu,
  input  logic        delay_written,
  input  logic        coef_request,
  input  logic        coef_write,
  input  logic [7:0]  coef_phase,
  input  logic        coef_half,
  input  logic [23:0] coef_write_data,
  output logic        coef_done,
  output logic [23:0] coef_read_data,
  output logic [47:0] coefficients,
  output logic [3:0]  coefficient_nonzero
);

  // Reset to the identity set (tap 1 at 1.0), because a set of zeros would mark
  // every output valid before software loads the register.
  localparam logic [47:0] IDENTITY = {12'd0, 12'd0, 12'd1024, 12'd0};

  logic        enable_last;
  logic [7:0]  phase_last;
  logic        current_written;
  logic        pending;
  logic        load_due;
  logic        serve;
  logic [23:0] staging;

  logic        read_enable;
  logic        write_enable;
  logic [7:0]  address;
  logic [47:0] read_data;
  logic [47:0] capture;

  logic        load_read;
  logic        load_captured;
  logic        access_read;
  logic        access_captured;
  logic        half_read;
  logic        half_captured;

  // Detect the events that reload the register
  assign load_due = (cfg_en & ~enable_last) | (delay_mu != phase_last) | delay_written | current_written;

  // Hold an access until an edge without a reload
  assign serve = (coef_request | pending) & ~load_due;

  // The registers that reach the SRAM's pins take rst_n at clock edges, so that no SRAM pin changes between
  // edges and the table keeps its contents.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_last <= 1'b0;
      phase_last <= '0;
      current_written <= 1'b0;
      pending <= 1'b0;
    end else begin
      enable_last <= cfg_en;
      phase_last <= delay_mu;
      current_written <= write_enable & (coef_phase == delay_mu);
      pending <= (coef_request | pending) & ~serve;
    end
  end

  // Stage taps 0 and 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging <= '0;
    end else if (serve & coef_write & ~coef_half) begin
      staging <= coef_write_data;
    end
  end

  // Give the SRAM to a reload first
  assign read_enable = load_due | (serve & ~coef_write);
  assign write_enable = serve & coef_write & coef_half;
  assign address = load_due ? delay_mu : coef_phase;

  dtl_sram_1p_256x48 u_sram (
    .clk          (clk),
    .read_enable  (read_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   ({coef_write_data, staging}),
    .read_data    (read_data)
  );

  // Capture at the SRAM pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= read_data;
    end
  end

  // Follow each read to its capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_read <= 1'b0;
      load_captured <= 1'b0;
      access_read <= 1'b0;
      access_captured <= 1'b0;
      half_read <= 1'b0;
      half_captured <= 1'b0;
    end else begin
      load_read <= load_due;
      load_captured <= load_read;
      access_read <= serve & ~coef_write;
      access_captured <= access_read;
      half_read <= coef_half;
      half_captured <= half_read;
    end
  end

  // Load the coefficient register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficients <= IDENTITY;
      coefficient_nonzero <= 4'b0010;
    end else if (load_captured) begin
      coefficients <= capture;
      for (int k = 0; k < 4; k++) begin
        coefficient_nonzero[k] <= capture[12*k +: 12] != 12'd0;
      end
    end
  end

  // Return read data and signal completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_read_data <= '0;
      coef_done <= 1'b0;
    end else begin
      coef_done <= (serve & coef_write) | access_captured;
      if (access_captured) begin
        coef_read_data <= half_captured ? capture[47:24] : capture[23:0];
      end
    end
  end

endmodule

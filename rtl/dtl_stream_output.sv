// Transport and east output registers

module dtl_stream_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ref_valid,
  input  logic [11:0] ref_i,
  input  logic [11:0] ref_q,
  input  logic        fb_valid,
  input  logic [11:0] fb_i,
  input  logic [11:0] fb_q,
  output logic        e_ref_valid,
  output logic [11:0] e_ref_i,
  output logic [11:0] e_ref_q,
  output logic        e_fb_valid,
  output logic [11:0] e_fb_i,
  output logic [11:0] e_fb_q
);

  // The feedback result is four edges ahead of the interpolator's rounding
  // stage, so it takes four more transport registers to stay aligned.
  localparam int FB_STAGES = 5;

  logic [24:0] ref_transport;
  logic [24:0] fb_transport [FB_STAGES];

  // Carry the reference east
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_transport <= '0;
    end else begin
      ref_transport <= {ref_valid, ref_i, ref_q};
    end
  end

  // Carry the feedback east
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < FB_STAGES; k++) begin
        fb_transport[k] <= '0;
      end
    end else begin
      fb_transport[0] <= {fb_valid, fb_i, fb_q};
      for (int k = 1; k < FB_STAGES; k++) begin
        fb_transport[k] <= fb_transport[k-1];
      end
    end
  end

  // Drive the east ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_ref_valid <= 1'b0;
      e_ref_i <= '0;
      e_ref_q <= '0;
      e_fb_valid <= 1'b0;
      e_fb_i <= '0;
      e_fb_q <= '0;
    end else begin
      e_ref_valid <= ref_transport[24];
      e_ref_i <= ref_transport[23:12];
      e_ref_q <= ref_transport[11:0];
      e_fb_valid <= fb_transport[FB_STAGES-1][24];
      e_fb_i <= fb_transport[FB_STAGES-1][23:12];
      e_fb_q <= fb_transport[FB_STAGES-1][11:0];
    end
  end

endmodule

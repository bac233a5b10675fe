// Early-late discriminator

module dtl_discriminator
  import dtl_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     words_valid,
  input  logic                     words_use,
  input  logic [5:0][ACC_BITS-1:0] words,
  output logic                     error_valid,
  output logic                     error_use,
  output logic                     error_ok,
  output logic signed [15:0]       delay_error,
  output logic signed [15:0]       gain_error
);

  localparam int MAG_BITS = ACC_BITS + 1;
  localparam int NORM_SHIFT = 14;

  logic                       magnitude_valid;
  logic                       magnitude_use;
  logic [MAG_BITS-1:0]        early_magnitude;
  logic [MAG_BITS-1:0]        prompt_magnitude;
  logic [MAG_BITS-1:0]        late_magnitude;
  logic signed [ACC_BITS-1:0] prompt_imaginary;

  logic                       difference_valid;
  logic                       difference_use;
  logic                       difference_ok;
  logic signed [MAG_BITS:0]   difference;
  logic signed [ACC_BITS-1:0] prompt_held;
  logic [5:0]                 position;

  // max(|re|, |im|) + min(|re|, |im|) / 2
  function automatic logic [MAG_BITS-1:0] magnitude(input logic [ACC_BITS-1:0] re, input logic [ACC_BITS-1:0] im);
    logic [ACC_BITS-1:0] re_abs;
    logic [ACC_BITS-1:0] im_abs;
    logic [ACC_BITS-1:0] larger;
    logic [ACC_BITS-1:0] smaller;
    re_abs = re[ACC_BITS-1] ? -re : re;
    im_abs = im[ACC_BITS-1] ? -im : im;
    larger = (re_abs > im_abs) ? re_abs : im_abs;
    smaller = (re_abs > im_abs) ? im_abs : re_abs;
    return {1'b0, larger} + {2'b00, smaller[ACC_BITS-1:1]};
  endfunction

  // position of the leading 1
  function automatic logic [5:0] leading_one(input logic [MAG_BITS-1:0] value);
    logic [5:0] found;
    found = '0;
    for (int i = 0; i < MAG_BITS; i++) begin
      if (value[i]) begin
        found = 6'(i);
      end
    end
    return found;
  endfunction

  // v x 2^(14 - k), rounded down and saturated to 16 bits
  function automatic logic signed [15:0] normalize(input logic signed [MAG_BITS:0] value, input logic [5:0] k);
    logic signed [MAG_BITS+NORM_SHIFT:0] scaled;
    scaled = $signed({value, NORM_SHIFT'(0)}) >>> k;
    if (scaled > 32767) begin
      return 16'sh7fff;
    end else if (scaled < -32768) begin
      return 16'sh8000;
    end else begin
      return scaled[15:0];
    end
  endfunction

  // magnitudes, t0 + 8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_use <= 1'b0;
      early_magnitude <= '0;
      prompt_magnitude <= '0;
      late_magnitude <= '0;
      prompt_imaginary <= '0;
    end else begin
      magnitude_valid <= words_valid;
      magnitude_use <= words_use;
      early_magnitude <= magnitude(words[0], words[1]);
      prompt_magnitude <= magnitude(words[2], words[3]);
      late_magnitude <= magnitude(words[4], words[5]);
      prompt_imaginary <= words[3];
    end
  end

  // early minus late, prompt position, t0 + 9
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      difference_use <= 1'b0;
      difference_ok <= 1'b0;
      difference <= '0;
      prompt_held <= '0;
      position <= '0;
    end else begin
      difference_valid <= magnitude_valid;
      difference_use <= magnitude_use;
      difference_ok <= (prompt_magnitude != '0);
      difference <= $signed({1'b0, late_magnitude}) - $signed({1'b0, early_magnitude});
      prompt_held <= prompt_imaginary;
      position <= leading_one(prompt_magnitude);
    end
  end

  // normalization, t0 + 10
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_use <= 1'b0;
      error_ok <= 1'b0;
      delay_error <= '0;
      gain_error <= '0;
    end else begin
      error_valid <= difference_valid;
      error_use <= difference_use;
      error_ok <= difference_ok;
      delay_error <= normalize(difference, position);
      gain_error <= normalize((MAG_BITS+1)'(prompt_held), position);
    end
  end

endmodule

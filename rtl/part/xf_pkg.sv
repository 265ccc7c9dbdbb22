// Transform engine package

package xf_pkg;

  // Register stages after the input register of each twiddle multiplier
  localparam int TWIDDLE_STEPS = 2;

  // Steps through the radix-2 stage, its output register and its multiplier
  function automatic int radix2_latency(input int lanes);
    return 64 / lanes + 2 + TWIDDLE_STEPS;
  endfunction

  // Steps through a radix-4 stage of span L/4, its rounding and its multiplier
  function automatic int radix4_latency(input int lanes, input int span, input int multiplier_steps);
    return 3 * (span / lanes) + 2 + multiplier_steps;
  endfunction

  // Steps through the last radix-4 stage and the output register
  function automatic int last_latency(input int lanes);
    if (lanes == 1) begin
      return radix4_latency(1, 1, 0);
    end
    if (lanes == 2) begin
      return 3;
    end
    return 2;
  endfunction

  // Steps from the step that takes in_first to the step that sees out_first.
  // Both sizes take the same time, because a 64-point transform runs through
  // the delay line of the bypassed radix-2 stage.
  function automatic int latency(input int lanes, input int points);
    int steps;
    steps = 1 + radix2_latency(lanes);
    steps += radix4_latency(lanes, 16, TWIDDLE_STEPS);
    steps += radix4_latency(lanes, 4, TWIDDLE_STEPS);
    steps += last_latency(lanes);
    return (points == 64 || points == 128) ? steps : 0;
  endfunction

  // Add half an LSB of the shift, shift right and saturate to 16 bits
  function automatic logic [15:0] round_saturate(input logic signed [18:0] value, input logic [1:0] shift);
    logic signed [19:0] half;
    logic signed [19:0] sum;
    logic signed [19:0] shifted;
    half = (shift == 2'd0) ? 20'sd0 : (shift == 2'd1) ? 20'sd1 : 20'sd2;
    sum = 20'(value) + half;
    shifted = sum >>> shift;
    if (shifted[19:15] != {5{shifted[19]}}) begin
      return shifted[19] ? 16'h8000 : 16'h7fff;
    end
    return shifted[15:0];
  endfunction

  // Shift right a value that already holds its half LSB, and saturate
  function automatic logic [15:0] shift_saturate(input logic signed [18:0] value, input logic [1:0] shift);
    logic signed [18:0] shifted;
    shifted = value >>> shift;
    if (shifted[18:15] != {4{shifted[18]}}) begin
      return shifted[18] ? 16'h8000 : 16'h7fff;
    end
    return shifted[15:0];
  endfunction

  // Saturate a 20-bit value to 16 bits
  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value[19:15] != {5{value[19]}}) begin
      return value[19] ? 16'h8000 : 16'h7fff;
    end
    return value[15:0];
  endfunction

  // Exchange real and imaginary parts of a complex word
  function automatic logic [31:0] exchange(input logic [31:0] value);
    return {value[15:0], value[31:16]};
  endfunction

endpackage

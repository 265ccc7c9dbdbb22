// Radix-2 delay-feedback stage

module xf_stage_r2 #(
  parameter int LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          step,
  input  logic [LANES*32-1:0]           in_data,
  input  logic                          in_first,
  input  logic                          in_compute,
  input  logic                          in_halve,
  input  logic [$clog2(128/LANES)-1:0]  in_count,
  output logic [LANES*32-1:0]           out_data,
  output logic                          out_first
);

  import xf_pkg::*;

  localparam int SPAN = 64 / LANES;
  localparam int HALF_BITS = $clog2(SPAN);
  localparam int MULTIPLIERS = (LANES == 1) ? 1 : LANES / 2;
  localparam int STEPS = TWIDDLE_STEPS;

  logic                               compute;
  logic [1:0]                         shift;
  logic                               drain;
  logic [HALF_BITS-1:0]               drain_count;
  logic                               computed;
  logic                               product_in;

  logic [LANES-1:0][31:0]             line_out;
  logic [LANES-1:0][31:0]             sum;
  logic [LANES-1:0][31:0]             difference;
  logic [LANES-1:0][31:0]             passed;
  logic [LANES-1:0][31:0]             held;
  logic [LANES-1:0][31:0]             held_difference;
  logic [MULTIPLIERS-1:0][5:0]        exponent;

  // Compute in the second half of a 128-point transform
  assign compute = in_compute;
  assign shift = {1'b0, in_halve};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_butterfly
    logic signed [15:0] a0_real;
    logic signed [15:0] a0_imag;
    logic signed [15:0] a1_real;
    logic signed [15:0] a1_imag;

    assign a0_real = line_out[lane][15:0];
    assign a0_imag = line_out[lane][31:16];
    assign a1_real = in_data[32*lane +: 16];
    assign a1_imag = in_data[32*lane+16 +: 16];

    // Add the half LSB within the butterfly sums
    assign sum[lane] = {shift_saturate(19'(a0_imag) + 19'(a1_imag) + 19'(shift), shift),
                        shift_saturate(19'(a0_real) + 19'(a1_real) + 19'(shift), shift)};
    assign difference[lane] = {shift_saturate(19'(a0_imag) - 19'(a1_imag) + 19'(shift), shift),
                               shift_saturate(19'(a0_real) - 19'(a1_real) + 19'(shift), shift)};
    assign passed[lane] = compute ? sum[lane] : line_out[lane];
  end

  // Register the values that leave the loop
  always_ff @(posedge clk) begin
    if (step) begin
      held <= passed;
      held_difference <= difference;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      computed <= 1'b0;
    end else if (step) begin
      computed <= compute;
    end
  end

  // Track the beats on which the stored differences come out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= 1'b0;
      drain_count <= '0;
    end else if (step) begin
      if (compute && (in_count[HALF_BITS-1:0] == '1)) begin
        drain <= 1'b1;
        drain_count <= '0;
      end else if (drain) begin
        drain <= (drain_count != '1);
        drain_count <= drain_count + 1'b1;
      end
    end
  end

  // Form the exponents of the values in the output register, for an upper
  // lane's difference while computing and a lower lane's while draining
  always_ff @(posedge clk) begin
    if (step) begin
      for (int lane = 0; lane < MULTIPLIERS; lane++) begin
        if (compute && (LANES > 1)) begin
          exponent[lane] <= 6'(LANES * int'(in_count[HALF_BITS-1:0]) + lane + MULTIPLIERS);
        end else if (drain) begin
          exponent[lane] <= 6'(LANES * int'(drain_count) + lane);
        end else begin
          exponent[lane] <= 6'd0;
        end
      end
    end
  end

  // Mark the turned differences that return from the shared multipliers
  if (LANES > 1) begin : g_product_mark
    xf_delay #(
      .WIDTH (1),
      .DEPTH (1 + STEPS),
      .CLEAR (1'b1)
    ) u_product_mark (
      .clk   (clk),
      .rst_n (rst_n),
      .step  (step),
      .d     (compute),
      .q     (product_in)
    );
  end else begin : g_no_product
    assign product_in = 1'b0;
  end

  // Lower lanes keep their differences and twiddle them on the way out
  for (genvar lane = 0; lane < MULTIPLIERS; lane++) begin : g_lower
    logic [31:0] early;

    xf_delay #(
      .WIDTH (32),
      .DEPTH (SPAN)
    ) u_line (
      .clk   (clk),
      .rst_n (rst_n),
      .step  (step),
      .d     (compute ? difference[lane] : in_data[32*lane +: 32]),
      .q     (line_out[lane])
    );

    if (LANES == 1) begin : g_alone
      xf_cmul #(
        .BASE     (128),
        .EXP_BITS (6)
      ) u_twiddle (
        .clk               (clk),
        .step              (step),
        .in_data           (held[lane]),
        .in_exp            (exponent[lane]),
        .in_alternate      (1'b0),
        .in_alternate_data ('0),
        .out_early         (early),
        .out_data          (out_data[32*lane +: 32])
      );
    end else begin : g_shared
      // While the upper lane computes, the multiplier turns its difference
      // and this lane's sums pass alongside
      xf_cmul #(
        .BASE      (128),
        .EXP_BITS  (6),
        .ALTERNATE (1'b1)
      ) u_twiddle (
        .clk               (clk),
        .step              (step),
        .in_data           (computed ? held_difference[lane + MULTIPLIERS] : held[lane]),
        .in_exp            (exponent[lane]),
        .in_alternate      (computed),
        .in_alternate_data (held[lane]),
        .out_early         (early),
        .out_data          (out_data[32*lane +: 32])
      );

      // Replace the upper lane's input in its line by the turned difference
      logic [31:0] front;

      xf_delay #(
        .WIDTH (32),
        .DEPTH (1 + STEPS)
      ) u_front (
        .clk   (clk),
        .rst_n (rst_n),
        .step  (step),
        .d     (in_data[32*(lane + MULTIPLIERS) +: 32]),
        .q     (front)
      );

      xf_delay #(
        .WIDTH (32),
        .DEPTH (SPAN - 1 - STEPS)
      ) u_back (
        .clk   (clk),
        .rst_n (rst_n),
        .step  (step),
        .d     (product_in ? early : front),
        .q     (line_out[lane + MULTIPLIERS])
      );

      xf_delay #(
        .WIDTH (32),
        .DEPTH (1 + STEPS)
      ) u_upper_out (
        .clk   (clk),
        .rst_n (rst_n),
        .step  (step),
        .d     (held[lane + MULTIPLIERS]),
        .q     (out_data[32*(lane + MULTIPLIERS) +: 32])
      );
    end
  end

  // Mark the output beat of position 0
  logic first_passed;

  xf_pulse_delay #(
    .DELAY (SPAN)
  ) u_first_line (
    .clk       (clk),
    .rst_n     (rst_n),
    .step      (step),
    .pulse_in  (in_first),
    .pulse_out (first_passed)
  );

  xf_delay #(
    .WIDTH (1),
    .DEPTH (2 + STEPS),
    .CLEAR (1'b1)
  ) u_first_out (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (step),
    .d     (first_passed),
    .q     (out_first)
  );

endmodule

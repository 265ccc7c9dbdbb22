// Radix-4 delay-feedback stage

module xf_stage_r4 #(
  parameter int LANES = 2,
  parameter int SPAN = 16,
  parameter bit TWIDDLE = 1'b1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                step,
  input  logic [LANES*32-1:0] in_data,
  input  logic                in_first,
  output logic                round_first,
  input  logic                round_scale,
  input  logic                round_exchange,
  output logic [LANES*32-1:0] out_data,
  output logic                out_first
);

  import xf_pkg::*;

  localparam int DEPTH = SPAN / LANES;
  localparam int PHASE_BITS = $clog2(4 * DEPTH);
  localparam int EXP_BITS = $clog2(4 * SPAN);
  localparam int STEPS = TWIDDLE ? TWIDDLE_STEPS : 0;

  logic [PHASE_BITS-1:0] phase;
  logic [PHASE_BITS-1:0] phase_next;
  logic [PHASE_BITS-1:0] phase_after;
  logic                  compute_ahead;
  logic                  compute;
  logic                  take_first;
  logic [PHASE_BITS-1:0] take_count;
  logic [PHASE_BITS-1:0] take_count_next;
  logic [1:0]            shift;

  // Count beats in the 4-quarter block, computing in the last quarter. The
  // flag is worked out a beat ahead because it steers every line.
  assign phase_next = in_first ? '0 : phase + 1'b1;
  assign phase_after = phase_next + 1'b1;
  assign compute = compute_ahead && !in_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      compute_ahead <= 1'b0;
    end else if (step) begin
      phase <= phase_next;
      compute_ahead <= (phase_after[PHASE_BITS-1 -: 2] == 2'b11);
    end
  end

  // Count the positions of the values that enter the rounding register
  xf_pulse_delay #(
    .DELAY (3 * DEPTH)
  ) u_take_first (
    .clk       (clk),
    .rst_n     (rst_n),
    .step      (step),
    .pulse_in  (in_first),
    .pulse_out (take_first)
  );

  assign take_count_next = take_first ? '0 : take_count + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_count <= '0;
      round_first <= 1'b0;
    end else if (step) begin
      take_count <= take_count_next;
      round_first <= take_first;
    end
  end

  assign shift = round_scale ? 2'd2 : 2'd0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [35:0]        line1;
    logic [35:0]        line2;
    logic [35:0]        line3;
    logic [35:0]        wide_in;
    logic [35:0]        b0;
    logic [35:0]        b1;
    logic [35:0]        b2;
    logic [35:0]        b3;
    logic [35:0]        held;
    logic [31:0]        rounded;

    logic signed [15:0] a0_real;
    logic signed [15:0] a0_imag;
    logic signed [15:0] a1_real;
    logic signed [15:0] a1_imag;
    logic signed [15:0] a2_real;
    logic signed [15:0] a2_imag;
    logic signed [15:0] a3_real;
    logic signed [15:0] a3_imag;
    logic signed [16:0] u0_real;
    logic signed [16:0] u0_imag;
    logic signed [16:0] u1_real;
    logic signed [16:0] u1_imag;
    logic signed [16:0] v0_real;
    logic signed [16:0] v0_imag;
    logic signed [16:0] v1_real;
    logic signed [16:0] v1_imag;

    // Read raw inputs as 16-bit values, which they stay in the lines
    assign a0_real = line1[15:0];
    assign a0_imag = line1[33:18];
    assign a1_real = line2[15:0];
    assign a1_imag = line2[33:18];
    assign a2_real = line3[15:0];
    assign a2_imag = line3[33:18];
    assign a3_real = in_data[32*lane +: 16];
    assign a3_imag = in_data[32*lane+16 +: 16];
    assign wide_in = {18'(a3_imag), 18'(a3_real)};

    // Compute the butterfly at full precision, b1 = u1 - j v1 and b3 = u1 + j v1
    assign u0_real = 17'(a0_real) + 17'(a2_real);
    assign u0_imag = 17'(a0_imag) + 17'(a2_imag);
    assign u1_real = 17'(a0_real) - 17'(a2_real);
    assign u1_imag = 17'(a0_imag) - 17'(a2_imag);
    assign v0_real = 17'(a1_real) + 17'(a3_real);
    assign v0_imag = 17'(a1_imag) + 17'(a3_imag);
    assign v1_real = 17'(a1_real) - 17'(a3_real);
    assign v1_imag = 17'(a1_imag) - 17'(a3_imag);

    assign b0 = {18'(u0_imag) + 18'(v0_imag), 18'(u0_real) + 18'(v0_real)};
    assign b1 = {18'(u1_imag) - 18'(v1_real), 18'(u1_real) + 18'(v1_imag)};
    assign b2 = {18'(u0_imag) - 18'(v0_imag), 18'(u0_real) - 18'(v0_real)};
    assign b3 = {18'(u1_imag) + 18'(v1_real), 18'(u1_real) - 18'(v1_imag)};

    // Replace the inputs by the results, which leave through line 1
    xf_delay #(
      .WIDTH (36),
      .DEPTH (DEPTH)
    ) u_line1 (
      .clk   (clk),
      .rst_n (rst_n),
      .step  (step),
      .d     (compute ? b1 : line2),
      .q     (line1)
    );

    xf_delay #(
      .WIDTH (36),
      .DEPTH (DEPTH)
    ) u_line2 (
      .clk   (clk),
      .rst_n (rst_n),
      .step  (step),
      .d     (compute ? b2 : line3),
      .q     (line2)
    );

    xf_delay #(
      .WIDTH (36),
      .DEPTH (DEPTH)
    ) u_line3 (
      .clk   (clk),
      .rst_n (rst_n),
      .step  (step),
      .d     (compute ? b3 : wide_in),
      .q     (line3)
    );

    always_ff @(posedge clk) begin
      if (step) begin
        held <= compute ? b0 : line1;
      end
    end

    assign rounded = {round_saturate(19'($signed(held[35:18])), shift),
                      round_saturate(19'($signed(held[17:0])), shift)};

    // Turn position k SPAN + n of the block by W_(4 SPAN)^(n k)
    if (TWIDDLE) begin : g_twiddle
      logic [EXP_BITS-1:0] position;
      logic [EXP_BITS-1:0] exponent;

      assign position = EXP_BITS'(LANES * int'(take_count_next) + lane);

      always_ff @(posedge clk) begin
        if (step) begin
          exponent <= EXP_BITS'((int'(position) % SPAN) * (int'(position) / SPAN));
        end
      end

      logic [31:0] early;

      xf_cmul #(
        .BASE     (4 * SPAN),
        .EXP_BITS (EXP_BITS)
      ) u_twiddle (
        .clk               (clk),
        .step              (step),
        .in_data           (rounded),
        .in_exp            (exponent),
        .in_alternate      (1'b0),
        .in_alternate_data ('0),
        .out_early         (early),
        .out_data          (out_data[32*lane +: 32])
      );
    end else begin : g_output
      always_ff @(posedge clk) begin
        if (step) begin
          out_data[32*lane +: 32] <= round_exchange ? exchange(rounded) : rounded;
        end
      end
    end
  end

  xf_delay #(
    .WIDTH (1),
    .DEPTH (1 + STEPS),
    .CLEAR (1'b1)
  ) u_first_out (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (step),
    .d     (round_first),
    .q     (out_first)
  );

endmodule

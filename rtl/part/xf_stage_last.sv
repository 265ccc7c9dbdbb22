// Last radix-4 stage across lanes

module xf_stage_last #(
  parameter int LANES = 2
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

  localparam int ROUND_STEPS = (LANES == 2) ? 2 : 1;

  logic [LANES-1:0][35:0] held;
  logic [1:0]             shift;

  // Add a0 +/- a2 and a1 +/- a3
  function automatic logic [33:0] add(input logic [31:0] a, input logic [31:0] b);
    return {17'($signed(a[31:16])) + 17'($signed(b[31:16])), 17'($signed(a[15:0])) + 17'($signed(b[15:0]))};
  endfunction

  function automatic logic [33:0] subtract(input logic [31:0] a, input logic [31:0] b);
    return {17'($signed(a[31:16])) - 17'($signed(b[31:16])), 17'($signed(a[15:0])) - 17'($signed(b[15:0]))};
  endfunction

  // Form u + v, u - v, u - j v and u + j v
  function automatic logic [35:0] join_sum(input logic [33:0] u, input logic [33:0] v);
    return {18'($signed(u[33:17])) + 18'($signed(v[33:17])), 18'($signed(u[16:0])) + 18'($signed(v[16:0]))};
  endfunction

  function automatic logic [35:0] join_difference(input logic [33:0] u, input logic [33:0] v);
    return {18'($signed(u[33:17])) - 18'($signed(v[33:17])), 18'($signed(u[16:0])) - 18'($signed(v[16:0]))};
  endfunction

  function automatic logic [35:0] join_minus_j(input logic [33:0] u, input logic [33:0] v);
    return {18'($signed(u[33:17])) - 18'($signed(v[16:0])), 18'($signed(u[16:0])) + 18'($signed(v[33:17]))};
  endfunction

  function automatic logic [35:0] join_plus_j(input logic [33:0] u, input logic [33:0] v);
    return {18'($signed(u[33:17])) + 18'($signed(v[16:0])), 18'($signed(u[16:0])) - 18'($signed(v[33:17]))};
  endfunction

  if (LANES == 4) begin : g_four
    logic [33:0] u0;
    logic [33:0] u1;
    logic [33:0] v0;
    logic [33:0] v1;

    assign u0 = add(in_data[31:0], in_data[95:64]);
    assign u1 = subtract(in_data[31:0], in_data[95:64]);
    assign v0 = add(in_data[63:32], in_data[127:96]);
    assign v1 = subtract(in_data[63:32], in_data[127:96]);

    // Compute one block in every beat
    always_ff @(posedge clk) begin
      if (step) begin
        held[0] <= join_sum(u0, v0);
        held[1] <= join_minus_j(u1, v1);
        held[2] <= join_difference(u0, v0);
        held[3] <= join_plus_j(u1, v1);
      end
    end
  end else begin : g_two
    logic        phase;
    logic        phase_next;
    logic [31:0] hold0;
    logic [31:0] hold1;
    logic [33:0] u0;
    logic [33:0] u1;
    logic [33:0] v0;
    logic [33:0] v1;
    logic [33:0] keep_u0;
    logic [33:0] keep_u1;
    logic [33:0] keep_v0;
    logic [33:0] keep_v1;
    logic [33:0] pick_u0;
    logic [33:0] pick_u1;
    logic [33:0] pick_v0;
    logic [33:0] pick_v1;

    // Take a block in two beats, positions 0 and 1, then 2 and 3
    assign phase_next = in_first ? 1'b0 : !phase;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase <= 1'b0;
      end else if (step) begin
        phase <= phase_next;
      end
    end

    assign u0 = add(hold0, in_data[31:0]);
    assign u1 = subtract(hold0, in_data[31:0]);
    assign v0 = add(hold1, in_data[63:32]);
    assign v1 = subtract(hold1, in_data[63:32]);

    // Keep the first level for b2 and b3 in the next beat
    always_ff @(posedge clk) begin
      if (step) begin
        if (phase_next) begin
          keep_u0 <= u0;
          keep_u1 <= u1;
          keep_v0 <= v0;
          keep_v1 <= v1;
        end else begin
          hold0 <= in_data[31:0];
          hold1 <= in_data[63:32];
        end
      end
    end

    assign pick_u0 = phase_next ? u0 : keep_u0;
    assign pick_u1 = phase_next ? u1 : keep_u1;
    assign pick_v0 = phase_next ? v0 : keep_v0;
    assign pick_v1 = phase_next ? v1 : keep_v1;

    always_ff @(posedge clk) begin
      if (step) begin
        held[0] <= phase_next ? join_sum(pick_u0, pick_v0) : join_difference(pick_u0, pick_v0);
        held[1] <= phase_next ? join_minus_j(pick_u1, pick_v1) : join_plus_j(pick_u1, pick_v1);
      end
    end
  end

  // Round, restore the parts of an inverse transform and register
  assign shift = round_scale ? 2'd2 : 2'd0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_out
    logic [31:0] rounded;

    assign rounded = {round_saturate(19'($signed(held[lane][35:18])), shift),
                      round_saturate(19'($signed(held[lane][17:0])), shift)};

    always_ff @(posedge clk) begin
      if (step) begin
        out_data[32*lane +: 32] <= round_exchange ? exchange(rounded) : rounded;
      end
    end
  end

  xf_delay #(
    .WIDTH (1),
    .DEPTH (ROUND_STEPS),
    .CLEAR (1'b1)
  ) u_round_first (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (step),
    .d     (in_first),
    .q     (round_first)
  );

  xf_delay #(
    .WIDTH (1),
    .DEPTH (1),
    .CLEAR (1'b1)
  ) u_first_out (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (step),
    .d     (round_first),
    .q     (out_first)
  );

endmodule

// Miter of xf_pulse_delay and a changed copy of it, for tests/formal/pulse_delay_reset.py
//
// Both take the same inputs, and the copy a free value of its own (reset_free). From the first clock edge that sees the reset on, their outputs must
// be equal in every cycle. The design's own check (at most one pulse pending) is read as an
// assumption on the inputs, and the copy's stays an assertion.

module pulse_delay_miter #(
  parameter int DELAY = 1
) (
  input logic clk,
  input logic rst_n,
  input logic step,
  input logic pulse_in,
  input logic [15:0] reset_free
);

  logic out_design;
  logic out_copy;

  xf_pulse_delay #(.DELAY(DELAY)) u_design (
    .clk       (clk),
    .rst_n     (rst_n),
    .step      (step),
    .pulse_in  (pulse_in),
    .pulse_out (out_design)
  );

  xf_pulse_delay_copy #(.DELAY(DELAY)) u_copy (
    .clk       (clk),
    .rst_n     (rst_n),
    .step      (step),
    .pulse_in  (pulse_in),
    .reset_free(reset_free),
    .pulse_out (out_copy)
  );

  logic started = 1'b0;
  always_ff @(posedge clk) if (!rst_n) started <= 1'b1;

  outputs_equal: assert property (@(posedge clk) !started || out_design == out_copy);

endmodule

// Clock gate check of the shift mode
//
// Bound to every ICGx1_ASAP7_75t_R of the design under froct_tb. While the bench holds scan_en high,
// the gate's test enable must pass every rising edge of its clock, whatever its functional enable.
// Each gate that saw at least one such edge and missed none counts itself once in
// froct_tb.shift_gates_passed; a missed edge is a bench error.

module froct_tb_gate_check (
  input logic clk_in,
  input logic clk_out,
  input logic shift
);

  bit pulsed = 1'b0;
  bit shift_edge = 1'b0;
  int edges = 0;
  int missed = 0;
  bit counted = 1'b0;

  always @(posedge clk_out) pulsed = 1'b1;
  always @(posedge clk_in) shift_edge = shift === 1'b1;

  always @(negedge clk_in) begin
    if (shift_edge) begin
      edges++;
      if (!pulsed) begin
        missed++;
        froct_tb.report_error($sformatf("shift: clock gate %m passed no edge with scan_en high"));
      end
    end else if (edges != 0 && missed == 0 && !counted) begin
      counted = 1'b1;
      froct_tb.shift_gates_passed++;
    end
    pulsed = 1'b0;
    shift_edge = 1'b0;
  end

endmodule

bind ICGx1_ASAP7_75t_R froct_tb_gate_check u_froct_tb_gate_check (
  .clk_in(CLK),
  .clk_out(GCLK),
  .shift(froct_tb.scan_en)
);

// Delay of a sparse pulse by a counter

module xf_pulse_delay #(
  parameter int DELAY = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic step,
  input  logic pulse_in,
  output logic pulse_out
);

  localparam int WIDTH = $clog2(DELAY + 1);

  logic             busy;
  logic [WIDTH-1:0] remaining;

  assign pulse_out = busy && (remaining == '0);

  // Count down from the pulse, which may be followed by the next as it leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      remaining <= '0;
    end else if (step) begin
      if (pulse_in) begin
        busy <= 1'b1;
        remaining <= WIDTH'(DELAY - 1);
      end else if (busy) begin
        busy <= (remaining != '0);
        remaining <= remaining - 1'b1;
      end
    end
  end

  // Checks hold from the first clock edge that sees the reset: before it the
  // registers keep their power-up values (a gate-level run starts them at random).
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  // At most one pulse may be pending
  single_pending: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(step && pulse_in && busy) || (remaining == '0));

endmodule

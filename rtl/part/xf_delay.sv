// Stepped delay line

module xf_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1,
  parameter bit CLEAR = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             step,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (DEPTH == 0) begin : g_wire
    assign q = d;
  end else begin : g_chain
    logic [DEPTH-1:0][WIDTH-1:0] chain;

    if (CLEAR) begin : g_clear
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          chain <= '0;
        end else if (step) begin
          chain[0] <= d;
          for (int i = 1; i < DEPTH; i++) begin
            chain[i] <= chain[i-1];
          end
        end
      end
    end else begin : g_hold
      always_ff @(posedge clk) begin
        if (step) begin
          chain[0] <= d;
          for (int i = 1; i < DEPTH; i++) begin
            chain[i] <= chain[i-1];
          end
        end
      end
    end

    assign q = chain[DEPTH-1];
  end

endmodule

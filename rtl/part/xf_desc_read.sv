// Descriptor queue reader

module xf_desc_read #(
  parameter int ENTRIES = 4,
  parameter int WIDTH = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            step,
  input  logic [ENTRIES-1:0][WIDTH-1:0]   queue,
  input  logic                            first,
  output logic [WIDTH-1:0]                descriptor
);

  logic [$clog2(ENTRIES)-1:0] pointer;
  logic [WIDTH-1:0]           current;

  // A transform's descriptor holds from its first value to the next first
  assign descriptor = first ? queue[pointer] : current;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      current <= '0;
    end else if (step) begin
      current <= descriptor;
      if (first) begin
        pointer <= pointer + 1'b1;
      end
    end
  end

endmodule

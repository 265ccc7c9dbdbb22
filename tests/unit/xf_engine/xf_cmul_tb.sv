// Twiddle multiplier unit testbench

module xf_cmul_tb;

  localparam int GENERAL_LATENCY = 1 + xf_pkg::TWIDDLE_STEPS;
  localparam int W16_LATENCY = 1 + xf_pkg::TWIDDLE_STEPS;

  logic        clk = 1'b0;
  logic        step = 1'b0;
  logic [31:0] x = '0;
  logic [6:0]  exponent = '0;
  logic        alternate = 1'b0;
  logic [31:0] alternate_data = '0;
  logic [31:0] early128;
  logic [31:0] product128;
  logic [31:0] early64;
  logic [31:0] product64;
  logic [31:0] product16;

  xf_cmul #(
    .BASE      (128),
    .EXP_BITS  (6),
    .ALTERNATE (1'b1)
  ) u_w128 (
    .clk               (clk),
    .step              (step),
    .in_data           (x),
    .in_exp            (exponent[5:0]),
    .in_alternate      (alternate),
    .in_alternate_data (alternate_data),
    .out_early         (early128),
    .out_data          (product128)
  );

  xf_cmul #(
    .BASE     (64),
    .EXP_BITS (6)
  ) u_w64 (
    .clk               (clk),
    .step              (step),
    .in_data           (x),
    .in_exp            (exponent[5:0]),
    .in_alternate      (1'b0),
    .in_alternate_data ('0),
    .out_early         (early64),
    .out_data          (product64)
  );

  logic [31:0] early16;

  xf_cmul #(
    .BASE     (16),
    .EXP_BITS (4)
  ) u_w16 (
    .clk               (clk),
    .step              (step),
    .in_data           (x),
    .in_exp            (exponent[3:0]),
    .in_alternate      (1'b0),
    .in_alternate_data ('0),
    .out_early         (early16),
    .out_data          (product16)
  );

  always #1 clk = !clk;

  string stimulus_name;
  string result_name;
  int    stimulus;
  int    result;
  int    count;
  int    fields;
  int    exponent_field;
  int    alternate_field;
  int    steps;

  initial begin
    if (!$value$plusargs("stim=%s", stimulus_name) || !$value$plusargs("out=%s", result_name)) begin
      $display("xf_cmul_tb: needs +stim=FILE +out=FILE");
      $finish;
    end
    stimulus = $fopen(stimulus_name, "r");
    result = $fopen(result_name, "w");
    if (stimulus == 0 || result == 0) begin
      $display("xf_cmul_tb: cannot open %s or %s", stimulus_name, result_name);
      $finish;
    end
    void'($fscanf(stimulus, "%d\n", count));
    $fdisplay(result, "L %0d %0d", GENERAL_LATENCY, W16_LATENCY);

    // Feed one operand per step, with idle cycles between some steps
    steps = 0;
    while (steps < count + W16_LATENCY + 2) begin
      @(negedge clk);
      step = ($urandom_range(3) != 0);
      if (step) begin
        if (steps < count) begin
          fields = $fscanf(stimulus, "%d %h %d %h\n", exponent_field, x, alternate_field, alternate_data);
          if (fields != 4) begin
            $display("xf_cmul_tb: bad stimulus line %0d", steps + 2);
            $finish;
          end
          exponent = 7'(exponent_field);
          alternate = alternate_field[0];
        end
        $fdisplay(result, "O %0d %h %h %h %h", steps, product128, early128, product64, product16);
        steps++;
      end
    end
    $fclose(result);
    $fclose(stimulus);
    $display("xf_cmul_tb: %0d operands", count);
    $finish;
  end

endmodule

// Transform engine unit testbench

module xf_engine_tb;

  parameter int LANES = 2;

  localparam int LATENCY = xf_pkg::latency(LANES, 128);
  localparam int WIDTH = LANES * 32;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             step = 1'b0;
  logic             in_valid = 1'b0;
  logic             in_first = 1'b0;
  logic             in_size64 = 1'b0;
  logic             in_inverse = 1'b0;
  logic [1:0]       in_tag = '0;
  logic [WIDTH-1:0] in_data = '0;
  logic             out_valid;
  logic             out_first;
  logic [1:0]       out_tag;
  logic             out_size64;
  logic             out_inverse;
  logic [WIDTH-1:0] out_data;

  xf_engine #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .step        (step),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_size64   (in_size64),
    .in_inverse  (in_inverse),
    .in_tag      (in_tag),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_first   (out_first),
    .out_tag     (out_tag),
    .out_size64  (out_size64),
    .out_inverse (out_inverse),
    .out_data    (out_data)
  );

  always #1 clk = !clk;

  string            stimulus_name;
  string            result_name;
  int               seed;
  int               gap_percent;
  int               reset_beat;
  int               stimulus;
  int               result;
  int               beats;
  int               beat;
  int               steps;
  int               cycles;
  int               errors;
  int               fields;
  int               valid_field;
  int               first_field;
  int               size_field;
  int               inverse_field;
  int               tag_field;
  logic [WIDTH-1:0] data_field;
  logic [WIDTH+5:0] last_outputs;
  logic             last_step;

  // Read one beat of the stimulus, or an idle beat after its end
  task automatic next_beat();
    if (beat < beats) begin
      fields = $fscanf(stimulus, "%d %d %d %d %d %h\n", valid_field, first_field, size_field,
                       inverse_field, tag_field, data_field);
      if (fields != 6) begin
        $display("xf_engine_tb: bad stimulus line %0d", beat + 2);
        $finish;
      end
      in_valid = valid_field[0];
      in_first = first_field[0];
      in_size64 = size_field[0];
      in_inverse = inverse_field[0];
      in_tag = 2'(tag_field);
      in_data = data_field;
      beat++;
    end else begin
      in_valid = 1'b0;
      in_first = 1'b0;
      in_size64 = 1'($urandom_range(1));
      in_inverse = 1'($urandom_range(1));
      in_tag = 2'($urandom_range(3));
      in_data = {LANES{32'($urandom)}};
    end
  endtask

  initial begin
    if (!$value$plusargs("stim=%s", stimulus_name) || !$value$plusargs("out=%s", result_name)) begin
      $display("xf_engine_tb: needs +stim=FILE +out=FILE");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("reset_beat=%d", reset_beat)) begin
      reset_beat = -1;
    end
    void'($urandom(seed));
    stimulus = $fopen(stimulus_name, "r");
    result = $fopen(result_name, "w");
    if (stimulus == 0 || result == 0) begin
      $display("xf_engine_tb: cannot open %s or %s", stimulus_name, result_name);
      $finish;
    end
    void'($fscanf(stimulus, "%d\n", beats));
    $display("xf_engine_tb: LANES=%0d latency %0d steps, %0d beats, %0d%% idle cycles, seed %0d",
             LANES, LATENCY, beats, gap_percent, seed);
    $fdisplay(result, "L %0d %0d", LANES, LATENCY);

    // Reset with random steps, then run
    beat = 0;
    steps = 0;
    cycles = 0;
    errors = 0;
    last_step = 1'b1;
    for (int i = 0; i < 6; i++) begin
      @(negedge clk);
      step = 1'($urandom_range(1));
      in_valid = 1'($urandom_range(1));
      in_first = 1'($urandom_range(1));
    end
    @(negedge clk);
    rst_n = 1'b1;
    in_valid = 1'b0;
    in_first = 1'b0;

    while (beat < beats || steps < beats + LATENCY + 8) begin
      @(negedge clk);
      cycles++;

      // Outputs hold while the engine is not stepped
      if (!last_step && {out_valid, out_first, out_tag, out_size64, out_inverse, out_data} !== last_outputs) begin
        $display("xf_engine_tb: outputs changed without a step in cycle %0d", cycles);
        errors++;
      end
      last_outputs = {out_valid, out_first, out_tag, out_size64, out_inverse, out_data};

      // Reset in the middle of the traffic, before the given stimulus beat
      if (beat == reset_beat) begin
        reset_beat = -1;
        rst_n = 1'b0;
        for (int i = 0; i < 3; i++) begin
          step = 1'($urandom_range(1));
          in_valid = 1'($urandom_range(1));
          in_first = 1'($urandom_range(1));
          @(negedge clk);
        end
        rst_n = 1'b1;
        $fdisplay(result, "R %0d", steps);
        last_outputs = {out_valid, out_first, out_tag, out_size64, out_inverse, out_data};
      end

      step = ($urandom_range(99) >= gap_percent);
      last_step = step;
      if (step) begin
        next_beat();
        if (in_valid && in_first) begin
          $fdisplay(result, "I %0d", steps);
        end
        if (out_valid || out_first) begin
          $fdisplay(result, "O %0d %0d %0d %0d %0d %0d %h", steps, out_valid, out_first, out_tag,
                    out_size64, out_inverse, out_data);
        end
        steps++;
      end
      if (cycles > 50 * (beats + LATENCY + 100)) begin
        $display("xf_engine_tb: watchdog after %0d cycles", cycles);
        errors++;
        break;
      end
    end

    $fdisplay(result, "E %0d", errors);
    $fclose(result);
    $fclose(stimulus);
    $display("xf_engine_tb: %0d steps in %0d cycles, %0d errors", steps, cycles, errors);
    $finish;
  end

endmodule

// Transform engine

module xf_engine #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                step,
  input  logic                in_valid,
  input  logic                in_first,
  input  logic                in_size64,
  input  logic                in_inverse,
  input  logic [1:0]          in_tag,
  input  logic [LANES*32-1:0] in_data,
  output logic                out_valid,
  output logic                out_first,
  output logic [1:0]          out_tag,
  output logic                out_size64,
  output logic                out_inverse,
  output logic [LANES*32-1:0] out_data
);

  import xf_pkg::*;

  // Steps from in_first to out_first, equal for both sizes
  localparam int LATENCY = latency(LANES, 128);

  localparam int BEATS = 128 / LANES;
  localparam int COUNT_BITS = $clog2(BEATS);
  localparam int QUEUE_ENTRIES = 2 ** $clog2(LATENCY / (64 / LANES) + 2);

  // Only 1, 2 and 4 lanes divide every stage of both transform sizes
  if (LANES != 1 && LANES != 2 && LANES != 4) begin : g_lanes_must_be_1_2_or_4
    xf_engine_lanes_must_be_1_2_or_4 unsupported_lanes ();
  end

  typedef struct packed {
    logic [1:0] tag;
    logic       size64;
    logic       inverse;
  } descriptor_t;

  logic                              start;
  descriptor_t                       input_descriptor;
  descriptor_t                       held_descriptor;
  logic [LANES*32-1:0]               entering;

  logic [COUNT_BITS-1:0]             count;
  logic                              butterfly;
  logic [LANES*32-1:0]               x_data;
  logic                              x_first;
  logic                              x_compute;
  logic                              x_halve;
  logic [COUNT_BITS-1:0]             x_count;

  logic [QUEUE_ENTRIES-1:0][3:0]     queue;
  logic [$clog2(QUEUE_ENTRIES)-1:0]  queue_write;

  logic [LANES*32-1:0]               radix2_data;
  logic                              radix2_first;
  logic [LANES*32-1:0]               stage64_data;
  logic                              stage64_first;
  logic                              stage64_round;
  descriptor_t                       stage64_descriptor;
  logic [LANES*32-1:0]               stage16_data;
  logic                              stage16_first;
  logic                              stage16_round;
  descriptor_t                       stage16_descriptor;
  logic                              last_first;
  logic                              last_round;
  descriptor_t                       last_descriptor;
  logic [COUNT_BITS-1:0]             remaining;

  // Take a transform's size, direction and tag from its first beat
  assign start = in_valid && in_first;
  assign input_descriptor = start ? descriptor_t'({in_tag, in_size64, in_inverse}) : held_descriptor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_descriptor <= '0;
      queue_write <= '0;
    end else if (step) begin
      held_descriptor <= input_descriptor;
      if (start) begin
        queue_write <= queue_write + 1'b1;
      end
    end
  end

  // Queue it for the stages that round and for the output
  always_ff @(posedge clk) begin
    if (step && start) begin
      queue[queue_write] <= input_descriptor;
    end
  end

  // Exchange the parts of an inverse transform's input, and zero idle beats
  for (genvar lane = 0; lane < LANES; lane++) begin : g_enter
    assign entering[32*lane +: 32] = !in_valid ? 32'd0
                                   : input_descriptor.inverse ? exchange(in_data[32*lane +: 32])
                                   : in_data[32*lane +: 32];
  end

  always_ff @(posedge clk) begin
    if (step) begin
      x_data <= entering;
    end
  end

  // Mark the second half of a 128-point transform for the radix-2 butterflies
  assign count = start ? '0 : x_count + 1'b1;
  assign butterfly = in_valid && !input_descriptor.size64 && count[COUNT_BITS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_first <= 1'b0;
      x_compute <= 1'b0;
      x_halve <= 1'b0;
      x_count <= '0;
    end else if (step) begin
      x_first <= start;
      x_compute <= butterfly;
      x_halve <= butterfly && !input_descriptor.inverse;
      x_count <= count;
    end
  end

  xf_stage_r2 #(
    .LANES (LANES)
  ) u_radix2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .step       (step),
    .in_data    (x_data),
    .in_first   (x_first),
    .in_compute (x_compute),
    .in_halve   (x_halve),
    .in_count   (x_count),
    .out_data   (radix2_data),
    .out_first  (radix2_first)
  );

  xf_stage_r4 #(
    .LANES   (LANES),
    .SPAN    (16),
    .TWIDDLE (1'b1)
  ) u_stage64 (
    .clk          (clk),
    .rst_n        (rst_n),
    .step         (step),
    .in_data      (radix2_data),
    .in_first     (radix2_first),
    .round_first    (stage64_round),
    .round_scale    (!stage64_descriptor.inverse),
    .round_exchange (1'b0),
    .out_data     (stage64_data),
    .out_first    (stage64_first)
  );

  xf_desc_read #(
    .ENTRIES (QUEUE_ENTRIES),
    .WIDTH   (4)
  ) u_stage64_read (
    .clk        (clk),
    .rst_n      (rst_n),
    .step       (step),
    .queue      (queue),
    .first      (stage64_round),
    .descriptor (stage64_descriptor)
  );

  xf_stage_r4 #(
    .LANES   (LANES),
    .SPAN    (4),
    .TWIDDLE (1'b1)
  ) u_stage16 (
    .clk          (clk),
    .rst_n        (rst_n),
    .step         (step),
    .in_data      (stage64_data),
    .in_first     (stage64_first),
    .round_first    (stage16_round),
    .round_scale    (!stage16_descriptor.inverse),
    .round_exchange (1'b0),
    .out_data     (stage16_data),
    .out_first    (stage16_first)
  );

  xf_desc_read #(
    .ENTRIES (QUEUE_ENTRIES),
    .WIDTH   (4)
  ) u_stage16_read (
    .clk        (clk),
    .rst_n      (rst_n),
    .step       (step),
    .queue      (queue),
    .first      (stage16_round),
    .descriptor (stage16_descriptor)
  );

  if (LANES == 1) begin : g_last_serial
    xf_stage_r4 #(
      .LANES   (1),
      .SPAN    (1),
      .TWIDDLE (1'b0)
    ) u_last (
      .clk          (clk),
      .rst_n        (rst_n),
      .step         (step),
      .in_data      (stage16_data),
      .in_first     (stage16_first),
      .round_first    (last_round),
      .round_scale    (!last_descriptor.inverse),
      .round_exchange (last_descriptor.inverse),
      .out_data     (out_data),
      .out_first    (last_first)
    );
  end else begin : g_last_parallel
    xf_stage_last #(
      .LANES (LANES)
    ) u_last (
      .clk          (clk),
      .rst_n        (rst_n),
      .step         (step),
      .in_data      (stage16_data),
      .in_first     (stage16_first),
      .round_first    (last_round),
      .round_scale    (!last_descriptor.inverse),
      .round_exchange (last_descriptor.inverse),
      .out_data     (out_data),
      .out_first    (last_first)
    );
  end

  xf_desc_read #(
    .ENTRIES (QUEUE_ENTRIES),
    .WIDTH   (4)
  ) u_last_read (
    .clk        (clk),
    .rst_n      (rst_n),
    .step       (step),
    .queue      (queue),
    .first      (last_round),
    .descriptor (last_descriptor)
  );

  // Register the output marks with the last stage's output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag <= '0;
      out_size64 <= 1'b0;
      out_inverse <= 1'b0;
      remaining <= '0;
    end else if (step) begin
      out_tag <= last_descriptor.tag;
      out_size64 <= last_descriptor.size64;
      out_inverse <= last_descriptor.inverse;
      if (last_round) begin
        out_valid <= 1'b1;
        remaining <= last_descriptor.size64 ? COUNT_BITS'(BEATS / 2 - 1) : COUNT_BITS'(BEATS - 1);
      end else begin
        out_valid <= (remaining != '0);
        if (remaining != '0) begin
          remaining <= remaining - 1'b1;
        end
      end
    end
  end

  assign out_first = last_first;

  // Check that a transform is fed as consecutive valid beats
  logic [COUNT_BITS-1:0] input_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_left <= '0;
    end else if (step) begin
      if (start) begin
        input_left <= in_size64 ? COUNT_BITS'(BEATS / 2 - 1) : COUNT_BITS'(BEATS - 1);
      end else if (input_left != '0) begin
        input_left <= input_left - 1'b1;
      end
    end
  end

  // Checks hold from the first clock edge that sees the reset: before it the
  // registers keep their power-up values (a gate-level run starts them at random).
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  whole_transform: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(step && (input_left != '0)) || (in_valid && !in_first));
  first_beat: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(step && (input_left == '0) && in_valid) || in_first);

endmodule

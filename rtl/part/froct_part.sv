// Rakvere-FROCT partition

module froct_part #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  part_id,
  input  logic [31:0] in_data,
  input  logic        in_frame,
  input  logic        ctl_valid,
  input  logic [9:0]  ctl_addr,
  input  logic [31:0] ctl_data,
  output logic [31:0] dep_data,
  output logic        dep_valid,
  output logic        dep_est,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int DEPTH_LATENCY = xf_pkg::latency(LANES, 64);

  logic                   core_rst_n;
  logic [2:0]             part;
  logic [31:0]            sample_word;
  logic                   frame_mark;
  logic                   ctl_write;
  logic [9:0]             ctl_address;
  logic [31:0]            ctl_value;

  logic                   capture_valid;
  logic [14:0]            capture_cycle;
  logic                   capture_buffer;
  logic                   lateral_start;
  logic                   lateral_buffer;
  logic [6:0]             written_back_rows;
  logic                   lateral_done;
  logic                   forward_read;
  logic                   inverse_read;
  logic [5:0]             read_row;
  logic [6:0]             read_index;
  logic                   depth_start;
  logic                   depth_read;
  logic [5:0]             depth_row;
  logic [6:0]             depth_sweep;
  logic                   depth_done;
  logic [127:0]           row_word;
  logic [31:0]            inverse_value;
  logic [31:0]            depth_value;
  logic                   estimate_valid;
  logic [1:0]             estimate_beat;

  logic                   engine_clk;
  logic                   engine_step;
  logic                   engine_valid;
  logic                   engine_first;
  logic                   engine_size64;
  logic                   engine_inverse;
  logic [1:0]             engine_tag;
  logic [LANES*32-1:0]    engine_data;
  logic                   result_valid;
  logic                   result_first;
  logic [1:0]             result_tag;
  logic                   result_size64;
  logic                   result_inverse;
  logic [LANES*32-1:0]    result_data;
  logic                   stepped;
  logic                   result_take;

  logic [6:0]             carrier;
  logic                   spectrum_valid;
  logic [6:0]             spectrum_beat;
  logic [LANES-1:0][31:0] spectrum_value;
  logic [LANES-1:0]       spectrum_window;
  logic [LANES-1:0]       spectrum_slot;
  logic [27:0]            moment0;
  logic [33:0]            moment1;
  logic                   row_valid;
  logic [6:0]             row_beat;
  logic [LANES-1:0][31:0] row_value;
  logic                   window_valid;
  logic [31:0]            window_value;
  logic [31:0]            estimate_word;

  // Register the spine inputs
  // The inputs carry no reset, because the local reset register delays the
  // reset by the same stage and so drops what arrives while it is low.
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
    part <= part_id;
    sample_word <= in_data;
    frame_mark <= in_frame;
    ctl_write <= ctl_valid;
    ctl_address <= ctl_addr;
    ctl_value <= ctl_data;
  end

  part_seq #(
    .LANES         (LANES),
    .DEPTH_LATENCY (DEPTH_LATENCY)
  ) u_part_seq (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .frame_mark        (frame_mark),
    .capture_valid     (capture_valid),
    .capture_cycle     (capture_cycle),
    .capture_buffer    (capture_buffer),
    .lateral_start     (lateral_start),
    .lateral_buffer    (lateral_buffer),
    .written_back_rows (written_back_rows),
    .lateral_done      (lateral_done),
    .forward_read      (forward_read),
    .inverse_read      (inverse_read),
    .read_row          (read_row),
    .read_index        (read_index),
    .depth_start       (depth_start),
    .depth_read        (depth_read),
    .depth_row         (depth_row),
    .depth_sweep       (depth_sweep),
    .depth_done        (depth_done),
    .window_valid      (window_valid),
    .row_word          (row_word),
    .inverse_value     (inverse_value),
    .depth_value       (depth_value),
    .engine_step       (engine_step),
    .engine_valid      (engine_valid),
    .engine_first      (engine_first),
    .engine_size64     (engine_size64),
    .engine_inverse    (engine_inverse),
    .engine_tag        (engine_tag),
    .engine_data       (engine_data),
    .estimate_valid    (estimate_valid),
    .estimate_beat     (estimate_beat)
  );

  ct_ctrl #(
    .LANES (LANES)
  ) u_ct_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .part              (part),
    .sample_word       (sample_word),
    .capture_valid     (capture_valid),
    .capture_cycle     (capture_cycle),
    .capture_buffer    (capture_buffer),
    .lateral_start     (lateral_start),
    .lateral_buffer    (lateral_buffer),
    .carrier           (carrier),
    .forward_read      (forward_read),
    .inverse_read      (inverse_read),
    .read_row          (read_row),
    .read_index        (read_index),
    .row_word          (row_word),
    .inverse_value     (inverse_value),
    .spectrum_valid    (spectrum_valid),
    .spectrum_beat     (spectrum_beat),
    .spectrum_value    (spectrum_value),
    .spectrum_window   (spectrum_window),
    .spectrum_slot     (spectrum_slot),
    .written_back_rows (written_back_rows)
  );

  // Run the engine only on its steps, and through a reset
  clock_gate u_cg_engine (
    .clk       (clk),
    .enable    (engine_step || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  // Tie the engine's own step high, because its gated clock already stops it
  // between steps. This saves a hold multiplexer on every engine register.
  xf_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk         (engine_clk),
    .rst_n       (core_rst_n),
    .step        (1'b1),
    .in_valid    (engine_valid),
    .in_first    (engine_first),
    .in_size64   (engine_size64),
    .in_inverse  (engine_inverse),
    .in_tag      (engine_tag),
    .in_data     (engine_data),
    .out_valid   (result_valid),
    .out_first   (result_first),
    .out_tag     (result_tag),
    .out_size64  (result_size64),
    .out_inverse (result_inverse),
    .out_data    (result_data)
  );

  // Take each result in the cycle after its step
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stepped <= 1'b0;
    end else begin
      stepped <= engine_step;
    end
  end

  assign result_take = stepped && result_valid;

  sideband #(
    .LANES (LANES)
  ) u_sideband (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .carrier_write   (ctl_write && ctl_address[9]),
    .carrier_value   (ctl_value[6:0]),
    .lateral_start   (lateral_start),
    .carrier         (carrier),
    .forward_take    (result_take && !result_size64 && !result_inverse),
    .forward_first   (result_first),
    .forward_tag     (result_tag),
    .forward_data    (result_data),
    .spectrum_valid  (spectrum_valid),
    .spectrum_beat   (spectrum_beat),
    .spectrum_value  (spectrum_value),
    .spectrum_window (spectrum_window),
    .spectrum_slot   (spectrum_slot),
    .moment0         (moment0),
    .moment1         (moment1)
  );

  disp_mul #(
    .LANES (LANES)
  ) u_disp_mul (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .part          (part),
    .table_write   (ctl_write && !ctl_address[9]),
    .table_entry   (ctl_address[8:0]),
    .table_data    (ctl_value[27:0]),
    .lateral_start (lateral_start),
    .inverse_take  (result_take && !result_size64 && result_inverse),
    .inverse_first (result_first),
    .inverse_tag   (result_tag),
    .inverse_data  (result_data),
    .row_valid     (row_valid),
    .row_beat      (row_beat),
    .row_value     (row_value)
  );

  wm_ctrl #(
    .LANES (LANES)
  ) u_wm_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .lateral_start (lateral_start),
    .row_valid     (row_valid),
    .row_beat      (row_beat),
    .row_value     (row_value),
    .lateral_done  (lateral_done),
    .depth_read    (depth_read),
    .depth_row     (depth_row),
    .depth_sweep   (depth_sweep),
    .depth_value   (depth_value)
  );

  twiddle #(
    .LANES (LANES)
  ) u_twiddle (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .part         (part),
    .depth_start  (depth_start),
    .depth_take   (result_take && result_size64),
    .depth_first  (result_first),
    .depth_tag    (result_tag),
    .depth_data   (result_data),
    .window_valid (window_valid),
    .window_value (window_value),
    .depth_done   (depth_done)
  );

  // Drive the depth port
  always_comb begin
    case (estimate_beat)
      2'd0: estimate_word = {4'd0, moment0};
      2'd1: estimate_word = moment1[31:0];
      default: estimate_word = {30'd0, moment1[33:32]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      dep_valid <= 1'b0;
      dep_est <= 1'b0;
      dep_data <= 32'd0;
    end else begin
      dep_valid <= window_valid;
      dep_est <= estimate_valid;
      if (window_valid) begin
        dep_data <= window_value;
      end else if (estimate_valid) begin
        dep_data <= estimate_word;
      end else begin
        dep_data <= 32'd0;
      end
    end
  end

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule

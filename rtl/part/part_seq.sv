// Partition frame sequencer

module part_seq #(
  parameter int LANES = 2,
  parameter int DEPTH_LATENCY = 45
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  frame_mark,

  // Capture
  output logic                  capture_valid,
  output logic [14:0]           capture_cycle,
  output logic                  capture_buffer,

  // Lateral phase
  output logic                  lateral_start,
  output logic                  lateral_buffer,
  input  logic [6:0]            written_back_rows,
  input  logic                  lateral_done,
  output logic                  forward_read,
  output logic                  inverse_read,
  output logic [5:0]            read_row,
  output logic [6:0]            read_index,

  // Depth phase
  output logic                  depth_start,
  output logic                  depth_read,
  output logic [5:0]            depth_row,
  output logic [6:0]            depth_sweep,
  input  logic                  depth_done,
  input  logic                  window_valid,

  // Engine feed
  input  logic [127:0]          row_word,
  input  logic [31:0]           inverse_value,
  input  logic [31:0]           depth_value,
  output logic                  engine_step,
  output logic                  engine_valid,
  output logic                  engine_first,
  output logic                  engine_size64,
  output logic                  engine_inverse,
  output logic [1:0]            engine_tag,
  output logic [LANES*32-1:0]   engine_data,

  // Moment beats
  output logic                  estimate_valid,
  output logic [1:0]            estimate_beat
);

  localparam int FRAME_CYCLES = 32768;
  localparam int LATERAL_TIME = FRAME_CYCLES + 16;
  localparam int ESTIMATE_TIME = 51200;
  localparam int WINDOW_TIME = 53233;
  localparam int WINDOW_CYCLES = 8192;
  localparam int DEPTH_VALUES = 8192;
  localparam int FRAME_END = WINDOW_TIME + WINDOW_CYCLES;
  localparam int BEATS = 128 / LANES;
  localparam int WORD_BEATS = 8 / LANES;

  // Lead from the first depth read to the output pin: 4 feed stages, 7 output
  // stages and the pin register, plus the beat fill and the engine, which
  // together take LANES cycles for each step of its latency.
  localparam int DEPTH_LEAD = LANES * DEPTH_LATENCY + 12;
  localparam int DEPTH_TIME = WINDOW_TIME - DEPTH_LEAD;

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_FORWARD = 2'd1;
  localparam logic [1:0] KIND_INVERSE = 2'd2;
  localparam logic [1:0] KIND_DEPTH = 2'd3;

  localparam logic [1:0] LANE_MASK = 2'(LANES - 1);

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_FORWARD,
    SEQ_INVERSE,
    SEQ_FLUSH,
    SEQ_DEPTH
  } seq_state_t;

  logic        capture_run;
  logic [14:0] capture_count;
  logic        frame_parity;
  logic        capture_parity;
  logic        process_run;
  logic [15:0] process_time;

  seq_state_t  state;
  logic [6:0]  forward_row;
  logic [6:0]  inverse_row;
  logic [13:0] count;
  logic [1:0]  count_lane;
  logic        inverse_ready;
  logic        lateral_event;
  logic        depth_event;

  logic        command_step;
  logic        command_valid;
  logic        command_first;
  logic [1:0]  command_kind;
  logic [1:0]  command_lane;
  logic [2:0]  command_sub;
  logic [1:0]  command_tag;

  logic [3:0]       step_pipe;
  logic [3:0]       valid_pipe;
  logic [3:0]       first_pipe;
  logic [3:0][1:0]  kind_pipe;
  logic [2:0][1:0]  lane_pipe;
  logic [2:0][2:0]  sub_pipe;
  logic [3:0][1:0]  tag_pipe;

  // Count the capture cycles of a frame
  assign capture_valid = frame_mark | capture_run;
  assign capture_cycle = frame_mark ? 15'd0 : capture_count;
  assign capture_buffer = frame_mark ? frame_parity : capture_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_run <= 1'b0;
      capture_count <= 15'd0;
      frame_parity <= 1'b0;
      capture_parity <= 1'b0;
    end else begin
      capture_run <= capture_valid && (capture_cycle != 15'(FRAME_CYCLES - 1));
      capture_count <= capture_cycle + 15'd1;
      if (frame_mark) begin
        capture_parity <= frame_parity;
        frame_parity <= !frame_parity;
      end
    end
  end

  // Time the processing of the captured frame from its mark
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      process_run <= 1'b0;
      process_time <= 16'd0;
      lateral_buffer <= 1'b0;
    end else if (capture_valid && (capture_cycle == 15'(FRAME_CYCLES - 1))) begin
      process_run <= 1'b1;
      process_time <= 16'(FRAME_CYCLES + 1);
      lateral_buffer <= capture_buffer;
    end else if (process_run) begin
      process_time <= process_time + 16'd1;
      if (process_time == 16'(FRAME_END)) begin
        process_run <= 1'b0;
      end
    end
  end

  assign lateral_event = process_run && (process_time == 16'(LATERAL_TIME - 1));
  assign depth_event = process_run && (process_time == 16'(DEPTH_TIME - 1));
  assign lateral_start = lateral_event;
  assign depth_start = depth_event;

  // Send the moments
  assign estimate_valid = process_run && (process_time >= 16'(ESTIMATE_TIME - 1)) && (process_time <= 16'(ESTIMATE_TIME + 1));
  assign estimate_beat = 2'(process_time - 16'(ESTIMATE_TIME - 1));

  // Step through the transforms
  assign count_lane = 2'(count) & LANE_MASK;
  assign inverse_ready = written_back_rows > inverse_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEQ_IDLE;
      forward_row <= 7'd0;
      inverse_row <= 7'd0;
      count <= 14'd0;
    end else begin
      case (state)
        SEQ_IDLE: begin
          count <= 14'd0;
          if (lateral_event) begin
            state <= SEQ_FORWARD;
            forward_row <= 7'd0;
            inverse_row <= 7'd0;
          end else if (depth_event) begin
            state <= SEQ_DEPTH;
          end
        end
        SEQ_FORWARD: begin
          if (count == 14'(BEATS - 1)) begin
            count <= 14'd0;
            forward_row <= forward_row + 7'd1;
            if (forward_row == 7'd0) begin
              state <= SEQ_FORWARD;
            end else begin
              state <= SEQ_INVERSE;
            end
          end else begin
            count <= count + 14'd1;
          end
        end
        SEQ_INVERSE: begin
          if ((count == 14'd0) && !inverse_ready) begin
            count <= 14'd0;
          end else if (count == 14'd127) begin
            count <= 14'd0;
            inverse_row <= inverse_row + 7'd1;
            if (forward_row != 7'd64) begin
              state <= SEQ_FORWARD;
            end else if (inverse_row != 7'd63) begin
              state <= SEQ_INVERSE;
            end else begin
              state <= SEQ_FLUSH;
            end
          end else begin
            count <= count + 14'd1;
          end
        end
        SEQ_FLUSH: begin
          if (lateral_done) begin
            state <= SEQ_IDLE;
          end
        end
        SEQ_DEPTH: begin
          count <= count + 14'd1;
          if ((count >= 14'(DEPTH_VALUES)) && depth_done) begin
            state <= SEQ_IDLE;
          end
        end
        default: begin
          state <= SEQ_IDLE;
        end
      endcase
    end
  end

  // Decode this cycle's command
  always_comb begin
    command_step = 1'b0;
    command_valid = 1'b0;
    command_first = 1'b0;
    command_kind = KIND_NONE;
    command_lane = count_lane;
    command_sub = 3'(count) & 3'(WORD_BEATS - 1);
    command_tag = 2'd0;
    forward_read = 1'b0;
    inverse_read = 1'b0;
    read_row = 6'd0;
    read_index = 7'd0;
    depth_read = 1'b0;
    depth_row = count[5:0];
    depth_sweep = count[12:6];
    case (state)
      SEQ_FORWARD: begin
        command_step = 1'b1;
        command_valid = 1'b1;
        command_first = (count == 14'd0);
        command_kind = KIND_FORWARD;
        command_tag = forward_row[1:0];
        forward_read = (command_sub == 3'd0);
        read_row = forward_row[5:0];
        read_index = 7'(count / 14'(WORD_BEATS));
      end
      SEQ_INVERSE: begin
        command_tag = inverse_row[1:0];
        read_row = inverse_row[5:0];
        read_index = count[6:0];
        if ((count == 14'd0) && !inverse_ready) begin
          command_step = 1'b1;
        end else begin
          command_step = (count_lane == LANE_MASK);
          command_valid = command_step;
          command_first = (count == 14'(LANES - 1));
          command_kind = KIND_INVERSE;
          inverse_read = 1'b1;
        end
      end
      SEQ_FLUSH: begin
        command_step = 1'b1;
      end
      SEQ_DEPTH: begin
        command_step = (count_lane == LANE_MASK);
        command_tag = count[7:6];
        if (count < 14'(DEPTH_VALUES)) begin
          command_valid = command_step;
          command_first = (count[5:0] == 6'(LANES - 1));
          command_kind = KIND_DEPTH;
          depth_read = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // Delay the command to the memory data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_pipe <= '0;
      valid_pipe <= '0;
      kind_pipe <= '0;
    end else begin
      step_pipe <= {step_pipe[2:0], command_step};
      valid_pipe <= {valid_pipe[2:0], command_valid};
      kind_pipe <= {kind_pipe[2:0], command_kind};
    end
  end

  always_ff @(posedge clk) begin
    first_pipe <= {first_pipe[2:0], command_first};
    tag_pipe <= {tag_pipe[2:0], command_tag};
    lane_pipe <= {lane_pipe[1:0], command_lane};
    sub_pipe <= {sub_pipe[1:0], command_sub};
  end

  // Fill the engine's input beat
  // The lane is chosen by comparison, never by a variable slice on the left,
  // so that the netlist Yosys writes back simulates correctly in Verilator.
  always_ff @(posedge clk) begin
    case (kind_pipe[2])
      KIND_FORWARD: begin
        for (int lane = 0; lane < LANES; lane++) begin
          engine_data[32*lane +: 32] <= {16'd0, row_word[16*(int'(sub_pipe[2])*LANES + lane) +: 16]};
        end
      end
      KIND_INVERSE: begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (int'(lane_pipe[2]) % LANES == lane) begin
            engine_data[32*lane +: 32] <= inverse_value;
          end
        end
      end
      KIND_DEPTH: begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (int'(lane_pipe[2]) % LANES == lane) begin
            engine_data[32*lane +: 32] <= depth_value;
          end
        end
      end
      default: begin
      end
    endcase
  end

  assign engine_step = step_pipe[3];
  assign engine_valid = valid_pipe[3];
  assign engine_first = first_pipe[3] && valid_pipe[3];
  assign engine_size64 = (kind_pipe[3] == KIND_DEPTH);
  assign engine_inverse = (kind_pipe[3] == KIND_INVERSE);
  assign engine_tag = tag_pipe[3];

  // Checks hold from the first clock edge that sees the reset: before it the
  // registers keep their power-up values (a gate-level run starts them at random).
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  // Check that the lateral phase has ended when the moments leave
  lateral_before_moments: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(estimate_valid && (estimate_beat == 2'd0)) || (state == SEQ_IDLE));

  // Check that the depth phase finds the engine free
  depth_after_lateral: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !depth_event || (state == SEQ_IDLE));

  // Check that the depth results reach the pins exactly in the window
  window_on_time: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    window_valid == (process_run && (process_time >= 16'(WINDOW_TIME - 1)) && (process_time < 16'(WINDOW_TIME - 1 + WINDOW_CYCLES))));

endmodule

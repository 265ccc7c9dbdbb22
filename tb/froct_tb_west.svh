// FROCT testbench: case files, west driver and east monitor

  // Case data
  localparam logic [31:0] Missing = 32'hdead_beef;
  logic [31:0] meta [0:255];
  logic [31:0] in_mem [0:3*FrameCycles-1];
  logic [255:0] out_mem [0:4*WindowCycles-1];
  logic [31:0] table_mem [0:2*512-1];
  int case_frames = 0;

  function automatic bit file_readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Load meta.hex, the tables and every frame of a case
  task automatic load_case(input string name);
    string folder;
    string path;
    folder = {case_root, "/", name};
    for (int i = 0; i < 256; i++) meta[i] = Missing;

    path = {folder, "/meta.hex"};
    if (!file_readable(path)) begin
      finish_run($sformatf("cannot read %s", path));
      return;
    end
    $readmemh(path, meta);
    case_frames = int'(meta[0]);
    if (case_frames < 1 || case_frames > 3 || meta[3 + 4 * case_frames - 1] == Missing) begin
      finish_run($sformatf("%s: bad frame count or short file", path));
      return;
    end

    for (int f = 0; f < case_frames; f++) begin
      path = $sformatf("%s/in_f%0d.hex", folder, f);
      if (!file_readable(path)) begin
        finish_run($sformatf("cannot read %s", path));
        return;
      end
      in_mem[f * FrameCycles + FrameCycles - 1] = Missing;
      $readmemh(path, in_mem, f * FrameCycles, f * FrameCycles + FrameCycles - 1);
      if (in_mem[f * FrameCycles + FrameCycles - 1] == Missing) finish_run($sformatf("%s is short", path));

      path = $sformatf("%s/out_f%0d.hex", folder, f);
      if (!file_readable(path)) begin
        finish_run($sformatf("cannot read %s", path));
        return;
      end
      out_mem[f * WindowCycles + WindowCycles - 1] = {8{Missing}};
      $readmemh(path, out_mem, f * WindowCycles, f * WindowCycles + WindowCycles - 1);
      if (out_mem[f * WindowCycles + WindowCycles - 1] == {8{Missing}}) finish_run($sformatf("%s is short", path));
    end

    load_table({folder, "/disp.hex"}, 0);
    if (name == "table_update") load_table({folder, "/disp_b.hex"}, 1);
    note($sformatf("case %s: %0d frames, CTRL %h, CARRIER_INIT %h", name, case_frames, meta[1], meta[2]));
  endtask

  task automatic load_table(input string path, input int slot);
    if (!file_readable(path)) begin
      finish_run($sformatf("cannot read %s", path));
      return;
    end
    table_mem[slot * 512 + 511] = Missing;
    $readmemh(path, table_mem, slot * 512, slot * 512 + 511);
    if (table_mem[slot * 512 + 511] == Missing) finish_run($sformatf("%s is short", path));
  endtask

  function automatic logic [31:0] meta_carrier_after(input int f);
    return meta[3 + 4 * f + 1];
  endfunction

  function automatic logic [31:0] meta_init_write(input int f);
    return meta[3 + 4 * f + 3];
  endfunction

  // Frame schedule, filled by the runs and played by the west driver
  typedef struct packed {
    longint start;
    int in_slot;
    int length;
    bit mark;
    bit accepted;
    bit check_data;
    int out_slot;
  } frame_t;

  typedef struct packed {
    longint start;
    longint mark;
    int out_slot;
    bit check_data;
    int label;
  } window_t;

  frame_t frame_queue[$];
  frame_t frame_now;
  bit frame_active = 1'b0;
  window_t window_queue[$];
  int window_label = 0;

  // Extra marks: {force frame, frame, force sweep, sweep} by core cycle
  bit [3:0] west_override [longint];

  // Core reset edges by core cycle: 0 asserts rst_n, 1 releases it
  bit core_reset_plan [longint];
  longint flush_after = -1;

  // Figures
  longint frames_accepted = 0;
  longint mark_cycles[$];
  longint window_starts[$];
  longint last_input_cycle = -1;
  longint last_output_cycle = -1;
  realtime first_mark_time = 0.0;
  realtime last_output_time = 0.0;

  // A frame of slot -1 is all zeros: it has S0 = 0, and its window is all zeros. A window of slot
  // ClassifyWindow is compared with the window of every loaded carrier instead.
  localparam int ZeroFrame = -1;
  localparam int ClassifyWindow = -2;

  // Cycle numbers in this bench are the value of core_cycle at the falling edge where an input is
  // driven or an output is sampled. Both shift the specification's numbering by one, so the
  // differences between them are those of the specification.
  task automatic schedule_frame(input longint start, input int in_slot, input bit mark, input bit accepted,
                                input bit check_data, input int out_slot, input int length);
    frame_t frame;
    if (start <= core_cycle + 1) report_error($sformatf("bench: frame scheduled in the past at %0d", start));
    if (frame_queue.size() != 0 && frame_queue[frame_queue.size() - 1].start >= start) begin
      report_error("bench: frames scheduled out of order");
    end
    frame.start = start;
    frame.in_slot = in_slot;
    frame.length = length;
    frame.mark = mark;
    frame.accepted = accepted;
    frame.check_data = check_data;
    frame.out_slot = out_slot;
    frame_queue.push_back(frame);
  endtask

  task automatic schedule_core_reset(input longint fall, input longint rise);
    core_reset_plan[fall] = 1'b0;
    core_reset_plan[rise] = 1'b1;
  endtask

  function automatic void override_west(input longint cycle, input bit [3:0] value);
    west_override[cycle] = value;
  endfunction

  task automatic wait_core(input longint cycle);
    while (core_cycle < cycle) @(negedge clk);
  endtask

  // West driver
  always @(negedge clk) begin : west_driver
    longint now;
    longint offset;
    logic [31:0] data;
    bit frame_bit;
    bit sweep_bit;
    window_t window;
    now = core_cycle;

    if (core_reset_plan.exists(now)) begin
      if (core_reset_plan[now] == 1'b0) begin
        rst_n = 1'b0;
        flush_after = now;
        frames_accepted = 0;
        carrier_merged = 1'b0;
        mark_cycles.delete();
        window_starts.delete();
        ring_core_fall(ring_cycle);
      end else begin
        rst_n = 1'b1;
        ring_core_rise(ring_cycle);
      end
      core_reset_plan.delete(now);
    end

    if (frame_queue.size() != 0 && frame_queue[0].start <= now) begin
      if (frame_active || frame_queue[0].start < now) report_error("bench: frame schedule overlaps");
      frame_now = frame_queue.pop_front();
      frame_active = 1'b1;
    end

    data = $urandom();
    frame_bit = 1'b0;
    sweep_bit = 1'b0;
    if (frame_active) begin
      offset = now - frame_now.start;
      data = frame_now.in_slot < 0 ? 32'd0 : in_mem[frame_now.in_slot * FrameCycles + offset];
      sweep_bit = (offset % SweepCycles) == 0;
      frame_bit = offset == 0 && frame_now.mark;
      if (offset == 0 && frame_now.accepted) begin
        window.start = now + Latency;
        window.mark = now;
        window.out_slot = frame_now.out_slot;
        window.check_data = frame_now.check_data;
        window.label = window_label;
        window_queue.push_back(window);
        note($sformatf("frame %0d mark, input %s, window expected at %0d", window_label,
                       frame_now.in_slot < 0 ? "zeros" : $sformatf("frame %0d", frame_now.in_slot), now + Latency));
        window_label++;
        frames_accepted++;
        if (mark_cycles.size() == 0) first_mark_time = $realtime;
        mark_cycles.push_back(now);
        last_input_cycle = now + FrameCycles - 1;
      end
      if (offset == frame_now.length - 1) frame_active = 1'b0;
    end

    if (west_override.exists(now)) begin
      if (west_override[now][3]) frame_bit = west_override[now][2];
      if (west_override[now][1]) sweep_bit = west_override[now][0];
      west_override.delete(now);
    end

    smp_data = data;
    smp_frame = frame_bit;
    smp_sweep = sweep_bit;
  end

  // Digit reversal of a line position
  function automatic int rev4(input int position);
    return (position >> 4) + ((position >> 2) & 3) * 4 + (position & 3) * 16;
  endfunction

  // East monitor
  int window_mismatches = 0;
  always @(negedge clk) begin : east_monitor
    longint now;
    longint index;
    bit expect_valid;
    bit expect_frame;
    bit expect_line;
    bit check_data;
    logic [255:0] expect_data;
    window_t window;
    now = core_cycle;

    if (flush_after >= 0 && now > flush_after) begin
      if (window_queue.size() != 0) note($sformatf("core reset: %0d expected windows dropped", window_queue.size()));
      window_queue.delete();
      flush_after = -1;
    end

    if (now >= 1 && !finished) begin
      expect_valid = 1'b0;
      expect_frame = 1'b0;
      expect_line = 1'b0;
      check_data = 1'b0;
      expect_data = '0;
      index = 0;
      if (window_queue.size() != 0 && now >= window_queue[0].start) begin
        window = window_queue[0];
        index = now - window.start;
        expect_valid = 1'b1;
        expect_frame = index == 0;
        expect_line = (index % LineCycles) == 0;
        check_data = window.check_data;
        expect_data = window.out_slot < 0 ? '0 : out_mem[window.out_slot * WindowCycles + index];
      end

      if (vol_frame === 1'b1) window_starts.push_back(now);
      if (vol_valid === 1'b1) begin
        last_output_cycle = now;
        last_output_time = $realtime;
      end

      if (vol_valid !== expect_valid || vol_frame !== expect_frame || vol_line !== expect_line) begin
        report_error($sformatf("east marks: expected valid %b frame %b line %b, got %b %b %b%s", expect_valid,
                               expect_frame, expect_line, vol_valid, vol_frame, vol_line,
                               expect_valid ? $sformatf(" (window %0d cycle %0d)", window.label, index) : ""));
      end

      if (expect_valid && window.out_slot == ClassifyWindow) classify_beat(window.label, index);

      if (expect_valid && check_data && vol_data !== expect_data) begin
        window_mismatches++;
        for (int lane = 0; lane < 8; lane++) begin
          if (vol_data[32 * lane +: 32] !== expect_data[32 * lane +: 32]) begin
            report_error($sformatf("window %0d cycle %0d (line %0d, q %0d) lane %0d: expected %h got %h", window.label,
                                   index, index / LineCycles, rev4(int'(index % LineCycles)), lane,
                                   expect_data[32 * lane +: 32], vol_data[32 * lane +: 32]));
            break;
          end
        end
      end else if (!expect_valid && vol_data !== '0) begin
        report_error($sformatf("vol_data %h outside a window, expected 0", vol_data));
      end

      if (expect_valid && index == WindowCycles - 1) begin
        note($sformatf("window %0d ended: %s", window.label,
                       window.out_slot == ClassifyWindow ? match_text(window.label) :
                       !window.check_data ? "data not checked" :
                       window_mismatches == 0 ? "all 8192 cycles match" :
                       $sformatf("%0d cycles differ", window_mismatches)));
        window_mismatches = 0;
        void'(window_queue.pop_front());
      end
    end
  end

  // Figures of the sustained run
  function automatic void print_figures();
    longint period;
    longint latency;
    longint low;
    longint high;
    $display("FIGURE cycles %0d", core_cycle);
    if (run_name != "workload" || window_starts.size() == 0) return;
    period = 0;
    for (int k = 1; k < window_starts.size(); k++) begin
      if (window_starts[k] - window_starts[k - 1] > period) period = window_starts[k] - window_starts[k - 1];
    end
    low = Never;
    high = -Never;
    for (int k = 0; k < window_starts.size() && k < mark_cycles.size(); k++) begin
      latency = window_starts[k] - mark_cycles[k];
      if (latency < low) low = latency;
      if (latency > high) high = latency;
    end
    if (window_starts.size() > 1) $display("FIGURE frame_cycles %0d", period);
    $display("FIGURE latency_cycles %0d", high);
    $display("FIGURE latency_spread_cycles %0d", high - low);
    if (last_output_cycle >= 0 && last_input_cycle >= 0) begin
      $display("FIGURE drain_cycles %0d", last_output_cycle - last_input_cycle);
    end

    // Print the span of the frames, for the power window
    $display("FIGURE frames_from_ns %0d", longint'(first_mark_time));
    $display("FIGURE frames_to_ns %0d", longint'(last_output_time));
  endfunction

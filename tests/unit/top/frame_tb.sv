// Frame path, latency, carrier and core reset unit bench

`timescale 1ps / 1ps

module frame_tb;

  import froct_reg_pkg::*;

  localparam int T = 32768;
  localparam int D = 53248;
  localparam int A_IN = 4;
  localparam int WINDOW = 8192;
  localparam int RING_PERIOD = 10000;
  localparam int RING_PHASE = 3210;
  localparam logic [5:0] STATION = 6'd2;

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [71:0]  scan_out;
  logic [31:0]  smp_data;
  logic         smp_sweep;
  logic         smp_frame;
  logic [255:0] vol_data;
  logic         vol_valid;
  logic         vol_frame;
  logic         vol_line;
  logic         ring_in_valid;
  logic         ring_in_first;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_first;
  logic [31:0]  ring_out_data;

  longint cycle;
  int     errors;
  longint window_start [$];
  int     window_frame [$];
  int     frames_since_reset;
  longint out_start;
  int     out_frame;
  int     out_count;
  logic   out_active;
  logic   cut_window;
  int     windows_seen;

  froct dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(72'd0),
    .scan_out(scan_out),
    .smp_data(smp_data),
    .smp_sweep(smp_sweep),
    .smp_frame(smp_frame),
    .vol_data(vol_data),
    .vol_valid(vol_valid),
    .vol_frame(vol_frame),
    .vol_line(vol_line),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data),
    .ring_id(STATION)
  );

  initial begin
    clk = 1'b0;
    forever #444 clk = !clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [15:0] half(input logic [15:0] x);
    logic signed [17:0] total;
    total = 18'(signed'(x)) + 18'sd1;
    return 16'(total >>> 1);
  endfunction

  function automatic logic [31:0] expected_lane(input int frame, input int w);
    logic [31:0] value;
    value = part_stub_pkg::depth_value(frame, w);
    return {half(half(half(value[31:16]))), half(half(half(value[15:0])))};
  endfunction

  // Check the east port every cycle, by the edge that samples it
  always @(negedge clk) begin
    if (rst_n && vol_valid && !out_active) begin
      out_active = 1'b1;
      out_start = cycle + 1;
      out_count = 0;
      windows_seen++;
      if (window_start.size() == 0) begin
        $display("FAIL: output window at cycle %0d with no frame", cycle + 1);
        errors++;
        out_frame = -1;
      end else begin
        if (out_start != window_start[0]) begin
          $display("FAIL: output window at cycle %0d, want %0d", out_start, window_start[0]);
          errors++;
        end else begin
          $display("frame_tb: window of frame %0d at cycle %0d, %0d after its mark", window_frame[0], out_start, D);
        end
        out_frame = window_frame[0];
        void'(window_start.pop_front());
        void'(window_frame.pop_front());
      end
    end
    if (out_active) begin
      if (!vol_valid) begin
        if (out_count != WINDOW && !cut_window) begin
          $display("FAIL: window of %0d cycles", out_count);
          errors++;
        end
        out_active = 1'b0;
      end else begin
        if (vol_frame !== (out_count == 0) || vol_line !== (out_count % 64 == 0)) begin
          $display("FAIL: marks at window cycle %0d: frame %b line %b", out_count, vol_frame, vol_line);
          errors++;
        end
        for (int lane = 0; lane < 8; lane++) begin
          if (out_frame >= 0 && vol_data[32*lane +: 32] !== expected_lane(out_frame, out_count)) begin
            if (errors < 20) begin
              $display("FAIL: window cycle %0d lane %0d: %h, want %h", out_count, lane, vol_data[32*lane +: 32], expected_lane(out_frame, out_count));
            end
            errors++;
          end
        end
        out_count++;
      end
    end
    if (!vol_valid && (vol_frame !== 1'b0 || vol_line !== 1'b0 || vol_data !== 256'd0)) begin
      $display("FAIL: east port not zero outside the window at cycle %0d", cycle + 1);
      errors++;
    end
  end

  // Drive a frame whose mark is sampled at the next edge
  task automatic frame(input int sweeps, input logic expect_accept);
    longint mark;
    mark = cycle + 1;
    if (expect_accept) begin
      window_start.push_back(mark + D);
      window_frame.push_back(frames_since_reset);
      frames_since_reset++;
    end
    for (int s = 0; s < sweeps; s++) begin
      for (int c = 0; c < 256; c++) begin
        smp_frame = (s == 0 && c == 0);
        smp_sweep = (c == 0);
        smp_data = {16'(s * 512 + 2 * c + 1), 16'(s * 512 + 2 * c)};
        @(negedge clk);
      end
    end
    smp_frame = 1'b0;
    smp_sweep = 1'b0;
    smp_data = 32'd0;
  endtask

  // Write a register over the ring, one packet
  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_first = 1'b1;
    ring_in_data = {1'b1, 9'd0, STATION, 8'd0, address};
    @(negedge ring_clk);
    ring_in_first = 1'b0;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 32'd0;
    repeat (30) @(negedge ring_clk);
  endtask

  task automatic set_moments(input int carrier_x100, input int scale);
    for (int p = 0; p < 8; p++) begin
      part_stub_pkg::moment0[p] = 34'(scale * (1000 + 37 * p));
      part_stub_pkg::moment1[p] = 34'(longint'(scale) * (1000 + 37 * p) * carrier_x100 / 100);
    end
  endtask

  function automatic int merged_estimate();
    longint s0;
    longint s1;
    s0 = 0;
    s1 = 0;
    for (int p = 0; p < 8; p++) begin
      s0 += longint'(part_stub_pkg::moment0[p][31:0]);
      s1 += longint'(part_stub_pkg::moment1[p]);
    end
    return (s0 == 0) ? -1 : int'((2 * s1 + s0) / (2 * s0));
  endfunction

  task automatic core_reset_at_end(input int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
    frames_since_reset = 0;
    window_start.delete();
    window_frame.delete();
    // The third rising edge after rst_n rises ends the reset
    repeat (2) @(negedge clk);
  endtask

  // Check what the partitions latched as carrier for a frame
  task automatic expect_lateral(input int index, input int carrier, input string what);
    for (int p = 0; p < 8; p++) begin
      if (part_stub_pkg::lateral_carrier[p].size() <= index || part_stub_pkg::lateral_carrier[p][index] != carrier) begin
        $display("FAIL: %s: partition %0d frame %0d used carrier %0d, want %0d", what, p, index,
                 part_stub_pkg::lateral_carrier[p].size() > index ? part_stub_pkg::lateral_carrier[p][index] : -1, carrier);
        errors++;
        break;
      end
    end
    $display("frame_tb: %s: frame %0d used carrier %0d", what, index, carrier);
  endtask

  initial begin
    int estimate [6];
    longint mark;
    longint release_edge;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    smp_data = 32'd0;
    smp_sweep = 1'b0;
    smp_frame = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = 32'd0;
    set_moments(2040, 3);
    estimate[0] = merged_estimate();
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // A frame mark exactly at the end of the core reset
    $display("frame_tb: frame mark at the end of reset");
    @(negedge clk);
    rst_n = 1'b1;
    release_edge = cycle + 3;
    repeat (2) @(negedge clk);
    mark = cycle + 1;
    if (mark != release_edge) begin
      $display("FAIL: bench misaligned");
      errors++;
    end
    frame(128, 1'b1);
    if (part_stub_pkg::frame_cycle[5].size() != 1 || part_stub_pkg::frame_cycle[5][0] + 1 != mark + A_IN) begin
      $display("FAIL: in_frame did not reach the partition %0d cycles after the mark", A_IN);
      errors++;
    end
    if (part_stub_pkg::reset_release_cycle[3] + 1 != release_edge + A_IN) begin
      $display("FAIL: partition reset released at %0d, want %0d", part_stub_pkg::reset_release_cycle[3] + 1, release_edge + A_IN);
      errors++;
    end

    // Back to back, with a mark in the middle of a frame and a stray sweep mark
    $display("frame_tb: back-to-back frames with mark errors");
    fork
      frame(128, 1'b1);
      begin
        repeat (1000) @(negedge clk);
        smp_frame = 1'b1;
        @(negedge clk);
        smp_frame = 1'b0;
        repeat (1000) @(negedge clk);
        smp_sweep = 1'b1;
        @(negedge clk);
        smp_sweep = 1'b0;
      end
    join
    if (dut.u_regs.errors != 3'b011) begin
      $display("FAIL: ERRORS %b after a mark in a frame and a misplaced sweep mark", dut.u_regs.errors);
      errors++;
    end
    set_moments(1777, 5);
    estimate[1] = merged_estimate();
    frame(128, 1'b1);
    set_moments(2550, 2);
    estimate[2] = merged_estimate();
    repeat (10) @(negedge clk);
    smp_sweep = 1'b1;
    @(negedge clk);
    smp_sweep = 1'b0;
    repeat (3) @(negedge clk);
    if (dut.u_regs.errors != 3'b111) begin
      $display("FAIL: ERRORS %b after a sweep mark between frames", dut.u_regs.errors);
      errors++;
    end
    if (dut.u_regs.frame_count != 3) begin
      $display("FAIL: FRAME_COUNT %0d, want 3", dut.u_regs.frame_count);
      errors++;
    end

    // Let the windows come out, with a ring reset during the last one
    repeat (D - T + 2000) @(negedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (WINDOW) @(negedge clk);
    if (windows_seen != 3) begin
      $display("FAIL: %0d windows, want 3", windows_seen);
      errors++;
    end

    // The first frame takes CARRIER_INIT, later ones the estimates
    $display("frame_tb: estimates %0d %0d %0d", estimate[0], estimate[1], estimate[2]);
    expect_lateral(0, 32, "first frame");
    expect_lateral(1, estimate[0], "tracked from frame 0");
    expect_lateral(2, estimate[1], "tracked from frame 1");

    // Moments of zero keep the carrier
    $display("frame_tb: zero moments and TRACK");
    set_moments(0, 0);
    frame(128, 1'b1);
    repeat (D - T + WINDOW + 100) @(negedge clk);
    expect_lateral(3, estimate[2], "tracked from frame 2");
    if (dut.u_carrier_merge.carrier != estimate[2]) begin
      $display("FAIL: CARRIER %0d after zero moments, want %0d", dut.u_carrier_merge.carrier, estimate[2]);
      errors++;
    end

    // TRACK = 0 returns to CARRIER_INIT
    ring_write(ADDR_CARRIER_INIT, 32'd77);
    ring_write(ADDR_CTRL, 32'd0);
    set_moments(4000, 1);
    estimate[3] = merged_estimate();
    frame(128, 1'b1);
    repeat (200) @(negedge clk);
    frame(128, 1'b1);
    repeat (D - T + WINDOW + 100) @(negedge clk);
    expect_lateral(4, 77, "TRACK = 0");
    expect_lateral(5, 77, "TRACK = 0");
    if (dut.u_carrier_merge.carrier != 77) begin
      $display("FAIL: CARRIER %0d with TRACK = 0", dut.u_carrier_merge.carrier);
      errors++;
    end
    ring_write(ADDR_CTRL, 32'd1);
    repeat (100) @(negedge clk);
    if (dut.u_carrier_merge.carrier != estimate[3]) begin
      $display("FAIL: CARRIER %0d after TRACK = 1, want %0d", dut.u_carrier_merge.carrier, estimate[3]);
      errors++;
    end

    // Core reset in the middle of a window, then a mark at its end
    $display("frame_tb: core reset during a window");
    fork
      frame(128, 1'b1);
      begin
        repeat (D + 3000) @(negedge clk);
        cut_window = 1'b1;
        rst_n = 1'b0;
        @(posedge clk);
        #1;
        if (vol_valid !== 1'b0 || vol_data !== 256'd0) begin
          $display("FAIL: east port busy after the first edge in core reset");
          errors++;
        end
      end
    join
    repeat (7) @(negedge clk);
    rst_n = 1'b1;
    frames_since_reset = 0;
    window_start.delete();
    window_frame.delete();
    repeat (2) @(negedge clk);
    cut_window = 1'b0;
    if (dut.u_regs.frame_count != 0 || dut.u_regs.errors != 0 || dut.u_carrier_merge.carrier != 32) begin
      $display("FAIL: core registers not reset");
      errors++;
    end
    windows_seen = 0;
    fork
      frame(128, 1'b1);
      begin
        repeat (80) @(negedge ring_clk);
        ring_write(ADDR_CARRIER_INIT, 32'd50);
      end
    join
    // CARRIER follows CARRIER_INIT until the first merge
    repeat (400) @(negedge clk);
    ring_write(ADDR_CARRIER_INIT, 32'd51);
    if (dut.u_carrier_merge.carrier != 51) begin
      $display("FAIL: CARRIER %0d before the first merge, want CARRIER_INIT 51", dut.u_carrier_merge.carrier);
      errors++;
    end
    repeat (D - T + WINDOW + 100) @(negedge clk);
    if (windows_seen != 1) begin
      $display("FAIL: %0d windows after core reset, want 1", windows_seen);
      errors++;
    end
    expect_lateral(7, 50, "first frame after core reset");
    if (dut.u_carrier_merge.carrier != estimate[3]) begin
      $display("FAIL: CARRIER %0d after the first merge, want %0d", dut.u_carrier_merge.carrier, estimate[3]);
      errors++;
    end

    if (part_stub_pkg::ctl_spacing_errors != 0) begin
      $display("FAIL: partition writes closer than 16 cycles");
      errors++;
    end
    $display("frame_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  // Report when the carrier reaches the partitions
  always @(posedge clk) begin
    if (dut.part_ctl_valid[0] && dut.part_ctl_addr[0][9]) begin
      $display("frame_tb: carrier %0d written to the partitions at cycle %0d", dut.part_ctl_data[0][6:0], cycle + 1);
    end
    if (dut.part_dep_est[0] && !dut.u_depth_combine.capture_est[0]) begin
      $display("frame_tb: moments leave the partitions at cycle %0d", cycle + 1);
    end
    if (dut.part_in_frame[0]) begin
      $display("frame_tb: in_frame at the partitions at cycle %0d", cycle + 1);
    end
  end

  initial begin
    #2000ms;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule

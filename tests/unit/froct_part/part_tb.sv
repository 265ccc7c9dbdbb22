// Partition unit testbench

`timescale 1ns / 1ps

module part_tb;

  localparam int FRAME_CYCLES = 32768;
  localparam int ESTIMATE_TIME = 51200;
  localparam int WINDOW_TIME = 53233;
  localparam int WINDOW_CYCLES = 8192;
  localparam int FRAMES = 6;
  localparam int CUT_FRAME = 4;
  localparam int COLLISION_ROW = 21;
  localparam int RESET_ROW = 50;
  localparam int LATERAL_TIME = FRAME_CYCLES + 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [2:0]  part_id;
  logic [31:0] in_data = '0;
  logic        in_frame = 1'b0;
  logic        ctl_valid = 1'b0;
  logic [9:0]  ctl_addr = '0;
  logic [31:0] ctl_data = '0;
  logic [31:0] dep_data;
  logic        dep_valid;
  logic        dep_est;
  logic [7:0]  scan_out;

  froct_part #(
    .LANES (`LANES)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .part_id   (part_id),
    .in_data   (in_data),
    .in_frame  (in_frame),
    .ctl_valid (ctl_valid),
    .ctl_addr  (ctl_addr),
    .ctl_data  (ctl_data),
    .dep_data  (dep_data),
    .dep_valid (dep_valid),
    .dep_est   (dep_est),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  logic [31:0] frame_words [FRAMES*FRAME_CYCLES];
  logic [31:0] expect_words [FRAMES*WINDOW_CYCLES];
  logic [31:0] moment_words [FRAMES*8*3];
  logic [27:0] table_first [512];
  logic [27:0] table_second [512];
  logic [27:0] table_third [512];
  logic [7:0]  carriers [FRAMES];

  // cycle n is the rising edge n; values driven and seen at the falling edge
  // before it belong to cycle n
  longint cycle = 0;
  longint frame_start [FRAMES];
  longint cut_cycle = -1;
  longint collision_time = -1;
  int     errors = 0;
  int     window_checks = 0;
  int     estimate_checks = 0;
  int     collisions = 0;
  longint lateral_end [FRAMES];
  string  vectors;

  always #0.4444 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic next_cycle();
    @(negedge clk);
  endtask

  function automatic longint now();
    return cycle + 1;
  endfunction

  // Drive one control write
  task automatic control_write(input logic [9:0] address, input logic [31:0] data);
    ctl_valid = 1'b1;
    ctl_addr = address;
    ctl_data = data;
    next_cycle();
    ctl_valid = 1'b0;
    repeat (15) next_cycle();
  endtask

  // Drive a frame's samples from its mark on
  task automatic send_frame(input int index);
    frame_start[index] = now();
    $display("part_tb: frame %0d starts in cycle %0d", index, now());
    for (int word = 0; word < FRAME_CYCLES; word++) begin
      in_frame = (word == 0);
      in_data = frame_words[index*FRAME_CYCLES + word];
      next_cycle();
      if (index == CUT_FRAME && cut_cycle >= 0) begin
        break;
      end
    end
    in_frame = 1'b0;
    in_data = '0;
  endtask

  // Compare the depth port in every cycle with the frame that owns it
  always @(negedge clk) begin
    logic        want_valid;
    logic        want_estimate;
    logic [31:0] want_data;
    longint      age;
    want_valid = 1'b0;
    want_estimate = 1'b0;
    want_data = 32'd0;
    for (int index = 0; index < FRAMES; index++) begin
      if (frame_start[index] > 0 && index != CUT_FRAME
          && (cut_cycle < 0 || frame_start[index] > cut_cycle || now() < cut_cycle + 2)) begin
        age = now() - frame_start[index];
        if (age >= WINDOW_TIME && age < WINDOW_TIME + WINDOW_CYCLES) begin
          want_valid = 1'b1;
          want_data = expect_words[index*WINDOW_CYCLES + int'(age - WINDOW_TIME)];
        end
        if (age >= ESTIMATE_TIME && age < ESTIMATE_TIME + 3) begin
          want_estimate = 1'b1;
          want_data = moment_words[(index*8 + int'(part_id))*3 + int'(age - ESTIMATE_TIME)];
        end
      end
    end
    if (cycle > 20) begin
      if (dep_valid !== want_valid || dep_est !== want_estimate || dep_data !== want_data) begin
        errors++;
        if (errors <= 10) begin
          $display("part_tb: cycle %0d: dep_valid %b dep_est %b dep_data %08x, expected %b %b %08x",
                   now(), dep_valid, dep_est, dep_data, want_valid, want_estimate, want_data);
        end
      end
      if (want_valid) begin
        window_checks++;
      end
      if (want_estimate) begin
        estimate_checks++;
      end
      if (scan_out !== 8'd0) begin
        errors++;
      end
    end
  end

  // Record when each frame's lateral phase ends and when row COLLISION_ROW reads its phasor
  always @(negedge clk) begin
    for (int index = 0; index < FRAMES; index++) begin
      if (frame_start[index] > 0 && dut.u_wm_ctrl.lateral_done && lateral_end[index] == 0
          && now() - frame_start[index] > LATERAL_TIME && now() - frame_start[index] < 2 * FRAME_CYCLES) begin
        lateral_end[index] = now() - frame_start[index];
        $display("part_tb: frame %0d lateral phase ends %0d cycles after its mark", index, lateral_end[index]);
      end
    end
    if (dut.u_disp_mul.phasor_read && dut.u_disp_mul.table_hit) begin
      collisions++;
    end
    if (frame_start[0] > 0 && collision_time < 0 && dut.u_disp_mul.phasor_read
        && dut.u_disp_mul.phasor_row == 6'(COLLISION_ROW)) begin
      collision_time = now() - frame_start[0];
    end
  end

  initial begin
    int lanes;
    int part;
    longint hold_off;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/unit/part/vectors";
    end
    if (!$value$plusargs("part=%d", part)) begin
      part = 0;
    end
    part_id = 3'(part);
    lanes = `LANES;
    $readmemh({vectors, "/frames.hex"}, frame_words);
    $readmemh($sformatf("%s/expect_p%0d.hex", vectors, part), expect_words);
    $readmemh({vectors, "/moments.hex"}, moment_words);
    $readmemh({vectors, "/table_first.hex"}, table_first);
    $readmemh({vectors, "/table_second.hex"}, table_second);
    $readmemh({vectors, "/table_third.hex"}, table_third);
    $readmemh({vectors, "/carriers.hex"}, carriers);
    for (int index = 0; index < FRAMES; index++) begin
      frame_start[index] = 0;
      lateral_end[index] = 0;
    end
    $display("part_tb: LANES %0d, partition %0d", lanes, part);

    // Reset, then load the table and the first carrier
    repeat (8) next_cycle();
    rst_n = 1'b1;
    repeat (4) next_cycle();
    for (int entry = 0; entry < 512; entry++) begin
      control_write(10'(entry), {4'd0, table_first[entry]});
    end
    control_write(10'h200, {25'd0, carriers[0][6:0]});
    $display("part_tb: table loaded in cycle %0d", now());

    // Frames 0 and 1 back to back, with the next carrier between their lateral phases
    fork
      begin
        send_frame(0);
        send_frame(1);
      end
      begin
        wait (frame_start[0] > 0);
        while (now() < frame_start[0] + 40000) next_cycle();
        control_write(10'h200, {25'd0, carriers[1][6:0]});
      end
    join

    // Write row COLLISION_ROW's new entry so that it meets the row's phasor read in frame 1
    while (now() < frame_start[1] + collision_time - 1) next_cycle();
    $display("part_tb: table write meets the phasor read %0d cycles after frame 1's mark", collision_time);
    ctl_valid = 1'b1;
    ctl_addr = 10'(8 * COLLISION_ROW + part);
    ctl_data = {4'd0, table_second[8 * COLLISION_ROW + part]};
    next_cycle();
    ctl_valid = 1'b0;
    repeat (40) next_cycle();
    control_write(10'(8 * COLLISION_ROW + ((part + 1) % 8)), 32'h0abc_def0);
    control_write(10'(8 * COLLISION_ROW + ((part + 1) % 8)), {4'd0, table_second[8 * COLLISION_ROW + ((part + 1) % 8)]});

    // Frame 2 after a gap, frames 3 and 4 back to back
    while (now() < frame_start[1] + FRAME_CYCLES + 500) next_cycle();
    fork
      begin
        send_frame(2);
        send_frame(3);
        send_frame(CUT_FRAME);
      end
      begin
        while (now() < frame_start[1] + FRAME_CYCLES + 1000) next_cycle();
        control_write(10'h200, {25'd0, carriers[2][6:0]});
        wait (frame_start[2] > 0);
        while (now() < frame_start[2] + 40000) next_cycle();
        control_write(10'h200, {25'd0, carriers[3][6:0]});

        // Reset in frame 3's window while frame 4 is captured
        while (now() < frame_start[3] + 56000) next_cycle();
        cut_cycle = now();
        $display("part_tb: reset in cycle %0d", cut_cycle);
        rst_n = 1'b0;
        repeat (3) next_cycle();
        rst_n = 1'b1;
      end
    join

    // Frame 5 with its mark and a table write in the first cycle after the reset
    fork
      send_frame(5);
      control_write(10'(8 * RESET_ROW + part), {4'd0, table_third[8 * RESET_ROW + part]});
    join
    hold_off = frame_start[5] + WINDOW_TIME + WINDOW_CYCLES + 100;
    while (now() < hold_off) next_cycle();

    $display("part_tb: %0d window cycles and %0d moment beats compared, %0d errors", window_checks, estimate_checks, errors);
    for (int index = 0; index < FRAMES; index++) begin
      if (index != CUT_FRAME && lateral_end[index] == 0) begin
        $display("part_tb: frame %0d has no lateral end", index);
        errors++;
      end
    end
    if (collisions != 1) begin
      $display("part_tb: the table write met %0d phasor reads", collisions);
      errors++;
    end
    if (window_checks != 4 * WINDOW_CYCLES + (int'(cut_cycle + 2 - frame_start[3]) - WINDOW_TIME)) begin
      $display("part_tb: unexpected number of window checks");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #1ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

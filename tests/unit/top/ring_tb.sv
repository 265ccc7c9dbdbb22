// Ring station, register and crossing unit bench

`timescale 1ps / 1ps

module ring_tb;

  import froct_reg_pkg::*;

  localparam int RING_PERIOD = 10000;
  localparam int RING_PHASE = 1234;
  localparam int L_R = 4;
  localparam int MAX_AGE = 16;
  localparam logic [5:0] STATION = 6'd13;

  typedef struct {
    logic        valid;
    logic        first;
    logic [31:0] data;
  } beat_t;

  typedef struct {
    logic        done;
    logic        nack;
    logic [31:0] data;
    logic [31:0] header;
  } reply_t;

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

  int     core_half_period;
  longint core_cycle;
  longint ring_cycle;
  beat_t  sent_beats [longint];
  reply_t replies [longint];
  logic   out_pending_header;
  longint out_header_cycle;
  int     errors;
  int     dropped_beats;
  logic [27:0] expected_table [512];
  logic   expected_known [512];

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

  // Clocks, unrelated in phase
  initial begin
    core_half_period = 444;
    if ($value$plusargs("core_half_ps=%d", core_half_period)) begin
      $display("ring_tb: core clock half period %0d ps", core_half_period);
    end
    clk = 1'b0;
    forever #(core_half_period) clk = !clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // Record what the station forwards, beat by beat, by the ring edge that samples it
  always @(negedge ring_clk) begin
    beat_t source;
    if (ring_out_valid) begin
      if (!sent_beats.exists(ring_cycle + 1 - L_R)) begin
        $display("FAIL: beat out at ring cycle %0d with nothing sent %0d cycles before", ring_cycle, L_R);
        errors++;
      end else begin
        source = sent_beats[ring_cycle + 1 - L_R];
        if (!source.valid || source.first != ring_out_first) begin
          $display("FAIL: beat out at ring cycle %0d does not match its input", ring_cycle);
          errors++;
        end else if (ring_out_first) begin
          if ((ring_out_data & 32'h9fff_ffff) != (source.data & 32'h9fff_ffff)) begin
            $display("FAIL: header changed beyond DONE and NACK: %h to %h", source.data, ring_out_data);
            errors++;
          end
          replies[ring_cycle + 1 - L_R] = '{done: ring_out_data[30], nack: ring_out_data[29], data: 32'd0, header: ring_out_data};
          out_pending_header = 1'b1;
          out_header_cycle = ring_cycle;
        end else begin
          if (!out_pending_header || out_header_cycle != ring_cycle - 1) begin
            $display("FAIL: data beat out at ring cycle %0d without its header", ring_cycle);
            errors++;
          end else begin
            replies[ring_cycle - L_R].data = ring_out_data;
          end
          out_pending_header = 1'b0;
        end
      end
    end else begin
      out_pending_header = 1'b0;
    end
  end

  // Drive one beat in the next ring cycle
  task automatic drive_beat(input logic valid, input logic first, input logic [31:0] data);
    ring_in_valid = valid;
    ring_in_first = first;
    ring_in_data = data;
    sent_beats[ring_cycle + 1] = '{valid: valid, first: first, data: data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = 32'd0;
  endtask

  function automatic logic [31:0] header(input logic write, input logic [5:0] station, input logic [7:0] address);
    return {write, 1'b0, 1'b0, 7'd0, station, 8'd0, address};
  endfunction

  // Send a packet and return the cycle its header arrives
  task automatic send(input logic write, input logic [5:0] station, input logic [7:0] address, input logic [31:0] data, output longint arrival);
    if (($time - RING_PHASE) % RING_PERIOD != 0) begin
      @(negedge ring_clk);
    end
    arrival = ring_cycle + 1;
    drive_beat(1'b1, 1'b1, header(write, station, address));
    drive_beat(1'b1, 1'b0, data);
  endtask

  task automatic wait_reply(input longint arrival, output reply_t reply);
    repeat (L_R + 3) @(negedge ring_clk);
    if (!replies.exists(arrival)) begin
      $display("FAIL: packet sent at ring cycle %0d never came out", arrival);
      errors++;
      reply = '{done: 1'b0, nack: 1'b0, data: 32'd0, header: 32'd0};
    end else begin
      reply = replies[arrival];
    end
  endtask

  task automatic transfer(input logic write, input logic [7:0] address, input logic [31:0] data, output reply_t reply);
    longint arrival;
    send(write, STATION, address, data, arrival);
    wait_reply(arrival, reply);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value, input string what);
    reply_t reply;
    transfer(1'b0, address, 32'hdead_beef, reply);
    if (!reply.done || reply.nack || reply.data !== value) begin
      $display("FAIL: %s: read %h done %b nack %b, want %h", what, reply.data, reply.done, reply.nack, value);
      errors++;
    end
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] value, input string what);
    reply_t reply;
    transfer(1'b1, address, value, reply);
    if (!reply.done || reply.nack || reply.data !== value) begin
      $display("FAIL: %s: write done %b nack %b data %h", what, reply.done, reply.nack, reply.data);
      errors++;
    end
  endtask

  // Poll STATUS until the core registers can be reached
  task automatic wait_core_ready(input int limit, output int polls);
    reply_t reply;
    polls = 0;
    do begin
      transfer(1'b0, ADDR_STATUS, 32'd0, reply);
      polls++;
      if (!reply.done || reply.nack) begin
        $display("FAIL: STATUS read not answered");
        errors++;
      end
    end while (reply.data[0] !== 1'b1 && polls < limit);
    if (reply.data[0] !== 1'b1) begin
      $display("FAIL: core_ready never set");
      errors++;
    end
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic check_reset_values(input logic with_disp_address, input string what);
    expect_read(ADDR_CTRL, 32'd1, {what, ": CTRL"});
    expect_read(ADDR_CARRIER_INIT, 32'd32, {what, ": CARRIER_INIT"});
    expect_read(ADDR_CARRIER, 32'd32, {what, ": CARRIER"});
    expect_read(ADDR_ERRORS, 32'd0, {what, ": ERRORS"});
    expect_read(ADDR_FRAME_COUNT, 32'd0, {what, ": FRAME_COUNT"});
    if (with_disp_address) begin
      expect_read(ADDR_DISP_ADDR, 32'd0, {what, ": DISP_ADDR"});
    end
    expect_read(ADDR_DISP_DATA, 32'd0, {what, ": DISP_DATA"});
  endtask

  // Write every writable register and read it back
  task automatic write_and_read_all(input int seed, input string what);
    logic [31:0] disp_start;
    disp_start = 32'((seed * 37) % 500);
    expect_write(ADDR_CTRL, 32'(seed % 2), what);
    expect_write(ADDR_CARRIER_INIT, 32'((seed * 11) % 128), what);
    expect_write(ADDR_DISP_ADDR, disp_start, what);
    expect_write(ADDR_DISP_DATA, 32'h0abc_0000 + 32'(seed), what);
    expected_table[disp_start] = 28'h0abc_0000 + 28'(seed);
    expected_known[disp_start] = 1'b1;
    repeat (MAX_AGE + 4) @(negedge ring_clk);
    expect_read(ADDR_CTRL, 32'(seed % 2), {what, ": CTRL"});
    expect_read(ADDR_CARRIER_INIT, 32'((seed * 11) % 128), {what, ": CARRIER_INIT"});
    expect_read(ADDR_CARRIER, 32'((seed * 11) % 128), {what, ": CARRIER"});
    expect_read(ADDR_DISP_ADDR, disp_start + 1, {what, ": DISP_ADDR"});
  endtask

  // Check the partitions' copies of the table against what was acknowledged
  task automatic check_table(input string what);
    int part;
    int mismatches;
    mismatches = 0;
    for (int entry = 0; entry < 512; entry++) begin
      if (expected_known[entry]) begin
        part = entry % 8;
        if (part_stub_pkg::table_entry[part][entry / 8] !== expected_table[entry]) begin
          mismatches++;
          if (mismatches < 5) begin
            $display("FAIL: %s: table entry %0d holds %h, want %h", what, entry, part_stub_pkg::table_entry[part][entry / 8], expected_table[entry]);
          end
        end
      end
    end
    errors += mismatches;
  endtask

  // Stream of back-to-back table writes, sorted by their replies
  task automatic table_burst(input int count, input int start, input int tag, input logic allow_loss, output int done_list [$], output int nack_count, output int lost_count);
    longint arrivals [$];
    reply_t reply;
    expect_write(ADDR_DISP_ADDR, 32'(start), "burst start");
    for (int i = 0; i < count; i++) begin
      longint arrival;
      send(1'b1, STATION, ADDR_DISP_DATA, {4'd0, 28'(tag * 4096 + i)}, arrival);
      arrivals.push_back(arrival);
    end
    repeat (L_R + 3) @(negedge ring_clk);
    done_list.delete();
    nack_count = 0;
    lost_count = 0;
    foreach (arrivals[i]) begin
      if (!replies.exists(arrivals[i])) begin
        lost_count++;
        if (!allow_loss) begin
          $display("FAIL: burst packet %0d lost", i);
          errors++;
        end
      end else begin
        reply = replies[arrivals[i]];
        if (!reply.done) begin
          $display("FAIL: burst packet %0d not done", i);
          errors++;
        end else if (reply.nack) begin
          nack_count++;
        end else begin
          done_list.push_back(i);
        end
      end
    end
  endtask

  // Applied table writes must be acknowledged ones, in order and none twice
  int applied_tags [$];
  always @(posedge clk) begin
    for (int part = 0; part < 8; part++) begin
      if (dut.part_ctl_valid[part] && !dut.part_ctl_addr[part][9] && dut.part_ctl_addr[part][2:0] == 3'(part)) begin
        applied_tags.push_back(int'(dut.part_ctl_data[part][27:0]));
      end
    end
  end

  task automatic check_applied(input int tag, input int done_list [$], input logic allow_loss, input string what);
    int last;
    int applied;
    logic acknowledged;
    last = -1;
    applied = 0;
    foreach (applied_tags[i]) begin
      if (applied_tags[i] / 4096 == tag) begin
        if (applied_tags[i] % 4096 <= last) begin
          $display("FAIL: %s: write %0d applied after %0d", what, applied_tags[i] % 4096, last);
          errors++;
        end
        last = applied_tags[i] % 4096;
        acknowledged = 1'b0;
        foreach (done_list[j]) begin
          if (done_list[j] == last) begin
            acknowledged = 1'b1;
          end
        end
        if (!acknowledged) begin
          $display("FAIL: %s: write %0d applied without acknowledge", what, last);
          errors++;
        end
        applied++;
      end
    end
    if (done_list.size() == 0 || last != done_list[done_list.size() - 1]) begin
      $display("FAIL: %s: last acknowledged write not applied", what);
      errors++;
    end
    if (applied != done_list.size() && !(allow_loss && done_list.size() - applied <= 8)) begin
      $display("FAIL: %s: %0d of %0d acknowledged writes applied", what, applied, done_list.size());
      errors++;
    end
    $display("ring_tb: %s: %0d acknowledged, %0d applied in order", what, done_list.size(), applied);
  endtask

  // Measure how old a read can be
  task automatic mirror_age(input int trials, output int worst);
    longint change_time;
    longint arrivals [$];
    longint sent_times [$];
    logic [31:0] previous_count;
    reply_t reply;
    worst = 0;
    for (int trial = 0; trial < trials; trial++) begin
      previous_count = dut.u_regs.frame_count;
      arrivals.delete();
      sent_times.delete();
      fork
        begin
          repeat ($urandom_range(20, 90)) @(negedge clk);
          smp_frame = 1'b1;
          smp_sweep = 1'b1;
          @(negedge clk);
          smp_frame = 1'b0;
          smp_sweep = 1'b0;
          wait (dut.u_regs.frame_count != previous_count);
          change_time = $time;
        end
        begin
          for (int i = 0; i < 30; i++) begin
            longint arrival;
            sent_times.push_back($time);
            send(1'b0, STATION, ADDR_FRAME_COUNT, 32'd0, arrival);
            arrivals.push_back(arrival);
          end
          repeat (L_R + 3) @(negedge ring_clk);
        end
      join
      foreach (arrivals[i]) begin
        reply = replies[arrivals[i]];
        if ($test$plusargs("verbose")) begin
          $display("ring_tb: age trial %0d read sent %0d ps after the change returned %0d", trial, sent_times[i] - change_time, reply.data - previous_count);
        end
        if (!reply.done || reply.nack) begin
          $display("FAIL: age read not answered");
          errors++;
        end else if (reply.data == previous_count && sent_times[i] > change_time) begin
          if (int'((sent_times[i] - change_time) / RING_PERIOD) > worst) begin
            worst = int'((sent_times[i] - change_time) / RING_PERIOD);
          end
        end
      end
      // Let the frame end before the next mark
      repeat (32768) @(negedge clk);
    end
  endtask

  // With a slow core clock the FIFO fills and refuses writes
  task automatic full_fifo_run();
    int done_list [$];
    int nack_count;
    int lost_count;
    $display("ring_tb: full FIFO");
    table_burst(30, 0, 4, 1'b0, done_list, nack_count, lost_count);
    $display("ring_tb: full FIFO: %0d acknowledged, %0d refused", done_list.size(), nack_count);
    if (nack_count == 0 || done_list.size() < 8) begin
      $display("FAIL: a full FIFO did not refuse writes");
      errors++;
    end
    repeat (40 * 17) @(negedge clk);
    check_applied(4, done_list, 1'b0, "full FIFO");
  endtask

  task automatic full_speed_run();
    reply_t reply;
    int polls;
    int done_list [$];
    int nack_count;
    int lost_count;
    int worst;
    longint arrival;

    // Write and read back
    $display("ring_tb: write and read back");
    write_and_read_all(5, "first pass");

    // Refusals
    $display("ring_tb: unknown addresses, other stations, done packets");
    transfer(1'b1, 8'h08, 32'h1234_5678, reply);
    if (!reply.done || !reply.nack || reply.data !== 32'h1234_5678) begin
      $display("FAIL: unknown write address not refused");
      errors++;
    end
    transfer(1'b0, 8'hff, 32'h1234_5678, reply);
    if (!reply.done || !reply.nack || reply.data !== 32'h1234_5678) begin
      $display("FAIL: unknown read address not refused");
      errors++;
    end
    send(1'b0, STATION + 6'd1, ADDR_CTRL, 32'h5555_aaaa, arrival);
    wait_reply(arrival, reply);
    if (reply.done || reply.nack || reply.data !== 32'h5555_aaaa) begin
      $display("FAIL: packet of another station changed");
      errors++;
    end
    arrival = ring_cycle + 1;
    drive_beat(1'b1, 1'b1, header(1'b1, STATION, ADDR_CTRL) | 32'h4000_0000);
    drive_beat(1'b1, 1'b0, 32'd0);
    wait_reply(arrival, reply);
    if (!reply.done || reply.nack || reply.data !== 32'd0 || dut.u_regs.track !== 1'b1) begin
      $display("FAIL: packet already done was taken");
      errors++;
    end

    // Framing: header without data, lone data, header after header
    $display("ring_tb: framing");
    dropped_beats = 0;
    arrival = ring_cycle + 1;
    drive_beat(1'b1, 1'b1, header(1'b1, STATION, ADDR_CTRL));
    drive_beat(1'b0, 1'b0, 32'd0);
    drive_beat(1'b1, 1'b0, 32'd0);
    drive_beat(1'b1, 1'b0, 32'd0);
    drive_beat(1'b1, 1'b1, header(1'b1, STATION, ADDR_CTRL));
    send(1'b0, STATION, ADDR_CTRL, 32'h0, arrival);
    wait_reply(arrival, reply);
    if (!reply.done || reply.nack || reply.data !== 32'd1) begin
      $display("FAIL: packet after a lone header read %h", reply.data);
      errors++;
    end
    if (replies.exists(arrival - 1) || replies.exists(arrival - 5)) begin
      $display("FAIL: a header without its data came out");
      errors++;
    end

    // Back-to-back table writes
    $display("ring_tb: back-to-back table writes");
    table_burst(40, 0, 1, 1'b0, done_list, nack_count, lost_count);
    if (nack_count != 0) begin
      $display("FAIL: %0d writes refused at full rate", nack_count);
      errors++;
    end
    repeat (200) @(negedge clk);
    check_applied(1, done_list, 1'b0, "full-rate burst");
    expect_read(ADDR_DISP_ADDR, 32'd40, "DISP_ADDR after burst");
    for (int i = 0; i < 40; i++) begin
      if (part_stub_pkg::table_entry[i % 8][i / 8] !== 28'(4096 + i)) begin
        $display("FAIL: table entry %0d holds %h", i, part_stub_pkg::table_entry[i % 8][i / 8]);
        errors++;
      end
    end

    // Read-back age
    $display("ring_tb: mirror age");
    mirror_age(24, worst);
    $display("ring_tb: oldest read returned a value %0d ring cycles stale (limit %0d)", worst, MAX_AGE);
    if (worst > MAX_AGE) begin
      $display("FAIL: read older than %0d ring cycles", MAX_AGE);
      errors++;
    end

    // Ring reset alone, in the middle of a burst
    $display("ring_tb: ring reset in mid-traffic");
    fork
      table_burst(30, 100, 2, 1'b1, done_list, nack_count, lost_count);
      begin
        repeat (25) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (3) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    wait_core_ready(40, polls);
    repeat (300) @(negedge clk);
    check_applied(2, done_list, 1'b1, "ring reset");
    $display("ring_tb: ring reset: %0d packets lost in the station, %0d refused", lost_count, nack_count);
    if (lost_count == 0) begin
      $display("FAIL: ring reset did not hit the burst");
      errors++;
    end
    if (ring_out_valid !== 1'b0) begin
      $display("FAIL: ring output busy after the burst");
      errors++;
    end
    write_and_read_all(8, "after ring reset");

    // Core reset alone, eight core cycles, in the middle of a burst
    $display("ring_tb: core reset in mid-traffic");
    fork
      table_burst(30, 200, 3, 1'b0, done_list, nack_count, lost_count);
      begin
        repeat (24) @(negedge ring_clk);
        core_reset(8);
      end
    join
    wait_core_ready(40, polls);
    repeat (300) @(negedge clk);
    check_applied(3, done_list, 1'b1, "core reset");
    $display("ring_tb: core reset: %0d refused", nack_count);
    if (nack_count == 0) begin
      $display("FAIL: nothing refused around a core reset");
      errors++;
    end
    // The burst goes on after the reset, from entry 0
    check_reset_values(1'b0, "after core reset");
    if (part_stub_pkg::table_entry[0][0] / 4096 != 3) begin
      $display("FAIL: writes after core reset did not start at entry 0");
      errors++;
    end
    write_and_read_all(9, "after core reset");

    // A header at the third ring edge after ring_rst_n rises is taken, one edge earlier is not
    $display("ring_tb: packets at the end of a ring reset");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    arrival = ring_cycle + 1;
    drive_beat(1'b1, 1'b1, header(1'b0, STATION, ADDR_STATUS));
    drive_beat(1'b1, 1'b0, 32'hffff_ffff);
    wait_reply(arrival, reply);
    if (!reply.done || reply.nack || reply.data !== 32'd0) begin
      $display("FAIL: STATUS read at the end of ring reset: done %b nack %b data %h", reply.done, reply.nack, reply.data);
      errors++;
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    arrival = ring_cycle + 1;
    drive_beat(1'b1, 1'b1, header(1'b0, STATION, ADDR_STATUS));
    drive_beat(1'b1, 1'b0, 32'hffff_ffff);
    repeat (L_R + 3) @(negedge ring_clk);
    if (replies.exists(arrival)) begin
      $display("FAIL: header sampled before the end of ring reset came out");
      errors++;
    end
    wait_core_ready(40, polls);

    // A packet in the first core cycle after a core reset is refused while the mirror refreshes
    $display("ring_tb: packets at the end of a core reset");
    core_reset(8);
    transfer(1'b1, ADDR_CTRL, 32'd0, reply);
    if (!reply.done || !reply.nack || dut.u_regs.track !== 1'b1) begin
      $display("FAIL: write right after core reset not refused");
      errors++;
    end
    wait_core_ready(40, polls);
    $display("ring_tb: core_ready %0d STATUS polls after core reset", polls);

    check_table("end");
  endtask

  initial begin
    int polls;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    smp_data = 32'd0;
    smp_sweep = 1'b0;
    smp_frame = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = 32'd0;
    repeat (5) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);

    // Core registers are refused until the first clean refresh
    $display("ring_tb: reset values");
    wait_core_ready(40, polls);
    $display("ring_tb: core_ready after %0d STATUS polls", polls);
    check_reset_values(1'b1, "after reset");

    if (core_half_period > 444) begin
      full_fifo_run();
    end else begin
      full_speed_run();
    end

    if (part_stub_pkg::ctl_spacing_errors != 0) begin
      $display("FAIL: %0d partition writes closer than 16 cycles", part_stub_pkg::ctl_spacing_errors);
      errors++;
    end
    $display("ring_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #100ms;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule

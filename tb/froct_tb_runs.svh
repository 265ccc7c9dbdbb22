// FROCT testbench: runs

  localparam logic [31:0] NoWrite = 32'hffff_ffff;

  // Release both resets and wait for core_ready
  task automatic start_run(input string name, input longint watchdog);
    watchdog_cycles = watchdog;
    for (int address = 0; address < 8; address++) expected_value[address] = reset_value(address);
    if (name != "") load_case(name);
    if (finished) return;

    ring_core_fall(0);
    ring_reset_from.push_back(-16);
    ring_reset_to.push_back(Never);
    core_reset_plan[30] = 1'b1;
    send_idle(4);
    ring_reset_edge(RingResetRelease, 0);
    wait_core(40);
    wait_core_ready();
  endtask

  // Set CTRL and CARRIER_INIT from meta.hex
  task automatic setup_carrier();
    write_register(AddrCtrl, meta[1]);
    write_register(AddrCarrierInit, meta[2]);
    expected_value[AddrCtrl] = meta[1] & 32'h1;
    expected_value[AddrCarrierInit] = meta[2] & 32'h7f;
    if (meta_init_write(0) != NoWrite) begin
      write_register(AddrCarrierInit, meta_init_write(0));
      expected_value[AddrCarrierInit] = meta_init_write(0) & 32'h7f;
    end
    expect_register(AddrCtrl, expected_value[AddrCtrl]);
    expect_register(AddrCarrierInit, expected_value[AddrCarrierInit]);
  endtask

  // After frame f's window: CARRIER and FRAME_COUNT, then CARRIER_INIT for the next frame
  task automatic check_merge(input int f, input longint mark, input longint next_mark);
    wait_core(mark + MergeCheck);
    carrier_merged = 1'b1;
    carrier_estimate = meta_carrier_after(f);
    if (carrier_now() != meta_carrier_after(f)) begin
      report_error($sformatf("bench: meta.hex gives CARRIER %0d after frame %0d, CARRIER_INIT and CTRL give %0d",
                             meta_carrier_after(f), f, carrier_now()));
    end
    expected_value[AddrCarrier] = meta_carrier_after(f);
    expected_value[AddrFrameCount] = frames_accepted;
    expect_register(AddrCarrier, meta_carrier_after(f));
    expect_register(AddrFrameCount, frames_accepted);
    note($sformatf("frame %0d merged: CARRIER %0d, FRAME_COUNT %0d", f, meta_carrier_after(f), frames_accepted));
    if (f + 1 < case_frames && meta_init_write(f + 1) != NoWrite) begin
      write_register(AddrCarrierInit, meta_init_write(f + 1));
      expected_value[AddrCarrierInit] = meta_init_write(f + 1) & 32'h7f;
      expect_register(AddrCarrierInit, expected_value[AddrCarrierInit]);
      expect_register(AddrCarrier, carrier_now());
      if (next_mark >= 0 && core_cycle > next_mark + FrameCycles - 1000) begin
        report_error("bench: CARRIER_INIT for the next frame written too close to its lateral phase");
      end
    end
  endtask

  task automatic end_checks();
    if (finished) return;
    if (frame_queue.size() != 0 || frame_active || window_queue.size() != 0) begin
      report_error($sformatf("run ended with %0d frames and %0d windows outstanding", frame_queue.size(),
                             window_queue.size()));
    end
    if (ring_queue.size() != 0) report_error("run ended with ring packets unsent");
  endtask

  // Sustained workload
  task automatic run_workload();
    longint first_mark;
    start_run("workload", 160000);
    write_table(0);
    setup_carrier();
    check_all_registers("before the frames");
    start_refresh(0);

    first_mark = core_cycle + 100;
    for (int f = 0; f < case_frames; f++) begin
      schedule_frame(first_mark + f * FrameCycles, f, 1'b1, 1'b1, 1'b1, f, int'(FrameCycles));
    end
    for (int f = 0; f < case_frames; f++) begin
      check_merge(f, first_mark + f * FrameCycles, f + 1 < case_frames ? first_mark + (f + 1) * FrameCycles : -1);
    end
    stop_refresh();
    expect_register(AddrErrors, 32'd0);
  endtask

  // Frames with a gap of one cycle and a long gap. The long gap is shorter than a lateral phase and
  // not a multiple of four cycles, so that frame 2's capture runs beside frame 1's lateral reads at
  // another phase of the four-cycle sample rhythm than back-to-back frames give.
  task automatic run_gaps();
    longint marks [3];
    start_run("carrier_edges", 200000);
    write_table(0);
    setup_carrier();
    start_refresh(0);

    marks[0] = core_cycle + 100;
    marks[1] = marks[0] + FrameCycles + 1;
    marks[2] = marks[1] + FrameCycles + 6002;
    for (int f = 0; f < 3; f++) schedule_frame(marks[f], f, 1'b1, 1'b1, 1'b1, f, int'(FrameCycles));
    for (int f = 0; f < 3; f++) check_merge(f, marks[f], f < 2 ? marks[f + 1] : -1);
    stop_refresh();
    expect_register(AddrErrors, 32'd0);
  endtask

  // Check ERRORS, then clear the given bits
  task automatic errors_then_clear(input logic [31:0] expected, input logic [31:0] clear, input string what);
    expect_register(AddrErrors, expected);
    write_register(AddrErrors, clear);
    expect_register(AddrErrors, expected & ~clear);
    note($sformatf("ERRORS %h after %s", expected, what));
  endtask

  // Misplaced marks
  task automatic run_marks();
    longint first;
    longint missing;
    longint late;
    start_run("workload", 150000);
    write_table(0);
    setup_carrier();

    // Give a sweep mark while idle, and check that writing 0 clears nothing
    override_west(core_cycle + 20, 4'b0011);
    wait_core(core_cycle + 400);
    expect_register(AddrErrors, SweepIdle);
    write_register(AddrErrors, 32'd0);
    errors_then_clear(SweepIdle, SweepIdle, "a sweep mark while idle");

    // Schedule frame 0, half a frame without its mark, and a late frame
    start_refresh(0);
    first = core_cycle + 100;
    missing = first + FrameCycles + 1500;
    late = first + FrameCycles + 9000;
    schedule_frame(first, 0, 1'b1, 1'b1, 1'b1, 0, int'(FrameCycles));
    schedule_frame(missing, 1, 1'b0, 1'b0, 1'b0, 1, 4096);
    schedule_frame(late, 1, 1'b1, 1'b1, 1'b1, 1, int'(FrameCycles));

    // Give early frame marks and misplaced sweep marks in frame 0
    override_west(first + 1, 4'b1100);
    wait_core(first + 400);
    errors_then_clear(FrameEarly, 32'hffff_ffff, "a frame mark in the second cycle of a frame");

    override_west(first + 10 * SweepCycles, 4'b0010);
    override_west(first + 10 * SweepCycles + 1, 4'b0011);
    wait_core(first + 10 * SweepCycles + 400);
    errors_then_clear(SweepMark, SweepMark, "a sweep mark one cycle late");

    override_west(first + 20 * SweepCycles, 4'b0010);
    wait_core(first + 20 * SweepCycles + 400);
    errors_then_clear(SweepMark, 32'h7, "a missing sweep mark");

    override_west(first + 30 * SweepCycles + 100, 4'b0011);
    wait_core(first + 30 * SweepCycles + 500);
    errors_then_clear(SweepMark, SweepMark, "an extra sweep mark");

    override_west(first + 50 * SweepCycles, 4'b1111);
    wait_core(first + 50 * SweepCycles + 400);
    errors_then_clear(FrameEarly, FrameEarly, "a frame mark at a sweep start");

    override_west(first + FrameCycles - 1, 4'b1100);
    wait_core(first + FrameCycles + 400);
    expect_register(AddrErrors, FrameEarly);
    note("ERRORS 1 after a frame mark in the last cycle of a frame");

    // Clear the bits one at a time after the samples without a mark
    wait_core(missing + 4096 + 400);
    expect_register(AddrErrors, FrameEarly | SweepIdle);
    write_register(AddrErrors, 32'd0);
    errors_then_clear(FrameEarly | SweepIdle, FrameEarly, "samples without a frame mark");
    errors_then_clear(SweepIdle, 32'hffff_ffff, "clearing");
    if (core_cycle > late - 200) report_error("bench: ERRORS checks ran into the late frame");

    // Check both windows and the carrier chain across the gap
    check_merge(0, first, late);
    check_merge(1, late, -1);
    stop_refresh();
    expect_register(AddrErrors, 32'd0);
  endtask

  // Register access through the ring
  task automatic run_regs();
    int tag;
    logic [31:0] filler;
    logic [31:0] header;
    logic [7:0] unknown [8] = '{8'h08, 8'h09, 8'h0f, 8'h10, 8'h3f, 8'h80, 8'hfe, 8'hff};
    start_run("", 40000);

    // Read the reset values twice, back to back
    for (int round = 0; round < 2; round++) begin
      for (int address = 0; address < 8; address++) begin
        send_read(8'(address), reset_value(address), reset_value(address), tag);
      end
    end
    wait_response(tag);
    note("reset values read");

    // Refuse unknown addresses
    for (int k = 0; k < 8; k++) begin
      send_packet(make_header(1'b0, unknown[k]), 32'h0bad_0000 | k, KindNack, '0, '0, tag);
      send_packet(make_header(1'b1, unknown[k]), 32'hffff_ffff, KindNack, '0, '0, tag);
    end
    wait_response(tag);
    note("unknown addresses refused");

    // Write every writable register in five rounds, each write followed at once by a read
    write_round(32'hffff_fffe, 32'hffff_ffff, 32'hffff_ffff);
    write_round(32'hffff_ffff, 32'h0000_002a, 32'h0000_00aa);
    write_round(32'h0000_0000, 32'hffff_ff55, 32'hffff_fd55);
    write_round(32'h0000_0001, 32'h0000_0000, 32'h0000_0000);
    write_round(32'h0000_0001, 32'hffff_ffa0, 32'h0000_0100);

    // Step DISP_ADDR through its wrap with DISP_DATA writes
    write_register(AddrDispAddr, 32'h1fe);
    send_write(AddrDispData, 32'h0123_4567, tag);
    send_write(AddrDispData, 32'h0fed_cba9, tag);
    send_write(AddrDispData, 32'h0000_0000, tag);
    wait_response(tag);
    ring_wait(settle_cycles);
    expected_value[AddrDispAddr] = 32'h001;
    expect_register(AddrDispAddr, 32'h001);
    expect_register(AddrDispData, 32'h0);
    note("DISP_DATA steps DISP_ADDR");

    // Write the read-only registers
    send_packet(make_header(1'b1, AddrCarrier), 32'h0000_0011, KindWriteAny, '0, '0, tag);
    send_packet(make_header(1'b1, AddrFrameCount), 32'hffff_ffff, KindWriteAny, '0, '0, tag);
    send_packet(make_header(1'b1, AddrStatus), 32'h0000_0000, KindWriteAny, '0, '0, tag);
    wait_response(tag);
    ring_wait(settle_cycles);
    check_all_registers("after writes to read-only registers");

    // Pass packets for other stations and packets already done
    filler = 32'h5a5a_0001;
    header = make_header(1'b1, AddrCtrl);
    send_packet(header ^ {10'b0, 6'h01, 16'b0}, 32'h0, KindPass, '0, '0, tag);
    send_packet(header ^ {10'b0, 6'h20, 16'b0}, 32'h0, KindPass, '0, '0, tag);
    send_packet({1'b0, 2'b00, 7'b0, 6'h00, 8'b0, AddrCarrierInit}, filler, KindPass, '0, '0, tag);
    send_packet({1'b1, 2'b00, 7'b0, 6'h3f, 8'b0, AddrDispAddr}, 32'h0, KindPass, '0, '0, tag);
    send_packet(header | 32'h4000_0000, 32'h0, KindPass, '0, '0, tag);
    send_packet(make_header(1'b1, AddrCarrierInit) | 32'h6000_0000, 32'h0000_0011, KindPass, '0, '0, tag);
    send_packet(make_header(1'b0, AddrCtrl) | 32'h4000_0000, filler, KindPass, '0, '0, tag);
    send_packet(make_header(1'b0, AddrStatus) | 32'h6000_0000, filler, KindPass, '0, '0, tag);
    send_packet((header ^ {10'b0, 6'h04, 16'b0}) | 32'h4000_0000, 32'h0, KindPass, '0, '0, tag);
    wait_response(tag);
    ring_wait(settle_cycles);
    check_all_registers("after packets for other stations");

    // Drop broken packets
    send_beat(1'b1, make_header(1'b1, AddrCtrl), KindAckWrite);
    send_idle(1);
    send_beat(1'b1, make_header(1'b1, AddrCarrierInit), KindAckWrite);
    send_read(AddrCtrl, expected_value[AddrCtrl], expected_value[AddrCtrl], tag);
    send_beat(1'b0, 32'h0000_0000, KindNone);
    send_idle(2);
    send_beat(1'b0, 32'h0000_0005, KindNone);
    send_beat(1'b1, make_header(1'b1, AddrDispAddr) ^ {10'b0, 6'h01, 16'b0}, KindPass);
    send_idle(1);
    send_beat(1'b1, make_header(1'b1, AddrDispAddr), KindAckWrite);
    send_beat(1'b1, make_header(1'b1, AddrDispAddr), KindAckWrite);
    send_read(AddrCarrierInit, expected_value[AddrCarrierInit], expected_value[AddrCarrierInit], tag);
    wait_response(tag);
    ring_wait(settle_cycles);
    check_all_registers("after broken packets");

    // Clear ERRORS by writing ones
    override_west(core_cycle + 20, 4'b0011);
    wait_core(core_cycle + 400);
    expect_register(AddrErrors, SweepIdle);
    write_register(AddrErrors, 32'd0);
    write_register(AddrErrors, 32'hffff_fffb);
    errors_then_clear(SweepIdle, SweepIdle, "a sweep mark while idle");
    check_all_registers("at the end");
  endtask

  // Write CTRL, CARRIER_INIT, DISP_ADDR and ERRORS back to back, each followed by a read
  task automatic write_round(input logic [31:0] ctrl, input logic [31:0] carrier_init, input logic [31:0] disp_addr);
    int tag;
    logic [31:0] values [4];
    logic [7:0] addresses [4];
    logic [31:0] masks [4];
    logic [31:0] old_value;
    logic [31:0] new_value;
    addresses = '{AddrCtrl, AddrCarrierInit, AddrDispAddr, AddrErrors};
    values = '{ctrl, carrier_init, disp_addr, 32'hffff_ffff};
    masks = '{32'h1, 32'h7f, 32'h1ff, 32'h0};
    for (int k = 0; k < 4; k++) begin
      old_value = expected_value[addresses[k]];
      new_value = values[k] & masks[k];
      send_write(addresses[k], values[k], tag);
      send_packet(make_header(1'b0, addresses[k]), {20'hbead0, 12'(next_tag)}, KindAckRead, old_value, new_value, tag);
      expected_value[addresses[k]] = new_value;
    end
    wait_response(tag);
    ring_wait(settle_cycles);
    check_all_registers($sformatf("after writing %h %h %h", ctrl, carrier_init, disp_addr));
  endtask

  // Background traffic for the ring resets: reads, writes of the value a register already holds,
  // and packets that pass
  task automatic send_traffic(input int packets, input bit read_carrier);
    int tag;
    for (int k = 0; k < packets; k++) begin
      case (k % 12)
        0: send_read(AddrCtrl, expected_value[AddrCtrl], expected_value[AddrCtrl], tag);
        1: send_write(AddrCarrierInit, expected_value[AddrCarrierInit], tag);
        2: send_read(AddrErrors, expected_value[AddrErrors], expected_value[AddrErrors], tag);
        3: send_packet(make_header(1'b1, AddrCtrl) ^ {10'b0, 6'h08, 16'b0}, 32'h0, KindPass, '0, '0, tag);
        4: send_read(AddrDispAddr, expected_value[AddrDispAddr], expected_value[AddrDispAddr], tag);
        5: send_write(AddrDispAddr, expected_value[AddrDispAddr], tag);
        6: send_read(AddrFrameCount, expected_value[AddrFrameCount], expected_value[AddrFrameCount], tag);
        7: send_read(AddrStatus, 32'd1, 32'd1, tag);
        8: send_read(AddrCarrierInit, expected_value[AddrCarrierInit], expected_value[AddrCarrierInit], tag);
        9: send_write(AddrErrors, 32'd0, tag);
        10: begin
          if (read_carrier) send_read(AddrCarrier, carrier_now(), carrier_now(), tag);
          else send_packet(make_header(1'b0, AddrCarrier) | 32'h4000_0000, 32'h1, KindPass, '0, '0, tag);
        end
        default: send_write(AddrCtrl, expected_value[AddrCtrl], tag);
      endcase
    end
  endtask

  // Ring reset alone while a frame runs
  task automatic run_ring_reset();
    longint first;
    int tag;
    start_run("workload", 90000);
    write_table(0);
    setup_carrier();
    write_register(AddrDispAddr, 32'h0c3);
    expected_value[AddrDispAddr] = 32'h0c3;
    override_west(core_cycle + 20, 4'b0011);
    wait_core(core_cycle + 400);
    expected_value[AddrErrors] = SweepIdle;

    first = core_cycle + 100;
    schedule_frame(first, 0, 1'b1, 1'b1, 1'b1, 0, int'(FrameCycles));
    wait_core(first + 300);
    expected_value[AddrFrameCount] = 1;
    check_all_registers("before the ring resets");

    // Reset from a data beat to a data beat
    send_traffic(8, 1'b1);
    ring_reset_edge(RingResetAssert, 1);
    send_traffic(3, 1'b1);
    ring_reset_edge(RingResetRelease, 1);
    send_traffic(30, 1'b1);
    ring_drain();
    check_all_registers("after a ring reset released in mid-packet");

    // Reset from a header, with a STATUS header at the end of the reset
    send_traffic(6, 1'b1);
    ring_reset_edge(RingResetAssert, 2);
    send_traffic(2, 1'b1);
    ring_reset_edge(RingResetRelease, 2);
    send_read(AddrStatus, 32'd1, 32'd1, tag);
    send_traffic(30, 1'b1);
    ring_drain();
    check_all_registers("after a ring reset released before a header");

    // Reset in distinct writes once frame 0's carrier is fixed
    wait_core(first + FrameCycles + 300);
    ring_reset_in_writes();

    // Hold a long reset over the carrier merge
    check_address[AddrCarrier] = 1'b0;
    wait_core(first + 51000);
    send_traffic(10, 1'b0);
    ring_reset_edge(RingResetAssert, 1);
    send_traffic(20, 1'b0);
    ring_reset_edge(RingResetRelease, 1);
    send_traffic(30, 1'b0);
    ring_drain();
    check_all_registers("after a long ring reset");

    // Pulse the reset for one cycle in the output window
    wait_core(first + Latency + 1500);
    send_traffic(5, 1'b0);
    ring_reset_edge(RingResetAssert, 1);
    ring_reset_edge(RingResetRelease, 0);
    send_traffic(30, 1'b0);
    ring_drain();
    check_all_registers("after a one-cycle ring reset");
    check_address[AddrCarrier] = 1'b1;

    check_merge(0, first, -1);
    check_all_registers("at the end");
  endtask

  // Ring reset in back-to-back writes of distinct values. CARRIER_INIT must end with a value written
  // shortly before the reset, never an older one brought back; DISP_ADDR with the last write after it.
  task automatic ring_reset_in_writes();
    int tags [14];
    logic [31:0] values [14];
    int tag;
    longint reset_cycle;
    logic [31:0] candidates [$];
    logic [31:0] last_value;
    int found [$];
    for (int k = 0; k < 14; k++) begin
      if (k % 2 == 0) begin
        values[k] = 32'h10 + k;
        send_write(AddrCarrierInit, values[k], tags[k]);
      end else begin
        values[k] = 32'h100 + k;
        send_write(AddrDispAddr, values[k], tags[k]);
      end
      if (k == 11) ring_reset_edge(RingResetAssert, 1);
    end
    ring_reset_edge(RingResetRelease, 1);
    for (int k = 0; k < 30; k++) send_write(AddrDispAddr, 32'h1c0 + k, tag);
    ring_drain();
    ring_wait(settle_cycles);

    // Count writes driven 12 or more ring cycles before the reset as applied
    reset_cycle = ring_reset_from[ring_reset_from.size() - 1];
    last_value = expected_value[AddrCarrierInit];
    for (int k = 0; k < 14; k += 2) begin
      if (tag_cycle[tags[k]] <= reset_cycle - 12) last_value = values[k];
      else if (tag_cycle[tags[k]] < reset_cycle) candidates.push_back(values[k]);
    end
    candidates.push_back(last_value);
    send_read_free(AddrCarrierInit, tag);
    wait_response(tag);
    found = candidates.find_first_index(x) with (x == answer[tag]);
    if (outcome[tag] != OutcomeAck || found.size() == 0) begin
      report_error($sformatf("CARRIER_INIT %h after a ring reset in writes, expected one of %p", answer[tag],
                             candidates));
    end
    expected_value[AddrCarrierInit] = answer[tag];
    expected_value[AddrDispAddr] = 32'h1c0 + 29;
    check_all_registers("after a ring reset in distinct writes");
  endtask

  // Core reset alone: during a window and during writes, then short pulses
  task automatic run_core_reset();
    longint first;
    longint fall;
    longint rise;
    int tag;
    start_run("workload", 185000);
    write_table(0);
    setup_carrier();

    first = core_cycle + 100;
    schedule_frame(first, 0, 1'b1, 1'b1, 1'b1, 0, int'(FrameCycles));
    override_west(first + FrameCycles + 500, 4'b0011);
    wait_core(first + Latency - 1500);
    write_register(AddrCtrl, 32'd0);
    write_register(AddrCarrierInit, 32'h55);
    write_register(AddrDispAddr, 32'h1ab);
    expected_value[AddrCtrl] = 32'd0;
    expected_value[AddrCarrierInit] = 32'h55;
    expected_value[AddrDispAddr] = 32'h1ab;
    expected_value[AddrErrors] = SweepIdle;
    expected_value[AddrFrameCount] = 32'd1;
    check_all_registers("before the core reset");

    // Reset 2,000 cycles into the window, in the middle of back-to-back writes
    wait_core(first + Latency + 2000);
    ring_core_announce(ring_cycle);
    for (int k = 0; k < 12; k++) begin
      if (k % 2 == 0) send_write(AddrCarrierInit, 32'h40 + k, tag);
      else send_write(AddrDispAddr, 32'h140 + k, tag);
    end
    fall = core_cycle + 140;
    rise = fall + 450;
    schedule_core_reset(fall, rise);
    override_west(fall + 100, 4'b1111);
    override_west(rise + 1, 4'b1111);
    note($sformatf("core reset from %0d to %0d", fall, rise));

    // Send reads and passing packets through the reset
    for (int k = 0; k < 70; k++) begin
      if (k % 4 == 3) send_packet(make_header(1'b1, AddrCtrl) ^ {10'b0, 6'h10, 16'b0}, k, KindPass, '0, '0, tag);
      else send_read(8'(k % 8), reset_value(k % 8), reset_value(k % 8), tag);
    end
    ring_drain();
    wait_core_ready();
    for (int address = 0; address < 8; address++) expected_value[address] = reset_value(address);
    check_all_registers("after the core reset");

    // Pulse the reset in back-to-back writes
    for (int pulse = 0; pulse < 3; pulse++) core_reset_pulse(pulse, pulse == 2);

    write_register(AddrCarrierInit, 32'd32);
    expected_value[AddrCarrierInit] = 32'd32;
    expect_register(AddrCarrierInit, 32'd32);

    // Follow with a frame of zeros, whose S0 = 0 keeps the carrier
    schedule_frame(mark_cycles[0] + FrameCycles, ZeroFrame, 1'b1, 1'b1, 1'b1, ZeroFrame, int'(FrameCycles));
    check_merge(0, mark_cycles[0], mark_cycles[0] + FrameCycles);
    wait_core(mark_cycles[1] + MergeCheck);
    expect_register(AddrCarrier, carrier_now());
    expect_register(AddrFrameCount, 32'd2);
    note($sformatf("frame of zeros merged: CARRIER %0d", carrier_now()));
    expect_register(AddrErrors, 32'd0);
  endtask

  // An 8-cycle core reset right after a CARRIER_INIT write is taken; writes after the reset must
  // not bring back a value written before it
  task automatic core_reset_pulse(input int pulse, input bit with_frame);
    int tags [20];
    logic [7:0] addresses [20];
    logic [31:0] values [20];
    int last_refused;
    longint fall;
    logic [31:0] carrier_init;
    logic [31:0] disp_addr;
    ring_core_announce(ring_cycle);
    for (int k = 0; k < 20; k++) begin
      if (k < 8 && k % 2 == 0) begin
        addresses[k] = AddrCarrierInit;
        values[k] = 32'h60 + 4 * pulse + k / 2;
      end else begin
        addresses[k] = AddrDispAddr;
        values[k] = 32'h180 + 20 * pulse + k;
      end
      send_write(addresses[k], values[k], tags[k]);
    end

    while (tag_cycle[tags[6]] < 0) @(negedge ring_clk);
    ring_wait(3);
    fall = core_cycle + 2 + 3 * pulse;
    schedule_core_reset(fall, fall + 8);
    if (with_frame) schedule_frame(fall + 10, 0, 1'b1, 1'b1, 1'b1, 0, int'(FrameCycles));
    ring_drain();
    wait_core_ready();

    last_refused = -1;
    for (int k = 0; k < 20; k++) if (outcome[tags[k]] == OutcomeNack) last_refused = k;
    if (last_refused < 0) report_error($sformatf("core reset pulse %0d: no write was refused", pulse));
    carrier_init = reset_value(AddrCarrierInit);
    disp_addr = reset_value(AddrDispAddr);
    for (int k = last_refused + 1; k < 20; k++) begin
      if (outcome[tags[k]] == OutcomeAck && addresses[k] == AddrCarrierInit) carrier_init = values[k];
      if (outcome[tags[k]] == OutcomeAck && addresses[k] == AddrDispAddr) disp_addr = values[k];
    end
    for (int address = 0; address < 8; address++) expected_value[address] = reset_value(address);
    expected_value[AddrCarrierInit] = carrier_init;
    expected_value[AddrDispAddr] = disp_addr;
    expected_value[AddrFrameCount] = frames_accepted;
    ring_wait(settle_cycles);
    check_all_registers($sformatf("after core reset pulse %0d (last refused write %0d)", pulse, last_refused));
  endtask

  // Test mode with scan_en low: both reset synchronizers bypassed, so each reset ends at the first
  // rising edge after its pin rises
  task automatic run_test_mode();
    int tag;
    watchdog_cycles = 12000;
    test_mode = 1'b1;
    sync_stages = 0;
    for (int address = 0; address < 8; address++) expected_value[address] = reset_value(address);

    ring_core_fall(0);
    ring_reset_from.push_back(-16);
    ring_reset_to.push_back(Never);
    core_reset_plan[30] = 1'b1;
    schedule_frame(30, 0, 1'b1, 1'b1, 1'b0, 0, 2500);
    send_idle(4);
    send_read(AddrStatus, 32'd1, 32'd1, tag);
    ring_reset_edge(RingResetRelease, 2);
    wait_response(tag);
    note("STATUS header taken at the first ring edge after the ring reset");
    wait_core_ready();

    wait_core(1500);
    expected_value[AddrFrameCount] = 32'd1;
    check_all_registers("after a frame mark at the first edge after the core reset");

    schedule_core_reset(2530, 2540);
    schedule_frame(2540, 0, 1'b1, 1'b1, 1'b0, 0, 1000);
    wait_core(3000);
    wait_core_ready();
    check_all_registers("after a frame mark at the first edge after a second core reset");

    schedule_core_reset(3600, 3610);
    wait_core(3700);
    wait_core_ready();
    expected_value[AddrFrameCount] = 32'd0;
    check_all_registers("after a core reset in test mode");
  endtask

  // Table B written while frame 0's rows are read, then rewritten with its own values through frame 1
  task automatic run_table_update();
    longint first;
    start_run("table_update", 130000);
    write_table(0);
    setup_carrier();

    first = core_cycle + 100;
    schedule_frame(first, 0, 1'b1, 1'b1, 1'b0, 0, int'(FrameCycles));
    schedule_frame(first + FrameCycles, 1, 1'b1, 1'b1, 1'b1, 1, int'(FrameCycles));
    wait_core(first + FrameCycles);
    write_table(1);
    if (core_cycle > first + FrameCycles + 16000) report_error("bench: table B took longer than the lateral phase");
    note($sformatf("table B done %0d cycles after frame 0's lateral phase began", core_cycle - first - FrameCycles));
    start_refresh(1);
    check_merge(0, first, first + FrameCycles);
    check_merge(1, first + FrameCycles, -1);
    stop_refresh();
    expect_register(AddrErrors, 32'd0);
  endtask

  // Back-to-back writes into a full write FIFO. The core clock runs at 40 ns, so that the ring posts
  // writes faster than the core applies them.
  task automatic run_fifo_full();
    int accepted;
    int refused;
    ready_cycles = 400;
    settle_cycles = 2000;
    start_run("", 4000);
    ring_wait(int'(ready_cycles));
    if (period_ns < 20.0) report_error($sformatf("fifo_full needs a slow core clock, got %0.4f ns", period_ns));

    // DISP_DATA bursts from three DISP_ADDR bases, then a mix of all writable registers
    fifo_burst(0, 60, 0, accepted, refused);
    fifo_burst(1, 90, 3, accepted, refused);
    fifo_burst(2, 90, 5, accepted, refused);
    check_all_registers("after the bursts");
  endtask

  // Send a burst of back-to-back writes with a read of DISP_ADDR or CARRIER_INIT after every read_every
  // writes (none for 0). Every write may be refused. The accepted writes, in order, must explain every
  // read and the final register values, so that none is lost, applied twice or applied out of order.
  task automatic fifo_burst(input int burst, input int writes, input int read_every, output int accepted,
                            output int refused);
    logic [7:0] addresses [$];
    logic [31:0] values [$];
    int tags [$];
    int reads_before [$];
    int read_tags [$];
    logic [7:0] read_addresses [$];
    logic [31:0] disp_addr [$];
    logic [31:0] carrier_init [$];
    int write_index [$];
    int tag;
    int first_refused;
    int prefix;
    int found;
    int limit;
    bit resumed;
    logic [31:0] value;

    // Build the burst: a DISP_ADDR base, then DISP_DATA, with CARRIER_INIT and DISP_ADDR between
    for (int k = 0; k < writes; k++) begin
      if (k == 0 || (burst == 2 && k % 23 == 0)) begin
        addresses.push_back(AddrDispAddr);
        values.push_back(32'h080 * (burst + 1) + 32'(k) * 5);
      end else if (burst > 0 && k % 7 == 3) begin
        addresses.push_back(AddrCarrierInit);
        values.push_back(32'((burst * 61 + k) % 128));
      end else begin
        addresses.push_back(AddrDispData);
        values.push_back(32'h0ab0_0000 | 32'(k));
      end
    end

    // Send it, with the reads in between
    for (int k = 0; k < writes; k++) begin
      send_packet(make_header(1'b1, addresses[k]), values[k], KindWriteAny, '0, '0, tag);
      tags.push_back(tag);
      if (read_every != 0 && k % read_every == read_every - 1) begin
        read_addresses.push_back(k % (2 * read_every) < read_every ? AddrDispAddr : AddrCarrierInit);
        send_read_free(read_addresses[read_addresses.size() - 1], tag);
        read_tags.push_back(tag);
        reads_before.push_back(k + 1);
      end
    end
    ring_drain();
    wait_response(tags[writes - 1]);
    ring_wait(settle_cycles);

    // Replay the accepted writes: register values after each accepted prefix
    disp_addr.push_back(expected_value[AddrDispAddr]);
    carrier_init.push_back(expected_value[AddrCarrierInit]);
    accepted = 0;
    refused = 0;
    first_refused = -1;
    resumed = 1'b0;
    for (int k = 0; k < writes; k++) begin
      write_index.push_back(accepted);
      if (outcome[tags[k]] == OutcomeNack) begin
        refused++;
        if (first_refused < 0) first_refused = k;
      end else if (outcome[tags[k]] == OutcomeAck) begin
        accepted++;
        if (first_refused >= 0) resumed = 1'b1;
        case (addresses[k])
          AddrDispAddr: expected_value[AddrDispAddr] = values[k] & 32'h1ff;
          AddrDispData: expected_value[AddrDispAddr] = (expected_value[AddrDispAddr] + 1) & 32'h1ff;
          AddrCarrierInit: expected_value[AddrCarrierInit] = values[k] & 32'h7f;
          default: ;
        endcase
        disp_addr.push_back(expected_value[AddrDispAddr]);
        carrier_init.push_back(expected_value[AddrCarrierInit]);
      end else begin
        report_error($sformatf("burst %0d: write %0d got no answer", burst, k));
      end
    end
    note($sformatf("burst %0d: %0d writes accepted, %0d refused, first refused write %0d", burst, accepted, refused,
                   first_refused));
    if ($test$plusargs("fifo_trace")) begin
      for (int k = 0; k < writes; k++) begin
        note($sformatf("  write %0d to %h value %h: %s, driven in ring cycle %0d", k, addresses[k], values[k],
                       outcome[tags[k]] == OutcomeAck ? "accepted" : "refused", tag_cycle[tags[k]]));
      end
    end

    // Check that the FIFO filled and drained
    if (outcome[tags[0]] != OutcomeAck) report_error($sformatf("burst %0d: first write refused with the FIFO empty", burst));
    if (refused == 0) report_error($sformatf("burst %0d: %0d back-to-back writes and none refused", burst, writes));
    if (!resumed) report_error($sformatf("burst %0d: no write accepted after the first refusal", burst));

    // Each read must show an accepted prefix no shorter than the last one seen and no longer than
    // the writes sent before it
    prefix = 0;
    for (int r = 0; r < read_tags.size(); r++) begin
      value = answer[read_tags[r]];
      limit = write_index[reads_before[r] - 1] + (outcome[tags[reads_before[r] - 1]] == OutcomeAck ? 1 : 0);
      found = -1;
      if (outcome[read_tags[r]] != OutcomeAck) begin
        report_error($sformatf("burst %0d: read %0d refused", burst, r));
        continue;
      end
      for (int j = prefix; j <= limit && found < 0; j++) begin
        if (read_addresses[r] == AddrDispAddr && disp_addr[j] == value) found = j;
        if (read_addresses[r] == AddrCarrierInit && carrier_init[j] == value) found = j;
      end
      if (found < 0) begin
        report_error($sformatf("burst %0d: read %0d of %h returned %h, which no in-order prefix of accepted writes %0d to %0d gives",
                               burst, r, read_addresses[r], value, prefix, limit));
      end else begin
        prefix = found;
      end
    end

    // Check the final values
    expect_register(AddrDispAddr, expected_value[AddrDispAddr]);
    expect_register(AddrCarrierInit, expected_value[AddrCarrierInit]);
  endtask

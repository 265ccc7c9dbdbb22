// FROCT testbench: carrier point run

  // Every frame here has S0 = 0, so with TRACK = 1 the next frame reuses its carrier, and each of
  // the four carriers gives its own window. A case writes a register near its frame's carrier point
  // and finds the carrier in frame A's window, in CARRIER after the merge and in frame B's window.
  //
  // One chain of frames serves all cases. A TRACK 1 to 0 case starts from the carrier that the frame
  // before kept, so its frame A is the earlier case's frame B. A CARRIER_INIT case needs TRACK = 0 at
  // its point (or the first frame after a reset), so the case before it has no frame B. Each case
  // sets TRACK back to 1 after its point.

  // Cycles from the mark at the west pins. The sweep is centred on CarrierPoint, the first applied
  // cycle that the design leaves for the next frame, but the checks only hold a change to the lateral
  // start and its 256-cycle margin, and require one point for all cases.
  localparam longint CarrierPoint = 32783;
  localparam longint LateralStart = 32788;
  localparam longint ChangeMargin = 256;

  // A header driven in ring cycle r is pushed into the write FIFO at ring edge r + 4. The core
  // applies the write at the third core edge after the first one that follows the push, and applies
  // none in the 16 cycles after a DISP_DATA write.
  localparam longint PushRingEdges = 4;
  localparam longint ApplyCoreEdges = 3;
  localparam longint TableGap = 17;

  // Read CARRIER after the merge and a mirror refresh
  localparam longint MergeRead = 51800;

  // A DISP_DATA case runs the core clock at 1.6 ns around its point, slower than one write every
  // 17 cycles at the ring's packet rate, so that its carrier write waits behind the table writes
  localparam real SlowPeriodNs = 1.6;

  localparam int CaseFirst = 0;
  localparam int CaseInit = 1;
  localparam int CaseTrack = 2;
  localparam int CaseTable = 3;
  localparam int CasePlain = 4;

  typedef struct {
    int kind;
    longint offset;
    int old_carrier;
    int new_carrier;
    int entry;
    longint start;
    longint ring;
    longint apply;
    longint arrival;
    logic [31:0] read_before;
    logic [31:0] read_after;
    logic [31:0] read_merged;
  } carrier_case_t;

  carrier_case_t cases[$];
  int carrier_slots = 0;
  int slot_carrier [0:3];
  bit [3:0] window_match [int];
  real run_period_ns;
  longint planned_apply [0:7];
  longint planned_arrival;

  function automatic string kind_text(input int kind);
    case (kind)
      CaseFirst: return "CARRIER_INIT in the first frame";
      CaseInit: return "CARRIER_INIT with TRACK 0";
      CaseTrack: return "TRACK 1 to 0";
      CaseTable: return "TRACK 1 to 0 behind DISP_DATA";
      default: return "no change";
    endcase
  endfunction

  function automatic void add_case(input int kind, input longint offset);
    carrier_case_t item;
    item.kind = kind;
    item.offset = offset;
    item.old_carrier = -1;
    item.new_carrier = -1;
    item.entry = 0;
    item.start = 0;
    item.ring = 0;
    item.apply = 0;
    item.arrival = 0;
    item.read_before = '0;
    item.read_after = '0;
    item.read_merged = '0;
    cases.push_back(item);
  endfunction

  // Build the bench's short sweep or the full one
  // The short sweep ends without a frame B for its last case, to save a frame of the bench's time.
  function automatic void build_cases(input int sweep);
    add_case(CaseFirst, -9);
    if (sweep == 0) begin
      add_case(CaseTrack, -1);
      add_case(CaseTrack, 0);
      add_case(CaseInit, -1);
      add_case(CaseTable, -1);
      add_case(CaseTable, 6);
      add_case(CaseInit, 0);
      add_case(CaseTrack, -300);
    end else begin
      for (int offset = -sweep; offset <= sweep; offset++) begin
        add_case(CaseTrack, offset);
        add_case(CaseInit, offset);
      end
      add_case(CaseTrack, -300);
      add_case(CaseInit, -300);
      for (int offset = -4; offset <= 12; offset += 2) add_case(CaseTable, offset);
      add_case(CasePlain, 0);
    end
  endfunction

  // Load the frame and its windows
  task automatic load_carrier_case();
    string folder;
    string path;
    logic [31:0] list [0:15];
    folder = {case_root, "/carrier_point"};
    for (int k = 0; k < 16; k++) list[k] = Missing;

    path = {folder, "/carriers.hex"};
    if (!file_readable(path)) begin
      finish_run($sformatf("cannot read %s", path));
      return;
    end
    $readmemh(path, list);
    carrier_slots = int'(list[0]);
    if (carrier_slots < 2 || carrier_slots > 4 || list[1 + carrier_slots] == Missing) begin
      finish_run($sformatf("%s: bad carrier count or short file", path));
      return;
    end
    if (list[1] != 32'd0) finish_run($sformatf("%s: the frame's S0 is %0d, not 0", path, list[1]));

    path = {folder, "/in_f0.hex"};
    if (!file_readable(path)) begin
      finish_run($sformatf("cannot read %s", path));
      return;
    end
    in_mem[FrameCycles - 1] = Missing;
    $readmemh(path, in_mem, 0, FrameCycles - 1);
    if (in_mem[FrameCycles - 1] == Missing) finish_run($sformatf("%s is short", path));

    for (int slot = 0; slot < carrier_slots; slot++) begin
      slot_carrier[slot] = int'(list[2 + slot]);
      path = $sformatf("%s/out_c%03d.hex", folder, slot_carrier[slot]);
      if (!file_readable(path)) begin
        finish_run($sformatf("cannot read %s", path));
        return;
      end
      out_mem[slot * WindowCycles + WindowCycles - 1] = {8{Missing}};
      $readmemh(path, out_mem, slot * WindowCycles, slot * WindowCycles + WindowCycles - 1);
      if (out_mem[slot * WindowCycles + WindowCycles - 1] == {8{Missing}}) finish_run($sformatf("%s is short", path));
    end

    load_table({folder, "/disp.hex"}, 0);
    note($sformatf("case carrier_point: windows of carriers %0d, %0d, %0d and %0d", slot_carrier[0], slot_carrier[1],
                   slot_carrier[2], slot_carrier[3]));
  endtask

  // Window classification
  function automatic void classify_beat(input int label, input longint index);
    bit [3:0] match;
    match = index == 0 ? 4'((1 << carrier_slots) - 1) : window_match[label];
    for (int slot = 0; slot < carrier_slots; slot++) begin
      if (match[slot] && vol_data !== out_mem[slot * WindowCycles + index]) match[slot] = 1'b0;
    end
    window_match[label] = match;
  endfunction

  // Matched carrier, -1 for none, -2 for several
  function automatic int window_carrier(input int label);
    int found;
    found = -1;
    if (!window_match.exists(label)) return -1;
    for (int slot = 0; slot < carrier_slots; slot++) begin
      if (window_match[label][slot]) found = found == -1 ? slot_carrier[slot] : -2;
    end
    return found;
  endfunction

  function automatic string match_text(input int label);
    int carrier;
    carrier = window_carrier(label);
    if (carrier == -1) return "the window of no carrier";
    if (carrier == -2) return "the windows of several carriers";
    return $sformatf("the window of carrier %0d", carrier);
  endfunction

  // Core edge times by clock period segment
  longint segment_edge[$];
  real segment_ns[$];
  real segment_period[$];

  function automatic void start_segments();
    segment_edge.delete();
    segment_ns.delete();
    segment_period.delete();
    segment_edge.push_back(1);
    segment_ns.push_back(period_ns / 2.0);
    segment_period.push_back(period_ns);
  endfunction

  function automatic real rise_ns(input longint number);
    int k;
    k = 0;
    for (int segment = 1; segment < segment_edge.size(); segment++) begin
      if (segment_edge[segment] <= number) k = segment;
    end
    return segment_ns[k] + real'(number - segment_edge[k]) * segment_period[k];
  endfunction

  // Change the core clock period
  function automatic void change_core_period(input longint number, input real period);
    if (number <= rising_edges + 1 || number <= segment_edge[segment_edge.size() - 1]) begin
      report_error($sformatf("bench: clock period change at edge %0d is out of order", number));
    end
    segment_ns.push_back(rise_ns(number));
    segment_edge.push_back(number);
    segment_period.push_back(period);
    period_edges.push_back(number);
    period_values.push_back(period);
  endfunction

  function automatic real ring_rise_ns(input longint number);
    return RingFirstRiseNs + RingPeriodNs * real'(number - 1);
  endfunction

  // First core edge after a time, -1 within 5 ps
  function automatic longint first_rise_after(input real time_ns);
    int k;
    longint number;
    k = 0;
    for (int segment = 1; segment < segment_edge.size(); segment++) begin
      if (segment_ns[segment] <= time_ns) k = segment;
    end
    number = segment_edge[k] + longint'($floor((time_ns - segment_ns[k]) / segment_period[k])) + 1;
    while (number > 1 && rise_ns(number - 1) > time_ns) number--;
    while (rise_ns(number) <= time_ns) number++;
    if (rise_ns(number) - time_ns < 0.005 || (number > 1 && time_ns - rise_ns(number - 1) < 0.005)) return -1;
    return number;
  endfunction

  // Predict the apply edges of a burst
  function automatic bit plan_writes(input longint ring, input int writes, input int tables);
    longint first;
    for (int write = 0; write < writes; write++) begin
      first = first_rise_after(ring_rise_ns(ring + 2 * write + PushRingEdges));
      if (first < 0) return 1'b0;
      planned_apply[write] = first + ApplyCoreEdges;
      planned_arrival = planned_apply[write];
      if (write > 0 && write <= tables && planned_apply[write] < planned_apply[write - 1] + TableGap) begin
        planned_apply[write] = planned_apply[write - 1] + TableGap;
      end
    end
    return 1'b1;
  endfunction

  // Place a case's frame and its change
  task automatic plan_case(input int k, input longint earliest);
    longint target;
    longint ring;
    int writes;
    writes = cases[k].kind == CaseTable ? 4 : 1;
    if (cases[k].kind == CaseTable) begin
      change_core_period(earliest + 1 + CarrierPoint - 1300, SlowPeriodNs);
      change_core_period(earliest + 1 + CarrierPoint + 700, run_period_ns);
    end

    // Step the header up to the target
    cases[k].start = earliest;
    if (cases[k].kind != CasePlain) begin
      target = earliest + 1 + CarrierPoint + cases[k].offset;
      ring = longint'($floor((rise_ns(target) - RingFirstRiseNs) / RingPeriodNs)) - PushRingEdges - 2 * writes - 10;
      while (!plan_writes(ring, writes, writes - 1) || planned_apply[writes - 1] < target) ring++;
      cases[k].ring = ring;
      cases[k].apply = planned_apply[writes - 1];
      cases[k].arrival = planned_arrival;
      cases[k].start = earliest + cases[k].apply - target;
      if (cases[k].start - earliest > 40) begin
        report_error($sformatf("bench: case %0d's frame delayed by %0d cycles", k, cases[k].start - earliest));
      end
      if (cases[k].kind == CaseTable && cases[k].arrival >= cases[k].apply) begin
        report_error($sformatf("bench: case %0d's carrier write does not wait behind the table writes", k));
      end
    end
    schedule_frame(cases[k].start, 0, 1'b1, 1'b1, 1'b0, ClassifyWindow, int'(FrameCycles));
    note(case_plan_text(k));
  endtask

  // Pick a carrier
  function automatic int pick_carrier(input int k, input int excluded [4]);
    int carrier;
    for (int step = 0; step < carrier_slots; step++) begin
      carrier = slot_carrier[(k + step) % carrier_slots];
      if (!(carrier inside {excluded[0], excluded[1], excluded[2], excluded[3]})) return carrier;
    end
    report_error($sformatf("bench: no carrier left for case %0d", k));
    return slot_carrier[0];
  endfunction

  // A new carrier is neither carrier of the case before, so that a stale one never passes
  function automatic void choose_carriers(input int k);
    int excluded [4];
    int previous_merged;
    if (k == 0) begin
      cases[k].old_carrier = reset_value(AddrCarrierInit);
      excluded = '{cases[k].old_carrier, -1, -1, -1};
      cases[k].new_carrier = pick_carrier(1, excluded);
      return;
    end
    previous_merged = int'(cases[k - 1].read_merged & 32'h7f);
    excluded = '{cases[k - 1].old_carrier, cases[k - 1].new_carrier, previous_merged, -1};
    if (cases[k].kind == CaseInit) begin
      cases[k].old_carrier = pick_carrier(k, excluded);
      excluded[3] = cases[k].old_carrier;
      cases[k].new_carrier = pick_carrier(k, excluded);
    end else begin
      cases[k].old_carrier = previous_merged;
      if (cases[k].kind != CasePlain) cases[k].new_carrier = pick_carrier(k, excluded);
    end
  endfunction

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    int tag;
    send_read_free(address, tag);
    wait_response(tag);
    value = answer[tag];
    if (outcome[tag] != OutcomeAck) report_error($sformatf("read of address %h refused", address));
  endtask

  // Prepare a case
  task automatic prepare_case(input int k);
    choose_carriers(k);
    case (cases[k].kind)
      CaseInit: begin
        write_register(AddrCarrierInit, cases[k].old_carrier);
        write_register(AddrCtrl, 32'd0);
      end
      CaseTrack: write_register(AddrCarrierInit, cases[k].new_carrier);
      CaseTable: begin
        cases[k].entry = (37 * k) % 512;
        write_register(AddrCarrierInit, cases[k].new_carrier);
        write_register(AddrDispAddr, cases[k].entry);
      end
      default: ;
    endcase
    read_register(AddrCarrier, cases[k].read_before);
    if (cases[k].kind == CasePlain) begin
      note($sformatf("case %0d (%s): CARRIER %0d", k, kind_text(cases[k].kind), cases[k].read_before));
    end else begin
      note($sformatf("case %0d (%s): carrier %0d or %0d, CARRIER %0d", k, kind_text(cases[k].kind),
                     cases[k].old_carrier, cases[k].new_carrier, cases[k].read_before));
    end
  endtask

  // Send a case's change
  task automatic change_case(input int k);
    int tags [4];
    int writes;
    if (cases[k].kind == CasePlain) return;
    writes = cases[k].kind == CaseTable ? 4 : 1;
    while (ring_cycle < cases[k].ring - 8) @(negedge ring_clk);
    if (ring_queue.size() != 0 || ring_cycle > cases[k].ring - 4) begin
      report_error($sformatf("bench: case %0d's ring is not free", k));
    end
    ring_hold_until = cases[k].ring;

    // Rewrite table entries with their own values
    for (int write = 0; write < writes - 1; write++) begin
      send_write(AddrDispData, table_mem[(cases[k].entry + write) % 512] & 32'h0fff_ffff, tags[write]);
    end
    if (cases[k].kind == CaseFirst || cases[k].kind == CaseInit) begin
      send_write(AddrCarrierInit, cases[k].new_carrier, tags[writes - 1]);
    end else begin
      send_write(AddrCtrl, 32'd0, tags[writes - 1]);
    end
    wait_response(tags[writes - 1]);
    ring_hold_until = 0;
    for (int write = 0; write < writes; write++) begin
      if (tag_cycle[tags[write]] != cases[k].ring + 2 * write) begin
        report_error($sformatf("bench: case %0d's write %0d left in ring cycle %0d, planned %0d", k, write,
                               tag_cycle[tags[write]], cases[k].ring + 2 * write));
      end
    end

    ring_wait(settle_cycles);
    read_register(AddrCarrier, cases[k].read_after);
    if (cases[k].kind != CaseFirst) write_register(AddrCtrl, 32'd1);
    if (cases[k].kind == CaseTable) expect_register(AddrDispAddr, (cases[k].entry + writes - 1) % 512);
  endtask

  // Carrier point run
  task automatic run_carrier_point();
    int sweep;
    longint cycles;
    longint last_end;
    sweep = 0;
    void'($value$plusargs("carrier_sweep=%d", sweep));
    build_cases(sweep);
    load_carrier_case();
    if (finished) return;
    run_period_ns = period_ns;
    start_segments();
    cycles = longint'(cases.size() + 3) * FrameCycles + 20000;
    if (1ms + real'(cycles) * SlowPeriodNs * 1ns > time_limit) time_limit = 1ms + real'(cycles) * SlowPeriodNs * 1ns;
    note($sformatf("%0d cases, one frame each", cases.size()));
    start_run("", cycles);
    write_table(0);
    expect_register(AddrCtrl, 32'd1);
    expect_register(AddrCarrierInit, 32'd32);
    expect_register(AddrCarrier, 32'd32);

    // Run the chain
    plan_case(0, core_cycle + 300);
    for (int k = 0; k < cases.size(); k++) begin
      prepare_case(k);
      if (k + 1 < cases.size()) plan_case(k + 1, cases[k].start + FrameCycles);
      change_case(k);
      wait_core(cases[k].start + MergeRead);
      read_register(AddrCarrier, cases[k].read_merged);
      note($sformatf("case %0d: CARRIER %0d after the merge", k, cases[k].read_merged));
    end
    last_end = cases[cases.size() - 1].start + Latency + WindowCycles + 20;
    wait_core(last_end);

    judge_cases();
    expect_register(AddrFrameCount, cases.size());
    expect_register(AddrErrors, 32'd0);
  endtask

  function automatic string case_plan_text(input int k);
    longint mark;
    string text;
    mark = cases[k].start + 1;
    if (cases[k].kind == CasePlain) return $sformatf("case %0d: frame mark at %0d", k, cases[k].start);
    text = $sformatf("case %0d: frame mark at %0d, change header in ring cycle %0d, applied at offset %0d", k,
                     cases[k].start, cases[k].ring, cases[k].apply - mark - CarrierPoint);
    if (cases[k].kind == CaseTable) begin
      text = {text, $sformatf(" after waiting %0d cycles from offset %0d", cases[k].apply - cases[k].arrival,
                              cases[k].arrival - mark - CarrierPoint)};
    end
    return text;
  endfunction

  // Judge the cases
  task automatic judge_cases();
    longint taken_last;
    longint left_first;
    longint taken_case;
    longint left_case;
    longint applied;
    longint offset;
    int window;
    int next_window;
    int expected_old;
    int failures;
    string faults;
    taken_last = -Never;
    left_first = Never;
    failures = 0;
    note("case  change                           offset  old  new  window  CARRIER  next  verdict");
    for (int k = 0; k < cases.size(); k++) begin
      window = window_carrier(k);
      next_window = k + 1 < cases.size() ? window_carrier(k + 1) : -1;
      applied = cases[k].apply - cases[k].start - 1;
      offset = applied - CarrierPoint;
      expected_old = cases[k].old_carrier;
      if (k > 0 && cases[k].kind inside {CaseTrack, CaseTable, CasePlain}) expected_old = window_carrier(k - 1);
      faults = "";

      // Check frame A and CARRIER
      if (window < 0) begin
        faults = {faults, $sformatf("; frame A gave %s", match_text(k))};
      end else if (cases[k].kind != CasePlain && window != expected_old && window != cases[k].new_carrier) begin
        faults = {faults, $sformatf("; frame A used %0d, neither %0d nor %0d", window, expected_old,
                                    cases[k].new_carrier)};
      end
      if (cases[k].read_merged !== 32'(window)) begin
        faults = {faults, $sformatf("; CARRIER after the merge is %0d, not the carrier of frame A", cases[k].read_merged)};
      end

      // Check CARRIER around the change
      if (cases[k].kind == CasePlain && cases[k].read_before !== cases[k - 1].read_merged) begin
        faults = {faults, $sformatf("; CARRIER %0d before the frame", cases[k].read_before)};
      end
      if (cases[k].kind != CasePlain) begin
        if (cases[k].read_before !== 32'(cases[k].old_carrier)) begin
          faults = {faults, $sformatf("; CARRIER %0d before the change, expected %0d", cases[k].read_before,
                                      cases[k].old_carrier)};
        end
        if (cases[k].read_after !== 32'(cases[k].new_carrier)) begin
          faults = {faults, $sformatf("; CARRIER %0d after the change, expected %0d", cases[k].read_after,
                                      cases[k].new_carrier)};
        end
      end

      // Check frame B
      if (k + 1 < cases.size() && cases[k + 1].kind inside {CaseTrack, CaseTable, CasePlain} && window >= 0) begin
        if (next_window != window && !(cases[k + 1].kind != CasePlain && next_window == cases[k + 1].new_carrier)) begin
          faults = {faults, $sformatf("; frame B used %0d", next_window)};
        end
      end

      // Check the lateral start and collect the point
      if (cases[k].kind != CasePlain && window >= 0) begin
        if (applied >= LateralStart && window == cases[k].new_carrier) begin
          faults = {faults, "; taken by frame A although applied after its lateral start"};
        end
        if (applied <= LateralStart - ChangeMargin && window != cases[k].new_carrier) begin
          faults = {faults, "; left for frame B although applied 256 cycles before the lateral start"};
        end
        if (window == cases[k].new_carrier && offset > taken_last) begin
          taken_last = offset;
          taken_case = k;
        end
        if (window != cases[k].new_carrier && offset < left_first) begin
          left_first = offset;
          left_case = k;
        end
      end

      note($sformatf("%4d  %-31s  %6s  %3s  %3s  %6s  %7d  %4s  %s", k, kind_text(cases[k].kind),
                     cases[k].kind == CasePlain ? "-" : $sformatf("%0d", offset), number_text(expected_old),
                     number_text(cases[k].new_carrier), number_text(window), cases[k].read_merged,
                     number_text(next_window), faults == "" ? "pass" : faults.substr(2, faults.len() - 1)));
      if (faults != "") begin
        failures++;
        report_error($sformatf("case %0d (%s at offset %0d): %s", k, kind_text(cases[k].kind), offset,
                               faults.substr(2, faults.len() - 1)));
      end
    end

    // Check for one point
    if (taken_last >= left_first) begin
      report_error($sformatf("cases disagree on the carrier point: case %0d took a change at offset %0d, %s %0d at offset %0d",
                             taken_case, taken_last, "left one for the next frame in case", left_case, left_first));
    end
    note($sformatf("carrier point: changes taken up to offset %0d, left for the next frame from offset %0d on",
                   taken_last, left_first));
    note($sformatf("%0d of %0d cases failed", failures, cases.size()));
  endtask

  function automatic string number_text(input int value);
    return value < 0 ? "-" : $sformatf("%0d", value);
  endfunction

// FROCT testbench: register ring driver, monitor and register tasks

  // What a header must come back as
  localparam bit [3:0] KindNone = 4'd0;
  localparam bit [3:0] KindPass = 4'd1;
  localparam bit [3:0] KindAckWrite = 4'd2;
  localparam bit [3:0] KindNack = 4'd3;
  localparam bit [3:0] KindWriteAny = 4'd4;
  localparam bit [3:0] KindAckRead = 4'd5;
  localparam bit [3:0] KindReadAny = 4'd6;

  // Core register accesses, resolved when the header is driven from the reset history
  localparam bit [3:0] KindCoreWrite = 4'd7;
  localparam bit [3:0] KindCoreRead = 4'd8;
  localparam bit [3:0] KindStatusRead = 4'd9;

  // A read that the run judges itself
  localparam bit [3:0] KindReadFree = 4'd10;

  localparam int OutcomePending = 0;
  localparam int OutcomeAck = 1;
  localparam int OutcomeNack = 2;
  localparam int OutcomePass = 3;
  localparam int OutcomeDropped = 4;
  localparam int OutcomeBad = 5;

  // Beat control: 1 asserts ring_rst_n, 2 releases it, in the cycle the beat is driven
  localparam bit [1:0] RingResetAssert = 2'd1;
  localparam bit [1:0] RingResetRelease = 2'd2;

  typedef struct packed {
    bit valid;
    bit first;
    logic [31:0] data;
    bit [3:0] kind;
    logic [31:0] value_a;
    logic [31:0] value_b;
    bit [11:0] tag;
    bit [1:0] control;
  } beat_t;

  beat_t ring_queue[$];
  beat_t sent [0:1023];
  longint tag_cycle [0:4095];
  int outcome [0:4095];
  logic [31:0] answer [0:4095];
  int next_tag = 0;
  logic [31:0] expected_value [0:7];

  // Reset history in ring cycles
  longint ring_reset_from[$];
  longint ring_reset_to[$];
  longint core_announce[$];
  longint core_fall[$];
  longint core_rise[$];

  initial begin
    for (int k = 0; k < 1024; k++) sent[k] = '0;
    for (int k = 0; k < 4096; k++) begin
      tag_cycle[k] = 0;
      outcome[k] = OutcomePending;
      answer[k] = '0;
    end
  end

  // STATUS is listed with core_ready set, as it reads once the bench starts checking
  function automatic logic [31:0] reset_value(input int address);
    case (address)
      0: return 32'd1;
      1: return 32'd32;
      2: return 32'd32;
      7: return 32'd1;
      default: return 32'd0;
    endcase
  endfunction

  // A beat driven in ring cycle r is sampled at edge r + 1 and leaves in cycle r + RingLatency.
  // Reset asserted in cycle a and released in cycle b: beats of cycles a .. b + 1 are ignored,
  // and every beat that would leave in cycles a + 1 .. b + 5 is lost. Test mode bypasses the two
  // synchronizer stages.
  int sync_stages = 2;

  function automatic bit ring_ignored(input longint cycle);
    for (int k = 0; k < ring_reset_from.size(); k++) begin
      if (cycle >= ring_reset_from[k] && cycle <= ring_reset_to[k] + sync_stages - 1) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit ring_killed(input longint cycle);
    for (int k = 0; k < ring_reset_from.size(); k++) begin
      if (cycle >= ring_reset_from[k] + 1 && cycle <= ring_reset_to[k] + sync_stages + RingLatency - 1) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Core reset as seen by a header driven in ring cycle r: 1 refused, 2 near the fall (old or reset
  // value), 3 after the rise (reset value or NACK), 4 after a ring reset (current value or NACK), 0 ready.
  // A header sampled up to two ring cycles after rst_n falls may still be taken.
  function automatic int core_state(input longint cycle);
    bit refused;
    bit near_fall;
    bit after_rise;
    bit after_ring;
    refused = 1'b0;
    near_fall = 1'b0;
    after_rise = 1'b0;
    after_ring = 1'b0;
    for (int k = 0; k < core_fall.size(); k++) begin
      if (cycle >= core_fall[k] + 2 && cycle <= core_rise[k] - 1) refused = 1'b1;
      if (cycle >= core_announce[k] && cycle <= core_fall[k] + 1) near_fall = 1'b1;
      if (cycle >= core_rise[k] && cycle <= core_rise[k] + ready_cycles) after_rise = 1'b1;
    end
    for (int k = 0; k < ring_reset_to.size(); k++) begin
      if (cycle >= ring_reset_from[k] && cycle <= ring_reset_to[k] + ready_cycles) after_ring = 1'b1;
    end
    if (refused) return 1;
    if (near_fall) return 2;
    if (after_rise) return 3;
    if (after_ring) return 4;
    return 0;
  endfunction

  // Announce a core reset ahead of its fall: packets decided around the fall may go either way
  function automatic void ring_core_announce(input longint cycle);
    core_announce.push_back(cycle);
    core_fall.push_back(Never);
    core_rise.push_back(Never);
  endfunction

  function automatic void ring_core_fall(input longint cycle);
    if (core_fall.size() == 0 || core_fall[core_fall.size() - 1] != Never) ring_core_announce(cycle);
    core_fall[core_fall.size() - 1] = cycle;
  endfunction

  function automatic void ring_core_rise(input longint cycle);
    core_rise[core_rise.size() - 1] = cycle;
  endfunction

  function automatic beat_t resolve(input beat_t beat, input longint cycle);
    int state;
    logic [31:0] value_now;
    logic [31:0] value_reset;
    state = core_state(cycle);
    value_now = beat.value_a;
    value_reset = beat.value_b;
    case (beat.kind)
      KindCoreWrite: beat.kind = state == 1 ? KindNack : state == 0 ? KindAckWrite : KindWriteAny;
      KindCoreRead: begin
        case (state)
          0: begin
            beat.kind = KindAckRead;
            beat.value_b = value_now;
          end
          1: beat.kind = KindNack;
          2: beat.kind = KindReadAny;
          3: begin
            beat.kind = KindReadAny;
            beat.value_a = value_reset;
          end
          default: begin
            beat.kind = KindReadAny;
            beat.value_b = value_now;
          end
        endcase
      end
      KindStatusRead: begin
        beat.kind = KindAckRead;
        beat.value_a = state == 0 ? 32'd1 : 32'd0;
        beat.value_b = state == 1 ? 32'd0 : 32'd1;
      end
      default: ;
    endcase
    return beat;
  endfunction

  // Ring driver. Queued beats wait until ring cycle ring_hold_until.
  longint ring_hold_until = 0;
  always @(negedge ring_clk) begin : ring_driver
    longint now;
    beat_t beat;
    now = ring_cycle;
    beat = '0;
    if (ring_queue.size() != 0 && now >= ring_hold_until) beat = ring_queue.pop_front();

    if (beat.control == RingResetAssert) begin
      ring_rst_n = 1'b0;
      ring_reset_from.push_back(now);
      ring_reset_to.push_back(Never);
      note($sformatf("ring reset asserted in ring cycle %0d", now));
    end else if (beat.control == RingResetRelease) begin
      ring_rst_n = 1'b1;
      ring_reset_to[ring_reset_to.size() - 1] = now;
      note($sformatf("ring reset released in ring cycle %0d, first beat taken in ring cycle %0d", now,
                     now + sync_stages));
    end

    if (beat.valid && beat.first) begin
      beat = resolve(beat, now);
      tag_cycle[beat.tag] = now;
    end
    sent[now % 1024] = beat;

    ring_in_valid = beat.valid;
    ring_in_first = beat.valid ? beat.first : 1'($urandom());
    ring_in_data = beat.valid ? beat.data : $urandom();
  end

  // Ring monitor
  int held_outcome = OutcomeBad;
  always @(negedge ring_clk) begin : ring_monitor
    longint now;
    longint cycle;
    beat_t beat;
    beat_t previous;
    beat_t following;
    bit leave;
    bit value_ok;
    logic [31:0] ack_header;
    logic [31:0] nack_header;
    now = ring_cycle;
    cycle = now - RingLatency;
    if (cycle >= 1 && !finished) begin
      beat = sent[cycle % 1024];
      previous = sent[(cycle - 1) % 1024];
      following = sent[(cycle + 1) % 1024];
      leave = 1'b0;
      if (beat.valid && !ring_ignored(cycle) && !ring_killed(now)) begin
        if (beat.first) leave = following.valid && !following.first && !ring_ignored(cycle + 1);
        else leave = previous.valid && previous.first && !ring_ignored(cycle - 1);
      end

      if (!leave) begin
        if (ring_out_valid !== 1'b0) begin
          report_error($sformatf("ring: beat leaves in ring cycle %0d where none is due (first %b data %h; input of ring cycle %0d: valid %b first %b data %h)",
                                 now, ring_out_first, ring_out_data, cycle, beat.valid, beat.first, beat.data));
        end
        if (beat.valid && beat.first) outcome[beat.tag] = OutcomeDropped;
        held_outcome = OutcomeBad;

      end else if (beat.first) begin
        ack_header = beat.data | 32'h4000_0000;
        nack_header = beat.data | 32'h6000_0000;
        held_outcome = OutcomeBad;
        if (ring_out_valid !== 1'b1 || ring_out_first !== 1'b1) begin
          report_error($sformatf("ring: header %h of ring cycle %0d missing in ring cycle %0d (valid %b first %b)",
                                 beat.data, cycle, now, ring_out_valid, ring_out_first));
        end else begin
          case (beat.kind)
            KindPass: if (ring_out_data === beat.data) held_outcome = OutcomePass;
            KindAckWrite, KindAckRead, KindReadFree: if (ring_out_data === ack_header) held_outcome = OutcomeAck;
            KindNack: if (ring_out_data === nack_header) held_outcome = OutcomeNack;
            KindWriteAny, KindReadAny: begin
              if (ring_out_data === ack_header) held_outcome = OutcomeAck;
              if (ring_out_data === nack_header) held_outcome = OutcomeNack;
            end
            default: ;
          endcase
          if (held_outcome == OutcomeBad) begin
            report_error($sformatf("ring: header %h (%s) came back as %h", beat.data, kind_name(beat.kind), ring_out_data));
          end
        end

      end else begin
        if (ring_out_valid !== 1'b1 || ring_out_first !== 1'b0) begin
          report_error($sformatf("ring: data beat of header %h missing in ring cycle %0d (valid %b first %b)",
                                 previous.data, now, ring_out_valid, ring_out_first));
        end else if (held_outcome != OutcomeBad) begin
          if (held_outcome == OutcomeAck && (previous.kind == KindAckRead || previous.kind == KindReadAny)) begin
            value_ok = ring_out_data === previous.value_a || ring_out_data === previous.value_b;
            if (!value_ok) begin
              report_error($sformatf("ring: read of address %h returned %h, expected %h%s", previous.data[7:0],
                                     ring_out_data, previous.value_a,
                                     previous.value_a == previous.value_b ? "" : $sformatf(" or %h", previous.value_b)));
            end
          end else if (!(held_outcome == OutcomeAck && previous.kind == KindReadFree) && ring_out_data !== beat.data) begin
            report_error($sformatf("ring: data beat of header %h changed from %h to %h", previous.data, beat.data,
                                   ring_out_data));
          end
        end
        answer[previous.tag] = ring_out_data;
        outcome[previous.tag] = held_outcome;
      end
    end
  end

  function automatic string kind_name(input bit [3:0] kind);
    case (kind)
      KindPass: return "passes unchanged";
      KindAckWrite: return "write done";
      KindNack: return "refused";
      KindWriteAny: return "write done or refused";
      KindAckRead, KindReadFree: return "read done";
      KindReadAny: return "read done or refused";
      default: return "no answer";
    endcase
  endfunction

  // CARRIER follows CARRIER_INIT before the first merge after a core reset and while TRACK is 0
  bit carrier_merged = 1'b0;
  logic [31:0] carrier_estimate = 32'd32;
  function automatic logic [31:0] carrier_now();
    if (!carrier_merged || expected_value[AddrCtrl][0] == 1'b0) return expected_value[AddrCarrierInit];
    return carrier_estimate;
  endfunction

  // Packet tasks
  function automatic logic [31:0] make_header(input bit write, input logic [7:0] address);
    return {write, 2'b00, 7'b0, Station, 8'b0, address};
  endfunction

  task automatic send_packet(input logic [31:0] header, input logic [31:0] data, input bit [3:0] kind,
                             input logic [31:0] value_a, input logic [31:0] value_b, output int tag);
    beat_t beat;
    tag = next_tag;
    next_tag = (next_tag + 1) % 4096;
    outcome[tag] = OutcomePending;
    tag_cycle[tag] = -1;
    beat = '0;
    beat.valid = 1'b1;
    beat.first = 1'b1;
    beat.data = header;
    beat.kind = kind;
    beat.value_a = value_a;
    beat.value_b = value_b;
    beat.tag = 12'(tag);
    ring_queue.push_back(beat);
    beat.first = 1'b0;
    beat.data = data;
    beat.kind = KindNone;
    ring_queue.push_back(beat);
  endtask

  task automatic send_beat(input bit first, input logic [31:0] data, input bit [3:0] kind);
    beat_t beat;
    beat = '0;
    beat.valid = 1'b1;
    beat.first = first;
    beat.data = data;
    beat.kind = kind;
    beat.tag = 12'(next_tag);
    outcome[next_tag] = OutcomePending;
    next_tag = (next_tag + 1) % 4096;
    ring_queue.push_back(beat);
  endtask

  task automatic send_idle(input int cycles);
    repeat (cycles) ring_queue.push_back('0);
  endtask

  // Put a ring reset edge on a new idle beat (back 0) or on a queued beat (back 1 is the last one)
  task automatic ring_reset_edge(input bit [1:0] control, input int back);
    if (back == 0) begin
      ring_queue.push_back('0);
      back = 1;
    end
    ring_queue[ring_queue.size() - back].control = control;
  endtask

  task automatic send_write(input logic [7:0] address, input logic [31:0] value, output int tag);
    send_packet(make_header(1'b1, address), value, KindCoreWrite, '0, '0, tag);
  endtask

  task automatic send_read(input logic [7:0] address, input logic [31:0] value_now, input logic [31:0] value_reset,
                           output int tag);
    logic [31:0] filler;
    filler = {20'hbead0, 12'(next_tag)};
    send_packet(make_header(1'b0, address), filler, address == AddrStatus ? KindStatusRead : KindCoreRead, value_now,
                value_reset, tag);
  endtask

  // A read whose value the caller judges
  task automatic send_read_free(input logic [7:0] address, output int tag);
    send_packet(make_header(1'b0, address), {20'hbead0, 12'(next_tag)}, KindReadFree, '0, '0, tag);
  endtask

  task automatic wait_response(input int tag);
    longint limit;
    limit = ring_cycle + 4000;
    while (outcome[tag] == OutcomePending) begin
      if (ring_cycle > limit) begin
        report_error($sformatf("ring: no answer to packet %0d", tag));
        return;
      end
      @(negedge ring_clk);
    end
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic ring_drain();
    while (ring_queue.size() != 0) @(negedge ring_clk);
    ring_wait(int'(RingLatency) + 3);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    int tag;
    send_write(address, value, tag);
    wait_response(tag);
    ring_wait(settle_cycles);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value);
    int tag;
    send_read(address, value, value, tag);
    wait_response(tag);
  endtask

  // Read every register back to back against expected_value
  bit check_address [0:7] = '{default: 1'b1};
  task automatic check_all_registers(input string when);
    int tag;
    expected_value[AddrCarrier] = carrier_now();
    for (int address = 0; address < 8; address++) begin
      if (check_address[address]) send_read(8'(address), expected_value[address], expected_value[address], tag);
    end
    wait_response(tag);
    note($sformatf("registers read back %s", when));
  endtask

  task automatic wait_core_ready();
    int tag;
    longint limit;
    limit = ring_cycle + 3 * ready_cycles;
    forever begin
      send_read(AddrStatus, 32'd1, 32'd1, tag);
      wait_response(tag);
      if (outcome[tag] == OutcomeAck && answer[tag] == 32'd1) break;
      if (ring_cycle > limit || finished) begin
        report_error("STATUS.core_ready never came back");
        break;
      end
    end
    note($sformatf("core_ready in ring cycle %0d", ring_cycle));
  endtask

  // Load a dispersion table at the fastest packet rate
  task automatic write_table(input int slot);
    int tag;
    note($sformatf("writing table %0d through the ring", slot));
    send_write(AddrDispAddr, 32'd0, tag);
    for (int k = 0; k < 512; k++) send_write(AddrDispData, table_mem[slot * 512 + k] & 32'h0fff_ffff, tag);
    wait_response(tag);
    expected_value[AddrDispAddr] = 32'd0;
    note($sformatf("table %0d written", slot));
  endtask

  // Table refresh: DISP_DATA writes of the loaded table's own values, as fast as the ring allows
  // with random idle cycles, so that writes meet the partitions' table reads at varied phases
  bit refresh_on = 1'b0;
  int refresh_slot = 0;
  int refresh_writes = 0;
  int refresh_last_tag = -1;
  logic [8:0] refresh_entry = '0;

  always @(negedge ring_clk) begin : table_refresh
    int tag;
    if (refresh_on && !finished && ring_queue.size() == 0 && $urandom_range(3) != 0) begin
      send_write(AddrDispData, table_mem[refresh_slot * 512 + int'(refresh_entry)] & 32'h0fff_ffff, tag);
      refresh_last_tag = tag;
      refresh_entry = refresh_entry + 9'd1;
      refresh_writes++;
    end
  end

  task automatic start_refresh(input int slot);
    write_register(AddrDispAddr, 32'd0);
    refresh_slot = slot;
    refresh_entry = '0;
    refresh_writes = 0;
    refresh_on = 1'b1;
    note($sformatf("rewriting table %0d in the background", slot));
  endtask

  task automatic stop_refresh();
    refresh_on = 1'b0;
    if (refresh_last_tag >= 0) wait_response(refresh_last_tag);
    ring_wait(settle_cycles);
    expected_value[AddrDispAddr] = 32'(refresh_entry);
    expect_register(AddrDispAddr, expected_value[AddrDispAddr]);
    note($sformatf("table %0d refreshed with %0d writes, DISP_ADDR %h", refresh_slot, refresh_writes, refresh_entry));
  endtask

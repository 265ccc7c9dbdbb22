// FROCT top-level testbench

`timescale 1ns/1ps

module froct_tb;

  // Frame schedule
  localparam longint FrameCycles = 32768;
  localparam longint SweepCycles = 256;
  localparam longint Latency = 53248;
  localparam longint WindowCycles = 8192;
  localparam longint LineCycles = 64;

  // CARRIER and FRAME_COUNT are read this long after a frame mark, once its window has ended
  localparam longint MergeCheck = Latency + WindowCycles + 200;

  // Ring figures
  localparam longint RingLatency = 4;
  localparam longint ReadyCycles = 40;
  localparam logic [5:0] Station = 6'h2d;
  localparam longint Never = 64'h3fff_ffff_ffff_ffff;

  // core_ready returns within ready_cycles, and a write is applied and mirrored within settle_cycles
  // ring cycles. fifo_full widens both, because its core clock is 45 times slower.
  longint ready_cycles = ReadyCycles;
  int settle_cycles = 24;

  // Register map
  localparam logic [7:0] AddrCtrl = 8'h00;
  localparam logic [7:0] AddrCarrierInit = 8'h01;
  localparam logic [7:0] AddrCarrier = 8'h02;
  localparam logic [7:0] AddrErrors = 8'h03;
  localparam logic [7:0] AddrFrameCount = 8'h04;
  localparam logic [7:0] AddrDispAddr = 8'h05;
  localparam logic [7:0] AddrDispData = 8'h06;
  localparam logic [7:0] AddrStatus = 8'h07;

  // ERRORS bits
  localparam logic [31:0] FrameEarly = 32'h1;
  localparam logic [31:0] SweepMark = 32'h2;
  localparam logic [31:0] SweepIdle = 32'h4;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [71:0] scan_in = '0;
  wire [71:0] scan_out;
  logic [31:0] smp_data = '0;
  logic smp_sweep = 1'b0;
  logic smp_frame = 1'b0;
  wire [255:0] vol_data;
  wire vol_valid;
  wire vol_frame;
  wire vol_line;
  logic ring_in_valid = 1'b0;
  logic ring_in_first = 1'b0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire ring_out_first;
  wire [31:0] ring_out_data;
  logic [5:0] ring_id = Station;

  froct dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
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
    .ring_id(ring_id)
  );

  // Run state
  string run_name = "workload";
  string case_root = "tests/cases";
  int error_count = 0;
  int max_errors = 10;
  string first_error = "";
  bit finished = 1'b0;
  longint core_cycle = 0;
  longint ring_cycle = 0;
  longint watchdog_cycles = 0;

  // Core clock, edges placed from the accumulated time so that the mean period is exact.
  // core_period_ns overrides period_ns, which the sign-off appends to every run. A period queued
  // in period_edges and period_values takes over after that rising edge.
  real period_ns = 0.8888;
  longint rising_edges = 0;
  longint period_edges[$];
  real period_values[$];
  initial begin
    real edge_ns;
    if (!$value$plusargs("core_period_ns=%f", period_ns)) void'($value$plusargs("period_ns=%f", period_ns));
    edge_ns = 0.0;
    forever begin
      edge_ns = edge_ns + period_ns / 2.0;
      #(edge_ns - $realtime);
      clk = ~clk;
      if (clk) begin
        rising_edges++;
        if (period_edges.size() != 0 && period_edges[0] == rising_edges) begin
          period_ns = period_values.pop_front();
          void'(period_edges.pop_front());
        end
      end
    end
  end

  // Assert both resets as events before the first edge, so that the synchronizers assert at once
  // from any start state
  initial begin
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  // Ring clock, asynchronous to clk
  localparam real RingFirstRiseNs = 8.3;
  localparam real RingPeriodNs = 10.0;
  initial begin
    #(RingFirstRiseNs - RingPeriodNs / 2.0);
    forever #(RingPeriodNs / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Report and verdict
  function automatic void note(input string message);
    if (!finished) $display("[%s] cycle %0d: %s", run_name, core_cycle, message);
  endfunction

  function automatic void finish_run(input string reason);
    if (finished) return;
    print_figures();
    if (reason != "") begin
      $display("BENCH FAIL %s", reason);
    end else if (error_count != 0) begin
      $display("BENCH FAIL %0d errors, first at %s", error_count, first_error);
    end else begin
      $display("BENCH PASS");
    end
    finished = 1'b1;
    $finish;
  endfunction

  function automatic void report_error(input string message);
    string line;
    if (finished) return;
    line = $sformatf("core cycle %0d, ring cycle %0d: %s", core_cycle, ring_cycle, message);
    if (error_count == 0) first_error = line;
    error_count++;
    $display("ERROR [%s] %s", run_name, line);
    if (error_count >= max_errors) finish_run("");
  endfunction

  `include "froct_tb_west.svh"
  `include "froct_tb_ring.svh"
  `include "froct_tb_runs.svh"
  `include "froct_tb_carrier.svh"

  // Watchdog
  always @(negedge clk) begin
    if (watchdog_cycles != 0 && core_cycle >= watchdog_cycles) begin
      finish_run($sformatf("watchdog: run %s still going at core cycle %0d", run_name, core_cycle));
    end
  end

  // Simulation time limit, which a long run may raise
  realtime time_limit = 5ms;
  initial begin
    while ($realtime < time_limit) #(time_limit - $realtime);
    finish_run("watchdog: simulation time limit");
  end

  // Select the run
  initial begin
    void'($value$plusargs("test=%s", run_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("max_errors=%d", max_errors));
    #0;
    $display("[%s] core clock period %0.4f ns, ring clock period 10 ns", run_name, period_ns);
    case (run_name)
      "workload": run_workload();
      "gaps": run_gaps();
      "marks": run_marks();
      "regs": run_regs();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "table_update": run_table_update();
      "test_mode": run_test_mode();
      "fifo_full": run_fifo_full();
      "carrier_point": run_carrier_point();
      default: finish_run($sformatf("unknown run %s", run_name));
    endcase
    end_checks();
    finish_run("");
  end

endmodule

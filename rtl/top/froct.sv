// Rakvere-FROCT engine

module froct
  import froct_reg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out,
  input  logic [31:0]  smp_data,
  input  logic         smp_sweep,
  input  logic         smp_frame,
  output logic [255:0] vol_data,
  output logic         vol_valid,
  output logic         vol_frame,
  output logic         vol_line,
  input  logic         ring_in_valid,
  input  logic         ring_in_first,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_first,
  output logic [31:0]  ring_out_data,
  input  logic [5:0]   ring_id
);

  logic             core_rst_n;
  logic             east_rst_n;
  logic             ring_station_rst_n;
  logic             core_rst_ring_n;
  logic [7:0][31:0] part_in_data;
  logic [7:0]       part_in_frame;
  logic [7:0]       part_rst_n;
  logic [7:0]       part_ctl_valid;
  logic [7:0][9:0]  part_ctl_addr;
  logic [7:0][31:0] part_ctl_data;
  logic [7:0][31:0] part_dep_data;
  logic [7:0]       part_dep_valid;
  logic [7:0]       part_dep_est;
  logic             frame_accept;
  logic             frame_end;
  logic             frame_early;
  logic             sweep_mark_error;
  logic             sweep_idle;
  logic [7:0][31:0] est_data;
  logic [7:0]       est_valid;
  logic [7:0][31:0] combine_data;
  logic             combine_valid;
  logic [6:0]       carrier;
  logic             carrier_write_request;
  logic             carrier_write_grant;
  logic             track;
  logic [6:0]       carrier_init;
  logic             push;
  posted_write_t    push_word;
  logic             fifo_full;
  logic             fifo_hold;
  logic             write_valid;
  posted_write_t    write_word;
  logic             write_ready;
  logic             mirror_request;
  logic             mirror_acknowledge;
  mirror_t          mirror_data;

  // Synchronise the resets
  reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(core_rst_n)
  );

  // Give the east output registers a synchroniser of their own, next to
  // them, because the core reset crosses the whole spine. Both release at the
  // same edge.
  reset_sync u_east_reset_sync (
    .clk(clk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(east_rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .reset_in_n(ring_rst_n),
    .test_mode(test_mode),
    .reset_out_n(ring_station_rst_n)
  );

  reset_sync u_core_reset_ring_sync (
    .clk(ring_clk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(core_rst_ring_n)
  );

  // West input and broadcast
  smp_in u_smp_in (
    .clk(clk),
    .rst_n(core_rst_n),
    .smp_data(smp_data),
    .smp_sweep(smp_sweep),
    .smp_frame(smp_frame),
    .part_data(part_in_data),
    .part_frame(part_in_frame),
    .part_rst_n(part_rst_n),
    .frame_accept(frame_accept),
    .frame_end(frame_end),
    .frame_early(frame_early),
    .sweep_mark_error(sweep_mark_error),
    .sweep_idle(sweep_idle)
  );

  froct_part u_part0 (
    .clk(clk),
    .rst_n(part_rst_n[0]),
    .part_id(3'd0),
    .in_data(part_in_data[0]),
    .in_frame(part_in_frame[0]),
    .ctl_valid(part_ctl_valid[0]),
    .ctl_addr(part_ctl_addr[0]),
    .ctl_data(part_ctl_data[0]),
    .dep_data(part_dep_data[0]),
    .dep_valid(part_dep_valid[0]),
    .dep_est(part_dep_est[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0])
  );

  froct_part u_part1 (
    .clk(clk),
    .rst_n(part_rst_n[1]),
    .part_id(3'd1),
    .in_data(part_in_data[1]),
    .in_frame(part_in_frame[1]),
    .ctl_valid(part_ctl_valid[1]),
    .ctl_addr(part_ctl_addr[1]),
    .ctl_data(part_ctl_data[1]),
    .dep_data(part_dep_data[1]),
    .dep_valid(part_dep_valid[1]),
    .dep_est(part_dep_est[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8])
  );

  froct_part u_part2 (
    .clk(clk),
    .rst_n(part_rst_n[2]),
    .part_id(3'd2),
    .in_data(part_in_data[2]),
    .in_frame(part_in_frame[2]),
    .ctl_valid(part_ctl_valid[2]),
    .ctl_addr(part_ctl_addr[2]),
    .ctl_data(part_ctl_data[2]),
    .dep_data(part_dep_data[2]),
    .dep_valid(part_dep_valid[2]),
    .dep_est(part_dep_est[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16])
  );

  froct_part u_part3 (
    .clk(clk),
    .rst_n(part_rst_n[3]),
    .part_id(3'd3),
    .in_data(part_in_data[3]),
    .in_frame(part_in_frame[3]),
    .ctl_valid(part_ctl_valid[3]),
    .ctl_addr(part_ctl_addr[3]),
    .ctl_data(part_ctl_data[3]),
    .dep_data(part_dep_data[3]),
    .dep_valid(part_dep_valid[3]),
    .dep_est(part_dep_est[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24])
  );

  froct_part u_part4 (
    .clk(clk),
    .rst_n(part_rst_n[4]),
    .part_id(3'd4),
    .in_data(part_in_data[4]),
    .in_frame(part_in_frame[4]),
    .ctl_valid(part_ctl_valid[4]),
    .ctl_addr(part_ctl_addr[4]),
    .ctl_data(part_ctl_data[4]),
    .dep_data(part_dep_data[4]),
    .dep_valid(part_dep_valid[4]),
    .dep_est(part_dep_est[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[39:32]),
    .scan_out(scan_out[39:32])
  );

  froct_part u_part5 (
    .clk(clk),
    .rst_n(part_rst_n[5]),
    .part_id(3'd5),
    .in_data(part_in_data[5]),
    .in_frame(part_in_frame[5]),
    .ctl_valid(part_ctl_valid[5]),
    .ctl_addr(part_ctl_addr[5]),
    .ctl_data(part_ctl_data[5]),
    .dep_data(part_dep_data[5]),
    .dep_valid(part_dep_valid[5]),
    .dep_est(part_dep_est[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[47:40]),
    .scan_out(scan_out[47:40])
  );

  froct_part u_part6 (
    .clk(clk),
    .rst_n(part_rst_n[6]),
    .part_id(3'd6),
    .in_data(part_in_data[6]),
    .in_frame(part_in_frame[6]),
    .ctl_valid(part_ctl_valid[6]),
    .ctl_addr(part_ctl_addr[6]),
    .ctl_data(part_ctl_data[6]),
    .dep_data(part_dep_data[6]),
    .dep_valid(part_dep_valid[6]),
    .dep_est(part_dep_est[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[55:48]),
    .scan_out(scan_out[55:48])
  );

  froct_part u_part7 (
    .clk(clk),
    .rst_n(part_rst_n[7]),
    .part_id(3'd7),
    .in_data(part_in_data[7]),
    .in_frame(part_in_frame[7]),
    .ctl_valid(part_ctl_valid[7]),
    .ctl_addr(part_ctl_addr[7]),
    .ctl_data(part_ctl_data[7]),
    .dep_data(part_dep_data[7]),
    .dep_valid(part_dep_valid[7]),
    .dep_est(part_dep_est[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[63:56]),
    .scan_out(scan_out[63:56])
  );

  // Top chains are stitched after placement
  assign scan_out[71:64] = 8'd0;

  // Depth combine and east output
  depth_combine u_depth_combine (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .dep_data(part_dep_data),
    .dep_valid(part_dep_valid),
    .dep_est(part_dep_est),
    .est_data(est_data),
    .est_valid(est_valid),
    .combine_data(combine_data),
    .combine_valid(combine_valid)
  );

  vol_out u_vol_out (
    .clk(clk),
    .rst_n(east_rst_n),
    .combine_data(combine_data),
    .combine_valid(combine_valid),
    .vol_data(vol_data),
    .vol_valid(vol_valid),
    .vol_frame(vol_frame),
    .vol_line(vol_line)
  );

  // Carrier for the next frame
  carrier_merge u_carrier_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .est_data(est_data),
    .est_valid(est_valid),
    .frame_end(frame_end),
    .track(track),
    .carrier_init(carrier_init),
    .carrier(carrier),
    .carrier_write_request(carrier_write_request),
    .carrier_write_grant(carrier_write_grant)
  );

  // Registers and the ring
  regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .write_valid(write_valid),
    .write_word(write_word),
    .write_ready(write_ready),
    .frame_accept(frame_accept),
    .frame_early(frame_early),
    .sweep_mark_error(sweep_mark_error),
    .sweep_idle(sweep_idle),
    .carrier(carrier),
    .carrier_write_request(carrier_write_request),
    .carrier_write_grant(carrier_write_grant),
    .track(track),
    .carrier_init(carrier_init),
    .mirror_request(mirror_request),
    .mirror_acknowledge(mirror_acknowledge),
    .mirror_data(mirror_data),
    .part_ctl_valid(part_ctl_valid),
    .part_ctl_addr(part_ctl_addr),
    .part_ctl_data(part_ctl_data)
  );

  write_fifo #(
    .WIDTH($bits(posted_write_t))
  ) u_write_fifo (
    .write_clk(ring_clk),
    .write_rst_n(ring_station_rst_n),
    .push(push),
    .push_word(push_word),
    .write_hold(fifo_hold),
    .full(fifo_full),
    .read_clk(clk),
    .read_rst_n(core_rst_n),
    .read_ready(write_ready),
    .read_valid(write_valid),
    .read_word(write_word)
  );

  ring_station u_ring_station (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_station_rst_n),
    .core_rst_ring_n(core_rst_ring_n),
    .ring_id(ring_id),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data),
    .push(push),
    .push_word(push_word),
    .fifo_full(fifo_full),
    .fifo_hold(fifo_hold),
    .mirror_request(mirror_request),
    .mirror_acknowledge(mirror_acknowledge),
    .mirror_data(mirror_data)
  );

endmodule

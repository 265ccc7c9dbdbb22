// Register ring station

module ring_station
  import froct_reg_pkg::*;
(
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          core_rst_ring_n,
  input  logic [5:0]    ring_id,
  input  logic          ring_in_valid,
  input  logic          ring_in_first,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic          ring_out_first,
  output logic [31:0]   ring_out_data,
  output logic          push,
  output posted_write_t push_word,
  input  logic          fifo_full,
  input  logic          fifo_hold,
  output logic          mirror_request,
  input  logic          mirror_acknowledge,
  input  mirror_t       mirror_data
);

  logic          input_valid;
  logic          input_first;
  logic [31:0]   input_data;
  logic          decide_valid;
  logic          decide_first;
  logic [31:0]   decide_data;
  logic          header_beat;
  logic          data_follows;
  logic          header_kept;
  logic          data_kept;
  logic          pair_open;
  logic          station_match;
  logic [7:0]    address;
  logic          is_write;
  logic          is_core;
  logic          is_status;
  logic          core_accept;
  logic          refuse;
  logic [31:0]   header_out;
  logic [31:0]   read_value;
  logic          replace_data;
  logic [31:0]   reply_data;
  logic          push_pending;
  logic [2:0]    push_address;
  logic          forward_valid;
  logic          forward_first;
  logic [31:0]   forward_data;
  logic          core_ready;
  logic          clean;
  logic          refresh_clean;
  logic          mirror_acknowledge_sync;
  mirror_t       mirror;

  // Register the ring input, then hold one more stage for the decision
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
      input_data <= 32'd0;
      decide_valid <= 1'b0;
      decide_first <= 1'b0;
      decide_data <= 32'd0;
    end else begin
      input_valid <= ring_in_valid;
      input_first <= ring_in_first;
      input_data <= ring_in_data;
      decide_valid <= input_valid;
      decide_first <= input_first;
      decide_data <= input_data;
    end
  end

  // Keep a header only with its data beat right behind it
  assign header_beat = decide_valid && decide_first;
  assign data_follows = input_valid && !input_first;
  assign header_kept = header_beat && data_follows;
  assign data_kept = decide_valid && !decide_first && pair_open;

  // Decode a header addressed to this station
  assign address = decide_data[7:0];
  assign is_write = decide_data[31];
  assign station_match = header_kept && (decide_data[21:16] == ring_id) && !decide_data[30];
  assign is_core = (address < ADDR_STATUS);
  assign is_status = (address == ADDR_STATUS);
  assign core_accept = station_match && is_core && core_ready && !(is_write && fifo_full);
  assign refuse = station_match && !is_status && !core_accept;

  always_comb begin
    header_out = decide_data;
    if (station_match) begin
      header_out[30] = 1'b1;
    end
    if (refuse) begin
      header_out[29] = 1'b1;
    end
  end

  // Select the read value from the mirror
  always_comb begin
    read_value = 32'd0;
    case (address)
      ADDR_CTRL: read_value[0] = mirror.track;
      ADDR_CARRIER_INIT: read_value[6:0] = mirror.carrier_init;
      ADDR_CARRIER: read_value[6:0] = mirror.carrier;
      ADDR_ERRORS: read_value[2:0] = mirror.errors;
      ADDR_FRAME_COUNT: read_value = mirror.frame_count;
      ADDR_DISP_ADDR: read_value[8:0] = mirror.disp_address;
      ADDR_STATUS: read_value[0] = core_ready;
      default: read_value = 32'd0;
    endcase
  end

  // Settle the packet when its header passes
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pair_open <= 1'b0;
      replace_data <= 1'b0;
      push_pending <= 1'b0;
      push_address <= 3'd0;
      reply_data <= 32'd0;
    end else begin
      pair_open <= header_kept;
      replace_data <= station_match && !is_write && (core_accept || is_status);
      push_pending <= core_accept && is_write;
      push_address <= address[2:0];
      reply_data <= read_value;
    end
  end

  // Post the write with its data beat
  assign push = push_pending && data_kept;
  assign push_word.address = push_address;
  assign push_word.data = decide_data;

  // Forward the kept beats
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      forward_valid <= 1'b0;
      forward_first <= 1'b0;
      forward_data <= 32'd0;
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
      ring_out_data <= 32'd0;
    end else begin
      forward_valid <= header_kept || data_kept;
      forward_first <= header_kept;
      if (header_kept) begin
        forward_data <= header_out;
      end else if (data_kept) begin
        forward_data <= replace_data ? reply_data : decide_data;
      end else begin
        forward_data <= 32'd0;
      end
      ring_out_valid <= forward_valid;
      ring_out_first <= forward_first;
      ring_out_data <= forward_data;
    end
  end

  // Refresh the mirror by a four-phase handshake
  sync_2ff u_mirror_acknowledge_sync (
    .clk(ring_clk),
    .async_in(mirror_acknowledge),
    .sync_out(mirror_acknowledge_sync)
  );

  assign clean = core_rst_ring_n && !fifo_hold;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      mirror_request <= 1'b0;
      refresh_clean <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      if (!mirror_request && !mirror_acknowledge_sync) begin
        mirror_request <= 1'b1;
        refresh_clean <= clean;
      end else if (mirror_request && mirror_acknowledge_sync) begin
        mirror_request <= 1'b0;
        core_ready <= refresh_clean && clean;
      end
      if (!clean) begin
        refresh_clean <= 1'b0;
        core_ready <= 1'b0;
      end
    end
  end

  // Load the held snapshot once its acknowledge has crossed
  always_ff @(posedge ring_clk) begin
    if (mirror_request && mirror_acknowledge_sync) begin
      mirror <= mirror_data;
    end
  end

endmodule

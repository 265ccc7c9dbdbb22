// Core-domain registers

module regs
  import froct_reg_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write_valid,
  input  posted_write_t    write_word,
  output logic             write_ready,
  input  logic             frame_accept,
  input  logic             frame_early,
  input  logic             sweep_mark_error,
  input  logic             sweep_idle,
  input  logic [6:0]       carrier,
  input  logic             carrier_write_request,
  output logic             carrier_write_grant,
  output logic             track,
  output logic [6:0]       carrier_init,
  input  logic             mirror_request,
  output logic             mirror_acknowledge,
  output mirror_t          mirror_data,
  output logic [7:0]       part_ctl_valid,
  output logic [7:0][9:0]  part_ctl_addr,
  output logic [7:0][31:0] part_ctl_data
);

  // Cycles between two table or carrier writes, minus one
  localparam logic [3:0] CTL_GAP = 4'd15;

  logic [2:0]  errors;
  logic [31:0] frame_count;
  logic [8:0]  disp_address;
  logic        write_ctrl;
  logic        write_carrier_init;
  logic        write_errors;
  logic        write_disp_address;
  logic        write_disp_data;
  logic [3:0]  ctl_wait;
  logic        ctl_valid;
  logic [9:0]  ctl_addr;
  logic [31:0] ctl_data;
  logic        mirror_request_sync;
  mirror_t     mirror_live;

  // Decode the posted write
  assign write_ctrl = write_valid && (write_word.address == ADDR_CTRL[2:0]);
  assign write_carrier_init = write_valid && (write_word.address == ADDR_CARRIER_INIT[2:0]);
  assign write_errors = write_valid && (write_word.address == ADDR_ERRORS[2:0]);
  assign write_disp_address = write_valid && (write_word.address == ADDR_DISP_ADDR[2:0]);
  assign write_disp_data = write_valid && (write_word.address == ADDR_DISP_DATA[2:0]);

  // Take a word only when a table write could leave at once
  assign write_ready = (ctl_wait == 4'd0) && !carrier_write_request && !write_valid;
  assign carrier_write_grant = (ctl_wait == 4'd0) && carrier_write_request && !write_valid;

  // Hold the control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track <= 1'b1;
      carrier_init <= CARRIER_RESET;
      disp_address <= 9'd0;
    end else begin
      if (write_ctrl) begin
        track <= write_word.data[0];
      end
      if (write_carrier_init) begin
        carrier_init <= write_word.data[6:0];
      end
      if (write_disp_address) begin
        disp_address <= write_word.data[8:0];
      end else if (write_disp_data) begin
        disp_address <= disp_address + 9'd1;
      end
    end
  end

  // Keep errors until ones are written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= 3'd0;
    end else begin
      errors <= (errors & ~(write_errors ? write_word.data[2:0] : 3'd0)) | {sweep_idle, sweep_mark_error, frame_early};
    end
  end

  // Count accepted frames
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= 32'd0;
    end else if (frame_accept) begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // Issue table and carrier writes at least 16 cycles apart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_valid <= 1'b0;
      ctl_wait <= CTL_GAP;
    end else begin
      ctl_valid <= carrier_write_grant || write_disp_data;
      if (carrier_write_grant || write_disp_data) begin
        ctl_wait <= CTL_GAP;
      end else if (ctl_wait != 4'd0) begin
        ctl_wait <= ctl_wait - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (carrier_write_grant) begin
      ctl_addr <= 10'h200;
      ctl_data <= {25'd0, carrier};
    end else if (write_disp_data) begin
      ctl_addr <= {1'b0, disp_address};
      ctl_data <= {4'd0, write_word.data[27:0]};
    end
  end

  // Copy the write to every partition
  for (genvar part = 0; part < 8; part++) begin : g_part
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        part_ctl_valid[part] <= 1'b0;
      end else begin
        part_ctl_valid[part] <= ctl_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (ctl_valid) begin
        part_ctl_addr[part] <= ctl_addr;
        part_ctl_data[part] <= ctl_data;
      end
    end
  end

  // Answer a mirror request with a snapshot
  sync_2ff u_mirror_request_sync (
    .clk(clk),
    .async_in(mirror_request),
    .sync_out(mirror_request_sync)
  );

  assign mirror_live.disp_address = disp_address;
  assign mirror_live.frame_count = frame_count;
  assign mirror_live.errors = errors;
  assign mirror_live.carrier = carrier;
  assign mirror_live.carrier_init = carrier_init;
  assign mirror_live.track = track;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mirror_acknowledge <= 1'b0;
    end else begin
      mirror_acknowledge <= mirror_request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (mirror_request_sync && !mirror_acknowledge) begin
      mirror_data <= mirror_live;
    end
  end

endmodule

// Dispersion phasor multiply

module disp_mul #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [2:0]             part,

  // Table writes
  input  logic                   table_write,
  input  logic [8:0]             table_entry,
  input  logic [27:0]            table_data,

  input  logic                   lateral_start,

  // Inverse transform results
  input  logic                   inverse_take,
  input  logic                   inverse_first,
  input  logic [1:0]             inverse_tag,
  input  logic [LANES*32-1:0]    inverse_data,

  // Dispersed row values
  output logic                   row_valid,
  output logic [6:0]             row_beat,
  output logic [LANES-1:0][31:0] row_value
);

  localparam int BEATS = 128 / LANES;

  logic                          table_hit;
  logic                          phasor_read;
  logic [5:0]                    phasor_row;
  logic                          held_valid;
  logic [5:0]                    held_row;
  logic [27:0]                   held_data;
  logic                          ram_enable;
  logic                          ram_write;
  logic [5:0]                    ram_address;
  logic [27:0]                   ram_write_data;
  logic [27:0]                   ram_read_data;
  logic [1:0]                    read_pipe;
  logic [27:0]                   phasor_next;
  logic signed [13:0]            phasor_cos;
  logic signed [14:0]            phasor_sum;
  logic signed [14:0]            phasor_difference;

  logic [6:0]                    beat_count;
  logic [6:0]                    beat;
  logic [5:0]                    row;
  logic                          value_valid;
  logic [6:0]                    value_beat;
  logic [LANES-1:0][31:0]        value;
  logic [LANES-1:0][16:0]        value_sum;
  logic                          product_valid;
  logic [6:0]                    product_beat;
  logic [LANES-1:0][25:0]        common_low;
  logic [LANES-1:0][22:0]        common_high;
  logic [LANES-1:0][24:0]        real_low;
  logic [LANES-1:0][22:0]        real_high;
  logic [LANES-1:0][24:0]        imag_low;
  logic [LANES-1:0][22:0]        imag_high;
  logic                          sum_valid;
  logic [6:0]                    sum_beat;
  logic [LANES-1:0][33:0]        real_sum;
  logic [LANES-1:0][33:0]        imag_sum;

  function automatic logic [15:0] saturate(input logic signed [33:0] sum);
    logic signed [33:0] scaled;
    scaled = sum >>> 13;
    if (scaled > 34'sd32767) begin
      return 16'h7fff;
    end else if (scaled < -34'sd32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  // Take this partition's table entries
  assign table_hit = table_write && (table_entry[2:0] == part);

  // Fetch row 0's phasor at the start, and each next row's with a row's first result
  assign phasor_read = lateral_start || (inverse_take && inverse_first && (row != 6'd63));
  assign phasor_row = lateral_start ? 6'd0 : row + 6'd1;

  // Read the row's phasor first, and hold a write that meets the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      held_valid <= 1'b0;
    end else if (phasor_read) begin
      ram_enable <= 1'b1;
      ram_write <= 1'b0;
      if (table_hit) begin
        held_valid <= 1'b1;
      end
    end else if (held_valid) begin
      ram_enable <= 1'b1;
      ram_write <= 1'b1;
      held_valid <= table_hit;
    end else begin
      ram_enable <= table_hit;
      ram_write <= table_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (phasor_read) begin
      ram_address <= phasor_row;
    end else if (held_valid) begin
      ram_address <= held_row;
      ram_write_data <= held_data;
    end else begin
      ram_address <= table_entry[8:3];
      ram_write_data <= table_data;
    end
    if (table_hit) begin
      held_row <= table_entry[8:3];
      held_data <= table_data;
    end
  end

  sram_64x28 u_disp_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pipe <= 2'b00;
    end else begin
      read_pipe <= {read_pipe[0], phasor_read};
    end
  end

  always_ff @(posedge clk) begin
    if (read_pipe[1]) begin
      phasor_next <= ram_read_data;
    end
  end

  // Number the beats and rows of the inverse results
  assign beat = inverse_first ? 7'd0 : beat_count;

  always_ff @(posedge clk) begin
    if (!rst_n || lateral_start) begin
      beat_count <= 7'd0;
      row <= 6'd0;
    end else if (inverse_take) begin
      beat_count <= beat + 7'd1;
      if (beat == 7'(BEATS - 1)) begin
        row <= row + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      value_valid <= inverse_take;
      product_valid <= value_valid;
      sum_valid <= product_valid;
      row_valid <= sum_valid;
    end
  end

  // Switch to the row's phasor with its first beat
  always_ff @(posedge clk) begin
    if (inverse_take && inverse_first) begin
      phasor_cos <= $signed(phasor_next[27:14]);
      phasor_sum <= 15'($signed(phasor_next[27:14])) + 15'($signed(phasor_next[13:0]));
      phasor_difference <= 15'($signed(phasor_next[13:0])) - 15'($signed(phasor_next[27:14]));
    end
    value <= inverse_data;
    value_beat <= beat;
    for (int lane = 0; lane < LANES; lane++) begin
      value_sum[lane] <= 17'($signed(inverse_data[32*lane +: 16])) + 17'($signed(inverse_data[32*lane+16 +: 16]));
    end
  end

  // Multiply by the phasor with three products
  // c (x + y) - y (c + s) and c (x + y) + x (s - c) are exact rearrangements
  // of x c - y s and x s + y c. Each product is formed as two halves of the
  // phasor operand and added in the next stage, to keep a stage within the period.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      common_low[lane] <= 26'($signed(value_sum[lane]) * $signed({1'b0, phasor_cos[7:0]}));
      common_high[lane] <= 23'($signed(value_sum[lane]) * $signed(phasor_cos[13:8]));
      real_low[lane] <= 25'($signed(value[lane][31:16]) * $signed({1'b0, phasor_sum[7:0]}));
      real_high[lane] <= 23'($signed(value[lane][31:16]) * $signed(phasor_sum[14:8]));
      imag_low[lane] <= 25'($signed(value[lane][15:0]) * $signed({1'b0, phasor_difference[7:0]}));
      imag_high[lane] <= 23'($signed(value[lane][15:0]) * $signed(phasor_difference[14:8]));
    end
    product_beat <= value_beat;
  end

  // Add the halves with the rounding constant
  always_ff @(posedge clk) begin
    logic signed [33:0] common;
    for (int lane = 0; lane < LANES; lane++) begin
      common = (34'($signed(common_high[lane])) <<< 8) + 34'($signed(common_low[lane])) + 34'sd4096;
      real_sum[lane] <= common - (34'($signed(real_high[lane])) <<< 8) - 34'($signed(real_low[lane]));
      imag_sum[lane] <= common + (34'($signed(imag_high[lane])) <<< 8) + 34'($signed(imag_low[lane]));
    end
    sum_beat <= product_beat;
  end

  // Scale and saturate
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      row_value[lane][15:0] <= saturate(real_sum[lane]);
      row_value[lane][31:16] <= saturate(imag_sum[lane]);
    end
    row_beat <= sum_beat;
  end

  // Checks hold from the first clock edge that sees the reset: before it the
  // registers keep their power-up values (a gate-level run starts them at random).
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  // Check the row order against the engine's tag
  row_tag: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(inverse_take && inverse_first) || (inverse_tag == row[1:0]));

endmodule

// Sideband mask and carrier moments

module sideband #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Carrier
  input  logic                   carrier_write,
  input  logic [6:0]             carrier_value,
  input  logic                   lateral_start,
  output logic [6:0]             carrier,

  // Forward transform results
  input  logic                   forward_take,
  input  logic                   forward_first,
  input  logic [1:0]             forward_tag,
  input  logic [LANES*32-1:0]    forward_data,

  // Masked spectrum
  output logic                   spectrum_valid,
  output logic [6:0]             spectrum_beat,
  output logic [LANES-1:0][31:0] spectrum_value,
  output logic [LANES-1:0]       spectrum_window,
  output logic [LANES-1:0]       spectrum_slot,

  // Moments
  output logic [27:0]            moment0,
  output logic [33:0]            moment1
);

  localparam int BEATS = 128 / LANES;
  localparam int MOMENT_LANES = (LANES == 4) ? 2 : 1;

  logic [6:0]                    pending_carrier;
  logic [6:0]                    beat_count;
  logic [6:0]                    beat;
  logic [5:0]                    row;

  logic                          result_valid;
  logic [6:0]                    result_beat;
  logic [LANES-1:0][31:0]        result_value;
  logic [LANES-1:0][6:0]         result_bin;

  logic                          relevant_beat;
  logic                          spare_valid;
  logic [31:0]                   spare_value;
  logic [6:0]                    spare_bin;
  logic [MOMENT_LANES-1:0]       source_use;
  logic [MOMENT_LANES-1:0][31:0] source_value;
  logic [MOMENT_LANES-1:0][6:0]  source_bin;
  logic [MOMENT_LANES-1:0]       picked_use;
  logic [MOMENT_LANES-1:0][31:0] picked_value;
  logic [MOMENT_LANES-1:0][5:0]  picked_bin;
  logic [MOMENT_LANES-1:0]       square_use;
  logic [MOMENT_LANES-1:0][5:0]  square_bin;
  logic [MOMENT_LANES-1:0][24:0] real_low;
  logic [MOMENT_LANES-1:0][23:0] real_high;
  logic [MOMENT_LANES-1:0][24:0] imag_low;
  logic [MOMENT_LANES-1:0][23:0] imag_high;
  logic [MOMENT_LANES-1:0]       energy_use;
  logic [MOMENT_LANES-1:0][5:0]  energy_bin;
  logic [MOMENT_LANES-1:0][15:0] energy;
  logic [MOMENT_LANES-1:0][15:0] weight_energy;
  logic [MOMENT_LANES-1:0][21:0] weighted;
  logic                          weighted_valid;
  logic [16:0]                   energy_sum;
  logic [22:0]                   weighted_sum;

  // Hold the carrier for the coming lateral phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_carrier <= 7'd32;
      carrier <= 7'd32;
    end else begin
      if (carrier_write) begin
        pending_carrier <= carrier_value;
      end
      if (lateral_start) begin
        carrier <= pending_carrier;
      end
    end
  end

  // Number the beats and rows of the forward results
  assign beat = forward_first ? 7'd0 : beat_count;

  always_ff @(posedge clk) begin
    if (!rst_n || lateral_start) begin
      beat_count <= 7'd0;
      row <= 6'd0;
    end else if (forward_take) begin
      beat_count <= beat + 7'd1;
      if (beat == 7'(BEATS - 1)) begin
        row <= row + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= forward_take;
    end
  end

  // Find the bin of every output position
  always_ff @(posedge clk) begin
    logic [6:0] position;
    result_beat <= beat;
    result_value <= forward_data;
    for (int lane = 0; lane < LANES; lane++) begin
      position = 7'(beat * LANES + lane);
      result_bin[lane] <= {position[1:0], position[3:2], position[5:4], position[6]};
    end
  end

  // Mask the bins outside the window and outside 1 to 63
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spectrum_valid <= 1'b0;
    end else begin
      spectrum_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [6:0] offset;
    logic       keep;
    spectrum_beat <= result_beat;
    for (int lane = 0; lane < LANES; lane++) begin
      offset = result_bin[lane] - carrier + 7'd32;
      keep = !offset[6] && (result_bin[lane] != 7'd0) && !result_bin[lane][6];
      spectrum_window[lane] <= !offset[6];
      spectrum_slot[lane] <= offset[5];
      spectrum_value[lane] <= keep ? result_value[lane] : 32'd0;
    end
  end

  // Pick the values of bins 1 to 63
  // At two lanes only every other beat holds such bins, so its second value
  // waits one cycle and a single squarer pair keeps up.
  assign relevant_beat = result_valid && !result_bin[0][6];

  always_comb begin
    for (int lane = 0; lane < MOMENT_LANES; lane++) begin
      source_value[lane] = result_value[lane];
      source_bin[lane] = result_bin[lane];
      source_use[lane] = result_valid && (result_bin[lane] != 7'd0) && !result_bin[lane][6];
    end
    if ((LANES == 2) && !relevant_beat) begin
      source_value[0] = spare_value;
      source_bin[0] = spare_bin;
      source_use[0] = spare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= (LANES == 2) && relevant_beat;
    end
  end

  always_ff @(posedge clk) begin
    spare_value <= result_value[LANES - 1];
    spare_bin <= result_bin[LANES - 1];
  end

  // Square, each square as two halves of one operand
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_use <= '0;
      square_use <= '0;
      energy_use <= '0;
      weighted_valid <= 1'b0;
    end else begin
      picked_use <= source_use;
      square_use <= picked_use;
      energy_use <= square_use;
      weighted_valid <= |energy_use;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < MOMENT_LANES; lane++) begin
      picked_value[lane] <= source_value[lane];
      picked_bin[lane] <= source_bin[lane][5:0];
      square_bin[lane] <= picked_bin[lane];
      real_low[lane] <= 25'($signed(picked_value[lane][15:0]) * $signed({1'b0, picked_value[lane][7:0]}));
      real_high[lane] <= 24'($signed(picked_value[lane][15:0]) * $signed(picked_value[lane][15:8]));
      imag_low[lane] <= 25'($signed(picked_value[lane][31:16]) * $signed({1'b0, picked_value[lane][23:16]}));
      imag_high[lane] <= 24'($signed(picked_value[lane][31:16]) * $signed(picked_value[lane][31:24]));
      energy_bin[lane] <= square_bin[lane];
      if (square_use[lane]) begin
        energy[lane] <= 16'(((33'($signed(real_high[lane])) <<< 8) + 33'($signed(real_low[lane]))
                           + (33'($signed(imag_high[lane])) <<< 8) + 33'($signed(imag_low[lane]))) >> 16);
      end else begin
        energy[lane] <= 16'd0;
      end
      weight_energy[lane] <= energy[lane];
      weighted[lane] <= energy_bin[lane] * energy[lane];
    end
  end

  // Accumulate M0 and M1 over the lateral phase
  always_comb begin
    energy_sum = 17'd0;
    weighted_sum = 23'd0;
    for (int lane = 0; lane < MOMENT_LANES; lane++) begin
      energy_sum = energy_sum + 17'(weight_energy[lane]);
      weighted_sum = weighted_sum + 23'(weighted[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || lateral_start) begin
      moment0 <= 28'd0;
      moment1 <= 34'd0;
    end else if (weighted_valid) begin
      moment0 <= moment0 + 28'(energy_sum);
      moment1 <= moment1 + 34'(weighted_sum);
    end
  end

  // Checks hold from the first clock edge that sees the reset: before it the
  // registers keep their power-up values (a gate-level run starts them at random).
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  // Check that the held value is squared before the next beat with bins 1 to 63
  spare_free: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(spare_valid && relevant_beat));

  // Check the row order against the engine's tag
  row_tag: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(forward_take && forward_first) || (forward_tag == row[1:0]));

endmodule

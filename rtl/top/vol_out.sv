// East output registers

module vol_out (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0][31:0] combine_data,
  input  logic             combine_valid,
  output logic [255:0]     vol_data,
  output logic             vol_valid,
  output logic             vol_frame,
  output logic             vol_line
);

  logic [5:0] line_cycle;

  // Count cycles within a line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_cycle <= 6'd0;
    end else if (combine_valid) begin
      line_cycle <= line_cycle + 6'd1;
    end else begin
      line_cycle <= 6'd0;
    end
  end

  // Drive the window and force zeros outside it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vol_data <= '0;
      vol_valid <= 1'b0;
      vol_frame <= 1'b0;
      vol_line <= 1'b0;
    end else begin
      vol_data <= combine_valid ? combine_data : '0;
      vol_valid <= combine_valid;
      vol_frame <= combine_valid && !vol_valid;
      vol_line <= combine_valid && (line_cycle == 6'd0);
    end
  end

endmodule

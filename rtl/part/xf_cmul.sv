// Twiddle multiplier

module xf_cmul #(
  parameter int BASE = 64,
  parameter int EXP_BITS = 6,
  parameter bit ALTERNATE = 1'b0
) (
  input  logic                clk,
  input  logic                step,
  input  logic [31:0]         in_data,
  input  logic [EXP_BITS-1:0] in_exp,
  input  logic                in_alternate,
  input  logic [31:0]         in_alternate_data,
  output logic [31:0]         out_early,
  output logic [31:0]         out_data
);

  import xf_pkg::*;

  localparam int ENTRIES = 2 ** EXP_BITS;
  localparam int ROWS = 18;

  // Radix-4 Booth digits of a 16-bit factor, {negative, two, one} per digit
  function automatic logic [23:0] booth(input logic [15:0] value);
    logic [16:0] padded;
    logic [23:0] digits;
    padded = {value, 1'b0};
    for (int k = 0; k < 8; k++) begin
      case (padded[2*k +: 3])
        3'b001, 3'b010: digits[3*k +: 3] = 3'b001;
        3'b011:         digits[3*k +: 3] = 3'b010;
        3'b100:         digits[3*k +: 3] = 3'b110;
        3'b101, 3'b110: digits[3*k +: 3] = 3'b101;
        default:        digits[3*k +: 3] = 3'b000;
      endcase
    end
    return digits;
  endfunction

  // Digits of Wr, -Wi and Wi for W_BASE^m, in bits [72 m + 71 : 72 m]
  function automatic logic [72*ENTRIES-1:0] factor_table();
    logic [72*ENTRIES-1:0] entries;
    logic [31:0]           w;
    for (int m = 0; m < ENTRIES; m++) begin
      w = froct_cos_pkg::w512(9'((m * (512 / BASE)) % 512));
      entries[72*m +: 72] = {booth(w[31:16]), booth(16'(-w[31:16])), booth(w[15:0])};
    end
    return entries;
  endfunction

  localparam logic [72*ENTRIES-1:0] FACTORS = factor_table();

  // Rows of x times a Booth-coded factor, sign bits inverted, with the +1 of
  // each negative digit in a separate row that also takes the constant
  function automatic logic [8:0][33:0] product_rows(input logic [15:0] x, input logic [23:0] digits,
                                                    input logic [33:0] constant);
    logic [8:0][33:0] rows;
    logic [16:0]      magnitude;
    logic [16:0]      row;
    rows = '0;
    rows[8] = constant;
    for (int k = 0; k < 8; k++) begin
      magnitude = digits[3*k+1] ? {x, 1'b0} : digits[3*k] ? {x[15], x} : 17'd0;
      row = magnitude ^ {17{digits[3*k+2]}};
      row[16] = !row[16];
      rows[k] = 34'(row) << (2 * k);
      rows[8][2*k] = digits[3*k+2];
    end
    return rows;
  endfunction

  // Undo the inverted signs of two products (2^16 per row) and add half an
  // output LSB. Its bits miss those of the digit corrections, so it can share
  // their row.
  localparam logic [33:0] OFFSET = 34'd8192 - 34'd2 * 34'd65536 * 34'd21845;

  // Three-to-two reduction of eighteen rows
  function automatic logic [1:0][33:0] reduce(input logic [ROWS-1:0][33:0] rows);
    logic [11:0][33:0] level1;
    logic [7:0][33:0]  level2;
    logic [5:0][33:0]  level3;
    logic [3:0][33:0]  level4;
    logic [2:0][33:0]  level5;
    for (int g = 0; g < 6; g++) begin
      level1[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
      level1[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
    end
    for (int g = 0; g < 4; g++) begin
      level2[2*g] = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
      level2[2*g+1] = ((level1[3*g] & level1[3*g+1]) | (level1[3*g] & level1[3*g+2])
                       | (level1[3*g+1] & level1[3*g+2])) << 1;
    end
    for (int g = 0; g < 2; g++) begin
      level3[2*g] = level2[3*g] ^ level2[3*g+1] ^ level2[3*g+2];
      level3[2*g+1] = ((level2[3*g] & level2[3*g+1]) | (level2[3*g] & level2[3*g+2])
                       | (level2[3*g+1] & level2[3*g+2])) << 1;
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int g = 0; g < 2; g++) begin
      level4[2*g] = level3[3*g] ^ level3[3*g+1] ^ level3[3*g+2];
      level4[2*g+1] = ((level3[3*g] & level3[3*g+1]) | (level3[3*g] & level3[3*g+2])
                       | (level3[3*g+1] & level3[3*g+2])) << 1;
    end
    level5[0] = level4[0] ^ level4[1] ^ level4[2];
    level5[1] = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
    level5[2] = level4[3];
    return {((level5[0] & level5[1]) | (level5[0] & level5[2]) | (level5[1] & level5[2])) << 1,
            level5[0] ^ level5[1] ^ level5[2]};
  endfunction

  logic [15:0]            x_real;
  logic [15:0]            x_imag;
  logic [71:0]            digits;
  logic [ROWS-1:0][33:0]  real_rows;
  logic [ROWS-1:0][33:0]  imag_rows;
  logic [1:0][33:0]       real_pair;
  logic [1:0][33:0]       imag_pair;
  logic [33:0]            real_total;
  logic [33:0]            imag_total;

  // Take the operand and the digits of its factor
  always_ff @(posedge clk) begin
    if (step) begin
      x_real <= in_data[15:0];
      x_imag <= in_data[31:16];
      digits <= FACTORS[72*in_exp +: 72];
    end
  end

  // Reduce re = xr Wr + xi (-Wi) and im = xr Wi + xi Wr to carry-save pairs
  assign real_rows = {product_rows(x_imag, digits[47:24], OFFSET), product_rows(x_real, digits[23:0], '0)};
  assign imag_rows = {product_rows(x_imag, digits[23:0], OFFSET), product_rows(x_real, digits[71:48], '0)};

  always_ff @(posedge clk) begin
    if (step) begin
      real_pair <= reduce(real_rows);
      imag_pair <= reduce(imag_rows);
    end
  end

  // Add the pairs, drop 14 bits and saturate
  assign real_total = real_pair[0] + real_pair[1];
  assign imag_total = imag_pair[0] + imag_pair[1];
  assign out_early = {saturate(imag_total[33:14]), saturate(real_total[33:14])};

  // Or pass the alternate word that entered with the operand
  if (ALTERNATE) begin : g_alternate
    logic        pass;
    logic [31:0] pass_data;

    xf_delay #(
      .WIDTH (33),
      .DEPTH (TWIDDLE_STEPS)
    ) u_pass (
      .clk   (clk),
      .rst_n (1'b1),
      .step  (step),
      .d     ({in_alternate, in_alternate_data}),
      .q     ({pass, pass_data})
    );

    always_ff @(posedge clk) begin
      if (step) begin
        out_data <= pass ? pass_data : out_early;
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      if (step) begin
        out_data <= out_early;
      end
    end
  end

endmodule

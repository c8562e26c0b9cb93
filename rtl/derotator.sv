// Lane derotator

module derotator (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic signed [15:0]     y_i,
  input  logic signed [15:0]     y_q,
  input  mer_pkg::booth_digits_t cos_digits,
  input  mer_pkg::booth_digits_t sin_digits,
  output logic signed [18:0]     rotated_i,
  output logic signed [18:0]     rotated_q,
  output logic signed [15:0]     z_i,
  output logic signed [15:0]     z_q
);

  // Form a partial product row
  // The row holds digit * y in 17 bits with its sign bit inverted, and a
  // negative row still needs its one at the LSB from the correction word.
  // Inverting the sign bit replaces the sign extension by a constant.
  function automatic logic [16:0] booth_row (
    input logic [15:0]           y,
    input mer_pkg::booth_digit_t digit,
    input logic                  negate
  );
    logic [16:0] selected;
    logic [16:0] signed_row;

    selected   = ({17{digit.one}} & {y[15], y}) | ({17{digit.two}} & {y, 1'b0});
    signed_row = selected ^ {17{digit.negative ^ negate}};
    booth_row  = {~signed_row[16], signed_row[15:0]};
  endfunction

  // Select the rows, edge 5
  // The Q output subtracts y_i * S, so those rows take the negated digits. A
  // zero digit then gives a row of ones and a correction bit, which sum to 0.
  logic [16:0] i_cos_rows [8];
  logic [16:0] q_sin_rows [8];
  logic [16:0] q_cos_rows [8];
  logic [16:0] i_sin_rows [8];

  for (genvar k = 0; k < 8; k++) begin : g_digit
    assign i_cos_rows[k] = booth_row(y_i, cos_digits[k], 1'b0);
    assign q_sin_rows[k] = booth_row(y_q, sin_digits[k], 1'b0);
    assign q_cos_rows[k] = booth_row(y_q, cos_digits[k], 1'b0);
    assign i_sin_rows[k] = booth_row(y_i, sin_digits[k], 1'b1);
  end

  // Collect the correction bits
  logic [14:0] cos_corrections;
  logic [14:0] sin_corrections;
  logic [14:0] negated_sin_corrections;

  always_comb begin
    cos_corrections         = '0;
    sin_corrections         = '0;
    negated_sin_corrections = '0;
    for (int k = 0; k < 8; k++) begin
      cos_corrections[2 * k]         = cos_digits[k].negative;
      sin_corrections[2 * k]         = sin_digits[k].negative;
      negated_sin_corrections[2 * k] = ~sin_digits[k].negative;
    end
  end

  // Rotate and round, edge 5
  // All rows of both products and the rounding constant go into one adder
  // tree, so this stage holds a single multiplier's depth. The offset also
  // takes back the 2^16 that each inverted row sign adds at its row's weight.
  // The slicer takes the unsaturated result from here to gain a stage.
  localparam logic [33:0] ROW_SIGN_WEIGHTS = 34'h0_5555_0000;
  localparam logic [33:0] OFFSET           = 34'd8192 - 2 * ROW_SIGN_WEIGHTS;

  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;

  always_comb begin
    sum_i = OFFSET + 34'(cos_corrections) + 34'(sin_corrections);
    sum_q = OFFSET + 34'(cos_corrections) + 34'(negated_sin_corrections);
    for (int k = 0; k < 8; k++) begin
      sum_i = sum_i + (34'(i_cos_rows[k]) << (2 * k)) + (34'(q_sin_rows[k]) << (2 * k));
      sum_q = sum_q + (34'(q_cos_rows[k]) << (2 * k)) + (34'(i_sin_rows[k]) << (2 * k));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_i <= '0;
      rotated_q <= '0;
    end else begin
      rotated_i <= 19'(sum_i >>> 14);
      rotated_q <= 19'(sum_q >>> 14);
    end
  end

  // Saturate to 16 bits, edge 6
  logic signed [15:0] saturated_i;
  logic signed [15:0] saturated_q;

  always_comb begin
    if (rotated_i > 19'sd32767) begin
      saturated_i = 16'sh7fff;
    end else if (rotated_i < -19'sd32768) begin
      saturated_i = 16'sh8000;
    end else begin
      saturated_i = 16'(rotated_i);
    end

    if (rotated_q > 19'sd32767) begin
      saturated_q = 16'sh7fff;
    end else if (rotated_q < -19'sd32768) begin
      saturated_q = 16'sh8000;
    end else begin
      saturated_q = 16'(rotated_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_i <= '0;
      z_q <= '0;
    end else begin
      z_i <= saturated_i;
      z_q <= saturated_q;
    end
  end

endmodule

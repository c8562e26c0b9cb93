// Lane equalizer

module equalizer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [11:0] x_i,
  input  logic signed [11:0] x_q,
  input  logic signed [15:0] w_i,
  input  logic signed [15:0] w_q,
  output logic signed [15:0] y_i,
  output logic signed [15:0] y_q
);

  // Booth-encode the samples
  // The coefficient comes from one of four macros across the die and arrives late, so the
  // sample, which is early, gives the radix-4 digits and the coefficient only passes through
  // the digit selection and the adder tree. The subtracted product of y_i takes its digits
  // negated.
  localparam int DIGITS = 6;

  logic [DIGITS-1:0] one_i;
  logic [DIGITS-1:0] one_q;
  logic [DIGITS-1:0] two_i;
  logic [DIGITS-1:0] two_q;
  logic [DIGITS-1:0] negative_i;
  logic [DIGITS-1:0] negative_q;
  logic [DIGITS-1:0] negated_q;

  always_comb begin
    logic [12:0] extended_i;
    logic [12:0] extended_q;
    logic [2:0]  group_i;
    logic [2:0]  group_q;

    extended_i = {x_i, 1'b0};
    extended_q = {x_q, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      group_i            = extended_i[2*digit +: 3];
      group_q            = extended_q[2*digit +: 3];
      one_i[digit]       = group_i[1] ^ group_i[0];
      one_q[digit]       = group_q[1] ^ group_q[0];
      two_i[digit]       = (group_i == 3'b011) | (group_i == 3'b100);
      two_q[digit]       = (group_q == 3'b011) | (group_q == 3'b100);
      negative_i[digit]  = group_i[2];
      negative_q[digit]  = group_q[2];
      negated_q[digit]   = ~group_q[2];
    end
  end

  // Form the partial products
  // A negative digit takes the inverted multiple here and its +1 in the correction term, which
  // also carries the rounding constant 2^9. Both depend on the sample alone.
  logic [28:0] term_i [2*DIGITS+1];
  logic [28:0] term_q [2*DIGITS+1];

  function automatic logic [28:0] partial_product(logic signed [15:0] w, logic one, logic two, logic negative,
                                                  int digit);
    logic [28:0] multiple;

    if (one) begin
      multiple = 29'(w);
    end else if (two) begin
      multiple = 29'(w) << 1;
    end else begin
      multiple = '0;
    end
    return (negative ? ~multiple : multiple) << (2 * digit);
  endfunction

  always_comb begin
    logic [28:0] correction_i;
    logic [28:0] correction_q;

    correction_i = 29'd512;
    correction_q = 29'd512;
    for (int digit = 0; digit < DIGITS; digit++) begin
      term_i[digit]          = partial_product(w_i, one_i[digit], two_i[digit], negative_i[digit], digit);
      term_i[DIGITS + digit] = partial_product(w_q, one_q[digit], two_q[digit], negated_q[digit], digit);
      term_q[digit]          = partial_product(w_q, one_i[digit], two_i[digit], negative_i[digit], digit);
      term_q[DIGITS + digit] = partial_product(w_i, one_q[digit], two_q[digit], negative_q[digit], digit);
      correction_i           = correction_i + (29'(negative_i[digit]) << (2 * digit))
                                            + (29'(negated_q[digit]) << (2 * digit));
      correction_q           = correction_q + (29'(negative_i[digit]) << (2 * digit))
                                            + (29'(negative_q[digit]) << (2 * digit));
    end
    term_i[2*DIGITS] = correction_i;
    term_q[2*DIGITS] = correction_q;
  end

  // Add the thirteen terms in carry-save form
  // Five levels of 3:2 compressors leave a sum and a carry, which are registered, so the carry
  // propagation is left to the next cycle with the scaling and saturation.
  function automatic logic [57:0] compress(logic [28:0] a, logic [28:0] b, logic [28:0] c);
    logic [28:0] sum;
    logic [28:0] carry;

    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [57:0] reduce(logic [28:0] term [2*DIGITS+1]);
    logic [28:0] level1 [9];
    logic [28:0] level2 [6];
    logic [28:0] level3 [4];
    logic [28:0] level4 [3];

    for (int group = 0; group < 4; group++) begin
      {level1[2*group + 1], level1[2*group]} = compress(term[3*group], term[3*group + 1], term[3*group + 2]);
    end
    level1[8] = term[12];

    for (int group = 0; group < 3; group++) begin
      {level2[2*group + 1], level2[2*group]} = compress(level1[3*group], level1[3*group + 1], level1[3*group + 2]);
    end

    for (int group = 0; group < 2; group++) begin
      {level3[2*group + 1], level3[2*group]} = compress(level2[3*group], level2[3*group + 1], level2[3*group + 2]);
    end

    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    return compress(level4[0], level4[1], level4[2]);
  endfunction

  // Register the sums in carry-save form, edge 3
  logic [28:0] sum_i_save;
  logic [28:0] sum_i_carry;
  logic [28:0] sum_q_save;
  logic [28:0] sum_q_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i_save  <= '0;
      sum_i_carry <= '0;
      sum_q_save  <= '0;
      sum_q_carry <= '0;
    end else begin
      {sum_i_carry, sum_i_save} <= reduce(term_i);
      {sum_q_carry, sum_q_save} <= reduce(term_q);
    end
  end

  // Scale by 2^-10 and saturate
  logic signed [28:0] sum_i;
  logic signed [28:0] sum_q;
  logic signed [18:0] scaled_i;
  logic signed [18:0] scaled_q;
  logic signed [15:0] saturated_i;
  logic signed [15:0] saturated_q;

  always_comb begin
    sum_i    = signed'(sum_i_save + sum_i_carry);
    sum_q    = signed'(sum_q_save + sum_q_carry);
    scaled_i = 19'(sum_i >>> 10);
    scaled_q = 19'(sum_q >>> 10);

    if (scaled_i > 19'sd32767) begin
      saturated_i = 16'sh7fff;
    end else if (scaled_i < -19'sd32768) begin
      saturated_i = 16'sh8000;
    end else begin
      saturated_i = 16'(scaled_i);
    end

    if (scaled_q > 19'sd32767) begin
      saturated_q = 16'sh7fff;
    end else if (scaled_q < -19'sd32768) begin
      saturated_q = 16'sh8000;
    end else begin
      saturated_q = 16'(scaled_q);
    end
  end

  // Register the equalized subcarrier, edge 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_i <= '0;
      y_q <= '0;
    end else begin
      y_i <= saturated_i;
      y_q <= saturated_q;
    end
  end

endmodule

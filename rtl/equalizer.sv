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

  // Multiply by the coefficient's halves, edge 3
  // The coefficient comes from one of four macros across the die, so the products are split
  // at bit 8 of W and added in the next stage, which halves the multiplier's depth here.
  // Synthesis Booth-encodes the second operand of each product, so W comes first and the
  // encoders sit on the early sample instead of the macro's late read data.
  logic signed [8:0]  w_i_low;
  logic signed [8:0]  w_q_low;
  logic signed [7:0]  w_i_high;
  logic signed [7:0]  w_q_high;
  logic signed [20:0] product_ii_low;
  logic signed [20:0] product_qq_low;
  logic signed [20:0] product_iq_low;
  logic signed [20:0] product_qi_low;
  logic signed [19:0] product_ii_high;
  logic signed [19:0] product_qq_high;
  logic signed [19:0] product_iq_high;
  logic signed [19:0] product_qi_high;

  assign w_i_low  = signed'({1'b0, w_i[7:0]});
  assign w_q_low  = signed'({1'b0, w_q[7:0]});
  assign w_i_high = w_i[15:8];
  assign w_q_high = w_q[15:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ii_low  <= '0;
      product_qq_low  <= '0;
      product_iq_low  <= '0;
      product_qi_low  <= '0;
      product_ii_high <= '0;
      product_qq_high <= '0;
      product_iq_high <= '0;
      product_qi_high <= '0;
    end else begin
      product_ii_low  <= w_i_low * x_i;
      product_qq_low  <= w_q_low * x_q;
      product_iq_low  <= w_q_low * x_i;
      product_qi_low  <= w_i_low * x_q;
      product_ii_high <= w_i_high * x_i;
      product_qq_high <= w_q_high * x_q;
      product_iq_high <= w_q_high * x_i;
      product_qi_high <= w_i_high * x_q;
    end
  end

  // Round and scale by 2^-10
  logic signed [28:0] sum_i;
  logic signed [28:0] sum_q;
  logic signed [18:0] scaled_i;
  logic signed [18:0] scaled_q;
  logic signed [15:0] saturated_i;
  logic signed [15:0] saturated_q;

  always_comb begin
    sum_i    = (29'(product_ii_high) <<< 8) + 29'(product_ii_low) - (29'(product_qq_high) <<< 8) - 29'(product_qq_low) + 29'sd512;
    sum_q    = (29'(product_iq_high) <<< 8) + 29'(product_iq_low) + (29'(product_qi_high) <<< 8) + 29'(product_qi_low) + 29'sd512;
    scaled_i = 19'(sum_i >>> 10);
    scaled_q = 19'(sum_q >>> 10);

    // Saturate to 16 bits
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

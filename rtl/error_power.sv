// Lane error power

module error_power (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [16:0] error_i,
  input  logic signed [16:0] error_q,
  output logic [23:0]        power
);

  // Fold the errors to ones' complement magnitudes
  // Each error e is folded to m = (e < 0 ? ~e : e) and squared unsigned,
  // with e^2 = m^2 + (e < 0 ? 2m + 1 : 0).
  logic [15:0] folded_i;
  logic [15:0] folded_q;

  assign folded_i = 16'(error_i[16] ? ~error_i : error_i);
  assign folded_q = 16'(error_q[16] ? ~error_q : error_q);

  // Square 15-bit magnitudes from their folded partial products
  // A magnitude of 2^15 or more gives e^2 >= 2^30, which saturates the power on its own,
  // so the squares drop the top bit and the overflow goes straight to the saturation.
  // m^2 = sum(m[k] 2^2k) + sum over k < j of m[k] m[j] 2^(k+j+1): each cross product
  // appears once, doubled, so a column holds at most 8 bits against 15 in a general
  // multiplier, and the adder tree of both squares is two full-adder levels shallower.
  function automatic logic [29:0] square_row(input logic [14:0] m, input int k);
    logic [29:0] row;
    row        = '0;
    row[2 * k] = m[k];
    for (int j = k + 1; j < 15; j++) begin
      row[k + j + 1] = m[k] & m[j];
    end
    return row;
  endfunction

  logic        overflow;
  logic [31:0] correction_i;
  logic [31:0] correction_q;
  logic [31:0] energy;
  logic [25:0] scaled;

  assign overflow     = folded_i[15] | folded_q[15];
  assign correction_i = error_i[16] ? {16'd0, folded_i[14:0], 1'b1} : 32'd0;
  assign correction_q = error_q[16] ? {16'd0, folded_q[14:0], 1'b1} : 32'd0;

  always_comb begin
    energy = correction_i + correction_q + 32'd32;
    for (int k = 0; k < 15; k++) begin
      energy = energy + 32'(square_row(folded_i[14:0], k)) + 32'(square_row(folded_q[14:0], k));
    end
  end

  assign scaled = energy[31:6];

  // Saturate to 24 bits, edge 8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
    end else if (overflow || scaled[25:24] != 2'd0) begin
      power <= 24'hffffff;
    end else begin
      power <= scaled[23:0];
    end
  end

endmodule

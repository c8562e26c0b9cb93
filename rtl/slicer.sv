// Lane slicer

module slicer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [3:0]         profile,
  input  logic               pilot,
  input  logic               negative,
  input  logic signed [18:0] rotated_i,
  input  logic signed [18:0] rotated_q,
  input  logic signed [15:0] z_i,
  input  logic signed [15:0] z_q,
  output logic signed [16:0] error_i,
  output logic signed [16:0] error_q
);

  // Tabulate the profile constants
  // Profiles 0 and 15 are never measured and slice as profile 14.
  typedef struct packed {
    logic signed [17:0] gain;
    logic signed [22:0] spacing;
    logic [6:0]         half_levels_i;
    logic [6:0]         half_levels_q;
    logic [6:0]         corner_base;
    logic               has_corners;
    logic               bpsk;
    logic signed [16:0] corner_inner_point;
    logic signed [16:0] corner_outer_point;
  } constants_t;

  function automatic constants_t constants (input logic [3:0] b);
    case (b)
      4'd1: begin
        constants.gain          = 18'sd1024;
        constants.spacing       = 23'sd2097152;
        constants.half_levels_i = 7'd1;
        constants.half_levels_q = 7'd1;
        constants.corner_base   = 7'd1;
        constants.has_corners   = 1'b0;
        constants.bpsk          = 1'b1;
      end
      4'd2: begin
        constants.gain          = 18'sd1448;
        constants.spacing       = 23'sd1482910;
        constants.half_levels_i = 7'd1;
        constants.half_levels_q = 7'd1;
        constants.corner_base   = 7'd1;
        constants.has_corners   = 1'b0;
        constants.bpsk          = 1'b0;
      end
      4'd3: begin
        constants.gain          = 18'sd2508;
        constants.spacing       = 23'sd856159;
        constants.half_levels_i = 7'd2;
        constants.half_levels_q = 7'd1;
        constants.corner_base   = 7'd2;
        constants.has_corners   = 1'b0;
        constants.bpsk          = 1'b0;
      end
      4'd4: begin
        constants.gain          = 18'sd3238;
        constants.spacing       = 23'sd663178;
        constants.half_levels_i = 7'd2;
        constants.half_levels_q = 7'd2;
        constants.corner_base   = 7'd2;
        constants.has_corners   = 1'b0;
        constants.bpsk          = 1'b0;
      end
      4'd5: begin
        constants.gain          = 18'sd4579;
        constants.spacing       = 23'sd468937;
        constants.half_levels_i = 7'd3;
        constants.half_levels_q = 7'd3;
        constants.corner_base   = 7'd2;
        constants.has_corners   = 1'b1;
        constants.bpsk          = 1'b0;
      end
      4'd6: begin
        constants.gain          = 18'sd6636;
        constants.spacing       = 23'sd323598;
        constants.half_levels_i = 7'd4;
        constants.half_levels_q = 7'd4;
        constants.corner_base   = 7'd4;
        constants.has_corners   = 1'b0;
        constants.bpsk          = 1'b0;
      end
      4'd7: begin
        constants.gain          = 18'sd9273;
        constants.spacing       = 23'sd231592;
        constants.half_levels_i = 7'd6;
        constants.half_levels_q = 7'd6;
        constants.corner_base   = 7'd4;
        constants.has_corners   = 1'b1;
        constants.bpsk          = 1'b0;
      end
      4'd8: begin
        constants.gain          = 18'sd13351;
        constants.spacing       = 23'sd160844;
        constants.half_levels_i = 7'd8;
        constants.half_levels_q = 7'd8;
        constants.corner_base   = 7'd8;
        constants.has_corners   = 1'b0;
        constants.bpsk          = 1'b0;
      end
      4'd9: begin
        constants.gain          = 18'sd18602;
        constants.spacing       = 23'sd115444;
        constants.half_levels_i = 7'd12;
        constants.half_levels_q = 7'd12;
        constants.corner_base   = 7'd8;
        constants.has_corners   = 1'b1;
        constants.bpsk          = 1'b0;
      end
      4'd10: begin
        constants.gain          = 18'sd26742;
        constants.spacing       = 23'sd80304;
        constants.half_levels_i = 7'd16;
        constants.half_levels_q = 7'd16;
        constants.corner_base   = 7'd16;
        constants.has_corners   = 1'b0;
        constants.bpsk          = 1'b0;
      end
      4'd11: begin
        constants.gain          = 18'sd37232;
        constants.spacing       = 23'sd57679;
        constants.half_levels_i = 7'd24;
        constants.half_levels_q = 7'd24;
        constants.corner_base   = 7'd16;
        constants.has_corners   = 1'b1;
        constants.bpsk          = 1'b0;
      end
      4'd12: begin
        constants.gain          = 18'sd53504;
        constants.spacing       = 23'sd40137;
        constants.half_levels_i = 7'd32;
        constants.half_levels_q = 7'd32;
        constants.corner_base   = 7'd32;
        constants.has_corners   = 1'b0;
        constants.bpsk          = 1'b0;
      end
      4'd13: begin
        constants.gain          = 18'sd74477;
        constants.spacing       = 23'sd28834;
        constants.half_levels_i = 7'd48;
        constants.half_levels_q = 7'd48;
        constants.corner_base   = 7'd32;
        constants.has_corners   = 1'b1;
        constants.bpsk          = 1'b0;
      end
      default: begin
        constants.gain          = 18'sd107016;
        constants.spacing       = 23'sd20067;
        constants.half_levels_i = 7'd64;
        constants.half_levels_q = 7'd64;
        constants.corner_base   = 7'd64;
        constants.has_corners   = 1'b0;
        constants.bpsk          = 1'b0;
      end
    endcase

    // Place the two points that a removed corner falls back to, B - 1 and -B
    constants.corner_inner_point = 17'(((2 * int'(constants.corner_base) - 1) * int'(constants.spacing) + 128) >>> 8);
    constants.corner_outer_point = 17'(((1 - 2 * int'(constants.corner_base)) * int'(constants.spacing) + 128) >>> 8);
  endfunction

  // Decode the profile, edge 5
  constants_t grid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid <= '0;
    end else begin
      grid <= constants(profile);
    end
  end

  // Scale to the level grid
  // The unsaturated rotation is used here. Wherever the derotator saturates,
  // both values lie beyond the outermost level and clamp alike.
  logic signed [36:0] scaled_i;
  logic signed [36:0] scaled_q;
  logic signed [12:0] level_i;
  logic signed [12:0] level_q;

  assign scaled_i = rotated_i * grid.gain;
  assign scaled_q = rotated_q * grid.gain;
  assign level_i  = 13'(scaled_i >>> 24);
  assign level_q  = 13'(scaled_q >>> 24);

  // Clamp to the constellation
  logic signed [12:0] lower_i;
  logic signed [12:0] lower_q;
  logic signed [12:0] upper_i;
  logic signed [12:0] upper_q;
  logic signed [7:0]  clamped_i;
  logic signed [7:0]  clamped_q;

  assign lower_i = -signed'(13'(grid.half_levels_i));
  assign lower_q = -signed'(13'(grid.half_levels_q));
  assign upper_i = signed'(13'(grid.half_levels_i)) - 13'sd1;
  assign upper_q = signed'(13'(grid.half_levels_q)) - 13'sd1;

  always_comb begin
    if (level_i > upper_i) begin
      clamped_i = 8'(upper_i);
    end else if (level_i < lower_i) begin
      clamped_i = 8'(lower_i);
    end else begin
      clamped_i = 8'(level_i);
    end

    if (level_q > upper_q) begin
      clamped_q = 8'(upper_q);
    end else if (level_q < lower_q) begin
      clamped_q = 8'(lower_q);
    end else begin
      clamped_q = 8'(level_q);
    end
  end

  // Compare the magnitudes of the saturated rotation
  logic signed [15:0] limited_i;
  logic signed [15:0] limited_q;
  logic [16:0]        magnitude_i;
  logic [16:0]        magnitude_q;

  always_comb begin
    if (rotated_i > 19'sd32767) begin
      limited_i = 16'sh7fff;
    end else if (rotated_i < -19'sd32768) begin
      limited_i = 16'sh8000;
    end else begin
      limited_i = 16'(rotated_i);
    end

    if (rotated_q > 19'sd32767) begin
      limited_q = 16'sh7fff;
    end else if (rotated_q < -19'sd32768) begin
      limited_q = 16'sh8000;
    end else begin
      limited_q = 16'(rotated_q);
    end

    magnitude_i = limited_i[15] ? 17'(-17'(limited_i)) : 17'(limited_i);
    magnitude_q = limited_q[15] ? 17'(-17'(limited_q)) : 17'(limited_q);
  end

  // Register the levels and constants, edge 6
  logic signed [7:0]  symbol_level_i;
  logic signed [7:0]  symbol_level_q;
  logic               larger_i;
  logic signed [22:0] point_spacing;
  logic [6:0]         point_corner_base;
  logic               point_has_corners;
  logic               point_bpsk;
  logic signed [16:0] point_corner_inner;
  logic signed [16:0] point_corner_outer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_level_i    <= '0;
      symbol_level_q    <= '0;
      larger_i          <= 1'b0;
      point_spacing     <= '0;
      point_corner_base <= '0;
      point_has_corners <= 1'b0;
      point_bpsk        <= 1'b0;
      point_corner_inner <= '0;
      point_corner_outer <= '0;
    end else begin
      symbol_level_i    <= clamped_i;
      symbol_level_q    <= clamped_q;
      larger_i          <= magnitude_i > magnitude_q;
      point_spacing     <= grid.spacing;
      point_corner_base <= grid.corner_base;
      point_has_corners <= grid.has_corners;
      point_bpsk        <= grid.bpsk;
      point_corner_inner <= grid.corner_inner_point;
      point_corner_outer <= grid.corner_outer_point;
    end
  end

  // Decide on a removed corner beside the multiplier
  // A point in a removed corner moves to a fixed level on one axis, whose point is a profile
  // constant, so the decision selects that point after the multiplier instead of feeding it.
  logic [6:0] mirror_i;
  logic [6:0] mirror_q;
  logic       in_corner;

  assign mirror_i  = 7'(symbol_level_i[7] ? ~symbol_level_i : symbol_level_i);
  assign mirror_q  = 7'(symbol_level_q[7] ? ~symbol_level_q : symbol_level_q);
  assign in_corner = point_has_corners & (mirror_i >= point_corner_base) & (mirror_q >= point_corner_base);

  // Form the nearest point and the error, edge 7
  logic signed [8:0]  odd_i;
  logic signed [8:0]  odd_q;
  logic signed [31:0] spread_i;
  logic signed [31:0] spread_q;
  logic signed [16:0] point_i;
  logic signed [16:0] point_q;

  assign odd_i = signed'({symbol_level_i, 1'b1});
  assign odd_q = signed'({symbol_level_q, 1'b1});

  always_comb begin
    spread_i = odd_i * point_spacing;
    spread_q = odd_q * point_spacing;
    point_i  = 17'((spread_i + 32'sd128) >>> 8);
    point_q  = 17'((spread_q + 32'sd128) >>> 8);

    // Place the BPSK points on the real axis
    if (point_bpsk) begin
      point_q = '0;
    end

    if (in_corner) begin
      if (larger_i) begin
        point_q = symbol_level_q[7] ? point_corner_outer : point_corner_inner;
      end else begin
        point_i = symbol_level_i[7] ? point_corner_outer : point_corner_inner;
      end
    end
  end

  // Compare a pilot with its reference and scale the boost back
  logic signed [17:0] reference_error_i;
  logic signed [16:0] pilot_error_i;
  logic signed [16:0] pilot_error_q;

  assign reference_error_i = negative ? 18'(z_i) + 18'sd16384 : 18'(z_i) - 18'sd16384;
  assign pilot_error_i     = 17'(reference_error_i >>> 1);
  assign pilot_error_q     = 17'(z_q >>> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_i <= '0;
      error_q <= '0;
    end else if (pilot) begin
      error_i <= pilot_error_i;
      error_q <= pilot_error_q;
    end else begin
      error_i <= 17'(z_i) - point_i;
      error_q <= 17'(z_q) - point_q;
    end
  end

endmodule

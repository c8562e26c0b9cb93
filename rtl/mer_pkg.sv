// MER analyzer shared types

package mer_pkg;

  // Symbol settings taken at the first beat
  typedef struct packed {
    logic        measured;
    logic        first_visit;
    logic [15:0] number;
    logic        upstream;
    logic        fft_8k;
    logic        window;
    logic [2:0]  smooth_shift;
    logic [6:0]  sp_offset;
    logic [12:0] point_first;
    logic [3:0]  point_count;
    logic        locked;
    logic        scattered_enable;
    logic [6:0]  pilot_cycle;
    logic        parity;
    logic        sweep_active;
    logic [7:0]  sweep_index;
    logic [6:0]  sweep_phase;
  } symbol_context_t;

  // Equalized pilot for the phase sum, edge 4
  typedef struct packed {
    logic        valid;
    logic        continuous;
    logic        negative;
    logic        window_first;
    logic        window_last;
    logic        upstream;
    logic [15:0] y_i;
    logic [15:0] y_q;
  } cpe_sample_t;

  // Derotated subcarrier for the estimator, edge 6
  typedef struct packed {
    logic        valid;
    logic        window_first;
    logic        window_last;
    logic [11:0] window_index;
    logic        update;
    logic        anchor;
    logic        continuous;
    logic        negative;
    logic [15:0] z_i;
    logic [15:0] z_q;
    logic [15:0] w_i;
    logic [15:0] w_q;
    logic        step_match;
    logic [2:0]  smooth_shift;
    logic        upstream;
    logic [7:0]  sweep_index;
    logic [6:0]  sweep_phase;
  } pilot_sample_t;

  // Updated anchor coefficient, shared by both estimators
  typedef struct packed {
    logic        valid;
    logic        vacant;
    logic [11:0] window_index;
    logic [15:0] w_i;
    logic [15:0] w_q;
  } anchor_t;

  // Pilot update on its way to the coefficient table
  typedef struct packed {
    logic        valid;
    logic [11:0] window_index;
    logic [31:0] w;
  } coef_update_t;

  // Point record for the result stream, edge 6
  typedef struct packed {
    logic        valid;
    logic [63:0] data;
  } point_record_t;

  // Radix-4 Booth digit of a multiplier operand
  // A zero digit never has negative set.
  typedef struct packed {
    logic negative;
    logic two;
    logic one;
  } booth_digit_t;

  typedef booth_digit_t [7:0] booth_digits_t;

  // Encode a 16-bit signed operand, least significant digit first
  function automatic booth_digits_t booth_encode (input logic [15:0] value);
    logic [16:0] bits;
    logic [2:0]  triple;

    bits = {value, 1'b0};
    for (int k = 0; k < 8; k++) begin
      triple                   = bits[2 * k +: 3];
      booth_encode[k].one      = triple[1] ^ triple[0];
      booth_encode[k].two      = (triple == 3'b100) || (triple == 3'b011);
      booth_encode[k].negative = triple[2] && (triple[1:0] != 2'b11);
    end
  endfunction

endpackage

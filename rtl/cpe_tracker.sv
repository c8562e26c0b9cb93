// Common phase error tracker

module cpe_tracker #(
  parameter int LANES = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  /* verilator lint_off UNUSEDSIGNAL */
  input  mer_pkg::cpe_sample_t cpe_sample [2],
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                 beat_valid,
  input  logic                 beat_start,
  input  logic                 beat_fresh,
  input  logic                 beat_mode_change,
  input  logic                 symbol_parity,
  input  logic                 coef_init_active,

  output logic [15:0]          applied_cos,
  output logic [15:0]          applied_sin,
  output logic [15:0]          applied_phase,
  output logic                 symbol_stale,
  output logic [15:0]          measured_phase
);

  // Correct the pilot signs
  // A negative reference inverts the sample and adds one through the carry, so no lane needs its own negation.
  logic signed [25:0] term_i [2];
  logic signed [25:0] term_q [2];
  logic        [25:0] carry [2];

  for (genvar lane = 0; lane < 2; lane++) begin : gen_term
    logic used;
    logic invert;

    assign used   = cpe_sample[lane].valid & cpe_sample[lane].continuous;
    assign invert = used & cpe_sample[lane].negative;

    assign term_i[lane] = used ? 26'(signed'(cpe_sample[lane].y_i)) ^ {26{invert}} : 26'sd0;
    assign term_q[lane] = used ? 26'(signed'(cpe_sample[lane].y_q)) ^ {26{invert}} : 26'sd0;
    assign carry[lane]  = {25'd0, invert};
  end

  // Sum the window's continuous pilots
  // Both lanes carry the same beat, so lane 0's tags mark the window for both.
  logic               window_first;
  logic               window_last;
  logic signed [25:0] total_i;
  logic signed [25:0] total_q;
  logic               total_ready;
  logic               total_upstream;

  assign window_first = cpe_sample[0].valid & cpe_sample[0].window_first;
  assign window_last  = cpe_sample[0].valid & cpe_sample[0].window_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_i        <= 26'sd0;
      total_q        <= 26'sd0;
      total_ready    <= 1'b0;
      total_upstream <= 1'b0;
    end else begin
      total_i     <= (window_first ? 26'sd0 : total_i) + term_i[0] + term_i[1] + carry[0] + carry[1];
      total_q     <= (window_first ? 26'sd0 : total_q) + term_q[0] + term_q[1] + carry[0] + carry[1];
      total_ready <= window_last;
      if (window_last) begin
        total_upstream <= cpe_sample[0].upstream;
      end
    end
  end

  // Keep the parity of the symbol whose window is summed, then of the one being measured
  // With one lane a symbol's continuous pilots are equalized by its own parity's coefficients,
  // whose phase reference differs from the other parity's. The next symbol can start while the
  // CORDIC still runs, so the measured parity is held from the window's last beat.
  logic sum_parity;
  logic window_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_parity    <= 1'b0;
      window_parity <= 1'b0;
    end else begin
      if (window_first) begin
        sum_parity <= (LANES == 1) & symbol_parity;
      end
      if (window_last) begin
        window_parity <= sum_parity;
      end
    end
  end

  // Look up atan(2^-i) in binary angle
  logic [3:0]  step;
  logic [15:0] step_angle;

  always_comb begin
    case (step)
      4'd0:    step_angle = 16'd8192;
      4'd1:    step_angle = 16'd4836;
      4'd2:    step_angle = 16'd2555;
      4'd3:    step_angle = 16'd1297;
      4'd4:    step_angle = 16'd651;
      4'd5:    step_angle = 16'd326;
      4'd6:    step_angle = 16'd163;
      4'd7:    step_angle = 16'd81;
      4'd8:    step_angle = 16'd41;
      4'd9:    step_angle = 16'd20;
      4'd10:   step_angle = 16'd10;
      4'd11:   step_angle = 16'd5;
      4'd12:   step_angle = 16'd3;
      4'd13:   step_angle = 16'd1;
      4'd14:   step_angle = 16'd1;
      default: step_angle = 16'd0;
    endcase
  end

  // Sequence both CORDIC passes
  // One datapath serves both passes. The sine and cosine pass stays within 18 bits, so the
  // 28-bit registers give exactly the 18-bit results.
  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    VECTOR = 3'd1,
    TURN   = 3'd2,
    ROTATE = 3'd3,
    FINISH = 3'd4
  } cordic_state_t;

  cordic_state_t      state;
  logic               second_pass;
  logic               cordic_enable;
  logic               cordic_clk;
  logic signed [27:0] x;
  logic signed [27:0] y;
  logic        [15:0] angle;
  logic signed [27:0] x_shifted;
  logic signed [27:0] y_shifted;
  logic               toward_positive;
  logic               total_zero;
  logic               phase_held;
  logic        [15:0] vector_angle;
  logic        [15:0] turn_angle;
  logic               fold;
  logic        [15:0] next_phase [2];

  assign x_shifted       = x >>> step;
  assign y_shifted       = y >>> step;
  assign toward_positive = (state == VECTOR) ? ~y[27] : angle[15];
  assign turn_angle      = (state == TURN) ? vector_angle : next_phase[~window_parity];
  assign fold            = turn_angle[15] ^ turn_angle[14];
  assign cordic_enable   = total_ready | (state != IDLE);

  // Take phase 0 for an empty upstream pilot sum
  // With T = 0, x and y stay 0 through the vectoring pass and every step adds its angle
  // (18,182 in all), so the angle is replaced by 0 before it is kept and turned. An empty
  // downstream sum sets phase_held instead, which keeps the measured and applied values.
  assign vector_angle = total_zero ? 16'd0 : angle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:    state <= total_ready ? VECTOR : IDLE;
        VECTOR:  state <= (step == 4'd15) ? TURN : VECTOR;
        TURN:    state <= ROTATE;
        ROTATE:  state <= (step == 4'd15) ? FINISH : ROTATE;
        FINISH:  state <= (LANES == 1 && !second_pass) ? ROTATE : IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  // Run the second sine and cosine pass for the other parity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pass <= 1'b0;
    end else if (state == TURN) begin
      second_pass <= 1'b0;
    end else if (state == FINISH) begin
      second_pass <= 1'b1;
    end
  end

  clock_gate u_cordic_gate (
    .clk       (clk),
    .enable    (cordic_enable),
    .scan_en   (scan_en),
    .gated_clk (cordic_clk)
  );

  always_ff @(posedge cordic_clk or negedge rst_n) begin
    if (!rst_n) begin
      x          <= 28'sd0;
      y          <= 28'sd0;
      angle      <= 16'd0;
      step       <= 4'd0;
      total_zero <= 1'b0;
      phase_held <= 1'b0;
    end else begin
      // Iterate through the finishing cycle too, because the results are taken before that edge
      case (state)
        IDLE: begin
          // Start the angle pass in the right half-plane
          if (total_i < 0) begin
            x     <= -28'(total_i);
            y     <= -28'(total_q);
            angle <= 16'h8000;
          end else begin
            x     <= 28'(total_i);
            y     <= 28'(total_q);
            angle <= 16'h0000;
          end
          step       <= 4'd0;
          total_zero <= (total_i == 26'sd0) & (total_q == 26'sd0);
          phase_held <= (total_i == 26'sd0) & (total_q == 26'sd0) & ~total_upstream;
        end
        TURN, FINISH: begin
          // Start a sine and cosine pass, from the measured angle and then from the other parity's
          x     <= fold ? -28'sd9949 : 28'sd9949;
          y     <= 28'sd0;
          angle <= fold ? turn_angle ^ 16'h8000 : turn_angle;
          step  <= 4'd0;
        end
        default: begin
          if (toward_positive) begin
            x     <= x + y_shifted;
            y     <= y - x_shifted;
            angle <= angle + step_angle;
          end else begin
            x     <= x - y_shifted;
            y     <= y + x_shifted;
            angle <= angle - step_angle;
          end
          step <= step + 4'd1;
        end
      endcase
    end
  end

  // Saturate the sine and cosine
  logic [15:0] x_saturated;
  logic [15:0] y_saturated;

  always_comb begin
    if (x[17:15] == 3'b000 || x[17:15] == 3'b111) begin
      x_saturated = x[15:0];
    end else begin
      x_saturated = x[17] ? 16'h8000 : 16'h7FFF;
    end
    if (y[17:15] == 3'b000 || y[17:15] == 3'b111) begin
      y_saturated = y[15:0];
    end else begin
      y_saturated = y[17] ? 16'h8000 : 16'h7FFF;
    end
  end

  // Form the other parity's phase
  // It is the measured phase moved by the difference between the parities' phase references.
  // Each measurement samples that difference as the parities' last phases, where one symbol's
  // change of the common phase shows too. The difference follows the samples with gain 1/16 and
  // at most 4 a symbol, so a step of the common phase reaches it by 4 at most. It is updated in
  // the first rotation cycle and the phase formed in the second, ahead of the second pass. A phase
  // of the other mode, COEF_INIT or reset starts the history anew.
  logic [15:0] parity_phase [2];
  logic [1:0]  parity_known;
  logic        history_upstream;
  logic        history_fresh;
  logic        sample_ready;
  logic        other_pending;
  logic        first_rotation;
  logic [15:0] sample;
  logic [19:0] reference_error;
  logic [10:0] error_clamped;
  logic [19:0] reference_difference;
  logic [15:0] other_phase;

  assign history_fresh   = total_upstream ^ history_upstream;
  assign first_rotation  = (LANES == 1) && state == ROTATE && !second_pass;
  assign sample          = parity_phase[1] - parity_phase[0];
  assign reference_error = {sample, 4'd0} - reference_difference;

  // Clamp the error to +/-64
  always_comb begin
    if (reference_error[19:10] == {10{reference_error[19]}}) begin
      error_clamped = reference_error[10:0];
    end else begin
      error_clamped = reference_error[19] ? 11'h400 : 11'h3FF;
    end
  end

  // Subtract on parity 1 as an addition of the inverse plus one
  assign other_phase = measured_phase + (reference_difference[19:4] ^ {16{window_parity}}) + {15'd0, window_parity};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_phase[0]      <= 16'd0;
      parity_phase[1]      <= 16'd0;
      parity_known         <= 2'b00;
      history_upstream     <= 1'b0;
      sample_ready         <= 1'b0;
      other_pending        <= 1'b0;
      reference_difference <= 20'd0;
    end else if (coef_init_active) begin
      parity_known         <= 2'b00;
      sample_ready         <= 1'b0;
      other_pending        <= 1'b0;
      reference_difference <= 20'd0;
    end else if (LANES == 1 && state == TURN && !phase_held) begin
      parity_phase[window_parity] <= vector_angle;
      history_upstream            <= total_upstream;
      other_pending               <= 1'b1;
      if (history_fresh) begin
        parity_known         <= 2'b01 << window_parity;
        sample_ready         <= 1'b0;
        reference_difference <= 20'd0;
      end else begin
        parity_known <= parity_known | (2'b01 << window_parity);
        sample_ready <= parity_known[~window_parity];
      end
    end else if (first_rotation && step == 4'd0) begin
      if (sample_ready) begin
        reference_difference <= reference_difference + 20'($signed(error_clamped[10:4]));
      end
      sample_ready <= 1'b0;
    end else if (first_rotation && step == 4'd1) begin
      other_pending <= 1'b0;
    end
  end

  // Keep the measured phase and the next symbol's phase, cosine and sine for each parity
  logic [15:0] next_cos [2];
  logic [15:0] next_sin [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measured_phase <= 16'd0;
      for (int parity = 0; parity < 2; parity++) begin
        next_phase[parity] <= 16'd0;
        next_cos[parity]   <= 16'd16384;
        next_sin[parity]   <= 16'd0;
      end
    end else if (!phase_held) begin
      if (state == TURN) begin
        measured_phase              <= vector_angle;
        next_phase[window_parity]   <= vector_angle;
        next_phase[~window_parity]  <= vector_angle;
      end
      if (first_rotation && step == 4'd1 && other_pending) begin
        next_phase[~window_parity] <= other_phase;
      end
      if (state == FINISH && !second_pass) begin
        next_cos[window_parity] <= x_saturated;
        next_sin[window_parity] <= y_saturated;
      end
      if (state == FINISH && (second_pass || LANES != 1)) begin
        next_cos[~window_parity] <= x_saturated;
        next_sin[~window_parity] <= y_saturated;
      end
    end
  end

  // Apply the phase at the symbol start
  // A symbol that starts too soon after the previous one, or after an empty downstream sum,
  // takes its parity's phase from the pair in force and is marked stale. A fresh start comes at
  // least 65 cycles after the previous symbol's last beat, so phase_held and both passes already
  // belong to that symbol's window. A symbol whose mode differs from the previous symbol's takes
  // phase 0 as after reset, because the other mode's phase would turn the Newton steps of its pilots.
  logic        apply;
  logic [15:0] force_phase [2];
  logic [15:0] force_cos [2];
  logic [15:0] force_sin [2];

  assign apply = beat_fresh & ~phase_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int parity = 0; parity < 2; parity++) begin
        force_phase[parity] <= 16'd0;
        force_cos[parity]   <= 16'd16384;
        force_sin[parity]   <= 16'd0;
      end
      applied_cos   <= 16'd16384;
      applied_sin   <= 16'd0;
      applied_phase <= 16'd0;
      symbol_stale  <= 1'b1;
    end else if (beat_valid & beat_start) begin
      if (beat_mode_change) begin
        for (int parity = 0; parity < 2; parity++) begin
          force_phase[parity] <= 16'd0;
          force_cos[parity]   <= 16'd16384;
          force_sin[parity]   <= 16'd0;
        end
        applied_cos   <= 16'd16384;
        applied_sin   <= 16'd0;
        applied_phase <= 16'd0;
      end else if (apply) begin
        force_phase   <= next_phase;
        force_cos     <= next_cos;
        force_sin     <= next_sin;
        applied_cos   <= next_cos[symbol_parity & (LANES == 1)];
        applied_sin   <= next_sin[symbol_parity & (LANES == 1)];
        applied_phase <= next_phase[symbol_parity & (LANES == 1)];
      end else begin
        applied_cos   <= force_cos[symbol_parity & (LANES == 1)];
        applied_sin   <= force_sin[symbol_parity & (LANES == 1)];
        applied_phase <= force_phase[symbol_parity & (LANES == 1)];
      end
      symbol_stale <= ~apply | beat_mode_change;
    end
  end

endmodule

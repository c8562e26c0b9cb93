// MER lane

module mer_lane (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     lane_valid,
  input  logic [12:0]              lane_index,
  input  logic [11:0]              lane_window_index,
  input  logic [23:0]              lane_sample,
  input  logic                     beat_start,
  input  logic                     beat_window_first,
  input  logic                     beat_window_last,
  input  mer_pkg::symbol_context_t symbol_context,
  input  logic                     pilot_scattered,
  input  logic                     pilot_negative,
  input  logic [7:0]               map_entry,

  output logic                     coef_read_valid,
  output logic [11:0]              coef_read_window_index,
  input  logic [31:0]              coef_read_data,
  input  mer_pkg::coef_update_t    pending_update [3],
  input  logic [11:0]              next_update_index,

  input  logic [15:0]              applied_cos,
  input  logic [15:0]              applied_sin,

  output mer_pkg::cpe_sample_t     cpe_sample,
  output mer_pkg::pilot_sample_t   pilot_sample,
  output mer_pkg::point_record_t   point_record,

  output logic                     sum_read_valid,
  output logic [11:0]              sum_read_window_index,
  output logic                     sum_write_valid,
  output logic [11:0]              sum_write_window_index,
  output logic                     sum_write_first,
  output logic [2:0]               sum_write_forward,
  output logic [23:0]              sum_write_power,

  output logic [35:0]              lane_total,
  output logic [12:0]              lane_count,
  output logic                     lane_totals_ready
);

  // Request the coefficient, sampled by the macro at edge 1
  assign coef_read_valid        = lane_valid;
  assign coef_read_window_index = lane_window_index;

  // Select the captured points
  logic [3:0]  point_span;
  logic [13:0] point_distance;
  logic        point_selected;

  assign point_span     = (symbol_context.point_count > 4'd8) ? 4'd8 : symbol_context.point_count;
  assign point_distance = {1'b0, lane_index} - {1'b0, symbol_context.point_first};
  assign point_selected = symbol_context.measured & ~point_distance[13] & (point_distance[12:0] < 13'(point_span));

  // Carry the beat tags along the pipeline
  // The symbol context changes with the next symbol's first beat while this
  // symbol's last beats are still in flight, so each beat carries its own copy.
  logic        valid_stage            [1:8];
  logic [12:0] index_stage            [1:6];
  logic [11:0] window_index_stage     [1:8];
  logic        window_first_stage     [1:8];
  logic        window_last_stage      [1:8];
  logic        measured_stage         [1:8];
  logic        first_visit_stage      [1:8];
  logic [3:0]  number_stage           [1:6];
  logic        point_stage            [1:6];
  logic        upstream_stage         [1:6];
  logic        scattered_enable_stage [1:2];
  logic        sweep_active_stage     [1:2];
  logic [7:0]  sweep_index_stage      [1:6];
  logic [6:0]  sweep_phase_stage      [1:6];
  logic [2:0]  smooth_shift_stage     [1:6];
  logic [23:0] sample_stage           [1:2];
  logic        scattered_stage;
  logic        negative_stage         [2:6];

  // Carry the table request tags
  // Stage 6 requests the sum read, which reaches the sum macro pins and takes part in the
  // host's grant, so these tags have no asynchronous reset. The valid bits are cleared at the
  // edges in reset, and every use of the others is qualified by them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 8; stage++) begin
        valid_stage[stage] <= 1'b0;
      end
    end else begin
      valid_stage[1] <= lane_valid;
      for (int stage = 2; stage <= 8; stage++) begin
        valid_stage[stage] <= valid_stage[stage - 1];
      end
    end
  end

  // Carry the tags without reset
  // The window index repeats the low bits of the subcarrier index, so both go without reset
  // to let synthesis share the flops of stages 1 to 6.
  always_ff @(posedge clk) begin
    index_stage[1]        <= lane_index;
    window_index_stage[1] <= lane_window_index;
    measured_stage[1]     <= symbol_context.measured;
    first_visit_stage[1]  <= symbol_context.first_visit;
    for (int stage = 2; stage <= 8; stage++) begin
      window_index_stage[stage] <= window_index_stage[stage - 1];
      measured_stage[stage]     <= measured_stage[stage - 1];
      first_visit_stage[stage]  <= first_visit_stage[stage - 1];
    end
    for (int stage = 2; stage <= 6; stage++) begin
      index_stage[stage] <= index_stage[stage - 1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 8; stage++) begin
        window_first_stage[stage] <= 1'b0;
        window_last_stage[stage]  <= 1'b0;
      end
      for (int stage = 1; stage <= 6; stage++) begin
        number_stage[stage]       <= '0;
        point_stage[stage]        <= 1'b0;
        upstream_stage[stage]     <= 1'b0;
        sweep_index_stage[stage]  <= '0;
        sweep_phase_stage[stage]  <= '0;
        smooth_shift_stage[stage] <= '0;
      end
      for (int stage = 1; stage <= 2; stage++) begin
        scattered_enable_stage[stage] <= 1'b0;
        sweep_active_stage[stage]     <= 1'b0;
        sample_stage[stage]           <= '0;
      end
      for (int stage = 2; stage <= 6; stage++) begin
        negative_stage[stage] <= 1'b0;
      end
      scattered_stage <= 1'b0;
    end else begin
      window_first_stage[1]     <= beat_window_first;
      window_last_stage[1]      <= beat_window_last;
      number_stage[1]           <= symbol_context.number[3:0];
      point_stage[1]            <= point_selected;
      upstream_stage[1]         <= symbol_context.upstream;
      scattered_enable_stage[1] <= symbol_context.scattered_enable;
      sweep_active_stage[1]     <= symbol_context.sweep_active;
      sweep_index_stage[1]      <= symbol_context.sweep_index;
      sweep_phase_stage[1]      <= symbol_context.sweep_phase;
      smooth_shift_stage[1]     <= symbol_context.smooth_shift;
      sample_stage[1]           <= lane_sample;

      for (int stage = 2; stage <= 8; stage++) begin
        window_first_stage[stage] <= window_first_stage[stage - 1];
        window_last_stage[stage]  <= window_last_stage[stage - 1];
      end
      for (int stage = 2; stage <= 6; stage++) begin
        number_stage[stage]       <= number_stage[stage - 1];
        point_stage[stage]        <= point_stage[stage - 1];
        upstream_stage[stage]     <= upstream_stage[stage - 1];
        sweep_index_stage[stage]  <= sweep_index_stage[stage - 1];
        sweep_phase_stage[stage]  <= sweep_phase_stage[stage - 1];
        smooth_shift_stage[stage] <= smooth_shift_stage[stage - 1];
      end
      scattered_enable_stage[2] <= scattered_enable_stage[1];
      sweep_active_stage[2]     <= sweep_active_stage[1];
      sample_stage[2]           <= sample_stage[1];

      scattered_stage   <= pilot_scattered;
      negative_stage[2] <= pilot_negative;
      for (int stage = 3; stage <= 6; stage++) begin
        negative_stage[stage] <= negative_stage[stage - 1];
      end
    end
  end

  // Decode the map entry
  // A scattered pilot overrides classes 0 to 2. A class 3 subcarrier carries no
  // pilot, so it never updates its coefficient. A class 3 position of the sweep's
  // pattern still goes to the estimator as an anchor without update, because the
  // anchors beside it hold their coefficients up to it.
  logic [3:0] map_profile;
  logic [1:0] map_class;
  logic       continuous;
  logic       host_pilot;
  logic       scattered_update;
  logic       update;
  logic       anchor;
  logic       measured_subcarrier;

  assign map_profile         = map_entry[3:0];
  assign map_class           = map_entry[5:4];
  assign continuous          = ~scattered_stage & (map_class == 2'd1);
  assign host_pilot          = ~scattered_stage & (map_class == 2'd2);
  assign scattered_update    = scattered_stage & scattered_enable_stage[2] & (map_class != 2'd3);
  assign update              = scattered_update | continuous | host_pilot;
  assign anchor              = upstream_stage[2] ? host_pilot : (scattered_stage & scattered_enable_stage[2] & sweep_active_stage[2]);
  assign measured_subcarrier = (map_class != 2'd3) & (update | ((map_profile != 4'd0) & (map_profile != 4'd15)));

  // Replace the coefficient with a pilot update of the same entry that the read missed
  // Element 0 of pending_update is the update in the estimator's step register and element n
  // the one n cycles older, which is still on its way to the table. A beat that meets such an
  // update in stages 2 to 6 takes it for its own Newton step. Its equalizer keeps the read.
  // In stage 6 the estimator makes the swap itself, on step_match.
  logic        step_match [2:6];
  logic        formed_hit [2:6];
  logic        held_hit;
  logic        late_hit;
  logic [31:0] read_coefficient;

  // Compare the entries with the update's index a cycle early
  // The compare then starts from flops, and the estimator's request gates the match alone.
  always_ff @(posedge clk) begin
    for (int stage = 2; stage <= 6; stage++) begin
      step_match[stage] <= next_update_index == window_index_stage[stage - 1];
    end
  end

  always_comb begin
    for (int stage = 2; stage <= 6; stage++) begin
      formed_hit[stage] = pending_update[0].valid & step_match[stage];
    end
  end

  assign held_hit = pending_update[1].valid & (pending_update[1].window_index == window_index_stage[2]);
  assign late_hit = pending_update[2].valid & (pending_update[2].window_index == window_index_stage[2]);

  always_comb begin
    if (formed_hit[2]) begin
      read_coefficient = pending_update[0].w;
    end else if (held_hit) begin
      read_coefficient = pending_update[1].w;
    end else if (late_hit) begin
      read_coefficient = pending_update[2].w;
    end else begin
      read_coefficient = coef_read_data;
    end
  end

  logic        continuous_stage          [3:6];
  logic        update_stage              [3:6];
  logic        anchor_stage              [3:6];
  logic        measured_subcarrier_stage [3:8];
  logic [3:0]  profile_stage             [3:6];
  logic [31:0] coefficient_stage         [3:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 3; stage <= 6; stage++) begin
        continuous_stage[stage]  <= 1'b0;
        update_stage[stage]      <= 1'b0;
        anchor_stage[stage]      <= 1'b0;
        coefficient_stage[stage] <= '0;
      end
      for (int stage = 3; stage <= 8; stage++) begin
        measured_subcarrier_stage[stage] <= 1'b0;
      end
      for (int stage = 3; stage <= 6; stage++) begin
        profile_stage[stage] <= '0;
      end
    end else begin
      continuous_stage[3]          <= continuous;
      update_stage[3]              <= update;
      anchor_stage[3]              <= anchor;
      measured_subcarrier_stage[3] <= measured_subcarrier;
      profile_stage[3]             <= map_profile;
      coefficient_stage[3]         <= read_coefficient;

      for (int stage = 4; stage <= 6; stage++) begin
        continuous_stage[stage]  <= continuous_stage[stage - 1];
        update_stage[stage]      <= update_stage[stage - 1];
        anchor_stage[stage]      <= anchor_stage[stage - 1];
        coefficient_stage[stage] <= formed_hit[stage - 1] ? pending_update[0].w : coefficient_stage[stage - 1];
      end
      for (int stage = 4; stage <= 8; stage++) begin
        measured_subcarrier_stage[stage] <= measured_subcarrier_stage[stage - 1];
      end
      for (int stage = 4; stage <= 6; stage++) begin
        profile_stage[stage] <= profile_stage[stage - 1];
      end
    end
  end

  // Equalize, edges 3 and 4
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;

  equalizer u_equalizer (
    .clk   (clk),
    .rst_n (rst_n),
    .x_i   (sample_stage[2][11:0]),
    .x_q   (sample_stage[2][23:12]),
    .w_i   (coef_read_data[15:0]),
    .w_q   (coef_read_data[31:16]),
    .y_i   (y_i),
    .y_q   (y_q)
  );

  // Send the phase sample, edge 4
  assign cpe_sample.valid        = valid_stage[4];
  assign cpe_sample.continuous   = continuous_stage[4];
  assign cpe_sample.negative     = negative_stage[4];
  assign cpe_sample.window_first = window_first_stage[4];
  assign cpe_sample.window_last  = window_last_stage[4];
  assign cpe_sample.upstream     = upstream_stage[4];
  assign cpe_sample.y_i          = y_i;
  assign cpe_sample.y_q          = y_q;

  // Carry the symbol's phase to the derotator
  // The phase is taken at the window's first beat in the first stage, the edge after the
  // tracker applied it, because a symbol cut after one beat can be followed at once by one
  // of the other parity. It moves with that beat and is held from the third stage, since the
  // previous symbol's last beats are still ahead of the derotator until then. It is held as
  // Booth digits to keep the encoder off the derotator's adder path.
  logic [15:0] phase_cos_stage [1:2];
  logic [15:0] phase_sin_stage [1:2];
  mer_pkg::booth_digits_t symbol_cos_digits;
  mer_pkg::booth_digits_t symbol_sin_digits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 2; stage++) begin
        phase_cos_stage[stage] <= 16'sd16384;
        phase_sin_stage[stage] <= 16'sd0;
      end
      symbol_cos_digits <= mer_pkg::booth_encode(16'sd16384);
      symbol_sin_digits <= mer_pkg::booth_encode(16'sd0);
    end else begin
      if (valid_stage[1] && window_first_stage[1]) begin
        phase_cos_stage[1] <= applied_cos;
        phase_sin_stage[1] <= applied_sin;
      end
      if (valid_stage[2] && window_first_stage[2]) begin
        phase_cos_stage[2] <= phase_cos_stage[1];
        phase_sin_stage[2] <= phase_sin_stage[1];
      end
      if (valid_stage[3] && window_first_stage[3]) begin
        symbol_cos_digits <= mer_pkg::booth_encode(phase_cos_stage[2]);
        symbol_sin_digits <= mer_pkg::booth_encode(phase_sin_stage[2]);
      end
    end
  end

  // Derotate, edges 5 and 6
  logic signed [18:0] rotated_i;
  logic signed [18:0] rotated_q;
  logic signed [15:0] z_i;
  logic signed [15:0] z_q;

  derotator u_derotator (
    .clk        (clk),
    .rst_n      (rst_n),
    .y_i        (y_i),
    .y_q        (y_q),
    .cos_digits (symbol_cos_digits),
    .sin_digits (symbol_sin_digits),
    .rotated_i  (rotated_i),
    .rotated_q  (rotated_q),
    .z_i        (z_i),
    .z_q        (z_q)
  );

  // Send the pilot sample and the point record, edge 6
  // A scattered pilot of the first sweep takes the whole Newton step.
  assign pilot_sample.valid        = valid_stage[6];
  assign pilot_sample.window_first = window_first_stage[6];
  assign pilot_sample.window_last  = window_last_stage[6];
  assign pilot_sample.window_index = window_index_stage[6];
  assign pilot_sample.update       = update_stage[6];
  assign pilot_sample.anchor       = anchor_stage[6];
  assign pilot_sample.continuous   = continuous_stage[6];
  assign pilot_sample.negative     = negative_stage[6];
  assign pilot_sample.z_i          = z_i;
  assign pilot_sample.z_q          = z_q;
  assign pilot_sample.w_i          = coefficient_stage[6][15:0];
  assign pilot_sample.w_q          = coefficient_stage[6][31:16];
  assign pilot_sample.step_match   = step_match[6];
  assign pilot_sample.smooth_shift = (anchor_stage[6] & ~upstream_stage[6]) ? 3'd0 : smooth_shift_stage[6];
  assign pilot_sample.upstream     = upstream_stage[6];
  assign pilot_sample.sweep_index  = sweep_index_stage[6];
  assign pilot_sample.sweep_phase  = sweep_phase_stage[6];

  assign point_record.valid = valid_stage[6] & point_stage[6];
  assign point_record.data  = {4'd3, 7'd0, number_stage[6], profile_stage[6], index_stage[6], z_i, z_q};

  // Slice, edges 5 to 7
  logic signed [16:0] error_i;
  logic signed [16:0] error_q;

  slicer u_slicer (
    .clk       (clk),
    .rst_n     (rst_n),
    .profile   (profile_stage[4]),
    .pilot     (update_stage[6]),
    .negative  (negative_stage[6]),
    .rotated_i (rotated_i),
    .rotated_q (rotated_q),
    .z_i       (z_i),
    .z_q       (z_q),
    .error_i   (error_i),
    .error_q   (error_q)
  );

  // Square the error, edge 8
  logic [23:0] power;

  error_power u_error_power (
    .clk     (clk),
    .rst_n   (rst_n),
    .error_i (error_i),
    .error_q (error_q),
    .power   (power)
  );

  // Find the beats one to three cycles ahead that write the same sum
  // Their new sums reach the macro at or after this beat's read, so the sum bank adds the
  // power to the latest of them instead of the read data. Bit n - 1 stands for n cycles ahead.
  logic [2:0] sum_forward_stage [6:8];

  // Clear these at the edges in reset, since they select the sum macros' write data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 6; stage <= 8; stage++) begin
        sum_forward_stage[stage] <= '0;
      end
    end else begin
      for (int ahead = 1; ahead <= 3; ahead++) begin
        sum_forward_stage[6][ahead - 1] <= valid_stage[5 + ahead] & measured_stage[5 + ahead] &
                                           (window_index_stage[5 + ahead] == window_index_stage[5]);
      end
      sum_forward_stage[7] <= sum_forward_stage[6];
      sum_forward_stage[8] <= sum_forward_stage[7];
    end
  end

  // Read the old sum, sampled by the macro at edge 7
  // A first visit ignores the old sum, and a forwarded sum replaces it, so the read is
  // skipped. This also keeps the read off an entry that is written on the same edge.
  assign sum_read_valid        = valid_stage[6] & measured_stage[6] & ~first_visit_stage[6] & ~(|sum_forward_stage[6]);
  assign sum_read_window_index = window_index_stage[6];

  // Send the power to the sum bank, which adds it beside the macro at edge 9
  logic [23:0] counted_power;

  assign counted_power = measured_subcarrier_stage[8] ? power : 24'd0;

  assign sum_write_valid        = valid_stage[8] & measured_stage[8];
  assign sum_write_window_index = window_index_stage[8];
  assign sum_write_first        = first_visit_stage[8];
  assign sum_write_forward      = sum_forward_stage[8];
  assign sum_write_power        = counted_power;

  // Add up the lane total, edge 9
  logic [35:0] total_base;
  logic [12:0] count_base;

  assign total_base = window_first_stage[8] ? 36'd0 : lane_total;
  assign count_base = window_first_stage[8] ? 13'd0 : lane_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_total        <= '0;
      lane_count        <= '0;
      lane_totals_ready <= 1'b0;
    end else begin
      lane_totals_ready <= valid_stage[8] & measured_stage[8] & window_last_stage[8];
      if (valid_stage[8] && measured_stage[8]) begin
        lane_total <= total_base + 36'(counted_power);
        lane_count <= count_base + 13'(measured_subcarrier_stage[8]);
      end
    end
  end

endmodule

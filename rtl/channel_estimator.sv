// Channel estimator

module channel_estimator #(
  parameter int LANE  = 0,
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  mer_pkg::pilot_sample_t pilot_sample,
  output mer_pkg::anchor_t       own_anchor,
  input  mer_pkg::anchor_t       other_anchor,
  input  logic                   coef_init_active,
  output logic                   coef_write_valid,
  output logic [11:0]            coef_write_window_index,
  output logic [31:0]            coef_write_data,
  output mer_pkg::coef_update_t  pending_update [3],
  output logic [11:0]            next_update_index,
  output logic                   coef_fill_valid,
  output logic [11:0]            coef_fill_window_index,
  output logic [31:0]            coef_fill_data,
  input  logic [1:0]             host_claim,
  input  logic                   host_claim_bank
);

  localparam int SLOTS = 8;

  // Drop the quadrature error of a continuous pilot
  // A continuous pilot corrects only the gain, e_Q = 0, which is the update
  // for a pilot received with z_Q = 0.
  logic signed [15:0] pilot_z_q;

  assign pilot_z_q = pilot_sample.continuous ? 16'sd0 : signed'(pilot_sample.z_q);

  // Take the pilot update in the step register for a beat of the same entry
  // Both coefficients get their sum and difference, so the late request only selects.
  logic               newton_request;
  logic [31:0]        stage10_w;
  logic               step_forward;
  logic signed [16:0] sample_w_sum;
  logic signed [16:0] sample_w_difference;
  logic signed [16:0] step_w_sum;
  logic signed [16:0] step_w_difference;

  assign step_forward        = newton_request & pilot_sample.step_match;
  assign sample_w_sum        = 17'(signed'(pilot_sample.w_i)) + 17'(signed'(pilot_sample.w_q));
  assign sample_w_difference = 17'(signed'(pilot_sample.w_q)) - 17'(signed'(pilot_sample.w_i));
  assign step_w_sum          = 17'(signed'(stage10_w[15:0])) + 17'(signed'(stage10_w[31:16]));
  assign step_w_difference   = 17'(signed'(stage10_w[31:16])) - 17'(signed'(stage10_w[15:0]));

  // Form the pre-sums of the three-product multiply, edge 7
  logic               stage7_valid;
  logic               stage7_window_first;
  logic               stage7_window_last;
  logic               stage7_continuous;
  logic [11:0]        stage7_index;
  logic               stage7_update;
  logic               stage7_anchor;
  logic               stage7_negative;
  logic [2:0]         stage7_smooth_shift;
  logic               stage7_upstream;
  logic [7:0]         stage7_sweep_index;
  logic [6:0]         stage7_sweep_phase;
  logic signed [15:0] stage7_w_i;
  logic signed [15:0] stage7_w_q;
  logic signed [15:0] stage7_z_i;
  logic signed [15:0] stage7_z_q;
  logic signed [16:0] stage7_z_sum;
  logic signed [16:0] stage7_w_sum;
  logic signed [16:0] stage7_w_difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage7_valid        <= 1'b0;
      stage7_window_first <= 1'b0;
      stage7_window_last  <= 1'b0;
      stage7_continuous   <= 1'b0;
      stage7_index        <= '0;
      stage7_update       <= 1'b0;
      stage7_anchor       <= 1'b0;
      stage7_negative     <= 1'b0;
      stage7_smooth_shift <= '0;
      stage7_upstream     <= 1'b0;
      stage7_sweep_index  <= '0;
      stage7_sweep_phase  <= '0;
      stage7_w_i          <= '0;
      stage7_w_q          <= '0;
      stage7_z_i          <= '0;
      stage7_z_q          <= '0;
      stage7_z_sum        <= '0;
      stage7_w_sum        <= '0;
      stage7_w_difference <= '0;
    end else begin
      stage7_valid        <= pilot_sample.valid;
      stage7_window_first <= pilot_sample.window_first;
      stage7_window_last  <= pilot_sample.window_last;
      stage7_continuous   <= pilot_sample.continuous;
      stage7_index        <= pilot_sample.window_index;
      stage7_update       <= pilot_sample.update;
      stage7_anchor       <= pilot_sample.anchor;
      stage7_negative     <= pilot_sample.negative;
      stage7_smooth_shift <= pilot_sample.smooth_shift;
      stage7_upstream     <= pilot_sample.upstream;
      stage7_sweep_index  <= pilot_sample.sweep_index;
      stage7_sweep_phase  <= pilot_sample.sweep_phase;
      stage7_w_i          <= step_forward ? stage10_w[15:0] : pilot_sample.w_i;
      stage7_w_q          <= step_forward ? stage10_w[31:16] : pilot_sample.w_q;
      stage7_z_i          <= pilot_sample.z_i;
      stage7_z_q          <= pilot_z_q;
      stage7_z_sum        <= 17'(signed'(pilot_sample.z_i)) + 17'(pilot_z_q);
      stage7_w_sum        <= step_forward ? step_w_sum : sample_w_sum;
      stage7_w_difference <= step_forward ? step_w_difference : sample_w_difference;
    end
  end

  // Multiply W by z, edge 8
  // The Newton update is rewritten as u = 2^14 * W - s * (W * z), and W * z
  // takes three products: k1 - k2 is the real part and k1 + k3 the imaginary one.
  logic               stage8_valid;
  logic               stage8_window_first;
  logic               stage8_window_last;
  logic               stage8_continuous;
  logic [11:0]        stage8_index;
  logic               stage8_update;
  logic               stage8_anchor;
  logic               stage8_negative;
  logic [2:0]         stage8_smooth_shift;
  logic               stage8_upstream;
  logic [7:0]         stage8_sweep_index;
  logic [6:0]         stage8_sweep_phase;
  logic signed [15:0] stage8_w_i;
  logic signed [15:0] stage8_w_q;
  logic signed [32:0] stage8_k1;
  logic signed [32:0] stage8_k2;
  logic signed [32:0] stage8_k3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage8_valid        <= 1'b0;
      stage8_window_first <= 1'b0;
      stage8_window_last  <= 1'b0;
      stage8_continuous   <= 1'b0;
      stage8_index        <= '0;
      stage8_update       <= 1'b0;
      stage8_anchor       <= 1'b0;
      stage8_negative     <= 1'b0;
      stage8_smooth_shift <= '0;
      stage8_upstream     <= 1'b0;
      stage8_sweep_index  <= '0;
      stage8_sweep_phase  <= '0;
      stage8_w_i          <= '0;
      stage8_w_q          <= '0;
      stage8_k1           <= '0;
      stage8_k2           <= '0;
      stage8_k3           <= '0;
    end else begin
      stage8_valid        <= stage7_valid;
      stage8_window_first <= stage7_window_first;
      stage8_window_last  <= stage7_window_last;
      stage8_continuous   <= stage7_continuous;
      stage8_index        <= stage7_index;
      stage8_update       <= stage7_update;
      stage8_anchor       <= stage7_anchor;
      stage8_negative     <= stage7_negative;
      stage8_smooth_shift <= stage7_smooth_shift;
      stage8_upstream     <= stage7_upstream;
      stage8_sweep_index  <= stage7_sweep_index;
      stage8_sweep_phase  <= stage7_sweep_phase;
      stage8_w_i          <= stage7_w_i;
      stage8_w_q          <= stage7_w_q;
      stage8_k1           <= stage7_w_i * stage7_z_sum;
      stage8_k2           <= stage7_z_q * stage7_w_sum;
      stage8_k3           <= stage7_z_i * stage7_w_difference;
    end
  end

  // Form the Newton correction u, edge 9
  logic signed [33:0] product_i;
  logic signed [33:0] product_q;
  logic signed [34:0] scaled_w_i;
  logic signed [34:0] scaled_w_q;
  logic signed [34:0] correction_i;
  logic signed [34:0] correction_q;

  always_comb begin
    product_i  = 34'(stage8_k1) - 34'(stage8_k2);
    product_q  = 34'(stage8_k1) + 34'(stage8_k3);
    scaled_w_i = 35'(stage8_w_i) <<< 14;
    scaled_w_q = 35'(stage8_w_q) <<< 14;

    // Add W * z for a negative reference, subtract it for a positive one
    if (stage8_negative) begin
      correction_i = scaled_w_i + 35'(product_i);
      correction_q = scaled_w_q + 35'(product_q);
    end else begin
      correction_i = scaled_w_i - 35'(product_i);
      correction_q = scaled_w_q - 35'(product_q);
    end
  end

  logic               stage9_valid;
  logic               stage9_window_first;
  logic               stage9_window_last;
  logic               stage9_continuous;
  logic [11:0]        stage9_index;
  logic               stage9_update;
  logic               stage9_anchor;
  logic [2:0]         stage9_smooth_shift;
  logic               stage9_upstream;
  logic [7:0]         stage9_sweep_index;
  logic [6:0]         stage9_sweep_phase;
  logic signed [15:0] stage9_w_i;
  logic signed [15:0] stage9_w_q;
  logic signed [34:0] stage9_correction_i;
  logic signed [34:0] stage9_correction_q;

  // Take an update of the same entry two or three cycles ahead as the step's base
  // That update reaches the table after this pilot's read and too late for its product, so
  // the pilot adds its step, formed with the coefficient it read, to the update.
  logic        base_formed_hit;
  logic        base_held_hit;
  logic [31:0] stage8_base;

  assign base_formed_hit = pending_update[0].valid & (pending_update[0].window_index == stage8_index);
  assign base_held_hit   = pending_update[1].valid & (pending_update[1].window_index == stage8_index);

  always_comb begin
    if (base_formed_hit) begin
      stage8_base = pending_update[0].w;
    end else if (base_held_hit) begin
      stage8_base = pending_update[1].w;
    end else begin
      stage8_base = {stage8_w_q, stage8_w_i};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage9_valid        <= 1'b0;
      stage9_window_first <= 1'b0;
      stage9_window_last  <= 1'b0;
      stage9_continuous   <= 1'b0;
      stage9_index        <= '0;
      stage9_update       <= 1'b0;
      stage9_anchor       <= 1'b0;
      stage9_smooth_shift <= '0;
      stage9_upstream     <= 1'b0;
      stage9_sweep_index  <= '0;
      stage9_sweep_phase  <= '0;
      stage9_w_i          <= '0;
      stage9_w_q          <= '0;
      stage9_correction_i <= '0;
      stage9_correction_q <= '0;
    end else begin
      stage9_valid        <= stage8_valid;
      stage9_window_first <= stage8_window_first;
      stage9_window_last  <= stage8_window_last;
      stage9_continuous   <= stage8_continuous;
      stage9_index        <= stage8_index;
      stage9_update       <= stage8_update;
      stage9_anchor       <= stage8_anchor;
      stage9_smooth_shift <= stage8_smooth_shift;
      stage9_upstream     <= stage8_upstream;
      stage9_sweep_index  <= stage8_sweep_index;
      stage9_sweep_phase  <= stage8_sweep_phase;
      stage9_w_i          <= stage8_base[15:0];
      stage9_w_q          <= stage8_base[31:16];
      stage9_correction_i <= correction_i;
      stage9_correction_q <= correction_q;
    end
  end

  // Smooth the coefficient, edge 10
  // An update of the same entry one cycle ahead is the base of this step.
  logic               step_base_hit;
  logic signed [15:0] base_i;
  logic signed [15:0] base_q;
  logic signed [34:0] rounding;
  logic signed [34:0] increment_i;
  logic signed [34:0] increment_q;
  logic signed [34:0] smoothed_i;
  logic signed [34:0] smoothed_q;
  logic signed [15:0] updated_i;
  logic signed [15:0] updated_q;

  always_comb begin
    rounding    = 35'sd1 <<< (5'd13 + 5'(stage9_smooth_shift));
    increment_i = (stage9_correction_i + rounding) >>> (5'd14 + 5'(stage9_smooth_shift));
    increment_q = (stage9_correction_q + rounding) >>> (5'd14 + 5'(stage9_smooth_shift));
    base_i      = step_base_hit ? signed'(pending_update[0].w[15:0]) : stage9_w_i;
    base_q      = step_base_hit ? signed'(pending_update[0].w[31:16]) : stage9_w_q;
    smoothed_i  = 35'(base_i) + increment_i;
    smoothed_q  = 35'(base_q) + increment_q;

    // Saturate to 16 bits
    if (smoothed_i > 35'sd32767) begin
      updated_i = 16'sh7fff;
    end else if (smoothed_i < -35'sd32768) begin
      updated_i = 16'sh8000;
    end else begin
      updated_i = 16'(smoothed_i);
    end

    if (smoothed_q > 35'sd32767) begin
      updated_q = 16'sh7fff;
    end else if (smoothed_q < -35'sd32768) begin
      updated_q = 16'sh8000;
    end else begin
      updated_q = 16'(smoothed_q);
    end
  end

  logic        stage10_valid;
  logic        stage10_window_first;
  logic        stage10_window_last;
  logic        stage10_continuous;
  logic [11:0] stage10_index;
  logic        stage10_update;
  logic        stage10_anchor;
  logic        stage10_upstream;
  logic [7:0]  stage10_sweep_index;
  logic [6:0]  stage10_sweep_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage10_valid        <= 1'b0;
      stage10_window_first <= 1'b0;
      stage10_window_last  <= 1'b0;
      stage10_continuous   <= 1'b0;
      stage10_index        <= '0;
      stage10_update       <= 1'b0;
      stage10_anchor       <= 1'b0;
      stage10_upstream     <= 1'b0;
      stage10_sweep_index  <= '0;
      stage10_sweep_phase  <= '0;
      stage10_w            <= '0;
    end else begin
      stage10_valid        <= stage9_valid;
      stage10_window_first <= stage9_window_first;
      stage10_window_last  <= stage9_window_last;
      stage10_continuous   <= stage9_continuous;
      stage10_index        <= stage9_index;
      stage10_update       <= stage9_update;
      stage10_anchor       <= stage9_anchor;
      stage10_upstream     <= stage9_upstream;
      stage10_sweep_index  <= stage9_sweep_index;
      stage10_sweep_phase  <= stage9_sweep_phase;
      stage10_w            <= {updated_q, updated_i};
    end
  end

  // Publish the anchor to the other estimator
  assign own_anchor.valid        = stage10_valid & stage10_anchor;
  assign own_anchor.vacant       = ~stage10_update;
  assign own_anchor.window_index = stage10_index;
  assign own_anchor.w_i          = stage10_w[15:0];
  assign own_anchor.w_q          = stage10_w[31:16];

  // Order the anchors of this beat
  // With two lanes the even subcarrier of a beat comes first. The two anchors
  // of one beat are adjacent, so only the gap that ends at the first one can
  // hold subcarriers.
  logic        own_first;
  logic        lower_valid;
  logic        lower_vacant;
  logic [11:0] lower_index;
  logic [31:0] lower_w;
  logic        upper_valid;
  logic        upper_vacant;
  logic [11:0] upper_index;
  logic [31:0] upper_w;

  assign own_first = (LANE == 0);

  always_comb begin
    if (own_first) begin
      lower_valid  = own_anchor.valid;
      lower_vacant = own_anchor.vacant;
      lower_index  = stage10_index;
      lower_w      = stage10_w;
      upper_valid  = other_anchor.valid;
      upper_vacant = other_anchor.vacant;
      upper_index  = other_anchor.window_index;
      upper_w      = {other_anchor.w_q, other_anchor.w_i};
    end else begin
      lower_valid  = other_anchor.valid;
      lower_vacant = other_anchor.vacant;
      lower_index  = other_anchor.window_index;
      lower_w      = {other_anchor.w_q, other_anchor.w_i};
      upper_valid  = own_anchor.valid;
      upper_vacant = own_anchor.vacant;
      upper_index  = stage10_index;
      upper_w      = stage10_w;
    end
  end

  // Track the last anchor of the symbol
  // A vacant anchor is a class 3 position of the sweep's pattern. Its coefficient is
  // meaningless, so the gaps on either side of it take the coefficient of their other end.
  logic        track_valid;
  logic        track_vacant;
  logic [11:0] track_index;
  logic [31:0] track_w;
  logic        base_valid;
  logic        beat_has_anchor;
  logic        gap_end_vacant;
  logic [11:0] gap_end_index;
  logic [31:0] gap_end_w;

  assign base_valid      = track_valid & ~(stage10_valid & stage10_window_first);
  assign beat_has_anchor = lower_valid | upper_valid;
  assign gap_end_vacant  = lower_valid ? lower_vacant : upper_vacant;
  assign gap_end_index   = lower_valid ? lower_index : upper_index;
  assign gap_end_w       = lower_valid ? lower_w : upper_w;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid  <= 1'b0;
      track_vacant <= 1'b0;
      track_index  <= '0;
      track_w      <= '0;
    end else begin
      track_valid <= base_valid | beat_has_anchor;
      if (beat_has_anchor) begin
        track_vacant <= upper_valid ? upper_vacant : lower_vacant;
        track_index  <= upper_valid ? upper_index : lower_index;
        track_w      <= upper_valid ? upper_w : lower_w;
      end
    end
  end

  // Withhold updates that interpolation will overwrite
  // In the downstream sweep the next anchor is due 128 above the last one, so a
  // pilot between them is taken to be interpolated when it arrives. Writing its
  // update as well would cost a second write slot for the same entry. Where that
  // anchor is vacant, the last one's fill writes the entry.
  logic        previous_valid;
  logic        previous_vacant;
  logic [11:0] previous_index;
  logic [11:0] previous_distance;
  logic [6:0]  sweep_offset;
  logic        unswept;
  logic        covered;

  always_comb begin
    if ((LANE == 1) && other_anchor.valid) begin
      previous_valid  = 1'b1;
      previous_vacant = other_anchor.vacant;
      previous_index  = other_anchor.window_index;
    end else begin
      previous_valid  = base_valid;
      previous_vacant = track_vacant;
      previous_index  = track_index;
    end
  end

  // Count the lead-in's pilots again at the sweep's end
  // The first 16 offsets of the pattern are visited during the lead-in, while the
  // anchors still converge, so their own pilot is the one 128 symbols later.
  logic [7:0] own_pilot_symbol;

  assign previous_distance = stage10_index - previous_index;
  assign sweep_offset      = 7'(stage10_index) - stage10_sweep_phase;
  assign own_pilot_symbol  = {sweep_offset < 7'd16, sweep_offset};
  assign unswept           = own_pilot_symbol > stage10_sweep_index;
  assign covered           = ~stage10_upstream & ~stage10_anchor & ~stage10_continuous & previous_valid & ~previous_vacant & (previous_distance < 12'd128) & (previous_index < 12'd3968) & unswept;
  assign newton_request    = stage10_valid & stage10_update & ~covered;

  // Mark the continuous pilots of the open gap
  // Interpolation leaves a continuous pilot's coefficient alone in both modes, so the phase
  // reference of the CPE tracker moves only at the pilot's own updates. Bit n - 1 of a
  // gap's mask stands for its step n. With two lanes, a pilot of the odd lane follows an
  // anchor of the even lane in the same beat and belongs to the gap after it.
  logic        own_parity;
  logic [11:0] mark_base;
  logic [11:0] mark_distance;
  logic [6:0]  mark_step;
  logic        mark;
  logic        mark_after_anchor;
  logic        mark_closing;
  logic [63:0] mark_vector;
  logic [63:0] open_mask;
  logic [63:0] closing_mask;
  logic [6:0]  open_marks;
  logic [6:0]  closing_marks;
  logic        open_restart;

  assign own_parity        = (LANES == 2) ? LANE[0] : stage10_index[0];
  assign mark_base         = previous_valid ? previous_index : 12'hfff;
  assign mark_distance     = stage10_index - mark_base;
  assign mark_step         = 7'((mark_distance + 12'(mark_base[0] != own_parity)) >> 1);
  assign mark              = stage10_valid & stage10_continuous & (mark_distance < 12'd128);
  assign mark_after_anchor = (LANE == 1) & other_anchor.valid;
  assign mark_vector       = mark ? (64'd1 << 6'(mark_step - 7'd1)) : 64'd0;
  assign open_restart      = stage10_valid & stage10_window_first;
  assign closing_mask      = (open_restart ? 64'd0 : open_mask) | (mark_after_anchor ? 64'd0 : mark_vector);
  assign mark_closing      = mark & ~mark_after_anchor;
  assign closing_marks     = (open_restart ? 7'd0 : open_marks) + 7'(mark_closing);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_mask  <= '0;
      open_marks <= '0;
    end else if (beat_has_anchor) begin
      open_mask  <= mark_after_anchor ? mark_vector : 64'd0;
      open_marks <= 7'(mark & mark_after_anchor);
    end else if (open_restart) begin
      open_mask  <= mark_vector;
      open_marks <= 7'(mark);
    end else begin
      open_mask  <= open_mask | mark_vector;
      open_marks <= open_marks + 7'(mark);
    end
  end

  // Count the windows modulo 2
  // A gap takes the count of the window it belongs to. In the store it is marked as a gap
  // of an earlier window when it joins after its window or when a window starts, so that
  // it stays ahead of the gaps of every later window, also after a symbol cut short.
  logic window_start;
  logic window_symbol;

  assign window_start = stage10_valid & stage10_window_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_symbol <= 1'b0;
    end else if (window_start) begin
      window_symbol <= ~window_symbol;
    end
  end

  // Hold the edge gaps of the downstream sweep for one cycle
  // The entries below the symbol's first anchor take its coefficient and those above its
  // last anchor take the last one's. An edge gap joins the store one cycle after its anchor
  // or after the window's last beat, where no other gap can arrive. A vacant anchor
  // follows every anchor below the top 128 entries, so the trailing edge opens only above
  // an anchor within them and ends at 4,096.
  logic        leading_open;
  logic        leading_valid;
  logic [11:0] leading_index;
  logic [31:0] leading_w;
  logic        leading_parity;
  logic [7:0]  leading_sweep_index;
  logic [6:0]  leading_sweep_phase;
  logic [63:0] leading_mask;
  logic [6:0]  leading_marks;
  logic        trailing_pending;
  logic        trailing_parity;
  logic [7:0]  trailing_sweep_index;
  logic [6:0]  trailing_sweep_phase;
  logic        trailing_symbol;
  logic        trailing_valid;

  assign leading_open   = ~stage10_upstream & ~base_valid & beat_has_anchor & ~gap_end_vacant;
  assign trailing_valid = trailing_pending & track_valid & ~track_vacant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leading_valid        <= 1'b0;
      leading_index        <= '0;
      leading_w            <= '0;
      leading_parity       <= 1'b0;
      leading_sweep_index  <= '0;
      leading_sweep_phase  <= '0;
      leading_mask         <= '0;
      leading_marks        <= '0;
      trailing_pending     <= 1'b0;
      trailing_parity      <= 1'b0;
      trailing_sweep_index <= '0;
      trailing_sweep_phase <= '0;
      trailing_symbol      <= 1'b0;
    end else begin
      leading_valid    <= leading_open;
      trailing_pending <= stage10_valid & stage10_window_last & ~stage10_upstream;
      if (leading_open) begin
        leading_index       <= gap_end_index;
        leading_w           <= gap_end_w;
        leading_parity      <= own_parity;
        leading_sweep_index <= stage10_sweep_index;
        leading_sweep_phase <= stage10_sweep_phase;
        leading_mask        <= closing_mask;
        leading_marks       <= closing_marks;
      end
      if (stage10_valid && stage10_window_last) begin
        trailing_parity      <= own_parity;
        trailing_sweep_index <= stage10_sweep_index;
        trailing_sweep_phase <= stage10_sweep_phase;
        trailing_symbol      <= window_symbol;
      end
    end
  end

  // Describe the gap that opens in this cycle
  // A gap is stepped upwards over the subcarriers of its lane's parity. Step n writes
  // start + 2n - 1, or start + 2n when the start has that parity. The leading edge starts
  // at index -1 and the trailing edge ends at 4,096. The count leaves out the continuous
  // pilots.
  logic [11:0] gap_start;
  logic [31:0] gap_start_w;
  logic [11:0] gap_origin;
  logic [11:0] gap_stop;
  logic [31:0] gap_stop_w;
  logic        gap_parity;
  logic [63:0] gap_mask;
  logic [6:0]  gap_marks;
  logic        gap_symbol;
  logic        gap_upstream;
  logic [7:0]  gap_sweep_index;
  logic [6:0]  gap_sweep_phase;
  logic        gap_opens;
  logic [11:0] gap_distance;
  logic [6:0]  gap_span;
  logic        gap_first_two;
  logic        gap_first_one;
  logic [6:0]  gap_steps;
  logic [6:0]  gap_count;
  logic        gap_new;

  always_comb begin
    if (trailing_valid) begin
      gap_start       = track_index;
      gap_start_w     = track_w;
      gap_origin      = {5'd0, track_index[6:0]};
      gap_stop        = 12'd128;
      gap_stop_w      = track_w;
      gap_parity      = trailing_parity;
      gap_mask        = open_mask;
      gap_marks       = open_marks;
      gap_symbol      = trailing_symbol;
      gap_upstream    = 1'b0;
      gap_sweep_index = trailing_sweep_index;
      gap_sweep_phase = trailing_sweep_phase;
    end else if (leading_valid) begin
      gap_start       = 12'hfff;
      gap_start_w     = leading_w;
      gap_origin      = 12'hfff;
      gap_stop        = leading_index;
      gap_stop_w      = leading_w;
      gap_parity      = leading_parity;
      gap_mask        = leading_mask;
      gap_marks       = leading_marks;
      gap_symbol      = window_symbol;
      gap_upstream    = 1'b0;
      gap_sweep_index = leading_sweep_index;
      gap_sweep_phase = leading_sweep_phase;
    end else begin
      gap_start       = track_index;
      gap_start_w     = track_vacant ? gap_end_w : track_w;
      gap_origin      = track_index;
      gap_stop        = gap_end_index;
      gap_stop_w      = gap_end_vacant ? track_w : gap_end_w;
      gap_parity      = own_parity;
      gap_mask        = closing_mask;
      gap_marks       = closing_marks;
      gap_symbol      = window_symbol;
      gap_upstream    = stage10_upstream;
      gap_sweep_index = stage10_sweep_index;
      gap_sweep_phase = stage10_sweep_phase;
    end
  end

  assign gap_opens     = trailing_valid | leading_valid | (base_valid & beat_has_anchor & ~(track_vacant & gap_end_vacant));
  assign gap_distance  = gap_stop - gap_origin;
  assign gap_span      = 7'(gap_distance - 12'd1);
  assign gap_first_two = (gap_start[0] == gap_parity);
  assign gap_first_one = ~gap_first_two;
  assign gap_steps     = 7'((8'(gap_span) + 8'(gap_first_one)) >> 1);
  assign gap_count     = gap_steps - gap_marks;
  assign gap_new       = gap_opens & (gap_distance >= 12'd2) & (gap_distance <= 12'd128) & (gap_steps != 7'd0);

  // Register the new gap before it joins the store
  // The gap's description and the store's eight load enables would not fit in one cycle.
  logic        new_valid;
  logic [6:0]  new_count;
  logic        new_symbol;
  logic        new_first_two;
  logic [11:0] new_start;
  logic [6:0]  new_span;
  logic [31:0] new_w_start;
  logic [31:0] new_w_end;
  logic        new_upstream;
  logic [7:0]  new_sweep_index;
  logic [6:0]  new_sweep_phase;
  logic [63:0] new_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_valid       <= 1'b0;
      new_count       <= '0;
      new_symbol      <= 1'b0;
      new_first_two   <= 1'b0;
      new_start       <= '0;
      new_span        <= '0;
      new_w_start     <= '0;
      new_w_end       <= '0;
      new_upstream    <= 1'b0;
      new_sweep_index <= '0;
      new_sweep_phase <= '0;
      new_mask        <= '0;
    end else begin
      new_valid <= gap_new;
      if (gap_new) begin
        new_count       <= gap_count;
        new_symbol      <= gap_symbol;
        new_first_two   <= gap_first_two;
        new_start       <= gap_start;
        new_span        <= gap_span;
        new_w_start     <= gap_start_w;
        new_w_end       <= gap_stop_w;
        new_upstream    <= gap_upstream;
        new_sweep_index <= gap_sweep_index;
        new_sweep_phase <= gap_sweep_phase;
        new_mask        <= gap_mask;
      end
    end
  end

  // Time the pilot's own write against the gap of the same beat
  // The even lane writes in the cycle before a gap that ends in this beat
  // joins the store, the odd lane in the cycle after. Either way the slot
  // taken belongs to a subcarrier outside that gap, so every gap finds as many
  // free slots as it has steps.
  logic        newton_valid;
  logic [11:0] newton_index;
  logic [31:0] newton_data;

  if ((LANES == 2) && (LANE == 1)) begin : gen_newton_late
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        newton_valid <= 1'b0;
        newton_index <= '0;
        newton_data  <= '0;
      end else begin
        newton_valid <= newton_request;
        newton_index <= stage10_index;
        newton_data  <= stage10_w;
      end
    end
  end else begin : gen_newton_early
    assign newton_valid = newton_request;
    assign newton_index = stage10_index;
    assign newton_data  = stage10_w;
  end

  // Write a one-step gap of the upstream mode on the pilot update's path
  // With host pilots on one parity a lane can open a one-step gap at every beat, which
  // would keep the fill path from the earlier window's gaps. Its one entry lies midway
  // between the anchors, W(q) = W'(p0) + ((W'(p1) - W'(p0) + 1) >>> 1), and goes out in
  // place of a pilot update when the lane has none in this cycle. Otherwise the gap joins
  // the store as usual.
  // Anchors 4 apart on the other parity give the same lane two steps every other beat,
  // which takes the fill path in every cycle. The lower step,
  // W'(p0) + ((W'(p1) - W'(p0) + 2) >>> 2), goes out the same way, and the gap joins
  // the store with its upper step alone. With one lane every anchor has the lane's
  // parity, so that case cannot arise and is left out of the build.
  logic               pass_ready;
  logic               pass_taken;
  logic               pass_lower;
  logic               pass_whole;
  logic               pass_split;
  logic [11:0]        pass_index;
  logic signed [17:0] pass_delta_i;
  logic signed [17:0] pass_delta_q;
  logic signed [15:0] pass_w_i;
  logic signed [15:0] pass_w_q;
  logic               write_valid;
  logic [1:0]         write_bank;
  logic               free_valid;
  logic [6:0]         store_count;
  logic [63:0]        store_mask;

  assign pass_lower   = (LANES == 2) & (new_count == 7'd2) & (new_span == 7'd3) & ~new_first_two;
  assign pass_ready   = new_valid & new_upstream & (((new_count == 7'd1) & ((new_span == 7'd1) | ((new_span == 7'd3) & new_first_two))) | (pass_lower & free_valid));
  assign pass_taken   = pass_ready & ~newton_valid;
  assign pass_whole   = pass_taken & ~pass_lower;
  assign pass_split   = pass_taken & pass_lower;
  assign pass_index   = new_start + ((new_span[1] & ~pass_lower) ? 12'd2 : 12'd1);
  assign pass_delta_i = 18'(signed'(new_w_end[15:0])) - 18'(signed'(new_w_start[15:0])) + (pass_lower ? 18'sd2 : 18'sd1);
  assign pass_delta_q = 18'(signed'(new_w_end[31:16])) - 18'(signed'(new_w_start[31:16])) + (pass_lower ? 18'sd2 : 18'sd1);
  assign pass_w_i     = 16'(18'(signed'(new_w_start[15:0])) + (pass_lower ? (pass_delta_i >>> 2) : (pass_delta_i >>> 1)));
  assign pass_w_q     = 16'(18'(signed'(new_w_start[31:16])) + (pass_lower ? (pass_delta_q >>> 2) : (pass_delta_q >>> 1)));
  assign write_valid  = newton_valid | pass_taken;
  assign write_bank   = newton_valid ? newton_index[1:0] : (new_start[1:0] + ((new_span[1] & ~pass_lower) ? 2'd2 : 2'd1));

  // Mark the lower step as written for the store
  assign store_count = pass_split ? 7'd1 : new_count;
  assign store_mask  = new_mask | 64'(pass_split);

  // Follow each pilot update until it lands in the table
  // Element 0 is the update in the step register and element n the one n cycles older. The
  // odd lane of two holds its update one cycle longer before the write port.
  assign step_base_hit = newton_request & (stage10_index == stage9_index);

  assign next_update_index = stage9_index;

  assign pending_update[0].valid        = newton_request;
  assign pending_update[0].window_index = stage10_index;
  assign pending_update[0].w            = stage10_w;

  if ((LANES == 2) && (LANE == 1)) begin : gen_pending_late
    assign pending_update[1].valid        = newton_valid;
    assign pending_update[1].window_index = newton_index;
    assign pending_update[1].w            = newton_data;
    assign pending_update[2].valid        = coef_write_valid;
    assign pending_update[2].window_index = coef_write_window_index;
    assign pending_update[2].w            = coef_write_data;
  end else begin : gen_pending_early
    assign pending_update[1].valid        = coef_write_valid;
    assign pending_update[1].window_index = coef_write_window_index;
    assign pending_update[1].w            = coef_write_data;
    assign pending_update[2]              = '0;
  end

  // Hold the open gaps
  logic        slot_valid       [SLOTS];
  logic [6:0]  slot_remaining   [SLOTS];
  logic        slot_first_two   [SLOTS];
  logic [11:0] slot_start       [SLOTS];
  logic [6:0]  slot_span        [SLOTS];
  logic [31:0] slot_w_start     [SLOTS];
  logic [31:0] slot_w_end       [SLOTS];
  logic        slot_upstream    [SLOTS];
  logic [7:0]  slot_sweep_index [SLOTS];
  logic [6:0]  slot_sweep_phase [SLOTS];
  logic [63:0] slot_mask        [SLOTS];
  logic [5:0]  slot_last        [SLOTS];
  logic        slot_started     [SLOTS];
  logic [2:0]  slot_age         [SLOTS];
  logic        slot_earlier     [SLOTS];
  logic        slot_behind      [SLOTS];
  logic [3:0]  slot_count;

  // Serve the gaps of the window before first, then the gap with the fewest steps left
  // Serving the shortest gap first keeps the number of open gaps small. The
  // active gap stays the first in this order while it is served, so the others
  // are searched only when it finishes or a gap ahead of it arrives. Equal gaps
  // are served in the order they arrived, because in the downstream sweep every
  // gap has the same length and a fixed order would leave one waiting. The age
  // of a gap is the number of older gaps in the store. While four or more gaps
  // wait, the window is ignored, so that short gaps of a window that starts
  // early cannot fill the store behind the window before.
  logic       active_valid;
  logic [2:0] active_slot;
  logic       crowded;

  // The second fill path, built with two lanes (see below)
  logic        second_valid;
  logic [2:0]  second_slot;
  logic        second_issue;
  logic        second_done;
  logic [2:0]  second_age;
  logic [6:0]  second_count;
  logic [5:0]  second_bit;
  logic        second_write;
  logic [1:0]  second_bank;
  logic        second_to_write;
  logic        second_to_fill;
  logic [11:0] second_write_index;
  logic [31:0] second_write_data;
  logic        active_next_preempt;
  logic        active_next_valid;
  logic [2:0]  active_next_slot;

  assign crowded = (slot_count >= 4'd4);

  // Find the first of the other gaps
  logic       candidate     [SLOTS];
  logic       level1_valid  [4];
  logic       level1_behind [4];
  logic [6:0] level1_count  [4];
  logic [2:0] level1_age    [4];
  logic [2:0] level1_slot   [4];
  logic       level2_valid  [2];
  logic       level2_behind [2];
  logic [6:0] level2_count  [2];
  logic [2:0] level2_age    [2];
  logic [2:0] level2_slot   [2];
  logic       other_valid;
  logic       other_behind;
  logic [6:0] other_count;
  logic [2:0] other_slot;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (LANES == 2) begin
        candidate[slot] = slot_valid[slot] & ~(active_valid & (active_slot == 3'(slot))) &
                          ~(second_valid & (second_slot == 3'(slot)));
      end else begin
        candidate[slot] = slot_valid[slot] & ~(active_valid & (active_slot == 3'(slot)));
      end
      slot_behind[slot] = ~crowded & ~slot_earlier[slot];
    end

    for (int pair = 0; pair < 4; pair++) begin
      if (candidate[2 * pair] && (!candidate[2 * pair + 1] || ({slot_behind[2 * pair], slot_remaining[2 * pair], slot_age[2 * pair]} < {slot_behind[2 * pair + 1], slot_remaining[2 * pair + 1], slot_age[2 * pair + 1]}))) begin
        level1_valid[pair]  = 1'b1;
        level1_behind[pair] = slot_behind[2 * pair];
        level1_count[pair]  = slot_remaining[2 * pair];
        level1_age[pair]    = slot_age[2 * pair];
        level1_slot[pair]   = 3'(2 * pair);
      end else begin
        level1_valid[pair]  = candidate[2 * pair + 1];
        level1_behind[pair] = slot_behind[2 * pair + 1];
        level1_count[pair]  = slot_remaining[2 * pair + 1];
        level1_age[pair]    = slot_age[2 * pair + 1];
        level1_slot[pair]   = 3'(2 * pair + 1);
      end
    end

    for (int pair = 0; pair < 2; pair++) begin
      if (level1_valid[2 * pair] && (!level1_valid[2 * pair + 1] || ({level1_behind[2 * pair], level1_count[2 * pair], level1_age[2 * pair]} < {level1_behind[2 * pair + 1], level1_count[2 * pair + 1], level1_age[2 * pair + 1]}))) begin
        level2_valid[pair]  = 1'b1;
        level2_behind[pair] = level1_behind[2 * pair];
        level2_count[pair]  = level1_count[2 * pair];
        level2_age[pair]    = level1_age[2 * pair];
        level2_slot[pair]   = level1_slot[2 * pair];
      end else begin
        level2_valid[pair]  = level1_valid[2 * pair + 1];
        level2_behind[pair] = level1_behind[2 * pair + 1];
        level2_count[pair]  = level1_count[2 * pair + 1];
        level2_age[pair]    = level1_age[2 * pair + 1];
        level2_slot[pair]   = level1_slot[2 * pair + 1];
      end
    end

    if (level2_valid[0] && (!level2_valid[1] || ({level2_behind[0], level2_count[0], level2_age[0]} < {level2_behind[1], level2_count[1], level2_age[1]}))) begin
      other_valid  = 1'b1;
      other_behind = level2_behind[0];
      other_count  = level2_count[0];
      other_slot   = level2_slot[0];
    end else begin
      other_valid  = level2_valid[1];
      other_behind = level2_behind[1];
      other_count  = level2_count[1];
      other_slot   = level2_slot[1];
    end
  end

  // Find a free slot for a new gap
  logic [2:0] free_slot;

  always_comb begin
    free_valid = 1'b0;
    free_slot  = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_valid[slot]) begin
        free_valid = 1'b1;
        free_slot  = 3'(slot);
      end
    end
  end

  // Step the active gap while its bank is free
  // A pilot's own write always takes its bank, so the interpolation pipeline
  // holds for that cycle when its write is ready for the same bank. Within one
  // symbol the next cycle's pilot write is for the other bank. A continuous pilot has
  // already spent its entry's cycle on its own write, so the stepper passes
  // over its step without a cycle of its own. A gap is written from the bottom
  // up, in the order in which the next symbol reads it. A slot counts the steps
  // left to write and keeps the bit of the step last written. The next step is
  // the lowest open bit, above that bit once the gap has started, which exists
  // while steps are left.
  logic        slope_valid;
  logic [11:0] slope_index;
  logic        bank_taken;
  logic        bank_claimed;
  logic        advance;
  logic        issue;
  logic [6:0]  active_count;
  logic [5:0]  active_last;
  logic        active_started;
  logic [5:0]  active_bit;
  logic [2:0]  active_age;
  logic [63:0] active_mask;
  logic        active_done;
  logic        arrival;

  // Find the lowest bit above the last step that is not a continuous pilot
  // Bit n stands for step n + 1. The search runs over eight groups of eight
  // bits side by side: each group finds its own lowest open bit, and the
  // lowest group with an open bit gives the step. Above the last step is whole
  // groups above its group and the bits above its position in it.
  logic [63:0] active_open;
  logic [7:0]  group_open;
  logic [7:0]  group_first;
  logic [2:0]  group_position [8];

  always_comb begin
    logic lower;
    logic below;

    for (int g = 0; g < 8; g++) begin
      for (int n = 0; n < 8; n++) begin
        active_open[8 * g + n] = ~active_mask[8 * g + n] &
                                 (~active_started | (3'(g) > active_last[5:3]) | ((3'(g) == active_last[5:3]) & (3'(n) > active_last[2:0])));
      end
      group_open[g] = |active_open[8 * g +: 8];
    end

    lower = 1'b0;
    for (int g = 0; g < 8; g++) begin
      group_first[g] = group_open[g] & ~lower;
      lower          = lower | group_open[g];
    end

    for (int g = 0; g < 8; g++) begin
      group_position[g] = '0;
      below             = 1'b0;
      for (int n = 0; n < 8; n++) begin
        if (active_open[8 * g + n] && !below) group_position[g] = 3'(n);
        below = below | active_open[8 * g + n];
      end
    end

    active_bit = '0;
    for (int g = 0; g < 8; g++) begin
      if (group_first[g]) active_bit = active_bit | {3'(g), group_position[g]};
    end
  end

  if (LANES == 2) begin : gen_bank_taken_two
    assign bank_taken = (write_valid & (write_bank == slope_index[1:0])) | (second_write & (second_bank == slope_index[1:0]));
  end else begin : gen_bank_taken_one
    assign bank_taken = write_valid & (write_bank == slope_index[1:0]);
  end
  assign bank_claimed   = host_claim[slope_index[0]] & (host_claim_bank == slope_index[1]);
  assign advance        = ~(slope_valid & (bank_taken | bank_claimed));
  assign issue          = advance & active_valid;
  assign active_count   = slot_remaining[active_slot];
  assign active_last    = slot_last[active_slot];
  assign active_started = slot_started[active_slot];
  assign active_age     = slot_age[active_slot];
  assign active_mask    = slot_mask[active_slot];
  assign active_done    = issue & (active_count == 7'd1);
  assign arrival        = new_valid & (new_count != 7'd0) & free_valid & ~pass_whole;

  // Choose the next active gap
  logic       keep_valid;
  logic       keep_behind;
  logic [6:0] keep_count;
  logic [2:0] keep_slot;
  logic       new_behind;

  always_comb begin
    if (active_valid && !active_done) begin
      keep_valid  = 1'b1;
      keep_behind = slot_behind[active_slot];
      keep_count  = active_count - 7'(issue);
      keep_slot   = active_slot;
    end else begin
      keep_valid  = other_valid;
      keep_behind = other_behind;
      keep_count  = other_count;
      keep_slot   = other_slot;
    end
  end

  assign new_behind = ~crowded & (new_symbol == window_symbol);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      active_slot  <= '0;
    end else if (arrival && (!keep_valid || ({new_behind, store_count} < {keep_behind, keep_count}))) begin
      active_valid <= 1'b1;
      active_slot  <= free_slot;
    end else begin
      active_valid <= keep_valid;
      active_slot  <= keep_slot;
    end
  end

  // Update the gap store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_valid[slot]       <= 1'b0;
        slot_remaining[slot]   <= '0;
        slot_first_two[slot]   <= 1'b0;
        slot_start[slot]       <= '0;
        slot_span[slot]        <= '0;
        slot_w_start[slot]     <= '0;
        slot_w_end[slot]       <= '0;
        slot_upstream[slot]    <= 1'b0;
        slot_sweep_index[slot] <= '0;
        slot_sweep_phase[slot] <= '0;
        slot_mask[slot]        <= '0;
        slot_last[slot]        <= '0;
        slot_started[slot]     <= 1'b0;
        slot_age[slot]         <= '0;
        slot_earlier[slot]     <= 1'b0;
      end
      slot_count <= '0;
    end else begin
      if (issue) begin
        slot_remaining[active_slot] <= active_count - 7'd1;
        slot_last[active_slot]      <= active_bit;
        slot_started[active_slot]   <= 1'b1;
      end
      if (active_done) begin
        slot_valid[active_slot] <= 1'b0;
      end
      if ((LANES == 2) && second_issue) begin
        slot_remaining[second_slot] <= second_count - 7'd1;
        slot_last[second_slot]      <= second_bit;
        slot_started[second_slot]   <= 1'b1;
      end
      if ((LANES == 2) && second_done) begin
        slot_valid[second_slot] <= 1'b0;
      end

      // Age the younger gaps when one finishes, or two with two lanes
      if (LANES == 2) begin
        slot_count <= slot_count + 4'(arrival) - 4'(active_done) - 4'(second_done);
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (slot_valid[slot] && ((active_done && (slot_age[slot] > active_age)) || (second_done && (slot_age[slot] > second_age)))) begin
            slot_age[slot] <= slot_age[slot] - 3'(active_done && (slot_age[slot] > active_age)) - 3'(second_done && (slot_age[slot] > second_age));
          end
        end
      end else begin
        slot_count <= slot_count + 4'(arrival) - 4'(active_done);
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (active_done && slot_valid[slot] && (slot_age[slot] > active_age)) begin
            slot_age[slot] <= slot_age[slot] - 3'd1;
          end
        end
      end

      // Mark the waiting gaps as earlier when a window starts
      if (window_start) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          slot_earlier[slot] <= 1'b1;
        end
      end

      if (arrival) begin
        slot_valid[free_slot]       <= 1'b1;
        slot_remaining[free_slot]   <= store_count;
        slot_started[free_slot]     <= 1'b0;
        slot_first_two[free_slot]   <= new_first_two;
        slot_start[free_slot]       <= new_start;
        slot_span[free_slot]        <= new_span;
        slot_w_start[free_slot]     <= new_w_start;
        slot_w_end[free_slot]       <= new_w_end;
        slot_upstream[free_slot]    <= new_upstream;
        slot_sweep_index[free_slot] <= new_sweep_index;
        slot_sweep_phase[free_slot] <= new_sweep_phase;
        slot_mask[free_slot]        <= store_mask;
        if (LANES == 2) begin
          slot_age[free_slot]       <= 3'(slot_count - 4'(active_done) - 4'(second_done));
        end else begin
          slot_age[free_slot]       <= 3'(slot_count - 4'(active_done));
        end
        slot_earlier[free_slot]     <= (new_symbol != window_symbol) | window_start;
      end
    end
  end

  // Read out the step
  logic        step_valid;
  logic [11:0] step_start;
  logic [5:0]  step_bit;
  logic        step_first_two;
  logic [6:0]  step_span;
  logic [31:0] step_w_start;
  logic [31:0] step_w_end;
  logic        step_upstream;
  logic [7:0]  step_sweep_index;
  logic [6:0]  step_sweep_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid       <= 1'b0;
      step_start       <= '0;
      step_bit         <= '0;
      step_first_two   <= 1'b0;
      step_span        <= '0;
      step_w_start     <= '0;
      step_w_end       <= '0;
      step_upstream    <= 1'b0;
      step_sweep_index <= '0;
      step_sweep_phase <= '0;
    end else if (advance) begin
      step_valid       <= active_valid;
      step_start       <= slot_start[active_slot];
      step_bit         <= active_bit;
      step_first_two   <= slot_first_two[active_slot];
      step_span        <= slot_span[active_slot];
      step_w_start     <= slot_w_start[active_slot];
      step_w_end       <= slot_w_end[active_slot];
      step_upstream    <= slot_upstream[active_slot];
      step_sweep_index <= slot_sweep_index[active_slot];
      step_sweep_phase <= slot_sweep_phase[active_slot];
    end
  end

  // Tabulate R(d) = round(2^16 / d) by d - 1
  logic [15:0] reciprocal_table [128];

  for (genvar span = 0; span < 128; span++) begin : gen_reciprocal
    assign reciprocal_table[span] = 16'((2 * 65536 + span + 1) / (2 * (span + 1)));
  end

  // Apply the sweep rule and form the weight R(d) * (q - p0)
  logic [6:0]         step_offset;
  logic [11:0]        step_index;
  logic [6:0]         step_sweep_offset;
  logic               step_write;
  logic [15:0]        step_reciprocal;
  logic signed [16:0] step_weight;

  assign step_offset       = {step_bit, 1'b1} + 7'(step_first_two);
  assign step_index        = step_start + 12'(step_offset);
  assign step_sweep_offset = 7'(step_index) - step_sweep_phase;
  assign step_write        = step_upstream | ({step_sweep_offset < 7'd16, step_sweep_offset} > step_sweep_index);
  assign step_reciprocal   = reciprocal_table[step_span];
  assign step_weight       = 17'(signed'({1'b0, step_reciprocal}) * signed'({1'b0, step_offset}));

  logic               weight_valid;
  logic [11:0]        weight_index;
  logic signed [16:0] weight;
  logic signed [16:0] weight_delta_i;
  logic signed [16:0] weight_delta_q;
  logic [31:0]        weight_w_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid   <= 1'b0;
      weight_index   <= '0;
      weight         <= '0;
      weight_delta_i <= '0;
      weight_delta_q <= '0;
      weight_w_start <= '0;
    end else if (advance) begin
      weight_valid   <= step_valid & step_write;
      weight_index   <= step_index;
      weight         <= step_weight;
      weight_delta_i <= 17'(signed'(step_w_end[15:0])) - 17'(signed'(step_w_start[15:0]));
      weight_delta_q <= 17'(signed'(step_w_end[31:16])) - 17'(signed'(step_w_start[31:16]));
      weight_w_start <= step_w_start;
    end
  end

  // Multiply the coefficient difference by the weight
  logic signed [33:0] slope_i;
  logic signed [33:0] slope_q;
  logic [31:0]        slope_w_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_valid   <= 1'b0;
      slope_index   <= '0;
      slope_i       <= '0;
      slope_q       <= '0;
      slope_w_start <= '0;
    end else if (advance) begin
      slope_valid   <= weight_valid;
      slope_index   <= weight_index;
      slope_i       <= weight_delta_i * weight;
      slope_q       <= weight_delta_q * weight;
      slope_w_start <= weight_w_start;
    end
  end

  // Round and add the start coefficient
  logic signed [33:0] offset_i;
  logic signed [33:0] offset_q;
  logic signed [33:0] level_i;
  logic signed [33:0] level_q;
  logic signed [15:0] interp_i;
  logic signed [15:0] interp_q;

  always_comb begin
    offset_i = (slope_i + 34'sd32768) >>> 16;
    offset_q = (slope_q + 34'sd32768) >>> 16;
    level_i  = 34'(signed'(slope_w_start[15:0])) + offset_i;
    level_q  = 34'(signed'(slope_w_start[31:16])) + offset_q;

    // Saturate to 16 bits
    if (level_i > 34'sd32767) begin
      interp_i = 16'sh7fff;
    end else if (level_i < -34'sd32768) begin
      interp_i = 16'sh8000;
    end else begin
      interp_i = 16'(level_i);
    end

    if (level_q > 34'sd32767) begin
      interp_q = 16'sh7fff;
    end else if (level_q < -34'sd32768) begin
      interp_q = 16'sh8000;
    end else begin
      interp_q = 16'(level_q);
    end
  end

  // Keep the latest pilot update off older gaps
  // A symbol that closely follows a cut symbol can update an entry before the cut symbol's
  // gap writes it. The lane keeps its latest update, continuous pilots aside, with the
  // number of gaps then in the store or on the way to the table, and drops their writes
  // of that entry. An edge gap joins a cycle late, so one opened by an earlier beat is
  // counted ahead.
  logic        guard_new;
  logic [11:0] guard_index;
  logic [3:0]  guard_gaps;
  logic        guard_step;
  logic        guard_weight;
  logic        guard_slope;
  logic        guard_hit;
  logic [1:0]  guard_finished;

  assign guard_new = newton_request & ~stage10_continuous;
  assign guard_hit = guard_slope & (slope_index == guard_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_index  <= '0;
      guard_gaps   <= '0;
      guard_step   <= 1'b0;
      guard_weight <= 1'b0;
      guard_slope  <= 1'b0;
    end else begin
      if (LANES == 2) begin
        if (guard_new) begin
          guard_index <= stage10_index;
          guard_gaps  <= slot_count + 4'(arrival) - 4'(active_done) - 4'(second_done) + 4'(gap_new & (leading_valid | trailing_valid));
        end else if (guard_finished != 2'd0) begin
          guard_gaps <= guard_gaps - 4'(guard_finished);
        end
      end else begin
        if (guard_new) begin
          guard_index <= stage10_index;
          guard_gaps  <= slot_count + 4'(arrival) - 4'(active_done) + 4'(gap_new & (leading_valid | trailing_valid));
        end else if (active_done && (4'(active_age) < guard_gaps)) begin
          guard_gaps <= guard_gaps - 4'd1;
        end
      end

      // Mark the writes issued from the older gaps
      if (advance) begin
        guard_step   <= guard_new | (4'(active_age) < guard_gaps);
        guard_weight <= guard_new | guard_step;
        guard_slope  <= guard_new | guard_weight;
      end else begin
        guard_step   <= guard_new | guard_step;
        guard_weight <= guard_new | guard_weight;
        guard_slope  <= guard_new | guard_slope;
      end
    end
  end

  // Serve a second gap on a fill path of its own
  // With two lanes a lane can take its fill path in every cycle with gaps of the next symbol
  // (three steps every third beat with host pilots 6 apart), while the gaps that its earlier
  // window left, or a long gap that shorter ones overtake, wait behind them. A second
  // stepper and interpolator serves the gap that the fill path neither writes nor takes
  // next, those of an earlier window first and then the oldest. It keeps the gap until it
  // is done, or a gap of the current window until one of an earlier window waits. Its write
  // goes out on the pilot update's path when that path has no write, and otherwise on the
  // fill path's port, whose bank is then the other one. It takes its bank ahead of the fill
  // path and waits only for a write of the pilot update's path in its bank, or for a host
  // claim of its bank. With one lane the path is left out of the build.
  if (LANES == 2) begin : gen_second_path
    // Find the fill path's next gap, which this path leaves alone
    assign active_next_preempt = arrival & (~keep_valid | ({new_behind, store_count} < {keep_behind, keep_count}));
    assign active_next_valid   = active_next_preempt | keep_valid;
    assign active_next_slot    = active_next_preempt ? free_slot : keep_slot;

    // Count the gaps that finish on both paths for the guard
    assign guard_finished = 2'(active_done & (4'(active_age) < guard_gaps)) + 2'(second_done & (4'(second_age) < guard_gaps));

    // Choose the gap, away from the fill path's current and next gap
    logic       eligible [SLOTS];
    logic       pick_valid;
    logic [2:0] pick_slot;
    logic [3:0] pick_key;
    logic       advance_path;

    always_comb begin
      pick_valid = 1'b0;
      pick_slot  = '0;
      pick_key   = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        eligible[slot] = slot_valid[slot] &
                         ~(active_valid & (active_slot == 3'(slot))) &
                         ~(active_next_valid & (active_next_slot == 3'(slot))) &
                         ~(second_valid & (second_slot == 3'(slot)));
        if (eligible[slot] && (!pick_valid || ({~slot_earlier[slot], slot_age[slot]} < pick_key))) begin
          pick_valid = 1'b1;
          pick_slot  = 3'(slot);
          pick_key   = {~slot_earlier[slot], slot_age[slot]};
        end
      end
    end

    // Leave a gap of the current window for one of an earlier window, which then goes first
    logic switch_path;

    assign switch_path = second_valid & ~slot_earlier[second_slot] & pick_valid & slot_earlier[pick_slot];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second_valid <= 1'b0;
        second_slot  <= '0;
      end else if (second_valid && !second_done && !switch_path) begin
        second_valid <= 1'b1;
      end else begin
        second_valid <= pick_valid;
        second_slot  <= pick_slot;
      end
    end

    // Find the lowest open bit above the last step, as the fill path does
    logic [63:0] open_bits;
    logic [63:0] path_mask;
    logic [5:0]  path_last;
    logic        path_started;

    assign path_mask    = slot_mask[second_slot];
    assign path_last    = slot_last[second_slot];
    assign path_started = slot_started[second_slot];

    always_comb begin
      for (int n = 0; n < 64; n++) begin
        open_bits[n] = ~path_mask[n] & (~path_started | (6'(n) > path_last));
      end
      second_bit = '0;
      for (int n = 63; n >= 0; n--) begin
        if (open_bits[n]) second_bit = 6'(n);
      end
    end

    assign second_count = slot_remaining[second_slot];
    assign second_age   = slot_age[second_slot];
    assign second_issue = advance_path & second_valid;
    assign second_done  = second_issue & (second_count == 7'd1);

    // Read out the step
    logic        step_valid_e;
    logic [11:0] step_start_e;
    logic [5:0]  step_bit_e;
    logic        step_first_two_e;
    logic [6:0]  step_span_e;
    logic [31:0] step_w_start_e;
    logic [31:0] step_w_end_e;
    logic        step_upstream_e;
    logic [7:0]  step_sweep_index_e;
    logic [6:0]  step_sweep_phase_e;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        step_valid_e       <= 1'b0;
        step_start_e       <= '0;
        step_bit_e         <= '0;
        step_first_two_e   <= 1'b0;
        step_span_e        <= '0;
        step_w_start_e     <= '0;
        step_w_end_e       <= '0;
        step_upstream_e    <= 1'b0;
        step_sweep_index_e <= '0;
        step_sweep_phase_e <= '0;
      end else if (advance_path) begin
        step_valid_e       <= second_valid;
        step_start_e       <= slot_start[second_slot];
        step_bit_e         <= second_bit;
        step_first_two_e   <= slot_first_two[second_slot];
        step_span_e        <= slot_span[second_slot];
        step_w_start_e     <= slot_w_start[second_slot];
        step_w_end_e       <= slot_w_end[second_slot];
        step_upstream_e    <= slot_upstream[second_slot];
        step_sweep_index_e <= slot_sweep_index[second_slot];
        step_sweep_phase_e <= slot_sweep_phase[second_slot];
      end
    end

    // Apply the sweep rule and form the weight
    logic [6:0]         step_offset_e;
    logic [11:0]        step_index_e;
    logic [6:0]         step_sweep_offset_e;
    logic               step_write_e;
    logic signed [16:0] step_weight_e;

    assign step_offset_e       = {step_bit_e, 1'b1} + 7'(step_first_two_e);
    assign step_index_e        = step_start_e + 12'(step_offset_e);
    assign step_sweep_offset_e = 7'(step_index_e) - step_sweep_phase_e;
    assign step_write_e        = step_upstream_e | ({step_sweep_offset_e < 7'd16, step_sweep_offset_e} > step_sweep_index_e);
    assign step_weight_e       = 17'(signed'({1'b0, reciprocal_table[step_span_e]}) * signed'({1'b0, step_offset_e}));

    logic               weight_valid_e;
    logic [11:0]        weight_index_e;
    logic signed [16:0] weight_e;
    logic signed [16:0] weight_delta_i_e;
    logic signed [16:0] weight_delta_q_e;
    logic [31:0]        weight_w_start_e;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        weight_valid_e   <= 1'b0;
        weight_index_e   <= '0;
        weight_e         <= '0;
        weight_delta_i_e <= '0;
        weight_delta_q_e <= '0;
        weight_w_start_e <= '0;
      end else if (advance_path) begin
        weight_valid_e   <= step_valid_e & step_write_e;
        weight_index_e   <= step_index_e;
        weight_e         <= step_weight_e;
        weight_delta_i_e <= 17'(signed'(step_w_end_e[15:0])) - 17'(signed'(step_w_start_e[15:0]));
        weight_delta_q_e <= 17'(signed'(step_w_end_e[31:16])) - 17'(signed'(step_w_start_e[31:16]));
        weight_w_start_e <= step_w_start_e;
      end
    end

    // Multiply the coefficient difference by the weight
    logic               slope_valid_e;
    logic [11:0]        slope_index_e;
    logic signed [33:0] slope_i_e;
    logic signed [33:0] slope_q_e;
    logic [31:0]        slope_w_start_e;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slope_valid_e   <= 1'b0;
        slope_index_e   <= '0;
        slope_i_e       <= '0;
        slope_q_e       <= '0;
        slope_w_start_e <= '0;
      end else if (advance_path) begin
        slope_valid_e   <= weight_valid_e;
        slope_index_e   <= weight_index_e;
        slope_i_e       <= weight_delta_i_e * weight_e;
        slope_q_e       <= weight_delta_q_e * weight_e;
        slope_w_start_e <= weight_w_start_e;
      end
    end

    // Round, add the start coefficient and saturate
    logic signed [33:0] level_i_e;
    logic signed [33:0] level_q_e;
    logic signed [15:0] interp_i_e;
    logic signed [15:0] interp_q_e;

    always_comb begin
      level_i_e = 34'(signed'(slope_w_start_e[15:0])) + ((slope_i_e + 34'sd32768) >>> 16);
      level_q_e = 34'(signed'(slope_w_start_e[31:16])) + ((slope_q_e + 34'sd32768) >>> 16);
      if (level_i_e > 34'sd32767) begin
        interp_i_e = 16'sh7fff;
      end else if (level_i_e < -34'sd32768) begin
        interp_i_e = 16'sh8000;
      end else begin
        interp_i_e = 16'(level_i_e);
      end
      if (level_q_e > 34'sd32767) begin
        interp_q_e = 16'sh7fff;
      end else if (level_q_e < -34'sd32768) begin
        interp_q_e = 16'sh8000;
      end else begin
        interp_q_e = 16'(level_q_e);
      end
    end

    // Take the bank unless the pilot update's path writes it or the host claims it
    logic bank_taken_e;
    logic bank_claimed_e;

    assign second_bank   = slope_index_e[1:0];
    assign bank_taken_e   = write_valid & (write_bank == second_bank);
    assign bank_claimed_e = host_claim[second_bank[0]] & (host_claim_bank == second_bank[1]);
    assign advance_path   = ~(slope_valid_e & (bank_taken_e | bank_claimed_e));
    assign second_write  = slope_valid_e & advance_path;

    // Keep the latest pilot update off this path's writes of older gaps, as on the fill path
    logic guard_step_e;
    logic guard_weight_e;
    logic guard_slope_e;
    logic guard_hit_e;

    assign guard_hit_e = guard_slope_e & (slope_index_e == guard_index);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        guard_step_e   <= 1'b0;
        guard_weight_e <= 1'b0;
        guard_slope_e  <= 1'b0;
      end else if (advance_path) begin
        guard_step_e   <= guard_new | (4'(second_age) < guard_gaps);
        guard_weight_e <= guard_new | guard_step_e;
        guard_slope_e  <= guard_new | guard_weight_e;
      end else begin
        guard_step_e   <= guard_new | guard_step_e;
        guard_weight_e <= guard_new | guard_weight_e;
        guard_slope_e  <= guard_new | guard_slope_e;
      end
    end

    assign second_to_write    = second_write & ~write_valid & ~guard_hit_e;
    assign second_to_fill     = second_write & write_valid & ~guard_hit_e;
    assign second_write_index = slope_index_e;
    assign second_write_data  = {interp_q_e, interp_i_e};

    // Check the bound on a whole symbol's last write
    // The specification lets the last write of a whole symbol land at most 401 cycles after
    // its last beat, leaving out the cycles of host claims. The first write of a gap that
    // closes with the last beat lands at edge 17 and leaves the store at edge 13, so the
    // window's last step leaves it at edge 397 at the latest, and no gap of that window may
    // still be in the store at edge 398. Each gap carries the count of its window here; the
    // check starts at edge 11, when the last beat's pilot stage is seen, and counts the
    // cycles without a claim. Synthesis does not read it.
`ifndef SYNTHESIS
    localparam int LAST_STEP_CYCLES = 398 - 11;

    int window_number = 0;
    int slot_window [SLOTS];
    int tracked_window = -1;
    int tracked_cycles = 0;

    always @(posedge clk) begin
      if (!rst_n) begin
        tracked_window = -1;
      end else begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if ((tracked_window >= 0) && slot_valid[slot] && (slot_window[slot] == tracked_window)) begin
            assert (tracked_cycles < LAST_STEP_CYCLES)
              else $error("channel_estimator: a gap of a whole window is still in the store %0d cycles after its last beat", tracked_cycles + 11);
          end
        end
        if (arrival) begin
          slot_window[free_slot] = (new_symbol == window_symbol) ? window_number : window_number - 1;
        end
        if (stage10_valid && stage10_window_last) begin
          tracked_window = window_number;
          tracked_cycles = 0;
        end else if ((tracked_window >= 0) && (host_claim == 2'b00)) begin
          tracked_cycles++;
        end
        if (window_start) begin
          window_number++;
        end
      end
    end
`endif
  end else begin : gen_no_second_path
    assign active_next_preempt = 1'b0;
    assign active_next_valid   = 1'b0;
    assign active_next_slot    = '0;
    assign guard_finished      = '0;
    assign second_valid       = 1'b0;
    assign second_slot        = '0;
    assign second_issue       = 1'b0;
    assign second_done        = 1'b0;
    assign second_age         = '0;
    assign second_count       = '0;
    assign second_bit         = '0;
    assign second_write       = 1'b0;
    assign second_bank        = '0;
    assign second_to_write    = 1'b0;
    assign second_to_fill     = 1'b0;
    assign second_write_index = '0;
    assign second_write_data  = '0;
  end

  // Drive the write ports from registers
  // The table port compares the writes with a host access in the same cycle, and its grant
  // drives the macro pins, so the writes leave the estimator from flops. A pilot update and
  // an interpolation write in the same cycle are always for different banks. Writes that
  // meet a coefficient initialization are dropped. None of them is cleared by the
  // asynchronous reset, because the macros sample their pins after the edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_write_valid <= 1'b0;
      coef_fill_valid  <= 1'b0;
    end else begin
      if (LANES == 2) begin
        coef_write_valid <= (write_valid | second_to_write) & ~coef_init_active;
        coef_fill_valid  <= ((slope_valid & advance & ~guard_hit) | second_to_fill) & ~coef_init_active;
      end else begin
        coef_write_valid <= write_valid & ~coef_init_active;
        coef_fill_valid  <= slope_valid & advance & ~coef_init_active & ~guard_hit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (newton_valid) begin
      coef_write_window_index <= newton_index;
      coef_write_data         <= newton_data;
    end else if (pass_taken) begin
      coef_write_window_index <= pass_index;
      coef_write_data         <= {pass_w_q, pass_w_i};
    end else if ((LANES == 2) && second_write) begin
      coef_write_window_index <= second_write_index;
      coef_write_data         <= second_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (slope_valid && advance) begin
      coef_fill_window_index <= slope_index;
      coef_fill_data         <= {interp_q, interp_i};
    end else if ((LANES == 2) && second_write && write_valid) begin
      coef_fill_window_index <= second_write_index;
      coef_fill_data         <= second_write_data;
    end
  end

endmodule

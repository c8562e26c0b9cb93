// Subcarrier input and symbol tracking

module sc_input #(
  parameter int LANES = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     sc_tvalid,
  output logic                     sc_tready,
  input  logic [47:0]              sc_tdata,
  input  logic [13:0]              sc_tuser,

  input  logic                     control_upstream,
  input  logic                     control_fft_8k,
  input  logic                     control_window,
  input  logic [2:0]               control_smooth_shift,
  input  logic [6:0]               sp_offset,
  input  logic [12:0]              point_first,
  input  logic [3:0]               point_count,
  input  logic                     measure_start,
  input  logic                     measure_stop,
  input  logic                     coef_init_done,
  input  logic                     plc_lock_event,
  input  logic                     plc_locked,
  input  logic                     plc_band_pending,

  output logic                     beat_valid,
  output logic                     beat_start,
  output logic [12:0]              beat_index,
  output logic [47:0]              beat_data,
  output logic                     beat_in_window,
  output logic                     beat_window_first,
  output logic                     beat_window_last,
  output logic                     beat_last,
  output logic                     beat_fresh,
  output logic                     beat_mode_change,
  output mer_pkg::symbol_context_t symbol_context,
  output logic                     symbol_parity,

  output logic                     measuring,
  output logic [15:0]              symbol_count,
  output logic                     measurement_begins,
  output logic                     sweep_active,
  output logic [7:0]               sweep_index,
  output logic [6:0]               pilot_cycle
);

  // Accept every valid beat once the ready is up
  // The ready rises at the first edge after the reset is released and stays up. A flop of its
  // own drives the port, so the output does not leave through the reset's buffer tree.
  logic        ready;
  logic        accept;
  logic        start;
  logic [12:0] index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  assign sc_tready = ready;
  assign accept    = sc_tvalid & ready;
  assign start  = sc_tuser[13];
  assign index  = sc_tuser[12:0];

  // Frame the symbol and its window
  logic in_symbol;
  logic symbol_complete;
  logic framed;
  logic fft_8k_select;
  logic window_select;
  logic in_window;
  logic window_first;
  logic window_last;
  logic last;

  assign framed        = start | in_symbol;
  assign fft_8k_select = start ? control_fft_8k : symbol_context.fft_8k;
  assign window_select = start ? (control_window & control_fft_8k) : symbol_context.window;

  assign in_window    = framed & (index[12] == window_select);
  assign window_first = in_window & (index[11:0] == 12'h000);
  assign window_last  = in_window & (index[11:0] == 12'hFFE);
  assign last         = framed & (index == (fft_8k_select ? 13'd8190 : 13'd4094));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_symbol       <= 1'b0;
      symbol_complete <= 1'b0;
    end else if (accept) begin
      in_symbol <= framed & ~last;
      if (last) begin
        symbol_complete <= 1'b1;
      end else if (start) begin
        symbol_complete <= 1'b0;
      end
    end
  end

  // Count idle cycles after the last beat
  // The count stops at 64, which marks a first beat taken 65 or more cycles after that beat.
  logic [6:0] idle_count;
  logic       fresh;

  assign fresh = symbol_complete & idle_count[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= 7'd0;
    end else if (accept & last) begin
      idle_count <= 7'd0;
    end else if (!idle_count[6]) begin
      idle_count <= idle_count + 7'd1;
    end
  end

  // Register the beat
  // The valid flags and the index select and drive the map macro's address, which the macro
  // samples after the edge, so they are not cleared by the asynchronous reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid     <= 1'b0;
      beat_in_window <= 1'b0;
    end else begin
      beat_valid     <= accept;
      beat_in_window <= accept & in_window;
    end
  end

  // Flag a first beat whose mode differs from the previous symbol's
  // The symbol context still holds the previous symbol's mode at this first beat.
  logic mode_change;

  assign mode_change = control_upstream ^ symbol_context.upstream;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_start        <= 1'b0;
      beat_window_first <= 1'b0;
      beat_window_last  <= 1'b0;
      beat_last         <= 1'b0;
      beat_fresh        <= 1'b0;
      beat_mode_change  <= 1'b0;
    end else begin
      beat_start        <= accept & start;
      beat_window_first <= accept & window_first;
      beat_window_last  <= accept & window_last;
      beat_last         <= accept & last;
      beat_fresh        <= accept & start & fresh;
      beat_mode_change  <= accept & start & mode_change;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_index <= index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= 48'd0;
    end else if (accept) begin
      beat_data <= sc_tdata;
    end
  end

  // Hold commands for the next start
  // Commands wait for the next symbol start, and a waiting stop outranks a waiting start.
  logic start_pending;
  logic stop_pending;
  logic start_request;
  logic stop_request;
  logic restart;
  logic symbol_begins;

  assign symbol_begins = accept & start;
  assign start_request = measure_start | start_pending;
  assign stop_request  = measure_stop | stop_pending;
  assign restart       = start_request & ~stop_request;

  // Mark the start of a measurement for the drop counters
  // Registered, because the counters' clear takes most of a cycle to reach them: the counters
  // clear at the edge after the one at which SYMBOL_COUNT restarts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measurement_begins <= 1'b0;
    end else begin
      measurement_begins <= symbol_begins & restart;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      stop_pending  <= 1'b0;
    end else if (symbol_begins) begin
      start_pending <= 1'b0;
      stop_pending  <= 1'b0;
    end else begin
      start_pending <= start_request;
      stop_pending  <= stop_request;
    end
  end

  // Number the measured symbols
  logic        measured_next;
  logic [15:0] number_next;

  assign measured_next = restart | (~stop_request & symbol_context.measured);
  assign number_next   = restart ? 16'd0 : symbol_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= 16'd0;
    end else if (symbol_begins & measured_next) begin
      symbol_count <= number_next + 16'd1;
    end
  end

  // Count symbols since the lock
  // The count restarts in the first symbol that begins after the lock event and stays 0 while unlocked.
  // A symbol that begins between the locking band and the lock event is not locked, but it takes
  // c = 0 all the same, so the next symbol goes on with c = 1 and the count stays with the frame.
  logic       lock_pending;
  logic       lock_late;
  logic [6:0] cycle_next;
  logic       scattered_next;

  assign cycle_next     = (plc_locked & ~plc_lock_event & ~lock_pending) ? symbol_context.pilot_cycle + 7'd1 : {6'd0, plc_locked & lock_late};
  assign scattered_next = plc_locked & ~control_upstream;

  // Note a symbol that began after the locking band
  // The detector sees each start one cycle later, so the registered start covers that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_pending <= 1'b0;
      lock_late    <= 1'b0;
    end else if (symbol_begins) begin
      lock_pending <= 1'b0;
      lock_late    <= 1'b0;
    end else if (plc_lock_event) begin
      lock_pending <= 1'b1;
      lock_late    <= plc_band_pending | beat_start;
    end
  end

  // Choose parity and first visit
  // Every symbol visits its window from r = 0 up, so the entries that a measurement has visited form
  // a prefix, counted in beats for each parity. First visits run from the end of the prefix to the end
  // of the window, so a symbol cut short leaves the rest to the next symbol. The count steps a cycle
  // late from the registered beat to keep the compare off the stream input, so a start in that cycle
  // takes the step as made.
  logic        parity_next;
  logic        measured;
  logic        visit_step;
  logic [11:0] reach;
  logic        reach_empty;
  logic        previous_in_window;
  logic        reach_met;
  logic        first_visit_next;

  assign measured           = start ? measured_next : symbol_context.measured;
  assign visit_step         = beat_valid & beat_in_window & symbol_context.first_visit;
  assign previous_in_window = beat_index[12] == symbol_context.window;
  assign reach_met          = previous_in_window ? ({1'b0, beat_index[11:1]} + 12'd1 == reach) : (reach == 12'd0);
  assign first_visit_next   = measured & in_window & (start ? (restart | reach_empty) : (symbol_context.first_visit | reach_met));

  if (LANES == 1) begin : gen_one_lane
    logic        start_toggle;
    logic [11:0] reach_even;
    logic [11:0] reach_odd;
    logic        even_empty;
    logic        odd_empty;

    assign parity_next = scattered_next ? (cycle_next[0] ^ sp_offset[0]) : start_toggle;
    assign reach       = symbol_context.parity ? reach_odd : reach_even;
    assign even_empty  = (reach_even == 12'd0) & ~(visit_step & ~symbol_context.parity);
    assign odd_empty   = (reach_odd == 12'd0) & ~(visit_step & symbol_context.parity);
    assign reach_empty = parity_next ? odd_empty : even_empty;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        start_toggle <= 1'b0;
      end else if (symbol_begins) begin
        start_toggle <= ~start_toggle;
      end
    end

    // Extend the prefix of each parity
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reach_even <= 12'd0;
        reach_odd  <= 12'd0;
      end else if (symbol_begins & restart) begin
        reach_even <= 12'd0;
        reach_odd  <= 12'd0;
      end else if (visit_step) begin
        if (symbol_context.parity) begin
          reach_odd <= reach_odd + 12'd1;
        end else begin
          reach_even <= reach_even + 12'd1;
        end
      end
    end
  end else begin : gen_two_lanes
    assign parity_next = 1'b0;
    assign reach_empty = (reach == 12'd0) & ~visit_step;

    // Extend the prefix
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reach <= 12'd0;
      end else if (symbol_begins & restart) begin
        reach <= 12'd0;
      end else if (visit_step) begin
        reach <= reach + 12'd1;
      end
    end
  end

  // Track the first sweep
  logic       sweep_pending;
  logic       sweep_restart;
  logic       sweep_active_next;
  logic [7:0] sweep_index_next;
  logic [6:0] sweep_phase_next;

  // Restart the sweep on a new window
  // The table then holds the other window's coefficients.
  logic window_next;
  logic window_change;

  assign window_next       = control_window & control_fft_8k;
  assign window_change     = window_next != symbol_context.window;
  assign sweep_restart     = sweep_pending | plc_lock_event | coef_init_done | window_change;
  assign sweep_active_next = sweep_restart | (symbol_context.sweep_active & (symbol_context.sweep_index != 8'd143));
  assign sweep_phase_next  = sweep_restart ? sp_offset + cycle_next : symbol_context.sweep_phase;

  always_comb begin
    if (sweep_restart) begin
      sweep_index_next = 8'd0;
    end else if (symbol_context.sweep_active) begin
      sweep_index_next = symbol_context.sweep_index + 8'd1;
    end else begin
      sweep_index_next = symbol_context.sweep_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_pending <= 1'b0;
    end else if (symbol_begins) begin
      sweep_pending <= 1'b0;
    end else if (plc_lock_event | coef_init_done) begin
      sweep_pending <= 1'b1;
    end
  end

  // Take the symbol context
  // The first-visit flag alone follows every beat.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_context <= '0;
    end else if (symbol_begins) begin
      symbol_context.measured         <= measured_next;
      symbol_context.first_visit      <= first_visit_next;
      symbol_context.number           <= number_next;
      symbol_context.upstream         <= control_upstream;
      symbol_context.fft_8k           <= control_fft_8k;
      symbol_context.window           <= window_next;
      symbol_context.smooth_shift     <= control_smooth_shift;
      symbol_context.sp_offset        <= sp_offset;
      symbol_context.point_first      <= point_first;
      symbol_context.point_count      <= point_count;
      symbol_context.locked           <= plc_locked;
      symbol_context.scattered_enable <= scattered_next;
      symbol_context.pilot_cycle      <= cycle_next;
      symbol_context.parity           <= parity_next;
      symbol_context.sweep_active     <= sweep_active_next;
      symbol_context.sweep_index      <= sweep_index_next;
      symbol_context.sweep_phase      <= sweep_phase_next;
    end else if (accept) begin
      symbol_context.first_visit      <= first_visit_next;
    end
  end

  // Copy the parity for the table reads
  // With one lane the parity selects the group and entry of the lane's table reads, which reach
  // the macro pins, so this copy is cleared at the edges in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_parity <= 1'b0;
    end else if (symbol_begins) begin
      symbol_parity <= parity_next;
    end
  end

  // Report status
  assign measuring    = symbol_context.measured;
  assign sweep_active = symbol_context.sweep_active;
  assign sweep_index  = symbol_context.sweep_index;
  assign pilot_cycle  = symbol_context.pilot_cycle;

endmodule

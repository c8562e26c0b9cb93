// PLC preamble detector

module plc_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  logic        beat_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0] beat_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [47:0] beat_data,

  input  logic        plc_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0] plc_start,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]  plc_threshold,
  input  logic        plc_relock,

  output logic        plc_locked,
  output logic        plc_lock_event,
  output logic        plc_band_pending
);

  // Derive the differential preamble
  // Each subcarrier gets a column of seven bits, symbol 1 in bit 0.
  localparam logic [63:0] PREAMBLE = 64'hB5E319A64C7DF028;

  function automatic logic [55:0] expected_pattern();
    logic [55:0] pattern;
    for (int i = 0; i < 8; i++) begin
      for (int j = 1; j < 8; j++) begin
        pattern[7 * i + j - 1] = PREAMBLE[8 * j + i] ^ PREAMBLE[8 * (j - 1) + i];
      end
    end
    return pattern;
  endfunction

  localparam logic [55:0] EXPECTED = expected_pattern();

  // Find the PLC band
  logic [11:0] band_offset;
  logic        armed;
  logic        band_beat;
  logic        band_end;
  logic        evaluating;
  logic [3:0]  step;

  assign band_offset = beat_index[12:1] - plc_start[12:1];
  assign band_beat   = beat_valid & (armed | beat_start) & (band_offset[11:2] == 10'd0);
  assign band_end    = band_beat & (band_offset[1:0] == 2'd3);

  // Arm once per symbol
  // The flag also tells the input stage that a symbol began after the last band.
  assign plc_band_pending = armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (band_end) begin
      armed <= 1'b0;
    end else if (beat_start) begin
      armed <= 1'b1;
    end
  end

  // Step through I and Q of eight subcarriers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evaluating <= 1'b0;
      step       <= 4'd0;
    end else if (band_end) begin
      evaluating <= 1'b1;
      step       <= 4'd0;
    end else if (evaluating) begin
      evaluating <= (step != 4'd15);
      step       <= step + 4'd1;
    end
  end

  // Keep this and the previous symbol's samples
  // Both banks rotate by one subcarrier after each Q product, so the head always holds the
  // subcarrier under test and eight rotations leave this symbol's samples in the previous bank.
  logic        rotate;
  logic        current_clk;
  logic        previous_clk;
  logic [23:0] current [8];
  logic [23:0] previous [8];

  assign rotate = evaluating & step[0];

  clock_gate u_current_gate (
    .clk       (clk),
    .enable    (band_beat | rotate),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  clock_gate u_previous_gate (
    .clk       (clk),
    .enable    (rotate),
    .scan_en   (scan_en),
    .gated_clk (previous_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        current[i] <= 24'd0;
      end
    end else if (rotate) begin
      for (int i = 0; i < 7; i++) begin
        current[i] <= current[i + 1];
      end
      current[7] <= current[0];
    end else begin
      for (int i = 0; i < 6; i++) begin
        current[i] <= current[i + 2];
      end
      current[6] <= beat_data[23:0];
      current[7] <= beat_data[47:24];
    end
  end

  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        previous[i] <= 24'd0;
      end
    end else begin
      for (int i = 0; i < 7; i++) begin
        previous[i] <= previous[i + 1];
      end
      previous[7] <= current[0];
    end
  end

  // Multiply the head samples
  // The I product is one cycle older than the Q product of the same subcarrier.
  logic signed [11:0] current_part;
  logic signed [11:0] previous_part;
  logic signed [23:0] product;
  logic signed [23:0] product_i;
  logic               product_valid;
  logic               product_is_q;

  assign current_part  = step[0] ? current[0][23:12] : current[0][11:0];
  assign previous_part = step[0] ? previous[0][23:12] : previous[0][11:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product       <= 24'sd0;
      product_i     <= 24'sd0;
      product_valid <= 1'b0;
      product_is_q  <= 1'b0;
    end else begin
      product_valid <= evaluating;
      product_is_q  <= step[0];
      product       <= current_part * previous_part;
      product_i     <= product;
    end
  end

  // Take the sign of the correlation
  logic signed [24:0] correlation;
  logic               flip;
  logic               flip_valid;

  assign correlation = product_i + product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flip       <= 1'b0;
      flip_valid <= 1'b0;
    end else begin
      flip       <= (correlation < 25'sd0);
      flip_valid <= product_valid & product_is_q;
    end
  end

  // Shift the seven-symbol history
  logic       history_clk;
  logic [6:0] history [8];
  logic [6:0] column_next;
  logic [6:0] agreement;
  logic [2:0] agreement_count;
  logic [2:0] column;

  assign column_next = {flip, history[0][6:1]};
  assign agreement   = ~(column_next ^ EXPECTED[7 * column +: 7]);

  always_comb begin
    agreement_count = 3'd0;
    for (int j = 0; j < 7; j++) begin
      agreement_count = agreement_count + {2'd0, agreement[j]};
    end
  end

  clock_gate u_history_gate (
    .clk       (clk),
    .enable    (flip_valid),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        history[i] <= 7'd0;
      end
    end else begin
      for (int i = 0; i < 7; i++) begin
        history[i] <= history[i + 1];
      end
      history[7] <= column_next;
    end
  end

  // Add up the score
  logic [5:0] score;
  logic       score_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column      <= 3'd0;
      score       <= 6'd0;
      score_ready <= 1'b0;
    end else begin
      score_ready <= flip_valid & (column == 3'd7);
      if (flip_valid) begin
        column <= column + 3'd1;
        score  <= ((column == 3'd0) ? 6'd0 : score) + {3'd0, agreement_count};
      end
    end
  end

  // Decide the lock
  // The first band after reset or relock has no valid previous symbol, so a lock needs eight bands.
  logic [2:0] band_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_count     <= 3'd0;
      plc_locked     <= 1'b0;
      plc_lock_event <= 1'b0;
    end else if (plc_relock) begin
      band_count     <= 3'd0;
      plc_locked     <= 1'b0;
      plc_lock_event <= 1'b0;
    end else begin
      plc_lock_event <= 1'b0;
      if (score_ready) begin
        if (band_count != 3'd7) begin
          band_count <= band_count + 3'd1;
        end else if (plc_enable & ~plc_locked & (score >= plc_threshold)) begin
          plc_locked     <= 1'b1;
          plc_lock_event <= 1'b1;
        end
      end
    end
  end

endmodule

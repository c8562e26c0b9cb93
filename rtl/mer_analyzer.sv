// MER analyzer top level

module mer_analyzer #(
  parameter int LANES = 1
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  input  logic        sc_tvalid,
  output logic        sc_tready,
  input  logic [47:0] sc_tdata,
  input  logic [13:0] sc_tuser,

  output logic        res_tvalid,
  input  logic        res_tready,
  output logic [63:0] res_tdata,
  output logic        res_tlast,

  input  logic [15:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic        apb_pready,
  output logic [31:0] apb_prdata,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Resets
  logic core_rst_sync_n;
  logic apb_rst_sync_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_sync_n)
  );

  // APB side
  logic        xfer_request;
  logic [15:0] xfer_address;
  logic        xfer_write;
  logic [31:0] xfer_write_data;
  logic [3:0]  xfer_strobe;
  logic        xfer_acknowledge;
  logic [31:0] xfer_read_data;
  logic        xfer_error;
  logic        xfer_core_ready;
  logic        xfer_apb_ready;

  apb_slave u_apb_slave (
    .clk                 (apb_clk),
    .rst_n               (apb_rst_sync_n),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_pstrb           (apb_pstrb),
    .apb_pready          (apb_pready),
    .apb_prdata          (apb_prdata),
    .apb_pslverr         (apb_pslverr),
    .xfer_request        (xfer_request),
    .xfer_address        (xfer_address),
    .xfer_write          (xfer_write),
    .xfer_write_data     (xfer_write_data),
    .xfer_strobe         (xfer_strobe),
    .xfer_acknowledge    (xfer_acknowledge),
    .xfer_read_data      (xfer_read_data),
    .xfer_error          (xfer_error),
    .core_ready          (xfer_core_ready),
    .apb_ready           (xfer_apb_ready)
  );

  // Register file
  logic        control_upstream;
  logic        control_fft_8k;
  logic        control_window;
  logic        control_plc_enable;
  logic [2:0]  control_smooth_shift;
  logic [12:0] plc_start;
  logic [5:0]  plc_threshold;
  logic [6:0]  sp_offset;
  logic [12:0] point_first;
  logic [3:0]  point_count;
  logic        measure_start;
  logic        measure_stop;
  logic        plc_relock;
  logic        drop_count_clear;
  logic        measurement_begins;
  logic        drop_clear;
  logic        coef_init_active;
  logic [9:0]  coef_init_address;
  logic [31:0] coef_init_data;
  logic        coef_init_done;

  logic        plc_locked;
  logic        plc_lock_event;
  logic        plc_band_pending;
  logic        measuring;
  logic [15:0] symbol_count;
  logic        sweep_active;
  logic [7:0]  sweep_index;
  logic [6:0]  pilot_cycle;
  logic [15:0] summary_drops;
  logic [15:0] point_drops;
  logic [15:0] measured_phase;
  logic [15:0] applied_phase;

  logic        map_host_request;
  logic        map_host_write;
  logic [10:0] map_host_word;
  logic [31:0] map_host_write_data;
  logic [3:0]  map_host_strobe;
  logic        map_host_done;
  logic [31:0] map_host_read_data;

  logic        table_host_request [2];
  logic        table_host_write;
  logic        table_host_table;
  logic        table_host_bank;
  logic [9:0]  table_host_address;
  logic [31:0] table_host_write_data;
  logic [3:0]  table_host_strobe;
  logic        table_host_done [2];
  logic [1:0]  table_host_claim;
  logic [31:0] table_host_read_data [2];

  register_file u_register_file (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .scan_en               (scan_en),
    .xfer_request          (xfer_request),
    .xfer_address          (xfer_address),
    .xfer_write            (xfer_write),
    .xfer_write_data       (xfer_write_data),
    .xfer_strobe           (xfer_strobe),
    .xfer_acknowledge      (xfer_acknowledge),
    .xfer_read_data        (xfer_read_data),
    .xfer_error            (xfer_error),
    .apb_ready             (xfer_apb_ready),
    .core_ready            (xfer_core_ready),
    .control_upstream      (control_upstream),
    .control_fft_8k        (control_fft_8k),
    .control_window        (control_window),
    .control_plc_enable    (control_plc_enable),
    .control_smooth_shift  (control_smooth_shift),
    .plc_start             (plc_start),
    .plc_threshold         (plc_threshold),
    .sp_offset             (sp_offset),
    .point_first           (point_first),
    .point_count           (point_count),
    .measure_start         (measure_start),
    .measure_stop          (measure_stop),
    .plc_relock            (plc_relock),
    .drop_count_clear      (drop_count_clear),
    .coef_init_active      (coef_init_active),
    .coef_init_address     (coef_init_address),
    .coef_init_data        (coef_init_data),
    .coef_init_done        (coef_init_done),
    .plc_locked            (plc_locked),
    .measuring             (measuring),
    .symbol_count          (symbol_count),
    .sweep_active          (sweep_active),
    .sweep_index           (sweep_index),
    .pilot_cycle           (pilot_cycle),
    .summary_drops         (summary_drops),
    .point_drops           (point_drops),
    .measured_phase        (measured_phase),
    .applied_phase         (applied_phase),
    .map_host_request      (map_host_request),
    .map_host_write        (map_host_write),
    .map_host_word         (map_host_word),
    .map_host_write_data   (map_host_write_data),
    .map_host_strobe       (map_host_strobe),
    .map_host_done         (map_host_done),
    .map_host_read_data    (map_host_read_data),
    .table_host_request    (table_host_request),
    .table_host_write      (table_host_write),
    .table_host_table      (table_host_table),
    .table_host_bank       (table_host_bank),
    .table_host_address    (table_host_address),
    .table_host_write_data (table_host_write_data),
    .table_host_strobe     (table_host_strobe),
    .table_host_done       (table_host_done),
    .table_host_read_data  (table_host_read_data)
  );

  // Input register and symbol tracking
  logic        beat_valid;
  logic        beat_start;
  logic [12:0] beat_index;
  logic [47:0] beat_data;
  logic        beat_in_window;
  logic        beat_window_first;
  logic        beat_window_last;
  logic        beat_last;
  logic        beat_fresh;
  logic        beat_mode_change;
  mer_pkg::symbol_context_t symbol_context;
  logic        symbol_parity;

  sc_input #(
    .LANES (LANES)
  ) u_sc_input (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .sc_tvalid            (sc_tvalid),
    .sc_tready            (sc_tready),
    .sc_tdata             (sc_tdata),
    .sc_tuser             (sc_tuser),
    .control_upstream     (control_upstream),
    .control_fft_8k       (control_fft_8k),
    .control_window       (control_window),
    .control_smooth_shift (control_smooth_shift),
    .sp_offset            (sp_offset),
    .point_first          (point_first),
    .point_count          (point_count),
    .measure_start        (measure_start),
    .measure_stop         (measure_stop),
    .coef_init_done       (coef_init_done),
    .plc_lock_event       (plc_lock_event),
    .plc_locked           (plc_locked),
    .plc_band_pending     (plc_band_pending),
    .beat_valid           (beat_valid),
    .beat_start           (beat_start),
    .beat_index           (beat_index),
    .beat_data            (beat_data),
    .beat_in_window       (beat_in_window),
    .beat_window_first    (beat_window_first),
    .beat_window_last     (beat_window_last),
    .beat_last            (beat_last),
    .beat_fresh           (beat_fresh),
    .beat_mode_change     (beat_mode_change),
    .symbol_context       (symbol_context),
    .symbol_parity        (symbol_parity),
    .measuring            (measuring),
    .symbol_count         (symbol_count),
    .measurement_begins   (measurement_begins),
    .sweep_active         (sweep_active),
    .sweep_index          (sweep_index),
    .pilot_cycle          (pilot_cycle)
  );

  // PLC detector
  plc_detector u_plc_detector (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_start       (beat_start),
    .beat_index       (beat_index),
    .beat_data        (beat_data),
    .plc_enable       (control_plc_enable),
    .plc_start        (plc_start),
    .plc_threshold    (plc_threshold),
    .plc_relock       (plc_relock),
    .plc_locked       (plc_locked),
    .plc_lock_event   (plc_lock_event),
    .plc_band_pending (plc_band_pending)
  );

  // Pilot positions and reference signs
  logic [1:0] pilot_scattered;
  logic [1:0] pilot_negative;

  pilot_pattern u_pilot_pattern (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .beat_valid      (beat_valid),
    .beat_start      (beat_start),
    .beat_index      (beat_index),
    .symbol_context  (symbol_context),
    .pilot_scattered (pilot_scattered),
    .pilot_negative  (pilot_negative)
  );

  // Subcarrier map
  logic [7:0] map_entry [2];

  map_reader u_map_reader (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .beat_valid          (beat_valid),
    .beat_in_window      (beat_in_window),
    .beat_index          (beat_index),
    .map_entry           (map_entry),
    .host_request        (map_host_request),
    .host_write          (map_host_write),
    .host_word           (map_host_word),
    .host_write_data     (map_host_write_data),
    .host_strobe         (map_host_strobe),
    .host_done           (map_host_done),
    .host_read_data      (map_host_read_data)
  );

  // Lane inputs
  // With one lane the lane takes the subcarrier of the symbol's parity.
  logic        lane_valid    [2];
  logic [11:0] lane_window_index [2];
  logic [12:0] lane_index    [2];
  logic [23:0] lane_sample   [2];
  logic        lane_scattered [2];
  logic        lane_negative  [2];
  logic [7:0]  lane_map_entry [2];
  logic        lane_parity_q1;
  logic        lane_parity_q2;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      lane_parity_q1 <= 1'b0;
      lane_parity_q2 <= 1'b0;
    end else begin
      lane_parity_q1 <= symbol_context.parity;
      lane_parity_q2 <= lane_parity_q1;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane_inputs
    logic parity;
    logic parity_q1;
    logic parity_q2;

    assign parity    = (LANES == 2) ? lane[0] : symbol_parity;
    assign parity_q1 = (LANES == 2) ? lane[0] : lane_parity_q1;
    assign parity_q2 = (LANES == 2) ? lane[0] : lane_parity_q2;

    assign lane_valid[lane]        = beat_valid & beat_in_window;
    assign lane_index[lane]        = {beat_index[12:1], parity};
    assign lane_window_index[lane] = {beat_index[11:1], parity};
    assign lane_sample[lane]       = parity ? beat_data[47:24] : beat_data[23:0];
    assign lane_scattered[lane]    = parity_q1 ? pilot_scattered[1] : pilot_scattered[0];
    assign lane_negative[lane]     = parity_q1 ? pilot_negative[1] : pilot_negative[0];
    assign lane_map_entry[lane]    = parity_q2 ? map_entry[1] : map_entry[0];
  end

  // Lanes, estimators and table groups
  logic [15:0] applied_cos;
  logic [15:0] applied_sin;

  mer_pkg::cpe_sample_t   cpe_sample   [2];
  mer_pkg::point_record_t point_record [2];
  mer_pkg::pilot_sample_t pilot_sample [2];
  mer_pkg::anchor_t       anchor       [2];
  logic [35:0] lane_total [2];
  logic [12:0] lane_count [2];
  logic        lane_totals_ready [2];

  logic        coef_read_valid   [2];
  logic [11:0] coef_read_window_index [2];
  logic [31:0] coef_read_data    [2];
  logic        coef_write_valid  [2];
  logic [11:0] coef_write_window_index [2];
  logic [31:0] coef_write_data   [2];
  mer_pkg::coef_update_t pending_update [2][3];
  logic [11:0] next_update_index [2];
  logic        coef_fill_valid   [2];
  logic [11:0] coef_fill_window_index [2];
  logic [31:0] coef_fill_data    [2];
  logic        sum_read_valid    [2];
  logic [11:0] sum_read_window_index [2];
  logic        sum_write_valid   [2];
  logic [11:0] sum_write_window_index [2];
  logic        sum_write_first   [2];
  logic [2:0]  sum_write_forward [2];
  logic [23:0] sum_write_power   [2];

  // Group requests and read data
  logic        group_coef_read_valid   [2];
  logic [11:0] group_coef_read_window_index [2];
  logic [31:0] group_coef_read_data    [2];
  logic        group_coef_write_valid  [2];
  logic [11:0] group_coef_write_window_index [2];
  logic [31:0] group_coef_write_data   [2];
  logic        group_coef_fill_valid   [2];
  logic [11:0] group_coef_fill_window_index [2];
  logic [31:0] group_coef_fill_data    [2];
  logic        group_sum_read_valid    [2];
  logic [11:0] group_sum_read_window_index [2];
  logic        group_sum_write_valid   [2];
  logic [11:0] group_sum_write_window_index [2];
  logic        group_sum_write_first   [2];
  logic [2:0]  group_sum_write_forward [2];
  logic [23:0] group_sum_write_power   [2];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    mer_lane u_lane (
      .clk                    (core_clk),
      .rst_n                  (core_rst_sync_n),
      .lane_valid             (lane_valid[lane]),
      .lane_index             (lane_index[lane]),
      .lane_window_index      (lane_window_index[lane]),
      .lane_sample            (lane_sample[lane]),
      .beat_start             (beat_start),
      .beat_window_first      (beat_window_first),
      .beat_window_last       (beat_window_last),
      .symbol_context         (symbol_context),
      .pilot_scattered        (lane_scattered[lane]),
      .pilot_negative         (lane_negative[lane]),
      .map_entry              (lane_map_entry[lane]),
      .coef_read_valid        (coef_read_valid[lane]),
      .coef_read_window_index (coef_read_window_index[lane]),
      .coef_read_data         (coef_read_data[lane]),
      .pending_update         (pending_update[lane]),
      .next_update_index      (next_update_index[lane]),
      .applied_cos            (applied_cos),
      .applied_sin            (applied_sin),
      .cpe_sample             (cpe_sample[lane]),
      .pilot_sample           (pilot_sample[lane]),
      .point_record           (point_record[lane]),
      .sum_read_valid         (sum_read_valid[lane]),
      .sum_read_window_index  (sum_read_window_index[lane]),
      .sum_write_valid        (sum_write_valid[lane]),
      .sum_write_window_index (sum_write_window_index[lane]),
      .sum_write_first        (sum_write_first[lane]),
      .sum_write_forward      (sum_write_forward[lane]),
      .sum_write_power        (sum_write_power[lane]),
      .lane_total             (lane_total[lane]),
      .lane_count             (lane_count[lane]),
      .lane_totals_ready      (lane_totals_ready[lane])
    );

    channel_estimator #(
      .LANE  (lane),
      .LANES (LANES)
    ) u_channel_estimator (
      .clk                     (core_clk),
      .rst_n                   (core_rst_sync_n),
      .pilot_sample            (pilot_sample[lane]),
      .own_anchor              (anchor[lane]),
      .other_anchor            (anchor[(lane + 1) % 2]),
      .coef_init_active        (coef_init_active),
      .coef_write_valid        (coef_write_valid[lane]),
      .coef_write_window_index (coef_write_window_index[lane]),
      .coef_write_data         (coef_write_data[lane]),
      .pending_update          (pending_update[lane]),
      .next_update_index       (next_update_index[lane]),
      .coef_fill_valid         (coef_fill_valid[lane]),
      .coef_fill_window_index  (coef_fill_window_index[lane]),
      .coef_fill_data          (coef_fill_data[lane]),
      .host_claim              (table_host_claim),
      .host_claim_bank         (table_host_bank)
    );
  end

  // Tie off the second lane when only one is built
  if (LANES == 1) begin : gen_one_lane
    assign cpe_sample[1]             = '0;
    assign point_record[1]           = '0;
    assign pilot_sample[1]           = '0;
    assign anchor[1]                 = '0;
    assign lane_total[1]             = '0;
    assign lane_count[1]             = '0;
    assign lane_totals_ready[1]      = 1'b0;
    assign coef_read_valid[1]        = 1'b0;
    assign coef_read_window_index[1] = '0;
    assign coef_write_valid[1]       = 1'b0;
    assign coef_write_window_index[1] = '0;
    assign coef_write_data[1]        = '0;
    assign pending_update[1]         = '{default: '0};
    assign next_update_index[1]      = '0;
    assign coef_fill_valid[1]        = 1'b0;
    assign coef_fill_window_index[1] = '0;
    assign coef_fill_data[1]         = '0;
    assign sum_read_valid[1]         = 1'b0;
    assign sum_read_window_index[1]  = '0;
    assign sum_write_valid[1]        = 1'b0;
    assign sum_write_window_index[1] = '0;
    assign sum_write_first[1]        = 1'b0;
    assign sum_write_forward[1]      = '0;
    assign sum_write_power[1]        = '0;
  end

  // Route requests to the group of their window index
  // With two lanes lane g only ever addresses group g, so the routing reduces to wires.
  // Delay the group select to the edge after the read data
  logic coef_read_group_q1;
  logic coef_read_group_q;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      coef_read_group_q1 <= 1'b0;
      coef_read_group_q  <= 1'b0;
    end else begin
      coef_read_group_q1 <= coef_read_window_index[0][0];
      coef_read_group_q  <= coef_read_group_q1;
    end
  end

  for (genvar group = 0; group < 2; group++) begin : gen_group_routing
    if (LANES == 2) begin : gen_direct
      assign group_coef_read_valid[group]         = coef_read_valid[group];
      assign group_coef_read_window_index[group]  = coef_read_window_index[group];
      assign coef_read_data[group]                = group_coef_read_data[group];
      assign group_coef_write_valid[group]        = coef_write_valid[group];
      assign group_coef_write_window_index[group] = coef_write_window_index[group];
      assign group_coef_write_data[group]         = coef_write_data[group];
      assign group_coef_fill_valid[group]         = coef_fill_valid[group];
      assign group_coef_fill_window_index[group]  = coef_fill_window_index[group];
      assign group_coef_fill_data[group]          = coef_fill_data[group];
      assign group_sum_read_valid[group]          = sum_read_valid[group];
      assign group_sum_read_window_index[group]   = sum_read_window_index[group];
      assign group_sum_write_valid[group]         = sum_write_valid[group];
      assign group_sum_write_window_index[group]  = sum_write_window_index[group];
      assign group_sum_write_first[group]         = sum_write_first[group];
      assign group_sum_write_forward[group]       = sum_write_forward[group];
      assign group_sum_write_power[group]         = sum_write_power[group];
    end else begin : gen_routed
      assign group_coef_read_valid[group]         = coef_read_valid[0] & (coef_read_window_index[0][0] == group[0]);
      assign group_coef_read_window_index[group]  = coef_read_window_index[0];
      assign group_coef_write_valid[group]        = coef_write_valid[0] & (coef_write_window_index[0][0] == group[0]);
      assign group_coef_write_window_index[group] = coef_write_window_index[0];
      assign group_coef_write_data[group]         = coef_write_data[0];
      assign group_coef_fill_valid[group]         = coef_fill_valid[0] & (coef_fill_window_index[0][0] == group[0]);
      assign group_coef_fill_window_index[group]  = coef_fill_window_index[0];
      assign group_coef_fill_data[group]          = coef_fill_data[0];
      assign group_sum_read_valid[group]          = sum_read_valid[0] & (sum_read_window_index[0][0] == group[0]);
      assign group_sum_read_window_index[group]   = sum_read_window_index[0];
      assign group_sum_write_valid[group]         = sum_write_valid[0] & (sum_write_window_index[0][0] == group[0]);
      assign group_sum_write_window_index[group]  = sum_write_window_index[0];
      assign group_sum_write_first[group]         = sum_write_first[0];
      assign group_sum_write_forward[group]       = sum_write_forward[0];
      assign group_sum_write_power[group]         = sum_write_power[0];
    end
  end

  if (LANES == 1) begin : gen_routed_read_data
    assign coef_read_data[0] = coef_read_group_q ? group_coef_read_data[1] : group_coef_read_data[0];
    assign coef_read_data[1] = '0;
  end

  table_ports u_table_group0 (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .coef_read_valid     (group_coef_read_valid[0]),
    .coef_read_bank      (group_coef_read_window_index[0][1]),
    .coef_read_address   (group_coef_read_window_index[0][11:2]),
    .coef_read_data      (group_coef_read_data[0]),
    .coef_write_valid    (group_coef_write_valid[0]),
    .coef_write_bank     (group_coef_write_window_index[0][1]),
    .coef_write_address  (group_coef_write_window_index[0][11:2]),
    .coef_write_data     (group_coef_write_data[0]),
    .coef_fill_valid     (group_coef_fill_valid[0]),
    .coef_fill_bank      (group_coef_fill_window_index[0][1]),
    .coef_fill_address   (group_coef_fill_window_index[0][11:2]),
    .coef_fill_data      (group_coef_fill_data[0]),
    .coef_init_active    (coef_init_active),
    .coef_init_address   (coef_init_address),
    .coef_init_data      (coef_init_data),
    .sum_read_valid      (group_sum_read_valid[0]),
    .sum_read_bank       (group_sum_read_window_index[0][1]),
    .sum_read_address    (group_sum_read_window_index[0][11:2]),
    .sum_write_valid     (group_sum_write_valid[0]),
    .sum_write_bank      (group_sum_write_window_index[0][1]),
    .sum_write_address   (group_sum_write_window_index[0][11:2]),
    .sum_write_first     (group_sum_write_first[0]),
    .sum_write_forward   (group_sum_write_forward[0]),
    .sum_write_power     (group_sum_write_power[0]),
    .host_request        (table_host_request[0]),
    .host_write          (table_host_write),
    .host_table          (table_host_table),
    .host_bank           (table_host_bank),
    .host_address        (table_host_address),
    .host_write_data     (table_host_write_data),
    .host_strobe         (table_host_strobe),
    .host_done           (table_host_done[0]),
    .host_read_data      (table_host_read_data[0]),
    .host_claim          (table_host_claim[0]),
    .symbol_start        (beat_start)
  );

  table_ports u_table_group1 (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .coef_read_valid     (group_coef_read_valid[1]),
    .coef_read_bank      (group_coef_read_window_index[1][1]),
    .coef_read_address   (group_coef_read_window_index[1][11:2]),
    .coef_read_data      (group_coef_read_data[1]),
    .coef_write_valid    (group_coef_write_valid[1]),
    .coef_write_bank     (group_coef_write_window_index[1][1]),
    .coef_write_address  (group_coef_write_window_index[1][11:2]),
    .coef_write_data     (group_coef_write_data[1]),
    .coef_fill_valid     (group_coef_fill_valid[1]),
    .coef_fill_bank      (group_coef_fill_window_index[1][1]),
    .coef_fill_address   (group_coef_fill_window_index[1][11:2]),
    .coef_fill_data      (group_coef_fill_data[1]),
    .coef_init_active    (coef_init_active),
    .coef_init_address   (coef_init_address),
    .coef_init_data      (coef_init_data),
    .sum_read_valid      (group_sum_read_valid[1]),
    .sum_read_bank       (group_sum_read_window_index[1][1]),
    .sum_read_address    (group_sum_read_window_index[1][11:2]),
    .sum_write_valid     (group_sum_write_valid[1]),
    .sum_write_bank      (group_sum_write_window_index[1][1]),
    .sum_write_address   (group_sum_write_window_index[1][11:2]),
    .sum_write_first     (group_sum_write_first[1]),
    .sum_write_forward   (group_sum_write_forward[1]),
    .sum_write_power     (group_sum_write_power[1]),
    .host_request        (table_host_request[1]),
    .host_write          (table_host_write),
    .host_table          (table_host_table),
    .host_bank           (table_host_bank),
    .host_address        (table_host_address),
    .host_write_data     (table_host_write_data),
    .host_strobe         (table_host_strobe),
    .host_done           (table_host_done[1]),
    .host_read_data      (table_host_read_data[1]),
    .host_claim          (table_host_claim[1]),
    .symbol_start        (beat_start)
  );

  // Common phase error
  logic symbol_stale;

  cpe_tracker #(
    .LANES (LANES)
  ) u_cpe_tracker (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .cpe_sample       (cpe_sample),
    .beat_valid       (beat_valid),
    .beat_start       (beat_start),
    .beat_fresh       (beat_fresh),
    .beat_mode_change (beat_mode_change),
    .symbol_parity    (symbol_context.parity),
    .coef_init_active (coef_init_active),
    .applied_cos      (applied_cos),
    .applied_sin      (applied_sin),
    .applied_phase    (applied_phase),
    .symbol_stale     (symbol_stale),
    .measured_phase   (measured_phase)
  );

  // Summary and result stream
  logic        summary_valid;
  logic [63:0] summary_beat0;
  logic [63:0] summary_beat1;

  symbol_summary u_symbol_summary (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .beat_valid        (beat_valid),
    .beat_window_last  (beat_window_last),
    .symbol_context    (symbol_context),
    .symbol_stale      (symbol_stale),
    .applied_phase     (applied_phase),
    .lane_total        (lane_total),
    .lane_count        (lane_count),
    .lane_totals_ready (lane_totals_ready[0]),
    .summary_valid     (summary_valid),
    .summary_beat0     (summary_beat0),
    .summary_beat1     (summary_beat1)
  );

  // Clear the drop counters on a write to DROP_COUNT and at the start of each measurement
  assign drop_clear = drop_count_clear | measurement_begins;

  result_stream u_result_stream (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .summary_valid    (summary_valid),
    .summary_beat0    (summary_beat0),
    .summary_beat1    (summary_beat1),
    .point_record     (point_record),
    .res_tvalid       (res_tvalid),
    .res_tready       (res_tready),
    .res_tdata        (res_tdata),
    .res_tlast        (res_tlast),
    .drop_count_clear (drop_clear),
    .summary_drops    (summary_drops),
    .point_drops      (point_drops)
  );

endmodule

// Register file and host table access

module register_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        xfer_request,
  // The byte offset within a word is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] xfer_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        xfer_write,
  input  logic [31:0] xfer_write_data,
  input  logic [3:0]  xfer_strobe,
  output logic        xfer_acknowledge,
  output logic [31:0] xfer_read_data,
  output logic        xfer_error,
  input  logic        apb_ready,
  output logic        core_ready,

  output logic        control_upstream,
  output logic        control_fft_8k,
  output logic        control_window,
  output logic        control_plc_enable,
  output logic [2:0]  control_smooth_shift,
  output logic [12:0] plc_start,
  output logic [5:0]  plc_threshold,
  output logic [6:0]  sp_offset,
  output logic [12:0] point_first,
  output logic [3:0]  point_count,
  output logic        measure_start,
  output logic        measure_stop,
  output logic        plc_relock,
  output logic        drop_count_clear,
  output logic        coef_init_active,
  output logic [9:0]  coef_init_address,
  output logic [31:0] coef_init_data,
  output logic        coef_init_done,

  input  logic        plc_locked,
  input  logic        measuring,
  input  logic [15:0] symbol_count,
  input  logic        sweep_active,
  input  logic [7:0]  sweep_index,
  input  logic [6:0]  pilot_cycle,
  input  logic [15:0] summary_drops,
  input  logic [15:0] point_drops,
  input  logic [15:0] measured_phase,
  input  logic [15:0] applied_phase,

  output logic        map_host_request,
  output logic        map_host_write,
  output logic [10:0] map_host_word,
  output logic [31:0] map_host_write_data,
  output logic [3:0]  map_host_strobe,
  input  logic        map_host_done,
  input  logic [31:0] map_host_read_data,

  output logic        table_host_request [2],
  output logic        table_host_write,
  output logic        table_host_table,
  output logic        table_host_bank,
  output logic [9:0]  table_host_address,
  output logic [31:0] table_host_write_data,
  output logic [3:0]  table_host_strobe,
  input  logic        table_host_done [2],
  input  logic [31:0] table_host_read_data [2]
);

  localparam logic [31:0] BLOCK_ID        = 32'h4D45_5202;
  localparam logic [31:0] COEF_INIT_RESET = 32'h0000_1000;

  localparam logic [3:0] REG_ID              = 4'd0;
  localparam logic [3:0] REG_CONTROL         = 4'd1;
  localparam logic [3:0] REG_COMMAND         = 4'd2;
  localparam logic [3:0] REG_STATUS          = 4'd3;
  localparam logic [3:0] REG_COEF_INIT_VALUE = 4'd4;
  localparam logic [3:0] REG_PLC_START       = 4'd5;
  localparam logic [3:0] REG_PLC_THRESHOLD   = 4'd6;
  localparam logic [3:0] REG_SP_OFFSET       = 4'd7;
  localparam logic [3:0] REG_POINT_FIRST     = 4'd8;
  localparam logic [3:0] REG_POINT_COUNT     = 4'd9;
  localparam logic [3:0] REG_SYMBOL_COUNT    = 4'd10;
  localparam logic [3:0] REG_DROP_COUNT      = 4'd11;
  localparam logic [3:0] REG_PHASE           = 4'd12;

  // Synchronize the request and the APB side's ready flag
  logic request_synced;
  logic apb_ready_synced;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_request),
    .q     (request_synced)
  );

  sync_2ff u_apb_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_ready),
    .q     (apb_ready_synced)
  );

  // Wait for both synchronizers to fill after reset
  logic [1:0] settle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= 2'b00;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  // Report ready once the APB side has seen this side in reset and the request is low
  // The flag stays low until the APB side has dropped its ready flag, and with it any request
  // taken on its view from before the reset. A core reset too short for apb_clk to sample
  // therefore still reaches the APB side, and a request from before it is never served.
  logic core_ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready_q <= 1'b0;
    end else if (settle_q[1] & ~request_synced & ~apb_ready_synced) begin
      core_ready_q <= 1'b1;
    end
  end

  assign core_ready = core_ready_q;

  // Serve the request only while the APB side is out of reset and ready
  logic request_valid;

  assign request_valid = request_synced & apb_ready_synced & core_ready_q;

  // Capture the transfer on the core side
  // The request qualifies the capture. The ports work from these copies, so a transfer taken
  // after an APB reset cannot change an access that still waits at a port. The copies reach
  // the table and map macro pins, so the address, data and strobes have no reset and the
  // write flag is cleared at the edges in reset.
  logic [15:2] address_sampled;
  logic        write_sampled;
  logic [31:0] write_data_sampled;
  logic [3:0]  strobe_sampled;
  logic        busy;
  logic        captured;
  logic        capture;

  assign capture = request_valid & ~busy & ~captured;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_sampled <= 1'b0;
    end else if (capture) begin
      write_sampled <= xfer_write;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      address_sampled    <= xfer_address[15:2];
      write_data_sampled <= xfer_write_data;
      strobe_sampled     <= xfer_strobe;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= 1'b0;
    end else begin
      captured <= capture;
    end
  end

  // Decode the transfer
  logic       register_select;
  logic       map_select;
  logic       table_select;
  logic [3:0] register_index;

  assign register_index  = address_sampled[5:2];
  assign register_select = (address_sampled[15:6] == 10'h0) & (register_index <= REG_PHASE);
  assign map_select      = (address_sampled[15:13] == 3'b001);
  assign table_select    = (address_sampled[15:14] == 2'b01) | (address_sampled[15:14] == 2'b10);

  // Start a transfer once the previous handshake has closed
  logic acknowledge_q;
  logic map_request_q;
  logic table_request_q [2];
  logic cancelled_q;
  logic port_busy;
  logic start;
  logic direct_done;
  logic host_done;
  logic host_answer;

  logic direct_q;

  assign port_busy   = map_request_q | table_request_q[0] | table_request_q[1];
  assign busy        = acknowledge_q | port_busy | direct_q;
  assign start       = captured & request_valid & ~busy;
  assign direct_done = start & ~map_select & ~table_select;
  assign host_done   = (map_request_q & map_host_done) | (table_request_q[0] & table_host_done[0]) | (table_request_q[1] & table_host_done[1]);
  assign host_answer = host_done & request_valid & ~cancelled_q;

  // Hand table transfers to their port
  // Coefficients and sums are split into two groups by the lowest bit of the window index.
  // The requests drive the ports' grants and with them the macro enables, so they are cleared
  // at the edges in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_request_q      <= 1'b0;
      table_request_q[0] <= 1'b0;
      table_request_q[1] <= 1'b0;
    end else if (start) begin
      map_request_q      <= map_select;
      table_request_q[0] <= table_select & ~address_sampled[2];
      table_request_q[1] <= table_select & address_sampled[2];
    end else if (host_done) begin
      map_request_q      <= 1'b0;
      table_request_q[0] <= 1'b0;
      table_request_q[1] <= 1'b0;
    end
  end

  // Let a port access that an APB reset cut off finish unanswered
  // An issued access completes whole. Its acknowledge would otherwise answer the next transfer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancelled_q <= 1'b0;
    end else if (host_done) begin
      cancelled_q <= 1'b0;
    end else if (port_busy & ~request_valid) begin
      cancelled_q <= 1'b1;
    end
  end

  assign map_host_request      = map_request_q;
  assign map_host_write        = write_sampled;
  assign map_host_word         = address_sampled[12:2];
  assign map_host_write_data   = write_data_sampled;
  assign map_host_strobe       = strobe_sampled;

  assign table_host_request[0] = table_request_q[0];
  assign table_host_request[1] = table_request_q[1];
  assign table_host_write      = write_sampled;
  assign table_host_table      = address_sampled[15];
  assign table_host_bank       = address_sampled[3];
  assign table_host_address    = address_sampled[13:4];
  assign table_host_write_data = write_data_sampled;
  assign table_host_strobe     = strobe_sampled;

  // Read the registers
  logic [31:0] status_value;
  logic [31:0] register_value;
  logic [31:0] coef_init_value;
  logic [6:0]  control_q;
  logic [7:1]  plc_start_low_q;
  logic [12:8] plc_start_high_q;
  logic [5:0]  plc_threshold_q;
  logic [6:0]  sp_offset_q;
  logic [7:0]  point_first_low_q;
  logic [12:8] point_first_high_q;
  logic [3:0]  point_count_q;

  assign status_value  = {9'h0, pilot_cycle, sweep_index, 4'h0, sweep_active, measuring, coef_init_active, plc_locked};

  always_comb begin
    case (register_index)
      REG_ID:              register_value = BLOCK_ID;
      REG_CONTROL:         register_value = {25'h0, control_q};
      REG_STATUS:          register_value = status_value;
      REG_COEF_INIT_VALUE: register_value = coef_init_value;
      REG_PLC_START:       register_value = {19'h0, plc_start_high_q, plc_start_low_q, 1'b0};
      REG_PLC_THRESHOLD:   register_value = {26'h0, plc_threshold_q};
      REG_SP_OFFSET:       register_value = {25'h0, sp_offset_q};
      REG_POINT_FIRST:     register_value = {19'h0, point_first_high_q, point_first_low_q};
      REG_POINT_COUNT:     register_value = {28'h0, point_count_q};
      REG_SYMBOL_COUNT:    register_value = {16'h0, symbol_count};
      REG_DROP_COUNT:      register_value = {point_drops, summary_drops};
      REG_PHASE:           register_value = {applied_phase, measured_phase};
      default:             register_value = 32'h0;
    endcase
  end

  // Register the read multiplexer's result
  // The multiplexer's output is registered every cycle, so a direct transfer's value is the
  // one at the edge where the transfer starts, and the answer and its acknowledge follow one
  // core cycle later. The path from address_sampled through the multiplexer into the answer was
  // exactly one cycle, and it was the worst routed path of release 1.0.
  logic [31:0] register_value_q;

  always_ff @(posedge clk) begin
    register_value_q <= register_value;
  end

  // A direct transfer started at the last edge, and is answered at the next
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      direct_q <= 1'b0;
    end else begin
      direct_q <= direct_done;
    end
  end

  // Answer the transfer
  // Unmapped addresses answer one cycle after the start with an error and read as 0.
  logic [31:0] host_read_data;
  logic [31:0] read_data_q;
  logic        error_q;

  assign host_read_data = map_request_q ? map_host_read_data : (table_request_q[1] ? table_host_read_data[1] : table_host_read_data[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
    end else if (!request_valid) begin
      acknowledge_q <= 1'b0;
    end else if (direct_q | host_answer) begin
      acknowledge_q <= 1'b1;
    end
  end

  // Hold the answer under the acknowledge
  // No reset, because the APB side can still load the answer for two apb_clk edges after a
  // core reset has cleared the acknowledge. The decode and write_sampled hold from the capture
  // to the acknowledge, since no transfer is captured while one is busy.
  always_ff @(posedge clk) begin
    if (direct_q) begin
      read_data_q <= (register_select & ~write_sampled) ? register_value_q : 32'h0;
      error_q     <= ~register_select;
    end else if (host_answer) begin
      read_data_q <= write_sampled ? 32'h0 : host_read_data;
      error_q     <= 1'b0;
    end
  end

  assign xfer_acknowledge = acknowledge_q;
  assign xfer_read_data   = read_data_q;
  assign xfer_error       = error_q;

  // Write the configuration registers through one clock gate per byte
  // Open the gates during reset as well, because a flop behind a closed gate sees no clock
  // edge and simulation never applies its reset value if the reset had no falling edge.
  logic       register_write;
  logic [3:0] byte_write;
  logic       in_reset;

  assign register_write = direct_done & register_select & write_sampled;
  assign byte_write     = {4{register_write}} & strobe_sampled;
  assign in_reset       = ~rst_n;

  // Load CONTROL
  logic control_clk;

  clock_gate u_control_gate (
    .clk       (clk),
    .enable    ((byte_write[0] & (register_index == REG_CONTROL)) | in_reset),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_q <= 7'h0;
    end else begin
      control_q <= write_data_sampled[6:0];
    end
  end

  // Load COEF_INIT_VALUE
  for (genvar byte_lane = 0; byte_lane < 4; byte_lane++) begin : gen_coef_init_value
    logic       value_clk;
    logic [7:0] value_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    ((byte_write[byte_lane] & (register_index == REG_COEF_INIT_VALUE)) | in_reset),
      .scan_en   (scan_en),
      .gated_clk (value_clk)
    );

    always_ff @(posedge value_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= COEF_INIT_RESET[8*byte_lane +: 8];
      end else begin
        value_q <= write_data_sampled[8*byte_lane +: 8];
      end
    end

    assign coef_init_value[8*byte_lane +: 8] = value_q;
  end

  // Load PLC_START
  logic plc_start_low_clk;
  logic plc_start_high_clk;

  clock_gate u_plc_start_low_gate (
    .clk       (clk),
    .enable    ((byte_write[0] & (register_index == REG_PLC_START)) | in_reset),
    .scan_en   (scan_en),
    .gated_clk (plc_start_low_clk)
  );

  clock_gate u_plc_start_high_gate (
    .clk       (clk),
    .enable    ((byte_write[1] & (register_index == REG_PLC_START)) | in_reset),
    .scan_en   (scan_en),
    .gated_clk (plc_start_high_clk)
  );

  always_ff @(posedge plc_start_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      plc_start_low_q <= 7'h0;
    end else begin
      plc_start_low_q <= write_data_sampled[7:1];
    end
  end

  always_ff @(posedge plc_start_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      plc_start_high_q <= 5'h0;
    end else begin
      plc_start_high_q <= write_data_sampled[12:8];
    end
  end

  // Load PLC_THRESHOLD
  logic plc_threshold_clk;

  clock_gate u_plc_threshold_gate (
    .clk       (clk),
    .enable    ((byte_write[0] & (register_index == REG_PLC_THRESHOLD)) | in_reset),
    .scan_en   (scan_en),
    .gated_clk (plc_threshold_clk)
  );

  always_ff @(posedge plc_threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      plc_threshold_q <= 6'd52;
    end else begin
      plc_threshold_q <= write_data_sampled[5:0];
    end
  end

  // Load SP_OFFSET
  logic sp_offset_clk;

  clock_gate u_sp_offset_gate (
    .clk       (clk),
    .enable    ((byte_write[0] & (register_index == REG_SP_OFFSET)) | in_reset),
    .scan_en   (scan_en),
    .gated_clk (sp_offset_clk)
  );

  always_ff @(posedge sp_offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      sp_offset_q <= 7'h0;
    end else begin
      sp_offset_q <= write_data_sampled[6:0];
    end
  end

  // Load POINT_FIRST
  logic point_first_low_clk;
  logic point_first_high_clk;

  clock_gate u_point_first_low_gate (
    .clk       (clk),
    .enable    ((byte_write[0] & (register_index == REG_POINT_FIRST)) | in_reset),
    .scan_en   (scan_en),
    .gated_clk (point_first_low_clk)
  );

  clock_gate u_point_first_high_gate (
    .clk       (clk),
    .enable    ((byte_write[1] & (register_index == REG_POINT_FIRST)) | in_reset),
    .scan_en   (scan_en),
    .gated_clk (point_first_high_clk)
  );

  always_ff @(posedge point_first_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      point_first_low_q <= 8'h0;
    end else begin
      point_first_low_q <= write_data_sampled[7:0];
    end
  end

  always_ff @(posedge point_first_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      point_first_high_q <= 5'h0;
    end else begin
      point_first_high_q <= write_data_sampled[12:8];
    end
  end

  // Load POINT_COUNT
  logic point_count_clk;

  clock_gate u_point_count_gate (
    .clk       (clk),
    .enable    ((byte_write[0] & (register_index == REG_POINT_COUNT)) | in_reset),
    .scan_en   (scan_en),
    .gated_clk (point_count_clk)
  );

  always_ff @(posedge point_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      point_count_q <= 4'h0;
    end else begin
      point_count_q <= write_data_sampled[3:0];
    end
  end

  // Drive the settings
  assign control_upstream     = control_q[0];
  assign control_fft_8k       = control_q[1];
  assign control_window       = control_q[2];
  assign control_plc_enable   = control_q[3];
  assign control_smooth_shift = control_q[6:4];
  assign plc_start            = {plc_start_high_q, plc_start_low_q, 1'b0};
  assign plc_threshold        = plc_threshold_q;
  assign sp_offset            = sp_offset_q;
  assign point_first          = {point_first_high_q, point_first_low_q};
  assign point_count          = point_count_q;

  // Pulse the commands
  // MEASURE_STOP wins over a MEASURE_START written with it. A write to DROP_COUNT clears
  // both counters whatever its strobes.
  logic command_write;
  logic measure_start_q;
  logic measure_stop_q;
  logic plc_relock_q;
  logic drop_count_clear_q;
  logic coef_init_start;

  assign command_write   = byte_write[0] & (register_index == REG_COMMAND);
  assign coef_init_start = command_write & write_data_sampled[2] & ~coef_init_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_start_q    <= 1'b0;
      measure_stop_q     <= 1'b0;
      plc_relock_q       <= 1'b0;
      drop_count_clear_q <= 1'b0;
    end else begin
      measure_start_q    <= command_write & write_data_sampled[0] & ~write_data_sampled[1];
      measure_stop_q     <= command_write & write_data_sampled[1];
      plc_relock_q       <= command_write & write_data_sampled[3];
      drop_count_clear_q <= register_write & (register_index == REG_DROP_COUNT);
    end
  end

  assign measure_start    = measure_start_q;
  assign measure_stop     = measure_stop_q;
  assign plc_relock       = plc_relock_q;
  assign drop_count_clear = drop_count_clear_q;

  // Sweep the coefficient table
  // Both groups write both banks at one address, so 1,024 cycles cover all 4,096 entries.
  // The flag selects the coefficient macros' address, data and strobes, so it is cleared at
  // the edges in reset rather than at the reset's arrival, and the address has no reset.
  logic       coef_init_active_q;
  logic [9:0] coef_init_address_q;
  logic       coef_init_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_init_active_q <= 1'b0;
    end else if (coef_init_start) begin
      coef_init_active_q <= 1'b1;
    end else if (coef_init_active_q) begin
      coef_init_active_q <= (coef_init_address_q != 10'h3FF);
    end
  end

  always_ff @(posedge clk) begin
    if (coef_init_start) begin
      coef_init_address_q <= 10'h0;
    end else if (coef_init_active_q) begin
      coef_init_address_q <= coef_init_address_q + 10'h1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_init_done_q <= 1'b0;
    end else begin
      coef_init_done_q <= coef_init_active_q & (coef_init_address_q == 10'h3FF);
    end
  end

  assign coef_init_active  = coef_init_active_q;
  assign coef_init_address = coef_init_address_q;
  assign coef_init_data    = coef_init_value;
  assign coef_init_done    = coef_init_done_q;

  // Check that only this domain moves the handshake registers
  // Each may change only in the time step of a rising core_clk edge or while the core reset is
  // asserted. A change at any other point of the period, with the clock high or low, can only
  // come from the APB domain.
`ifndef SYNTHESIS
  realtime edge_time;

  always @(posedge clk) begin
    edge_time = $realtime;
  end

  always @(u_request_sync.sync_stage1_q or request_synced
           or u_apb_ready_sync.sync_stage1_q or apb_ready_synced or settle_q or core_ready_q
           or captured or address_sampled or write_sampled or write_data_sampled or strobe_sampled
           or map_request_q or table_request_q[0] or table_request_q[1] or cancelled_q or direct_q
           or acknowledge_q or read_data_q or error_q) begin
    assert (rst_n !== 1'b1 || $realtime == edge_time)
      else $error("register_file: a handshake register changed between core_clk edges");
  end
`endif

endmodule

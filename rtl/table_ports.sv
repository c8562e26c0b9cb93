// Coefficient and sum table ports of one group

module table_ports (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        coef_read_valid,
  input  logic        coef_read_bank,
  input  logic [9:0]  coef_read_address,
  output logic [31:0] coef_read_data,

  input  logic        coef_write_valid,
  input  logic        coef_write_bank,
  input  logic [9:0]  coef_write_address,
  input  logic [31:0] coef_write_data,

  input  logic        coef_fill_valid,
  input  logic        coef_fill_bank,
  input  logic [9:0]  coef_fill_address,
  input  logic [31:0] coef_fill_data,

  input  logic        coef_init_active,
  input  logic [9:0]  coef_init_address,
  input  logic [31:0] coef_init_data,

  input  logic        sum_read_valid,
  input  logic        sum_read_bank,
  input  logic [9:0]  sum_read_address,

  input  logic        sum_write_valid,
  input  logic        sum_write_bank,
  input  logic [9:0]  sum_write_address,
  input  logic        sum_write_first,
  input  logic [2:0]  sum_write_forward,
  input  logic [23:0] sum_write_power,

  input  logic        host_request,
  input  logic        host_write,
  input  logic        host_table,
  input  logic        host_bank,
  input  logic [9:0]  host_address,
  input  logic [31:0] host_write_data,
  input  logic [3:0]  host_strobe,
  output logic        host_done,
  output logic [31:0] host_read_data,
  output logic        host_claim,

  input  logic        symbol_start
);

  logic        coef_write_live;
  logic        coef_fill_live;
  logic        host_active;
  logic        host_read_grant;
  logic        host_write_grant;
  logic        host_read_pending_q;
  logic        host_done_q;

  logic        pipe_read_valid;
  logic        pipe_read_bank;
  logic [9:0]  pipe_read_address;
  logic        pipe_write_valid;
  logic        pipe_write_bank;
  logic [9:0]  pipe_write_address;
  logic        read_port_busy;
  logic        write_port_busy;
  logic        read_port_same_entry;
  logic        write_port_same_entry;
  logic        fill_port_busy;
  logic        fill_port_same_entry;

  // Drop estimator writes during the initialization
  assign coef_write_live = coef_write_valid & ~coef_init_active;
  assign coef_fill_live  = coef_fill_valid & ~coef_init_active;

  // Keep a copy of the initialization value beside the group
  // The value register sits in the register file across the die, and its bypass path runs on
  // into the equalizer's multipliers. The host writes the value well before the command.
  // The copy drives the data pins during the initialization, so it has no reset.
  logic [31:0] coef_init_value;

  always_ff @(posedge clk) begin
    coef_init_value <= coef_init_data;
  end

  // Answer a read of the entry being initialized with the new value
  // The initialization writes both banks every cycle and overtakes the pipeline's reads, so
  // such a read is kept off the macro and served from the initialization value instead.
  logic coef_read_meets_init;

  assign coef_read_meets_init = coef_init_active & (coef_read_address == coef_init_address);

  // Answer a read that meets or just misses an estimator write of its entry with the write data
  // A write on the read's edge would put both ports on one entry, so that read is kept off the
  // macro. A write on the edge after the read lands too late for the data, so the read is
  // served from the write as well. Pilot updates and interpolation never write one bank in the
  // same cycle, so at most one of them matches.
  logic        coef_read_meets_update;
  logic        coef_read_meets_fill;
  logic        coef_read_meets_write;
  logic        coef_read_misses_update;
  logic        coef_read_misses_fill;
  logic        coef_read_misses_write;
  logic        coef_read_valid_q1;
  logic [9:0]  coef_read_address_q1;
  logic        coef_read_met_q1;
  logic [31:0] coef_met_data_q1;
  logic [31:0] coef_bypass_value;

  assign coef_read_meets_update = coef_read_valid & coef_write_live & (coef_read_bank == coef_write_bank) &
                                  (coef_read_address == coef_write_address);
  assign coef_read_meets_fill   = coef_read_valid & coef_fill_live & (coef_read_bank == coef_fill_bank) &
                                  (coef_read_address == coef_fill_address);
  assign coef_read_meets_write  = coef_read_meets_update | coef_read_meets_fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_read_valid_q1 <= 1'b0;
      coef_read_met_q1   <= 1'b0;
    end else begin
      coef_read_valid_q1 <= coef_read_valid;
      coef_read_met_q1   <= coef_read_meets_write;
    end
  end

  always_ff @(posedge clk) begin
    coef_read_address_q1 <= coef_read_address;
    if (coef_read_meets_update) begin
      coef_met_data_q1 <= coef_write_data;
    end else if (coef_read_meets_fill) begin
      coef_met_data_q1 <= coef_fill_data;
    end
  end

  // Load the bypass value for the read data register's cycle
  always_ff @(posedge clk) begin
    if (coef_read_misses_update) begin
      coef_bypass_value <= coef_write_data;
    end else if (coef_read_misses_fill) begin
      coef_bypass_value <= coef_fill_data;
    end else if (coef_read_met_q1) begin
      coef_bypass_value <= coef_met_data_q1;
    end else begin
      coef_bypass_value <= coef_init_value;
    end
  end

  // Add the power to the old sum beside each sum macro, edge 9
  // Each bank adds its own read data and writes the new sum from its own register at
  // edge 10, so the sum never travels between the macros and the lane. These registers drive
  // the macro pins, which the macro samples up to about 1 ns after the edge, so none of them
  // is cleared by the asynchronous reset. The valid bit is cleared at the edges in reset.
  logic [1:0]       sum_next_valid;
  logic [1:0][9:0]  sum_next_address;
  logic [1:0][31:0] sum_next_data;
  logic [1:0][31:0] sum_bank_read_data;

  // Keep the new sums of the two cycles before the last
  // A beat whose entry an earlier beat wrote one to three cycles ahead of it read the entry
  // before that write, so it takes the earlier beat's new sum instead of its read data. The
  // sum of the cycle before is still in its bank's register.
  logic        sum_last_bank;
  logic [31:0] sum_recent [2:3];

  always_ff @(posedge clk) begin
    sum_last_bank <= sum_write_bank;
    sum_recent[2] <= sum_next_data[sum_last_bank];
    sum_recent[3] <= sum_recent[2];
  end

  for (genvar bank = 0; bank < 2; bank++) begin : gen_sum_update
    logic        load;
    logic [31:0] forwarded;
    logic [31:0] previous;
    logic [32:0] total;

    assign load      = sum_write_valid & (sum_write_bank == bank[0]);
    assign forwarded = sum_write_forward[0] ? sum_next_data[bank] : (sum_write_forward[1] ? sum_recent[2] : sum_recent[3]);
    assign previous  = sum_write_first ? 32'd0 : ((|sum_write_forward) ? forwarded : sum_bank_read_data[bank]);
    assign total     = 33'(previous) + 33'(sum_write_power);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sum_next_valid[bank] <= 1'b0;
      end else begin
        sum_next_valid[bank] <= load;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        sum_next_address[bank] <= sum_write_address;
        sum_next_data[bank]    <= total[32] ? 32'hffffffff : total[31:0];
      end
    end
  end

  // Pick the pipeline's accesses to the host's table
  assign pipe_read_valid    = host_table ? sum_read_valid : coef_read_valid;
  assign pipe_read_bank     = host_table ? sum_read_bank : coef_read_bank;
  assign pipe_read_address  = host_table ? sum_read_address : coef_read_address;
  assign pipe_write_valid   = host_table ? sum_next_valid[host_bank] : coef_write_live;
  assign pipe_write_bank    = host_table ? host_bank : coef_write_bank;
  assign pipe_write_address = host_table ? sum_next_address[host_bank] : coef_write_address;

  // Compare them with the host's bank and entry
  assign read_port_busy        = pipe_read_valid & (pipe_read_bank == host_bank);
  assign write_port_busy       = pipe_write_valid & (pipe_write_bank == host_bank);
  assign read_port_same_entry  = read_port_busy & (pipe_read_address == host_address);
  assign write_port_same_entry = write_port_busy & (pipe_write_address == host_address);

  // Compare the interpolation write with them as well
  // It takes the host's slot on the bank that the pilot update leaves free.
  assign fill_port_busy       = ~host_table & coef_fill_live & (coef_fill_bank == host_bank);
  assign fill_port_same_entry = fill_port_busy & (coef_fill_address == host_address);

  // Grant the host a free slot
  // A host access that would meet the pipeline on one entry through the other port waits
  // as well, because the macro gives no outcome for two ports on one entry.
  assign host_active      = host_request & ~host_read_pending_q & ~host_done_q & ~(coef_init_active & ~host_table);
  assign host_read_grant  = host_active & ~host_write & ~read_port_busy & ~write_port_same_entry & ~fill_port_same_entry;
  assign host_write_grant = host_active & host_write & ~write_port_busy & ~fill_port_busy & ~read_port_same_entry;

  // Claim the bank for a coefficient write that has waited
  // The fill path can write one bank in every other cycle for as long as it has gaps left,
  // and pilot updates can take the cycles between, so a host write could wait for the
  // whole of that. From its seventeenth cycle of waiting, the claim holds the fill path's
  // writes to the host's bank until the host is granted. The estimator sees the bank on
  // host_bank.
  localparam int HOST_PATIENCE = 16;

  logic       host_coef_waiting;
  logic [4:0] host_wait_q;

  assign host_coef_waiting = host_active & host_write & ~host_table & ~host_write_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_wait_q <= '0;
      host_claim  <= 1'b0;
    end else begin
      if (!host_coef_waiting) begin
        host_wait_q <= '0;
      end else if (host_wait_q != 5'd31) begin
        host_wait_q <= host_wait_q + 5'd1;
      end
      host_claim <= host_coef_waiting & (host_wait_q >= 5'(HOST_PATIENCE - 1));
    end
  end

  // Drive the coefficient banks
  // Every macro pin, the enables included, comes from registers without asynchronous reset.
  // The macros sample their pins up to about 1 ns after the edge, so a reset arriving then
  // must not move any of them. The valid and grant flags are cleared at the edges in reset.
  logic [1:0]       coef_pipe_read;
  logic [1:0]       coef_pipe_write;
  logic [1:0]       coef_pipe_fill;
  logic [1:0]       coef_bank_read_enable;
  logic [1:0][9:0]  coef_bank_read_address;
  logic [1:0]       coef_bank_write_enable;
  logic [1:0][9:0]  coef_bank_write_address;
  logic [1:0][31:0] coef_bank_write_data;
  logic [1:0][3:0]  coef_bank_write_strobe;
  logic [1:0][31:0] coef_bank_read_data;

  // Share the initialization and host side of the write port
  // Estimator writes are dropped and host accesses wait while the initialization runs, so
  // the two never need the port together.
  logic [9:0]  coef_side_address;
  logic [31:0] coef_side_data;

  assign coef_side_address = coef_init_active ? coef_init_address : host_address;
  assign coef_side_data    = coef_init_active ? coef_init_value : host_write_data;

  for (genvar bank = 0; bank < 2; bank++) begin : gen_coef_bank
    logic host_here;

    assign host_here             = ~host_table & (host_bank == bank[0]);
    assign coef_pipe_read[bank]  = coef_read_valid & ~coef_read_meets_init & ~coef_read_meets_write & (coef_read_bank == bank[0]);
    assign coef_pipe_write[bank] = coef_write_live & (coef_write_bank == bank[0]);
    assign coef_pipe_fill[bank]  = coef_fill_live & (coef_fill_bank == bank[0]);

    assign coef_bank_read_enable[bank]  = coef_pipe_read[bank] | (host_read_grant & host_here);
    assign coef_bank_read_address[bank] = coef_pipe_read[bank] ? coef_read_address : host_address;

    // Let the initialization take both banks
    assign coef_bank_write_enable[bank]  = coef_init_active | coef_pipe_write[bank] | coef_pipe_fill[bank] | (host_write_grant & host_here);
    assign coef_bank_write_address[bank] = coef_pipe_write[bank] ? coef_write_address : coef_pipe_fill[bank] ? coef_fill_address : coef_side_address;
    assign coef_bank_write_data[bank]    = coef_pipe_write[bank] ? coef_write_data : coef_pipe_fill[bank] ? coef_fill_data : coef_side_data;
    assign coef_bank_write_strobe[bank]  = (coef_init_active | coef_pipe_write[bank] | coef_pipe_fill[bank]) ? 4'hF : host_strobe;
  end

  sram_2p_1024x32 u_coef_bank0 (
    .clk           (clk),
    .read_enable   (coef_bank_read_enable[0]),
    .read_address  (coef_bank_read_address[0]),
    .read_data     (coef_bank_read_data[0]),
    .write_enable  (coef_bank_write_enable[0]),
    .write_address (coef_bank_write_address[0]),
    .write_data    (coef_bank_write_data[0]),
    .write_strobe  (coef_bank_write_strobe[0])
  );

  sram_2p_1024x32 u_coef_bank1 (
    .clk           (clk),
    .read_enable   (coef_bank_read_enable[1]),
    .read_address  (coef_bank_read_address[1]),
    .read_data     (coef_bank_read_data[1]),
    .write_enable  (coef_bank_write_enable[1]),
    .write_address (coef_bank_write_address[1]),
    .write_data    (coef_bank_write_data[1]),
    .write_strobe  (coef_bank_write_strobe[1])
  );

  // Drive the sum banks
  logic [1:0]       sum_pipe_read;
  logic [1:0]       sum_pipe_write;
  logic [1:0]       sum_bank_read_enable;
  logic [1:0][9:0]  sum_bank_read_address;
  logic [1:0]       sum_bank_write_enable;
  logic [1:0][9:0]  sum_bank_write_address;
  logic [1:0][31:0] sum_bank_write_data;
  logic [1:0][3:0]  sum_bank_write_strobe;

  for (genvar bank = 0; bank < 2; bank++) begin : gen_sum_bank
    logic host_here;

    assign host_here            = host_table & (host_bank == bank[0]);
    assign sum_pipe_read[bank]  = sum_read_valid & (sum_read_bank == bank[0]);
    assign sum_pipe_write[bank] = sum_next_valid[bank];

    assign sum_bank_read_enable[bank]  = sum_pipe_read[bank] | (host_read_grant & host_here);
    assign sum_bank_read_address[bank] = sum_pipe_read[bank] ? sum_read_address : host_address;

    assign sum_bank_write_enable[bank]  = sum_pipe_write[bank] | (host_write_grant & host_here);
    assign sum_bank_write_address[bank] = sum_pipe_write[bank] ? sum_next_address[bank] : host_address;
    assign sum_bank_write_data[bank]    = sum_pipe_write[bank] ? sum_next_data[bank] : host_write_data;
    assign sum_bank_write_strobe[bank]  = sum_pipe_write[bank] ? 4'hF : host_strobe;
  end

  sram_2p_1024x32 u_sum_bank0 (
    .clk           (clk),
    .read_enable   (sum_bank_read_enable[0]),
    .read_address  (sum_bank_read_address[0]),
    .read_data     (sum_bank_read_data[0]),
    .write_enable  (sum_bank_write_enable[0]),
    .write_address (sum_bank_write_address[0]),
    .write_data    (sum_bank_write_data[0]),
    .write_strobe  (sum_bank_write_strobe[0])
  );

  sram_2p_1024x32 u_sum_bank1 (
    .clk           (clk),
    .read_enable   (sum_bank_read_enable[1]),
    .read_address  (sum_bank_read_address[1]),
    .read_data     (sum_bank_read_data[1]),
    .write_enable  (sum_bank_write_enable[1]),
    .write_address (sum_bank_write_address[1]),
    .write_data    (sum_bank_write_data[1]),
    .write_strobe  (sum_bank_write_strobe[1])
  );

  // Follow each pipeline read to its data
  logic coef_read_bank_q1;
  logic coef_read_bank_q2;
  logic coef_read_bypass_q1;
  logic coef_read_bypass_q2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_read_bank_q1   <= 1'b0;
      coef_read_bank_q2   <= 1'b0;
      coef_read_bypass_q1 <= 1'b0;
      coef_read_bypass_q2 <= 1'b0;
    end else begin
      coef_read_bank_q1   <= coef_read_bank;
      coef_read_bank_q2   <= coef_read_bank_q1;
      coef_read_bypass_q1 <= coef_read_meets_init;
      coef_read_bypass_q2 <= coef_read_bypass_q1 | coef_read_met_q1 | coef_read_misses_write;
    end
  end

  assign coef_read_misses_update = coef_read_valid_q1 & coef_write_live & (coef_read_bank_q1 == coef_write_bank) &
                                   (coef_read_address_q1 == coef_write_address);
  assign coef_read_misses_fill   = coef_read_valid_q1 & coef_fill_live & (coef_read_bank_q1 == coef_fill_bank) &
                                   (coef_read_address_q1 == coef_fill_address);
  assign coef_read_misses_write  = coef_read_misses_update | coef_read_misses_fill;

  assign coef_read_data = coef_read_bypass_q2 ? coef_bypass_value : coef_bank_read_data[coef_read_bank_q2];

  // Complete host accesses
  // A write is done on the edge that performs it, a read one edge later with its data. Both
  // flags hold off the next grant, so they are cleared at the edges in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_read_pending_q <= 1'b0;
      host_done_q         <= 1'b0;
    end else begin
      host_read_pending_q <= host_read_grant;
      host_done_q         <= host_write_grant | host_read_pending_q;
    end
  end

  assign host_done      = host_done_q;
  assign host_read_data = host_table ? sum_bank_read_data[host_bank] : coef_bank_read_data[host_bank];

  // Check the bound on a coefficient write's wait
  // The claim takes effect on the fill path from the eighteenth cycle of waiting, and pilot
  // updates then take the host's bank in at most two cycles in a row within a symbol, so at
  // most 19 cycles wait for the estimator. Each symbol start can add one, because the next
  // symbol's first update may take the same bank again; a start up to 14 cycles before the
  // wait counts, since its update reaches the port 11 or 12 cycles after the beat. Cycles in
  // which the pipeline reads the entry itself are not counted. symbol_start serves this check
  // alone.
`ifndef SYNTHESIS
  int          host_coef_wait_cycles = 0;
  int          host_coef_wait_starts = 0;
  logic [13:0] recent_starts = '0;

  always @(posedge clk) begin
    if (!host_coef_waiting) begin
      host_coef_wait_cycles = 0;
      host_coef_wait_starts = $countones(recent_starts);
    end else begin
      host_coef_wait_starts += int'(symbol_start);
      if (!read_port_same_entry) begin
        host_coef_wait_cycles++;
        assert (host_coef_wait_cycles <= 19 + host_coef_wait_starts)
          else $error("table_ports: a coefficient write waited %0d cycles for the estimator", host_coef_wait_cycles);
      end
    end
    recent_starts = {recent_starts[12:0], symbol_start};
  end
`endif

endmodule

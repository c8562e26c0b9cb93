// APB slave and transfer request

module apb_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] apb_paddr,
  input  logic        apb_psel,
  // A transfer is taken on the select alone, so the enable carries no extra information
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic        apb_pready,
  output logic [31:0] apb_prdata,
  output logic        apb_pslverr,

  output logic        xfer_request,
  output logic [15:0] xfer_address,
  output logic        xfer_write,
  output logic [31:0] xfer_write_data,
  output logic [3:0]  xfer_strobe,
  input  logic        xfer_acknowledge,
  input  logic [31:0] xfer_read_data,
  input  logic        xfer_error,
  input  logic        core_ready,
  output logic        apb_ready
);

  logic        acknowledge_synced;
  logic        core_ready_synced;
  logic [1:0]  settle_q;
  logic        settled;
  logic        apb_ready_q;
  logic        request_q;
  logic        idle;
  logic        accept;
  logic        refuse;
  logic        complete;
  logic        cancel;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic [15:0] address_q;
  logic        write_q;
  logic [31:0] write_data_q;
  logic [3:0]  strobe_q;

  // Synchronize the acknowledge and the core's ready flag
  sync_2ff u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_acknowledge),
    .q     (acknowledge_synced)
  );

  sync_2ff u_core_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (core_ready_synced)
  );

  // Wait for both synchronizers to fill after reset
  // Their outputs read 0 until two edges have passed, which says nothing about the core side.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= 2'b00;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  assign settled = settle_q[1];

  // Tell the core side that this side is out of reset and sees it ready
  // The core side waits for this flag to fall after its own reset, so it never serves a
  // request that was raised on the view from before that reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_ready_q <= 1'b0;
    end else begin
      apb_ready_q <= settled & core_ready_synced;
    end
  end

  assign apb_ready = apb_ready_q;

  // Take a transfer once the previous handshake has closed
  // A transfer that arrives while the acknowledge is still falling is taken in its access
  // phase. Until the synchronizers have filled, a transfer gets wait states, neither taken
  // nor refused.
  assign idle     = settled & ~request_q & ~acknowledge_synced & ~pready_q;
  assign accept   = apb_psel & idle & core_ready_synced;
  assign refuse   = apb_psel & idle & ~core_ready_synced;
  assign complete = request_q & acknowledge_synced;
  assign cancel   = request_q & ~acknowledge_synced & ~core_ready_synced;

  // Hold the transfer for the core
  // No reset, so that an APB reset never changes them while the core side samples them.
  // They load only when the request rises.
  always_ff @(posedge clk) begin
    if (accept) begin
      address_q    <= apb_paddr;
      write_q      <= apb_pwrite;
      write_data_q <= apb_pwdata;
      strobe_q     <= apb_pstrb;
    end
  end

  // Raise the request until the acknowledge arrives or the core is seen in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else if (accept) begin
      request_q <= 1'b1;
    end else if (complete | cancel) begin
      request_q <= 1'b0;
    end
  end

  // Answer the access phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= 32'h0;
    end else if (complete) begin
      pready_q  <= 1'b1;
      pslverr_q <= xfer_error;
      prdata_q  <= xfer_read_data;
    end else if (cancel | refuse) begin
      pready_q  <= 1'b1;
      pslverr_q <= 1'b1;
      prdata_q  <= 32'h0;
    end else begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
    end
  end

  assign apb_pready      = pready_q;
  assign apb_pslverr     = pslverr_q;
  assign apb_prdata      = prdata_q;
  assign xfer_request    = request_q;
  assign xfer_address    = address_q;
  assign xfer_write      = write_q;
  assign xfer_write_data = write_data_q;
  assign xfer_strobe     = strobe_q;

  // Check that only this domain moves the handshake registers
  // Each may change only in the time step of a rising apb_clk edge or while the APB reset is
  // asserted. A change at any other point of the period, with the clock high or low, can only
  // come from the core domain.
`ifndef SYNTHESIS
  realtime edge_time;

  always @(posedge clk) begin
    edge_time = $realtime;
  end

  always @(request_q or address_q or write_q or write_data_q or strobe_q
           or u_acknowledge_sync.sync_stage1_q or acknowledge_synced
           or u_core_ready_sync.sync_stage1_q or core_ready_synced or settle_q or apb_ready_q
           or pready_q or pslverr_q or prdata_q) begin
    assert (rst_n !== 1'b1 || $realtime == edge_time)
      else $error("apb_slave: a handshake register changed between apb_clk edges");
  end
`endif

endmodule
